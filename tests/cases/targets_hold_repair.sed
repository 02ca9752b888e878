# Repair buffers renamed as hold repair names its own, and single inverters turned into delay cells.
/^COMPONENTS/,/^END COMPONENTS/{
s/^\( *- \)rebuffer\([0-9][0-9]* \)/\1hold\2/
s/ INVx1_ASAP7_75t_R / HB1xp67_ASAP7_75t_R /
}
