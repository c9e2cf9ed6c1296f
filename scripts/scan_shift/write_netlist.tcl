# ------------------------------------------------------------------------------
# write_netlist.tcl  Gate-level netlist for the scan shift bench
# ------------------------------------------------------------------------------

# SCAN_DB is read, SCAN_EDIT (optional) changes the design in memory, and
# the netlist goes to SCAN_NETLIST. The database file is never written.

read_db $::env(SCAN_DB)

# Flop at a position of a chain, counted from 1 at test_si, for the edits.
# Buffers and inverters on chain nets are passed through.
proc chain_flop {chain position} {
    set net [[[ord::get_db_block] findBTerm "test_si\[$chain\]"] getNet]
    for {set step 1} {$step <= $position} {incr step} {
        set queue [list $net]
        set flop ""
        while {$flop eq "" && [llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set flop $inst
                } elseif {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$flop eq ""} { error "chain $chain ends before position $position" }
        set net [[$flop findITerm QN] getNet]
    }
    return $flop
}

if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    puts "INFO edit $::env(SCAN_EDIT) applied in memory"
    source $::env(SCAN_EDIT)
}

# Physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
