import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
if not declaration.search(text):
    sys.exit(f"{source}: no output {port}")
text = declaration.sub(lambda match: "wire " + (match.group(1) or "") + port + ";", text, count=1)

header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
match = header.search(text)
names = [name.strip() for name in match.group(2).split(",")]
if port not in names:
    sys.exit(f"{source}: {port} is not in the port list")
names.remove(port)
text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

open(target, "w").write(text)
