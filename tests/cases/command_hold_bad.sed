s/^  assign ce_pop = ce_show && (fc_ready || /  assign ce_pop = ce_show \&\& (fc_valid || /
