date,level,run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,utilization_pct,cells
2026-12-25,xmux_quad,first-route depth 32 func mode,6_final,-1.691,-3.382,0.112,0,0,335996,72.1,21681
2026-12-25,xmux_quad,first-route depth 32 func and shift modes,5_2_detail_route,-1.562,-3.124,0.093,0,0,331643,72.9,21405
2026-12-25,xmux_quad,first-route depth 32 reset bound from the clock edge,5_2_detail_route,0.291,0.000,0.096,0,0,331123,72.7,21952
2026-12-25,xmux_quad,stage-depth-8 lockup latch resized,5_2_detail_route,-0.383,-0.383,0.109,0,0,209762,46.7,14700
2026-12-25,xmux_quad,stage-depth-8 lockup latch kept,6_final,0.402,0.000,0.118,0,0,208623,46.5,14495
2026-12-25,xmux_quad,narrow-outline 530 x 704 um,5_2_detail_route,0.380,0.000,0.100,0,0,208485,59.3,14499
2026-12-25,xmux_quad,stage-depth-8 buffer behind each lockup latch,6_final,0.531,0.000,0.115,0,0,210013,46.8,14601
2026-12-25,xmux_quad,stage-depth-8 lane reader and output budgets changed,6_final,0.212,0.000,0.105,0,0,209540,46.6,14740
2026-12-25,xmux_quad,clock-tree-buffers clkbuf_8 and 16 in clusters of 30,6_final,0.087,0.000,0.124,0,0,208156,46.3,14571
2026-12-25,xmux_quad,port-buffers-and-slew port buffers and repair of held nets,6_final,0.253,0.000,0.122,0,0,211148,47.0,15093
2026-12-25,xmux_quad,clock-tree-from-gates tree builder at 529.92 um (before),6_final,0.175,0.000,0.121,0,0,211208,60.0,15026
2026-12-25,xmux_quad,clock-tree-from-gates tree builder with its root beside the pin,6_final,0.169,0.000,0.124,0,0,210822,59.9,15010
2026-12-25,xmux_quad,clock-tree-from-gates gate copies of 8 registers,6_final,0.346,0.000,0.106,0,0,225031,63.8,16041
2026-12-25,xmux_quad,clock-tree-from-gates gates with leaf buffers (adopted),6_final,0.220,0.000,0.100,0,0,210641,59.9,15064
2026-12-25,pickerel_xmux,first-route A RTL 1ff8a31 first floorplan,5_1_global_route,-8.102,-3982.881,-1.544,124140,,1100453,75.2,121437
2026-12-25,pickerel_xmux,first-route H soft blockages at the channel mouths,6_final,-0.256,-3.996,0.086,0,0,818763,67.8,82526
2026-12-25,pickerel_xmux,clock-tree K quads on a branch of their own,6_final,-0.661,-29.836,0.066,0,3,802143,67.6,82313
2026-12-25,pickerel_xmux,clock-tree L quad insertion 2.10 ns and builder trials,6_final,-0.824,-6.662,0.080,0,3,821609,67.8,83859
2026-12-25,pickerel_xmux,clock-tree M quad trunk of three hops,6_final,-0.495,-1.368,0.054,0,3,806312,67.6,81424
2026-12-25,pickerel_xmux,clock-tree N quad trunk of one hop,6_final,-0.633,-3.801,0.050,0,3,808347,67.7,83254
2026-12-25,pickerel_xmux,clock-tree O builder trials and latest-register balance,6_final,-0.458,-15.387,0.101,0,3,793296,67.5,80290
2026-12-25,pickerel_xmux,rtl-bab5a77 P clock gates as leaves,5_2_detail_route,-0.510,-6.604,0.064,0,3,784853,67.4,74969
2026-12-25,pickerel_xmux,rtl-bab5a77 Q best of four builder trees without leaf gates,5_2_detail_route,-0.314,-1.646,0.028,0,3,780366,67.3,77254
2026-12-25,pickerel_xmux,rtl-bab5a77 R antenna repair after the ECO,6_final,-0.220,-0.441,0.135,0,3,792574,67.5,79411
2026-12-25,pickerel_xmux,rtl-bab5a77 S flow at commit 43b30d9 with the gate,5_3_eco,-0.046,-0.061,0.138,0,3,787329,67.4,79586
2026-12-25,pickerel_xmux,rtl-bab5a77 V quads balanced by clkbuf_2 steps,6_final,0.018,0.000,0.146,0,3,783226,67.3,74945
2026-12-25,pickerel_xmux,rtl-bab5a77 W six builder trials and quad pins off the trunk,6_final,0.106,0.000,0.148,0,3,773693,67.2,75508
2026-12-25,pickerel_xmux,rtl-bab5a77 X outline 3840 x 2400 um and two ECO rounds,6_final,0.041,0.000,0.138,0,1,783210,59.4,76516
2026-12-25,pickerel_xmux,rtl-bab5a77 Y quad port diodes and buf_4 outputs and quads off the core edges,6_final,0.077,0.000,0.121,0,0,780972,59.3,77276
2026-12-25,pickerel_xmux,rtl-bab5a77 Z OpenROAD extraction and quad pin buffers,6_final,-0.067,-0.169,0.136,0,0,789063,59.4,76240
2026-12-25,pickerel_xmux,rtl-bab5a77 AA ECO rounds until no miss (3 of 4),6_final,0.089,0.000,0.136,0,0,789357,59.4,76300
2026-12-25,pickerel_xmux,rtl-bab5a77 AB double spacing on every clock net (not kept),6_final,-0.000,0.000,0.136,0,0,800231,59.5,76580
2026-12-25,pickerel_xmux,rtl-bab5a77 AC own core_clk tree with levels of 8 8 6 4 4 loads (not kept; latest register 5.75 ns),4_cts,0.218,0.000,0.100,,,772675,59.2,77607
2026-12-25,pickerel_xmux,rtl-bab5a77 AD outline 3820 x 2388 with the builder's own core_clk tree (not kept; flat insertion 5.033 ns),5_3_eco,0.104,0.000,0.134,0,0,788205,60.0,76097
2026-12-25,pickerel_xmux,rtl-bab5a77 AE planned trunk with twelve tap buffers (not kept; 4.570 ns; skew 1.925 ns),5_3_eco,0.126,0.000,0.141,,1,797370,60.1,77209
2026-12-25,pickerel_xmux,rtl-bab5a77 AF rib drivers to nine regions; gate copies and leaf buffers (not kept; 3.923 ns),5_3_eco,0.030,0.000,0.142,,1,795850,60.1,76833
2026-12-25,pickerel_xmux,rtl-bab5a77 AG quad 1 pin evened out (not kept; utilization 55.40%),5_3_eco,0.088,0.000,0.144,,0,821380,60.4,80499
2026-12-25,pickerel_xmux,rtl-bab5a77 AH quad abstract without obstruction over its pins (not kept; utilization 55.16%),5_3_eco,0.078,0.000,0.118,,0,800480,60.2,77575
2026-12-25,pickerel_xmux,rtl-bab5a77 AI gate copies within 150 um and smaller leaves (not kept; skew 0.902 ns),5_3_eco,0.125,0.000,0.145,,0,785411,60.0,77509
2026-12-25,pickerel_xmux,rtl-bab5a77 AJ bank leaves delayed (kept; 3.884 ns; skew 0.578 ns),5_3_eco,0.115,0.000,0.137,0,0,780946,60.0,76167
2026-12-25,pickerel_xmux,rtl-bab5a77 AK gate copies within 100 um on 3822 x 2388.16 (not kept; utilization 55.03%),5_3_eco,0.111,0.000,0.146,,0,790522,60.0,77207
2026-12-25,pickerel_xmux,rtl-bab5a77 AL as AK on 3822 x 2388.2 (not kept; utilization 55.11%; 4.226 ns),5_3_eco,0.084,0.000,0.135,,0,802661,60.1,77267
2026-12-25,pickerel_xmux,rtl-bab5a77 AM gates over 0.22 ns slew split on 3820 x 2388 (kept; 3.907 ns; utilization 55.04%),5_3_eco,0.113,0.000,0.138,,0,789347,60.0,76970
2026-12-25,pickerel_xmux,rtl-bab5a77 AN as AM on 3822 x 2388.2 (not kept; one met2 marker at quad 1),5_3_eco,0.101,0.000,0.119,,1,790603,60.0,76666
2026-12-25,pickerel_xmux,rtl-bab5a77 AO as AM on 3822.9 x 2388.2 (not kept; utilization 55.03%; 4.216 ns),5_3_eco,0.106,0.000,0.136,,0,797470,60.0,75691
2026-12-26,pickerel_xmux,rtl-bab5a77 AP layout of AM with the recovery stage (kept; utilization 54.78%; sign-off slack +0.108 ns),5_4_recover,0.108,0.000,0.138,,0,766117,59.8,77094
2026-12-26,pickerel_xmux,rtl-bab5a77 AQ placer keeps no repair in 3_1_global_place (stopped at 4_cts; 3_3 added 162741 um2 of repair),3_3_place_repair,-5.087,-1556.240,0.080,,,774044,59.9,77439
2026-12-26,pickerel_xmux,rtl-bab5a77 AR as AQ with the sizer's slack-for-area setting (stopped at 4_cts),3_3_place_repair,-2.174,-123.930,0.065,,,744493,59.5,72971
2026-12-26,pickerel_xmux,rtl-bab5a77 AS placer keeps no repair in 3_1 and 3_3 (stopped: 3_3 at -9.497 ns; global route congested),4_cts,-0.160,-0.753,0.100,,,759229,59.7,71271
2026-12-26,pickerel_xmux,rtl-bab5a77 release 1.1: empty build of fda3bf5 (the layout of AP; SIGNOFF PASS; utilization 54.78%),6_final,0.108,0.000,0.138,,0,766117,59.8,77094
2026-12-26,pickerel_xmux_sector_enables,E5 first routed patch (799 gates; no buffering before routing; stopped),6_repair before repair,-31.409,-2278.731,0.098,,,767660,59.8,77233
2026-12-26,pickerel_xmux_sector_enables,E9 patch of record (count gating in the allocators; long-wire repair at placement; setup repair after routing; SIGNOFF FAIL),6_repair before repair,-14.362,-252.245,-0.035,,,768381,59.8,77417
2026-12-26,pickerel_xmux_sector_enables,E9 patch of record (count gating in the allocators; long-wire repair at placement; setup repair after routing; SIGNOFF FAIL),6_final,-9.092,-529.869,-0.283,,9,773624,59.9,78047
2026-12-26,pickerel_xmux_sector_enables,E13 rectification patch with release placement,6_final,-1.165,-29.454,0.138,,8,770861,59.8,77709
2026-12-26,pickerel_xmux_sector_enables,E15 release limit 250 um (cells up to 420 um away),6_final,-8.403,-233.862,0.138,,0,771320,59.9,77735
2026-12-26,pickerel_xmux_sector_enables,E16 release limit 1 mm; repair moves put back,6_final,-2.254,-16.344,0.138,,0,770904,59.9,77729
2026-12-26,pickerel_xmux_sector_enables,E24 two accepts; repair on the ECO's nets only (layout of record; SIGNOFF OPEN),6_repair before repair,-3.349,,0.138,,,,,
2026-12-26,pickerel_xmux_sector_enables,E24 two accepts; repair on the ECO's nets only (layout of record; SIGNOFF OPEN),6_final,-1.067,-17.714,0.138,,0,770293,59.8,77597
2026-12-26,pickerel_xmux_sector_enables,E25 E24 with a second repair round (1136 nets rerouted; not kept),6_final,-0.632,-12.385,0.138,,0,770858,59.8,77675
2026-12-26,pickerel_xmux_sector_enables,E26 E24's placement; routes with length bounds and no rip-up rounds,6_final,-1.315,-8.239,0.138,,0,769870,59.8,77550
2026-12-26,pickerel_xmux_sector_enables,E27 targets from the cells' logic; one repair round,6_final,-0.084,-0.250,0.138,,0,769623,59.8,77486
2026-12-26,pickerel_xmux_sector_enables,E27 targets from the cells' logic; two repair rounds,6_final,-0.019,-0.019,0.138,,0,770025,59.8,77536
2026-12-26,pickerel_xmux_sector_enables,E28 E27 with nets of narrow 1.1 paths held,6_final,-0.003,-0.003,0.138,,0,769783,59.8,77538
2026-12-26,pickerel_xmux_sector_enables,E29 E28 with repair cells at median targets (dropped),6_1_repair before repair,-0.682,,0.138,,,,,
2026-12-26,pickerel_xmux_sector_enables,E30 D-pin gates at median targets; repair buffers in their chains' boxes (dropped),6_final,-0.259,-0.671,0.138,,0,769936,59.8,77521
2026-12-26,pickerel_xmux_sector_enables,E31 D-pin gates at their registers (SIGNOFF PASS at +0.008 ns),6_final,0.007,0.000,0.138,,0,769679,59.8,77536
2026-12-26,pickerel_xmux_sector_enables,E32 E31 with the patch mapped without or3/or4 (dropped),6_final,-0.236,-0.236,0.138,,0,769556,59.8,77521
2026-12-26,pickerel_xmux_sector_enables,E33 E31 with repair setup margin 0.2 ns (dropped),6_final,-0.003,-0.003,0.138,,0,769755,59.8,77533
2026-12-26,pickerel_xmux_sector_enables,E33 E31 with repair setup margin 0.3 ns (dropped),6_final,-0.040,-0.049,0.138,,0,769647,59.8,77516
2026-12-26,pickerel_xmux_sector_enables,E34 second repair round sizing only (layout of record),6_final,0.051,0.000,0.138,,0,769633,59.8,77515
2026-12-27,xmux_quad_spares,Q1 11 clusters on free fill (reach 166.7 of 150 um; dropped),6_final,0.250,0.000,0.098,,0,217816,62.0,15893
2026-12-27,xmux_quad_spares,Q5 14 clusters with edge strips and flop ties (same DEF as Q7),6_final,0.250,0.000,0.098,,0,,,
2026-12-27,pickerel_xmux_spares,T1 86 clusters with flops tied at their clusters (route failed: tie nets across the die),3_route,,,,,,,,
2026-12-27,pickerel_xmux_spares,T2 flop ties (route failed: 150 um chain joint in the east strip),3_route,,,,,,,,
2026-12-27,pickerel_xmux_spares,T3 short chain joints (route failed: two joint nets at one cell),3_route,,,,,,,,
2026-12-27,pickerel_xmux_spares,T4 joint nets of at most four loads (no channel clusters),6_final,0.076,0.000,0.138,,0,777645,59.9,78534
2026-12-27,pickerel_xmux_spares,T5 channel clusters releasing 30 nets (6 open outputs without access),6_final,0.072,0.000,0.137,,0,778485,59.9,78641
2026-12-27,pickerel_xmux_spares,T6 channel pitch 300 um (route failed: released net on a clock leaf),3_route,,,,,,,,
2026-12-27,pickerel_xmux_spares,T7 narrow windows and whole-pin covers (route failed),3_route,,,,,,,,
2026-12-27,pickerel_xmux_spares,T8 windows weighed 30 um a net with mcon covers (route failed),3_route,,,,,,,,
2026-12-27,pickerel_xmux_spares,T9 T5's windows with mcon covers (sign-off clock slew 159.68 ps at tt; dropped),6_final,0.072,0.000,0.137,,0,778485,59.9,78641
2026-12-27,xmux_quad_spares,Q8 references with a place within 15 um first (layout of record),6_final,0.251,0.000,0.098,,0,218135,62.1,15939
2026-12-27,pickerel_xmux_spares,T10 references with a place within 15 um first (layout of record),6_final,0.074,0.000,0.086,,0,778482,59.9,78640
2026-12-27,pickerel_xmux,T0 trial of commit 0c7a84c (sector enables in the RTL; no mend),5_4_recover,-0.038,-0.038,0.135,,0,768476,59.8,76909
2026-12-27,pickerel_xmux,R1 mended RTL (commit 67a78c7); recovery at 0.08 ns sized nothing,5_3_eco,0.121,0.000,0.141,,0,815801,60.3,77609
2026-12-27,pickerel_xmux,R2 R1 with recovery over 40% of paths at 0.05 ns (taken back; stopped),5_4_recover,0.110,0.000,0.141,,0,815916,60.3,77633
2026-12-27,pickerel_xmux,R3 recovery aimed 0.05 ns above its margin (scan chain 5 broken; signed off before R5),6_final,0.106,0.000,0.141,,0,787022,60.0,77746
2026-12-27,pickerel_xmux,R4 R3 with the crossbar's flag from the pick cycle's ring (recovery sized nothing; not kept),6_final,0.100,0.000,0.142,,1,809225,60.3,79929
2026-12-27,xmux_quad,R1 mended RTL (commit 67a78c7; layout of record),6_final,0.475,0.000,0.101,,0,216979,61.7,15659
2026-12-27,xmux_quad_spares,spares on R1's quad (13 clusters; layout of record),6_final,0.472,0.000,0.087,,0,218184,62.1,15811
2026-12-27,pickerel_xmux_spares,spares on R3 (98 clusters; superseded by the spares on R5),6_final,0.080,0.000,0.141,,0,796206,60.1,78915
2026-12-27,pickerel_xmux,R5 R3 with the scan stitch fix of commit 05d9e8d (from the scan stitch on; superseded by R6),6_final,0.115,0.000,0.137,,0,781439,60.0,77380
2026-12-27,pickerel_xmux_spares,spares on R5 (94 clusters; superseded by the spares on R6),6_final,0.115,0.000,0.137,,0,790267,60.1,78504
2026-12-27,pickerel_xmux,R6 R5 from the recovery stage on: held ports' trees kept by the recovery; clock slew stage (2 gates split),5_4_recover,0.081,0.000,0.137,,0,781974,60.0,77380
2026-12-27,pickerel_xmux,R6 (layout of record),6_final,0.081,0.000,0.137,,0,782019,60.0,77382
2026-12-27,pickerel_xmux_spares,spares on R6 (91 clusters; layout of record),6_final,0.079,0.000,0.073,,0,790494,60.1,78457
2026-12-28,xmux_quad,S1 mended lane FIFO (commit 148effb) with the recovery at 0.1 ns,5_3_eco,0.490,0.000,0.090,,0,217818,62.0,15817
2026-12-28,xmux_quad,S1 (its sign-off run failed the port buffer of rst_n; superseded by S4),6_final,0.144,0.000,0.130,,0,216878,61.7,16172
2026-12-28,xmux_quad,S2 S1 with synthesis at high effort (probe; not kept),6_final,0.126,0.000,0.136,,0,216474,61.6,16144
2026-12-28,xmux_quad,S3 S1 with synthesis at max effort (probe; not kept),6_final,0.145,0.000,0.125,,0,216822,61.7,16109
2026-12-28,xmux_quad_spares,spares on S1 (12 clusters; superseded),6_final,0.102,0.000,0.125,,0,218004,62.0,16316
2026-12-28,pickerel_xmux,U1 1.4 settings on S1's views,5_3_eco,0.132,0.000,0.146,,0,806539,60.2,78534
2026-12-28,pickerel_xmux,U1 recovery tries on its ECO database (0.12 ns kept),5_4_recover,0.124,0.000,0.138,,0,782787,60.0,78885
2026-12-28,pickerel_xmux,U2 U1 with slack spent for area in placement and repair (stopped after the recovery),5_3_eco,0.074,0.000,0.139,,0,798686,60.2,78630
2026-12-28,pickerel_xmux,U3 U1 with placement density 0.65,5_3_eco,0.041,0.000,0.135,,0,795485,60.1,78914
2026-12-28,pickerel_xmux,U3 recovery tries on its ECO database (0.13 ns kept),5_4_recover,0.119,0.000,0.135,,0,776328,59.9,79284
2026-12-28,pickerel_xmux,U4 U1 with slew and capacitance margins 10%,5_3_eco,0.110,0.000,0.149,,0,798249,60.2,77971
2026-12-28,pickerel_xmux,U4 recovery tries on its ECO database (0.12 ns kept),5_4_recover,0.086,0.000,0.147,,0,777897,59.9,77999
2026-12-28,pickerel_xmux,U5 U3 and U4,6_final,0.116,0.000,0.139,,0,776506,59.9,77120
2026-12-28,pickerel_xmux,U6 U5 with synthesis at max effort (commit 819a92d),5_3_eco,0.106,0.000,0.143,,0,786393,60.0,77287
2026-12-28,pickerel_xmux,U6 (on S1's views; superseded by U7),6_final,0.110,0.000,0.142,,0,768974,59.8,77433
2026-12-28,pickerel_xmux_spares,spares on U6 (94 clusters; superseded),6_final,0.077,0.000,0.142,,0,777822,59.9,78565
2026-12-28,xmux_quad,S4 S1 with the held ports' buffers kept (commit 7dd9075; layout of record),6_final,0.111,0.000,0.123,,0,217307,61.8,16326
2026-12-28,pickerel_xmux,U7 U6 on S4's views with the held ports' buffers kept,5_3_eco,0.099,0.000,0.143,,1,779281,59.9,75417
2026-12-28,pickerel_xmux,U7 (commit f8fac28: recovery at 0.19 ns; stg0_valid of u_quad2 drawn in the final stage; layout of record),6_final,0.105,0.000,0.143,,0,759821,59.7,75453
2026-12-28,pickerel_xmux,U8 U7 from the tree stage on with the quads' balance cell taken out (commit 9e3ef8b),5_3_eco,0.104,0.000,0.143,,0,780586,60.0,76572
2026-12-28,pickerel_xmux,U8 (commit 9e3ef8b: recovery at 0.11 ns; stg0_valid of u_quad2 as routed; layout of record),6_final,0.103,0.000,0.133,,0,762382,59.8,76655
2026-12-29,xmux_quad,S5 release 1.6 RTL (lane FIFO judges each beat against full) with the flow of S4 (commit 3a25ca2; layout of record),6_final,0.104,0.000,0.132,,0,216896,61.7,16214
2026-12-29,pickerel_xmux,U9 the flow of U8 on S5's views (commit 3a25ca2),5_3_eco,0.073,0.000,0.149,,0,787707,60.0,76236
2026-12-29,pickerel_xmux,U9 (commit 68971ff: recovery at 0.13 ns; antenna diode beside the tie cell of u_quad2/nbr_hi_in[18]; layout of record),6_final,0.115,0.000,0.150,,0,767387,59.8,76329
