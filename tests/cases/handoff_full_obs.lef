# Bad hand-off abstract: obstructions over the whole bounding box, the notch and the reserved tracks included.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ite
  FOREIGN ite 0 0 ;
  CLASS BLOCK ;
  SIZE 248.184 BY 206.82 ;
  PIN cph_nonce_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.912 112.974 150.936 113.574 ;
    END
  END cph_nonce_valid
  OBS
    LAYER M5 ;
     RECT  0 0 248.184 206.82 ;
    LAYER M6 ;
     RECT  0 0 248.184 206.82 ;
    LAYER M7 ;
     RECT  0 0 248.184 206.82 ;
  END
END ite

END LIBRARY
