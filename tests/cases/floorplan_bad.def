# Bad floorplan for the floorplan check: one data macro at R90, a plain flop, a cell in the notch, a front-end pin on the east edge, no reserved-track blockages.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 200070 ) ( 144072 200070 ) ( 144072 110160 ) ( 240084 110160 ) ( 240084 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4366 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 150120 FS DO 4366 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 3126 STEP 64 LAYER M6 ;
TRACKS X 16 DO 3751 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
    - u_node_cache.u_data\[0\].u_macro fakeram_256x128 + FIXED ( 25000 113840 ) FN ;
    - u_node_cache.u_data\[1\].u_macro fakeram_256x128 + FIXED ( 50000 113840 ) N ;
    - u_node_cache.u_data\[2\].u_macro fakeram_256x128 + FIXED ( 75000 113840 ) W ;
    - u_node_cache.u_data\[3\].u_macro fakeram_256x128 + FIXED ( 100000 113840 ) N ;
    - u_regs.ctrl_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 180000 2160 ) N ;
    - u_regs.stray DFFHQNx1_ASAP7_75t_L + PLACED ( 200000 150120 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100044 ) N ;
    - fe_req_valid + NET fe_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 240042 50004 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 240042 20004 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_regs.ctrl_reg CLK ) ;
    - fe_req_valid ( PIN fe_req_valid ) ( u_regs.ctrl_reg D ) ;
    - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
