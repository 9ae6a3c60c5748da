# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flops in place of the top's core flops
# ----------------------------------------------------------------------------
# Only flops of the scan clock join the chains, so the TAP's side of the
# crossings keeps its plain flops. The kit's scan flop has two pins more than
# the plain flop and swapMaster refuses it, so each flop is rebuilt under its
# own name on the same nets, with SE on scan_en. SI stays open for the chain
# stitching after placement.
set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_net  [[$block findBTerm scan_en] getNet]
set swapped   0
set kept      {}

foreach register [get_cells [all_registers -clock $scan_clock -cells]] {
    set name [get_full_name $register]
    set inst [$block findInst $name]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }

    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "no scan flop for [[$inst getMaster] getName]"
    }
    # The new flop takes the database's own name, with its brackets escaped
    # as read from the netlist; the timer's name has them bare, which the
    # sign-off's parasitics reader did not match to the flop's pins
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_net
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan swap: $swapped flops swapped, $plain plain flops left, [llength $kept] of them kept by name"
