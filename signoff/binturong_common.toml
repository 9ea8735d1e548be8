# settings that both speed grades share
[files]
odb = "$work/results/ihp-sg13g2/binturong/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/binturong/$variant/binturong_chip.gds"

# pad cells' timing views, by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binturong_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# scan ports, timed in shift mode only
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["ring_out", "scan_out*"]
load_ff = 10000

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or edge"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frame_control.bist_active", "u_core.u_frame_control.u_line_error_event.toggle", "u_core.u_frame_control.refuse", "u_core.u_frame_control.u_short_shot_event.toggle", "u_core.u_frame_control.snapshot_ack_toggle", "u_core.u_pixel_fifo.rd_gray", "u_core.u_pixel_fifo.wr_gray", "u_core.u_reg_ring.bist_toggle", "u_core.u_reg_ring.cfg_busy", "u_core.u_reg_ring.line_error_seen", "u_core.u_reg_ring.overrun_seen", "u_core.u_reg_ring.short_shot_seen", "u_core.u_reg_ring.snapshot_toggle", "u_core.u_ts_capture.discarding", "u_core.u_ts_capture.dropped_gray", "u_core.u_ts_capture.dropped[15]", "u_core.u_ts_capture.u_overrun_event.toggle"]
reason = "toggles, their acknowledge levels, levels and Gray codes through two-flop synchronizers; the Gray code's top bit equals the count's, and synthesis keeps it as dropped[15]"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_ring.core_hold", "u_core.u_reg_ring.sensor_hold"]
reason = "the reset pad and the ring's hold bits reach only the reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_frame_control.slots_hold", "u_core.u_frame_control.pixels_hold"]
to = ["u_core.u_reg_ring.slots", "u_core.u_reg_ring.pixels"]
reason = "counter snapshot held in the core, captured by the ring after the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.bist_fail", "u_core.u_mbist.bist_done"]
to = ["u_core.u_reg_ring.fail", "u_core.u_reg_ring.done"]
reason = "BIST result held in the core, captured by the ring when the synchronized busy level falls"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.bist_inject"]
to = ["u_core.u_mbist.inject"]
reason = "INJECT is static in the ring while the core takes a BIST start from the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_fifo.g_entry[*].word"]
to = ["u_core.u_frame_control.entry"]
reason = "FIFO words written in the sensor domain, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.ring_window", "u_core.u_reg_ring.ring_threshold", "u_core.u_reg_ring.ring_shots"]
to = ["u_core.u_frame_control.cfg_window", "u_core.u_frame_control.cfg_threshold", "u_core.u_frame_control.cfg_shots"]
reason = "settings held in the ring, copied by the core only while the synchronized cfg_busy level is low"

# output pads into the board
[[timing.macro_pin]]
name = ["u_pad_depth_*/pad", "u_pad_ring_out/pad", "u_pad_scan_out*/pad"]
reason = "each output pad drives the 10 pF board load of the interface specification (taken for the ring and scan outputs as well), above the pads' Liberty max_capacitance of 2.1 to 6.5 pF but inside their delay tables"
