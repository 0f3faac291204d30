# Bad DEF for the hand-off abstract: net stray runs on M6 16 nm from a reserved track's blockage, off the track's centre line but inside the M6 spacing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 206820 ) ( 148932 206820 ) ( 148932 113670 ) ( 248184 113670 ) ( 248184 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - cph_nonce_valid + NET cph_nonce_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 150924 113274 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 0 64 ) ( 248184 96 ) ;
    - LAYER M7 RECT ( 64 0 ) ( 96 206820 ) ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - stray
      + ROUTED M6 ( 1000 128 ) ( 5000 128 ) ;
END NETS
END DESIGN
