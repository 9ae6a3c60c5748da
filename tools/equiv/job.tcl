# ----------------------------------------------------------------------------
# job.tcl  Writes an eqcheck job folder from its template
# ----------------------------------------------------------------------------
# tclsh tools/equiv/job.tcl TOP RUN_DIR REFERENCE NETLIST STAGES [scan] [-lib FILE ..]
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the job lives in the real folder and its inputs one level below.
# -lib adds the views of blocks that the reference has as library cells.

lassign $argv top run_dir reference netlist stages
set scan ""
set views {}
set words [lrange $argv 5 end]
while {[llength $words]} {
    set words [lassign $words word]
    if {$word eq "scan"} {
        set scan scan
    } elseif {$word eq "-lib" && [llength $words]} {
        set words [lassign $words view]
        lappend views [file normalize $view]
    } else {
        set stages ""
        break
    }
}
if {$stages eq ""} {
    puts stderr "usage: tclsh tools/equiv/job.tcl TOP RUN_DIR REFERENCE NETLIST STAGES \[scan\] \[-lib FILE ..\]"
    exit 2
}
foreach input [list $reference $reference.boxes $netlist $stages {*}$views] {
    if {![file exists $input]} {
        puts stderr "job.tcl: missing input $input"
        exit 1
    }
}

set run_dir [file normalize $run_dir]
file delete -force $run_dir
file mkdir $run_dir/in
file copy $reference.boxes $run_dir/in/reference.v.boxes
file copy $stages $run_dir/in/stages

# Reference and netlist
# Layout drives the scan outputs, which the RTL ties low, so with scan they
# come off the port list of both designs and become plain wires.
set extra ""
if {$scan eq "scan"} {
    set extra "constants: {scan_en: 0}"
}
foreach {source copy} [list $reference reference.v $netlist netlist.v] {
    set channel [open $source]
    set text [read $channel]
    close $channel
    # At the top the slices' scan inputs come from the top's scan segments,
    # where the RTL joins them to the top's scan_in ports. A slice reads them
    # only while scan_en is high, so the netlist's copy takes the RTL's
    # connection and the slices' pins compare equal with scan_en held low.
    if {$scan eq "scan" && $top eq "mcr_top" && $copy eq "netlist.v"} {
        for {set slice 0} {$slice < 8} {incr slice} {
            set high [expr {8 * $slice + 7}]
            set low  [expr {8 * $slice}]
            set pattern "(mcr_slice\\s+u_slice$slice\\s*\\(\[^;\]*?\\.scan_in\\()\\{\[^\}\]*\\}(\\))"
            if {![regsub $pattern $text "\\1scan_in\[$high:$low\]\\2" text]} {
                puts stderr "job.tcl: no scan_in connection of u_slice$slice in $source"
                exit 1
            }
        }
    }
    if {$scan eq "scan"} {
        if {![regsub {,\s*scan_out\M} $text "" text]} {
            puts stderr "job.tcl: $source has no scan_out port"
            exit 1
        }
        if {[regexp {\mwire(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text]} {
            regsub {\n\s*output(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text "" text
        } else {
            regsub {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text
        }
    }
    set channel [open $run_dir/in/$copy w]
    puts -nonewline $channel $text
    close $channel
}

# Libraries
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libraries $nldm/$macro.lib
}
lappend libraries {*}$views

# Clocks
set clocks [dict get {mcr_slice core_clk mcr_top {core_clk tck}} $top]
if {[llength $clocks] > 1} {
    append extra "\ncontrol_rule: off"
}

# Job
set channel [open [file join [file dirname [info script]] job.yaml.in]]
set job [read $channel]
close $channel
set extra [string trim $extra]
set job [string map [list \
    @TOP@      $top \
    @LIBERTY@  [join [lmap library $libraries { string cat ' $library ' }] ", "] \
    @CLOCKS@   [join $clocks ", "] \
    "@EXTRA@\n" [expr {$extra eq "" ? "" : "$extra\n"}]] $job]
set channel [open $run_dir/job.yaml w]
puts -nonewline $channel $job
close $channel
