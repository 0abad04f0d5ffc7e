# Partition abstract with fire_code[1] one M5 track east
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sdu_bank
  FOREIGN sdu_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 113.184 BY 75.6 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.592 0 56.616 0.5 ;
    END
  END clk
  PIN fire_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.288 75.1 72.312 75.6 ;
    END
  END fire_code[0]
  PIN fire_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.056 75.1 73.08 75.6 ;
    END
  END fire_code[1]
  PIN upd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.376 0 53.4 0.5 ;
    END
  END upd_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  113.152 73.113 113.184 73.689 ;
        RECT  0 73.113 0.032 73.689 ;
        RECT  0 73.113 113.184 73.689 ;
    END
  END VDD
  OBS
    LAYER M5 ;
     RECT  0 0 113.184 75.6 ;
    LAYER M6 ;
     RECT  0 0 113.184 75.6 ;
  END
END sdu_bank
END LIBRARY
