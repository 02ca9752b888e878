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

.PHONY: ci bench mutants early model model-test floorplan-check place

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j 4

model-test:
	$(PYTHON) -m pytest -q tests

# Murphi models of the link protocol and the queue-state pipeline (outside CI)
model:
	bash model/murphi/run.sh

# LAYOUT THROUGH PLACEMENT
place: flow-place

early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/place.def --out $(SIGNOFF_OUT)/early

floorplan-check: flow-check

# CONTINUOUS INTEGRATION
CI_STEPS := bench mutants model-test synth eq place early floorplan-check xcheck

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
