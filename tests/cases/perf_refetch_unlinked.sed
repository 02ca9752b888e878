s/^    if (on && w\.nonext && cell_id == link_cell) begin$/    if (1'b0 \&\& on \&\& w.nonext \&\& cell_id == link_cell) begin/
