# One hold cell is taken out of every session result, so the class totals fall short of the target script's figure.
0,/^hold_cell\t/{/^hold_cell\t/d}
