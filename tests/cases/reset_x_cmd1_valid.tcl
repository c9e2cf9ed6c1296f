# ------------------------------------------------------------------------------
# reset_x_cmd1_valid.tcl  phy_cmd1_valid flop without reset
# ------------------------------------------------------------------------------

# The flop nearest to phy_cmd1_valid gets its own QN as D. It then toggles
# from its unknown start value and never takes the reset, so the reset check
# must report phy_cmd1_valid unknown after release.

set block [ord::get_db_block]

# Search back from the port
set level [list [[$block findBTerm phy_cmd1_valid] getNet]]
set seen  {}
set flops {}
while {[llength $level] > 0 && [llength $flops] == 0} {
    set next {}
    foreach net $level {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[lsearch -exact $seen $inst] >= 0} {
                continue
            }
            lappend seen $inst
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
    }
    set level $next
}

if {[llength $flops] != 1} {
    puts "ERROR expected one scan flop behind phy_cmd1_valid, found [llength $flops]"
    exit 1
}

# Feed QN back to D
set flop [lindex $flops 0]
set pin  [$flop findITerm D]
$pin disconnect
$pin connect [[$flop findITerm QN] getNet]
puts "INFO D of [$flop getName] tied to its QN"
