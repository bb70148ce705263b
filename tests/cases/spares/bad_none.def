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
COMPONENTS 18 ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 279220 5440 ) FS ;
    - FILLER_0_590 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 281520 2720 ) N ;
    - PHY_EDGE_ROW_7_Right_7 sky130_fd_sc_hd__decap_3 + PLACED ( 281520 21760 ) FS ;
    - TAP_0_580 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 276920 2720 ) N ;
    - clock_leaf_0 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 102120 13600 ) N ;
    - hold_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 194120 13600 ) N ;
    - rebuffer_1 sky130_fd_sc_hd__buf_1 + PLACED ( 120520 5440 ) FS ;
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
NETS 19 ;
    - clk ( PIN clk ) ( clock_leaf_0 A ) + USE CLOCK
      + ROUTED li1 ( 102720 14640 ) L1M1_PR
      NEW met1 ( 102720 14640 ) M1M2_PR
      NEW met2 ( 102720 14640 ) ( * 26000 )
      NEW met2 ( 102720 26000 ) M2M3_PR ;
    - clknet_leaf_0 ( clock_leaf_0 X ) ( u_a/state_reg CLK ) ( u_b/state_reg CLK ) ( u_b/last_reg CLK ) + USE CLOCK
      + ROUTED li1 ( 103955 14420 ) L1M1_PR
      NEW met1 ( 103955 14420 ) M1M2_PR
      NEW met2 ( 103955 14420 ) ( * 26340 )
      NEW met2 ( 103955 26340 ) M2M3_PR
      NEW li1 ( 47235 12300 ) L1M1_PR
      NEW met1 ( 47235 12300 ) M1M2_PR
      NEW met2 ( 47235 12300 ) ( * 26340 )
      NEW met2 ( 47235 26340 ) M2M3_PR
      NEW li1 ( 166835 12300 ) L1M1_PR
      NEW met1 ( 166835 12300 ) M1M2_PR
      NEW met2 ( 166835 12300 ) ( * 26340 )
      NEW met2 ( 166835 26340 ) M2M3_PR
      NEW li1 ( 185235 17740 ) L1M1_PR
      NEW met1 ( 185235 17740 ) M1M2_PR
      NEW met2 ( 185235 17740 ) ( * 26340 )
      NEW met2 ( 185235 26340 ) M2M3_PR
      NEW met3 ( 47235 26340 ) ( 185235 * ) ;
    - net_hold_1 ( hold_1 X ) ( u_b/last_reg SCD ) + USE SIGNAL
      + ROUTED li1 ( 197520 15580 ) L1M1_PR
      NEW met1 ( 197520 15580 ) M1M2_PR
      NEW met2 ( 197520 15580 ) ( * 26680 )
      NEW met2 ( 197520 26680 ) M2M3_PR
      NEW li1 ( 189130 17835 ) L1M1_PR
      NEW met1 ( 189130 17835 ) M1M2_PR
      NEW met2 ( 189130 17835 ) ( * 26680 )
      NEW met2 ( 189130 26680 ) M2M3_PR
      NEW met3 ( 189130 26680 ) ( 197520 * ) ;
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
    - scan_en ( u_a/state_reg SCE ) ( u_b/state_reg SCE ) ( u_b/last_reg SCE ) ( PIN scan_en ) + USE SIGNAL
      + ROUTED li1 ( 48530 12075 ) L1M1_PR
      NEW met1 ( 48530 12075 ) M1M2_PR
      NEW met2 ( 48530 12075 ) ( * 27360 )
      NEW met2 ( 48530 27360 ) M2M3_PR
      NEW li1 ( 168130 12075 ) L1M1_PR
      NEW met1 ( 168130 12075 ) M1M2_PR
      NEW met2 ( 168130 12075 ) ( * 27360 )
      NEW met2 ( 168130 27360 ) M2M3_PR
      NEW li1 ( 186530 17515 ) L1M1_PR
      NEW met1 ( 186530 17515 ) M1M2_PR
      NEW met2 ( 186530 17515 ) ( * 27360 )
      NEW met2 ( 186530 27360 ) M2M3_PR
      NEW met3 ( 48530 27360 ) ( 186530 * ) ;
    - scan_in ( PIN scan_in ) ( u_a/state_reg SCD ) + USE SIGNAL
      + ROUTED li1 ( 51130 12395 ) L1M1_PR
      NEW met1 ( 51130 12395 ) M1M2_PR
      NEW met2 ( 51130 12395 ) ( * 27700 )
      NEW met2 ( 51130 27700 ) M2M3_PR ;
    - u_a/in ( PIN in_a ) ( u_a/gate_0 B ) ( u_a/gate_1 B ) ( u_a/gate_2 B ) ( u_a/gate_3 B ) + USE SIGNAL
      + ROUTED li1 ( 19580 20230 ) L1M1_PR
      NEW met1 ( 19580 20230 ) M1M2_PR
      NEW met2 ( 19580 20230 ) ( * 28040 )
      NEW met2 ( 19580 28040 ) M2M3_PR
      NEW li1 ( 37980 3910 ) L1M1_PR
      NEW met1 ( 37980 3910 ) M1M2_PR
      NEW met2 ( 37980 3910 ) ( * 28040 )
      NEW met2 ( 37980 28040 ) M2M3_PR
      NEW li1 ( 56380 20230 ) L1M1_PR
      NEW met1 ( 56380 20230 ) M1M2_PR
      NEW met2 ( 56380 20230 ) ( * 28040 )
      NEW met2 ( 56380 28040 ) M2M3_PR
      NEW li1 ( 74780 3910 ) L1M1_PR
      NEW met1 ( 74780 3910 ) M1M2_PR
      NEW met2 ( 74780 3910 ) ( * 28040 )
      NEW met2 ( 74780 28040 ) M2M3_PR
      NEW met3 ( 19580 28040 ) ( 74780 * ) ;
    - u_a/next_0 ( u_a/gate_0 Y ) ( u_a/state_reg D ) + USE SIGNAL
      + ROUTED li1 ( 20270 19610 ) L1M1_PR
      NEW met1 ( 20270 19610 ) M1M2_PR
      NEW met2 ( 20270 19610 ) ( * 28380 )
      NEW met2 ( 20270 28380 ) M2M3_PR
      NEW li1 ( 49910 11475 ) L1M1_PR
      NEW met1 ( 49910 11475 ) M1M2_PR
      NEW met2 ( 49910 11475 ) ( * 28380 )
      NEW met2 ( 49910 28380 ) M2M3_PR
      NEW met3 ( 20270 28380 ) ( 49910 * ) ;
    - u_a/next_1 ( u_a/gate_1 Y ) + USE SIGNAL
      + ROUTED li1 ( 38670 3290 ) L1M1_PR
      NEW met1 ( 38670 3290 ) M1M2_PR
      NEW met2 ( 38670 3290 ) ( * 28720 )
      NEW met2 ( 38670 28720 ) M2M3_PR ;
    - u_a/next_2 ( u_a/gate_2 Y ) ( rebuffer_1 A ) + USE SIGNAL
      + ROUTED li1 ( 57070 19610 ) L1M1_PR
      NEW met1 ( 57070 19610 ) M1M2_PR
      NEW met2 ( 57070 19610 ) ( * 29060 )
      NEW met2 ( 57070 29060 ) M2M3_PR
      NEW li1 ( 120795 6990 ) L1M1_PR
      NEW met1 ( 120795 6990 ) M1M2_PR
      NEW met2 ( 120795 6990 ) ( * 29060 )
      NEW met2 ( 120795 29060 ) M2M3_PR
      NEW met3 ( 57070 29060 ) ( 120795 * ) ;
    - u_a/next_3 ( u_a/gate_3 Y ) + USE SIGNAL
      + ROUTED li1 ( 75470 3290 ) L1M1_PR
      NEW met1 ( 75470 3290 ) M1M2_PR
      NEW met2 ( 75470 3290 ) ( * 29400 )
      NEW met2 ( 75470 29400 ) M2M3_PR ;
    - u_a/state ( u_a/state_reg Q ) ( u_a/gate_0 A ) ( u_a/gate_1 A ) ( u_a/gate_2 A ) ( u_a/gate_3 A ) ( u_b/state_reg SCD ) + USE SIGNAL
      + ROUTED li1 ( 58190 11710 ) L1M1_PR
      NEW met1 ( 58190 11710 ) M1M2_PR
      NEW met2 ( 58190 11710 ) ( * 29740 )
      NEW met2 ( 58190 29740 ) M2M3_PR
      NEW li1 ( 20430 20240 ) L1M1_PR
      NEW met1 ( 20430 20240 ) M1M2_PR
      NEW met2 ( 20430 20240 ) ( * 29740 )
      NEW met2 ( 20430 29740 ) M2M3_PR
      NEW li1 ( 38830 3920 ) L1M1_PR
      NEW met1 ( 38830 3920 ) M1M2_PR
      NEW met2 ( 38830 3920 ) ( * 29740 )
      NEW met2 ( 38830 29740 ) M2M3_PR
      NEW li1 ( 57230 20240 ) L1M1_PR
      NEW met1 ( 57230 20240 ) M1M2_PR
      NEW met2 ( 57230 20240 ) ( * 29740 )
      NEW met2 ( 57230 29740 ) M2M3_PR
      NEW li1 ( 75630 3920 ) L1M1_PR
      NEW met1 ( 75630 3920 ) M1M2_PR
      NEW met2 ( 75630 3920 ) ( * 29740 )
      NEW met2 ( 75630 29740 ) M2M3_PR
      NEW li1 ( 170730 12395 ) L1M1_PR
      NEW met1 ( 170730 12395 ) M1M2_PR
      NEW met2 ( 170730 12395 ) ( * 29740 )
      NEW met2 ( 170730 29740 ) M2M3_PR
      NEW met3 ( 20430 29740 ) ( 170730 * ) ;
    - u_b/in ( PIN in_b ) ( u_b/gate_0 B ) ( u_b/gate_1 B ) ( u_b/gate_2 B ) ( u_b/gate_3 B ) + USE SIGNAL
      + ROUTED li1 ( 139180 20230 ) L1M1_PR
      NEW met1 ( 139180 20230 ) M1M2_PR
      NEW met2 ( 139180 20230 ) ( * 30080 )
      NEW met2 ( 139180 30080 ) M2M3_PR
      NEW li1 ( 162180 3910 ) L1M1_PR
      NEW met1 ( 162180 3910 ) M1M2_PR
      NEW met2 ( 162180 3910 ) ( * 30080 )
      NEW met2 ( 162180 30080 ) M2M3_PR
      NEW li1 ( 189780 20230 ) L1M1_PR
      NEW met1 ( 189780 20230 ) M1M2_PR
      NEW met2 ( 189780 20230 ) ( * 30080 )
      NEW met2 ( 189780 30080 ) M2M3_PR
      NEW li1 ( 217380 3910 ) L1M1_PR
      NEW met1 ( 217380 3910 ) M1M2_PR
      NEW met2 ( 217380 3910 ) ( * 30080 )
      NEW met2 ( 217380 30080 ) M2M3_PR
      NEW met3 ( 139180 30080 ) ( 217380 * ) ;
    - u_b/last ( u_b/last_reg Q ) ( PIN scan_out ) ( u_b/gate_0 A ) + USE SIGNAL
      + ROUTED li1 ( 196190 17150 ) L1M1_PR
      NEW met1 ( 196190 17150 ) M1M2_PR
      NEW met2 ( 196190 17150 ) ( * 30420 )
      NEW met2 ( 196190 30420 ) M2M3_PR
      NEW li1 ( 140030 20240 ) L1M1_PR
      NEW met1 ( 140030 20240 ) M1M2_PR
      NEW met2 ( 140030 20240 ) ( * 30420 )
      NEW met2 ( 140030 30420 ) M2M3_PR
      NEW met3 ( 140030 30420 ) ( 196190 * ) ;
    - u_b/next_0 ( u_b/gate_0 Y ) ( u_b/state_reg D ) + USE SIGNAL
      + ROUTED li1 ( 139870 19610 ) L1M1_PR
      NEW met1 ( 139870 19610 ) M1M2_PR
      NEW met2 ( 139870 19610 ) ( * 30760 )
      NEW met2 ( 139870 30760 ) M2M3_PR
      NEW li1 ( 169510 11475 ) L1M1_PR
      NEW met1 ( 169510 11475 ) M1M2_PR
      NEW met2 ( 169510 11475 ) ( * 30760 )
      NEW met2 ( 169510 30760 ) M2M3_PR
      NEW met3 ( 139870 30760 ) ( 169510 * ) ;
    - u_b/next_1 ( u_b/gate_1 Y ) ( u_b/last_reg D ) + USE SIGNAL
      + ROUTED li1 ( 162870 3290 ) L1M1_PR
      NEW met1 ( 162870 3290 ) M1M2_PR
      NEW met2 ( 162870 3290 ) ( * 31100 )
      NEW met2 ( 162870 31100 ) M2M3_PR
      NEW li1 ( 187910 16915 ) L1M1_PR
      NEW met1 ( 187910 16915 ) M1M2_PR
      NEW met2 ( 187910 16915 ) ( * 31100 )
      NEW met2 ( 187910 31100 ) M2M3_PR
      NEW met3 ( 162870 31100 ) ( 187910 * ) ;
    - u_b/next_2 ( u_b/gate_2 Y ) + USE SIGNAL
      + ROUTED li1 ( 190470 19610 ) L1M1_PR
      NEW met1 ( 190470 19610 ) M1M2_PR
      NEW met2 ( 190470 19610 ) ( * 31440 )
      NEW met2 ( 190470 31440 ) M2M3_PR ;
    - u_b/next_3 ( u_b/gate_3 Y ) + USE SIGNAL
      + ROUTED li1 ( 218070 3290 ) L1M1_PR
      NEW met1 ( 218070 3290 ) M1M2_PR
      NEW met2 ( 218070 3290 ) ( * 31780 )
      NEW met2 ( 218070 31780 ) M2M3_PR ;
    - u_b/state ( u_b/state_reg Q ) ( u_b/gate_1 A ) ( u_b/gate_2 A ) ( u_b/gate_3 A ) ( hold_1 A ) + USE SIGNAL
      + ROUTED li1 ( 177790 11710 ) L1M1_PR
      NEW met1 ( 177790 11710 ) M1M2_PR
      NEW met2 ( 177790 11710 ) ( * 32120 )
      NEW met2 ( 177790 32120 ) M2M3_PR
      NEW li1 ( 163030 3920 ) L1M1_PR
      NEW met1 ( 163030 3920 ) M1M2_PR
      NEW met2 ( 163030 3920 ) ( * 32120 )
      NEW met2 ( 163030 32120 ) M2M3_PR
      NEW li1 ( 190630 20240 ) L1M1_PR
      NEW met1 ( 190630 20240 ) M1M2_PR
      NEW met2 ( 190630 20240 ) ( * 32120 )
      NEW met2 ( 190630 32120 ) M2M3_PR
      NEW li1 ( 218230 3920 ) L1M1_PR
      NEW met1 ( 218230 3920 ) M1M2_PR
      NEW met2 ( 218230 3920 ) ( * 32120 )
      NEW met2 ( 218230 32120 ) M2M3_PR
      NEW li1 ( 194550 14935 ) L1M1_PR
      NEW met1 ( 194550 14935 ) M1M2_PR
      NEW met2 ( 194550 14935 ) ( * 32120 )
      NEW met2 ( 194550 32120 ) M2M3_PR
      NEW met3 ( 163030 32120 ) ( 218230 * ) ;
END NETS
END DESIGN
