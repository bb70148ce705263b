VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_route_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 10880 ) ;
ROW ROW_0 unithd 1380 2720 N DO 38 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 1380 5440 FS DO 38 BY 1 STEP 460 0 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER met1 WIDTH 140 SPACING 400
      + LAYER met2 WIDTH 140 SPACING 640
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - clock_leaf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 1380 2720 ) N ;
    - u_config/flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5060 2720 ) N ;
    - u_config/gate sky130_fd_sc_hd__nand2_1 + PLACED ( 14260 2720 ) N ;
    - u_config/sink sky130_fd_sc_hd__inv_1 + PLACED ( 16560 5440 ) FS ;
    - FILLER_1_5 sky130_fd_sc_hd__fill_8 + SOURCE DIST + PLACED ( 5060 5440 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 1610 500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 1380 5440 ) ( 18860 5440 ) ;
    - VSS ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 1380 2720 ) ( 18860 2720 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 1380 8160 ) ( 18860 8160 ) ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_leaf A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED met2 TAPER ( 1610 500 ) ( * 3910 )
      NEW met1 ( 1610 3910 ) ( 1730 * )
      NEW met1 ( 1610 3910 ) M1M2_PR
      NEW li1 ( 1730 3910 ) L1M1_PR ;
    - clock_net ( clock_leaf X ) ( u_config/flop CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED met1 ( 3450 3570 ) ( 5290 * )
      NEW li1 ( 3450 3570 ) L1M1_PR
      NEW li1 ( 5290 3570 ) L1M1_PR ;
    - u_config/data ( u_config/flop Q ) ( u_config/gate A )
      ( u_config/gate B ) + USE SIGNAL
      + ROUTED met2 ( 11270 3230 ) ( * 4590 )
      NEW met1 ( 11270 3230 ) ( 14490 * )
      NEW met1 ( 11270 4590 ) M1M2_PR
      NEW met1 ( 11270 3230 ) M1M2_PR
      NEW met1 ( 14490 3230 ) RECT ( -55 -70 0 70 )
      NEW li1 ( 11270 4590 ) L1M1_PR
      NEW li1 ( 14490 3230 ) L1M1_PR ;
    - u_config/next ( u_config/gate Y ) ( u_config/sink A ) + USE SIGNAL
      + ROUTED met1 ( 15870 3570 ) ( 16790 * )
      NEW met2 ( 16790 3570 ) ( * 6630 )
      NEW met1 ( 16790 3570 ) M1M2_PR
      NEW met1 ( 16790 6630 ) M1M2_PR
      NEW li1 ( 15870 3570 ) L1M1_PR
      NEW li1 ( 16790 6630 ) L1M1_PR ;
END NETS
END DESIGN
