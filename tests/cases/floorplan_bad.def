# Wrong on purpose: the floorplan check must fail on this layout. The RAM is
# turned 90 degrees, a cell sits in the keep-out, a sample pin is on the
# south edge and no scan chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
COMPONENTS 3 ;
    - ram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 0 0 ) E ;
    - inside_keepout sg13g2_inv_1 + PLACED ( 1400000 950000 ) N ;
    - logic sg13g2_inv_1 + PLACED ( 700000 100000 ) N ;
END COMPONENTS
PINS 2 ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -360 ) ( 130 360 )
        + PLACED ( 500000 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -360 ) ( 130 360 )
        + PLACED ( 100000 360 ) N ;
END PINS
NETS 2 ;
    - sample_valid ( PIN sample_valid ) ( logic A ) ;
    - core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
