VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 352080 191160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6480 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0 sdu_bank + FIXED ( 22032 101520 ) N ;
    - u_bank1 sdu_bank + FIXED ( 146934 101520 ) N ;
    - u_bank1_13 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 182088 179550 ) FS ;
    - u_bank2 sdu_bank + FIXED ( 22032 14040 ) FS ;
    - u_bank3 sdu_bank + FIXED ( 146880 14040 ) FS ;
END COMPONENTS
PINS 7 ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -94509 ) ( 800 94509 )
        + LAYER M9 ( -6200 -94509 ) ( -4600 94509 )
        + FIXED ( 348680 95580 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3084 42 ) N ;
    - dsp0_data[0] + NET dsp0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 352038 165900 ) N ;
    - ing0_data[0] + NET ing0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119148 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 289356 42 ) N ;
    - prdata[0] + NET prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 343020 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6924 42 ) N ;
END PINS
END DESIGN
