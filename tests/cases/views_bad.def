# Ports of the bad view cases: the LEF and Liberty checks compare the pins of
# lef_bad.lef and liberty_bad.lib with these, and the spare and IR table must
# fail on its single VDD tap.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2385000 1590000 ) ;
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 237600 396000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 1079040 0 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 2000160 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 1205760 0 ) N ;
    - fabric_rst_n + NET fabric_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 2010240 0 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 600180 ) N ;
    - epoch + NET epoch + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 300000 0 ) N ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 2020320 0 ) N ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 2030400 0 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 2040480 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 1215840 0 ) N ;
END PINS
END DESIGN
