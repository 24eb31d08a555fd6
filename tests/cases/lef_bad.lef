# Wrong on purpose: the LEF check must fail on this abstract. The epoch pin is
# missing, sample_valid is on the south edge, irq sits on the east edge in the
# keep-out, VDD has one tap, Metal1 and TopMetal2 are blocked over the whole
# die and no OVERLAP obstruction gives the outline.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO stap
  FOREIGN stap 0 0 ;
  CLASS BLOCK ;
  SIZE 2376 BY 1584 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1078.94 0 1079.14 0.72 ;
    END
  END core_clk
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2000.06 0 2000.26 0.72 ;
    END
  END fabric_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1205.66 0 1205.86 0.72 ;
    END
  END core_rst_n
  PIN fabric_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2010.14 0 2010.34 0.72 ;
    END
  END fabric_rst_n
  PIN sample_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  600.08 0 600.28 0.72 ;
    END
  END sample_valid
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2020.22 0 2020.42 0.72 ;
    END
  END haddr[0]
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2030.3 0 2030.5 0.72 ;
    END
  END hrdata[0]
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2375.28 1400.08 2376 1400.28 ;
    END
  END irq
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1215.74 0 1215.94 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  234.6 393 240.6 399 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2376 1584 ;
    LAYER TopMetal2 ;
     RECT  0 0 2376 1584 ;
  END
END stap
END LIBRARY
