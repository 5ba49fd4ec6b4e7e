# ---------------------------------------------------------------------------
# census_no_scan_en.def  Tile with a hold buffer and no scan_en port
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
COMPONENTS 3 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - entry SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - clk_regs ( clkbuf_0_clk Y ) ( entry CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) ;
    - scan_hop ( hold1 Y ) ( entry SI ) ;
    - scan_out[0] ( entry QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
