# ----------------------------------------------------------------------------
# flat_checks.tcl  Runs flat timing or clock sessions, one corner each
# ----------------------------------------------------------------------------
# tclsh scripts/flat_checks.tcl timing|clock
lassign $argv check
set build   $::env(CHECK_BUILD)
# The top's layout folder: release 1.0's, or that of a functional ECO
set top_dir $build/mcr_top
if {[info exists ::env(CHECK_TOP)] && $::env(CHECK_TOP) ne ""} {
    set top_dir $::env(CHECK_TOP)
}
set out     $::env(CHECK_OUT)
set tool    $::env(PNR)
set threads $::env(THREADS)
set corners {SS FF}
file mkdir $out

switch -- $check {
    timing {
        set script scripts/flat_timing.tcl
        set modes  {func shift capture mbist jtag}
        set items  {parasitics setup hold}
    }
    clock {
        set script scripts/clock_report.tcl
        set modes  {func}
        set items  {parasitics unclocked clock}
    }
    default {
        puts "usage: tclsh scripts/flat_checks.tcl timing|clock"
        exit 2
    }
}

set failures 0
proc result {item passed detail} {
    puts [format "%s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc note {text} {
    puts "NOTE  $text"
}

# ============================================================================
# Inputs
# ============================================================================
# Every session reads copies made at the start, so that a stage saved again
# during the run cannot mix two layouts. A source that changes while it is
# copied fails the run.
proc snapshot {sources body} {
    set before [lmap file $sources {file mtime $file}]
    uplevel 1 $body
    if {[lmap file $sources {file mtime $file}] ne $before} {
        error "[join $sources {, }] changed while being read, so run again"
    }
}

# The newest saved stage of the top (final, eco or route). The final stage
# writes no parasitics, so it takes those of the ECO stage that it was
# saved from.
proc pick_top {} {
    global build top_dir
    if {[info exists ::env(FLAT_TOP_NETLIST)] && [info exists ::env(FLAT_TOP_SPEF)]} {
        note "top: $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF), as given"
        return [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) {}]
    }
    set saved {}
    foreach stage {final eco route} {
        set db $top_dir/$stage/mcr_top.odb
        if {[file exists $db]} {
            lappend saved [list $stage [file mtime $db]]
        }
    }
    if {[llength $saved] == 0} {
        error "the top has no routed stage under $top_dir"
    }
    set stage [lindex [lsort -integer -decreasing -index 1 $saved] 0 0]
    set dir   $top_dir/$stage
    set db    $dir/mcr_top.odb

    set spef $dir/mcr_top.spef
    if {$stage eq "final" && ![file exists $spef]} {
        set spef $top_dir/eco/mcr_top.spef
        if {[file exists $spef] && [file mtime $spef] > [file mtime $db]} {
            error "$spef is newer than the final database, so it may not be its source"
        }
    } elseif {[file exists $spef] && [file mtime $spef] < [file mtime $db]} {
        error "$spef is older than the $stage database"
    }
    if {![file exists $spef]} {
        error "no extracted parasitics of the top's $stage stage ($spef)"
    }

    if {$stage eq "final" && [file exists $dir/mcr_top.v]} {
        note "top: $dir/mcr_top.v with $spef"
        return [list $dir/mcr_top.v $spef {}]
    }
    note "the top has no final stage newer than $stage: netlist written from $db"
    note "top: $db with $spef"
    return [list {} $spef $db]
}

if {[catch {pick_top} picked]} {
    result inputs 0 $picked
    exit 1
}
lassign $picked top_netlist top_spef top_db

set slice_netlist $build/mcr_slice/final/mcr_slice.v
if {[info exists ::env(FLAT_SLICE_NETLIST)]} {
    set slice_netlist $::env(FLAT_SLICE_NETLIST)
}
set slice_spef $build/mcr_slice/final/mcr_slice.spef
if {[info exists ::env(FLAT_SLICE_SPEF)]} {
    set slice_spef $::env(FLAT_SLICE_SPEF)
}
note "slice: $slice_netlist with $slice_spef"
set top_file [expr {$top_db ne "" ? $top_db : $top_netlist}]
if {[file exists $slice_netlist] && [file exists $top_file] && [file mtime $slice_netlist] > [file mtime $top_file]} {
    note "the slice's netlist is newer than the top's layout, which may rest on an older slice view"
}

set copies [file join $out inputs]
file mkdir $copies
set sources [lsearch -all -inline -not -exact [list $top_netlist $top_spef $top_db $slice_netlist $slice_spef] {}]
set status [catch {
    foreach file $sources {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    snapshot $sources {
        if {$top_db ne ""} {
            set ::env(STAGE_DB) $top_db
            set ::env(STAGE_NETLIST) $copies/mcr_top.v
            exec {*}$tool -exit -log $copies/netlist.log scripts/stage_netlist.tcl > /dev/null 2>@1
        } else {
            file copy -force $top_netlist $copies/mcr_top.v
        }
        file copy -force $top_spef $copies/mcr_top.spef
        file copy -force $slice_netlist $copies/mcr_slice.v
        file copy -force $slice_spef $copies/mcr_slice.spef
    }
} message]
if {$status} {
    result inputs 0 $message
    exit 1
}

# ============================================================================
# Sessions
# ============================================================================
set ::env(FLAT_TOP_NETLIST)   $copies/mcr_top.v
set ::env(FLAT_TOP_SPEF)      $copies/mcr_top.spef
set ::env(FLAT_SLICE_NETLIST) $copies/mcr_slice.v
set ::env(FLAT_SLICE_SPEF)    $copies/mcr_slice.spef
set ::env(FLAT_REPORTS)       $out/reports

foreach mode $modes {
    foreach corner $corners {
        set ::env(FLAT_MODE)   $mode
        set ::env(FLAT_CORNER) $corner
        set log $out/${mode}_$corner.log
        set start [clock seconds]
        set status [catch {exec {*}$tool -exit -threads $threads -log $log $script > /dev/null 2>@1}]

        set channel [open $log]
        set lines [split [read $channel] \n]
        close $channel
        set seen {}
        foreach line $lines {
            if {[regexp {^(PASS|FAIL)  (\S+)} $line -> verdict item]} {
                puts $line
                lappend seen [lindex [split $item /] 0]
                if {$verdict eq "FAIL"} {
                    incr failures
                }
            }
        }
        set missing {}
        foreach item $items {
            if {$item ni $seen} {
                lappend missing $item
            }
        }
        if {$status || [llength $missing]} {
            set error [lsearch -inline -regexp $lines {^Error}]
            result session/$mode/$corner 0 "exit status $status, no result for $missing; $error (log $log)"
        } else {
            note "$mode $corner session took [expr {[clock seconds] - $start}] s"
        }
    }
}

if {$failures} {
    puts "flat $check: $failures failed"
    exit 1
}
puts "flat $check: all passed"
