# Melospiza-DQE: build, checks and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := ci

CONFIG := signoff/melospiza_dqe.toml
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff
PYTHON ?= python3

# TOOLS
include tools/synth.mk
include tools/pnr.mk
include tools/equivalence/equivalence.mk
include tools/xcheck/xcheck.mk
include tools/scan/scan.mk
include tools/perf/perf.mk

.PHONY: ci bench coverage mutants early model model-test floorplan-check place route layout-check scan-check signoff whole

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j 4

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j 4

# Coverage and mutants need every bench run to pass. While a run is pending, both are also measured on the runs that
# pass, with copies of the design file and configuration that leave it out. These figures are a record of that
# measurement, not a sign-off.
PENDING_RUNS := +test=workload
PASSING_OUT := build/passing

.PHONY: coverage-passing mutants-passing passing-config
passing-config:
	mkdir -p $(PASSING_OUT)
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	  d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if p not in "$(PENDING_RUNS)".split(",")]; \
	  json.dump(d, open("$(PASSING_OUT)/design.json", "w"), indent=2)'
	sed 's|^design = "design.json"|design = "$(PASSING_OUT)/design.json"|' $(CONFIG) > $(PASSING_OUT)/melospiza_dqe.toml
	grep -q '^design = "$(PASSING_OUT)/design.json"' $(PASSING_OUT)/melospiza_dqe.toml

coverage-passing: passing-config
	$(SIGNOFF) run $(PASSING_OUT)/melospiza_dqe.toml --only coverage --out $(SIGNOFF_OUT)/coverage_passing -j 4

mutants-passing: passing-config
	$(SIGNOFF) run $(PASSING_OUT)/melospiza_dqe.toml --only mutants --out $(SIGNOFF_OUT)/mutants_passing -j 4

model-test:
	$(PYTHON) -m pytest -q tests

# Murphi models of the link protocol and the queue-state pipeline (outside CI)
model:
	bash model/murphi/run.sh

# LANE THROUGHPUT
# Every row of tests/perf/cases.txt runs in the simulator, and each figure is held to 6.0 cycles a cell unless its case
# is listed in tests/perf/open.txt. A longest wait for an answer is held to the +bound of its row instead, and so are
# the cycles that the lanes' cell steps stalled on a refetch and the cycles in which a lane left a free slot unused,
# and a port's bytes a cycle to at least the +floor of its row. A listed row above its limit or bound is open, one that
# meets it fails until its line goes, and one without a figure fails. A run may fail only with the exact line that
# tests/perf/known_failures.txt gives for its case, and its figure is still judged. The checkers must also fail on a
# figures file with one case above the limit, one missing, a key check of too few packets, a late answer, refetch
# stalls or free slots above the bound, bytes a cycle below the floor and listed rows that meet their limit or bound
# or have no figure, and on logs with a failure that is not listed.
PERF_CHECK = $(PYTHON) tests/perf/check.py --cases tests/perf/cases.txt --open tests/perf/open.txt
PERF_KNOWN = tests/cases/perf_known

.PHONY: perf perf-cases perf-key-bad
perf:
	-$(MAKE) --no-print-directory perf-sim
	$(PYTHON) tests/perf/figures.py tests/perf/cases.txt $(PERF_OUT) --known tests/perf/known_failures.txt \
	  > $(PERF_OUT)/figures.txt
	$(PERF_CHECK) $(PERF_OUT)/figures.txt

perf-cases:
	mkdir -p build/perf_cases
	! $(PYTHON) tests/perf/check.py --cases tests/perf/cases.txt --open tests/cases/perf_bad_open.txt \
	  tests/cases/perf_bad_figures.txt > build/perf_cases/bad.out
	grep -q "^FAIL many_32B_l8: 6.412 cycles a cell, above 6.0" build/perf_cases/bad.out
	grep -q "^FAIL two_cell_l8: missing" build/perf_cases/bad.out
	grep -q "^FAIL key_l4: 120 packets checked, fewer than" build/perf_cases/bad.out
	grep -q "^FAIL set_queue_flood_l4: 250 cycles, above the bound of 100" build/perf_cases/bad.out
	grep -q "^PASS set_queue_flood_l8: 12 cycles, within the bound of 100" build/perf_cases/bad.out
	grep -q "^OPEN ring_many_ports05_l4: 6.129 cycles a cell, above 6.0" build/perf_cases/bad.out
	grep -q "^FAIL last_queue_ports02_l4_s1: 6.000 cycles a cell meets the limit, so its open row must go" build/perf_cases/bad.out
	grep -q "^OPEN last_queue_ports02_l4_free_s1: 5 cycles, above the bound of 0" build/perf_cases/bad.out
	grep -q "^FAIL short_visit_four_ports012_l8_free_s1: 0 cycles meets the bound of 0, so its open row must go" build/perf_cases/bad.out
	grep -q "^FAIL tiny_1to4B_l4_s1: 0.975 bytes a cycle, below 1.0" build/perf_cases/bad.out
	grep -q "^PASS tiny_1to4B_l4_s2: 1.000 bytes a cycle, at least 1.0" build/perf_cases/bad.out
	grep -q "^FAIL tiny_short_refetch_l4: 94 cycles, above the bound of 0" build/perf_cases/bad.out
	grep -q "^FAIL last_queue_ports0_l8_free_s1: 37 cycles, above the bound of 0" build/perf_cases/bad.out
	grep -q "^PASS last_queue_ports0_l8_free_s2: 0 cycles, within the bound of 0" build/perf_cases/bad.out
	grep -q "^FAIL accept_one_cell_port0_l4_s1: 5.995 cycles a packet, above the bound of 5.0" build/perf_cases/bad.out
	grep -q "^perf: 77 cases, 14 failures" build/perf_cases/bad.out
	$(PYTHON) tests/perf/figures.py $(PERF_KNOWN)/cases.txt $(PERF_KNOWN) --known $(PERF_KNOWN)/known.txt \
	  > build/perf_cases/known_figures.txt
	! $(PYTHON) tests/perf/check.py --cases $(PERF_KNOWN)/cases.txt --open /dev/null build/perf_cases/known_figures.txt \
	  > build/perf_cases/known.out
	grep -q "^KNOWN listed_failure: failure accepted" build/perf_cases/known.out
	grep -q "^PASS listed_failure: 6.00 cycles a cell" build/perf_cases/known.out
	grep -q "^FAIL other_failure: .*not the listed failure" build/perf_cases/known.out
	grep -q "^FAIL no_figure: 0 lines FIGURE" build/perf_cases/known.out
	grep -q "^FAIL unlisted_case: BENCH FAIL watchdog" build/perf_cases/known.out
	grep -q "^perf: 4 cases, 3 failures" build/perf_cases/known.out

# The key case must fail on copies of the RTL whose fragments take the key index in every slot, or only at a visit
# start. Each sed script must change the copy.
KEY_BAD := key_every_slot key_visit_start
KEY_BAD_OUT := build/perf_key_bad

perf-key-bad:
	rm -rf $(KEY_BAD_OUT)
	$(MAKE) --no-print-directory -j 2 $(KEY_BAD:%=perf-key-bad-%)

$(KEY_BAD:%=perf-key-bad-%): perf-key-bad-%:
	mkdir -p $(KEY_BAD_OUT)/$*
	cp -r rtl $(KEY_BAD_OUT)/$*/rtl
	sed -i -f tests/cases/$*.sed $(KEY_BAD_OUT)/$*/rtl/dqe_lane.sv
	! cmp -s rtl/dqe_lane.sv $(KEY_BAD_OUT)/$*/rtl/dqe_lane.sv
	$(MAKE) --no-print-directory perf-files perf-run-key_l4 PERF_RTL=$(KEY_BAD_OUT)/$*/rtl PERF_OUT=$(KEY_BAD_OUT)/$*
	grep -q "^BENCH FAIL key check: " $(KEY_BAD_OUT)/$*/key_l4.log

# The drop accounting must fail on a tiny run that leaves its first drop out, at the next packet that the
# dropped one's queue sends, and the DROP check on a run that hides the first drop decision from the bench.
DROP_BAD_OUT := build/perf_drop_bad
DROP_BAD_CASES := tests/cases/perf_drop_bad.txt

.PHONY: perf-drop-bad
perf-drop-bad:
	rm -rf $(DROP_BAD_OUT)
	mkdir -p $(DROP_BAD_OUT)
	$(MAKE) --no-print-directory perf-files PERF_OUT=$(DROP_BAD_OUT)
	$(MAKE) --no-print-directory -j 2 perf-run-tiny_forget_drop perf-run-tiny_hide_drop PERF_CASES=$(DROP_BAD_CASES) \
	  PERF_OUT=$(DROP_BAD_OUT)
	queue=$$(sed -n 's/^NOTE drop 1, \(port [0-7] queue [0-9]*\), left out of the accounting$$/\1/p' \
	  $(DROP_BAD_OUT)/tiny_forget_drop.log); \
	  test -n "$$queue" && grep -q "^BENCH FAIL $$queue: byte 0 is .*, expected " $(DROP_BAD_OUT)/tiny_forget_drop.log
	drop=$$(sed -n 's/^NOTE drop 1, port \([0-7]\) queue \([0-9]*\), hidden from the bench$$/port \1: DROP of queue \2/p' \
	  $(DROP_BAD_OUT)/tiny_hide_drop.log); \
	  test -n "$$drop" && grep -q "^BENCH FAIL $$drop with no such drop at ingress" $(DROP_BAD_OUT)/tiny_hide_drop.log

# The tiny case's hold must fail a run whose byte windows start while the backlog still falls from the preload, and
# +hold_below must be refused outside the tiny case. The count of refetch stalls must be above 0 in windows from the
# framers' start on a copy of the RTL whose words taken from tail fields never get their next cell from the last link
# write. A run of consecutive windows must fail when no window of a busy lane can be judged (port 0 of last_queue
# keeps at most 40 packets waiting), with no free-slot figure when that figure is asked for, and +windows must be
# refused in the tiny case.
SHORT_BAD_OUT := build/perf_short_bad
SHORT_BAD_CASES := tests/cases/perf_short_bad.txt

.PHONY: perf-short-bad
perf-short-bad:
	rm -rf $(SHORT_BAD_OUT)
	mkdir -p $(SHORT_BAD_OUT)/unlinked
	cp -r rtl $(SHORT_BAD_OUT)/unlinked/rtl
	sed -i -f tests/cases/perf_refetch_unlinked.sed $(SHORT_BAD_OUT)/unlinked/rtl/dqe_lane.sv
	! cmp -s rtl/dqe_lane.sv $(SHORT_BAD_OUT)/unlinked/rtl/dqe_lane.sv
	$(MAKE) --no-print-directory perf-files PERF_OUT=$(SHORT_BAD_OUT)
	$(MAKE) --no-print-directory perf-files PERF_RTL=$(SHORT_BAD_OUT)/unlinked/rtl PERF_OUT=$(SHORT_BAD_OUT)/unlinked
	$(MAKE) --no-print-directory -j 2 perf-run-tiny_early_window perf-run-queue_hold_below perf-run-queue_unjudged \
	  perf-run-queue_unjudged_free perf-run-tiny_windows PERF_CASES=$(SHORT_BAD_CASES) PERF_OUT=$(SHORT_BAD_OUT)
	$(MAKE) --no-print-directory perf-run-tiny_unlinked PERF_CASES=$(SHORT_BAD_CASES) PERF_OUT=$(SHORT_BAD_OUT)/unlinked
	grep -q "^BENCH FAIL port [0-7] had [0-9]* packets waiting at cycle 0 of the window, above the hold of 12$$" \
	  $(SHORT_BAD_OUT)/tiny_early_window.log
	grep -q "^BENCH FAIL +hold_below=N is for tiny, N above 0$$" $(SHORT_BAD_OUT)/queue_hold_below.log
	grep -q "^BENCH FAIL lane 0: none of 2 windows judged$$" $(SHORT_BAD_OUT)/queue_unjudged.log
	grep -q "^BENCH FAIL lane 0: none of 2 windows judged$$" $(SHORT_BAD_OUT)/queue_unjudged_free.log
	grep -q "^NOTE lane 0: 0 cycles with a free slot and no start in 0 judged windows$$" \
	  $(SHORT_BAD_OUT)/queue_unjudged_free.log
	! grep -q "^FIGURE free_slot_cycles" $(SHORT_BAD_OUT)/queue_unjudged_free.log
	grep -q "^BENCH FAIL +windows=N is for short_visit and last_queue, N from 1 to 20$$" $(SHORT_BAD_OUT)/tiny_windows.log
	grep -q "^FIGURE refetch_stall_cycles [1-9][0-9]*$$" $(SHORT_BAD_OUT)/unlinked/tiny_unlinked.log

# The command-hold check of the lane must fail on a copy of the RTL that drops a command the fragmenter has not
# taken (perf-hold-bad, tests/cases/command_hold_bad.sed).

# The enqueue probe counts what port 0's queue-state pipeline does in each cycle of the workload run's third phase,
# at seeds 1 to 5, on rtl/ or on the copy that PERF_RTL names. It prints figures and judges nothing: a record for
# runs/perf.rst, outside CI. A seed's line "PROBE stops" means that the phase had not ended after PROBE_CYCLES cycles.
.PHONY: perf-probe
perf-probe:
	$(MAKE) --no-print-directory perf-probe-sim
	grep -H "^FIGURE probe_\|^PROBE phase 3 ends\|^PROBE stops\|^BENCH" $(PROBE_OUT)/workload_seed*.log > $(PROBE_OUT)/figures.txt
	cat $(PROBE_OUT)/figures.txt

# LAYOUT THROUGH PLACEMENT
place: flow-place

early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/place.def --out $(SIGNOFF_OUT)/early

floorplan-check: flow-check

# LAYOUT TO GDS
route: flow-final flow-gds

# Each sign-off mode's constraints are checked on the routed layout, then the layout's counts are held against the
# pending list, and once more against a copy of the reports with an unrouted net, where the check must fail.
# The spare flops have their clock pins tied low; their pins are counted apart, and a register of the design that
# loses its clock must still fail.
SPARE_CELLS := spare_*
LAYOUT_CHECK = $(PYTHON) tests/check_layout.py --spare-cells '$(SPARE_CELLS)'

layout-check: flow-constraints
	$(LAYOUT_CHECK) $(FLOW_OUT)/reports $(FLOW_OUT)/logs
	rm -rf $(FLOW_OUT)/bad_reports
	cp -r $(FLOW_OUT)/reports $(FLOW_OUT)/bad_reports
	sed -i -f tests/cases/layout_unrouted_net.sed $(FLOW_OUT)/bad_reports/final_checks.txt
	! $(LAYOUT_CHECK) $(FLOW_OUT)/bad_reports $(FLOW_OUT)/logs > $(FLOW_OUT)/logs/layout_check_bad.out
	grep -q "^FAIL .*unrouted_nets 1" $(FLOW_OUT)/logs/layout_check_bad.out
	rm -rf $(FLOW_OUT)/bad_reports
	cp -r $(FLOW_OUT)/reports $(FLOW_OUT)/bad_reports
	cat tests/cases/layout_unclocked_register.txt > $(FLOW_OUT)/bad_reports/constraints_func.txt
	sed -f tests/cases/layout_unclocked_register.sed $(FLOW_OUT)/reports/constraints_func.txt >> $(FLOW_OUT)/bad_reports/constraints_func.txt
	! $(LAYOUT_CHECK) $(FLOW_OUT)/bad_reports $(FLOW_OUT)/logs > $(FLOW_OUT)/logs/layout_check_unclocked.out
	grep -q "^FAIL .*func: unclocked register/latch pins\\? 1" $(FLOW_OUT)/logs/layout_check_unclocked.out

# The scan chains are shifted on the routed netlist, with its clock trees and hold cells.
scan-check: flow-final
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(FLOW_OUT)/final.odb

# LAYOUT TARGETS
# Skew, insertion, macro offset, clock slew, hold-buffer area, SLVT share and utilization of the routed layout,
# each also run on a bad copy of its input, where it must fail.
TARGETS_LAYOUT ?= $(FLOW_OUT)/final.def

.PHONY: targets targets-cases
targets:
	$(PYTHON) targets/run.py $(TARGETS_LAYOUT)

targets-cases:
	$(PYTHON) targets/cases.py $(TARGETS_LAYOUT)

# HOLD
# Hold slack by corner, mode and path class with the hold cells spent on each, the report's bad inputs, and the scan
# shift through every chain with the FF delays of the routed layout.
.PHONY: hold
hold: hold-report hold-cases hold-scan-sdf

# HAND-OFF VIEWS
# The views are read back and held to each other, then the check runs again with one input's arcs taken out of a model
# and with one pin taken out of the abstract, where it must fail.
VIEW_CASES = $(FLOW_OUT)/views_cases

.PHONY: views
views: flow-views
	$(PYTHON) tests/check_views.py $(VIEWS_OUT)
	rm -rf $(VIEW_CASES)
	mkdir -p $(VIEW_CASES)/missing_arc $(VIEW_CASES)/missing_pin
	ln -s $(abspath $(VIEWS_OUT))/* $(VIEW_CASES)/missing_arc/
	ln -s $(abspath $(VIEWS_OUT))/* $(VIEW_CASES)/missing_pin/
	rm $(VIEW_CASES)/missing_arc/melospiza_dqe_func_SS.lib $(VIEW_CASES)/missing_pin/melospiza_dqe.lef
	sed -f tests/cases/views_missing_arc.sed $(VIEWS_OUT)/melospiza_dqe_func_SS.lib > $(VIEW_CASES)/missing_arc/melospiza_dqe_func_SS.lib
	sed -f tests/cases/views_missing_pin.sed $(VIEWS_OUT)/melospiza_dqe.lef > $(VIEW_CASES)/missing_pin/melospiza_dqe.lef
	! $(PYTHON) tests/check_views.py $(VIEW_CASES)/missing_arc > $(VIEW_CASES)/missing_arc.txt
	grep -q "^FAIL melospiza_dqe_func_SS.lib: ing_valid has no setup arc against clk_core" $(VIEW_CASES)/missing_arc.txt
	! $(PYTHON) tests/check_views.py $(VIEW_CASES)/missing_pin > $(VIEW_CASES)/missing_pin.txt
	grep -q "^FAIL melospiza_dqe.v: has 1 pins that the abstract lacks" $(VIEW_CASES)/missing_pin.txt

# SIGN-OFF
# Outside CI: the layout from a clean checkout to GDS, the project's own checks and targets on it, the floorplan held
# to release 1.1's, then the whole sign-off run. Every step runs even when an earlier one fails, so that the list of
# failures is complete.
SIGNOFF_STEPS := route views layout-check scan-check eq-layout targets targets-cases hold frozen whole

# The outline, the pins with their order and the 40 macro places must stay those of release 1.1, whose floorplan
# signoff/floorplan_1_1.def holds. The whole run makes the same comparison.
.PHONY: frozen
frozen: flow-final
	$(SIGNOFF) run $(CONFIG) --only frozen --out $(SIGNOFF_OUT)/frozen

whole:
	$(SIGNOFF) run $(CONFIG) -j 4 --record --out $(SIGNOFF_OUT)/whole

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
CI_STEPS := bench coverage mutants model-test perf perf-cases perf-key-bad perf-hold-bad perf-drop-bad perf-short-bad perf-accept-bad
CI_STEPS += synth eq
CI_STEPS += place early floorplan-check
CI_STEPS += route layout-check scan-check eq-layout xcheck

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
