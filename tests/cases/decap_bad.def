# Wrong on purpose: the decap check must fail on this layout. Its one
# decap_4 (7.3 um2) is 3.5% of the area of the other cells (209 um2).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 5 ;
    - decap_0 sg13g2_decap_4 + PLACED ( 0 0 ) N ;
    - logic_0 sg13g2_mux2_1 + PLACED ( 10000 0 ) N ;
    - logic_1 sg13g2_sdfrbpq_1 + PLACED ( 30000 0 ) N ;
    - logic_2 sg13g2_sdfrbpq_1 + PLACED ( 60000 0 ) N ;
    - logic_3 sg13g2_sdfrbpq_1 + PLACED ( 90000 0 ) N ;
END COMPONENTS
END DESIGN
