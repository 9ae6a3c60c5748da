# ----------------------------------------------------------------------------
# extract.tcl  Extraction of the routed top, read back into the session
# ----------------------------------------------------------------------------
# extract_routed DEF SPEF: extracts the routed DEF in OpenROAD (rcx.tcl) and
# reads the SPEF into this session. The DEF must be the session's current
# database, written just before.
proc extract_routed {def spef} {
    set openroad openroad
    if {[info exists ::env(OPENROAD)] && $::env(OPENROAD) ne ""} {
        set openroad $::env(OPENROAD)
    }
    set log [file rootname $spef].rcx.log
    set ::env(RCX_LEFS)     $::lef_files
    set ::env(RCX_DEF)      $def
    set ::env(RCX_SPEF)     $spef
    set ::env(RCX_RULES)    $::platform/rcx_patterns.rules
    set ::env(RCX_PLATFORM) $::platform
    file delete -force $spef
    if {[catch {exec $openroad -exit -no_init -threads $::threads flow/mcr_top/rcx.tcl > $log 2>@1} message]} {
        error "extraction of $def failed ($message), see $log"
    }
    if {![file exists $spef]} {
        error "extraction of $def wrote no SPEF, see $log"
    }
    read_spef $spef
}
