# ----------------------------------------------------------------------------
# eco_idcode.tcl  Functional ECO of release 1.1 on the routed top of 1.0
# ----------------------------------------------------------------------------
# The identification code's version goes from 1 to 2: the TAP's capture of
# bit 28 loses the IDCODE term and that of bit 29 gains it. Synthesis of the
# patched RTL changes the next state of exactly these two registers
# (scripts/eco_logic.py diff), and the patch below carries that change into
# the final database of release 1.0:
#
#   bit 28  the AO221 that adds the IDCODE capture term (X, the AND of
#           Capture-DR and the IDCODE instruction) to bit 28 reads a tie-low
#           cell in its place;
#   bit 29  an OR2 joins X to the old next state of bit 29 ahead of its D pin.
#
# A change on metal alone was looked for first and is not possible: no net
# of the 1.0 layout carries either new next state or its complement
# (eco_logic.py find), the layout holds no spare cells, and the cells of the
# two bits' own capture logic, rewired to each other's bit, still lack two
# inversions (the true output of bit 30 and of snapshot_count[29]), which no
# cell of the layout drives. The change therefore adds two cells beside the
# TAP's logic and removes none.
#
# Every start cell is locked while the new cells are legalized, so no start
# cell moves. Only the fill under the new cells goes, and the gaps are
# filled again. The nets whose pins changed lose their wires and are routed
# again incrementally; the other nets keep theirs.
source flow/settings/mcr_top.tcl
source flow/mcr_top/libraries.tcl
source flow/mcr_top/clock_report.tcl
source flow/mcr_top/timing_setup.tcl
source flow/mcr_top/extract.tcl
set ::clock_tree_built 1

set start_db  $::env(ECO_START_DB)
set start_def $::env(ECO_START_DEF)
set stage_dir $::env(ECO_BUILD)
set reports   $stage_dir/reports
file mkdir $reports

read_timed_design $start_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# The patch
# ============================================================================
# Pins that change: instance, pin, net in release 1.0, net after the ECO
set eco_pins {
    {_13733_                            C  _06908_  eco_idcode_zero}
    {u_tap.dr_shift_q[29]$_DFFE_PN0P_   D  _06975_  eco_idcode_d29}
}
# New cells: name, master, pin connections, the cell it stands beside
set eco_cells {
    {eco_idcode_tielo  TIELOx1_ASAP7_75t_R  {L eco_idcode_zero}                  _13733_}
    {eco_idcode_or     OR2x2_ASAP7_75t_R    {A _06975_ B _06908_ Y eco_idcode_d29} u_tap.dr_shift_q[29]$_DFFE_PN0P_}
}
# Paths read before and after: through the changed pins
set eco_endpoints {u_tap.dr_shift_q[28]$_DFFE_PN0P_/D u_tap.dr_shift_q[29]$_DFFE_PN0P_/D}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

proc find_or_create_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# The start must be release 1.0 as the patch was drawn on it
foreach entry $eco_pins {
    lassign $entry inst_name pin old_net new_net
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_net} {
        error "eco: $inst_name/$pin is not on $old_net in the start database"
    }
}
foreach entry $eco_cells {
    if {[$block findInst [lindex $entry 0]] ne "NULL"} {
        error "eco: [lindex $entry 0] already stands in the start database"
    }
}
set start_cells [llength [$block getInsts]]

# ============================================================================
# Paths before
# ============================================================================
proc report_eco_paths {label file} {
    set channel [open $file w]
    close $channel
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {![string match jtag_* $name] && ![string match func_* $name]} {
            continue
        }
        foreach delay {max min} {
            set channel [open $file a]
            puts $channel "\n==== scene $name, [dict get {max setup min hold} $delay]\n"
            close $channel
            report_checks -path_delay $delay -scenes $name -to [get_pins $::eco_endpoints] \
                -group_path_count 4 -endpoint_path_count 2 -fields {slew cap fanout} \
                -digits 1 >> $file
        }
    }
    foreach pin $::eco_endpoints {
        puts [format "eco %s: %-40s setup %8.1f ps  hold %8.1f ps" $label $pin \
            [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
    }
}

extract_routed $start_def $stage_dir/before.spef
report_scene_slack "release 1.0"
report_eco_paths "before" $reports/paths_before.rpt

# ============================================================================
# Edit
# ============================================================================
global_route -start_incremental

set touched_nets {}
foreach entry $eco_pins {
    lassign $entry inst_name pin old_net new_net
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_or_create_net $new_net]
    lappend touched_nets $old_net $new_net
}

# Each new cell takes the place of the fill cell nearest to the cell it
# joins that is wide enough for it, in that fill cell's row and orientation
set fill_removed {}
foreach entry $eco_cells {
    lassign $entry name master_name connections beside
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set anchor [[find_inst $beside] getBBox]
    set ax [expr {([$anchor xMin] + [$anchor xMax]) / 2}]
    set ay [expr {([$anchor yMin] + [$anchor yMax]) / 2}]
    set best {}
    set best_distance -1
    foreach other [$block getInsts] {
        set other_master [$other getMaster]
        if {[$other_master getName] ni $fill_cells || [$other_master getWidth] < [$master getWidth]} {
            continue
        }
        set bbox [$other getBBox]
        set distance [expr {abs(([$bbox xMin] + [$bbox xMax]) / 2 - $ax) + abs(([$bbox yMin] + [$bbox yMax]) / 2 - $ay)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no fill cell wide enough for $name"
    }
    lassign [$best getLocation] x y
    set orient [$best getOrient]
    lappend fill_removed "[$best getName] ([[$best getMaster] getName])"
    odb::dbInst_destroy $best

    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [find_or_create_net $net_name]
        lappend touched_nets $net_name
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: fill cells taken out for the new cells: [join $fill_removed {, }]"

# Every start cell is locked, so only the new cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact -index 0 $eco_cells $name] >= 0} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
source flow/mcr_top/regroup.tcl
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach entry $eco_cells {
    set inst [find_inst [lindex $entry 0]]
    lassign [$inst getLocation] x y
    lassign [[find_inst [lindex $entry 3]] getLocation] ax ay
    puts [format "eco: %s (%s) at %.3f %.3f um, %.3f um from %s" [lindex $entry 0] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {(abs($x - $ax) + abs($y - $ay)) / double($dbu)}] [lindex $entry 3]]
}
check_placement -verbose
global_connect

# Only the nets whose pins changed lose their wires
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: nets routed again: [llength $touched_nets] ([join $touched_nets {, }])"
global_route -end_incremental

# ============================================================================
# Route and fill
# ============================================================================
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top \
    -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/drc_filled.rpt

set added [expr {[llength [$block getInsts]] - $start_cells}]
puts "eco: cells in the start database $start_cells, after the ECO [llength [$block getInsts]] ($added, fill included)"

# ============================================================================
# Save
# ============================================================================
write_db      $stage_dir/$design.odb
write_def     $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# ============================================================================
# Paths after
# ============================================================================
extract_routed $stage_dir/$design.def $stage_dir/$design.spef
report_eco_paths "after" $reports/paths_after.rpt
report_timed_design $reports
