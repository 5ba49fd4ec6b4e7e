# ---------------------------------------------------------------------------
# views_top.def  Small top with three pins for the abstract check
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 10000 0 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 5000 0 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 20000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - data ( PIN data ) + USE SIGNAL ;
    - result ( PIN result ) + USE SIGNAL ;
END NETS
END DESIGN
