# ----------------------------------------------------------------------------
# eco_clocks.tcl  Leaf pads and the slices' clock on extracted wires
# ----------------------------------------------------------------------------
# The slices' registers are drawn to the top's mean register arrival, both
# corners taken together, by delay cells ahead of the root, which move the
# top's registers later, or ahead of the trunk, which move the slices later.
# Returns the count that the gaps ask for.
proc slice_clock_cells {gaps label} {
    set cells [expr {int(round([mean $gaps] / $::trunk_delay_step))}]
    puts [format "slice clock %s: slices' registers %s ps from the mean at %s, %+d delay cells" $label \
        [join [lmap value $gaps {format %+.1f $value}] " and "] [join $::scene_corners " and "] $cells]
    return $cells
}

# The root and the trunk's first repeaters are kept from repair: the delay
# cells ahead of them are let in by hand
proc add_slice_clock_cells {cells prefix} {
    set block [ord::get_db_block]
    set root  [$block findInst clock_root]
    set trunk_inputs {}
    foreach iterm [[[[$block findInst clock_entry] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match trunk_* [[$iterm getInst] getName]]} {
            lappend trunk_inputs $iterm
        }
    }
    set kept [get_cells [concat clock_root [lmap iterm $trunk_inputs {[$iterm getInst] getName}]]]
    unset_dont_touch $kept
    for {set cell 0} {$cell < abs($cells)} {incr cell} {
        if {$cells > 0} {
            delay_before [list [$root findITerm A]] ${prefix}_root_delay_$cell
        } else {
            delay_before $trunk_inputs ${prefix}_trunk_delay_$cell
        }
    }
    set_dont_touch $kept
}

# ============================================================================
# Register tree on extracted wires
# ============================================================================
# Routing moved the register tree's arrivals apart at the slow corner
# (spread from 53 to 76 ps), so early leaves get delay cells once more. The
# slices' gap is then read with the pads in place, and again after each
# round of delay cells. A delay cell ahead of the trunk drives the trunk's
# long first wires and moved the slices 37 ps at SS and 19 ps at FF on the
# top of commit cd8f641, three times the step that the tree stage reads
# ahead of the root, so the count is never taken on trust.
set pad_reference [mean [lmap entry [register_arrivals func_SS] {lindex $entry 1}]]
balance_leaves eco_clock_pad
for {set round 0} {$round < 3} {incr round} {
    set gaps  [lmap corner $scene_corners {slice_gap $corner}]
    set cells [slice_clock_cells $gaps "after the pads, round $round"]
    if {$cells == 0} {
        break
    }
    add_slice_clock_cells $cells eco$round
}

# The repairs that follow read the clock on global routes: with the new
# cells' nets left out of the extracted parasitics, hold repair on the top
# of commit ffd4fb7 chased its own buffers to 7,563 of them
legalize_edits
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
