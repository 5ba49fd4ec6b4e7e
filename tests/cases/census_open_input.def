# ---------------------------------------------------------------------------
# census_open_input.def  Hold buffer behind a gate with an open input
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
COMPONENTS 5 ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - valid NAND2xp5_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - entry SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - alloc_valid[0] + NET alloc_valid[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - clk_regs ( clkbuf_0_clk Y ) ( entry CLK ) ;
    - alloc_valid[0] ( PIN alloc_valid[0] ) ( valid A ) ;
    - valid_n ( valid Y ) ( hold1 A ) ;
    - entry_d ( hold1 Y ) ( entry D ) ;
    - scan_en ( PIN scan_en ) ( scan_buffer A ) ;
    - scan_en_entry ( scan_buffer Y ) ( entry SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( entry SI ) ;
    - scan_out[0] ( entry QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
