# ----------------------------------------------------------------------------
# eco_clocks.tcl  Leaf pads and the slices' clock on extracted wires
# ----------------------------------------------------------------------------
# ============================================================================
# Register tree on extracted wires
# ============================================================================
# Routing moved the register tree's arrivals apart at the slow corner
# (spread from 53 to 76 ps), so early leaves get delay cells once more
lassign [slice_port_hold] into out_of
set pad_reference [mean [lmap entry [register_arrivals func_SS] {lindex $entry 1}]]
set shift [balance_leaves eco_clock_pad]

# ============================================================================
# Slices' clock
# ============================================================================
# The worst hold of the ports into the slices and that of the ports out of
# them are drawn level by delay cells ahead of the root, which move the
# top's registers later, or ahead of the trunk, which move the slices
# later. The leaf cells above move the top's mean later too, which the
# ports follow: hold into the slices gains as much, and hold out of them
# loses it.
set into   [expr {$into + [dict get $shift FF]}]
set out_of [expr {$out_of - [dict get $shift FF]}]
set cells [expr {int(round(($out_of - $into) / 2.0 / $slice_delay_step))}]
puts [format "slice clock: hold %.1f ps into the slices, %.1f ps out of them, %+d delay cells" $into $out_of $cells]
set root [$block findInst clock_root]
set trunk_inputs {}
foreach iterm [[[[$block findInst clock_entry] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match root_delay* [[$iterm getInst] getName]]
            && [$iterm getInst] ne $root} {
        lappend trunk_inputs $iterm
    }
}

set trunk_cells [lsort -unique [lmap iterm $trunk_inputs {[$iterm getInst] getName}]]

# The count is checked on global routes once the cells stand, and topped
# up while it is off by a cell or more
set round 0
while {1} {
    # The root and the trunk's first repeaters are kept from repair: the
    # delay cells ahead of them are let in by hand
    set kept [get_cells [concat clock_root $trunk_cells]]
    unset_dont_touch $kept
    for {set cell 0} {$cell < abs($cells)} {incr cell} {
        if {$cells > 0} {
            delay_before [list [$root findITerm A]] eco_root_delay_${round}_$cell
        } else {
            delay_before $trunk_inputs eco_trunk_delay_${round}_$cell
        }
    }
    set_dont_touch $kept
    legalize_edits
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [slice_port_hold] into out_of
    set cells [expr {int(round(($out_of - $into) / 2.0 / $slice_delay_step))}]
    puts [format "slice clock: hold %.1f ps into the slices, %.1f ps out of them on global routes, %+d delay cells" \
        $into $out_of $cells]
    global_route -start_incremental
    incr round
    if {$cells == 0 || $round >= 3} {
        break
    }
}
