s/cmd_new\.key = x\.pkt_start ? rb_key : pk_key\[c\];/cmd_new.key = rb_key;/
