PNR ?= laypnr
PNR_THREADS ?= 8
PICTURE ?= openroad
PYTHON ?= python3

FLOW_OUT ?= $(abspath build/flow)
FLOW_NETLIST ?= build/synth/melospiza_dqe.v
FLOW_SDC ?= constraints/flow.sdc
FLOW_INTERFACE ?= doc/interface.rst
FLOW_PIN_ORDER ?= $(FLOW_OUT)/pin_order.txt
FLOW_HOME ?= /opt/orfs/flow

FLOW_HOOKS ?= $(abspath tools/pnr_hooks.tcl)

export FLOW_OUT FLOW_NETLIST FLOW_SDC FLOW_PIN_ORDER FLOW_HOME FLOW_HOOKS

# The thread count is pinned, so that a stage repeats exactly.
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/$(1).tcl \
	> $(FLOW_OUT)/logs/$(1).out 2>&1 || { tail -20 $(FLOW_OUT)/logs/$(1).out; exit 1; }

# A stage runs again only when the checksums of its inputs change, because its key file is rewritten only then.
define flow_key
	@mkdir -p $(FLOW_OUT)/logs
	@sha256sum $(1) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_SETTINGS = flow/settings.tcl

.PHONY: flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-gds flow-constraints flow-check flow-clean FORCE

flow-floorplan: $(FLOW_OUT)/power.odb
flow-cts: $(FLOW_OUT)/repair.odb
flow-grt: $(FLOW_OUT)/grt.odb
flow-route: $(FLOW_OUT)/route.odb
flow-final: $(FLOW_OUT)/final.odb $(FLOW_OUT)/reports/final.png
flow-gds: $(FLOW_OUT)/melospiza_dqe.gds
flow-place: $(FLOW_OUT)/place.def $(FLOW_OUT)/reports/layout.png $(FLOW_OUT)/reports/congestion.png

$(FLOW_OUT)/floorplan.key: $(FLOW_NETLIST) FORCE
	$(call flow_key,flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_NETLIST))
$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.key
	$(call PNR_RUN,floorplan)

$(FLOW_OUT)/macros.key: $(FLOW_OUT)/floorplan.odb FORCE
	$(call flow_key,flow/macros.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/floorplan.odb)
$(FLOW_OUT)/macros.odb: $(FLOW_OUT)/macros.key
	$(call PNR_RUN,macros)

$(FLOW_OUT)/pins.key: $(FLOW_OUT)/macros.odb $(FLOW_PIN_ORDER) FORCE
	$(call flow_key,flow/pins.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/macros.odb $(FLOW_PIN_ORDER))
$(FLOW_OUT)/pins.odb: $(FLOW_OUT)/pins.key
	$(call PNR_RUN,pins)

$(FLOW_OUT)/power.key: $(FLOW_OUT)/pins.odb FORCE
	$(call flow_key,flow/power.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/pins.odb)
$(FLOW_OUT)/power.odb: $(FLOW_OUT)/power.key
	$(call PNR_RUN,power)

$(FLOW_OUT)/scan.key: $(FLOW_OUT)/power.odb FORCE
	$(call flow_key,flow/scan.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/power.odb)
$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.key
	$(call PNR_RUN,scan)

$(FLOW_OUT)/place.key: $(FLOW_OUT)/scan.odb $(FLOW_SDC) FORCE
	$(call flow_key,flow/place.tcl flow/spares.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/scan.odb $(FLOW_SDC))
$(FLOW_OUT)/place.odb $(FLOW_OUT)/place.def &: $(FLOW_OUT)/place.key
	$(call PNR_RUN,place)

$(FLOW_OUT)/cts.key: $(FLOW_OUT)/place.odb $(FLOW_SDC) FORCE
	$(call flow_key,flow/cts.tcl flow/timing.tcl flow/route_settings.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/place.odb $(FLOW_SDC))
$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.key
	$(call PNR_RUN,cts)

$(FLOW_OUT)/repair.key: $(FLOW_OUT)/cts.odb $(FLOW_SDC) FORCE
	$(call flow_key,flow/repair.tcl flow/timing.tcl flow/route_settings.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/cts.odb $(FLOW_SDC))
$(FLOW_OUT)/repair.odb $(FLOW_OUT)/repair.def &: $(FLOW_OUT)/repair.key
	$(call PNR_RUN,repair)

$(FLOW_OUT)/grt.key: $(FLOW_OUT)/repair.odb $(FLOW_SDC) FORCE
	$(call flow_key,flow/grt.tcl $(FLOW_HOOKS) flow/timing.tcl flow/route_settings.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/repair.odb $(FLOW_SDC))
$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.key
	$(call PNR_RUN,grt)

$(FLOW_OUT)/route.key: $(FLOW_OUT)/grt.odb FORCE
	$(call flow_key,flow/route.tcl flow/timing.tcl flow/route_settings.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/grt.odb)
$(FLOW_OUT)/route.odb $(FLOW_OUT)/route.def &: $(FLOW_OUT)/route.key
	$(call PNR_RUN,route)

$(FLOW_OUT)/eco.key: $(FLOW_OUT)/route.odb $(FLOW_SDC) FORCE
	$(call flow_key,flow/eco.tcl $(FLOW_HOOKS) flow/timing.tcl flow/route_settings.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/route.odb $(FLOW_SDC))
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.key
	$(call PNR_RUN,eco)

$(FLOW_OUT)/final.key: $(FLOW_OUT)/eco.odb $(FLOW_SDC) FORCE
	$(call flow_key,flow/final.tcl flow/timing.tcl flow/route_settings.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/eco.odb $(FLOW_SDC))
$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef &: $(FLOW_OUT)/final.key
	$(call PNR_RUN,final)

$(FLOW_OUT)/pin_order.key: $(FLOW_INTERFACE) FORCE
	$(call flow_key,flow/pins.py $(FLOW_INTERFACE))
$(FLOW_OUT)/pin_order.txt: $(FLOW_OUT)/pin_order.key
	$(PYTHON) flow/pins.py $(FLOW_INTERFACE) $@

# Each sign-off mode's constraints on the routed layout, in a session of their own
FLOW_MODES ?= func shift
flow-constraints: $(FLOW_OUT)/final.odb
	for mode in $(FLOW_MODES); do \
	  CHECK_MODE=$$mode $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/constraints_check.tcl \
	    > $(FLOW_OUT)/logs/constraints_$$mode.out 2>&1 || { tail -20 $(FLOW_OUT)/logs/constraints_$$mode.out; exit 1; }; \
	done

# GDS
# The standard cells' layouts are merged by the layout viewer's Python module; the fakeram macros have none.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_PLATFORM = $(FLOW_HOME)/platforms/asap7
# $(1): the folder of the routed layout
define gds_merge
$(GDS_PYTHON) flow/gds.py --lyt $(GDS_PLATFORM)/KLayout/asap7.lyt --def $(1)/final.def \
	--lef $(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(GDS_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(GDS_PLATFORM)/lef/fakeram_256x128.lef $(GDS_PLATFORM)/lef/fakeram7_256x34.lef $(GDS_PLATFORM)/lef/fakeram7_128x64.lef \
	--gds $(GDS_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(GDS_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(GDS_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	--top melospiza_dqe --empty 'fakeram.*' --out $(1)/melospiza_dqe.part.gds > $(1)/logs/gds.out 2>&1 || { tail -20 $(1)/logs/gds.out; exit 1; }
mv $(1)/melospiza_dqe.part.gds $(1)/melospiza_dqe.gds
endef

$(FLOW_OUT)/melospiza_dqe.gds: $(FLOW_OUT)/final.def flow/gds.py
	$(call gds_merge,$(FLOW_OUT))

$(FLOW_OUT)/reports/final.png: $(FLOW_OUT)/final.def flow/picture.tcl
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/logs/picture_final.out 2>&1

$(FLOW_OUT)/reports/layout.png: $(FLOW_OUT)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/logs/picture.out 2>&1
$(FLOW_OUT)/reports/congestion.png: $(FLOW_OUT)/place.def flow/maps.py
	$(PYTHON) flow/maps.py $(FLOW_OUT)/reports/congestion_map.csv max $@
	$(PYTHON) flow/maps.py $(FLOW_OUT)/reports/density_map.csv density $(FLOW_OUT)/reports/density.png

# The check runs on the placed design, then on a copy with one macro turned the wrong way and on a chain list with a
# first stage ahead of a lockup latch, where it must fail.
flow-check: $(FLOW_OUT)/place.def
	$(PYTHON) tests/check_floorplan.py $(FLOW_OUT)/place.def flow/settings.tcl \
		--chains $(FLOW_OUT)/chains.txt --pin-order $(FLOW_PIN_ORDER)
	sed -f tests/cases/floorplan_flipped_macro.sed $(FLOW_OUT)/place.def > $(FLOW_OUT)/flipped_macro.def
	! $(PYTHON) tests/check_floorplan.py $(FLOW_OUT)/flipped_macro.def flow/settings.tcl \
		--chains $(FLOW_OUT)/chains.txt --pin-order $(FLOW_PIN_ORDER) > $(FLOW_OUT)/reports/flipped_macro.txt
	grep -q "^FAIL payload wall" $(FLOW_OUT)/reports/flipped_macro.txt
	sed -f tests/cases/chains_first_stage_lockup.sed $(FLOW_OUT)/chains.txt > $(FLOW_OUT)/first_stage_lockup.txt
	! $(PYTHON) tests/check_floorplan.py $(FLOW_OUT)/place.def flow/settings.tcl \
		--chains $(FLOW_OUT)/first_stage_lockup.txt --pin-order $(FLOW_PIN_ORDER) > $(FLOW_OUT)/reports/first_stage_lockup.txt
	grep -q "^FAIL no synchronizer's first stage ahead of a lockup latch" $(FLOW_OUT)/reports/first_stage_lockup.txt

flow-clean:
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.def $(FLOW_OUT)/*.key $(FLOW_OUT)/reports $(FLOW_OUT)/logs

# HAND-OFF VIEWS
# Built afresh from the routed layout each time: abstract and netlists, each mode's flattened constraints, then
# each corner's timing model of each mode in a session of its own, two sessions at a time.
VIEWS_OUT ?= $(FLOW_OUT)/views
VIEW_THREADS ?= 4
VIEW_MODES ?= func shift
VIEW_CORNERS ?= SS TT FF
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/melospiza_dqe_$(mode)_$(corner).lib))

export VIEWS_OUT

VIEW_RUN = $(PNR) -threads $(VIEW_THREADS) -no_splash -exit flow/$(1).tcl \
	> $(FLOW_OUT)/logs/$(2).out 2>&1 || { tail -20 $(FLOW_OUT)/logs/$(2).out; exit 1; }

.PHONY: flow-views view-sessions
flow-views: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef $(FLOW_OUT)/melospiza_dqe.gds $(FLOW_PIN_ORDER)
	rm -rf $(VIEWS_OUT) $(FLOW_OUT)/views_work
	mkdir -p $(VIEWS_OUT) $(FLOW_OUT)/logs
	cp $(FLOW_OUT)/melospiza_dqe.gds $(VIEWS_OUT)/melospiza_dqe.gds
	$(PYTHON) flow/pin_order.py $(FLOW_OUT)/final.def $(FLOW_PIN_ORDER) $(VIEWS_OUT)/melospiza_dqe.pin_order.txt
	$(MAKE) --no-print-directory -j 2 view-sessions

view-sessions: $(VIEWS_OUT)/melospiza_dqe.lef $(VIEW_MODELS)

$(VIEWS_OUT)/melospiza_dqe.lef:
	$(call VIEW_RUN,views,views)

$(VIEWS_OUT)/melospiza_dqe.%.sdc:
	VIEW_MODE=$* $(call VIEW_RUN,view_constraints,views_constraints_$*)

# The flow extracts once, with the kit's one set of rules, so every corner's parasitics are that extraction.
$(VIEWS_OUT)/melospiza_dqe_SS.spef.gz:
	gzip -c $(FLOW_OUT)/final.spef > $@.part
	mv $@.part $@
$(VIEWS_OUT)/melospiza_dqe_%.spef.gz: $(VIEWS_OUT)/melospiza_dqe_SS.spef.gz
	cp $< $@

define view_model
$(VIEWS_OUT)/melospiza_dqe_$(1)_$(2).lib: $(VIEWS_OUT)/melospiza_dqe.$(1).sdc $(VIEWS_OUT)/melospiza_dqe_$(2).spef.gz
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(call VIEW_RUN,view_models,views_model_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# HOLD
# One timing session per corner and mode, two at a time with four threads each; the FF shift session also writes
# the SDF for the scan shift simulation.
HOLD_OUT ?= $(abspath build/hold)
HOLD_DB ?= $(FLOW_OUT)/final.odb
HOLD_SPEF ?= $(dir $(HOLD_DB))final.spef
HOLD_CHAINS ?= $(dir $(HOLD_DB))chains.txt
HOLD_THREADS ?= 4
HOLD_SDF = $(HOLD_OUT)/FF.sdf
HOLD_ARGS = --db $(HOLD_DB) --spef $(HOLD_SPEF) --chains $(HOLD_CHAINS)

.PHONY: hold-report hold-cases hold-scan-sdf

hold-report: $(HOLD_DB) $(FLOW_OUT)/final.def $(HOLD_SPEF)
	@mkdir -p $(HOLD_OUT)
	PNR="$(PNR)" $(PYTHON) hold/report.py $(HOLD_ARGS) --threads $(HOLD_THREADS) --sdf $(HOLD_SDF) \
		--out $(HOLD_OUT) > $(HOLD_OUT)/report.out 2>&1; status=$$?; \
	grep -E '^(session|FAIL|PASS|hold-cell)' $(HOLD_OUT)/report.out; exit $$status

# The report is read again from copies of its session results, once with a garbled line and once with a hold cell
# taken out, and must fail on each.
hold-cases: hold-report tests/cases/hold_unparsed_line.sed tests/cases/hold_lost_cell.sed
	@for case in unparsed_line lost_cell; do \
	  rm -rf $(HOLD_OUT)/cases/$$case && mkdir -p $(HOLD_OUT)/cases/$$case/sessions && \
	  cp -r $(HOLD_OUT)/sessions/main $(HOLD_OUT)/cases/$$case/sessions/main && \
	  sed -i -f tests/cases/hold_$$case.sed $(HOLD_OUT)/cases/$$case/sessions/main/*.tsv || exit 1; \
	  if PNR= $(PYTHON) hold/report.py $(HOLD_ARGS) --report-only --out $(HOLD_OUT)/cases/$$case \
	      > $(HOLD_OUT)/cases/$$case.out 2>&1; then echo "HOLD FAIL: the $$case case passed"; exit 1; fi; \
	done; \
	grep -m1 '^FAIL .*unparsed line' $(HOLD_OUT)/cases/unparsed_line.out && \
	grep -m1 '^FAIL the class totals' $(HOLD_OUT)/cases/lost_cell.out || { echo "HOLD FAIL: no FAIL line for a case"; exit 1; }

# SCAN SHIFT WITH THE FF DELAYS
# The kit's RVT models carry the specify blocks, and the LVT and SLVT cells get full copies of them, so that every
# instance takes its delays and timing checks from the SDF. A run passes only with no timing-check violation.
SIM ?= poppy
HOLD_SIM_OUT = $(HOLD_OUT)/scan
HOLD_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
HOLD_SIM_SOURCES = $(abspath $(wildcard tb/kit/*.sv) $(wildcard tb/sram/*.sv)) $(HOLD_SIM_OUT)/vt_models.v \
	$(HOLD_SIM_OUT)/netlist.v $(abspath tests/scan/scan_shift_tb.sv)

# $(1): run name, $(2): SDF
define hold_scan_run
( { for model in $(HOLD_CELL_MODELS); do echo "-v $$model"; done; \
    for source in $(HOLD_SIM_SOURCES); do echo $$source; done; echo "+incdir+$(HOLD_SIM_OUT)"; } > $(HOLD_SIM_OUT)/$(1).f; \
  cd $(HOLD_SIM_OUT) && $(SIM) sim -f $(1).f --top scan_shift_tb --timescale 1ns/1ps --threads 2 --seed 1 \
    -sdf min:scan_shift_tb.dut=$(2) -tchk_report $(1)_checks.txt +bits=256 +seed=1 > $(1).log 2>&1; \
  echo $$? > $(HOLD_SIM_OUT)/$(1).status )
endef

hold-scan-sdf: hold-report $(HOLD_CHAINS) tests/cases/hold_sdf_short_hop.sed
	@test -n "$(HOLD_CELL_MODELS)" || { echo "HOLD FAIL: no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(HOLD_SIM_OUT)
	SCAN_DB=$(HOLD_DB) SCAN_NETLIST=$(HOLD_SIM_OUT)/netlist.v $(PNR) -threads $(HOLD_THREADS) -no_splash -exit \
		tools/scan/write_netlist.tcl > $(HOLD_SIM_OUT)/write_netlist.log 2>&1 || { tail -20 $(HOLD_SIM_OUT)/write_netlist.log; exit 1; }
	$(PYTHON) tests/scan/chain_table.py $(HOLD_CHAINS) $(HOLD_SIM_OUT)/chains.svh --netlist $(HOLD_SIM_OUT)/netlist.v
	$(PYTHON) hold/vt_models.py $(HOLD_SIM_OUT)/vt_models.v $(HOLD_CELL_MODELS)
	sed -f tests/cases/hold_sdf_short_hop.sed $(HOLD_SDF) > $(HOLD_SIM_OUT)/short_hop.sdf
	@! cmp -s $(HOLD_SDF) $(HOLD_SIM_OUT)/short_hop.sdf || { echo "HOLD FAIL: the hop to clock late is not in the SDF"; exit 1; }
	$(call hold_scan_run,good,$(HOLD_SDF)) & $(call hold_scan_run,short_hop,$(HOLD_SIM_OUT)/short_hop.sdf) & wait
	@grep -E '^(\[sdf\]|\[tchk\]|FAIL|SCAN)' $(HOLD_SIM_OUT)/good.log
	@test "$$(cat $(HOLD_SIM_OUT)/good.status)" -eq 0 && grep -q '^SCAN PASS' $(HOLD_SIM_OUT)/good.log \
		&& grep -q '^\[tchk\] .*: 0 violation' $(HOLD_SIM_OUT)/good.log \
		|| { echo "HOLD FAIL: the scan shift with the FF delays failed"; exit 1; }
	@chain=$$(awk 'FNR == NR { if ($$1 == "#" && $$2 == "flop") flop = $$3; next } /^chain / { c = $$2 } \
		flop != "" && index($$0, " " flop " ") { print c; exit }' tests/cases/hold_sdf_short_hop.sed $(HOLD_CHAINS)); \
	test -n "$$chain" || { echo "HOLD FAIL: the flop of the late-clocked hop is in no chain"; exit 1; }; \
	grep -E '^(FAIL|\[tchk\])' $(HOLD_SIM_OUT)/short_hop.log; \
	test "$$(cat $(HOLD_SIM_OUT)/short_hop.status)" -ne 0 && grep -q "^FAIL chain $$chain:" $(HOLD_SIM_OUT)/short_hop.log \
		|| { echo "HOLD FAIL: the late-clocked hop of chain $$chain did not fail the scan shift"; exit 1; }; \
	echo "hold: the late-clocked hop of chain $$chain fails the scan shift"
