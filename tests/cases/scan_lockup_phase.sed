# The first lockup latch becomes transparent while its clock is high, which must be reported.
s/^\( *\)DLLx1_ASAP7_75t_\([A-Z]*\) scan_lockup_0 /\1DHLx1_ASAP7_75t_\2 scan_lockup_0 /
