# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real folder behind build/ with every input copied one folder below.

EQCHECK ?= eqcheck
EQ_DIR ?= $(shell readlink -f build)/eq
EQ_IN := $(EQ_DIR)/in
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_VT := RVT LVT SLVT
EQ_GROUPS := SEQ INVBUF SIMPLE AO OA
EQ_MACROS := fakeram_256x128 fakeram7_256x34 fakeram7_128x64
EQ_LIBS := $(foreach vt,$(EQ_VT),$(foreach group,$(EQ_GROUPS),$(EQ_IN)/lib/$(group)_$(vt)_SS.lib)) \
  $(EQ_MACROS:%=$(EQ_IN)/lib/%.lib)

.PHONY: eq eq-layout

eq: $(EQ_DIR)/synth.pass

eq-layout: $(EQ_DIR)/layout.pass

# Libraries, decompressed, under the names that the job file lists
$(EQ_IN)/lib/.done:
	mkdir -p $(EQ_IN)/lib
	for vt in $(EQ_VT); do for group in $(EQ_GROUPS); do \
	  gzip -dcf $(EQ_LIB_DIR)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib* > $(EQ_IN)/lib/$${group}_$${vt}_SS.lib; \
	done; done
	for macro in $(EQ_MACROS); do cp $(EQ_LIB_DIR)/$$macro.lib $(EQ_IN)/lib/; done
	touch $@

# Reference from the RTL, with the macros as library cells that are compared at their pins
$(EQ_IN)/ref.v: $(SYNTH_RTL) design.json $(EQ_IN)/lib/.done
	$(GATESYN) ref --top melospiza_dqe $(EQ_LIBS:%=--lib %) \
	  --findings $(EQ_IN)/ref.findings -o $@ $(SYNTH_RTL) 2> $(EQ_DIR)/ref.log

# The netlist and the stages of the same synthesis run
$(EQ_IN)/melospiza_dqe.v: $(SYNTH_NETLIST)
	mkdir -p $(EQ_IN)
	rm -rf $(EQ_IN)/stages
	cp -r $(SYNTH_DIR)/stages $(EQ_IN)/stages
	cp $(SYNTH_NETLIST) $@

# The layout's netlist, with scan stitched: scan_out is compared in neither design.
EQ_LAYOUT_NETLIST ?= build/flow/final.v

$(EQ_IN)/ref_layout.v: $(SYNTH_RTL) design.json $(EQ_IN)/lib/.done
	$(GATESYN) ref --top melospiza_dqe $(EQ_LIBS:%=--lib %) --remove-port scan_out \
	  --findings $(EQ_IN)/ref_layout.findings -o $@ $(SYNTH_RTL) 2> $(EQ_DIR)/ref_layout.log

$(EQ_IN)/layout.v: $(EQ_LAYOUT_NETLIST) tools/equivalence/drop_port.py
	mkdir -p $(EQ_IN)
	python3 tools/equivalence/drop_port.py $(EQ_LAYOUT_NETLIST) scan_out $@

# Only exit 0 is a proof; 2 is no answer and fails like 1.
$(EQ_DIR)/%.pass: tools/equivalence/%.yaml
	rm -f $@
	cp tools/equivalence/$*.yaml $(EQ_DIR)/$*.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config $*.yaml > $*.out 2>&1; status=$$?; \
	  tail -3 $*.out; \
	  if [ $$status -ne 0 ]; then echo "eqcheck $*: exit $$status, not proved"; exit 1; fi
	touch $@

$(EQ_DIR)/synth.pass: $(EQ_IN)/ref.v $(EQ_IN)/melospiza_dqe.v

$(EQ_DIR)/layout.pass: $(EQ_IN)/ref_layout.v $(EQ_IN)/layout.v $(EQ_IN)/melospiza_dqe.v
