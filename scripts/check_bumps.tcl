# ------------------------------------------------------------------------------
# check_bumps.tcl  Supply bumps and their feed points
# ------------------------------------------------------------------------------

# openroad -exit scripts/check_bumps.tcl, with CHECK_DB (database with the
# grid), BUMPS (feed points written by scripts/bumps.tcl), CHECK_SETTINGS
# (flow settings, by default flow/config.mk) and, for a test case, CHECK_EDIT
# (Tcl sourced on the parsed feed points before they are judged) or
# CHECK_GRID_EDIT (Tcl sourced on the database before its straps are read).

set failures 0
proc pass {text} { puts "PASS $text" }
proc fail {text} { incr ::failures; puts "FAIL $text" }
proc judge {ok text} { if {$ok} { pass $text } else { fail $text } }

# Target of the specification, and the layer that carries the bump mesh
set target_pitch 50
set top_layer    M9
set nets         {VDD VSS}

if {![info exists ::env(CHECK_SETTINGS)]} {
    set ::env(CHECK_SETTINGS) [file join [file dirname [info script]] .. flow config.mk]
}
foreach name {CHECK_DB BUMPS CHECK_SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "input $name is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Bump settings
# ------------------------------------------------------------------------------

set settings {}
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(BUMP_[A-Z]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

# The grid is built with the flow settings. A different value in the
# environment would move the feed points away from it.
foreach key {BUMP_PITCH BUMP_OFFSET BUMP_PAD} {
    if {![dict exists $settings $key] || ![string is double -strict [dict get $settings $key]]} {
        fail "setting $key is not a number in $::env(CHECK_SETTINGS)"
        exit 1
    }
    set value [dict get $settings $key]
    if {[info exists ::env($key)] && $::env($key) != $value} {
        fail "environment $key $::env($key) differs from the setting $value"
    }
}
set pitch  [dict get $settings BUMP_PITCH]
set offset [dict get $settings BUMP_OFFSET]
set pad    [dict get $settings BUMP_PAD]
set half   [expr {$pad / 2.0}]
judge [expr {abs($pitch - $target_pitch) < 1e-9}] "setting BUMP_PITCH $pitch um, target $target_pitch um"

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Accepted: comments, the [power] table, and sources.NET arrays of
# ["LAYER", x, y] entries over one or more lines. Anything else fails.
set entry_pattern {^\s*\[\s*"([^"]*)"\s*,\s*([^,\]\s]+)\s*,\s*([^,\]\s]+)\s*\]\s*,?(.*)$}
set number_pattern {^-?[0-9]+(\.[0-9]+)?$}
set points {}
set keys   {}
set table  ""
set open_net ""
set number 0
set handle [open $::env(BUMPS)]
foreach line [split [read $handle] "\n"] {
    incr number
    regsub {\s*#[^"]*$} $line "" text
    set text [string trim $text]
    if {$text eq ""} continue

    if {$open_net eq ""} {
        if {[regexp {^\[([^\]]*)\]$} $text -> table]} {
            if {$table ne "power"} { fail "line $number: table \[$table\] is not expected" }
            continue
        }
        if {$table ne "power" || ![regexp {^sources\.(\w+)\s*=\s*\[(.*)$} $text -> open_net text]} {
            fail "line $number is not parsed: $line"
            continue
        }
        if {$open_net ni $nets} { fail "line $number: net $open_net is not a supply net" }
        if {$open_net in $keys} { fail "line $number: sources.$open_net is given twice" }
        lappend keys $open_net
    }

    set rest [string trim $text]
    while {[regexp $entry_pattern $rest -> layer x y rest]} {
        if {![regexp $number_pattern $x] || ![regexp $number_pattern $y]} {
            fail "line $number has a coordinate that is not a number: $line"
        } else {
            lappend points [list $open_net $layer $x $y $number]
        }
        set rest [string trim $rest]
    }
    if {$rest eq "\]"} {
        set open_net ""
    } elseif {$rest ne ""} {
        fail "line $number is not parsed: $line"
    }
}
close $handle
if {$open_net ne ""} { fail "sources.$open_net is not closed at the end of the file" }
foreach net_name $nets {
    if {$net_name ni $keys} { fail "sources.$net_name is not in [file tail $::env(BUMPS)]" }
}

# ------------------------------------------------------------------------------
# M9 straps
# ------------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set layer [[ord::get_db_tech] findLayer $top_layer]
if {$layer eq "NULL"} {
    fail "layer $top_layer is not in the technology"
    exit 1
}
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

# A test case named by the variable, sourced at the caller's level
proc source_case {variable} {
    if {![info exists ::env($variable)]} return
    if {![file exists $::env($variable)]} {
        fail "test case $::env($variable) is missing"
        exit 1
    }
    puts "INFO test case [file tail $::env($variable)]"
    uplevel #0 [list source $::env($variable)]
}

# A test case of the grid edits the database in memory before the straps
# are read
source_case CHECK_GRID_EDIT

set straps {}
foreach net_name $nets {
    dict set straps $net_name {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "net $net_name is not in the database"
        continue
    }
    set centres {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $top_layer} continue
            dict lappend straps $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$vertical} {
                lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
            } else {
                lappend centres [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
    set centres [lsort -integer -unique $centres]
    set steps {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        lappend steps [um [expr {$high - $low}]]
    }
    # The mesh has a second pair of straps midway between bump columns and
    # rows, so its straps stand at half the bump pitch
    set strap_pitch [expr {$pitch / 2.0}]
    set even [expr {[llength $centres] > 1}]
    foreach step $steps {
        if {abs($step - $strap_pitch) > 1e-3} { set even 0 }
    }
    judge $even "$top_layer $net_name straps: [llength $centres] at pitch [lsort -unique -real $steps] um,\
        half the bump pitch of $pitch um"
}

proc on_strap {net x y} {
    foreach box [dict get $::straps $net] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------------------

# Bumps count from the die corner, VDD where the column and row indices have
# an even sum. A bump whose pad would overhang the die is not placed.
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x [um [$die xMin]]
set die_y [um [$die yMin]]
set columns 0
while {$offset + $columns * $pitch + $half <= [um [$die dx]]} { incr columns }
set rows 0
while {$offset + $rows * $pitch + $half <= [um [$die dy]]} { incr rows }

proc bump_net {column row} { expr {($column + $row) % 2 ? "VSS" : "VDD"} }
proc bump_x {column} { expr {$::die_x + $::offset + $column * $::pitch} }
proc bump_y {row} { expr {$::die_y + $::offset + $row * $::pitch} }

set gaps [list $offset $offset \
    [expr {[um [$die xMax]] - [bump_x [expr {$columns - 1}]]}] \
    [expr {[um [$die yMax]] - [bump_y [expr {$rows - 1}]]}]]
set covered [expr {$columns > 0 && $rows > 0}]
foreach gap $gaps {
    if {$gap > $pitch} { set covered 0 }
}
judge $covered [format "%d x %d bumps, die edges %.1f, %.1f, %.1f and %.1f um from the nearest bumps, at most one pitch" \
    $columns $rows {*}$gaps]

# ------------------------------------------------------------------------------
# Feed points against straps and pads
# ------------------------------------------------------------------------------

source_case CHECK_EDIT

set tally {}
foreach net_name $nets {
    foreach item {points off_layer off_wire off_pad bumps fed} { dict set tally $net_name,$item 0 }
}
set fed    {}
set seen   {}
set shown  0
proc point_fail {text} {
    if {[incr ::shown] <= 20} { fail $text } else { incr ::failures }
}

judge [expr {[llength $points] > 0}] "[llength $points] feed points in [file tail $::env(BUMPS)]"
foreach point $points {
    lassign $point net layer x y number
    if {$net ni $nets} continue
    set where [format "%s point (%.3f, %.3f) of line %d" $net $x $y $number]
    dict incr tally $net,points

    if {$layer ne $top_layer} {
        dict incr tally $net,off_layer
        point_fail "$where is on $layer, not $top_layer"
    }

    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    if {![on_strap $net $px $py] || [on_strap $other $px $py]} {
        dict incr tally $net,off_wire
        point_fail "$where is not on an $top_layer wire of $net alone"
    }

    set column [expr {round(($x - $die_x - $offset) / $pitch)}]
    set row    [expr {round(($y - $die_y - $offset) / $pitch)}]
    if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows ||
        abs($x - [bump_x $column]) > $half || abs($y - [bump_y $row]) > $half} {
        dict incr tally $net,off_pad
        point_fail "$where is outside every bump pad"
        continue
    }
    dict set seen $column,$row $net 1
    if {[bump_net $column $row] ne $net} {
        dict incr tally $net,off_pad
        point_fail "$where is in the pad of the [bump_net $column $row] bump ($column, $row)"
        continue
    }
    dict incr fed $column,$row
}
if {$shown > 20} { puts "FAIL [expr {$shown - 20}] more feed point failures not shown" }

# ------------------------------------------------------------------------------
# Bumps fed, and alternation of their nets
# ------------------------------------------------------------------------------

# A bump's net is read back from the feed points inside its pad, so the
# alternation test holds the written file to the pattern.
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set observed {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [bump_net $column $row]
        set x [bump_x $column]
        set y [bump_y $row]
        lassign $core_box cx0 cy0 cx1 cy1
        set over_core [expr {$x - $half >= $cx0 && $x + $half <= $cx1 && $y - $half >= $cy0 && $y + $half <= $cy1}]
        if {$over_core} {
            dict incr tally $net,bumps
            if {[dict exists $fed $column,$row]} {
                dict incr tally $net,fed
            } else {
                fail [format "%s bump (%d, %d) at (%.1f, %.1f) has no feed point" $net $column $row $x $y]
            }
        }
        if {[dict exists $seen $column,$row]} {
            set found [dict keys [dict get $seen $column,$row]]
            if {[llength $found] > 1} {
                fail "bump ($column, $row) has feed points of both VDD and VSS in its pad"
            } else {
                dict set observed $column,$row [lindex $found 0]
            }
        }
    }
}

set pairs  0
set repeat 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {![dict exists $observed $column,$row]} continue
        foreach neighbour [list [expr {$column + 1}],$row $column,[expr {$row + 1}]] {
            if {![dict exists $observed $neighbour]} continue
            incr pairs
            if {[dict get $observed $column,$row] eq [dict get $observed $neighbour]} {
                incr repeat
                fail "bumps ($column, $row) and ([string map {, {, }} $neighbour]) both carry [dict get $observed $neighbour]"
            }
        }
    }
}
set all_pairs [expr {$columns * ($rows - 1) + $rows * ($columns - 1)}]
judge [expr {$pairs == $all_pairs && $repeat == 0}] \
    "bump nets alternate along $rows rows and $columns columns ($pairs of $all_pairs neighbour pairs judged, $repeat alike)"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set items {bumps fed points off_layer off_wire off_pad}
set summary {}
puts [format "INFO %-4s %6s %6s %7s %9s %9s %8s" net {*}$items]
foreach net_name $nets {
    dict set summary $net_name [lmap item $items {dict get $tally $net_name,$item}]
    puts [format "INFO %-4s %6d %6d %7d %9d %9d %8d" $net_name {*}[dict get $summary $net_name]]
}

foreach net_name $nets {
    lassign [dict get $summary $net_name] bumps bumps_fed net_points off_layer off_wire off_pad
    judge [expr {$net_points > 0 && $off_layer + $off_wire + $off_pad == 0}] \
        "$net_name: $net_points feed points, each on its own $top_layer strap inside a $net_name bump pad"
    judge [expr {$bumps > 0 && $bumps_fed == $bumps}] "$net_name: $bumps_fed of $bumps bumps over the core fed"
}

if {$failures} {
    puts "check_bumps: FAIL ($failures)"
    exit 1
}
puts "check_bumps: PASS"
