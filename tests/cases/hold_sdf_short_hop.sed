# chain 3
# The flop that launches the tightest scan hop at FF (into u_cfg.opq[3][18]) switches with no clock-to-output
# delay, so the next flop of chain 3 takes the new bit on the same edge and that chain must fail.
/(INSTANCE g_qstate\\\[5\\\]\\\.u_qstate\\\.stage2_cfg\\\$_SDFF_PP0_)/,/IOPATH CLK QN/s/(IOPATH CLK QN .*/(IOPATH CLK QN (0.0::0.0) (0.0::0.0))/
