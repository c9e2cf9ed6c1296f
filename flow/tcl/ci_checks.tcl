# ------------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and grid checks after global placement
# ------------------------------------------------------------------------------

# Run through ORFS's run target, with CHECK_DB and CHECK_SDC set. Any finding
# ends the session with an error.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set mode [file rootname [file tail $::env(CHECK_SDC)]]
set logs [file dirname $::env(CHECK_DB)]
set findings 0

proc count_lines {file pattern} {
    set handle [open $file]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp $pattern $line]} {
            puts "ci_checks: $line"
            incr count
        }
    }
    close $handle
    return $count
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A warning while reading the SDC, such as a name that matches nothing,
# counts as an error here.
set sdc_log $logs/ci_sdc_$mode.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(CHECK_SDC)
sta::redirect_file_end
incr findings [count_lines $sdc_log {\[(WARNING|ERROR) }]

set setup_log $logs/ci_setup_$mode.log
check_setup -verbose > $setup_log

# OpenSTA passes no edge through an ICG whose ENA or SE is held at 1, so
# registers behind one read as unconstrained: every gate in shift, where SE
# is 1, and the MBIST gates in mbist, where their enable is. sign-off times
# them. In those modes each such endpoint must be shown to sit behind a
# clock gate, and any other counts.
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

# The instance behind a net, through buffers and inverters
proc source_of {net} {
    set inst ""
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $inst
}

proc gated {inst} {
    if {$inst eq "" || [$inst findITerm CLK] eq "NULL"} { return 0 }
    set gate [source_of [[$inst findITerm CLK] getNet]]
    expr {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]}
}

# An endpoint counts when its own register or the register that drives it
# is clocked through a gate
proc behind_clock_gate {pin_name} {
    set block [ord::get_db_block]
    if {[string first / $pin_name] < 0} {
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL"} { return 0 }
        return [gated [source_of [$bterm getNet]]]
    }
    # STA prints bus bits plain, where the database name escapes them
    set name [file dirname $pin_name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
    if {$inst eq "NULL"} { return 0 }
    if {[gated $inst]} { return 1 }
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL"} { return 0 }
    return [gated [source_of [$iterm getNet]]]
}

set handle [open $setup_log]
set section ""
set gated 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        set section [expr {[string match *unconstrained* $text] ? "endpoints" : "other"}]
        if {$section eq "other"} {
            puts "ci_checks: $line"
            incr findings
        }
    } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> pin]} {
        if {$mode in {shift mbist} && [behind_clock_gate $pin]} {
            incr gated
        } else {
            puts "ci_checks: unconstrained endpoint $pin"
            incr findings
        }
    }
}
close $handle
if {$gated} {
    puts "ci_checks: $gated endpoints behind clock gates held open left to sign-off"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set die   [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "ci_checks: macro $name is [$inst getPlacementStatus], not fixed"
        incr findings
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "ci_checks: macro $name lies outside the die"
        incr findings
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        puts "ci_checks: macro $name is off the manufacturing grid"
        incr findings
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            puts "ci_checks: macro $name overlaps [$other getName]"
            incr findings
        }
    }
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Cells are not legal yet, so only fixed instances (macros and taps) are
# held to the grid. The platform gives M8 and M9 no resistance, which stops
# the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "ci_checks: $net grid: $message"
        incr findings
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$findings} {
    puts "ci_checks: $mode, $findings findings"
    exit 1
}
puts "ci_checks: $mode clean"
