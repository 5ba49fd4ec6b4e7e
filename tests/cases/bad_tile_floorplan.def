VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 350 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 5400 810 ) N ;
    - loose BUFx2_ASAP7_75t_SL + UNPLACED ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 19800 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 400 ) + PLACED ( 10000 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 19800 12000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 19800 14000 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 8000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( first SI ) + USE SIGNAL ;
    - data ( PIN data ) ( first D ) ( second D ) ( loose A ) + USE SIGNAL ;
    - first_q ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( loose Y ) + USE SIGNAL ;
END NETS
END DESIGN
