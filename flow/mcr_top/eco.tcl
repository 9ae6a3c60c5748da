# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed top
# ----------------------------------------------------------------------------
source flow/settings/mcr_top.tcl
source flow/mcr_top/libraries.tcl
source flow/mcr_top/clock_report.tcl
source flow/mcr_top/timing_setup.tcl
source flow/mcr_top/extract.tcl
set ::clock_tree_built 1
read_timed_design $::env(TOP_BUILD)/route/$design.odb
file mkdir $::env(TOP_BUILD)/eco
extract_routed $::env(TOP_BUILD)/route/$design.def $::env(TOP_BUILD)/eco/before.spef

set reports $::env(TOP_BUILD)/eco/reports
file mkdir $reports
report_scene_slack "before the ECO"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Legalization moves only new and resized cells: the rest are locked
# around it, so their wires stay
proc legalize_edits {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name]
                && [dict get $::masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source flow/mcr_top/regroup.tcl
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $locked] cells held"
}

# Pins whose hold stands under the guard get buffers ahead of them, up to
# two, each step timed again: the scan inputs of the top's flops and the
# data inputs of the header-vector stages
proc guarded_pins {} {
    set pins {}
    set groups [lmap {pattern centre} $::hv_stages {string trim $pattern *}]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/SI]
        }
        set group [$inst getGroup]
        set data  [$inst findITerm D]
        if {$group ne "NULL" && [$group getName] in $groups && $data ne "NULL" && [$data getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/D]
        }
    }
    return $pins
}

# The first header-vector stage's data inputs come straight from input
# ports, whose budget the sign-off times from the reference register's
# clock without reconvergence credit. On the top of commit a0172f9 it read
# hold 18.6 ps under this flow's figure on them (-13.5 ps at FF), so they
# take a guard of their own.
proc pin_guard {pin guard port_guard} {
    if {[string match "[lindex $::hv_stages 0]/D" [get_full_name $pin]]} {
        return $port_guard
    }
    return $guard
}

proc guard_pins {guard port_guard cell} {
    set pins  [guarded_pins]
    set added 0
    for {set step 0} {$step < 2} {incr step} {
        set low {}
        foreach pin $pins {
            if {[get_property $pin slack_min] < [pin_guard $pin $guard $port_guard]} {
                lappend low $pin
            }
        }
        foreach pin $low {
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_guard -net_name hold_guard
        }
        incr added [llength $low]
        puts "pins under [format %.1f $guard] ps of hold ([format %.1f $port_guard] ps from ports), step $step: [llength $low] of [llength $pins]"
        if {[llength $low] == 0} {
            break
        }
    }
    return $added
}

# Register data inputs outside the guarded set, and the slices' data
# inputs, whose hold on the detailed routes stands under the margin, where
# setup has the floor in hand at every scene. The statistics unit's counter
# inputs stood 2 ps over zero after the repair on global routes (top of
# commit 7ace308), and the detailed routes of their clock trunk took that
# and more; a slice input from a bus port read -0.5 ps at FF on the
# detailed routes of the next top. The slices' inputs take a margin of
# their own, since flat timing reads them worse than the slice's view.
proc routed_data_pins {margin block_margin setup_floor} {
    set guarded {}
    foreach pin [guarded_pins] {
        dict set guarded [get_full_name $pin] 1
    }
    set pins {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set limit $block_margin
            set iterms {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                        && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend iterms $iterm
                }
            }
        } elseif {[$master isSequential]} {
            set limit $margin
            set iterms [list [$inst findITerm D]]
        } else {
            continue
        }
        foreach iterm $iterms {
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || [dict exists $guarded [get_full_name $pin]]} {
                continue
            }
            set hold [get_property $pin slack_min]
            if {$hold eq "INF" || $hold >= $limit} {
                continue
            }
            if {[[$iterm getNet] isDoNotTouch] || [get_property $pin slack_max] <= $setup_floor} {
                puts "left under the routed margin: [get_full_name $pin], hold [format %.1f $hold] ps"
                continue
            }
            lappend pins $pin
        }
    }
    return $pins
}

# The sign-off of this ECO's first result (run 16) read five scan inputs
# under 5 ps of hold at FF (worst -6.1 ps), each fed straight by a
# statistics flop behind a clock gate; this flow's extraction read them 20
# to 26 ps better, over the guard above. Each gets one more scan buffer.
set signoff_hold_pins {
    {u_cfg_decoder.data_q[151]$_DFF_P_/SI}
    {u_cfg_decoder.data_q[176]$_DFF_P_/SI}
    {u_cfg_decoder.data_q[211]$_DFF_P_/SI}
    {u_hv_stage1.out_data[27]$_DFF_P_/SI}
    {u_stats.add_high_q[24]$_DFF_P_/SI}
}

# The same sign-off read slews up to 346 ps against the 320 ps limit on
# three pins of the test-mode net: the last slew repair keeps 35% in hand.
set eco_slew_margin 35

# The test pins stand under case analysis in every timed mode, so their
# nets switch in none and this flow reads no slew on them, while the
# sign-off's slew check reads them all the same: 3 pins of the test-mode net
# over the limit in run 16 and in its repeat. The body runs with those pins
# free, and each mode's own case analysis is read back from its constraints.
proc with_held_pins_free {body} {
    set held {}
    foreach mode $::timing_modes {
        set sdc [open [file dirname $::env(TOP_SDC)]/$mode.sdc]
        foreach line [split [read $sdc] \n] {
            if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
                lappend held $mode $value $port
            }
        }
        close $sdc
    }
    if {[llength $held] == 0} {
        error "no case analysis on ports read from the modes' constraints"
    }
    foreach {mode value port} $held {
        set_mode $mode
        unset_case_analysis [get_ports $port]
    }
    uplevel 1 $body
    foreach {mode value port} $held {
        set_mode $mode
        set_case_analysis $value [get_ports $port]
    }
    set_mode [lindex $::timing_modes 0]
    puts "held pins let go and held again: [expr {[llength $held] / 3}] in [llength $::timing_modes] modes"
}

# Routed nets are not cut for length by the slew repair, which can only
# size their driver: on the rebuilt top a BUFx10 still drove 304 um of M5 to
# one load, which this flow read at 245 ps and the sign-off at 346 ps (run
# 18). A signal net whose slew still stands over this share of the limit
# gets a repeater midway between its driver and its farthest load. The
# header-vector repeaters are kept as placed, so their nets are left to the
# slew limit itself: one read 202 ps on the top of commit 33140c5.
set split_slew 0.55

proc split_slow_wires {share cell} {
    set limit [expr {$share * 320.0}]
    set split 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set driver {}
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set driver {}
                    break
                }
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0 || [[$driver getInst] isBlock]
                || [[$driver getInst] isDoNotTouch]} {
            continue
        }
        set worst 0
        set far   {}
        set reach -1
        lassign [[$driver getInst] getLocation] dx dy
        foreach load $loads {
            set pin  [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [[$load getInst] getLocation] lx ly
            set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
            if {$distance > $reach} {
                set reach $distance
                set far   [list $lx $ly]
            }
        }
        if {$worst <= $limit || $far eq ""} {
            continue
        }
        lassign $far lx ly
        set dbu [$::block getDbUnitsPerMicron]
        set location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]]
        if {[catch {insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
                        -buffer_name split_wire -net_name split_wire} message]} {
            error "no repeater on [$net getName] ([format %.0f $worst] ps): $message"
        }
        incr split
    }
    puts "nets over [format %.0f $limit] ps of slew given a midway repeater: $split"
}

# A repeater that the slew repair puts midway can be legalized far from the
# middle where the spine is full, and its net then reads over the slew limit
# on the detailed routes: split_wire83426 stood 70 um away on the test-mode
# net, whose far load read 398 ps at SS in the sign-off of run 29. Each load
# pin over this share of the limit on the detailed routes, read with the held
# pins free, gets a repeater of its own midway from its net's driver.
set routed_slew_share 0.85

proc routed_slow_pins {share} {
    set limit [expr {$share * 320.0}]
    set dbu   [$::block getDbUnitsPerMicron]
    set slow  {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set driver {}
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set driver {}
                    break
                }
                lappend loads $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set box [$driver getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach load $loads {
            set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew <= $limit} {
                continue
            }
            set box [$load getBBox]
            set lx [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set ly [expr {([$box yMin] + [$box yMax]) / 2.0}]
            lappend slow [list $pin [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}] $slew]
        }
    }
    puts "load pins over [format %.0f $limit] ps of slew on detailed routes, held pins free: [llength $slow]"
    foreach entry $slow {
        lassign $entry pin x y slew
        puts "  [get_full_name $pin] [format %.1f $slew] ps, repeater at [format %.1f $x] [format %.1f $y]"
    }
    return $slow
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

source flow/mcr_top/eco_clocks.tcl

# ============================================================================
# Edits
# ============================================================================
repair_design -slew_margin $slew_margin
repair_timing -setup
release_bus_inputs
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations \
    {*}[dict get $tool_options hold_repair]
guard_pins $hold_guard $port_hold_guard $scan_buffer_cell
foreach pin $signoff_hold_pins {
    insert_buffer -buffer_cell $scan_buffer_cell -load_pins [get_pins $pin] \
        -buffer_name signoff_hold -net_name signoff_hold
}
with_held_pins_free {
    repair_design -slew_margin $eco_slew_margin
    split_slow_wires $split_slew $hv_repeater_cell
}
legalize_edits
check_placement -verbose
global_route -end_incremental

# ============================================================================
# Reroute and filler
# ============================================================================
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
    -output_drc $reports/drc.rpt -verbose 1

# ============================================================================
# Routed hold
# ============================================================================
# Hold read on the detailed routes can stand a few ps under that on the
# global routes: the top of commit 9e6aafa left four header-vector stage
# inputs at -0.9 ps here and -1.2 ps in the sign-off, at FF. Each guarded
# pin under the routed guard gets one more buffer, and the stage routes
# again, moving only the new cells. The slices' clock is only reported
# here: a delay cell would move the hold of every port into or out of the
# slices after their repair.
write_def $reports/routed.def
extract_routed $reports/routed.def $reports/routed.spef
set low {}
foreach pin [guarded_pins] {
    if {[get_property $pin slack_min] < [pin_guard $pin $routed_hold_guard $routed_port_hold_guard]} {
        lappend low $pin
    }
}
puts "pins under [format %.1f $routed_hold_guard] ps of hold ([format %.1f $routed_port_hold_guard] ps from ports) on detailed routes: [llength $low]"
set data_low [routed_data_pins $routed_data_hold_margin $routed_slice_hold_margin $routed_data_setup_floor]
puts "other register data inputs under [format %.1f $routed_data_hold_margin] ps and slice data inputs under [format %.1f $routed_slice_hold_margin] ps of hold on detailed routes: [llength $data_low]"
lappend low {*}$data_low
with_held_pins_free {
    set slow [routed_slow_pins $routed_slew_share]
}
slice_clock_cells [lmap corner $scene_corners {slice_gap $corner}] "on detailed routes"
if {[llength $low] > 0 || [llength $slow] > 0} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    foreach pin $low {
        insert_buffer -buffer_cell $scan_buffer_cell -load_pins $pin \
            -buffer_name routed_hold -net_name routed_hold
    }
    foreach entry $slow {
        lassign $entry pin x y
        insert_buffer -buffer_cell $hv_repeater_cell -load_pins $pin -location [list $x $y] \
            -buffer_name routed_slew -net_name routed_slew
    }
    legalize_edits
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
        -output_drc $reports/drc_routed_hold.rpt -verbose 1
}

check_antennas -report_file $reports/antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

# The filler stands after the route, so the router's checker runs again
drt::check_drc -output_file $reports/drc_filled.rpt

# ============================================================================
# Save
# ============================================================================
set stage_dir $::env(TOP_BUILD)/eco
write_db  $stage_dir/$design.odb
write_def $stage_dir/$design.def

# ============================================================================
# Reports
# ============================================================================
extract_routed $stage_dir/$design.def $stage_dir/$design.spef
report_timed_design $reports
with_held_pins_free {
    routed_slow_pins 1.0
}
