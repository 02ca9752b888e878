# Four-state simulation of the control outputs after reset, included by the top Makefile.
.PHONY: xcheck
xcheck:
	sh tools/xcheck/run.sh
