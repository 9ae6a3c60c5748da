# ----------------------------------------------------------------------------
# crossings.tcl  Bounds on the paths between tck and core_clk
# ----------------------------------------------------------------------------
# Each bound is one core cycle without a hold check, because the two clocks
# have no fixed phase.
set tck_synchronizers [get_pins {u_sync_mbist_req.meta_q*/D u_sync_stat_req.meta_q*/D}]
set core_to_tck       [get_pins {u_sync_mbist_ack.meta_q*/D u_sync_stat_ack.meta_q*/D u_sync_mbist_status.meta_q*/D u_tap.dr_shift_q*/D u_tap.mbist_pass_q*/D}]

# ============================================================================
# tck to core_clk
# ============================================================================
# The MBIST and counter requests enter two-flop synchronizers.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to $tck_synchronizers
# Hold is left to the synchronizers.
set_false_path -hold -from [get_clocks tck] -to $tck_synchronizers

# The counter index is held while its request is high, and the statistics
# unit reads it only after the synchronized request, wherever it lands.
set_max_delay 1176 -ignore_clock_latency -from [get_cells u_tap.stat_index*] -to [get_clocks core_clk]
# The index is held, so it has no hold check.
set_false_path -hold -from [get_cells u_tap.stat_index*] -to [get_clocks core_clk]

# ============================================================================
# core_clk to tck
# ============================================================================
# Acknowledges and the running and done flags enter two-flop synchronizers.
# The counter snapshot is held while the TAP's shift register captures it,
# which it does only while its request is low. The pass bits are held while the TAP copies them,
# at the first edge at which the synchronized done reads 1; the TAP reports
# done only once that done still reads 1 a tck cycle after the copy.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_tck
# Hold is left to the synchronizers, and the captured data are held.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_tck
