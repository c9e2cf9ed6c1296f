# ------------------------------------------------------------------------------
# cts_pre.tcl  Clock gates, macro pins and wire model before the tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The wrappers instantiate the LVT gate of the smallest drive. Each gate
# drives a subtree of 60 to 300 flops, so it becomes the SLVT gate of
# drive 2, the tree's own flavour.
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    incr gates
}
utl::info FLW 931 "cts_pre: $gates clock gates set to [$gate_master getName]"

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Left on the clock net, the SRAMs get a tree of their own whose arrival is
# not balanced with the flops that launch into them. Their pins come off the
# net here and join the nearest register leaf once the tree is built
# (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 932 "cts_pre: macro [$inst getName] has no connected clk pin"
    }
    set net [$pin getNet]
    if {[$net getName] ne "clk"} {
        utl::error FLW 933 "cts_pre: macro [$inst getName] is clocked from [$net getName], not clk"
    }
    lappend ::macro_clock_pins [$inst getName]
    $pin disconnect
}
utl::info FLW 934 "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off clk"

# ------------------------------------------------------------------------------
# Clock wire model
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M4 to M7 (19 ohm/um on M5).
set_wire_rc -clock -layer M5
