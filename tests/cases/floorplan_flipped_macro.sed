# The low payload macro of the westmost bank, turned back so that its pins face away from the bank's channel.
0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN /s//\1 N /
