VERSION 5.8 ;
DESIGN qm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120096 120150 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 118800 FS DO 2184 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 2000 60000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
