# ------------------------------------------------------------------------------
# check_chains.tcl  Scan chain structure of a stitched database
# ------------------------------------------------------------------------------

# openroad -no_splash -exit scripts/check_chains.tcl, with CHECK_DB set to the
# database. CHECK_EDIT may name a Tcl file that changes the loaded design in
# memory before the check, to show that the check rejects a bad chain. The
# database file is never written.

set failures 0
proc fail {text} { incr ::failures; puts "FAIL $text" }

set chain_count  17
set chain_clocks [concat [lrepeat 16 clk] clk_reg]
set balance      0.02
set listed_max   20

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    fail "database: CHECK_DB is not set or not readable"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Net helpers
# ------------------------------------------------------------------------------

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

proc master_of {inst} { [$inst getMaster] getName }

# Repair and clock tree synthesis may put buffers, inverters and clock gates
# on any of these nets, so every walk passes through them.
set repeater {^(BUF|INV|CKINV|HB)}

# Clock pin back to the clock port
set clock_cache {}
proc clock_port {net} {
    set path {}
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[dict exists $::clock_cache $name]} {
            set port [dict get $::clock_cache $name]
            break
        }
        lappend path $name
        set port [input_port $net]
        if {$port ne ""} break
        set source [driver $net]
        if {$source eq ""} break
        set inst [$source getInst]
        set master [master_of $inst]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp $::repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    foreach name $path { dict set ::clock_cache $name $port }
    return $port
}

# Source of a data pin through repeaters: a port name, a sequential instance
# or nothing
proc data_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} { return [list port $port] }
        set source [driver $net]
        if {$source eq ""} { return {} }
        set inst [$source getInst]
        if {[dict exists $::domain [$inst getName]]} { return [list flop $inst] }
        if {![regexp $::repeater [master_of $inst]]} { return {} }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Loads reached from a net through repeaters: SI pins of scan flops and
# scan output ports, each with the number of inverters on its way
proc scan_loads {net} {
    set found {}
    set queue [list $net 0]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {test_so\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [master_of $inst]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[regexp $::repeater $master]} {
                set inverting [regexp {^(INV|CKINV)} $master]
                lappend queue [[$inst findITerm Y] getNet] [expr {$parity ^ $inverting}]
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Test edit
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    if {![file readable $::env(CHECK_EDIT)]} {
        fail "edit: $::env(CHECK_EDIT) is not readable"
        exit 1
    }
    puts "INFO edit $::env(CHECK_EDIT) applied in memory"
    source $::env(CHECK_EDIT)
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set port_faults 0
foreach name [concat clk clk_reg test_se] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        fail "port $name is missing or unconnected"
        incr port_faults
    }
}
set scan_inputs  0
set scan_outputs 0
foreach bterm [$block getBTerms] {
    if {[string match {test_si\[*\]} [$bterm getName]]} { incr scan_inputs }
    if {[string match {test_so\[*\]} [$bterm getName]]} { incr scan_outputs }
}
if {$scan_inputs != $chain_count || $scan_outputs != $chain_count} {
    fail "ports: $scan_inputs test_si and $scan_outputs test_so bits, planned $chain_count each"
    incr port_faults
}
for {set k 0} {$k < $chain_count} {incr k} {
    foreach {name direction} [list "test_si\[$k\]" INPUT "test_so\[$k\]" OUTPUT] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} {
            fail "port $name is missing, unconnected or not an [string tolower $direction]"
            incr port_faults
        }
    }
}
if {$port_faults} {
    puts "check_chains: $failures failures"
    exit 1
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

set domain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    set pin [$inst findITerm CLK]
    set port [expr {$pin eq "NULL" ? "" : [clock_port [$pin getNet]]}]
    dict set domain [$inst getName] $port
    if {[string match SDFH* $master]} { lappend scan_flops $inst }
}

set unclocked {}
foreach inst $scan_flops {
    if {[dict get $domain [$inst getName]] ni {clk clk_reg}} { lappend unclocked $inst }
}
foreach inst [lrange $unclocked 0 [expr {$listed_max - 1}]] {
    fail "flop [$inst getName] is clocked from '[dict get $domain [$inst getName]]', not clk or clk_reg"
}
if {[llength $unclocked] > $listed_max} {
    fail "[llength $unclocked] scan flops in all are clocked from neither clock"
}

# Synchronizer first stages, which no chain may end on
set first_stages {}
foreach inst $scan_flops {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        dict set first_stages [$inst getName] "port $source"
    } elseif {$kind eq "flop" && [dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]} {
        dict set first_stages [$inst getName] "[$source getName] on [dict get $domain [$source getName]]"
    }
}
puts "INFO [dict size $first_stages] scan flops are synchronizer first stages"

# Scan enable of every scan flop, from test_se without inversion
set enable_faults {}
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    set parity 0
    set port ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} break
        set source [driver $net]
        if {$source eq ""} break
        set buffer [$source getInst]
        if {![regexp $repeater [master_of $buffer]]} break
        set parity [expr {$parity ^ [regexp {^(INV|CKINV)} [master_of $buffer]]}]
        set net [[$buffer findITerm A] getNet]
    }
    if {$port ne "test_se" || $parity} { lappend enable_faults $inst }
}
foreach inst [lrange $enable_faults 0 [expr {$listed_max - 1}]] {
    fail "flop [$inst getName] takes its scan enable from elsewhere than test_se"
}
if {[llength $enable_faults] > $listed_max} {
    fail "[llength $enable_faults] scan flops in all have no scan enable from test_se"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chain_of {}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set clock   [lindex $chain_clocks $k]
    set net     [[$block findBTerm "test_si\[$k\]"] getNet]
    set members {}
    set inversions 0
    set complete 0

    while 1 {
        set loads [scan_loads $net]
        set flops {}
        set ports {}
        foreach load $loads {
            lassign $load kind item parity
            if {$kind eq "flop"} { lappend flops [list $item $parity] } else { lappend ports [list $item $parity] }
        }
        set from [expr {[llength $members] ? "[[lindex $members end] getName]" : "test_si\[$k\]"}]

        if {[llength $flops] == 0} {
            set ends [lsearch -all -inline -exact -index 0 $ports "test_so\[$k\]"]
            if {[llength $ends] == 1} {
                incr inversions [lindex $ends 0 1]
                set complete 1
            } elseif {[llength $ports]} {
                fail "chain $k: $from drives [join [lmap p $ports {lindex $p 0}] {, }], not test_so\[$k\]"
            } else {
                fail "chain $k: $from reaches no SI pin and no test_so\[$k\]"
            }
            break
        }
        if {[llength $flops] > 1 || [llength $ports]} {
            set names [concat [lmap f $flops {[lindex $f 0] getName}] [lmap p $ports {lindex $p 0}]]
            fail "chain $k forks after $from into [join $names {, }]"
            break
        }

        lassign [lindex $flops 0] inst parity
        set name [$inst getName]
        if {[dict exists $chain_of $name]} {
            fail "chain $k: flop $name is already on chain [dict get $chain_of $name]"
            break
        }
        dict set chain_of $name $k
        lappend members $inst
        incr inversions [expr {$parity + 1}]
        set net [[$inst findITerm QN] getNet]
    }

    # Clock of every member
    set strays 0
    foreach inst $members {
        set port [dict get $domain [$inst getName]]
        if {$port ne $clock} {
            if {$strays < $listed_max} {
                fail "chain $k on $clock holds flop [$inst getName] clocked from '$port'"
            }
            incr strays
        }
    }
    if {$strays > $listed_max} {
        fail "chain $k on $clock holds $strays flops of another clock"
    }

    # A chain that ends on a synchronizer's first stage shifts out through an
    # asynchronous capture, so its last flop must not be one.
    set first "-"
    set last  "-"
    if {[llength $members]} {
        set first [[lindex $members 0] getName]
        set last  [[lindex $members end] getName]
        if {[dict exists $first_stages $last]} {
            fail "chain $k ends on $last, a synchronizer's first stage fed from [dict get $first_stages $last]"
        }
    } else {
        fail "chain $k holds no flop"
    }

    if {!$complete} {
        fail "chain $k is broken after [llength $members] flops"
    }
    puts [format "chain %2d  clock %-7s  length %5d  inversions %5d  first %s  last %s" \
        $k $clock [llength $members] $inversions $first $last]
    if {$clock eq "clk"} { lappend lengths [llength $members] }
}

# ------------------------------------------------------------------------------
# Coverage and balance
# ------------------------------------------------------------------------------

set missing {}
foreach inst $scan_flops {
    if {![dict exists $chain_of [$inst getName]]} { lappend missing $inst }
}
foreach inst [lrange $missing 0 [expr {$listed_max - 1}]] {
    fail "flop [$inst getName] is on no chain"
}
if {[llength $missing] > $listed_max} {
    fail "[llength $missing] scan flops in all are on no chain"
}
puts "INFO [dict size $chain_of] of [llength $scan_flops] scan flops on a chain"

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0 || ($longest - $shortest) > $balance * $shortest} {
    fail [format "balance: clk chains %d to %d flops, more than %.0f%% apart" $shortest $longest [expr {100 * $balance}]]
} else {
    puts [format "INFO clk chains %d to %d flops, %.2f%% apart" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_chains: $failures failures"
    exit 1
}
puts "PASS check_chains: $chain_count chains, [dict size $chain_of] scan flops"
