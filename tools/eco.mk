# RELEASE 1.1 ECO
# The functional change and the spare cells go onto release 1.0's routed database in eco/eco.tcl; the final stage,
# the GDS and the picture then run in the ECO's own folder. Each stage runs again only when the checksums of its
# inputs change.
ECO_FLOW_OUT := $(abspath $(ECO_OUT))
ECO_START := $(FLOW_OUT)/final.odb
ECO_RUN = ECO_START=$(ECO_START) FLOW_OUT=$(ECO_FLOW_OUT) $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1) \
	> $(ECO_FLOW_OUT)/logs/$(2).out 2>&1 || { tail -20 $(ECO_FLOW_OUT)/logs/$(2).out; exit 1; }

define eco_key
	@mkdir -p $(ECO_FLOW_OUT)/logs
	@sha256sum $(1) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-route
eco-route: $(ECO_FLOW_OUT)/final.odb $(ECO_FLOW_OUT)/melospiza_dqe.gds $(ECO_FLOW_OUT)/reports/final.png \
	$(ECO_FLOW_OUT)/reports/eco.png

# A check of release 1.1 runs this file again with the ECO's folder as the flow's, where these rules would clash.
ifneq ($(ECO_FLOW_OUT),$(FLOW_OUT))

$(ECO_FLOW_OUT)/eco.key: $(ECO_START) FORCE
	$(call eco_key,eco/eco.tcl eco/netlist_patch.v eco/netlist_patch.pins $(FLOW_HOOKS) flow/timing.tcl \
		flow/route_settings.tcl $(FLOW_SETTINGS) $(ECO_START) $(FLOW_SDC))
$(ECO_FLOW_OUT)/eco.odb: $(ECO_FLOW_OUT)/eco.key
	$(call ECO_RUN,eco/eco.tcl,eco)

$(ECO_FLOW_OUT)/final.key: $(ECO_FLOW_OUT)/eco.odb FORCE
	$(call eco_key,flow/final.tcl flow/timing.tcl flow/route_settings.tcl $(FLOW_SETTINGS) $(ECO_FLOW_OUT)/eco.odb $(FLOW_SDC))
$(ECO_FLOW_OUT)/final.odb $(ECO_FLOW_OUT)/final.def $(ECO_FLOW_OUT)/final.v $(ECO_FLOW_OUT)/final.spef &: $(ECO_FLOW_OUT)/final.key
	$(call ECO_RUN,flow/final.tcl,final)

$(ECO_FLOW_OUT)/melospiza_dqe.gds: $(ECO_FLOW_OUT)/final.def flow/gds.py
	$(call gds_merge,$(ECO_FLOW_OUT))

$(ECO_FLOW_OUT)/reports/final.png: $(ECO_FLOW_OUT)/final.def flow/picture.tcl
	FLOW_OUT=$(ECO_FLOW_OUT) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit flow/picture.tcl \
		> $(ECO_FLOW_OUT)/logs/picture_final.out 2>&1

$(ECO_FLOW_OUT)/reports/eco.png: $(ECO_FLOW_OUT)/final.def eco/picture.tcl
	FLOW_OUT=$(ECO_FLOW_OUT) QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit eco/picture.tcl \
		> $(ECO_FLOW_OUT)/logs/picture_eco.out 2>&1
endif

# CHECKS OF RELEASE 1.1
# eco-NAME runs the target NAME on the ECO's layout, RTL and synthesis, each in a folder of its own under build/eco.
# LAYOUT_GIVEN has the ECO's routed files taken as they are, so that no stage of release 1.0 runs in that folder.
ECO_SYNTH_DIR := $(ECO_OUT)/synth
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_GIVEN=1 FLOW_OUT=$(ECO_FLOW_OUT) VIEWS_OUT=$(ECO_FLOW_OUT)/views \
	FLOW_PIN_ORDER=$(ECO_FLOW_OUT)/pin_order.txt \
	CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_OUT)/signoff HOLD_OUT=$(ECO_FLOW_OUT)/hold SCAN_OUT=$(ECO_FLOW_OUT)/scan \
	EQ_DIR=$(shell readlink -f build)/eco/eq EQ_LAYOUT_NETLIST=$(ECO_OUT)/final.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	SYNTH_DESIGN=$(ECO_DESIGN) XCHECK_RTL=$(ECO_FLOW_OUT)/rtl XCHECK_WORK=$(ECO_FLOW_OUT)/xcheck

ECO_LAYOUT_STEPS := views layout-check scan-check targets targets-cases hold
ECO_RTL_STEPS := bench coverage mutants xcheck whole
ECO_SYNTH_STEPS := eq eq-layout

.PHONY: $(ECO_LAYOUT_STEPS:%=eco-%) $(ECO_RTL_STEPS:%=eco-%) $(ECO_SYNTH_STEPS:%=eco-%)
$(ECO_LAYOUT_STEPS:%=eco-%): eco-route
	$(ECO_MAKE) $(@:eco-%=%)
$(ECO_RTL_STEPS:%=eco-%): eco-rtl
	$(ECO_MAKE) $(@:eco-%=%)
$(ECO_SYNTH_STEPS:%=eco-%): eco-synth
	$(ECO_MAKE) $(@:eco-%=%)
eco-eq-layout: eco-route
eco-whole: eco-route eco-synth
