VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN myeik_fme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1771 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1771 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_bank0 fakeram_256x128 + FIXED ( 10044 7968 ) N ;
    - u_bank1 fakeram_256x128 + FIXED ( 36720 7968 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 26946 50220 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 60048 50220 ) N ;
    - u_scan0 SDFHx1_ASAP7_75t_L + PLACED ( 60048 60210 ) N ;
    - u_scan1 SDFHx1_ASAP7_75t_L + PLACED ( 62046 60210 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50004 42 ) N ;
    - evt_valid + NET evt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 50004 ) N ;
    - eg_tvalid + NET eg_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -42 ) ( 42 42 )
        + PLACED ( 99958 55004 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52004 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 54004 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 56004 42 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_scan0 CLK ) ( u_scan1 CLK ) + USE SIGNAL ;
    - evt_valid ( PIN evt_valid ) ( u_flop D ) + USE SIGNAL ;
    - eg_tvalid ( PIN eg_tvalid ) ( u_flop QN ) + USE SIGNAL
      + ROUTED M8 ( 60500 50400 ) ( 99958 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan0 SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan1 SE ) + USE SIGNAL ;
    - enable_low ( u_buffer Y ) ( u_scan0 SE ) + USE SIGNAL ;
    - chain_0 ( u_scan0 QN ) ( u_scan1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
