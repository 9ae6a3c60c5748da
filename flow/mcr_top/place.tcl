# ----------------------------------------------------------------------------
# place.tcl  Timing-driven placement of the top's own logic
# ----------------------------------------------------------------------------
source flow/settings/mcr_top.tcl
source flow/mcr_top/libraries.tcl
set_thread_count $threads

read_db $::env(TOP_BUILD)/floorplan/$design.odb
foreach lib $lib_files {
    read_liberty $lib
}
read_sdc $::env(TOP_SDC)

source $platform/setRC.tcl
foreach {layer resistance} $supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
set_dont_use $dont_use

# ============================================================================
# Global placement
# ============================================================================
# The netlist stays as it is here, so that the bus gets its planned repeaters
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
source flow/mcr_top/scan_stitch.tcl
source flow/mcr_top/hv_repeaters.tcl

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches meets a buffer first, in the row nearest its
# pin; the clocks are left to the trees. A port in a channel between
# slices, which has no rows, gets its buffer where the channel meets the
# spine: left to the legalizer, the reset's buffer stood 250 um off. The
# header-vector bus's end nets are kept from repair, so each buffer there
# is kept with them.
proc nearest_row_point {x y} {
    set best {}
    set distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set near_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        set d [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best [list $near_x $near_y]
        }
    }
    return $best
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {[expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {$buffered} {
        continue
    }
    set kept [$net isDoNotTouch]
    set kept_cells {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} {
            lappend kept_cells [$iterm getInst]
            [$iterm getInst] setDoNotTouch 0
        }
    }
    $net setDoNotTouch 0
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]] {expr {double($value) / $dbu}}]
    # The buffer's name keeps no bracket of the port's: the sign-off's
    # parasitics reader matched no pin of a cell named port_x[0]123
    regsub -all {[^A-Za-z0-9_]} $name _ plain
    set buffer [[ord::get_db_block] findInst [get_full_name [insert_buffer -net [$net getName] \
        -buffer_cell $port_buffer -location $location -buffer_name port_$plain -net_name port_$plain]]]
    if {$kept} {
        foreach cell [concat $kept_cells [list $buffer]] {
            $cell setDoNotTouch 1
        }
        foreach pin {A Y} {
            [[$buffer findITerm $pin] getNet] setDoNotTouch 1
        }
    }
    incr port_buffers
}
puts "port buffers: $port_buffers"

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_design
repair_timing -setup

# ============================================================================
# Detailed placement
# ============================================================================
source flow/mcr_top/regroup.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Save
# ============================================================================
set stage_dir $::env(TOP_BUILD)/place
file mkdir $stage_dir
write_db  $stage_dir/$design.odb
write_def $stage_dir/$design.def

# ============================================================================
# Reports
# ============================================================================
set cells 0
set taps  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    } elseif {[$master getName] eq $tap_master} {
        incr taps
    } else {
        incr cells
    }
}
puts "cells: $cells, taps: $taps"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

set report $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout cap slew} >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Congestion from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
