# ----------------------------------------------------------------------------
# bumps.tcl  Bump grid over the die, VDD and VSS interleaved
# ----------------------------------------------------------------------------
# Bumps stand at the bump pitch. The bump in column i and row j carries
# $bump_first_net where i + j is even and the other rail elsewhere.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die          [$block getDieArea]
set die_width    [expr {double([$die dx]) / $dbu}]
set die_height   [expr {double([$die dy]) / $dbu}]

# Each slice's current enters the grid on its centre line and spreads on M8
# to the nearest columns. The columns take the phase that brings the
# farthest centre line nearest to a column, the middle of the shortest arc
# of the pitch that holds every centre line. Centred on the die, the outer
# slices' lines stood 20.4 um from a column.
set phases {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        set box [$inst getBBox]
        lappend phases [expr {fmod(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $bump_pitch)}]
    }
}
set phases [lsort -real -unique $phases]
set widest -1.0
foreach low $phases high [concat [lrange $phases 1 end] [expr {[lindex $phases 0] + $bump_pitch}]] {
    if {$high - $low > $widest} {
        set widest [expr {$high - $low}]
        set column_phase [expr {fmod($high + ($bump_pitch - $widest) / 2, $bump_pitch)}]
    }
}
set bump_columns {}
for {set x $column_phase} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    if {$x - $bump_pad / 2 >= 0} {
        lappend bump_columns $x
    }
}

set bump_rows {}
set count [expr {int(round($die_height / $bump_pitch))}]
for {set j 0} {$j < $count} {incr j} {
    lappend bump_rows [expr {($die_height - ($count - 1) * $bump_pitch) / 2 + $j * $bump_pitch}]
}
