include = "signoff/ths_chip_eco4.limits.toml"
design = "build/eco4/design.json"
patience = 4

# Release 1.4: ECO 4 on release 1.3's routed database (variant base_eco4), from
# the RTL with the patches of ECO 1 to ECO 4 applied (eco/apply.sh --eco4),
# with antenna diodes at the hardened blocks' edges on ECO 4's routed database
# (variant eco4d) and the nets that ran too close to a clock trunk routed
# again (variant eco4s, flow/eco4/eco4.mk): release 1.5
[vars]
variant = "eco4s"

[files]
synth = "build/eco4_flow/results/ihp-sg13g2/ths_chip/base/1_2_yosys.v"
odb = "build/flow_backend/results/ihp-sg13g2/ths_chip/$variant/6_final.odb"
gds = "build/flow_backend/results/ihp-sg13g2/ths_chip/$variant/6_final.gds"

[frozen]
start = "build/flow_backend/results/ihp-sg13g2/ths_chip/base_eco4/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_core.u_matcher.fetch_served*",  # new register of the matcher, a sink on a leaf net of clk_core
  "u_core.u_matcher.item_served*",  # new register of the matcher, a sink on a leaf net of clk_core
  "u_core.u_matcher.served_end*",  # new register of the matcher, a sink on a leaf net of clk_core
  "u_core.u_matcher.served_valid*",  # new register of the matcher, a sink on a leaf net of clk_core
  "_71187_",  # u_core.u_matcher.cfg_active_post[0], old input logic (sg13g2_a21o_1)
  "_71191_",  # u_core.u_matcher.cfg_applied, old input logic (sg13g2_nor2_2)
  "_75257_",  # u_core.u_matcher.cfg_active_post[0], old input logic (sg13g2_o21ai_1)
  "_75263_",  # u_core.u_matcher.cfg_active_pre[11], old input logic (sg13g2_nand2_1)
  "_75264_",  # u_core.u_matcher.cfg_active_pre[11], old input logic (sg13g2_o21ai_1)
  "_75265_",  # u_core.u_matcher.cfg_active_post[11], old input logic (sg13g2_nand2_1)
  "_75266_",  # u_core.u_matcher.cfg_active_post[11], old input logic (sg13g2_o21ai_1)
  "_75267_",  # u_core.u_matcher.cfg_active_timeout[15], old input logic (sg13g2_nand2_1)
  "_75268_",  # u_core.u_matcher.cfg_active_timeout[15], old input logic (sg13g2_o21ai_1)
  "_76110_",  # u_core.u_window.cand_fill_apply, old input logic (sg13g2_nand2_1)
  "_76111_",  # u_core.u_window.cand_fill_apply, old input logic (sg13g2_o21ai_1)
  "_88233_",  # u_core.u_matcher.cfg_active_pre[10], old input logic (sg13g2_nand2_1)
  "_88234_",  # u_core.u_matcher.cfg_active_pre[10], old input logic (sg13g2_o21ai_1)
  "_88235_",  # u_core.u_matcher.cfg_active_pre[9], old input logic (sg13g2_nand2_1)
  "_88236_",  # u_core.u_matcher.cfg_active_pre[9], old input logic (sg13g2_o21ai_1)
  "_88237_",  # u_core.u_matcher.cfg_active_pre[8], old input logic (sg13g2_nand2_1)
  "_88238_",  # u_core.u_matcher.cfg_active_pre[8], old input logic (sg13g2_o21ai_1)
  "_88239_",  # u_core.u_matcher.cfg_active_pre[7], old input logic (sg13g2_nand2_1)
  "_88240_",  # u_core.u_matcher.cfg_active_pre[7], old input logic (sg13g2_o21ai_1)
  "_88241_",  # u_core.u_matcher.cfg_active_pre[6], old input logic (sg13g2_nand2_1)
  "_88242_",  # u_core.u_matcher.cfg_active_pre[6], old input logic (sg13g2_o21ai_1)
  "_88244_",  # u_core.u_matcher.cfg_active_pre[5], old input logic (sg13g2_mux2_1)
  "_88246_",  # u_core.u_matcher.cfg_active_pre[4], old input logic (sg13g2_nand2_1)
  "_88247_",  # u_core.u_matcher.cfg_active_pre[4], old input logic (sg13g2_o21ai_1)
  "_88248_",  # u_core.u_matcher.cfg_active_pre[3], old input logic (sg13g2_mux2_1)
  "_88250_",  # u_core.u_matcher.cfg_active_pre[2], old input logic (sg13g2_nand2_1)
  "_88251_",  # u_core.u_matcher.cfg_active_pre[2], old input logic (sg13g2_o21ai_1)
  "_88252_",  # u_core.u_matcher.cfg_active_pre[1], old input logic (sg13g2_nand2_1)
  "_88253_",  # u_core.u_matcher.cfg_active_pre[1], old input logic (sg13g2_o21ai_1)
  "_88254_",  # u_core.u_matcher.cfg_active_pre[0], old input logic (sg13g2_nand2_1)
  "_88255_",  # u_core.u_matcher.cfg_active_pre[0], old input logic (sg13g2_o21ai_1)
  "_88257_",  # u_core.u_matcher.cfg_active_post[10], old input logic (sg13g2_mux2_1)
  "_88258_",  # u_core.u_matcher.cfg_active_post[9], old input logic (sg13g2_mux2_1)
  "_88259_",  # u_core.u_matcher.cfg_active_post[8], old input logic (sg13g2_nand2_1)
  "_88260_",  # u_core.u_matcher.cfg_active_post[8], old input logic (sg13g2_o21ai_1)
  "_88261_",  # u_core.u_matcher.cfg_active_post[7], old input logic (sg13g2_nand2_2)
  "_88262_",  # u_core.u_matcher.cfg_active_post[7], old input logic (sg13g2_o21ai_1)
  "_88263_",  # u_core.u_matcher.cfg_active_post[6], old input logic (sg13g2_mux2_1)
  "_88264_",  # u_core.u_matcher.cfg_active_post[5], old input logic (sg13g2_nand2_1)
  "_88265_",  # u_core.u_matcher.cfg_active_post[5], old input logic (sg13g2_o21ai_1)
  "_88266_",  # u_core.u_matcher.cfg_active_post[4], old input logic (sg13g2_nand2_1)
  "_88267_",  # u_core.u_matcher.cfg_active_post[4], old input logic (sg13g2_o21ai_1)
  "_88269_",  # u_core.u_matcher.cfg_active_post[3], old input logic (sg13g2_nand2_2)
  "_88270_",  # u_core.u_matcher.cfg_active_post[3], old input logic (sg13g2_o21ai_1)
  "_88271_",  # u_core.u_matcher.cfg_active_post[2], old input logic (sg13g2_mux2_1)
  "_88272_",  # u_core.u_matcher.cfg_active_post[1], old input logic (sg13g2_mux2_1)
  "_88273_",  # u_core.u_matcher.cfg_active_post[0], old input logic (sg13g2_mux2_1)
  "_88274_",  # u_core.u_matcher.cfg_active_timeout[14], old input logic (sg13g2_nand2_1)
  "_88275_",  # u_core.u_matcher.cfg_active_timeout[14], old input logic (sg13g2_o21ai_1)
  "_88277_",  # u_core.u_matcher.cfg_active_timeout[13], old input logic (sg13g2_nand2_1)
  "_88278_",  # u_core.u_matcher.cfg_active_timeout[13], old input logic (sg13g2_o21ai_1)
  "_88279_",  # u_core.u_matcher.cfg_active_timeout[12], old input logic (sg13g2_nand2_1)
  "_88280_",  # u_core.u_matcher.cfg_active_timeout[12], old input logic (sg13g2_o21ai_1)
  "_88281_",  # u_core.u_matcher.cfg_active_timeout[11], old input logic (sg13g2_mux2_1)
  "_88282_",  # u_core.u_matcher.cfg_active_timeout[10], old input logic (sg13g2_nand2_1)
  "_88283_",  # u_core.u_matcher.cfg_active_timeout[10], old input logic (sg13g2_o21ai_1)
  "_88284_",  # u_core.u_matcher.cfg_active_timeout[9], old input logic (sg13g2_nand2_1)
  "_88285_",  # u_core.u_matcher.cfg_active_timeout[9], old input logic (sg13g2_o21ai_1)
  "_88286_",  # u_core.u_matcher.cfg_active_timeout[8], old input logic (sg13g2_nand2_1)
  "_88287_",  # u_core.u_matcher.cfg_active_timeout[8], old input logic (sg13g2_o21ai_1)
  "_88288_",  # u_core.u_matcher.cfg_active_timeout[7], old input logic (sg13g2_nand2_1)
  "_88289_",  # u_core.u_matcher.cfg_active_timeout[7], old input logic (sg13g2_o21ai_1)
  "_88290_",  # u_core.u_matcher.cfg_active_timeout[6], old input logic (sg13g2_mux2_1)
  "_88291_",  # u_core.u_matcher.cfg_active_timeout[5], old input logic (sg13g2_nand2_1)
  "_88292_",  # u_core.u_matcher.cfg_active_timeout[5], old input logic (sg13g2_o21ai_1)
  "_88293_",  # u_core.u_matcher.cfg_active_timeout[4], old input logic (sg13g2_nand2_1)
  "_88294_",  # u_core.u_matcher.cfg_active_timeout[4], old input logic (sg13g2_o21ai_1)
  "_88295_",  # u_core.u_matcher.cfg_active_timeout[3], old input logic (sg13g2_nand2_1)
  "_88296_",  # u_core.u_matcher.cfg_active_timeout[3], old input logic (sg13g2_o21ai_1)
  "_88297_",  # u_core.u_matcher.cfg_active_timeout[2], old input logic (sg13g2_nand2_1)
  "_88298_",  # u_core.u_matcher.cfg_active_timeout[2], old input logic (sg13g2_o21ai_1)
  "_88299_",  # u_core.u_matcher.cfg_active_timeout[1], old input logic (sg13g2_nand2_1)
  "_88300_",  # u_core.u_matcher.cfg_active_timeout[1], old input logic (sg13g2_o21ai_1)
  "_88301_",  # u_core.u_matcher.cfg_active_timeout[0], old input logic (sg13g2_nand2_1)
  "_88302_",  # u_core.u_matcher.cfg_active_timeout[0], old input logic (sg13g2_o21ai_1)
  "fanout9851",  # u_core.u_matcher.cfg_active_timeout[10], old input logic (sg13g2_buf_1)
  "fanout9852",  # u_core.u_matcher.cfg_active_timeout[10], old input logic (sg13g2_buf_1)
  "fanout9853",  # u_core.u_matcher.cfg_active_timeout[10], old input logic (sg13g2_buf_1)
  "fanout9854",  # u_core.u_matcher.cfg_active_timeout[0], old input logic (sg13g2_buf_1)
  "fanout9855",  # u_core.u_matcher.cfg_active_timeout[0], old input logic (sg13g2_buf_1)
  "fanout9857",  # u_core.u_matcher.cfg_active_post[4], old input logic (sg13g2_buf_1)
  "fanout9858",  # u_core.u_matcher.cfg_active_post[1], old input logic (sg13g2_buf_2)
  "fanout9859",  # u_core.u_matcher.cfg_active_post[0], old input logic (sg13g2_buf_1)
  "fanout9860",  # u_core.u_matcher.cfg_active_post[0], old input logic (sg13g2_buf_1)
  "fanout9861",  # u_core.u_matcher.cfg_active_post[0], old input logic (sg13g2_buf_2)
  "fanout9862",  # u_core.u_matcher.cfg_active_post[0], old input logic (sg13g2_buf_2)
  "rebuffer14829",  # u_core.u_matcher.cfg_active_post[10], old input logic (sg13g2_buf_2)
  "wire16424",  # u_core.u_matcher.cfg_active_post[1], old input logic (sg13g2_buf_8)
  "wire16425",  # u_core.u_matcher.cfg_active_post[0], old input logic (sg13g2_buf_8)
  "wire9863",  # u_core.u_matcher.cfg_active_post[10], old input logic (sg13g2_buf_8)
  "wire9864",  # u_core.u_matcher.cfg_applied, old input logic (sg13g2_buf_8)
]
reason = "the matcher's new registers are new sinks of the clk_core tree; the other cells are gates of the old next-state logic of the matcher's active configuration and report and of the window's marker apply flag, and of the matcher's fill logic that only that logic read, left without a load once the registers take their patched inputs"

# The patch's size as flow/eco1/cone.py estimates it before the stage runs,
# with the data-input cones of the changed registers copied whole: 553 cells
# added (8 of them scan flops, 1 buffer for their scan enables, 4 buffers
# beside release drivers that the patch reaches from afar and 5 that take over
# a load of a register output at the fanout limit), 8 buffers for the new nets
# over the fanout limit of 8, 91 removed, 553 new nets and 411 routed nets
# whose pins change. Timing repair may add up to one buffer for each of the 56
# register and load pins that take new inputs (one of them the scan input of
# the chain's flop after the new ones), and antenna repair up to twelve diodes
# (the first version of the patch needed twelve in trial r24). The router also
# reroutes neighbours of the nets it must route, up to as many again as those
# nets (1028 with the buffers). The exceptions above are cone.py's removed
# cells. The hardened blocks' antenna diodes add 873 cells on 855 nets
# (flow/eco4/diodes.tcl on ECO 4's routed database: 431 beside SRAM and pad
# inputs, 442 beside gates that they drive), which sign-off's count of added
# cells leaves out (589 in run r50), and each of those nets is routed again
# with up to as many neighbours: 2,056 + 2 x 855 = 3,766 nets rerouted at
# most. The trunk spacing stage routes a few of those nets again.
[[goal]]
figure = "cells_added"
max = 629

[[goal]]
figure = "cells_removed"
max = 91

[[goal]]
figure = "nets_rerouted"
max = 3766

# Corners, with the pad ring's views beside the core cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/ths_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ths_chip_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Output pads drive the 5 pF board load, above their Liberty max_capacitance
# but inside their characterized tables
[[timing.macro_pin]]
name = ["u_pad_cal_hold/pad", "u_pad_daq_valid/pad", "u_pad_daq_data_*/pad", "u_pad_ring_out/pad"]
reason = "5 pF of package, trace and one receiver on the board; the 16 mA pad's tables reach 15 pF"

# Scan is stitched after placement; functional mode holds test mode off
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["fill_sync"]
to = ["u_core.u_fill_control.u_fill_sync.sync_stage"]
reason = "fill_sync is a board pulse asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.stream[*].u_buffer.rd_gray", "u_core.stream[*].u_buffer.wr_gray", "u_core.u_cal_rx.u_fifo.rd_gray", "u_core.u_cal_rx.u_fifo.wr_gray", "u_core.u_readout.u_crossing.rd_gray", "u_core.u_readout.u_crossing.wr_gray"]
reason = "Gray pointers of the dual-clock FIFOs, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.stream[*].u_ingress.dead", "u_core.u_reset.core_run", "u_core.u_reset.open_core", "u_core.u_reset.open_sys", "u_core.u_ring.soft_reset_core", "u_core.u_ring.soft_reset_sys", "u_core.u_ring.sort_run"]
reason = "levels that change seldom and are used only after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config_core.applied_toggle", "u_core.u_config_sys.applied_toggle", "u_core.u_fill_control.apply_toggle", "u_core.u_ring.config_toggle", "u_core.u_ring.snapshot_request", "u_core.u_snapshot_core.snapshot_ack", "u_core.u_snapshot_sys.snapshot_ack"]
reason = "toggles of the held-word handshakes for configuration, apply and status snapshots; the apply toggle also changes when the interfaces open again after a reset with no update pending, and a snapshot acknowledge is held unequal to the request while its domain is in soft reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.config_register"]
to = ["u_core.u_config_core.cfg_next", "u_core.u_config_sys.cfg_next"]
reason = "configuration word held in clk_ring, copied after the synchronized config toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_snapshot_core.held", "u_core.u_snapshot_sys.held"]
to = ["u_core.u_ring.data_shift"]
reason = "status held in its domain, captured only after the synchronized acknowledge returned"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_readout.u_crossing.storage[*].word", "u_core.u_cal_rx.u_fifo.storage[*].word"]
to = ["u_core.u_readout.u_crossing.rd_data", "u_core.u_cal_rx.u_fifo.rd_data"]
reason = "FIFO words read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_reset.u_core_release.sync_stage", "u_core.u_reset.u_ring_release.sync_stage", "u_core.u_reset.u_sys_release.sync_stage"]
reason = "the pad reset asserts at once and is released per domain through its synchronizer"

