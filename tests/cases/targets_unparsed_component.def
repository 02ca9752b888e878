VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN melospiza_dqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _1_ BUFx2_ASAP7_75t_R PLACED ( 2160 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
