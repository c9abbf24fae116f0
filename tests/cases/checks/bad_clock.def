VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xsm_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 10 ;
    - u_ram fakeram7_256x32 + FIXED ( 40000 5000 ) N ;
    - u_logic.r0 SDFHx1_ASAP7_75t_R + PLACED ( 30024 10260 ) N ;
    - u_clock.b0 BUFx2_ASAP7_75t_R + PLACED ( 5022 20250 ) N ;
    - u_clock.b1 BUFx2_ASAP7_75t_R + PLACED ( 9072 20250 ) N ;
    - u_clock.b2 BUFx2_ASAP7_75t_R + PLACED ( 13122 20250 ) N ;
    - u_clock.b3 BUFx2_ASAP7_75t_R + PLACED ( 17172 20250 ) N ;
    - u_clock.b4 BUFx2_ASAP7_75t_R + PLACED ( 21222 20250 ) N ;
    - u_clock.b5 BUFx2_ASAP7_75t_R + PLACED ( 25272 20250 ) N ;
    - u_clock.b6 BUFx2_ASAP7_75t_R + PLACED ( 29322 20250 ) N ;
    - u_clock.b7 BUFx2_ASAP7_75t_R + PLACED ( 33372 20250 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 59958 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( u_logic.r0 CLK ) ( u_clock.b0 A ) + USE CLOCK ;
    - clock_0 ( u_clock.b0 Y ) ( u_clock.b1 A ) + USE CLOCK ;
    - clock_1 ( u_clock.b1 Y ) ( u_clock.b2 A ) + USE CLOCK ;
    - clock_2 ( u_clock.b2 Y ) ( u_clock.b3 A ) + USE CLOCK ;
    - clock_3 ( u_clock.b3 Y ) ( u_clock.b4 A ) + USE CLOCK ;
    - clock_4 ( u_clock.b4 Y ) ( u_clock.b5 A ) + USE CLOCK ;
    - clock_5 ( u_clock.b5 Y ) ( u_clock.b6 A ) + USE CLOCK ;
    - clock_6 ( u_clock.b6 Y ) ( u_clock.b7 A ) + USE CLOCK ;
    - clock_ram ( u_clock.b7 Y ) ( u_ram clk ) + USE CLOCK ;
    - write_data ( u_logic.r0 QN ) ( u_ram wd_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
