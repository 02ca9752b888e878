# Lane throughput runs in the simulator, one log and exit status per row of tests/perf/cases.txt, included by the
# top Makefile. PERF_RTL names another folder that holds the design's files under their own names.
PERF_RTL ?= rtl
PERF_OUT ?= build/perf
PERF_CASES := tests/perf/cases.txt
PERF_JOBS ?= 4
PERF_THREADS ?= 1
PERF_NAMES := $(shell awk '!/^\#/ && NF { print $$1 }' $(PERF_CASES))

PERF_BENCH_FILES := tb/dqe_tb_pkg.sv tb/sram/fakeram_256x128.sv tb/sram/fakeram7_256x34.sv tb/sram/fakeram7_128x64.sv \
	tb/kit/ICGx1_ASAP7_75t_R.sv tests/perf/dqe_perf_tb.sv

.PHONY: perf-sim perf-files $(PERF_NAMES:%=perf-run-%)

perf-sim:
	rm -rf $(PERF_OUT)
	mkdir -p $(PERF_OUT)
	$(MAKE) --no-print-directory perf-files
	$(MAKE) --no-print-directory -j $(PERF_JOBS) $(PERF_NAMES:%=perf-run-%)

# Both file lists take the design's files from design.json, moved to PERF_RTL, and the locked bench's own list.
perf-files:
	$(PYTHON) -c 'import json, os; d = json.load(open("design.json")); \
	  rtl = [os.path.join("$(PERF_RTL)", os.path.basename(f)) for f in d["files"]]; \
	  open("$(PERF_OUT)/perf.f", "w").write("\n".join(rtl + "$(PERF_BENCH_FILES)".split()) + "\n"); \
	  open("$(PERF_OUT)/locked.f", "w").write("\n".join(rtl + d["bench"]["files"]) + "\n"); \
	  open("$(PERF_OUT)/rtl.txt", "w").write(os.path.abspath("$(PERF_RTL)") + "\n")'

# A row runs from the project's root with one thread; its exit status goes beside its log, and a failed run stops
# nothing, so that every row has a log for the figures.
perf_row = $(shell awk '$$1 == "$(1)" { print $$$(2) }' $(PERF_CASES))
perf_args = $(shell awk '$$1 == "$(1)" { for (i = 5; i <= NF; i++) printf "%s ", $$i }' $(PERF_CASES))

$(PERF_NAMES:%=perf-run-%): perf-run-%:
	poppy sim -f $(PERF_OUT)/$(call perf_row,$*,2).f \
	  --top $(if $(filter locked,$(call perf_row,$*,2)),melospiza_dqe_tb,dqe_perf_tb) \
	  --timescale 1ns/1ps --threads $(PERF_THREADS) $(if $(filter perf,$(call perf_row,$*,2)),-G LANES=$(call perf_row,$*,3)) \
	  $(call perf_args,$*) > $(PERF_OUT)/$*.log 2>&1; echo $$? > $(PERF_OUT)/$*.rc

# The enqueue probe (tests/perf/enqueue_probe.sv) bound into the locked bench's workload run, one log a seed.
PROBE_SEEDS ?= 1 2 3 4 5
PROBE_OUT ?= build/perf_probe

.PHONY: perf-probe-sim $(PROBE_SEEDS:%=perf-probe-seed-%)
perf-probe-sim:
	rm -rf $(PROBE_OUT)
	mkdir -p $(PROBE_OUT)
	$(MAKE) --no-print-directory perf-files PERF_OUT=$(PROBE_OUT)
	$(MAKE) --no-print-directory -j $(PERF_JOBS) $(PROBE_SEEDS:%=perf-probe-seed-%)

$(PROBE_SEEDS:%=perf-probe-seed-%): perf-probe-seed-%:
	poppy sim -f $(PROBE_OUT)/locked.f tests/perf/enqueue_probe.sv --top melospiza_dqe_tb --timescale 1ns/1ps \
	  --threads $(PERF_THREADS) +test=workload +seed=$* > $(PROBE_OUT)/workload_seed$*.log 2>&1; \
	  echo $$? > $(PROBE_OUT)/workload_seed$*.rc

# The command-hold check of dqe_lane, run on a copy of the RTL whose lane drops a command that the fragmenter
# has not taken. The run must stop on that check's line.
HOLD_BAD_OUT := build/perf_hold_bad

.PHONY: perf-hold-bad
perf-hold-bad:
	rm -rf $(HOLD_BAD_OUT)
	mkdir -p $(HOLD_BAD_OUT)
	cp -r rtl $(HOLD_BAD_OUT)/rtl
	sed -i -f tests/cases/command_hold_bad.sed $(HOLD_BAD_OUT)/rtl/dqe_lane.sv
	! cmp -s rtl/dqe_lane.sv $(HOLD_BAD_OUT)/rtl/dqe_lane.sv
	$(MAKE) --no-print-directory perf-files perf-run-one_cell_one_l4 PERF_RTL=$(HOLD_BAD_OUT)/rtl PERF_OUT=$(HOLD_BAD_OUT)
	line=$$(grep -n 'fc_held_on && fc_port' $(HOLD_BAD_OUT)/rtl/dqe_lane.sv | cut -d: -f1); \
	  test -n "$$line" && grep -q "dqe_lane.sv:$$line: \[ProcAssertFail\] concurrent assertion failed" $(HOLD_BAD_OUT)/one_cell_one_l4.log

# The accept case on bad settings: a framer that takes a word every second cycle slows the lane, sixteen queues leave
# the traffic manager without an empty queue, and two busy ports are refused. Each run must stop on its own line.
ACCEPT_BAD_OUT := build/perf_accept_bad
ACCEPT_BAD_CASES := tests/cases/perf_accept_bad.txt

.PHONY: perf-accept-bad
perf-accept-bad:
	rm -rf $(ACCEPT_BAD_OUT)
	mkdir -p $(ACCEPT_BAD_OUT)
	$(MAKE) --no-print-directory perf-files PERF_OUT=$(ACCEPT_BAD_OUT)
	$(MAKE) --no-print-directory -j $(PERF_JOBS) perf-run-accept_slow_framer perf-run-accept_few_queues \
	  perf-run-accept_two_ports PERF_CASES=$(ACCEPT_BAD_CASES) PERF_OUT=$(ACCEPT_BAD_OUT)
	grep -q "^BENCH FAIL lane 0: [0-9.]* cycles a cell in the window, above 6.0$$" $(ACCEPT_BAD_OUT)/accept_slow_framer.log
	grep -q "^BENCH FAIL no empty queue for an offer in [1-9][0-9]* cycles of the window$$" \
	  $(ACCEPT_BAD_OUT)/accept_few_queues.log
	grep -q "^BENCH FAIL +case=accept takes one busy port, +busy=ports +ports=HEX$$" $(ACCEPT_BAD_OUT)/accept_two_ports.log
	! grep -q "^FIGURE accept_cycles_a_packet" $(ACCEPT_BAD_OUT)/accept_slow_framer.log
