# flop u_cfg.opq\[3\]\[18\]$_DFFE_PP_
# The flop u_cfg.opq[3][18] gets its clock 800 ps late, so it takes the bit that its neighbour launches on the same
# edge, and its chain must fail. The chains are stitched by placement, so the chain is looked up in the layout's table.
/(INTERCONNECT [^ ]* u_cfg\\\.opq\\\[3\\\]\\\[18\\\]\\\$_DFFE_PP_\/CLK /s/ ([0-9.:]*) ([0-9.:]*))$/ (800::800) (800::800))/
