/^  PIN ing_valid$/,/^  END ing_valid$/d
