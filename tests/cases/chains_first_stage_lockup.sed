# Bad case for the floorplan check: the flop just ahead of the first lockup latch is marked as a
# synchronizer's first stage, so the check must report a first stage ahead of a lockup latch.
$!N
s/^\(  [0-9][0-9]* [^ ]* SDFH[^ ]* [^ ]*\)\n\(  [0-9][0-9]* scan_lockup_0 \)/\1 first_stage\n\2/
P
D
