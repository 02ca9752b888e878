import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRATCH = os.path.join(ROOT, "build", "targets")

# Fill and decap are CORE SPACER in the kit's LEF, taps CORE WELLTAP.
SPACER = "CORE SPACER"
WELLTAP = "CORE WELLTAP"
BLOCK = "BLOCK"


class TargetError(Exception):
    pass


def fail(message):
    raise TargetError(message)


def verdict(name, figure, limit, passed, information=False):
    state = "INFO" if information else "PASS" if passed else "FAIL"
    print(f"TARGET\t{name}\t{figure}\t{limit}\t{state}")
    return passed


def main(run):
    try:
        passed = run()
    except (TargetError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)
    sys.exit(0 if passed else 1)


# Paths and library lists, read from the flow's settings by Tcl itself
def settings():
    scratch = os.path.join(SCRATCH, "settings")
    os.makedirs(scratch, exist_ok=True)
    script = (
        f"source {{{os.path.join(ROOT, 'flow', 'settings.tcl')}}}\n"
        "foreach name {platform tech_lef cell_lefs macro_lefs slow_libs} {\n"
        "  puts \"$name\\t[join [set $name] \\t]\"\n"
        "}\n"
    )
    environment = dict(os.environ, FLOW_OUT=scratch)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    done = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, env=environment)
    if done.returncode != 0:
        fail(f"flow settings: {done.stderr.strip()}")
    values = {}
    for line in done.stdout.splitlines():
        name, *items = line.split("\t")
        values[name] = items
    for name in ("platform", "tech_lef", "cell_lefs", "macro_lefs", "slow_libs"):
        if not values.get(name):
            fail(f"flow settings give no {name}")
    values["platform"] = values["platform"][0]
    values["tech_lef"] = values["tech_lef"][0]
    return values


def read_lef(paths):
    """Masters as {name: (class, width, height)} and sites as {name: (width, height)}, in um."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path, encoding="utf-8") as lef:
            text = lef.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                fail(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            cell_class = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not cell_class:
                fail(f"{path}: macro {name} has no CLASS")
            masters[name] = (" ".join(cell_class.group(1).split()), width, height)
    if not masters:
        fail("the LEF files hold no macro")
    if not sites:
        fail("the LEF files define no site")
    return masters, sites


def kit():
    values = settings()
    return read_lef([values["tech_lef"], *values["cell_lefs"], *values["macro_lefs"]])


class Layout:

    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = []
        if not os.path.isfile(path):
            fail(f"no layout {path}")
        with open(path, encoding="utf-8") as lines:
            self._read(lines)
        if self.units is None:
            fail(f"{path}: no UNITS DISTANCE MICRONS")
        if not self.rows:
            fail(f"{path}: no ROW")
        if not self.components:
            fail(f"{path}: empty COMPONENTS section")

    def _read(self, lines):
        expected = None
        statement = ""
        in_components = False
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if in_components:
                if text.startswith("END COMPONENTS"):
                    if statement.strip():
                        fail(f"{self.path}:{number}: unfinished component '{statement.strip()[:80]}'")
                    if len(self.components) != expected:
                        fail(f"{self.path}: COMPONENTS declares {expected} but holds {len(self.components)}")
                    return
                statement += " " + text
                if statement.rstrip().endswith(";"):
                    self._component(statement.strip(), number)
                    statement = ""
                continue
            if text.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(text.split()[3])
            elif text.startswith("ROW "):
                self._row(text, number)
            elif text.startswith("COMPONENTS"):
                match = re.fullmatch(r"COMPONENTS\s+(\d+)\s*;", text)
                if not match:
                    fail(f"{self.path}:{number}: unparsed line '{text}'")
                expected = int(match.group(1))
                in_components = True
        fail(f"{self.path}: no complete COMPONENTS section")

    def _row(self, text, number):
        match = re.fullmatch(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text)
        if not match:
            fail(f"{self.path}:{number}: unparsed line '{text}'")
        site, x, y, columns, rows, step_x, step_y = match.groups()
        self.rows.append((site, int(x), int(y), int(columns), int(rows), int(step_x), int(step_y)))

    def _component(self, text, number):
        match = re.fullmatch(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^;+]*)*)\s*;", text)
        if not match:
            fail(f"{self.path}:{number}: unparsed component '{text[:80]}'")
        name, master, options = match.groups()
        self.components.append((name, master, "+ SOURCE TIMING" in " ".join(options.split())))

    def core_area(self, sites):
        """Area of the bounding box of the rows, in um2, as the placer takes the core."""
        left = bottom = None
        right = top = None
        for site, x, y, columns, rows, step_x, step_y in self.rows:
            if site not in sites:
                fail(f"{self.path}: row site {site} is in no LEF")
            width, height = (round(value * self.units) for value in sites[site])
            x1 = x + (columns - 1) * step_x + width
            y1 = y + (rows - 1) * step_y + height
            left = x if left is None else min(left, x)
            bottom = y if bottom is None else min(bottom, y)
            right = x1 if right is None else max(right, x1)
            top = y1 if top is None else max(top, y1)
        return (right - left) * (top - bottom) / self.units ** 2


def standard_cells(layout, masters):
    cells = []
    for name, master, timing in layout.components:
        if master not in masters:
            fail(f"{layout.path}: {name} is a {master}, which no LEF defines")
        cell_class, width, height = masters[master]
        cells.append({
            "name": name,
            "master": master,
            "class": cell_class,
            "area": width * height,
            "timing": timing,
            "counted": not cell_class.startswith(BLOCK) and cell_class not in (SPACER, WELLTAP),
        })
    return cells
