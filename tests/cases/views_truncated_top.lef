# ---------------------------------------------------------------------------
# views_truncated_top.lef  Abstract of the small top, cut off in a pin
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lsq_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.988 0 10.012 0.1 ;
    END
  END clk
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 0 5.012 0.1 ;
    END
  END data
  PIN res
