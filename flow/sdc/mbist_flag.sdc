# ------------------------------------------------------------------------------
# mbist_flag.sdc  Output pin of the MBIST active register
# ------------------------------------------------------------------------------

# The register is `active` in u_mbist. It is found among the registers by
# name, so a netlist that lacks it stops here instead of matching nothing.
# A QN-only flop stores the register's value and drives its complement, so
# on QN the case values are inverted.
set mbist_active {}
foreach register [all_registers -cells] {
    if {[regexp {^u_mbist[./]active(\$|_reg|$)} [get_full_name $register]]} {
        lappend mbist_active {*}[get_pins -of_objects $register -filter "direction == output"]
    }
}
if {[llength $mbist_active] != 1} {
    error "mbist_flag.sdc: expected one output pin of u_mbist active, found [llength $mbist_active]"
}

set inverted  [expr {[get_property [lindex $mbist_active 0] lib_pin_name] eq "QN"}]
set mbist_on  [expr {$inverted ? 0 : 1}]
