# Wrong on purpose: the spare check must fail on this layout. The cell
# logic_far stands 300 um from the only spare group.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
COMPONENTS 4 ;
    - spare_0_0 sg13g2_nand2_1 + FIXED ( 100000 100000 ) N ;
    - spare_0_1 sg13g2_inv_1 + FIXED ( 101920 100000 ) N ;
    - logic_near sg13g2_inv_1 + PLACED ( 200000 100000 ) N ;
    - logic_far sg13g2_inv_1 + PLACED ( 400000 100000 ) N ;
END COMPONENTS
END DESIGN
