VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_swap_overlap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_a INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
- u_b INVx3_ASAP7_75t_SL + PLACED ( 1242 270 ) FS ;
- u_c INVx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
- u_d INVx2_ASAP7_75t_L + PLACED ( 2322 540 ) N ;
END COMPONENTS
END DESIGN
