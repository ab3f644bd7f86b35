r11: report excerpts
====================

Lines from the reports of the whole sign-off run of r11 (``make signoff`` in a
clean clone, ECO stage at commit 4a4c061, sign-off restarted at ea944c1).
Clock tree buffers are kept in the paths; the supply figures are in ``em_ir/``.

Worst setup path, functional mode, slow corner
----------------------------------------------

From ``timing/func/slow_1p08V_125C/setup.rpt``::

    Startpoint: u_core.u_window.head_onehot[11]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.u_window.discarded[3]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
         1   24.5602    0.1067    0.1366    0.4341 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  178.3544    0.0661    0.1514    0.5855 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   39.4677    0.0437    0.2756    0.8611 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         1    8.9616    0.0262    0.1073    0.9684 ^ clkbuf_regs_3_/X (sg13g2_buf_16)
         1    8.7710    0.0284    0.0978    1.0662 ^ clk_core_balance_1_buf15239/X (sg13g2_buf_8)
         1   17.6628    0.0346    0.1043    1.1705 ^ clk_core_balance_0_buf15238/X (sg13g2_buf_8)
         2  126.1651    0.0682    0.1329    1.3033 ^ clkbuf_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  117.6178    0.0640    0.1505    1.4538 ^ clkbuf_1_1_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         1  145.5722    0.0735    0.1804    1.6342 ^ clkbuf_2_2_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   89.0901    0.0559    0.2051    1.8393 ^ clkbuf_2_2_1_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   79.9812    0.0511    0.1489    1.9883 ^ clkbuf_3_5_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   60.2296    0.0439    0.1303    2.1185 ^ clkbuf_4_10_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         7  225.0584    0.1080    0.1687    2.2873 ^ clkbuf_5_20__f_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         8   37.4238    0.0390    0.1765    2.4638 ^ clkbuf_leaf_136_clk_core_trunk_1_regs/X (sg13g2_buf_16)
                        0.0390    0.0006    2.4644 ^ u_core.u_window.head_onehot[11]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
         3   36.9373    0.1403    0.4552    2.9195 v u_core.u_window.head_onehot[11]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
         1   26.1990    0.0427    0.1785    3.0981 v rebuffer14879/X (sg13g2_buf_8)
         1   12.9575    0.0800    0.0707    3.1688 ^ _46756_/Y (sg13g2_nand2_2)
         1   12.5298    0.1545    0.1614    3.3302 v _46757_/Y (sg13g2_o21ai_1)
         1    3.8837    0.0486    0.2199    3.5501 v _46758_/X (sg13g2_a21o_1)
         1   21.4817    0.4998    0.3598    3.9099 ^ _46759_/Y (sg13g2_a221oi_1)
         1   19.3008    0.4409    0.5647    4.4746 v _46773_/Y (sg13g2_nand4_1)
         1   34.1764    0.5285    0.6340    5.1086 ^ _46774_/Y (sg13g2_nor4_2)
         2   63.6570    0.0872    0.3152    5.4238 ^ wire10767/X (sg13g2_buf_8)
         5   79.3385    0.0507    0.1636    5.5874 ^ fanout10766/X (sg13g2_buf_16)
         1   11.2981    0.0492    0.0853    5.6728 v _46787_/Y (sg13g2_nor2_2)
         2   75.9433    0.0718    0.1498    5.8226 v fanout10327/X (sg13g2_buf_8)
         2   31.7800    0.0350    0.1589    5.9815 v fanout10322/X (sg13g2_buf_16)
         2   53.8895    0.0535    0.0604    6.0419 ^ _46789_/Y (sg13g2_inv_8)
         8   69.4404    0.0468    0.1326    6.1745 ^ fanout10307/X (sg13g2_buf_16)
         2   24.7871    0.1009    0.1047    6.2792 v _46898_/Y (sg13g2_nor2_2)
         8   96.5704    0.0534    0.1693    6.4485 v fanout10228/X (sg13g2_buf_16)
         4   31.5394    0.0346    0.1337    6.5822 v fanout10227/X (sg13g2_buf_16)
         1    6.3502    0.1525    0.1365    6.7187 ^ _46905_/Y (sg13g2_a22oi_1)
         1    3.5240    0.1441    0.2256    6.9443 v _46917_/Y (sg13g2_nand4_1)
         2   28.5901    0.3183    0.3073    7.2516 v _46948_/Y (sg13g2_nand2b_2)
         1    4.3644    0.1712    0.2405    7.4921 ^ _57214_/Y (sg13g2_a22oi_1)
         1    5.7085    0.0968    0.1356    7.6277 v _57215_/Y (sg13g2_o21ai_1)
         1    4.4667    0.1620    0.0918    7.7195 ^ _57216_/Y (sg13g2_o21ai_1)
         1    4.3573    0.0939    0.1496    7.8691 v _57220_/Y (sg13g2_a21oi_1)
         1    2.5308    0.1352    0.0786    7.9477 ^ _57221_/Y (sg13g2_o21ai_1)
         3   21.3087    0.0936    0.2499    8.1976 ^ _57223_/X (sg13g2_and2_2)
         1  145.2093    0.9387    0.8348    9.0324 ^ _89981_/Y (sg13g2_nor2b_2)
         1   18.0801    0.1297    0.1908    9.2232 v _89982_/Y (sg13g2_inv_8)
         2  160.2191    0.0729    0.1837    9.4068 v rebuffer19051/X (sg13g2_buf_16)
         2   11.6741    0.2375    0.3607    9.7675 ^ _90029_/Y (sg13g2_nor4_2)
         1    7.3212    0.1073    0.1831    9.9506 v _90030_/Y (sg13g2_nand2_1)
         1    3.2556    0.0646    0.1295   10.0801 ^ _90031_/Y (sg13g2_a21oi_2)
                        0.0646    0.0003   10.0804 ^ u_core.u_window.discarded[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           10.0804   data arrival time
    
                                  8.3330    8.3330   clock clk_core (rise edge)
                                  0.0000    8.3330   clock source latency
         2  194.7150    0.3215    0.2181    8.5511 ^ clk_core (in)
         1   24.5602    0.1046    0.1236    8.6747 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  178.3544    0.0661    0.1361    8.8108 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   39.4677    0.0437    0.2494    9.0602 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         1    8.9616    0.0262    0.0970    9.1573 ^ clkbuf_regs_3_/X (sg13g2_buf_16)
         1    8.7710    0.0284    0.0885    9.2458 ^ clk_core_balance_1_buf15239/X (sg13g2_buf_8)
         1   17.6628    0.0346    0.0944    9.3401 ^ clk_core_balance_0_buf15238/X (sg13g2_buf_8)
         2  126.1651    0.0682    0.1202    9.4603 ^ clkbuf_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  117.6178    0.0640    0.1361    9.5965 ^ clkbuf_1_1_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         1   77.5569    0.0503    0.1591    9.7556 ^ clkbuf_2_3_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  109.7324    0.0625    0.1398    9.8954 ^ clkbuf_2_3_1_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   95.4579    0.0567    0.1368   10.0323 ^ clkbuf_3_6_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   66.6324    0.0463    0.1210   10.1533 ^ clkbuf_4_12_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         7  226.5742    0.1096    0.1534   10.3067 ^ clkbuf_5_24__f_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         4   40.1388    0.0399    0.1552   10.4619 ^ clkbuf_leaf_93_clk_core_trunk_1_regs/X (sg13g2_buf_16)
                        0.0399    0.0010   10.4628 ^ u_core.u_window.discarded[3]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.2128   clock uncertainty
                                  0.1903   10.4032   clock reconvergence pessimism
                                 -0.3296   10.0736   library setup time
                                           10.0736   data required time
    -------------------------------------------------------------------------------------
                                           10.0736   data required time
                                          -10.0804   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0068   slack (VIOLATED)

Worst hold path, shift mode, fast corner
----------------------------------------

From ``timing/shift/fast_1p32V_m40C/hold.rpt``::

    Startpoint: u_core.stream[7].u_ingress.dead$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk_sys)
    Endpoint: u_core.stream[7].u_buffer.u_dead.sync_stage[0]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_sys (rise edge)
                                  0.0000    0.0000   clock source latency
         2  196.2620    0.1356    0.0913    0.0913 ^ clk_sys (in)
         1   23.9148    0.0443    0.0491    0.1404 ^ u_pad_clk_sys/p2c (sg13g2_IOPadIn)
         1   80.8462    0.0204    0.0519    0.1923 ^ clk_sys_trunk_0_buf/X (sg13g2_buf_16)
         1  111.3181    0.0195    0.0648    0.2571 ^ wire15235/X (sg13g2_buf_16)
         4  114.5951    0.0292    0.1016    0.3587 ^ clk_sys_trunk_1_buf/X (sg13g2_buf_16)
         1  118.4372    0.0209    0.0525    0.4112 ^ clk_sys_north_0_buf/X (sg13g2_buf_16)
         2   80.3877    0.0225    0.0855    0.4967 ^ clk_sys_north_1_buf/X (sg13g2_buf_16)
         1   19.5790    0.0136    0.0484    0.5451 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
         2   84.5812    0.0208    0.0450    0.5901 ^ clkbuf_0_clk_sys_north_1_regs/X (sg13g2_buf_16)
         2   87.5587    0.0211    0.0587    0.6487 ^ clkbuf_1_0_0_clk_sys_north_1_regs/X (sg13g2_buf_16)
         2   61.4820    0.0192    0.0592    0.7079 ^ clkbuf_2_1_0_clk_sys_north_1_regs/X (sg13g2_buf_16)
         2  143.5799    0.0201    0.0539    0.7618 ^ clkbuf_3_2_0_clk_sys_north_1_regs/X (sg13g2_buf_16)
         5  192.4529    0.0415    0.0979    0.8597 ^ clkbuf_4_4__f_clk_sys_north_1_regs/X (sg13g2_buf_16)
         8   47.1016    0.0188    0.0701    0.9298 ^ clkbuf_leaf_3_clk_sys_north_1_regs/X (sg13g2_buf_16)
                        0.0191    0.0029    0.9327 ^ u_core.stream[7].u_ingress.dead$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         4   17.2299    0.0486    0.1472    1.0799 v u_core.stream[7].u_ingress.dead$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    8.3920    0.0362    0.2633    1.3432 v hold17546/X (sg13g2_dlygate4sd3_1)
                        0.0362    0.0006    1.3437 v u_core.stream[7].u_buffer.u_dead.sync_stage[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.3437   data arrival time
    
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ clk_core (in)
         1   25.1723    0.0463    0.0550    0.1762 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  146.0107    0.0197    0.0578    0.2340 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   42.7603    0.0221    0.1594    0.3934 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         1    9.9892    0.0119    0.0485    0.4419 ^ clkbuf_regs_3_/X (sg13g2_buf_16)
         1    9.8394    0.0125    0.0433    0.4852 ^ clk_core_balance_1_buf15239/X (sg13g2_buf_8)
         1   19.7529    0.0155    0.0456    0.5309 ^ clk_core_balance_0_buf15238/X (sg13g2_buf_8)
         2  110.8798    0.0262    0.0537    0.5846 ^ clkbuf_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  111.3807    0.0209    0.0659    0.6505 ^ clkbuf_1_0_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         1  180.1727    0.0219    0.0892    0.7396 ^ clkbuf_2_1_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   83.8829    0.0268    0.1526    0.8923 ^ clkbuf_2_1_1_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  208.3962    0.0209    0.0603    0.9525 ^ clkbuf_3_3_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  181.9945    0.0251    0.1110    1.0635 ^ clkbuf_4_6_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         7  213.5633    0.0318    0.1432    1.2067 ^ clkbuf_5_12__f_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         1    5.3234    0.0207    0.1507    1.3575 ^ eco_clock_4/X (sg13g2_buf_4)
                        0.0207    0.0004    1.3579 ^ u_core.stream[7].u_buffer.u_dead.sync_stage[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.4079   clock uncertainty
                                  0.0000    1.4079   clock reconvergence pessimism
                                 -0.0984    1.3095   library hold time
                                            1.3095   data required time
    -------------------------------------------------------------------------------------
                                            1.3095   data required time
                                           -1.3437   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0343   slack (MET)
