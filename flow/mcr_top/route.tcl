# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, repair and filler
# ----------------------------------------------------------------------------
source flow/settings/mcr_top.tcl
source flow/mcr_top/libraries.tcl
source flow/mcr_top/clock_report.tcl
source flow/mcr_top/timing_setup.tcl
source flow/mcr_top/extract.tcl
set ::clock_tree_built 1
read_timed_design $::env(TOP_BUILD)/cts/$design.odb

set reports $::env(TOP_BUILD)/route/reports
file mkdir $reports

# ============================================================================
# Global route
# ============================================================================
# Without -allow_congestion an overflow stops the stage
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_scene_slack "global route"

# ============================================================================
# Repair on global routes
# ============================================================================
# Hold waits for the ECO's extraction: on global routes the repair found
# 3,209 ends short of its margin and padded them, and the extraction after
# the route still read 14.7 ps of hold missed.
repair_design -slew_margin $slew_margin
repair_timing -setup
source flow/mcr_top/regroup.tcl
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scene_slack "repaired global route"

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
    -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# ============================================================================
# Filler
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement -verbose

# The filler stands after the route, so the router's checker runs again
drt::check_drc -output_file $reports/drc_filled.rpt

# ============================================================================
# Save
# ============================================================================
set stage_dir $::env(TOP_BUILD)/route
write_db  $stage_dir/$design.odb
write_def $stage_dir/$design.def

# ============================================================================
# Reports
# ============================================================================
extract_routed $stage_dir/$design.def $stage_dir/$design.spef
report_timed_design $reports
