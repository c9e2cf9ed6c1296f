# ------------------------------------------------------------------------------
# eco.tcl  Post-route repair on extracted wires
# ------------------------------------------------------------------------------

# Sourced after density fill, with 5_route.odb loaded, and again by
# eco_again.tcl on the repaired design's 6_1_fill.odb for each further
# round (ECO_ROUNDS). Writes 5_4_eco_grt.odb for eco_route.tcl, which
# writes 6_1_fill.odb. ECO=0 leaves the routed design unchanged.
if {[info exists ::env(ECO)] && $::env(ECO) == 0} {
    return
}

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_eco_before.spef

# ECO_REPAIR=hold repairs hold alone, with buffers and delay cells whose
# instances and nets are then named ECO_NAME_PREFIX and a number. The IR
# ECO runs it after it has moved clock buffers, so that its sign-off's
# frozen table can name the new cells; every other cell keeps its master.
set repair_all [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) eq "all"}]
if {!$repair_all && $::env(ECO_REPAIR) ne "hold"} {
    utl::error FLW 987 "eco: ECO_REPAIR is '$::env(ECO_REPAIR)', not all or hold"
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# Extraction runs in a process of its own on the routed database (see
# eco_rcx.tcl), since in this session it would drop the router's patch
# rectangles from the wires that the repair keeps.
if {![info exists ::env(ECO_START_DB)]} {
    set ::env(ECO_START_DB) $::env(RESULTS_DIR)/5_route.odb
}
set ::env(ECO_RCX_DB)   $::env(ECO_START_DB)
set ::env(ECO_RCX_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_DIR)/tcl/eco_rcx.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The pins within margin percent of their slew or load limit, from the
# report on the extracted wires: a list of {check pin limit value} sorted by
# slack. Each row of the report must parse.
proc ::eco_electrical_pins {margin} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count 400
    set text [sta::redirect_string_end]
    set pins {}
    set check ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} continue
        if {$line eq "max slew"} { set check slew; continue }
        if {$line eq "max capacitance"} { set check cap; continue }
        if {$check eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} \
                $line -> pin limit value slack]} {
            utl::error FLW 985 "eco: unparsed line in the slew and load report: '$line'"
        }
        if {$slack < $margin / 100.0 * $limit} {
            lappend pins [list $check $pin $limit $value]
        }
    }
    return $pins
}

# Setup and hold met, and no pin over its slew or load limit
proc ::eco_meets {} {
    return [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
                  && [llength [::eco_electrical_pins 0]] == 0}]
}

# The drive resistance of a cell's output pin in kOhm, from the slope of its
# Liberty delay tables: the largest over the libraries loaded, or 0 for a pin
# without delay tables (a tie cell's)
proc ::eco_drive_resistance {master pin} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $lib_pins] == 0} {
        utl::error FLW 976 "eco: no Liberty pin $master/$pin for its drive resistance"
    }
    set worst 0.0
    foreach lib_pin $lib_pins {
        set value [get_property $lib_pin drive_resistance]
        if {$value > $worst} { set worst $value }
    }
    return $worst
}

# The STA net of a database net, checked against it
proc ::eco_sta_net {db_net} {
    foreach pattern [list [$db_net getName] [string map {"\\" ""} [$db_net getName]]] {
        foreach sta_net [get_nets -quiet $pattern] {
            if {[sta::sta_to_db_net $sta_net] eq $db_net} { return $sta_net }
        }
    }
    return ""
}

# The centre of an instance in database units
proc ::eco_inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves the half of a net's loads that lies farthest from its driver behind
# a new buffer at their centre: a buffer of the driver's own cell if the
# driver is a buffer, else buffer_cell. Returns a description, or "" when
# the net has fewer than two loads or no STA net.
proc ::eco_split_loads {db_net driver buffer_cell index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sta_net [::eco_sta_net $db_net]
    if {$sta_net eq ""} { return "" }
    lassign [::eco_inst_centre [$driver getInst]] dx dy
    set loads {}
    foreach pin [sta::net_load_pins $sta_net] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { return "" }
        lassign [::eco_inst_centre [$iterm getInst]] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $pin]
    }
    if {[llength $loads] < 2} { return "" }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sx 0
    set sy 0
    set pins {}
    foreach load $far {
        lassign $load distance x y pin
        incr sx $x
        incr sy $y
        lappend pins $pin
    }
    set master [[[$driver getInst] getMaster] getName]
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {[get_property $lib_cell is_buffer]} { set buffer_cell $master }
    set x [expr {double($sx) / [llength $far] / $dbu}]
    set y [expr {double($sy) / [llength $far] / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins $pins \
        -buffer_name eco_split_buf_$index -net_name eco_split_net_$index -location [list $x $y]
    return "[llength $far] of [llength $loads] loads behind a $buffer_cell at ([format %.1f $x], [format %.1f $y])"
}

proc ::eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair"

# A further round (eco_again.tcl) repairs only a routed design that misses:
# with its margins each round would otherwise find work and route again.
# A round that finds nothing leaves 6_1_fill.odb as it is, and the rounds
# after it skip their extraction and routing (run r16 spent 20 minutes on
# two such rounds).
if {[info exists ::eco_again] && [::eco_meets]} {
    utl::info FLW 984 "eco: the routed design meets setup, hold, slew and load, nothing to repair"
    set stream [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
    puts $stream met
    close $stream
    return
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

# Each signal net's pins and each instance's master and place, to find the
# nets whose wiring the repair invalidates
set ::eco_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set ::eco_pins [$net getName] [lsort $pins]
}
set ::eco_insts [dict create]
foreach inst [$block getInsts] {
    dict set ::eco_insts [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The fill step sets no cell list of its own, so the flow's barred cells
# are barred here again. Without them the slew repair of run r10 used
# HB1xp67 delay cells as long-wire buffers (356 to 393 ps of slew).
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
source $::env(FLOW_DIR)/tcl/grt_pre.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

if {$repair_all} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose

    # repair_design judges a net by its own wire estimate, which is below the
    # extracted one on long nets: on run r11 both rounds found the 48 um two-pin
    # tracker nets within the slew and load margins and left them unbuffered,
    # and the sign-off run read 321.7 ps against 320 ps and 23.7 fF against
    # 23.04 fF. Each net still within ECO_ELECTRICAL_MARGIN percent of a limit
    # on its extracted wires whose driver is weaker than ECO_ELECTRICAL_BUFFER
    # gets such a buffer beside its driver, which then drives only the
    # buffer's input. Behind a driver no weaker than the buffer, a net within
    # its limits is left as it is, and a net over a limit has the farther
    # half of its loads split off (::eco_split_loads).
    set buffered {}
    set unfixed {}
    set dbu [$block getDbUnitsPerMicron]
    # A buffer beside its driver helps only a driver weaker than itself. On
    # run r19 the step put a BUFx4 behind the BUFx24 of a 110-load net at
    # 316.8 ps, which then read 447.6 ps on its extracted wires, and behind
    # three BUFx5 drivers. On run r20 the BUFx24 of net13841 (68 loads) read
    # 323.5 ps after repair_design, which left the net as it was.
    set buffer_outputs {}
    foreach lib_pin [get_lib_pins -quiet */$::env(ECO_ELECTRICAL_BUFFER)/*] {
        if {[get_property $lib_pin direction] eq "output"} {
            lappend buffer_outputs [get_property $lib_pin name]
        }
    }
    set buffer_outputs [lsort -unique $buffer_outputs]
    if {[llength $buffer_outputs] != 1} {
        utl::error FLW 977 "eco: ECO_ELECTRICAL_BUFFER $::env(ECO_ELECTRICAL_BUFFER) has output pins '$buffer_outputs', not one"
    }
    set over [dict create]
    set buffer_resistance [::eco_drive_resistance $::env(ECO_ELECTRICAL_BUFFER) $buffer_outputs]
    # The nets are all found before the first buffer goes in, since a buffer
    # moves its driver onto a new net
    set nets {}
    foreach row [::eco_electrical_pins $::env(ECO_ELECTRICAL_MARGIN)] {
        lassign $row check pin limit value
        # The report prints names without the database's escapes, and they hold
        # brackets and dollar signs, so the pin is found in the database rather
        # than by an STA pattern
        set slash [string last "/" $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
        }
        set iterm "NULL"
        if {$slash > 0 && $inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend unfixed "$pin ($check [format %.2f $value], not an instance pin on a net)"
            continue
        }
        set net [$iterm getNet]
        set name [$net getName]
        if {[dict exists $nets $name]} {
            if {$value > $limit} { dict set over $name 1 }
            continue
        }
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { lappend drivers $term }
        }
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
            lappend unfixed "$pin ($check [format %.2f $value] on net $name)"
            continue
        }
        # A second buffer behind the first gains nothing: the slew left is the
        # wire's. On run r12 net16697 took a buffer in every round.
        if {[string match "eco_electrical_buf_*" [[[lindex $drivers 0] getInst] getName]]} {
            lappend unfixed "$pin ($check [format %.2f $value] on net $name, driven by an earlier round's buffer)"
            continue
        }
        dict set nets $name [list $net [lindex $drivers 0] "$check [format %.2f $value] at $pin, limit [format %.2f $limit]"]
        if {$value > $limit} { dict set over $name 1 }
    }
    set split 0
    dict for {name entry} $nets {
        lassign $entry net driver why
        set master [[[$driver getInst] getMaster] getName]
        set resistance [::eco_drive_resistance $master [[$driver getMTerm] getName]]
        if {$resistance > 0 && $resistance <= $buffer_resistance} {
            # A driver no weaker than the buffer keeps a net within its limits;
            # one over a limit keeps its nearer loads and a buffer at the
            # centre of the farther ones drives those
            if {![dict exists $over $name]} {
                lappend unfixed "net $name ($why, within its limit; driven by $master at [format %.3f $resistance] kOhm, no weaker than the buffer's [format %.3f $buffer_resistance])"
                continue
            }
            set how [::eco_split_loads $net $driver $::env(ECO_ELECTRICAL_BUFFER) $split]
            if {$how eq ""} {
                lappend unfixed "net $name ($why; driven by $master, no STA net or fewer than two loads to split)"
                continue
            }
            incr split
            lappend buffered $name
            utl::info FLW 978 "eco: split net $name for $why: $how"
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        # Without -buffer_name and -net_name, insert_buffer of this OpenROAD
        # stops with a segmentation fault while it names the new instance
        set index [llength $buffered]
        insert_buffer -buffer_cell $::env(ECO_ELECTRICAL_BUFFER) -net $name \
            -buffer_name eco_electrical_buf_$index -net_name eco_electrical_net_$index \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        lappend buffered $name
        utl::info FLW 980 "eco: buffered net $name for $why"
    }
    utl::info FLW 981 "eco: [llength $buffered] nets buffered for slew or load, $split of them split"
    foreach pin $unfixed {
        utl::warn FLW 982 "eco: no buffer for $pin"
    }
    # A later round repairs setup only by moves that keep every net's pins,
    # so that the repair times every net on its extracted wires. A swap of
    # input pins or a new buffer leaves its nets with no parasitics in this
    # session (EST-0027), and on run r12 a pin swap on the path to
    # u_tracker.update_below[40] read +18 to +20 ps in rounds 2 and 3 and
    # -2.98 and -4.69 ps once its nets were routed.
    set setup_moves {}
    if {[info exists ::eco_again]} {
        set setup_moves {-skip_pin_swap -skip_buffering -skip_gate_cloning}
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
        -skip_buffer_removal {*}$setup_moves -verbose
}

# HB delay cells are freed for hold only, as at the tree. On run r10 they
# served the slew repair, and setup fell from -54.7 to -188.0 ps once
# routed, since the new nets had only wire-load estimates in the repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# In a hold round no cell may change its master: the repair only inserts
# (the check below stops the round if it did more)
if {!$repair_all} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_insts $name]
            && [lindex [dict get $::eco_insts $name] 0] ne [[$inst getMaster] getName]} {
            utl::error FLW 988 "eco: the hold round changed the master of $name"
        }
    }
}

# A cell swapped to another threshold voltage keeps its layout and pins:
# the kit draws each cell alike in every flavor, only the implant differs
proc ::eco_vt_twin {old new} {
    if {$old eq $new} {
        return 1
    }
    set suffix {_ASAP7_75t_(R|L|SL)$}
    return [expr {[regsub $suffix $old {} base_old] && [regsub $suffix $new {} base_new]
                  && $base_old eq $base_new}]
}

# Only new and resized cells move; one swapped to another flavor stays
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $::eco_insts $name]
        && [::eco_vt_twin [lindex [dict get $::eco_insts $name] 0] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Wiring of the changed nets
# ------------------------------------------------------------------------------

# A cell swapped to another flavor in place leaves its nets' wires to the
# tools: none is destroyed here, and the count below routes any that they
# remove
set moved {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set place "[$inst getLocation] [$inst getOrient]"
    if {![dict exists $::eco_insts $name]} {
        dict set moved $name 1
        continue
    }
    set was [dict get $::eco_insts $name]
    if {[lrange $was 1 end] ne $place || ![::eco_vt_twin [lindex $was 0] $master]} {
        dict set moved $name 1
    } elseif {[lindex $was 0] ne $master} {
        incr swapped
    }
}
utl::info FLW 983 "eco: $swapped cells swapped to another flavor in place"
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        lappend pins "$name/[[$iterm getMTerm] getName]"
        if {[dict exists $moved $name]} { set touched 1 }
    }
    set name [$net getName]
    if {!$touched && (![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [lsort $pins])} {
        set touched 1
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
utl::info FLW 951 "eco: [dict size $moved] cells new, resized or moved, $changed nets to route again"

# A round that only swapped cells to another flavor in place changes no
# pin and no shape, yet in this session the swapped cells' nets lose their
# wires (190 nets on run r12's round 3, which the router then took 32
# minutes to route again). The swaps are then made again in a process of
# its own on the round's start database, with no global router loaded,
# where a copy of run r12's round 2 kept every wire, and that database goes
# to eco_route.tcl with no net to route.
if {[dict size $moved] == 0 && $changed == 0 && $swapped > 0} {
    set swaps $::env(RESULTS_DIR)/5_4_eco_swaps.txt
    set stream [open $swaps w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $::eco_insts $name] && [lindex [dict get $::eco_insts $name] 0] ne $master} {
            puts $stream [list $name $master]
        }
    }
    close $stream
    set ::env(ECO_SWAP_DB)   $::env(ECO_START_DB)
    set ::env(ECO_SWAP_LIST) $swaps
    set ::env(ECO_SWAP_OUT)  $::env(RESULTS_DIR)/5_4_eco_grt.odb
    exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit \
        $::env(FLOW_DIR)/tcl/eco_swap.tcl >@ stdout 2>@ stderr
    set stream [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
    puts $stream 0
    close $stream
    utl::info FLW 991 "eco: $swapped flavor swaps alone, made on the start database with every wire kept"
    return
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every net of two or more pins without a wire goes to the router: the new
# nets, those whose wires were destroyed above, and any whose wire the tools
# removed. On run r12 a round of flavor swaps alone destroyed no wire here,
# yet 190 nets of the swapped cells had none once the incremental global
# route had ended, and sign-off's lvs check found them open.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
    }
}
utl::info FLW 986 "eco: $unrouted nets without wire go to the router"
set stream [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
puts $stream $unrouted
close $stream

# A hold round's new cells and nets take names that its sign-off can list
if {!$repair_all} {
    set index 0
    foreach inst [$block getInsts] {
        if {[dict exists $::eco_insts [$inst getName]]} continue
        if {![$inst rename "$::env(ECO_NAME_PREFIX)$index"]} {
            utl::error FLW 989 "eco: [$inst getName] cannot be named $::env(ECO_NAME_PREFIX)$index"
        }
        incr index
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $::eco_pins [$net getName]]} continue
        if {![$net rename "$::env(ECO_NAME_PREFIX)net_$count"]} {
            utl::error FLW 989 "eco: net [$net getName] cannot be named $::env(ECO_NAME_PREFIX)net_$count"
        }
        incr count
    }
    utl::info FLW 990 "eco: $index new cells and $count new nets named $::env(ECO_NAME_PREFIX)"
}

# The router runs in a process of its own (eco_route.tcl). Beside this
# session's parasitics and timing data it took 46.8 GB on run r09 and
# stopped with signal 11. Every other net keeps its wire, patches included,
# and the router routes only the nets without one.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
