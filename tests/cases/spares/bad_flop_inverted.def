VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 70000 ) ;
ROW ROW_0 unithd 10120 2720 N DO 600 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 5440 FS DO 600 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 8160 N DO 600 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 10880 FS DO 600 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 13600 N DO 600 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 16320 FS DO 600 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 19040 N DO 600 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 21760 FS DO 600 BY 1 STEP 460 0 ;
COMPONENTS 48 ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 279220 5440 ) FS ;
    - FILLER_0_590 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 281520 2720 ) N ;
    - PHY_EDGE_ROW_7_Right_7 sky130_fd_sc_hd__decap_3 + PLACED ( 281520 21760 ) FS ;
    - TAP_0_580 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 276920 2720 ) N ;
    - clock_leaf_0 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 102120 13600 ) N ;
    - hold_1 sky130_fd_sc_hd__inv_1 + PLACED ( 194120 13600 ) N ;
    - rebuffer_1 sky130_fd_sc_hd__buf_1 + PLACED ( 120520 5440 ) FS ;
    - spare_c0_a21oi_0 sky130_fd_sc_hd__a21oi_1 + PLACED ( 42780 8160 ) N ;
    - spare_c0_buf_0 sky130_fd_sc_hd__buf_4 + PLACED ( 53820 8160 ) N ;
    - spare_c0_flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 28520 10880 ) FS ;
    - spare_c0_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 29900 8160 ) N ;
    - spare_c0_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 31280 8160 ) N ;
    - spare_c0_mux2_0 sky130_fd_sc_hd__mux2_1 + PLACED ( 46460 8160 ) N ;
    - spare_c0_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 32660 8160 ) N ;
    - spare_c0_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 34040 8160 ) N ;
    - spare_c0_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 35420 8160 ) N ;
    - spare_c0_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 36800 8160 ) N ;
    - spare_c0_nor2b_0 sky130_fd_sc_hd__nor2b_1 + PLACED ( 38180 8160 ) N ;
    - spare_c0_nor2b_1 sky130_fd_sc_hd__nor2b_1 + PLACED ( 40480 8160 ) N ;
    - spare_c0_o21ai_0 sky130_fd_sc_hd__o21ai_1 + PLACED ( 44620 8160 ) N ;
    - spare_c0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 28520 8160 ) N ;
    - spare_c0_xor2_0 sky130_fd_sc_hd__xor2_1 + PLACED ( 50600 8160 ) N ;
    - spare_c1_a21oi_0 sky130_fd_sc_hd__a21oi_1 + PLACED ( 162380 8160 ) N ;
    - spare_c1_buf_0 sky130_fd_sc_hd__buf_4 + PLACED ( 173420 8160 ) N ;
    - spare_c1_flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 148120 10880 ) FS ;
    - spare_c1_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 149500 8160 ) N ;
    - spare_c1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 150880 8160 ) N ;
    - spare_c1_mux2_0 sky130_fd_sc_hd__mux2_1 + PLACED ( 166060 8160 ) N ;
    - spare_c1_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 152260 8160 ) N ;
    - spare_c1_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 153640 8160 ) N ;
    - spare_c1_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 155020 8160 ) N ;
    - spare_c1_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 156400 8160 ) N ;
    - spare_c1_nor2b_0 sky130_fd_sc_hd__nor2b_1 + PLACED ( 157780 8160 ) N ;
    - spare_c1_nor2b_1 sky130_fd_sc_hd__nor2b_1 + PLACED ( 160080 8160 ) N ;
    - spare_c1_o21ai_0 sky130_fd_sc_hd__o21ai_1 + PLACED ( 164220 8160 ) N ;
    - spare_c1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 148120 8160 ) N ;
    - spare_c1_xor2_0 sky130_fd_sc_hd__xor2_1 + PLACED ( 170200 8160 ) N ;
    - u_a/gate_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 19320 19040 ) N ;
    - u_a/gate_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 37720 2720 ) N ;
    - u_a/gate_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 56120 19040 ) N ;
    - u_a/gate_3 sky130_fd_sc_hd__nand2_1 + PLACED ( 74520 2720 ) N ;
    - u_a/state_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 46920 10880 ) FS ;
    - u_b/gate_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 138920 19040 ) N ;
    - u_b/gate_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 161920 2720 ) N ;
    - u_b/gate_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 189520 19040 ) N ;
    - u_b/gate_3 sky130_fd_sc_hd__nand2_1 + PLACED ( 217120 2720 ) N ;
    - u_b/last_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 184920 16320 ) FS ;
    - u_b/state_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 166520 10880 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300 30000 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300 31000 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300 32000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300 33000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300 34000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300 35000 ) N ;
    - scan_out + NET scan_out + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300 36000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 300 37000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 5440 ) ( 286120 * )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 286120 * )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 16320 ) ( 286120 * )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 21760 ) ( 286120 * ) ;
    - VSS ( * VGND ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 2720 ) ( 286120 * )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 8160 ) ( 286120 * )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 286120 * )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 19040 ) ( 286120 * )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 24480 ) ( 286120 * ) ;
END SPECIALNETS
NETS 25 ;
    - clk ( PIN clk ) ( clock_leaf_0 A ) + USE CLOCK
      + ROUTED li1 ( 102720 14640 ) L1M1_PR
      NEW met1 ( 102720 14640 ) M1M2_PR
      NEW met2 ( 102720 14640 ) ( * 26000 )
      NEW met2 ( 102720 26000 ) M2M3_PR ;
    - clknet_leaf_0 ( clock_leaf_0 X ) ( u_a/state_reg CLK ) ( spare_c0_flop_0 CLK ) ( u_b/state_reg CLK ) ( spare_c1_flop_0 CLK ) ( u_b/last_reg CLK ) + USE CLOCK
      + ROUTED li1 ( 103955 14420 ) L1M1_PR
      NEW met1 ( 103955 14420 ) M1M2_PR
      NEW met2 ( 103955 14420 ) ( * 26340 )
      NEW met2 ( 103955 26340 ) M2M3_PR
      NEW li1 ( 47235 12300 ) L1M1_PR
      NEW met1 ( 47235 12300 ) M1M2_PR
      NEW met2 ( 47235 12300 ) ( * 26340 )
      NEW met2 ( 47235 26340 ) M2M3_PR
      NEW li1 ( 28835 12300 ) L1M1_PR
      NEW met1 ( 28835 12300 ) M1M2_PR
      NEW met2 ( 28835 12300 ) ( * 26340 )
      NEW met2 ( 28835 26340 ) M2M3_PR
      NEW li1 ( 166835 12300 ) L1M1_PR
      NEW met1 ( 166835 12300 ) M1M2_PR
      NEW met2 ( 166835 12300 ) ( * 26340 )
      NEW met2 ( 166835 26340 ) M2M3_PR
      NEW li1 ( 148435 12300 ) L1M1_PR
      NEW met1 ( 148435 12300 ) M1M2_PR
      NEW met2 ( 148435 12300 ) ( * 26340 )
      NEW met2 ( 148435 26340 ) M2M3_PR
      NEW li1 ( 185235 17740 ) L1M1_PR
      NEW met1 ( 185235 17740 ) M1M2_PR
      NEW met2 ( 185235 17740 ) ( * 26340 )
      NEW met2 ( 185235 26340 ) M2M3_PR
      NEW met3 ( 28835 26340 ) ( 185235 * ) ;
    - net_hold_1 ( u_b/last_reg SCD ) ( hold_1 Y ) + USE SIGNAL
      + ROUTED li1 ( 189130 17835 ) L1M1_PR
      NEW met1 ( 189130 17835 ) M1M2_PR
      NEW met2 ( 189130 17835 ) ( * 26680 )
      NEW met2 ( 189130 26680 ) M2M3_PR
      NEW li1 ( 195005 15575 ) L1M1_PR
      NEW met1 ( 195005 15575 ) M1M2_PR
      NEW met2 ( 195005 15575 ) ( * 26680 )
      NEW met2 ( 195005 26680 ) M2M3_PR
      NEW met3 ( 189130 26680 ) ( 195005 * ) ;
    - rst_n ( u_a/state_reg RESET_B ) ( u_b/state_reg RESET_B ) ( u_b/last_reg RESET_B ) ( PIN rst_n ) + USE SIGNAL
      + ROUTED met1 ( 55230 12750 ) M1M2_PR
      NEW met2 ( 55230 12750 ) ( * 27020 )
      NEW met2 ( 55230 27020 ) M2M3_PR
      NEW met1 ( 174830 12750 ) M1M2_PR
      NEW met2 ( 174830 12750 ) ( * 27020 )
      NEW met2 ( 174830 27020 ) M2M3_PR
      NEW met1 ( 193230 18190 ) M1M2_PR
      NEW met2 ( 193230 18190 ) ( * 27020 )
      NEW met2 ( 193230 27020 ) M2M3_PR
      NEW met3 ( 55230 27020 ) ( 193230 * ) ;
    - scan_en ( u_a/state_reg SCE ) ( spare_c0_flop_0 SCE ) ( u_b/state_reg SCE ) ( spare_c1_flop_0 SCE ) ( u_b/last_reg SCE ) ( PIN scan_en ) + USE SIGNAL
      + ROUTED li1 ( 48530 12075 ) L1M1_PR
      NEW met1 ( 48530 12075 ) M1M2_PR
      NEW met2 ( 48530 12075 ) ( * 27360 )
      NEW met2 ( 48530 27360 ) M2M3_PR
      NEW li1 ( 30130 12075 ) L1M1_PR
      NEW met1 ( 30130 12075 ) M1M2_PR
      NEW met2 ( 30130 12075 ) ( * 27360 )
      NEW met2 ( 30130 27360 ) M2M3_PR
      NEW li1 ( 168130 12075 ) L1M1_PR
      NEW met1 ( 168130 12075 ) M1M2_PR
      NEW met2 ( 168130 12075 ) ( * 27360 )
      NEW met2 ( 168130 27360 ) M2M3_PR
      NEW li1 ( 149730 12075 ) L1M1_PR
      NEW met1 ( 149730 12075 ) M1M2_PR
      NEW met2 ( 149730 12075 ) ( * 27360 )
      NEW met2 ( 149730 27360 ) M2M3_PR
      NEW li1 ( 186530 17515 ) L1M1_PR
      NEW met1 ( 186530 17515 ) M1M2_PR
      NEW met2 ( 186530 17515 ) ( * 27360 )
      NEW met2 ( 186530 27360 ) M2M3_PR
      NEW met3 ( 30130 27360 ) ( 186530 * ) ;
    - scan_in ( PIN scan_in ) ( u_a/state_reg SCD ) + USE SIGNAL
      + ROUTED li1 ( 51130 12395 ) L1M1_PR
      NEW met1 ( 51130 12395 ) M1M2_PR
      NEW met2 ( 51130 12395 ) ( * 27700 )
      NEW met2 ( 51130 27700 ) M2M3_PR ;
    - spare_c0_hi ( spare_c0_tie HI ) ( spare_c0_nand2_0 A ) ( spare_c0_nand2_0 B ) ( spare_c0_nand2_1 A ) ( spare_c0_nand2_1 B ) ( spare_c0_nor2b_0 B_N ) ( spare_c0_nor2b_1 B_N ) ( spare_c0_o21ai_0 B1 ) ( spare_c0_flop_0 RESET_B ) + USE SIGNAL
      + ROUTED li1 ( 28865 9160 ) L1M1_PR
      NEW met1 ( 28865 9160 ) M1M2_PR
      NEW met2 ( 28865 9160 ) ( * 28040 )
      NEW met2 ( 28865 28040 ) M2M3_PR
      NEW li1 ( 33770 9360 ) L1M1_PR
      NEW met1 ( 33770 9360 ) M1M2_PR
      NEW met2 ( 33770 9360 ) ( * 28040 )
      NEW met2 ( 33770 28040 ) M2M3_PR
      NEW li1 ( 32920 9350 ) L1M1_PR
      NEW met1 ( 32920 9350 ) M1M2_PR
      NEW met2 ( 32920 9350 ) ( * 28040 )
      NEW met2 ( 32920 28040 ) M2M3_PR
      NEW li1 ( 35150 9360 ) L1M1_PR
      NEW met1 ( 35150 9360 ) M1M2_PR
      NEW met2 ( 35150 9360 ) ( * 28040 )
      NEW met2 ( 35150 28040 ) M2M3_PR
      NEW li1 ( 34300 9350 ) L1M1_PR
      NEW met1 ( 34300 9350 ) M1M2_PR
      NEW met2 ( 34300 9350 ) ( * 28040 )
      NEW met2 ( 34300 28040 ) M2M3_PR
      NEW li1 ( 38395 9185 ) L1M1_PR
      NEW met1 ( 38395 9185 ) M1M2_PR
      NEW met2 ( 38395 9185 ) ( * 28040 )
      NEW met2 ( 38395 28040 ) M2M3_PR
      NEW li1 ( 40695 9185 ) L1M1_PR
      NEW met1 ( 40695 9185 ) M1M2_PR
      NEW met2 ( 40695 9185 ) ( * 28040 )
      NEW met2 ( 40695 28040 ) M2M3_PR
      NEW li1 ( 46250 9635 ) L1M1_PR
      NEW met1 ( 46250 9635 ) M1M2_PR
      NEW met2 ( 46250 9635 ) ( * 28040 )
      NEW met2 ( 46250 28040 ) M2M3_PR
      NEW met1 ( 36830 12750 ) M1M2_PR
      NEW met2 ( 36830 12750 ) ( * 28040 )
      NEW met2 ( 36830 28040 ) M2M3_PR
      NEW met3 ( 28865 28040 ) ( 46250 * ) ;
    - spare_c0_lo ( spare_c0_tie LO ) ( spare_c0_inv_0 A ) ( spare_c0_inv_1 A ) ( spare_c0_nor2_0 A ) ( spare_c0_nor2_0 B ) ( spare_c0_nor2_1 A ) ( spare_c0_nor2_1 B ) ( spare_c0_nor2b_0 A ) ( spare_c0_nor2b_1 A ) ( spare_c0_a21oi_0 A1 ) ( spare_c0_a21oi_0 A2 ) ( spare_c0_a21oi_0 B1 ) ( spare_c0_o21ai_0 A1 ) ( spare_c0_o21ai_0 A2 ) ( spare_c0_mux2_0 A0 ) ( spare_c0_mux2_0 A1 ) ( spare_c0_mux2_0 S ) ( spare_c0_xor2_0 A ) ( spare_c0_xor2_0 B ) ( spare_c0_buf_0 A ) ( spare_c0_flop_0 D ) + USE SIGNAL
      + ROUTED li1 ( 29555 9850 ) L1M1_PR
      NEW met1 ( 29555 9850 ) M1M2_PR
      NEW met2 ( 29555 9850 ) ( * 28380 )
      NEW met2 ( 29555 28380 ) M2M3_PR
      NEW li1 ( 30170 9360 ) L1M1_PR
      NEW met1 ( 30170 9360 ) M1M2_PR
      NEW met2 ( 30170 9360 ) ( * 28380 )
      NEW met2 ( 30170 28380 ) M2M3_PR
      NEW li1 ( 31550 9360 ) L1M1_PR
      NEW met1 ( 31550 9360 ) M1M2_PR
      NEW met2 ( 31550 9360 ) ( * 28380 )
      NEW met2 ( 31550 28380 ) M2M3_PR
      NEW li1 ( 36540 9360 ) L1M1_PR
      NEW met1 ( 36540 9360 ) M1M2_PR
      NEW met2 ( 36540 9360 ) ( * 28380 )
      NEW met2 ( 36540 28380 ) M2M3_PR
      NEW li1 ( 35680 9360 ) L1M1_PR
      NEW met1 ( 35680 9360 ) M1M2_PR
      NEW met2 ( 35680 9360 ) ( * 28380 )
      NEW met2 ( 35680 28380 ) M2M3_PR
      NEW li1 ( 37920 9360 ) L1M1_PR
      NEW met1 ( 37920 9360 ) M1M2_PR
      NEW met2 ( 37920 9360 ) ( * 28380 )
      NEW met2 ( 37920 28380 ) M2M3_PR
      NEW li1 ( 37060 9360 ) L1M1_PR
      NEW met1 ( 37060 9360 ) M1M2_PR
      NEW met2 ( 37060 9360 ) ( * 28380 )
      NEW met2 ( 37060 28380 ) M2M3_PR
      NEW li1 ( 39320 9355 ) L1M1_PR
      NEW met1 ( 39320 9355 ) M1M2_PR
      NEW met2 ( 39320 9355 ) ( * 28380 )
      NEW met2 ( 39320 28380 ) M2M3_PR
      NEW li1 ( 41620 9355 ) L1M1_PR
      NEW met1 ( 41620 9355 ) M1M2_PR
      NEW met2 ( 41620 9355 ) ( * 28380 )
      NEW met2 ( 41620 28380 ) M2M3_PR
      NEW li1 ( 43930 8845 ) L1M1_PR
      NEW met1 ( 43930 8845 ) M1M2_PR
      NEW met2 ( 43930 8845 ) ( * 28380 )
      NEW met2 ( 43930 28380 ) M2M3_PR
      NEW li1 ( 44370 9320 ) L1M1_PR
      NEW met1 ( 44370 9320 ) M1M2_PR
      NEW met2 ( 44370 9320 ) ( * 28380 )
      NEW met2 ( 44370 28380 ) M2M3_PR
      NEW li1 ( 42995 9160 ) L1M1_PR
      NEW met1 ( 42995 9160 ) M1M2_PR
      NEW met2 ( 42995 9160 ) ( * 28380 )
      NEW met2 ( 42995 28380 ) M2M3_PR
      NEW li1 ( 44900 9320 ) L1M1_PR
      NEW met1 ( 44900 9320 ) M1M2_PR
      NEW met2 ( 44900 9320 ) ( * 28380 )
      NEW met2 ( 44900 28380 ) M2M3_PR
      NEW li1 ( 45310 10010 ) L1M1_PR
      NEW met1 ( 45310 10010 ) M1M2_PR
      NEW met2 ( 45310 10010 ) ( * 28380 )
      NEW met2 ( 45310 28380 ) M2M3_PR
      NEW li1 ( 48590 8995 ) L1M1_PR
      NEW met1 ( 48590 8995 ) M1M2_PR
      NEW met2 ( 48590 8995 ) ( * 28380 )
      NEW met2 ( 48590 28380 ) M2M3_PR
      NEW li1 ( 48990 9095 ) L1M1_PR
      NEW met1 ( 48990 9095 ) M1M2_PR
      NEW met2 ( 48990 9095 ) ( * 28380 )
      NEW met2 ( 48990 28380 ) M2M3_PR
      NEW li1 ( 48410 10540 ) L1M1_PR
      NEW met1 ( 48410 10540 ) M1M2_PR
      NEW met2 ( 48410 10540 ) ( * 28380 )
      NEW met2 ( 48410 28380 ) M2M3_PR
      NEW li1 ( 51715 9335 ) L1M1_PR
      NEW met1 ( 51715 9335 ) M1M2_PR
      NEW met2 ( 51715 9335 ) ( * 28380 )
      NEW met2 ( 51715 28380 ) M2M3_PR
      NEW li1 ( 51680 9690 ) L1M1_PR
      NEW met1 ( 51680 9690 ) M1M2_PR
      NEW met2 ( 51680 9690 ) ( * 28380 )
      NEW met2 ( 51680 28380 ) M2M3_PR
      NEW li1 ( 54100 9355 ) L1M1_PR
      NEW met1 ( 54100 9355 ) M1M2_PR
      NEW met2 ( 54100 9355 ) ( * 28380 )
      NEW met2 ( 54100 28380 ) M2M3_PR
      NEW li1 ( 31510 11475 ) L1M1_PR
      NEW met1 ( 31510 11475 ) M1M2_PR
      NEW met2 ( 31510 11475 ) ( * 28380 )
      NEW met2 ( 31510 28380 ) M2M3_PR
      NEW met3 ( 29555 28380 ) ( 54100 * ) ;
    - spare_c0_q ( spare_c0_flop_0 Q ) ( u_b/state_reg SCD ) + USE SIGNAL
      + ROUTED li1 ( 39790 11710 ) L1M1_PR
      NEW met1 ( 39790 11710 ) M1M2_PR
      NEW met2 ( 39790 11710 ) ( * 28720 )
      NEW met2 ( 39790 28720 ) M2M3_PR
      NEW li1 ( 170730 12395 ) L1M1_PR
      NEW met1 ( 170730 12395 ) M1M2_PR
      NEW met2 ( 170730 12395 ) ( * 28720 )
      NEW met2 ( 170730 28720 ) M2M3_PR
      NEW met3 ( 39790 28720 ) ( 170730 * ) ;
    - spare_c1_hi ( spare_c1_tie HI ) ( spare_c1_nand2_0 A ) ( spare_c1_nand2_0 B ) ( spare_c1_nand2_1 A ) ( spare_c1_nand2_1 B ) ( spare_c1_nor2b_0 B_N ) ( spare_c1_nor2b_1 B_N ) ( spare_c1_o21ai_0 B1 ) ( spare_c1_flop_0 RESET_B ) + USE SIGNAL
      + ROUTED li1 ( 148465 9160 ) L1M1_PR
      NEW met1 ( 148465 9160 ) M1M2_PR
      NEW met2 ( 148465 9160 ) ( * 29060 )
      NEW met2 ( 148465 29060 ) M2M3_PR
      NEW li1 ( 153370 9360 ) L1M1_PR
      NEW met1 ( 153370 9360 ) M1M2_PR
      NEW met2 ( 153370 9360 ) ( * 29060 )
      NEW met2 ( 153370 29060 ) M2M3_PR
      NEW li1 ( 152520 9350 ) L1M1_PR
      NEW met1 ( 152520 9350 ) M1M2_PR
      NEW met2 ( 152520 9350 ) ( * 29060 )
      NEW met2 ( 152520 29060 ) M2M3_PR
      NEW li1 ( 154750 9360 ) L1M1_PR
      NEW met1 ( 154750 9360 ) M1M2_PR
      NEW met2 ( 154750 9360 ) ( * 29060 )
      NEW met2 ( 154750 29060 ) M2M3_PR
      NEW li1 ( 153900 9350 ) L1M1_PR
      NEW met1 ( 153900 9350 ) M1M2_PR
      NEW met2 ( 153900 9350 ) ( * 29060 )
      NEW met2 ( 153900 29060 ) M2M3_PR
      NEW li1 ( 157995 9185 ) L1M1_PR
      NEW met1 ( 157995 9185 ) M1M2_PR
      NEW met2 ( 157995 9185 ) ( * 29060 )
      NEW met2 ( 157995 29060 ) M2M3_PR
      NEW li1 ( 160295 9185 ) L1M1_PR
      NEW met1 ( 160295 9185 ) M1M2_PR
      NEW met2 ( 160295 9185 ) ( * 29060 )
      NEW met2 ( 160295 29060 ) M2M3_PR
      NEW li1 ( 165850 9635 ) L1M1_PR
      NEW met1 ( 165850 9635 ) M1M2_PR
      NEW met2 ( 165850 9635 ) ( * 29060 )
      NEW met2 ( 165850 29060 ) M2M3_PR
      NEW met1 ( 156430 12750 ) M1M2_PR
      NEW met2 ( 156430 12750 ) ( * 29060 )
      NEW met2 ( 156430 29060 ) M2M3_PR
      NEW met3 ( 148465 29060 ) ( 165850 * ) ;
    - spare_c1_lo ( spare_c1_tie LO ) ( spare_c1_inv_0 A ) ( spare_c1_inv_1 A ) ( spare_c1_nor2_0 A ) ( spare_c1_nor2_0 B ) ( spare_c1_nor2_1 A ) ( spare_c1_nor2_1 B ) ( spare_c1_nor2b_0 A ) ( spare_c1_nor2b_1 A ) ( spare_c1_a21oi_0 A1 ) ( spare_c1_a21oi_0 A2 ) ( spare_c1_a21oi_0 B1 ) ( spare_c1_o21ai_0 A1 ) ( spare_c1_o21ai_0 A2 ) ( spare_c1_mux2_0 A0 ) ( spare_c1_mux2_0 A1 ) ( spare_c1_mux2_0 S ) ( spare_c1_xor2_0 A ) ( spare_c1_xor2_0 B ) ( spare_c1_buf_0 A ) ( spare_c1_flop_0 D ) + USE SIGNAL
      + ROUTED li1 ( 149155 9850 ) L1M1_PR
      NEW met1 ( 149155 9850 ) M1M2_PR
      NEW met2 ( 149155 9850 ) ( * 29400 )
      NEW met2 ( 149155 29400 ) M2M3_PR
      NEW li1 ( 149770 9360 ) L1M1_PR
      NEW met1 ( 149770 9360 ) M1M2_PR
      NEW met2 ( 149770 9360 ) ( * 29400 )
      NEW met2 ( 149770 29400 ) M2M3_PR
      NEW li1 ( 151150 9360 ) L1M1_PR
      NEW met1 ( 151150 9360 ) M1M2_PR
      NEW met2 ( 151150 9360 ) ( * 29400 )
      NEW met2 ( 151150 29400 ) M2M3_PR
      NEW li1 ( 156140 9360 ) L1M1_PR
      NEW met1 ( 156140 9360 ) M1M2_PR
      NEW met2 ( 156140 9360 ) ( * 29400 )
      NEW met2 ( 156140 29400 ) M2M3_PR
      NEW li1 ( 155280 9360 ) L1M1_PR
      NEW met1 ( 155280 9360 ) M1M2_PR
      NEW met2 ( 155280 9360 ) ( * 29400 )
      NEW met2 ( 155280 29400 ) M2M3_PR
      NEW li1 ( 157520 9360 ) L1M1_PR
      NEW met1 ( 157520 9360 ) M1M2_PR
      NEW met2 ( 157520 9360 ) ( * 29400 )
      NEW met2 ( 157520 29400 ) M2M3_PR
      NEW li1 ( 156660 9360 ) L1M1_PR
      NEW met1 ( 156660 9360 ) M1M2_PR
      NEW met2 ( 156660 9360 ) ( * 29400 )
      NEW met2 ( 156660 29400 ) M2M3_PR
      NEW li1 ( 158920 9355 ) L1M1_PR
      NEW met1 ( 158920 9355 ) M1M2_PR
      NEW met2 ( 158920 9355 ) ( * 29400 )
      NEW met2 ( 158920 29400 ) M2M3_PR
      NEW li1 ( 161220 9355 ) L1M1_PR
      NEW met1 ( 161220 9355 ) M1M2_PR
      NEW met2 ( 161220 9355 ) ( * 29400 )
      NEW met2 ( 161220 29400 ) M2M3_PR
      NEW li1 ( 163530 8845 ) L1M1_PR
      NEW met1 ( 163530 8845 ) M1M2_PR
      NEW met2 ( 163530 8845 ) ( * 29400 )
      NEW met2 ( 163530 29400 ) M2M3_PR
      NEW li1 ( 163970 9320 ) L1M1_PR
      NEW met1 ( 163970 9320 ) M1M2_PR
      NEW met2 ( 163970 9320 ) ( * 29400 )
      NEW met2 ( 163970 29400 ) M2M3_PR
      NEW li1 ( 162595 9160 ) L1M1_PR
      NEW met1 ( 162595 9160 ) M1M2_PR
      NEW met2 ( 162595 9160 ) ( * 29400 )
      NEW met2 ( 162595 29400 ) M2M3_PR
      NEW li1 ( 164500 9320 ) L1M1_PR
      NEW met1 ( 164500 9320 ) M1M2_PR
      NEW met2 ( 164500 9320 ) ( * 29400 )
      NEW met2 ( 164500 29400 ) M2M3_PR
      NEW li1 ( 164910 10010 ) L1M1_PR
      NEW met1 ( 164910 10010 ) M1M2_PR
      NEW met2 ( 164910 10010 ) ( * 29400 )
      NEW met2 ( 164910 29400 ) M2M3_PR
      NEW li1 ( 168190 8995 ) L1M1_PR
      NEW met1 ( 168190 8995 ) M1M2_PR
      NEW met2 ( 168190 8995 ) ( * 29400 )
      NEW met2 ( 168190 29400 ) M2M3_PR
      NEW li1 ( 168590 9095 ) L1M1_PR
      NEW met1 ( 168590 9095 ) M1M2_PR
      NEW met2 ( 168590 9095 ) ( * 29400 )
      NEW met2 ( 168590 29400 ) M2M3_PR
      NEW li1 ( 168010 10540 ) L1M1_PR
      NEW met1 ( 168010 10540 ) M1M2_PR
      NEW met2 ( 168010 10540 ) ( * 29400 )
      NEW met2 ( 168010 29400 ) M2M3_PR
      NEW li1 ( 171315 9335 ) L1M1_PR
      NEW met1 ( 171315 9335 ) M1M2_PR
      NEW met2 ( 171315 9335 ) ( * 29400 )
      NEW met2 ( 171315 29400 ) M2M3_PR
      NEW li1 ( 171280 9690 ) L1M1_PR
      NEW met1 ( 171280 9690 ) M1M2_PR
      NEW met2 ( 171280 9690 ) ( * 29400 )
      NEW met2 ( 171280 29400 ) M2M3_PR
      NEW li1 ( 173700 9355 ) L1M1_PR
      NEW met1 ( 173700 9355 ) M1M2_PR
      NEW met2 ( 173700 9355 ) ( * 29400 )
      NEW met2 ( 173700 29400 ) M2M3_PR
      NEW li1 ( 151110 11475 ) L1M1_PR
      NEW met1 ( 151110 11475 ) M1M2_PR
      NEW met2 ( 151110 11475 ) ( * 29400 )
      NEW met2 ( 151110 29400 ) M2M3_PR
      NEW met3 ( 149155 29400 ) ( 173700 * ) ;
    - spare_c1_q ( spare_c1_flop_0 Q ) ( hold_1 A ) + USE SIGNAL
      + ROUTED li1 ( 159390 11710 ) L1M1_PR
      NEW met1 ( 159390 11710 ) M1M2_PR
      NEW met2 ( 159390 11710 ) ( * 29740 )
      NEW met2 ( 159390 29740 ) M2M3_PR
      NEW li1 ( 194605 14795 ) L1M1_PR
      NEW met1 ( 194605 14795 ) M1M2_PR
      NEW met2 ( 194605 14795 ) ( * 29740 )
      NEW met2 ( 194605 29740 ) M2M3_PR
      NEW met3 ( 159390 29740 ) ( 194605 * ) ;
    - u_a/in ( PIN in_a ) ( u_a/gate_0 B ) ( u_a/gate_1 B ) ( u_a/gate_2 B ) ( u_a/gate_3 B ) + USE SIGNAL
      + ROUTED li1 ( 19580 20230 ) L1M1_PR
      NEW met1 ( 19580 20230 ) M1M2_PR
      NEW met2 ( 19580 20230 ) ( * 30080 )
      NEW met2 ( 19580 30080 ) M2M3_PR
      NEW li1 ( 37980 3910 ) L1M1_PR
      NEW met1 ( 37980 3910 ) M1M2_PR
      NEW met2 ( 37980 3910 ) ( * 30080 )
      NEW met2 ( 37980 30080 ) M2M3_PR
      NEW li1 ( 56380 20230 ) L1M1_PR
      NEW met1 ( 56380 20230 ) M1M2_PR
      NEW met2 ( 56380 20230 ) ( * 30080 )
      NEW met2 ( 56380 30080 ) M2M3_PR
      NEW li1 ( 74780 3910 ) L1M1_PR
      NEW met1 ( 74780 3910 ) M1M2_PR
      NEW met2 ( 74780 3910 ) ( * 30080 )
      NEW met2 ( 74780 30080 ) M2M3_PR
      NEW met3 ( 19580 30080 ) ( 74780 * ) ;
    - u_a/next_0 ( u_a/gate_0 Y ) ( u_a/state_reg D ) + USE SIGNAL
      + ROUTED li1 ( 20270 19610 ) L1M1_PR
      NEW met1 ( 20270 19610 ) M1M2_PR
      NEW met2 ( 20270 19610 ) ( * 30420 )
      NEW met2 ( 20270 30420 ) M2M3_PR
      NEW li1 ( 49910 11475 ) L1M1_PR
      NEW met1 ( 49910 11475 ) M1M2_PR
      NEW met2 ( 49910 11475 ) ( * 30420 )
      NEW met2 ( 49910 30420 ) M2M3_PR
      NEW met3 ( 20270 30420 ) ( 49910 * ) ;
    - u_a/next_1 ( u_a/gate_1 Y ) + USE SIGNAL
      + ROUTED li1 ( 38670 3290 ) L1M1_PR
      NEW met1 ( 38670 3290 ) M1M2_PR
      NEW met2 ( 38670 3290 ) ( * 30760 )
      NEW met2 ( 38670 30760 ) M2M3_PR ;
    - u_a/next_2 ( u_a/gate_2 Y ) ( rebuffer_1 A ) + USE SIGNAL
      + ROUTED li1 ( 57070 19610 ) L1M1_PR
      NEW met1 ( 57070 19610 ) M1M2_PR
      NEW met2 ( 57070 19610 ) ( * 31100 )
      NEW met2 ( 57070 31100 ) M2M3_PR
      NEW li1 ( 120795 6990 ) L1M1_PR
      NEW met1 ( 120795 6990 ) M1M2_PR
      NEW met2 ( 120795 6990 ) ( * 31100 )
      NEW met2 ( 120795 31100 ) M2M3_PR
      NEW met3 ( 57070 31100 ) ( 120795 * ) ;
    - u_a/next_3 ( u_a/gate_3 Y ) + USE SIGNAL
      + ROUTED li1 ( 75470 3290 ) L1M1_PR
      NEW met1 ( 75470 3290 ) M1M2_PR
      NEW met2 ( 75470 3290 ) ( * 31440 )
      NEW met2 ( 75470 31440 ) M2M3_PR ;
    - u_a/state ( u_a/state_reg Q ) ( spare_c0_flop_0 SCD ) ( u_a/gate_0 A ) ( u_a/gate_1 A ) ( u_a/gate_2 A ) ( u_a/gate_3 A ) + USE SIGNAL
      + ROUTED li1 ( 58190 11710 ) L1M1_PR
      NEW met1 ( 58190 11710 ) M1M2_PR
      NEW met2 ( 58190 11710 ) ( * 31780 )
      NEW met2 ( 58190 31780 ) M2M3_PR
      NEW li1 ( 32730 12395 ) L1M1_PR
      NEW met1 ( 32730 12395 ) M1M2_PR
      NEW met2 ( 32730 12395 ) ( * 31780 )
      NEW met2 ( 32730 31780 ) M2M3_PR
      NEW li1 ( 20430 20240 ) L1M1_PR
      NEW met1 ( 20430 20240 ) M1M2_PR
      NEW met2 ( 20430 20240 ) ( * 31780 )
      NEW met2 ( 20430 31780 ) M2M3_PR
      NEW li1 ( 38830 3920 ) L1M1_PR
      NEW met1 ( 38830 3920 ) M1M2_PR
      NEW met2 ( 38830 3920 ) ( * 31780 )
      NEW met2 ( 38830 31780 ) M2M3_PR
      NEW li1 ( 57230 20240 ) L1M1_PR
      NEW met1 ( 57230 20240 ) M1M2_PR
      NEW met2 ( 57230 20240 ) ( * 31780 )
      NEW met2 ( 57230 31780 ) M2M3_PR
      NEW li1 ( 75630 3920 ) L1M1_PR
      NEW met1 ( 75630 3920 ) M1M2_PR
      NEW met2 ( 75630 3920 ) ( * 31780 )
      NEW met2 ( 75630 31780 ) M2M3_PR
      NEW met3 ( 20430 31780 ) ( 75630 * ) ;
    - u_b/in ( PIN in_b ) ( u_b/gate_0 B ) ( u_b/gate_1 B ) ( u_b/gate_2 B ) ( u_b/gate_3 B ) + USE SIGNAL
      + ROUTED li1 ( 139180 20230 ) L1M1_PR
      NEW met1 ( 139180 20230 ) M1M2_PR
      NEW met2 ( 139180 20230 ) ( * 32120 )
      NEW met2 ( 139180 32120 ) M2M3_PR
      NEW li1 ( 162180 3910 ) L1M1_PR
      NEW met1 ( 162180 3910 ) M1M2_PR
      NEW met2 ( 162180 3910 ) ( * 32120 )
      NEW met2 ( 162180 32120 ) M2M3_PR
      NEW li1 ( 189780 20230 ) L1M1_PR
      NEW met1 ( 189780 20230 ) M1M2_PR
      NEW met2 ( 189780 20230 ) ( * 32120 )
      NEW met2 ( 189780 32120 ) M2M3_PR
      NEW li1 ( 217380 3910 ) L1M1_PR
      NEW met1 ( 217380 3910 ) M1M2_PR
      NEW met2 ( 217380 3910 ) ( * 32120 )
      NEW met2 ( 217380 32120 ) M2M3_PR
      NEW met3 ( 139180 32120 ) ( 217380 * ) ;
    - u_b/last ( u_b/last_reg Q ) ( PIN scan_out ) ( u_b/gate_0 A ) + USE SIGNAL
      + ROUTED li1 ( 196190 17150 ) L1M1_PR
      NEW met1 ( 196190 17150 ) M1M2_PR
      NEW met2 ( 196190 17150 ) ( * 32460 )
      NEW met2 ( 196190 32460 ) M2M3_PR
      NEW li1 ( 140030 20240 ) L1M1_PR
      NEW met1 ( 140030 20240 ) M1M2_PR
      NEW met2 ( 140030 20240 ) ( * 32460 )
      NEW met2 ( 140030 32460 ) M2M3_PR
      NEW met3 ( 140030 32460 ) ( 196190 * ) ;
    - u_b/next_0 ( u_b/gate_0 Y ) ( u_b/state_reg D ) + USE SIGNAL
      + ROUTED li1 ( 139870 19610 ) L1M1_PR
      NEW met1 ( 139870 19610 ) M1M2_PR
      NEW met2 ( 139870 19610 ) ( * 32800 )
      NEW met2 ( 139870 32800 ) M2M3_PR
      NEW li1 ( 169510 11475 ) L1M1_PR
      NEW met1 ( 169510 11475 ) M1M2_PR
      NEW met2 ( 169510 11475 ) ( * 32800 )
      NEW met2 ( 169510 32800 ) M2M3_PR
      NEW met3 ( 139870 32800 ) ( 169510 * ) ;
    - u_b/next_1 ( u_b/gate_1 Y ) ( u_b/last_reg D ) + USE SIGNAL
      + ROUTED li1 ( 162870 3290 ) L1M1_PR
      NEW met1 ( 162870 3290 ) M1M2_PR
      NEW met2 ( 162870 3290 ) ( * 33140 )
      NEW met2 ( 162870 33140 ) M2M3_PR
      NEW li1 ( 187910 16915 ) L1M1_PR
      NEW met1 ( 187910 16915 ) M1M2_PR
      NEW met2 ( 187910 16915 ) ( * 33140 )
      NEW met2 ( 187910 33140 ) M2M3_PR
      NEW met3 ( 162870 33140 ) ( 187910 * ) ;
    - u_b/next_2 ( u_b/gate_2 Y ) + USE SIGNAL
      + ROUTED li1 ( 190470 19610 ) L1M1_PR
      NEW met1 ( 190470 19610 ) M1M2_PR
      NEW met2 ( 190470 19610 ) ( * 33480 )
      NEW met2 ( 190470 33480 ) M2M3_PR ;
    - u_b/next_3 ( u_b/gate_3 Y ) + USE SIGNAL
      + ROUTED li1 ( 218070 3290 ) L1M1_PR
      NEW met1 ( 218070 3290 ) M1M2_PR
      NEW met2 ( 218070 3290 ) ( * 33820 )
      NEW met2 ( 218070 33820 ) M2M3_PR ;
    - u_b/state ( u_b/state_reg Q ) ( spare_c1_flop_0 SCD ) ( u_b/gate_1 A ) ( u_b/gate_2 A ) ( u_b/gate_3 A ) + USE SIGNAL
      + ROUTED li1 ( 177790 11710 ) L1M1_PR
      NEW met1 ( 177790 11710 ) M1M2_PR
      NEW met2 ( 177790 11710 ) ( * 34160 )
      NEW met2 ( 177790 34160 ) M2M3_PR
      NEW li1 ( 152330 12395 ) L1M1_PR
      NEW met1 ( 152330 12395 ) M1M2_PR
      NEW met2 ( 152330 12395 ) ( * 34160 )
      NEW met2 ( 152330 34160 ) M2M3_PR
      NEW li1 ( 163030 3920 ) L1M1_PR
      NEW met1 ( 163030 3920 ) M1M2_PR
      NEW met2 ( 163030 3920 ) ( * 34160 )
      NEW met2 ( 163030 34160 ) M2M3_PR
      NEW li1 ( 190630 20240 ) L1M1_PR
      NEW met1 ( 190630 20240 ) M1M2_PR
      NEW met2 ( 190630 20240 ) ( * 34160 )
      NEW met2 ( 190630 34160 ) M2M3_PR
      NEW li1 ( 218230 3920 ) L1M1_PR
      NEW met1 ( 218230 3920 ) M1M2_PR
      NEW met2 ( 218230 3920 ) ( * 34160 )
      NEW met2 ( 218230 34160 ) M2M3_PR
      NEW met3 ( 152330 34160 ) ( 218230 * ) ;
END NETS
END DESIGN
