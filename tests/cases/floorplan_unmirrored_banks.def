VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106650 158760 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1935 BY 1 STEP 54 0 ;
ROW ROW_579 asap7sc7p5t 1080 157410 FS DO 1935 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 1080 73680 ) N ;
    - u_bank1.u_macro fakeram_256x128 + FIXED ( 35100 73680 ) N ;
    - u_bank2.u_macro fakeram_256x128 + FIXED ( 51840 73680 ) N ;
    - u_bank3.u_macro fakeram_256x128 + FIXED ( 86400 73680 ) N ;
    - u_ingress.beat_reg SDFHx1_ASAP7_75t_R + PLACED ( 18000 80000 ) N ;
    - u_egress.beat_reg SDFHx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + PLACED ( 6000 158460 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -300 ) ( 12 300 )
        + PLACED ( 90000 300 ) N ;
    - cmd_wr_en + NET cmd_wr_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + PLACED ( 20000 300 ) N ;
END PINS
END DESIGN
