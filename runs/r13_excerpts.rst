r13: report excerpts
====================

Lines from the reports of the whole sign-off run of r13 (``make signoff
JOBS=12``, commit f4437d1; verdict SIGNOFF PASS): the path of least slack in
each report. Clock tree buffers are kept in the paths; the supply figures
are in ``em_ir/``.

Worst setup path, functional mode, slow corner
----------------------------------------------

From ``timing/func/slow_1p08V_125C/setup.rpt``::

    Startpoint: u_core.stream[1].u_buffer.rd_data[10]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.u_merge.order[12]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
         1   23.7267    0.1048    0.1356    0.4330 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  172.1063    0.0531    0.1436    0.5766 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   41.2405    0.0460    0.3056    0.8822 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         2  130.3005    0.0705    0.1390    1.0212 ^ clkbuf_0_clk_core_trunk_1/X (sg13g2_buf_16)
         2  102.9034    0.0593    0.1606    1.1818 ^ clkbuf_1_0_0_clk_core_trunk_1/X (sg13g2_buf_16)
         1  124.1655    0.0658    0.1639    1.3456 ^ clkbuf_2_1_0_clk_core_trunk_1/X (sg13g2_buf_16)
         2   90.3606    0.0557    0.1891    1.5347 ^ clkbuf_2_1_1_clk_core_trunk_1/X (sg13g2_buf_16)
         2   88.2268    0.0530    0.1346    1.6693 ^ clkbuf_3_2_0_clk_core_trunk_1/X (sg13g2_buf_16)
         4  107.1743    0.0612    0.1618    1.8311 ^ clkbuf_4_4_0_clk_core_trunk_1/X (sg13g2_buf_16)
         6  305.6191    0.1376    0.1602    1.9914 ^ clkbuf_6_16_0_clk_core_trunk_1/X (sg13g2_buf_16)
         4   47.9461    0.0447    0.2130    2.2044 ^ clkbuf_leaf_21_clk_core_trunk_1/X (sg13g2_buf_16)
         1   30.5335    0.2027    0.2764    2.4808 ^ u_core.stream[1].u_buffer.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
         4   45.1135    0.0603    0.2116    2.6924 ^ eco3_gate_0/X (sg13g2_buf_8)
                        0.0611    0.0050    2.6973 ^ u_core.stream[1].u_buffer.rd_data[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2  103.5783    0.6582    0.7913    3.4886 ^ u_core.stream[1].u_buffer.rd_data[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         6  157.4211    0.1672    0.3918    3.8805 ^ max_cap16429/X (sg13g2_buf_8)
         4   19.9881    0.1488    0.2445    4.1250 v _54360_/Y (sg13g2_inv_1)
         1   39.1191    0.6198    0.5812    4.7063 ^ _78321_/Y (sg13g2_o21ai_1)
         2   64.9508    0.1437    0.4507    5.1570 ^ wire15992/X (sg13g2_buf_4)
         8  146.5386    0.4692    0.4941    5.6511 ^ fanout11790/X (sg13g2_buf_2)
         1    4.2550    0.1037    0.1628    5.8139 v _78323_/Y (sg13g2_inv_1)
         6  141.0163    0.7277    0.6495    6.4634 v fanout11291/X (sg13g2_buf_1)
         8   82.3884    0.4271    0.6392    7.1026 v fanout11290/X (sg13g2_buf_1)
         1    3.3076    0.1086    0.1533    7.2559 ^ _83410_/Y (sg13g2_nand2_1)
         2   11.7799    0.1997    0.2242    7.4801 v _83414_/Y (sg13g2_nand3_1)
         1    7.5832    0.0957    0.1324    7.6125 ^ _83416_/Y (sg13g2_nand2_1)
         1    3.3081    0.1060    0.1245    7.7370 v _83418_/Y (sg13g2_a21oi_1)
         1    4.3227    0.0942    0.1210    7.8580 ^ _83419_/Y (sg13g2_nor2_1)
         1   10.9001    0.1463    0.1695    8.0275 v _83422_/Y (sg13g2_o21ai_1)
         1    6.1464    0.0821    0.1081    8.1356 ^ _83425_/Y (sg13g2_nand2_1)
         1   17.4924    0.2703    0.2288    8.3644 v _83433_/Y (sg13g2_a221oi_1)
         1    5.7565    0.1383    0.1829    8.5473 ^ _83434_/Y (sg13g2_nor2_1)
         1    7.3485    0.1736    0.1572    8.7046 v _83440_/Y (sg13g2_o21ai_1)
         1    7.5081    0.0871    0.1253    8.8299 ^ _83443_/Y (sg13g2_nand2_1)
         1    4.8900    0.0735    0.1046    8.9344 v _83445_/Y (sg13g2_nand2_1)
         1    3.2900    0.0954    0.0731    9.0075 ^ _83448_/Y (sg13g2_nand3_1)
         1   13.6237    0.2251    0.2586    9.2661 v _83450_/Y (sg13g2_nand3b_1)
         1   23.8512    0.3972    0.2825    9.5486 ^ _83451_/Y (sg13g2_o21ai_1)
         1    3.3297    0.1746    0.2559    9.8045 v _83553_/Y (sg13g2_a221oi_1)
         1    3.9983    0.0517    0.2282   10.0328 v _83554_/X (sg13g2_a21o_1)
                        0.0517    0.0003   10.0331 v u_core.u_merge.order[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           10.0331   data arrival time
    
                                  8.3330    8.3330   clock clk_core (rise edge)
                                  0.0000    8.3330   clock source latency
         2  194.7150    0.3215    0.2181    8.5511 ^ clk_core (in)
         1   23.7267    0.1027    0.1227    8.6738 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  172.1063    0.0530    0.1291    8.8028 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   41.2405    0.0460    0.2765    9.0793 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         1   10.7948    0.0269    0.1002    9.1795 ^ clkbuf_regs_5_/X (sg13g2_buf_16)
         1   19.6038    0.0359    0.0949    9.2744 ^ clk_core_balance_0_buf15338/X (sg13g2_buf_8)
         2  112.9421    0.0630    0.1190    9.3934 ^ clkbuf_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         1  119.9072    0.0652    0.1383    9.5317 ^ clkbuf_1_0_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  202.2030    0.0938    0.1712    9.7029 ^ clkbuf_1_0_1_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  106.2215    0.0642    0.2212    9.9241 ^ clkbuf_2_1_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  163.0503    0.0798    0.1457   10.0698 ^ clkbuf_3_3_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   91.5949    0.0568    0.1863   10.2561 ^ clkbuf_4_6_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         7  201.3860    0.0982    0.1601   10.4162 ^ clkbuf_5_12__f_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         8   38.1409    0.0384    0.1401   10.5563 ^ clkbuf_leaf_54_clk_core_trunk_1_regs/X (sg13g2_buf_16)
                        0.0384    0.0013   10.5576 ^ u_core.u_merge.order[12]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.3076   clock uncertainty
                                  0.1359   10.4435   clock reconvergence pessimism
                                 -0.3467   10.0968   library setup time
                                           10.0968   data required time
    -------------------------------------------------------------------------------------
                                           10.0968   data required time
                                          -10.0331   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0638   slack (MET)

Worst hold path, functional mode, fast corner
---------------------------------------------

From ``timing/func/fast_1p32V_m40C/hold.rpt``::

    Startpoint: u_core.stream[2].u_buffer.wr_ptr_seen[3]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.stream[1].u_buffer.rd_data[12]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  196.2620    0.1356    0.0913    0.0913 ^ clk_core (in)
         1   24.5174    0.0448    0.0494    0.1407 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  141.1014    0.0175    0.0502    0.1909 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   44.1533    0.0235    0.1627    0.3537 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         1   11.4296    0.0122    0.0460    0.3997 ^ clkbuf_regs_5_/X (sg13g2_buf_16)
         1   21.2780    0.0159    0.0418    0.4415 ^ clk_core_balance_0_buf15338/X (sg13g2_buf_8)
         2  100.4902    0.0246    0.0491    0.4906 ^ clkbuf_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         1  100.0879    0.0206    0.0578    0.5484 ^ clkbuf_1_0_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  170.6239    0.0248    0.0768    0.6252 ^ clkbuf_1_0_1_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   95.2098    0.0259    0.1160    0.7412 ^ clkbuf_2_1_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  182.4169    0.0238    0.0629    0.8042 ^ clkbuf_3_2_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   82.4246    0.0215    0.0714    0.8755 ^ clkbuf_4_4_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         7  220.6188    0.0444    0.0714    0.9470 ^ clkbuf_5_8__f_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         8   43.2842    0.0189    0.0825    1.0295 ^ clkbuf_leaf_32_clk_core_trunk_1_regs/X (sg13g2_buf_16)
                        0.0189    0.0012    1.0307 ^ u_core.stream[2].u_buffer.wr_ptr_seen[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   12.8159    0.0390    0.1391    1.1698 v u_core.stream[2].u_buffer.wr_ptr_seen[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0390    0.0007    1.1705 v u_core.stream[1].u_buffer.rd_data[12]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
                                            1.1705   data arrival time
    
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ clk_core (in)
         1   24.5174    0.0456    0.0547    0.1759 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  141.1014    0.0176    0.0558    0.2317 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   44.1533    0.0235    0.1799    0.4115 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         2  114.1290    0.0262    0.0568    0.4683 ^ clkbuf_0_clk_core_trunk_1/X (sg13g2_buf_16)
         2   92.6027    0.0210    0.0694    0.5378 ^ clkbuf_1_0_0_clk_core_trunk_1/X (sg13g2_buf_16)
         1  103.4336    0.0205    0.0752    0.6130 ^ clkbuf_2_1_0_clk_core_trunk_1/X (sg13g2_buf_16)
         2   82.7476    0.0237    0.0925    0.7055 ^ clkbuf_2_1_1_clk_core_trunk_1/X (sg13g2_buf_16)
         2   81.0711    0.0192    0.0552    0.7607 ^ clkbuf_3_2_0_clk_core_trunk_1/X (sg13g2_buf_16)
         4  107.7085    0.0259    0.0762    0.8368 ^ clkbuf_4_4_0_clk_core_trunk_1/X (sg13g2_buf_16)
         6  275.3794    0.0343    0.0562    0.8931 ^ clkbuf_6_16_0_clk_core_trunk_1/X (sg13g2_buf_16)
         4   50.6087    0.0206    0.1067    0.9997 ^ clkbuf_leaf_21_clk_core_trunk_1/X (sg13g2_buf_16)
         1   26.9386    0.0755    0.1091    1.1088 ^ u_core.stream[1].u_buffer.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
         4   39.4644    0.0238    0.0796    1.1885 ^ eco3_gate_0/X (sg13g2_buf_8)
                        0.0248    0.0041    1.1926 ^ u_core.stream[1].u_buffer.rd_data[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                  0.0500    1.2426   clock uncertainty
                                 -0.0579    1.1847   clock reconvergence pessimism
                                 -0.0959    1.0888   library hold time
                                            1.0888   data required time
    -------------------------------------------------------------------------------------
                                            1.0888   data required time
                                           -1.1705   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0818   slack (MET)

Worst hold path, shift mode, fast corner
----------------------------------------

From ``timing/shift/fast_1p32V_m40C/hold.rpt``::

    Startpoint: u_core.stream[2].u_buffer.wr_ptr_seen[3]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.stream[1].u_buffer.rd_data[12]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  196.2620    0.1356    0.0913    0.0913 ^ clk_core (in)
         1   24.5174    0.0448    0.0494    0.1407 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  141.1014    0.0175    0.0502    0.1909 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   44.1533    0.0235    0.1627    0.3537 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         1   11.4296    0.0122    0.0460    0.3997 ^ clkbuf_regs_5_/X (sg13g2_buf_16)
         1   21.2780    0.0159    0.0418    0.4415 ^ clk_core_balance_0_buf15338/X (sg13g2_buf_8)
         2  100.4902    0.0246    0.0491    0.4906 ^ clkbuf_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         1  100.0879    0.0206    0.0578    0.5484 ^ clkbuf_1_0_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  170.6239    0.0248    0.0768    0.6252 ^ clkbuf_1_0_1_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   95.2098    0.0259    0.1160    0.7412 ^ clkbuf_2_1_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2  182.4169    0.0238    0.0629    0.8042 ^ clkbuf_3_2_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         2   82.4246    0.0215    0.0714    0.8755 ^ clkbuf_4_4_0_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         7  220.6188    0.0444    0.0714    0.9470 ^ clkbuf_5_8__f_clk_core_trunk_1_regs/X (sg13g2_buf_16)
         8   43.2842    0.0189    0.0825    1.0295 ^ clkbuf_leaf_32_clk_core_trunk_1_regs/X (sg13g2_buf_16)
                        0.0189    0.0012    1.0307 ^ u_core.stream[2].u_buffer.wr_ptr_seen[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   12.8159    0.0390    0.1391    1.1698 v u_core.stream[2].u_buffer.wr_ptr_seen[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0390    0.0007    1.1705 v u_core.stream[1].u_buffer.rd_data[12]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
                                            1.1705   data arrival time
    
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ clk_core (in)
         1   24.5174    0.0456    0.0547    0.1759 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  141.1014    0.0176    0.0558    0.2317 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   44.1533    0.0235    0.1799    0.4115 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         2  114.1290    0.0262    0.0568    0.4683 ^ clkbuf_0_clk_core_trunk_1/X (sg13g2_buf_16)
         2   92.6027    0.0210    0.0694    0.5378 ^ clkbuf_1_0_0_clk_core_trunk_1/X (sg13g2_buf_16)
         1  103.4336    0.0205    0.0752    0.6130 ^ clkbuf_2_1_0_clk_core_trunk_1/X (sg13g2_buf_16)
         2   82.7476    0.0237    0.0925    0.7055 ^ clkbuf_2_1_1_clk_core_trunk_1/X (sg13g2_buf_16)
         2   81.0711    0.0192    0.0552    0.7607 ^ clkbuf_3_2_0_clk_core_trunk_1/X (sg13g2_buf_16)
         4  107.7085    0.0259    0.0762    0.8368 ^ clkbuf_4_4_0_clk_core_trunk_1/X (sg13g2_buf_16)
         6  275.3794    0.0343    0.0562    0.8931 ^ clkbuf_6_16_0_clk_core_trunk_1/X (sg13g2_buf_16)
         4   50.6087    0.0206    0.1067    0.9997 ^ clkbuf_leaf_21_clk_core_trunk_1/X (sg13g2_buf_16)
         1   26.9386    0.0755    0.1091    1.1088 ^ u_core.stream[1].u_buffer.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
         4   39.4644    0.0238    0.0796    1.1885 ^ eco3_gate_0/X (sg13g2_buf_8)
                        0.0248    0.0041    1.1926 ^ u_core.stream[1].u_buffer.rd_data[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                  0.0500    1.2426   clock uncertainty
                                 -0.0579    1.1847   clock reconvergence pessimism
                                 -0.0959    1.0888   library hold time
                                            1.0888   data required time
    -------------------------------------------------------------------------------------
                                            1.0888   data required time
                                           -1.1705   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0818   slack (MET)
