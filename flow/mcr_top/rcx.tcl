# ----------------------------------------------------------------------------
# rcx.tcl  Parasitic extraction of the routed top in OpenROAD
# ----------------------------------------------------------------------------
# Reads the routed DEF with the kit's and the slice's LEFs (RCX_LEFS), gives
# the via layers the kit's resistances and writes the SPEF (RCX_SPEF) with
# the kit's extraction rules (RCX_RULES). The layout stages read it back.
#
# The layout tool's own extraction read the routed top 12 ps better on hold
# at FF than this one (the statistics unit's paths on the top of commit
# 7ace308: +5.6 ps against -6.4 ps, the same layout timed on either SPEF),
# mostly on the long clock trunk nets over the slices.
foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# The kit's via resistances, from its RC settings (kilo-ohms there)
set tech [ord::get_db_tech]
set channel [open $::env(RCX_PLATFORM)/setRC.tcl]
set vias 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
        set layer [$tech findLayer $via]
        if {$layer eq "NULL"} {
            error "no via layer $via in the technology"
        }
        $layer setResistance [expr {1e3 * $kohms}]
        incr vias
    }
}
close $channel
if {$vias == 0} {
    error "no via resistance read from the kit's RC settings"
}
puts "via layers given the kit's resistance: $vias"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
