# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ------------------------------------------------------------------------------

# Runs after global placement without pins. Scan flops of clk form
# SCAN_CHAINS_CLK chains in vertical strips, and those of clk_reg one more
# chain, each running up the west half of its strip and down the east half,
# so that both ends lie near the south edge with the test pins.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# Walk from a clock pin back through clock gates, buffers and inverters to
# the clock port.
proc ::clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A flop whose D comes from a port or from a flop of the other clock,
# through buffers and inverters at most, is a synchronizer's first stage.
proc ::first_stage {inst domain domains} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        if {[dict exists $domains [$source getName]]} {
            return [expr {[dict get $domains [$source getName]] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set domains {}
set flops {clk {} clk_reg {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk clk_reg}} {
        utl::error FLW 921 "scan_stitch: [$inst getName] is clocked from '$port', not clk or clk_reg"
    }
    dict set domains [$inst getName] $port
    dict lappend flops $port $inst
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc ::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a strip and down the east half
proc ::loop_order {insts} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [::centre $a] 0] - [lindex [::centre $b] 0]}
    }}} $insts]
    set half [expr {[llength $sorted] / 2}]
    set by_y {apply {{a b} { expr {[lindex [::centre $a] 1] - [lindex [::centre $b] 1]} }}}
    set west [lsort -command $by_y [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -decreasing -command $by_y [lrange $sorted $half end]]
    return [concat $west $east]
}

# Strips of equal count, west to east
proc ::strips {insts count} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [::centre $a] 0] - [lindex [::centre $b] 0]}
    }}} $insts]
    set total [llength $sorted]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last  [expr {($i + 1) * $total / $count - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

# No chain may end on a synchronizer's first stage: the last flop that is
# not one moves to the end.
proc ::chain_end {chain domain domains} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![::first_stage [lindex $chain $i] $domain $domains]} {
            set last [lindex $chain $i]
            return [concat [lreplace $chain $i $i] [list $last]]
        }
    }
    utl::error FLW 922 "scan_stitch: every flop of a $domain chain is a synchronizer's first stage"
}

set chains {}
foreach strip [strips [dict get $flops clk] $::env(SCAN_CHAINS_CLK)] {
    lappend chains [list clk [chain_end [loop_order $strip] clk $domains]]
}
lappend chains [list clk_reg [chain_end [loop_order [dict get $flops clk_reg]] clk_reg $domains]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc ::output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# A net left without loads goes, with its tie or buffer driver, and so on
# upstream
proc ::remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} return
        set upstream "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set upstream [[$driver findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                return
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set index 0
foreach entry $chains {
    lassign $entry domain chain
    set scan_in  [$block findBTerm "test_si\[$index\]"]
    set scan_out [$block findBTerm "test_so\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 923 "scan_stitch: no test_si\[$index\] or test_so\[$index\] port"
    }
    set net [$scan_in getNet]

    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst]
    }

    # The port was tied low until now, through a buffer in most netlists
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dangling $tie_net

    utl::info FLW 924 "scan_stitch: chain $index on $domain, [llength $chain] flops"
    incr index
}
