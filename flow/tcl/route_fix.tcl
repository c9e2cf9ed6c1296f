# ------------------------------------------------------------------------------
# route_fix.tcl  Router patches that touch a supply shape, routed again
# ------------------------------------------------------------------------------

# On run r10 the detailed router left one M4 patch rectangle of a signal
# net sharing a 1 nm edge with the M4 landing of a VSS via stack. It
# reported no violation, and the sign-off router check reported a short.
# After each detailed route the flow lists such patches
# (scripts/route_fix/patch_touches.py), removes the wires of their nets,
# puts a routing obstruction over each supply shape that they met, widened
# by the layer's spacing, and lets the router route those nets again. The
# obstructions are then removed.

# Writes every supply net's wire and via box as "layer xmin ymin xmax ymax
# net" in database units to $dir/special_boxes.txt, and the database as
# DEF to $dir/routed.def.

proc route_fix_dump {dir} {
    set block [ord::get_db_block]
    file mkdir $dir
    set stream [open $dir/special_boxes.txt w]
    puts $stream "units [$block getDbUnitsPerMicron]"
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    puts $stream "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]"
                    incr count
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                # The via's origin, from its box and the via's own bounds
                set bounds [$via getBBox]
                set ox [expr {[$box xMin] - [$bounds xMin]}]
                set oy [expr {[$box yMin] - [$bounds yMin]}]
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    puts $stream "[$layer getName] [expr {$ox + [$part xMin]}] [expr {$oy + [$part yMin]}] [expr {$ox + [$part xMax]}] [expr {$oy + [$part yMax]}] [$net getName]"
                    incr count
                }
            }
        }
    }
    close $stream
    write_def $dir/routed.def
    utl::info FLW 970 "route_fix: $count supply boxes written"
}

# Lists the patches that touch a supply shape in $dir/touches.txt and
# returns their number. Any other outcome of the script stops the flow.
proc route_fix_find {dir} {
    route_fix_dump $dir
    set script $::env(PROJECT_DIR)/scripts/route_fix/patch_touches.py
    set status [catch {exec python3 $script $dir/routed.def $dir/special_boxes.txt \
        --out $dir/touches.txt >@ stdout 2>@ stderr} result options]
    if {$status == 0} {
        return 0
    }
    set code [lindex [dict get $options -errorcode] 2]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 1} {
        utl::error FLW 971 "route_fix: patch_touches.py failed: $result"
    }
    set stream [open $dir/touches.txt]
    set count [llength [split [string trim [read $stream]] "\n"]]
    close $stream
    return $count
}

# Removes the wires of the listed nets, puts an obstruction over each
# supply shape that one of them met, routes, and removes the obstructions.
proc route_fix_reroute {dir route_args} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set obstructions {}
    set nets [dict create]
    set stream [open $dir/touches.txt]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line name layer_name x0 y0 x1 y1
        set net [$block findNet $name]
        set layer [$tech findLayer $layer_name]
        if {$net eq "NULL" || $layer eq "NULL"} {
            utl::error FLW 972 "route_fix: unknown net or layer in: $line"
        }
        dict set nets $name $net
        set bloat [$layer getSpacing]
        lappend obstructions [odb::dbObstruction_create $block $layer \
            [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
    }
    close $stream
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 973 "route_fix: [dict size $nets] nets routed again beside [llength $obstructions] obstructions"
    detailed_route {*}$route_args
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

# Up to three rounds of finding and routing again; the flow stops if
# touches remain.
proc route_fix {dir route_args} {
    for {set round 1} {$round <= 3} {incr round} {
        set count [route_fix_find $dir/round$round]
        if {$count == 0} {
            utl::info FLW 974 "route_fix: no patch touches a supply shape (round $round)"
            return
        }
        route_fix_reroute $dir/round$round $route_args
    }
    utl::error FLW 975 "route_fix: patches still touch supply shapes after three rounds"
}
