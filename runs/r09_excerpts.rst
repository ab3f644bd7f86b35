r09: report excerpts
====================

Lines from the reports of the whole sign-off run of r09 (``make signoff``,
sign-off at commit 892db1c). Clock tree buffers below the trunk are left out
of the paths; the supply figures are in ``em_ir/``.

Worst setup path, functional mode, slow corner
----------------------------------------------

From ``timing/func/slow_1p08V_125C/setup.rpt``::

    Startpoint: u_core.stream[6].u_buffer.rd_data[20]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.u_merge.order[5]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
         1   24.5602    0.1067    0.1366    0.4341 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  178.4176    0.0661    0.1514    0.5855 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   39.4502    0.0437    0.2757    0.8612 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         6   57.8559    0.0526    0.3141    2.4312 ^ clkbuf_leaf_69_clk_core_trunk_1/X (sg13g2_buf_16)
         4   18.4767    0.1322    0.2269    2.6581 ^ u_core.stream[6].u_buffer.u_capture_gate.u_cell_copy_6/GCLK (sg13g2_slgcp_1)
                        0.1322    0.0010    2.6591 ^ u_core.stream[6].u_buffer.rd_data[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         3  202.9144    1.2798    1.2340    3.8931 ^ u_core.stream[6].u_buffer.rd_data[20]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1  163.7402    1.0354    1.1281    5.0212 ^ hold18601/X (sg13g2_buf_1)
         4   17.0003    0.3052    0.4506    5.4718 v _52796_/Y (sg13g2_inv_1)
         2   72.0425    1.0995    1.0207    6.4925 ^ _80932_/Y (sg13g2_o21ai_1)
         8   97.0375    0.6186    0.7825    7.2750 ^ fanout11400/X (sg13g2_buf_1)
         1    3.6159    0.1198    0.1640    7.4390 v _80934_/Y (sg13g2_inv_1)
         7   98.0124    0.5073    0.5063    7.9453 v fanout10986/X (sg13g2_buf_1)
         4   21.3724    0.1301    0.3493    8.2946 v fanout10985/X (sg13g2_buf_1)
         8   52.3548    0.2759    0.3415    8.6361 v fanout10984/X (sg13g2_buf_1)
         2    8.2085    0.2106    0.2537    8.8898 ^ _80936_/Y (sg13g2_a22oi_1)
         2   25.6852    0.3948    0.4367    9.3265 v _80942_/Y (sg13g2_nand3_1)
         1   21.9486    0.1427    0.3883    9.7147 v _80944_/X (sg13g2_a21o_1)
         1    6.2304    0.0588    0.2296    9.9443 v _80955_/X (sg13g2_a21o_1)
         1   13.4601    0.2273    0.2122   10.1565 ^ _80969_/Y (sg13g2_a21oi_1)
         1   17.2803    0.2011    0.2718   10.4283 v _81011_/Y (sg13g2_o21ai_1)
         1    4.0940    0.0841    0.1254   10.5537 ^ _81015_/Y (sg13g2_nand4_1)
         1    5.0943    0.0627    0.2035   10.7572 ^ _81024_/X (sg13g2_and3_1)
         1    3.2821    0.0796    0.1117   10.8689 v _81243_/Y (sg13g2_o21ai_1)
                        0.0796    0.0001   10.8691 v u_core.u_merge.order[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           10.8691   data arrival time
                                  8.3330    8.3330   clock clk_core (rise edge)
                                  0.0000    8.3330   clock source latency
         2  194.7150    0.3215    0.2181    8.5511 ^ clk_core (in)
         1   24.5602    0.1046    0.1236    8.6747 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  178.4176    0.0661    0.1361    8.8108 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   39.4502    0.0437    0.2494    9.0603 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         1    9.3451    0.0263    0.0972    9.1574 ^ clkbuf_regs_3_/X (sg13g2_buf_16)
         1    9.0399    0.0286    0.0887    9.2462 ^ clk_core_balance_1_buf15239/X (sg13g2_buf_8)
         1   17.1447    0.0343    0.0942    9.3404 ^ clk_core_balance_0_buf15238/X (sg13g2_buf_8)
         8   53.5706    0.0433    0.1513   10.7425 ^ clkbuf_leaf_46_clk_core_trunk_1_regs/X (sg13g2_buf_16)
                        0.0434    0.0024   10.7449 ^ u_core.u_merge.order[5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.4949   clock uncertainty
                                  0.1339   10.6287   clock reconvergence pessimism
                                 -0.3543   10.2745   library setup time
                                           10.2745   data required time
    -------------------------------------------------------------------------------------
                                           10.2745   data required time
                                          -10.8691   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.5946   slack (VIOLATED)

Worst hold path, functional mode, fast corner
---------------------------------------------

From ``timing/func/fast_1p32V_m40C/hold.rpt``::

    Startpoint: u_core.stream[7].u_buffer.rd_ptr[4]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.u_merge.stream[7].word[38]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  196.2620    0.1356    0.0913    0.0913 ^ clk_core (in)
         1   25.1723    0.0455    0.0497    0.1410 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  146.0603    0.0196    0.0521    0.1931 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   42.7466    0.0221    0.1442    0.3373 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         1   10.2905    0.0120    0.0439    0.3812 ^ clkbuf_regs_3_/X (sg13g2_buf_16)
         1   10.0507    0.0126    0.0393    0.4205 ^ clk_core_balance_1_buf15239/X (sg13g2_buf_8)
         1   19.3458    0.0154    0.0412    0.4617 ^ clk_core_balance_0_buf15238/X (sg13g2_buf_8)
         8   41.9338    0.0235    0.1665    1.0415 ^ clkbuf_leaf_62_clk_core_trunk_1_regs/X (sg13g2_buf_16)
                        0.0235    0.0022    1.0437 ^ u_core.stream[7].u_buffer.rd_ptr[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         4   21.1431    0.0571    0.1559    1.1996 v u_core.stream[7].u_buffer.rd_ptr[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0572    0.0014    1.2010 v u_core.u_merge.stream[7].word[38]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            1.2010   data arrival time
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ clk_core (in)
         1   25.1723    0.0463    0.0550    0.1762 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
         1  146.0603    0.0197    0.0578    0.2340 ^ clk_core_trunk_0_buf/X (sg13g2_buf_16)
         2   42.7466    0.0221    0.1594    0.3934 ^ clk_core_trunk_1_buf/X (sg13g2_buf_16)
         8   61.3973    0.0278    0.2208    1.3300 ^ clkbuf_leaf_84_clk_core_trunk_1/X (sg13g2_buf_16)
         1    3.5124    0.0190    0.0664    1.3964 ^ u_core.u_merge.stream[7].entry[1].u_gate.u_cell_copy_7/GCLK (sg13g2_slgcp_1)
                        0.0190    0.0001    1.3965 ^ u_core.u_merge.stream[7].word[38]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.4465   clock uncertainty
                                 -0.0561    1.3904   clock reconvergence pessimism
                                 -0.1003    1.2900   library hold time
                                            1.2900   data required time
    -------------------------------------------------------------------------------------
                                            1.2900   data required time
                                           -1.2010   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0890   slack (VIOLATED)
