VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lacewing_mctx
  FOREIGN lacewing_mctx 0 0 ;
  CLASS BLOCK ;
  SIZE 2667.36 BY 684.18 ;
  PIN bst_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 322.88 0.72 323.08 ;
    END
  END bst_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1635.26 0 1635.46 0.72 ;
    END
  END clk
  PIN iq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2666.64 339.26 2667.36 339.46 ;
    END
  END iq_valid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  387.26 683.46
