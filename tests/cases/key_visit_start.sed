s/cmd_new\.key = x\.pkt_start ? rb_key : pk_key\[c\];/cmd_new.key = x.vstart ? rb_key : pk_key[c];/
s/pk_key\[j\] <= rb_key;/pk_key[j] <= cmd_new.key;/
