include = "signoff/ths_chip_eco3.limits.toml"
design = "build/eco3/design.json"
patience = 4

# Release 1.3: the RTL with the patches of ECO 1, ECO 2 and ECO 3 applied
# (eco/apply.sh --eco3), laid out anew by the flow; the layout judged is the
# ECO stage's fourth pass (variant base_eco4)
[vars]
variant = "base_eco4"

[files]
synth = "build/flow/results/ihp-sg13g2/ths_chip/base/1_2_yosys.v"
odb = "build/flow_backend/results/ihp-sg13g2/ths_chip/$variant/6_final.odb"
gds = "build/flow_backend/results/ihp-sg13g2/ths_chip/$variant/6_final.gds"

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

