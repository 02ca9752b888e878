# chain 5
# The flop that takes chain 5's bit from u_cfg.opq[5][18] (u_cfg.opq[3][18]) gets its clock 800 ps late, so it takes
# the bit that its neighbour launches on the same edge, and chain 5 must fail.
/(INTERCONNECT [^ ]* u_cfg\\\.opq\\\[3\\\]\\\[18\\\]\\\$_DFFE_PP_\/CLK /s/ ([0-9.:]*) ([0-9.:]*))$/ (800::800) (800::800))/
