# Every RVT standard cell swapped to its SLVT twin.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /
