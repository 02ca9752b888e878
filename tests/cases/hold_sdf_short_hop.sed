# chain 3
# The flop that takes chain 3's bit from g_qstate[5].u_qstate.stage2_cfg (u_cfg.opq[3][18]) gets its clock 800 ps
# late, so it takes the bit that its neighbour launches on the same edge, and chain 3 must fail.
/(INTERCONNECT [^ ]* u_cfg\\\.opq\\\[3\\\]\\\[18\\\]\\\$_DFFE_PP_\/CLK /s/ ([0-9.:]*) ([0-9.:]*))$/ (800::800) (800::800))/
