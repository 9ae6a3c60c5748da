# ----------------------------------------------------------------------------
# design_files.tcl  RTL file list of a level, from its design description
# ----------------------------------------------------------------------------
# SYNTH_DESIGN in the environment names another description of the level,
# such as that of a patched copy of its RTL for a functional ECO.
proc design_files {level} {
    set description_file designs/$level.json
    if {[info exists ::env(SYNTH_DESIGN)] && $::env(SYNTH_DESIGN) ne ""} {
        set description_file $::env(SYNTH_DESIGN)
    }
    set channel [open $description_file]
    set description [read $channel]
    close $channel
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> listed]} {
        error "$description_file lists no RTL files"
    }
    lmap quoted [regexp -all -inline {"[^"]+"} $listed] { string trim $quoted {"} }
}

if {[info exists argv0] && [file tail $argv0] eq "design_files.tcl"} {
    puts [join [design_files [lindex $argv 0]] " "]
}
