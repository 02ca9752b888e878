PNR ?= laypnr
SIM ?= poppy
PYTHON ?= python3
FLOW_OUT ?= $(abspath build/flow)
FLOW_HOME ?= /opt/orfs/flow

# The routed database takes over from the placed one with SCAN_DB=$(FLOW_OUT)/route.odb.
SCAN_DB ?= $(FLOW_OUT)/place.odb
SCAN_CHAINS ?= $(FLOW_OUT)/chains.txt
SCAN_OUT ?= $(abspath build/scan)
SCAN_BITS ?= 256
SCAN_SEED ?= 1
SCAN_THREADS ?= 4

SCAN_WORK := $(SCAN_OUT)/$(notdir $(SCAN_DB:.odb=))
SCAN_NETLIST := $(SCAN_WORK)/netlist.v
SCAN_TABLE := $(SCAN_WORK)/chains.svh
SCAN_VT_CELLS := $(SCAN_OUT)/vt_cells.v
SCAN_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_SOURCES := $(abspath $(wildcard tb/kit/*.sv) $(wildcard tb/sram/*.sv)) $(SCAN_VT_CELLS)
SCAN_TB := $(abspath tests/scan/scan_shift_tb.sv)

.PHONY: scan-sim scan-sim-good scan-sim-cut

scan-sim: scan-sim-good scan-sim-cut

# NETLIST AND TABLES
$(SCAN_NETLIST): $(SCAN_DB) tools/scan/write_netlist.tcl
	@mkdir -p $(SCAN_WORK)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR) -threads $(SCAN_THREADS) -no_splash -exit tools/scan/write_netlist.tcl \
		> $(SCAN_WORK)/write_netlist.log 2>&1 || { tail -20 $(SCAN_WORK)/write_netlist.log; exit 1; }

$(SCAN_TABLE): $(SCAN_CHAINS) $(SCAN_NETLIST) tests/scan/chain_table.py
	$(PYTHON) tests/scan/chain_table.py $(SCAN_CHAINS) $@ --netlist $(SCAN_NETLIST)

$(SCAN_VT_CELLS): tests/scan/vt_cells.py
	@mkdir -p $(SCAN_OUT)
	@test -n "$(SCAN_CELL_MODELS)" || { echo "SCAN FAIL: no cell models under $(FLOW_HOME)"; exit 1; }
	$(PYTHON) tests/scan/vt_cells.py $@ $(SCAN_CELL_MODELS)

# SIMULATION
# The kit's models are libraries, so the clock gate model of the testbench takes the place of the kit's.
# $(1): run name, $(2): netlist
define scan_run
	@{ for model in $(SCAN_CELL_MODELS); do echo "-v $$model"; done; \
	   for source in $(SCAN_SOURCES) $(2) $(SCAN_TB); do echo $$source; done; \
	   echo "+incdir+$(SCAN_WORK)"; } > $(SCAN_WORK)/$(1).f
	cd $(SCAN_WORK) && $(SIM) sim -f $(1).f --top scan_shift_tb -nospecify --timescale 1ns/1ps \
		--threads $(SCAN_THREADS) --seed $(SCAN_SEED) +bits=$(SCAN_BITS) +seed=$(SCAN_SEED) \
		> $(1).log 2>&1; echo $$? > $(1).status
endef

scan-sim-good: $(SCAN_NETLIST) $(SCAN_TABLE) $(SCAN_VT_CELLS) $(SCAN_TB)
	$(call scan_run,good,$(SCAN_NETLIST))
	@grep -E '^(chain|FAIL|SCAN)' $(SCAN_WORK)/good.log || tail -20 $(SCAN_WORK)/good.log
	@test "$$(cat $(SCAN_WORK)/good.status)" -eq 0 && grep -q '^SCAN PASS' $(SCAN_WORK)/good.log

# A chain cut in the netlist must fail on exactly its own chain, and a lockup latch of the wrong phase must
# be caught, or the check proves nothing.
scan-sim-cut: $(SCAN_NETLIST) $(SCAN_TABLE) $(SCAN_VT_CELLS) $(SCAN_TB) tests/cases/scan_cut_chain.sed \
		tests/cases/scan_lockup_phase.sed
	sed -f tests/cases/scan_cut_chain.sed $(SCAN_NETLIST) > $(SCAN_WORK)/cut.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_WORK)/cut.v || { echo "SCAN FAIL: the cut matches nothing in the netlist"; exit 1; }
	$(call scan_run,cut,$(SCAN_WORK)/cut.v)
	@flop=$$(sed -n 's/^# flop //p' tests/cases/scan_cut_chain.sed); \
	chain=$$(awk -v flop="$$flop" '$$1 == "chain" { chain = $$2; next } { gsub(/\\/, "", $$2) } \
		index($$2, flop "$$") == 1 { print chain }' $(SCAN_CHAINS)); \
	grep '^FAIL' $(SCAN_WORK)/cut.log; \
	test -n "$$chain" || { echo "SCAN FAIL: the cut flop is in no chain"; exit 1; }; \
	test "$$(cat $(SCAN_WORK)/cut.status)" -ne 0 || { echo "SCAN FAIL: the cut netlist passed"; exit 1; }; \
	test "$$(grep -c '^FAIL' $(SCAN_WORK)/cut.log)" -eq 1 && grep -q "^FAIL chain $$chain:" $(SCAN_WORK)/cut.log \
		|| { echo "SCAN FAIL: the cut of chain $$chain was not reported as that chain alone"; exit 1; }; \
	echo "scan: cut of chain $$chain found"
	sed -f tests/cases/scan_lockup_phase.sed $(SCAN_NETLIST) > $(SCAN_WORK)/lockup_phase.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_WORK)/lockup_phase.v || { echo "SCAN FAIL: no lockup latch to turn"; exit 1; }
	$(call scan_run,lockup_phase,$(SCAN_WORK)/lockup_phase.v)
	@grep '^FAIL' $(SCAN_WORK)/lockup_phase.log; \
	test "$$(cat $(SCAN_WORK)/lockup_phase.status)" -ne 0 \
		&& grep -q '^FAIL lockup latch 0 ' $(SCAN_WORK)/lockup_phase.log \
		|| { echo "SCAN FAIL: the lockup latch of the wrong phase was not reported"; exit 1; }; \
	echo "scan: lockup latch of the wrong phase found"
