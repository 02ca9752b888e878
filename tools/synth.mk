GATESYN ?= gatesyn
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/melospiza_dqe.v
SYNTH_DESIGN ?= design.json
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')
SYNTH_CONSTRAINTS := $(SYNTH_SDC) $(wildcard constraints/*.tcl)

.PHONY: synth synth-count

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/kinds.txt

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_RTL) $(SYNTH_CONSTRAINTS) $(SYNTH_DESIGN)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) 2> $(SYNTH_DIR)/synth.log

# Cells by kind and threshold voltage, from the cell usage report
$(SYNTH_DIR)/kinds.txt: $(SYNTH_NETLIST)
	awk '$$3 ~ /_ASAP7_75t_|^fakeram/ { \
	    kind = "logic"; \
	    if ($$3 ~ /^DFF/) kind = "flop"; \
	    else if ($$3 ~ /^(DHL|DLL)/) kind = "latch"; \
	    else if ($$3 ~ /^ICG/) kind = "clock_gate"; \
	    else if ($$3 ~ /^fakeram/) kind = "macro"; \
	    else if ($$3 ~ /^(BUF|INV|CKINV)/) kind = "buffer"; \
	    else if ($$3 ~ /^TIE/) kind = "tie"; \
	    count[kind] += $$1; area[kind] += $$2; \
	    vt = "macro"; \
	    if ($$3 ~ /_75t_R$$/) vt = "RVT"; else if ($$3 ~ /_75t_L$$/) vt = "LVT"; else if ($$3 ~ /_75t_SL$$/) vt = "SLVT"; \
	    if (vt != "macro") { cells += $$1; threshold[vt] += $$1; cell_area += $$2 } \
	  } \
	  END { \
	    for (k in count) printf "%-12s %8d %12.3f\n", k, count[k], area[k]; \
	    printf "%-12s %8d %12.3f\n", "std_cells", cells, cell_area; \
	    for (v in threshold) printf "%-12s %8d %11.1f%%\n", v, threshold[v], 100 * threshold[v] / cells; \
	  }' $(SYNTH_DIR)/cell_usage.txt | sort > $@
	cat $@

synth-count: $(SYNTH_DIR)/kinds.txt
