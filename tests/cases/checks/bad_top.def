VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xsm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 37000 ) ;
COMPONENTS 7 ;
    - u_part0 xsm_part + FIXED ( 2000 2000 ) N ;
    - u_part1 xsm_part + FIXED ( 36000 2000 ) N ;
    - u_part2 xsm_part + FIXED ( 70000 2000 ) N ;
    - u_part3 xsm_part + FIXED ( 2000 25000 ) N ;
    - u_part4 xsm_part + FIXED ( 36000 25000 ) FS ;
    - u_part5 xsm_part + FIXED ( 70000 25000 ) FS ;
    - u_reset.sync SDFHx1_ASAP7_75t_R + PLACED ( 22540 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 18000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 18500 ) N ;
    - tap_data[0] + NET tap_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - control_tvalid + NET control_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 90000 36958 ) N ;
    - context_tvalid + NET context_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 18000 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( u_reset.sync CLK ) ( u_part0 core_clk ) ( u_part1 core_clk ) ( u_part2 core_clk ) ( u_part3 core_clk ) ( u_part4 core_clk ) ( u_part5 core_clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - chain_0 ( u_part0 scan_out[0] ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - chain_1 ( u_part1 scan_out[0] ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - chain_2 ( u_part2 scan_out[0] ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - chain_3 ( u_part3 scan_out[0] ) ( u_part4 scan_in[0] ) + USE SIGNAL ;
    - chain_4 ( u_part4 scan_out[0] ) ( u_part5 scan_in[0] ) + USE SIGNAL ;
    - scan_out_0 ( u_part5 scan_out[0] ) ( u_reset.sync SI ) + USE SIGNAL ;
    - scan_out_0_q ( u_reset.sync QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
