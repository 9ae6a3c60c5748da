# ----------------------------------------------------------------------------
# mcr_top.common.toml  Sign-off settings that every layout of the top shares
# ----------------------------------------------------------------------------
# Included by mcr_top.toml (release 1.0) and by the configurations of the
# functional ECOs made on its routed database (mcr_top-idcode.toml).

# ============================================================================
# Hardened slice and memories
# ============================================================================
[[macro]]
name = "mcr_slice"
lef  = "build/mcr_slice/views/mcr_slice.lef"
gds  = "build/mcr_slice/final/mcr_slice.gds"
lib  = { slow = "build/mcr_slice/views/mcr_slice_ss.lib", typical = "build/mcr_slice/views/mcr_slice_tt.lib", fast = "build/mcr_slice/views/mcr_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mcr_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mcr_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mcr_top/mbist.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/mcr_top/jtag.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================
# Scan pins outside shift: the tester holds them steady, so they get a
# nominal outside delay and keep their hold checks.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "capture", "mbist", "jtag"]
input_ns   = [0.0, 0.010]
output_ns  = [0.0, 0.010]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name      = "test_mode"
modes     = ["func", "capture", "mbist", "jtag"]
input_ns  = [0.0, 0.010]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clock and asynchronous resets: driver only, their paths are bounded by
# set_max_delay.
[[timing.port]]
name   = "core_*"
modes  = ["func", "shift", "capture", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "tck"
modes  = ["func", "shift", "capture", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "trst_n"
modes  = ["func", "shift", "capture", "mbist", "jtag"]
driver = "BUFx2_ASAP7_75t_R"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "mcr_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; the slices' scan inputs then come from the top's segments, and in functional mode only the slices' scan muxes, held off by scan_en, read them"

[[allow]]
what   = "latch"
names  = ["scan_lockup_top_*"]
reason = "lockup latches at the end of each scan chain segment, where a chain crosses between the top's and a slice's clock trees"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_slice0.core_rst_n", "u_slice1.core_rst_n", "u_slice2.core_rst_n", "u_slice3.core_rst_n",
          "u_slice4.core_rst_n", "u_slice5.core_rst_n", "u_slice6.core_rst_n", "u_slice7.core_rst_n"]
reason = "each slice synchronizes core_rst_n on both edges with its own two-flop synchronizer, which the slice's own crossings check judges"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func", "mbist", "jtag"]
reason = "outside reset, synchronized on both edges by two-flop synchronizers in the top and in each slice"

[[crossing]]
scheme = "static"
from   = ["core_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the pin reaches each synchronizer's last flop directly, and the tester holds it steady around every capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.running", "u_mbist.start_ack", "u_stats.snapshot_ack", "u_tap.mbist_req", "u_tap.stat_req"]
reason = "requests and acknowledges of the TAP's memory-test and statistics handshakes, and the memory test's status, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail_q"]
to     = ["u_tap.mbist_pass_q"]
reason = "the TAP copies the pass bits at the first tck edge at which done reads 1 through its synchronizer, when they have stood still since before done rose, and reports done only once the synchronized done still reads 1 three edges later, which samples done a full tck cycle after the copy; a core reset that clears the pass bits before then leaves done at 0"

[[crossing]]
scheme = "qualified"
from   = ["u_stats.snapshot_count"]
to     = ["u_tap.dr_shift_q"]
reason = "the snapshot takes no reset and is written only in the two core_clk cycles after the synchronized request is taken, also when the core leaves a reset with that request still high, so every write ends a few core_clk cycles after the TAP drops its request; the TAP captures it only while its request is low, from the next tck edge on"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.stat_index"]
to     = ["u_stats.select_q"]
reason = "the TAP holds the counter index while its request is high and changes it only with a new request, a tck cycle or more after the last one fell, and the statistics unit takes it only while that request reads high through its synchronizer"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP's test reset clears its flops asynchronously, as the boundary-scan standard allows, and is released with tck held; the bench's tap_reset run checks the TAP after each release"
