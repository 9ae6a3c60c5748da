# ----------------------------------------------------------------------------
# scan_stitch.tcl  Top scan segments ahead of the slices' chains
# ----------------------------------------------------------------------------
# Chip chain 8s + c runs from scan_in[8s + c] through a segment of the top's
# own scan flops and its lockup latch into chain c of slice s, whose end
# drives scan_out[8s + c] as synthesis left it.
set db    [ord::get_db]
set block [ord::get_db_block]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Flops and slice pins
# ============================================================================
# The header-vector stages' outputs are kept from repair once their
# repeaters stand, so in a strip that also holds other flops these come
# last, next to each other, and no long wire hangs on their outputs.
set bus_groups [lmap {pattern centre} $hv_stages {string trim $pattern *}]

# A header-vector flop's output is kept from repair with its span, so the
# next flop's scan input hangs behind a buffer of its own, where hold repair
# can add delay. Without it, shift hold between neighbours in the bus
# columns missed by 25 ps at the typical corner.
set scan_buffers 0
proc scan_buffer {net flop} {
    set name  scan_buffer_$::scan_buffers
    set inst  [odb::dbInst_create $::block [$::db findMaster $::scan_buffer_cell] $name]
    set out   [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
    incr ::scan_buffers
    return $out
}

set flops {}
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        regexp {([0-9]+)$} [$inst getName] -> index
        dict set slices $index $inst
    } elseif {[string match SDFH* [$master getName]]} {
        lassign [$inst getLocation] x y
        set group [$inst getGroup]
        set last  [expr {$group ne "NULL" && [$group getName] in $bus_groups}]
        lappend flops [list $inst $x $y $last]
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Chains in the order of their slice pins along the die, a north and a south
# pin of equal x side by side
set chains {}
dict for {slice inst} $slices {
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
        set pin [$inst findITerm "scan_in\[$chain\]"]
        lassign [pin_centre $pin] x y
        lappend chains [list [expr {$slice_chains * $slice + $chain}] $pin $x [$inst getOrient]]
    }
}
set chains [lsort -integer -index 2 [lsort -integer -index 0 $chains]]

# ============================================================================
# Segments
# ============================================================================
# The flops are cut by x into one strip a chain, of equal count, and strips
# go to chains in the same order, so each segment lies between its port's
# edge and its slice pin. Within a strip the segment climbs towards a north
# slice or descends towards a south one, header-vector flops last.
set by_x        [lsort -integer -index 1 $flops]
set flop_count  [llength $flops]
set chain_count [llength $chains]
set lengths     {}

set rank 0
foreach entry $chains {
    lassign $entry chip pin pin_x orient
    set first [expr {$rank * $flop_count / $chain_count}]
    set last  [expr {($rank + 1) * $flop_count / $chain_count - 1}]
    set sense [expr {$orient eq "R0" ? "increasing" : "decreasing"}]
    incr rank
    set order {}
    foreach flop [lsort -integer -index 3 [lsort -integer -$sense -index 2 [lrange $by_x $first $last]]] {
        lappend order [lindex $flop 0]
    }

    # The segment's last flop feeds the lockup latch, which must not follow
    # a synchronizer's first stage
    if {[matches_any [[lindex $order end] getName] $scan_no_tail]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chip\]"] getNet]
    set old_net  [$pin getNet]
    if {$old_net ne $previous} {
        error "scan_in\[$chip\] does not reach its slice pin"
    }
    $pin disconnect
    set after_bus 0
    foreach inst $order {
        [$inst findITerm SE] connect $scan_enable
        if {$after_bus} {
            set previous [scan_buffer $previous $inst]
        }
        [$inst findITerm SI] connect $previous
        set out [$inst findITerm QN]
        if {[$out getNet] eq "NULL"} {
            $out connect [odb::dbNet_create $block "[$inst getName]_QN"]
        }
        set previous [$out getNet]
        set after_bus [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] in $bus_groups}]
    }

    # Lockup latch, open while the clock is low, beside the segment's last
    # flop. The slice's first flop then samples a value held for half a
    # cycle past the top's edge, which covers the skew between the trees.
    set tail  [lindex $order end]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_top_$chip"]
    [$latch findITerm D]   connect $previous
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    set into_slice [odb::dbNet_create $block "scan_into_slice_$chip"]
    [$latch findITerm Q] connect $into_slice
    $pin connect $into_slice
    $latch setLocation {*}[$tail getLocation]
    $latch setPlacementStatus PLACED

    lappend lengths [llength $order]
    puts [format "scan segment %2d: %3d flops and lockup into %s, %s to %s" $chip [llength $order] \
        [[$pin getInst] getName]/[[$pin getMTerm] getName] [[lindex $order 0] getName] [$tail getName]]
}
puts [format "scan stitch: %d top flops on %d segments of %d to %d, %d buffers after bus flops" \
    $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_buffers]
