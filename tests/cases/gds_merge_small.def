# Four cells and one net with two vias, for the GDS merge cases of flow/final.mk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
COMPONENTS 4 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - u_fill FILLERxp5_ASAP7_75t_L + PLACED ( 1026 1080 ) N ;
    - u_rf fakeregfile_128x64 + FIXED ( 10000 2000 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 1215 1269 ) ( 1647 * )
      NEW M1 ( 1215 1269 ) VIA12
      NEW M1 ( 1647 1269 ) VIA12 ;
END NETS
END DESIGN
