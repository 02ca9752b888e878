# The report's own count of unclocked pins and its list of spare flops give way to the lines of layout_unclocked_register.txt
/^Warning: There are [0-9]* unclocked register\/latch pins\./d
/^Warning: There is 1 unclocked register\/latch pin\./d
/^  spare_/d
