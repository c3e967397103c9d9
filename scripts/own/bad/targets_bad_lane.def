# -----------------------------------------------------------------------------
# targets_bad_lane.def : lane layout far below its utilization target
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smem_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 18630 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - buffer1 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
