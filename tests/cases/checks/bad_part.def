VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xsm_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1031 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 27570 N DO 1031 BY 1 STEP 54 0 ;
COMPONENTS 103 ;
    - u_ram test_ram + FIXED ( 5000 5000 ) E ;
    - u_logic.crowd INVx1_ASAP7_75t_R + PLACED ( 14040 6210 ) N ;
    - u_logic.far INVx1_ASAP7_75t_R + PLACED ( 57024 27540 ) N ;
    - u_logic.gate AND2x2_ASAP7_75t_R + PLACED ( 24030 12150 ) N ;
    - u_logic.r0 SDFHx1_ASAP7_75t_R + PLACED ( 22032 12150 ) N ;
    - u_logic.r1 SDFHx1_ASAP7_75t_R + PLACED ( 25002 12150 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 28026 12420 ) FS ;
    - u_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 30024 13500 ) N ;
    - spare_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30024 14850 ) FS ;
    - spare_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 31536 14850 ) FS ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 30024 15120 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 27570 ) N ;
    - u_logic.load_0 BUFx24_ASAP7_75t_SL + PLACED ( 20034 8100 ) N ;
    - u_logic.load_1 BUFx24_ASAP7_75t_SL + PLACED ( 22032 8100 ) N ;
    - u_logic.load_2 BUFx24_ASAP7_75t_SL + PLACED ( 24030 8100 ) N ;
    - u_logic.load_3 BUFx24_ASAP7_75t_SL + PLACED ( 26028 8100 ) N ;
    - u_logic.load_4 BUFx24_ASAP7_75t_SL + PLACED ( 28026 8100 ) N ;
    - u_logic.load_5 BUFx24_ASAP7_75t_SL + PLACED ( 30024 8100 ) N ;
    - u_logic.load_6 BUFx24_ASAP7_75t_SL + PLACED ( 32022 8100 ) N ;
    - u_logic.load_7 BUFx24_ASAP7_75t_SL + PLACED ( 34020 8100 ) N ;
    - u_logic.load_8 BUFx24_ASAP7_75t_SL + PLACED ( 36018 8100 ) N ;
    - u_logic.load_9 BUFx24_ASAP7_75t_SL + PLACED ( 38016 8100 ) N ;
    - u_logic.load_10 BUFx24_ASAP7_75t_SL + PLACED ( 20034 9720 ) N ;
    - u_logic.load_11 BUFx24_ASAP7_75t_SL + PLACED ( 22032 9720 ) N ;
    - u_logic.load_12 BUFx24_ASAP7_75t_SL + PLACED ( 24030 9720 ) N ;
    - u_logic.load_13 BUFx24_ASAP7_75t_SL + PLACED ( 26028 9720 ) N ;
    - u_logic.load_14 BUFx24_ASAP7_75t_SL + PLACED ( 28026 9720 ) N ;
    - u_logic.load_15 BUFx24_ASAP7_75t_SL + PLACED ( 30024 9720 ) N ;
    - u_logic.load_16 BUFx24_ASAP7_75t_SL + PLACED ( 32022 9720 ) N ;
    - u_logic.load_17 BUFx24_ASAP7_75t_SL + PLACED ( 34020 9720 ) N ;
    - u_logic.load_18 BUFx24_ASAP7_75t_SL + PLACED ( 36018 9720 ) N ;
    - u_logic.load_19 BUFx24_ASAP7_75t_SL + PLACED ( 38016 9720 ) N ;
    - u_logic.load_20 BUFx24_ASAP7_75t_SL + PLACED ( 20034 11340 ) N ;
    - u_logic.load_21 BUFx24_ASAP7_75t_SL + PLACED ( 22032 11340 ) N ;
    - u_logic.load_22 BUFx24_ASAP7_75t_SL + PLACED ( 24030 11340 ) N ;
    - u_logic.load_23 BUFx24_ASAP7_75t_SL + PLACED ( 26028 11340 ) N ;
    - u_logic.load_24 BUFx24_ASAP7_75t_SL + PLACED ( 28026 11340 ) N ;
    - u_logic.load_25 BUFx24_ASAP7_75t_SL + PLACED ( 30024 11340 ) N ;
    - u_logic.load_26 BUFx24_ASAP7_75t_SL + PLACED ( 32022 11340 ) N ;
    - u_logic.load_27 BUFx24_ASAP7_75t_SL + PLACED ( 34020 11340 ) N ;
    - u_logic.load_28 BUFx24_ASAP7_75t_SL + PLACED ( 36018 11340 ) N ;
    - u_logic.load_29 BUFx24_ASAP7_75t_SL + PLACED ( 38016 11340 ) N ;
    - u_logic.load_30 BUFx24_ASAP7_75t_SL + PLACED ( 20034 12960 ) N ;
    - u_logic.load_31 BUFx24_ASAP7_75t_SL + PLACED ( 22032 12960 ) N ;
    - u_logic.load_32 BUFx24_ASAP7_75t_SL + PLACED ( 24030 12960 ) N ;
    - u_logic.load_33 BUFx24_ASAP7_75t_SL + PLACED ( 26028 12960 ) N ;
    - u_logic.load_34 BUFx24_ASAP7_75t_SL + PLACED ( 28026 12960 ) N ;
    - u_logic.load_35 BUFx24_ASAP7_75t_SL + PLACED ( 30024 12960 ) N ;
    - u_logic.load_36 BUFx24_ASAP7_75t_SL + PLACED ( 32022 12960 ) N ;
    - u_logic.load_37 BUFx24_ASAP7_75t_SL + PLACED ( 34020 12960 ) N ;
    - u_logic.load_38 BUFx24_ASAP7_75t_SL + PLACED ( 36018 12960 ) N ;
    - u_logic.load_39 BUFx24_ASAP7_75t_SL + PLACED ( 38016 12960 ) N ;
    - u_logic.load_40 BUFx24_ASAP7_75t_SL + PLACED ( 20034 14580 ) N ;
    - u_logic.load_41 BUFx24_ASAP7_75t_SL + PLACED ( 22032 14580 ) N ;
    - u_logic.load_42 BUFx24_ASAP7_75t_SL + PLACED ( 24030 14580 ) N ;
    - u_logic.load_43 BUFx24_ASAP7_75t_SL + PLACED ( 26028 14580 ) N ;
    - u_logic.load_44 BUFx24_ASAP7_75t_SL + PLACED ( 28026 14580 ) N ;
    - u_logic.load_45 BUFx24_ASAP7_75t_SL + PLACED ( 30024 14580 ) N ;
    - u_logic.load_46 BUFx24_ASAP7_75t_SL + PLACED ( 32022 14580 ) N ;
    - u_logic.load_47 BUFx24_ASAP7_75t_SL + PLACED ( 34020 14580 ) N ;
    - u_logic.load_48 BUFx24_ASAP7_75t_SL + PLACED ( 36018 14580 ) N ;
    - u_logic.load_49 BUFx24_ASAP7_75t_SL + PLACED ( 38016 14580 ) N ;
    - u_logic.load_50 BUFx24_ASAP7_75t_SL + PLACED ( 20034 16200 ) N ;
    - u_logic.load_51 BUFx24_ASAP7_75t_SL + PLACED ( 22032 16200 ) N ;
    - u_logic.load_52 BUFx24_ASAP7_75t_SL + PLACED ( 24030 16200 ) N ;
    - u_logic.load_53 BUFx24_ASAP7_75t_SL + PLACED ( 26028 16200 ) N ;
    - u_logic.load_54 BUFx24_ASAP7_75t_SL + PLACED ( 28026 16200 ) N ;
    - u_logic.load_55 BUFx24_ASAP7_75t_SL + PLACED ( 30024 16200 ) N ;
    - u_logic.load_56 BUFx24_ASAP7_75t_SL + PLACED ( 32022 16200 ) N ;
    - u_logic.load_57 BUFx24_ASAP7_75t_SL + PLACED ( 34020 16200 ) N ;
    - u_logic.load_58 BUFx24_ASAP7_75t_SL + PLACED ( 36018 16200 ) N ;
    - u_logic.load_59 BUFx24_ASAP7_75t_SL + PLACED ( 38016 16200 ) N ;
    - u_logic.load_60 BUFx24_ASAP7_75t_SL + PLACED ( 20034 17820 ) N ;
    - u_logic.load_61 BUFx24_ASAP7_75t_SL + PLACED ( 22032 17820 ) N ;
    - u_logic.load_62 BUFx24_ASAP7_75t_SL + PLACED ( 24030 17820 ) N ;
    - u_logic.load_63 BUFx24_ASAP7_75t_SL + PLACED ( 26028 17820 ) N ;
    - u_logic.load_64 BUFx24_ASAP7_75t_SL + PLACED ( 28026 17820 ) N ;
    - u_logic.load_65 BUFx24_ASAP7_75t_SL + PLACED ( 30024 17820 ) N ;
    - u_logic.load_66 BUFx24_ASAP7_75t_SL + PLACED ( 32022 17820 ) N ;
    - u_logic.load_67 BUFx24_ASAP7_75t_SL + PLACED ( 34020 17820 ) N ;
    - u_logic.load_68 BUFx24_ASAP7_75t_SL + PLACED ( 36018 17820 ) N ;
    - u_logic.load_69 BUFx24_ASAP7_75t_SL + PLACED ( 38016 17820 ) N ;
    - u_logic.load_70 BUFx24_ASAP7_75t_SL + PLACED ( 20034 19440 ) N ;
    - u_logic.load_71 BUFx24_ASAP7_75t_SL + PLACED ( 22032 19440 ) N ;
    - u_logic.load_72 BUFx24_ASAP7_75t_SL + PLACED ( 24030 19440 ) N ;
    - u_logic.load_73 BUFx24_ASAP7_75t_SL + PLACED ( 26028 19440 ) N ;
    - u_logic.load_74 BUFx24_ASAP7_75t_SL + PLACED ( 28026 19440 ) N ;
    - u_logic.load_75 BUFx24_ASAP7_75t_SL + PLACED ( 30024 19440 ) N ;
    - u_logic.load_76 BUFx24_ASAP7_75t_SL + PLACED ( 32022 19440 ) N ;
    - u_logic.load_77 BUFx24_ASAP7_75t_SL + PLACED ( 34020 19440 ) N ;
    - u_logic.load_78 BUFx24_ASAP7_75t_SL + PLACED ( 36018 19440 ) N ;
    - u_logic.load_79 BUFx24_ASAP7_75t_SL + PLACED ( 38016 19440 ) N ;
    - u_logic.load_80 BUFx24_ASAP7_75t_SL + PLACED ( 20034 21060 ) N ;
    - u_logic.load_81 BUFx24_ASAP7_75t_SL + PLACED ( 22032 21060 ) N ;
    - u_logic.load_82 BUFx24_ASAP7_75t_SL + PLACED ( 24030 21060 ) N ;
    - u_logic.load_83 BUFx24_ASAP7_75t_SL + PLACED ( 26028 21060 ) N ;
    - u_logic.load_84 BUFx24_ASAP7_75t_SL + PLACED ( 28026 21060 ) N ;
    - u_logic.load_85 BUFx24_ASAP7_75t_SL + PLACED ( 30024 21060 ) N ;
    - u_logic.load_86 BUFx24_ASAP7_75t_SL + PLACED ( 32022 21060 ) N ;
    - u_logic.load_87 BUFx24_ASAP7_75t_SL + PLACED ( 34020 21060 ) N ;
    - u_logic.load_88 BUFx24_ASAP7_75t_SL + PLACED ( 36018 21060 ) N ;
    - u_logic.load_89 BUFx24_ASAP7_75t_SL + PLACED ( 38016 21060 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -1000 -60 ) ( 1000 60 )
        + PLACED ( 30000 29000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + PLACED ( 30000 28000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 29958 ) N ;
    - sample_clk + NET sample_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20192 29958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 29958 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3192 29958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3384 29958 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3576 29958 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - record_valid + NET record_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 40000 29958 ) N ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( u_logic.r0 CLK ) ( u_logic.r1 CLK ) ( u_clock_gate CLK ) ( spare_0_flop1 CLK ) + USE CLOCK ;
    - sample_clk ( PIN sample_clk ) ( u_sync.first_stage CLK ) + USE CLOCK ;
    - gated_clk ( u_clock_gate GCLK ) ( spare_0_flop0 CLK ) + USE CLOCK ;
    - spare_0_low ( spare_0_tielo L ) ( u_clock_gate ENA ) ( u_clock_gate SE ) ( spare_0_flop1 SI ) ( spare_0_flop0 D ) ( spare_0_flop1 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_logic.r0 SI ) + USE SIGNAL ;
    - chain_0a ( u_logic.r0 QN ) ( u_logic.gate A ) + USE SIGNAL ;
    - chain_0b ( u_logic.gate Y ) ( u_logic.r1 SI ) + USE SIGNAL ;
    - scan_out_0 ( u_logic.r1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( spare_0_flop0 SI ) + USE SIGNAL ;
    - chain_1a ( spare_0_flop0 QN ) ( u_sync.first_stage SI ) + USE SIGNAL ;
    - scan_out_1 ( u_sync.first_stage QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - sample_valid ( PIN sample_valid ) ( u_sync.first_stage D ) ( u_logic.gate B ) + USE SIGNAL ;
    - record_valid ( u_logic.crowd Y ) ( PIN record_valid ) + USE SIGNAL ;
END NETS
END DESIGN
