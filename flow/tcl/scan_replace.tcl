# ------------------------------------------------------------------------------
# scan_replace.tcl  Plain flops swapped for scan flops
# ------------------------------------------------------------------------------

# The flow's scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of
# the same drive and flavour here. Both have only QN, so polarity holds.
# SI takes the flop's own D until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable [[$block findBTerm test_se] getNet]
if {$enable eq "NULL"} {
    utl::error FLW 911 "scan_replace: test_se drives no net"
}

set replaced 0
set kept     {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue

    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded || ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
        if {![string match SDFH* $master]} { lappend kept "$name ($master)" }
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 912 "scan_replace: no SDFHx${drive}_ASAP7_75t_$flavour for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SI] connect [dict get $nets D]
    [$scan findITerm SE] connect $enable
    incr replaced
}

utl::info FLW 913 "scan_replace: $replaced flops replaced, [llength $kept] sequential cells kept"
foreach entry $kept {
    utl::info FLW 914 "scan_replace: kept $entry"
}
