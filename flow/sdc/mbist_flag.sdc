# ------------------------------------------------------------------------------
# mbist_flag.sdc  Output pin of the MBIST active register
# ------------------------------------------------------------------------------

# The register is `active` in u_mbist. It is found among the registers by
# name, so a netlist that lacks it stops here instead of matching nothing.
# Synthesis maps it to a QN-only flop with an inverted D, so QN carries the
# register's own value.
set mbist_active {}
foreach register [all_registers -cells] {
    if {[regexp {^u_mbist[./]active(\$|_reg|$)} [get_full_name $register]]} {
        lappend mbist_active {*}[get_pins -of_objects $register -filter "direction == output"]
    }
}
if {[llength $mbist_active] != 1} {
    error "mbist_flag.sdc: expected one output pin of u_mbist active, found [llength $mbist_active]"
}
