VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN suriname_tm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 90000 FS DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0.u_lane0.u_macro fakeram_256x64 + FIXED ( 40000 2160 ) N ;
    - u_bank0.u_link.u_macro fakeram7_256x32 + FIXED ( 100000 2160 ) N ;
    - u_ingress.buffer BUFx2_ASAP7_75t_R + PLACED ( 57000 2160 ) N ;
    - u_ingress.flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - cell_data[0] + NET cell_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 299988 20000 ) N ;
    - resp_data[0] + NET resp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 299980 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 99958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52000 99958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 99958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 20000 2160 ) ( 20000 90000 ) ;
END SPECIALNETS
NETS 4 ;
    - cell_data[0] ( PIN cell_data[0] ) ( u_ingress.flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_ingress.flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - resp_data[0] ( PIN resp_data[0] ) ( u_ingress.flop QN ) + USE SIGNAL
      + ROUTED M8 ( 10000 3000 ) ( 299980 3000 ) ;
END NETS
END DESIGN
