VERSION 5.8 ;
DESIGN qm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470000 216270 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 8600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 8600 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 qm_slice + FIXED ( 1296 4320 ) N ;
    - u_slice1 qm_slice + FIXED ( 116640 4320 ) N ;
    - u_slice2 qm_slice + FIXED ( 231984 4320 ) N ;
    - u_slice3 qm_slice + FIXED ( 347328 4320 ) N ;
END COMPONENTS
END DESIGN
