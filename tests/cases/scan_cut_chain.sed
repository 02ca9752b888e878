# flop u_cfg.credits[2]
# Its scan input is tied low, so the chain that holds it must be reported broken and no other.
/ \\u_cfg\.credits\[2\]\$[A-Za-z0-9_]* /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
