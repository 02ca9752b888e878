# The buffer that hangs each macro on the register tree swapped to the slowest delay cell, so the macros arrive late.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- macro_clkbuf_[0-9]* \)BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]* /\1HB4xp67_ASAP7_75t_R /
