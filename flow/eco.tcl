# Lecce-PRU routed-database ECO

source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] route_helpers.tcl]
file mkdir $eco_dir
set start [clock seconds]

# The stage runs in eight sessions on the routed database, one for each
# step, since each mode needs a session of its own and the detailed router
# keeps settings of an earlier call in one session:
# - ECO_STEP=slow and ECO_STEP=fast extract its parasitics at one corner each;
# - ECO_STEP=trim trims the clock padding above the latest sinks and pads the
#   earliest ones, on the extracted parasitics;
# - ECO_STEP=shift repairs hold in shift mode, which the functional repair
#   cannot see, on the trimmed trees;
# - ECO_STEP=repair places diodes on the antenna misses and repairs slew,
#   capacitance, hold and setup in functional mode;
# - ECO_STEP=trunk routes the trunk nets that the trim changed alone on met3
#   and met4, as the routing stage's trunk pass does, then routes the nets
#   that the steps changed globally, and gives every other net back the
#   guides of the routing stage;
# - ECO_STEP=detail routes every signal net in detail around the trunk;
# - ECO_STEP=antenna repairs antennas on the detailed route with diodes and
#   routes the nets that they join again, in ECO_ANTENNA_ROUNDS rounds (2).
set step $::env(ECO_STEP)
if {$step ni {slow fast trim shift repair trunk detail antenna}} {
    error "eco: ECO_STEP must be slow, fast, trim, shift, repair, trunk, detail or antenna, not $step"
}
set eco_trim_odb [file join $eco_dir 5_1_eco_trim.odb]
set eco_trim_nets [file join $eco_dir trim_touched_nets.tcl]
set eco_shift_odb [file join $eco_dir 5_1_eco_shift.odb]
set eco_shift_nets [file join $eco_dir shift_touched_nets.tcl]
set eco_repair_odb [file join $eco_dir 5_2_eco_repair.odb]
set eco_global_odb [file join $eco_dir 5_2_eco_global.odb]
set eco_touched_nets [file join $eco_dir touched_nets.tcl]

# Clock trim: the margin under the skew limit that the trim aims for, the
# least distance that a trimmed sink keeps from its clock's earliest sink, and
# the delay that a padding cell's load adds to the cell above it once the
# padding cell is out (ns). The margin covers the spread of the padding
# cells' delay (0.21 to 0.31 ns in run 29) and of the new routes; with 0.12
# ns, run 29 ended 0.185 ns over its estimate.
set clock_trim_margin 0.15
set clock_trim_guard 0.05
set clock_trim_load_penalty 0.15

# The gain of a padding cell taken out is estimated below, but the floor
# check counts the cell's whole delay and a reroute allowance on top, since
# the net that the cell above takes over is routed again. In run 29 two
# padding cells behind the delay cell clock_pad_37 were taken out for an
# estimated 0.263 ns; the sinks below came down by 0.725 ns, 0.065 ns more
# than the two cells' own delays, because the merged net was routed at
# 0.011 pF where the trim had counted 0.053 pF, and they set the core skew
# at 0.658 ns (ns).
set clock_trim_reroute 0.07

# A padding cell whose penalty exceeds this is kept: the penalty is the part
# of the estimate that the new route of the merged net decides. In runs 29
# and 30 cells with penalties up to 0.104 ns landed their sinks within 0.08
# ns of the estimate, and cells with 0.197 to 0.366 ns landed them 0.10 to
# 0.29 ns early; in run 30 the trunk pass put six register-bridge flops under
# clock_pad_484 (0.245 ns) 0.29 ns below their estimate, 0.59 ns from the
# latest sink (ns). A padding cell that drives sinks counts at least the load
# penalty above, so it is always kept.
set clock_trim_penalty_limit 0.12

# Padding for the earliest sinks keeps this far below the latest sink. In run
# 29 the padded sinks came out 0.038 ns later than estimated on average, 0.10
# ns at the 95th percentile and 0.16 ns at most (a padding cell takes the slow
# input slew at the end of a long trunk net, and the net above is routed
# again), while the padding guard was 0.05 ns; the latest sinks were padded
# ones (ns).
set clock_pad_guard 0.12

# Load slope of each clock-tree master at the slow corner (ns per pF), read
# from the slow Liberty's cell_rise table of the sky130_fd_sc_hd library at
# 0.22 ns input slew between about 0.01 and 0.1 pF. When a padding cell is
# taken out, the cell that drove it takes over its output net, and its delay
# grows by its slope times that net's capacitance. A master missing here
# counts with the steepest slope in the table. The cells below a cell taken
# out see its input slew instead of its output slew, at the slew slope.
set clock_slew_slope 0.45
set clock_load_slope {
    sky130_fd_sc_hd__clkbuf_1 12.85
    sky130_fd_sc_hd__clkbuf_2 5.79
    sky130_fd_sc_hd__clkbuf_4 3.38
    sky130_fd_sc_hd__clkbuf_8 1.94
    sky130_fd_sc_hd__clkbuf_16 1.42
    sky130_fd_sc_hd__clkdlybuf4s50_1 9.89
    sky130_fd_sc_hd__clkdlybuf4s50_2 6.11
    sky130_fd_sc_hd__sdlclkp_4 3.48
}

# Padding for the earliest sinks, and the delay that it adds at the slow
# corner in front of a tree cell: the padding cell's own delay and the change
# of the tree cell's delay with its new input slew, 0.076 to 0.311 ns and
# 0.248 ns on average over the 36 padding cells of run 29 (0.22 ns was
# assumed there) (ns)
set clock_pad_cell sky130_fd_sc_hd__clkbuf_4
set clock_pad_delay 0.25

# Shift-mode hold margin on paths between clock trees
# In shift mode one clock enters at the three clock ports, so a path from a
# flop of one tree (clk_core, clk_sample or clk_reg) to a flop of another
# shares no clock path below the ports, and a change of one tree's latency
# does not cancel in the other. The shift-mode repair times the trimmed trees
# on the routed database's parasitics, but the trunk pass routes every trunk
# net that the trim changed again. In run 31 it routed the clk_core net under
# the register bridge at 0.661 pF against 0.566 pF, the bridge flops' clock
# came 0.279 ns later than the repair had seen (6.454 against 6.175 ns at
# ss), and the hold path from the register port missed by 0.206 ns where the
# repair had left +0.075 ns. The capture pins of such paths get this much
# hold uncertainty on top of the shift-mode constraints' own during the
# repair (ns).
set shift_cross_tree_margin 0.30
set eco_report [file join $eco_dir eco.rpt]
set trunk_wire_file [file join $route_dir trunk_wires.tcl]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

# Extract one corner
if {$step in {slow fast}} {
    read_db $route_odb
    read_liberty [dict get [list slow $lib_slow fast $lib_fast] $step]
    read_liberty $sram_lib
    define_process_corner -ext_model_index 0 $step
    extract_parasitics -ext_model_file [dict get [list slow $rcx_rules_max fast $rcx_rules_min] $step]
    set spef [file join $eco_dir route_$step.spef]
    write_spef $spef
    puts "eco: wrote $spef after [elapsed]"
    exit
}

read_db [dict get [list trim $route_odb shift $eco_trim_odb repair $eco_shift_odb \
    trunk $eco_repair_odb detail $eco_global_odb antenna [file join $eco_dir 5_2_eco_detail.odb]] $step]
set clock_tree_built 1
load_mode [expr {$step eq "shift" ? "shift" : "func"}]
source $rc_tcl
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source $trunk_wire_file

# Let the global router go on past congestion in every call
# The repairs route the nets that they change through the global router,
# which otherwise stops on the block's congestion (GRT-0232 after the
# legalisation of run 26's shift-mode repair). Every global_route call below
# passes the flag too, since each call sets it anew.
grt::set_allow_congestion 1

# Signal nets of two or more pins that have neither wires nor guides
proc nets_without_guides {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [llength [$net getITerms]] > 0 && ![llength [$net getGuides]]} {
            lappend nets $net
        }
    }
    return $nets
}

# One guide box on li1 to met2 over a net's pins, on the global router's grid
proc guide_over_pins {net} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set gx0 [lindex $xs 0]
    set gy0 [lindex $ys 0]
    set gx1 [lindex $xs end]
    set gy1 [lindex $ys end]
    foreach x $xs {
        if {$x <= $x0} { set gx0 $x }
    }
    foreach y $ys {
        if {$y <= $y0} { set gy0 $y }
    }
    foreach x [lreverse $xs] {
        if {$x >= $x1} { set gx1 $x }
    }
    foreach y [lreverse $ys] {
        if {$y >= $y1} { set gy1 $y }
    }
    foreach name {li1 met1 met2} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
    }
}

# Place and orientation of every cell, with its master
proc cell_records {} {
    set records [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $records
}

# Legalise the new and resized cells alone
# Every other cell is locked, so that its pins stay where the routing
# stage's guides expect them. In the dense register-bridge and lane areas a
# cell that the repair upsized found no room nearby and moved up to 476 um
# (run 26), which put a long wire on the very path that it was upsized for.
# A resized cell that moves further than the limit below is first put back
# in its place with its new master, and the legalisation runs again with its
# neighbours free to make room (on run 28's routed database this kept 225 of
# the 292 resizes of the first round, and the slew estimate after the repair
# fell from 2,894 to 1,109 pins over the limit). A resize that still moves
# too far gets its old master, place and orientation back, and the new cells
# are legalised around it. The orientation matters: a cell that the legalisation moved to
# a row of the other parity was flipped, and put back unflipped its power
# pins miss the rails (292 cells cut off from the grid in run 27).
set resize_move_limit 20.0

# Neighbours that may make room for a resized cell: the locked cells within
# the window of its row and the rows above and below, other than clock cells,
# cells on clock nets and cells that the repairs may not touch. They move as
# little as the legalisation needs, and their nets count as changed.
set neighbour_window 10.0

proc free_neighbours {insts locked} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set window [expr {round($::neighbour_window * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set by_row [dict create]
    foreach inst $locked {
        dict lappend by_row [lindex [$inst getLocation] 1] $inst
    }
    set freed [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $window}]
        set x1 [expr {[$box xMax] + $window}]
        set y [lindex [$inst getLocation] 1]
        foreach row_y [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
            if {![dict exists $by_row $row_y]} {
                continue
            }
            foreach other [dict get $by_row $row_y] {
                set other_box [$other getBBox]
                if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || [dict exists $freed $other]} {
                    continue
                }
                if {[$other isDoNotTouch] || [[$other getMaster] getName] eq $::clock_gate_cell} {
                    continue
                }
                set clocked 0
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} {
                        set clocked 1
                        break
                    }
                }
                if {!$clocked} {
                    dict set freed $other 1
                }
            }
        }
    }
    return [dict keys $freed]
}

proc legalise_changed_cells {records} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $records $name]
            && [dict get $records $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source $::padding_tcl
    detailed_placement -max_displacement {1000 200}

    # Give the resizes that moved too far a second try in place, with their
    # neighbours free to make room
    set far {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $records $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $records $name] master location orient
        lassign $location x y
        lassign [$inst getLocation] now_x now_y
        set moved [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($dbu)}]
        if {$master ne [[$inst getMaster] getName] && $moved > $::resize_move_limit} {
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend far $inst
        }
    }
    if {[llength $far]} {
        set freed [free_neighbours $far $locked]
        foreach inst $freed {
            $inst setPlacementStatus PLACED
        }
        detailed_placement -max_displacement {1000 200}
        puts "eco: [llength $far] resizes that moved over $::resize_move_limit um tried again in place with [llength $freed] neighbours free"
    }

    # Undo the resizes that moved too far
    set reverted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $records $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $records $name] master location orient
        lassign $location x y
        lassign [$inst getLocation] now_x now_y
        set moved [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($dbu)}]
        if {$master ne [[$inst getMaster] getName] && $moved > $::resize_move_limit} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend reverted $inst
        }
    }
    if {[llength $reverted]} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $records $name]
                && [dict get $records $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement -max_displacement {1000 200}
    }
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength [lsort -unique $locked]] cells locked while the changed cells were legalised, [llength $reverted] resizes undone after moving over $::resize_move_limit um"
    return $reverted
}

# Names of the nets whose pins differ from a record, or that are new
proc nets_changed_since {pins_before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}


# The guides of a list of nets, as records that restore_guides reads
proc record_guides {nets} {
    set records [dict create]
    foreach net $nets {
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend boxes [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {[llength $boxes]} {
            dict set records [$net getName] $boxes
        }
    }
    return $records
}

# Give nets the guides of a record again, in place of their present ones
# Returns the number of nets.
proc restore_guides {records} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set count 0
    dict for {name boxes} $records {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of a guide record is gone"
        }
        $net clearGuides
        foreach box $boxes {
            lassign $box layer via x0 y0 x1 y1 congested connected jumper
            set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
                [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $connected
            $guide setIsJumper $jumper
        }
        incr count
    }
    return $count
}

# The nets of the block whose names are not in a list
proc nets_not_in {names} {
    set skip [dict create]
    foreach name $names {
        dict set skip $name 1
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $skip [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}
# Clock cells from a sink up to its clock's port, nearest first
proc clock_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            set input [$inst findITerm CLK]
        } else {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# Trim the clock padding above the latest sinks
# The tree's padding was sized on placement estimates, and the routed wires
# add 0.15 to 0.47 ns to a sink's latency (5th to 95th percentile, run 25),
# more where a trunk or leaf wire detours. The latest sinks are therefore
# brought down on the extracted parasitics: while a sink lies more than the
# skew limit less the margin above its clock's earliest sink, the padding
# cell on its path with the largest delay is taken out, provided that no
# sink below that cell then comes within the guard of the earliest one. A
# padding cell that drives sinks hands its load to the cell above it, which
# is counted as a penalty on its gain. The cell above also takes over the
# output net, so its delay grows by its load slope times that net's
# capacitance, and the cells below see the taken-out cell's input slew. In
# run 28 the gain of clock_pad_336 was put at 0.593 ns from its own delay
# alone, while it drove a 0.107 pF wire that the cell above took over; the
# sinks below came down by about 0.3 ns, and a padding cell put in above
# them for earlier sinks left core skew at 0.607 ns against an estimate of
# 0.476 ns. A cell is taken out only if the sinks below it stay above the
# earliest sink by the guard with its whole delay and the reroute allowance
# as the gain. Returns the removed cells.
proc trim_clock_padding {limit margin guard load_penalty report} {
    set block [ord::get_db_block]
    set by_clock [clock_sink_latencies slow iterm]
    set removed {}
    set handle [open $report w]
    puts $handle "# Generated by flow/eco.tcl"
    dict for {clock pins} $by_clock {
        set latency [dict create]
        set below [dict create]
        set path_of [dict create]
        dict for {id value} $pins {
            dict set latency $id $value
            set cells [clock_path_cells [odb::dbITerm_getITerm $block $id]]
            dict set path_of $id $cells
            foreach inst $cells {
                dict lappend below [$inst getName] $id
            }
        }
        set values [dict values $latency]
        set floor [tcl::mathfunc::min {*}$values]
        set ceiling [expr {$floor + $limit - $margin}]
        set before [expr {[tcl::mathfunc::max {*}$values] - $floor}]
        set given_up [dict create]
        set handed_on [dict create]
        set count 0
        while {1} {
            set worst ""
            set worst_value -1e9
            dict for {id value} $latency {
                if {$value > $ceiling && $value > $worst_value && ![dict exists $given_up $id]} {
                    set worst $id
                    set worst_value $value
                }
            }
            if {$worst eq ""} {
                break
            }
            set best ""
            set best_gain 0.0
            foreach inst [dict get $path_of $worst] {
                set name [$inst getName]
                if {![string match clock_pad_* $name] || $name in $removed} {
                    continue
                }
                set delay [expr {[get_property [get_pins $name/X] arrival_max_rise]
                    - [get_property [get_pins $name/A] arrival_max_rise]}]
                set drives_sinks 0
                foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                    if {[dict exists $latency [$iterm getId]]} {
                        set drives_sinks 1
                    }
                }
                # The cell above takes over this cell's output net, with the
                # nets of cells already taken out below it
                set driver_master ""
                set driver_name ""
                set upper $inst
                while {1} {
                    set driver NULL
                    foreach iterm [[[$upper findITerm A] getNet] getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set driver [$iterm getInst]
                        }
                    }
                    if {$driver eq "NULL" || [$driver getName] ni $removed} {
                        break
                    }
                    set upper $driver
                }
                if {$driver ne "NULL"} {
                    set driver_master [[$driver getMaster] getName]
                    set driver_name [$driver getName]
                }
                if {[dict exists $::clock_load_slope $driver_master]} {
                    set slope [dict get $::clock_load_slope $driver_master]
                } else {
                    set slope [tcl::mathfunc::max {*}[dict values $::clock_load_slope]]
                }
                set output_net [lindex [get_nets -of_objects [get_pins $name/X]] 0]
                set handed [expr {1e12 * [$output_net capacitance [sta::find_scene slow] max]}]
                if {[dict exists $handed_on $name]} {
                    set handed [expr {$handed + [dict get $handed_on $name]}]
                }
                # The cells below it see its input slew, and a cell's delay
                # grows by about 0.45 ns per ns of input slew (same table)
                set slew_in [get_property [get_pins $name/A] slew_max_rise]
                set slew_out [get_property [get_pins $name/X] slew_max_rise]
                set penalty [expr {$slope * $handed + $::clock_slew_slope * max(0.0, $slew_in - $slew_out)}]
                if {$drives_sinks} {
                    set penalty [expr {max($penalty, $load_penalty)}]
                }
                if {$penalty > $::clock_trim_penalty_limit} {
                    continue
                }
                set gain [expr {$delay - $penalty}]
                set lowest 1e9
                foreach id [dict get $below $name] {
                    set lowest [expr {min($lowest, [dict get $latency $id])}]
                }
                if {$lowest - $delay - $::clock_trim_reroute < $floor + $guard || $gain <= $best_gain} {
                    continue
                }
                set best $inst
                set best_gain $gain
                set best_handed [list $driver_name $handed $penalty]
            }
            if {$best eq ""} {
                dict set given_up $worst 1
                continue
            }
            set name [$best getName]
            lassign $best_handed driver_name handed penalty
            set held $handed
            if {[dict exists $handed_on $driver_name]} {
                set held [expr {$held + [dict get $handed_on $driver_name]}]
            }
            dict set handed_on $driver_name $held
            foreach id [dict get $below $name] {
                dict set latency $id [expr {[dict get $latency $id] - $best_gain}]
            }
            lappend removed $name
            incr count
            puts $handle [format "%s: %s out, gain %.3f ns for %d sinks (%s takes %.4f pF, %.3f ns), latest sink %.3f ns" \
                $clock $name $best_gain [llength [dict get $below $name]] $driver_name $handed $penalty $worst_value]
        }
        set values [dict values $latency]
        set after [expr {[tcl::mathfunc::max {*}$values] - $floor}]
        puts $handle [format "%s: skew %.3f ns before, %.3f ns estimated after %d cells out; %d sinks above %.3f ns have no padding to take out" \
            $clock $before $after $count [dict size $given_up] $ceiling]
        set path_names [dict create]
        dict for {id cells} $path_of {
            set names {}
            foreach inst $cells {
                lappend names [$inst getName]
            }
            dict set path_names $id $names
        }
        dict set ::clock_estimate $clock [list $latency $below $path_names]
    }
    close $handle
    foreach name $removed {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
            dict set ::clock_merged_loads [[$iterm getInst] getName] 1
        }
        lappend ::clock_edit_nets [$input getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return $removed
}

# Pad the earliest sinks
# Once the trim is done, a sink that lies more than the skew limit less the
# margin below its clock's latest sink gets padding cells in front of the
# highest tree cell or gate above it whose sinks all stay at least the guard
# below the latest one with the padding added. The estimates are the trim's.
# A cell that took a new input net from the trim gets no padding in front:
# in run 29 clock_pad_eco_20, put in front of clock_pad_337 after the cell
# above it had been taken out, added 0.076 ns where 0.22 ns was assumed,
# since the input slew that it saw changed with the merged net.
# Returns the number of cells added.
proc pad_early_sinks {limit margin guard cell cell_delay report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set handle [open $report a]
    set added 0
    dict for {clock estimate} $::clock_estimate {
        lassign $estimate latency below path_of
        set values [dict values $latency]
        set latest [tcl::mathfunc::max {*}$values]
        set target [expr {$latest - $limit + $margin}]
        set before [expr {$latest - [tcl::mathfunc::min {*}$values]}]
        set given_up [dict create]
        set count 0
        while {1} {
            set early ""
            set early_value 1e9
            dict for {id value} $latency {
                if {$value < $target && $value < $early_value && ![dict exists $given_up $id]} {
                    set early $id
                    set early_value $value
                }
            }
            if {$early eq ""} {
                break
            }
            set cells [expr {int(ceil(($target - $early_value) / $cell_delay))}]
            set chosen ""
            foreach name [dict get $path_of $early] {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    continue
                }
                if {[string match *_port_buffer* $name] || [string match clkbuf_0_clk* $name]} {
                    break
                }
                if {[dict exists $::clock_merged_loads $name]} {
                    continue
                }
                set highest -1e9
                foreach id [dict get $below $name] {
                    set highest [expr {max($highest, [dict get $latency $id])}]
                }
                set fit [expr {min($cells, int(floor(($latest - $guard - $highest) / $cell_delay)))}]
                if {$fit >= 1} {
                    set chosen [list $inst $fit $name]
                }
            }
            if {$chosen eq ""} {
                dict set given_up $early 1
                continue
            }
            lassign $chosen inst fit name
            if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
                set input [$inst findITerm CLK]
            } else {
                set input [$inst findITerm A]
            }
            lassign [$inst getLocation] x y
            for {set k 0} {$k < $fit} {incr k} {
                set driven [$input getNet]
                set pad_name clock_pad_eco_[incr ::eco_pad_index]
                set pad [odb::dbInst_create $block $master $pad_name]
                $pad setLocation $x $y
                $pad setPlacementStatus PLACED
                set net [odb::dbNet_create $block ${pad_name}_net]
                $net setSigType CLOCK
                $input disconnect
                $input connect $net
                [$pad findITerm A] connect $driven
                [$pad findITerm X] connect $net
                lappend ::clock_edit_nets [$driven getName] [$net getName]
                incr added
            }
            foreach id [dict get $below $name] {
                dict set latency $id [expr {[dict get $latency $id] + $fit * $cell_delay}]
            }
            incr count $fit
            puts $handle [format "%s: %d cells in front of %s, %d sinks, earliest sink %.3f ns" \
                $clock $fit $name [llength [dict get $below $name]] $early_value]
        }
        set values [dict values $latency]
        set after [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        puts $handle [format "%s: skew %.3f ns after the trim, %.3f ns estimated after %d cells in; %d sinks below %.3f ns have no room above them" \
            $clock $before $after $count [dict size $given_up] $target]
        dict set ::clock_estimate $clock [list $latency $below $path_of]
    }
    close $handle
    return $added
}
set eco_pad_index 0
set clock_edit_nets {}
set clock_merged_loads [dict create]


# Trim the clock trees on the extracted parasitics
# The trim comes first, so that the shift-mode hold repair and the
# functional repair both see the trees as they will be routed (in run 26 the
# trim ran after the shift-mode repair and moved a scan path that it had
# fixed to -0.429 ns at the typical corner). The padding cells put in are
# legalised with every other cell locked.
if {$step eq "trim"} {
    foreach scene {slow fast} {
        read_spef -corner $scene [file join $eco_dir route_$scene.spef]
    }
    set pins_before [net_pins]
    set records [cell_records]
    set trim_report [file join $eco_dir clock_trim.rpt]
    set removed [trim_clock_padding $clock_skew_limit $clock_trim_margin $clock_trim_guard \
        $clock_trim_load_penalty $trim_report]
    set padded [pad_early_sinks $clock_skew_limit $clock_trim_margin $clock_pad_guard \
        $clock_pad_cell $clock_pad_delay $trim_report]
    puts [exec cat $trim_report]
    # Write each sink's estimated latency, for comparison with the final
    # database's (make skew-final)
    set handle [open [file join $eco_dir clock_estimate.txt] w]
    puts $handle "# Generated by flow/eco.tcl: clock, sink pin, latency at ss estimated after the trim (ns)"
    dict for {clock estimate} $clock_estimate {
        dict for {id value} [lindex $estimate 0] {
            set iterm [odb::dbITerm_getITerm $block $id]
            puts $handle [format "%s %s/%s %.4f" $clock [[$iterm getInst] getName] [[$iterm getMTerm] getName] $value]
        }
    }
    close $handle
    legalise_changed_cells $records
    set touched [nets_changed_since $pins_before]
    write_db $eco_trim_odb
    set handle [open $eco_trim_nets w]
    puts $handle "# Generated by flow/eco.tcl"
    puts $handle [list set trim_touched $touched]
    close $handle
    set handle [open $eco_report w]
    puts $handle "# Generated by flow/eco.tcl"
    puts $handle "padding cells taken out [llength $removed]"
    puts $handle "padding cells put in $padded"
    puts $handle "nets touched by the clock trim [llength $touched]"
    close $handle
    puts "eco: [llength $removed] padding cells taken out and $padded put in, [llength $touched] nets touched; wrote $eco_trim_odb after [elapsed]"
    exit
}

# The shift-mode constraints' hold uncertainty on their one clock (ns)
proc shift_hold_uncertainty {} {
    set handle [open $::shift_sdc r]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk_scan\]\s*$} $text -> value]} {
        error "eco: no hold uncertainty of clk_scan in $::shift_sdc"
    }
    return $value
}

# Clock pins of the flops that capture a shift-mode hold path from a flop of
# another clock tree with less than the given slack at any corner. The trees
# are read from the trim's estimate file, which lists each sink pin with its
# functional clock. Returns a dictionary: pins, the capture clock pins as
# keys; insts, the capture instances by their own tree; sinks, every tree's
# sink pins.
proc cross_tree_capture_pins {estimate_file slack_limit} {
    set sinks [dict create]
    set tree_of [dict create]
    set handle [open $estimate_file r]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[catch {llength $line} count] || $count != 3} {
            error "eco: cannot read this line of $estimate_file: $line"
        }
        lassign $line clock pin
        dict lappend sinks $clock $pin
        set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $tree_of $inst]} {
            lassign [dict get $tree_of $inst] known pins
            if {$known ne $clock} {
                error "eco: $inst has clock pins in $known and $clock"
            }
            dict set tree_of $inst [list $clock [concat $pins [list $pin]]]
        } else {
            dict set tree_of $inst [list $clock [list $pin]]
        }
    }
    close $handle
    if {[dict size $sinks] < 2} {
        error "eco: $estimate_file lists [dict size $sinks] clock trees"
    }
    set capture [dict create]
    set insts [dict create]
    dict for {clock pins} $sinks {
        set paths [find_timing_paths -path_delay min -from [get_pins $pins] -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $slack_limit]
        foreach path $paths {
            set end [get_full_name [get_property $path endpoint]]
            set inst [string range $end 0 [expr {[string last / $end] - 1}]]
            if {[dict exists $tree_of $inst]} {
                lassign [dict get $tree_of $inst] end_clock end_pins
                if {$end_clock ne $clock && ![dict exists $capture [lindex $end_pins 0]]} {
                    foreach pin $end_pins {
                        dict set capture $pin 1
                    }
                    dict lappend insts $end_clock $inst
                }
            }
        }
    }
    return [dict create pins $capture insts $insts sinks $sinks]
}

# Repair hold in shift mode
# The scan paths are timed in shift mode alone; the functional repair below
# does not see them (run 25 left -0.035 ns at the typical corner on one).
# The parasitics are those of the routed database: the nets that the trim
# changed or made have none or a partial network until they are routed.
if {$step eq "shift"} {
    foreach scene {slow fast} {
        read_spef -corner $scene [file join $eco_dir route_$scene.spef]
    }
    set slack_report [file join $eco_dir slack.rpt]
    set handle [open $slack_report w]
    puts $handle "# Generated by flow/eco.tcl"
    close $handle
    write_slack_table $slack_report "Shift mode, routed database after the clock trim, extracted parasitics"
    set pins_before [net_pins]
    set records [cell_records]
    lassign [clock_trunk_and_leaves] trunk_nets leaf_nets
    set trunk_before [net_pins $trunk_nets]
    set held_cells [hold_cells $trunk_nets]
    repair_timing -hold -hold_margin [dict get $hold_margins shift] -setup_margin $setup_margin
    write_slack_table $slack_report "Shift mode, after its hold repair, on its own estimate"

    # Repair the paths between clock trees again with the margin above
    # The capture pins get the larger uncertainty, and the paths into their
    # flops from their own tree are taken out of the hold check meanwhile, so
    # that only the paths between trees are repaired to it: with the
    # uncertainty on every path into those flops, a trial on run 31's
    # database put 430 hold buffers in at 317 endpoints, against 232 at 115
    # endpoints with those paths left out.
    set cross [cross_tree_capture_pins [file join $eco_dir clock_estimate.txt] \
        [expr {[shift_hold_uncertainty] + $shift_cross_tree_margin + [dict get $hold_margins shift]}]]
    set cross_pins [dict keys [dict get $cross pins]]
    if {[llength $cross_pins]} {
        set_clock_uncertainty -hold [expr {[shift_hold_uncertainty] + $shift_cross_tree_margin}] [get_pins $cross_pins]
        dict for {clock insts} [dict get $cross insts] {
            set_false_path -hold -from [get_pins [dict get $cross sinks $clock]] -to [get_cells $insts]
        }
        write_slack_table $slack_report "Shift mode, [llength $cross_pins] capture pins of paths between clock trees given $shift_cross_tree_margin ns more hold uncertainty, paths from their own tree left out"
        repair_timing -hold -hold_margin [dict get $hold_margins shift] -setup_margin $setup_margin
        dict for {clock insts} [dict get $cross insts] {
            unset_path_exceptions -hold -from [get_pins [dict get $cross sinks $clock]] -to [get_cells $insts]
        }
        unset_clock_uncertainty -hold [get_pins $cross_pins]
        write_slack_table $slack_report "Shift mode, after the repair between clock trees, on its own estimate, at the constraints' uncertainty"
    }
    release_cells $held_cells
    legalise_changed_cells $records
    set trunk_changed [changed_nets $trunk_before]
    if {[llength $trunk_changed]} {
        error "eco: the shift-mode repair changed the pins of [llength $trunk_changed] trunk nets, for example [lindex $trunk_changed 0]"
    }
    source $eco_trim_nets
    set shift_own [nets_changed_since $pins_before]
    set touched [lsort -unique [concat $trim_touched $shift_own]]
    write_db $eco_shift_odb
    set handle [open $eco_shift_nets w]
    puts $handle "# Generated by flow/eco.tcl"
    puts $handle [list set shift_touched $touched]
    close $handle
    set handle [open $eco_report a]
    puts $handle "capture pins given the shift-mode margin between clock trees [llength $cross_pins]"
    puts $handle "nets touched by the shift-mode hold repair [llength $shift_own]"
    close $handle
    puts [exec cat $slack_report]
    puts "eco: [llength $shift_own] nets touched by the shift-mode hold repair; wrote $eco_shift_odb after [elapsed]"
    exit
}
if {$step eq "repair"} {
    foreach scene {slow fast} {
        read_spef -corner $scene [file join $eco_dir route_$scene.spef]
    }
    set slack_report [file join $eco_dir slack.rpt]
    write_slack_table $slack_report "Functional mode, routed database after the clock trim and the shift-mode repair"
    set slew_before [sta::max_slew_violation_count]
    set capacitance_before [sta::max_capacitance_violation_count]

    # Record the pins, cells and guides before any change
    # The nets that the trim and the shift-mode repair changed count as
    # changed here too.
    set pins_before [net_pins]
    set records [cell_records]
    source $eco_shift_nets
    foreach name $shift_touched {
        if {[dict exists $pins_before $name]} {
            dict set pins_before $name {}
        }
    }
    set guides_before [record_guides [$block getNets]]

    # The trunk is kept off the repairs below, and its pins are checked after
    lassign [clock_trunk_and_leaves] trunk_nets leaf_nets
    set trunk_before [net_pins $trunk_nets]

    # Place diodes on the antenna misses of the detailed route
    # The trunk's pins are taken off its nets meanwhile, as in the routing
    # stage, so that no trunk net gets a diode. The repair routes the block
    # globally for its own check, which stops on the congestion unless it
    # is allowed (GRT-0232).
    set antenna_report [file join $eco_dir antenna_route.rpt]
    set antenna_nets [check_antennas -report_file $antenna_report]
    set held [hold_pins $trunk_nets]
    repair_antennas_keep_fixed $diode_cell -iterations 1 -ratio_margin 30 -allow_congestion -diode_only
    release_pins $held
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $diode_cell} {
            incr diodes
        }
    }

    # Repair on the extracted parasitics
    # A net that the repair makes has no extraction, and the timer sees its
    # pin loads alone (EST-0027). In run 32 two clkbuf_1 repeaters that the
    # slew repair put in drove 2 fF in this session and 20 and 39 fF after
    # the route, which made the worst setup path. The slew repair therefore
    # leaves out the buffers of drive 1 and 2, and the setup repair neither
    # buffers, clones nor removes buffers, so that it makes no nets. The hold
    # repair still inserts delay cells whose nets it times without wire.
    set held_cells [hold_cells $trunk_nets]
    set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2}]
    set_dont_use $weak_buffers
    repair_design_free_test_ports
    unset_dont_use $weak_buffers
    set_dont_use $dont_use_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    write_slack_table $slack_report "After the repair, on its own estimate"

    # Legalise, and repair again around the cells that cannot grow
    # The legalisation undid 284 of the repair's resizes in a trial on run
    # 26's database, which left -0.785 ns of the -1.05 ns before the repair.
    # Those cells keep their size, and the repair looks for other changes.
    # Most of the undone resizes were slew repairs (2,839 pins over the limit
    # after run 27's rounds against 499 before the legalisation), but the
    # slew repair cannot run again in the rounds: it stops with RSZ-3006 when
    # it would buffer in front of a load pin of a cell kept at its size.
    set reverted 0
    set kept_size {}
    for {set round 1} {$round <= 3} {incr round} {
        set undone [legalise_changed_cells $records]
        incr reverted [llength $undone]
        if {![llength $undone]} {
            break
        }
        foreach inst $undone {
            $inst setDoNotTouch 1
            lappend kept_size $inst
        }
        write_slack_table $slack_report "After round $round of the legalisation, [llength $undone] resizes undone"
        if {$round < 3} {
            repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
            repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
            write_slack_table $slack_report "After round [expr {$round + 1}] of the repair, on its own estimate"
        }
    }
    foreach inst $kept_size {
        $inst setDoNotTouch 0
    }
    set slew_after [sta::max_slew_violation_count]
    set capacitance_after [sta::max_capacitance_violation_count]
    release_cells $held_cells

    # Count the new cells
    set new_cells 0
    foreach inst [$block getInsts] {
        if {![dict exists $records [$inst getName]]} {
            incr new_cells
        }
    }
    puts "eco: $new_cells new cells placed"

    set trunk_changed [changed_nets $trunk_before]
    if {[llength $trunk_changed]} {
        error "eco: the repair changed the pins of [llength $trunk_changed] trunk nets: [join [lrange $trunk_changed 0 9] {, }]"
    }

    # Remove the wires of every net but the trunk's untouched nets
    # Routed incrementally around the wires of the untouched nets, the
    # detailed router's first round on run 25's database ended with 221,323
    # violations in its count and its second with 181,032, against 102,351
    # at the end of the routing stage, because the new cells sit under the
    # old wires. Every signal net is therefore routed again in detail; the
    # untouched trunk nets keep their wires from the trunk pass.
    set pins_after [net_pins]
    set touched {}
    foreach name [dict keys $pins_after] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
            lappend touched $name
        }
    }
    set trunk_names [dict create]
    foreach net $trunk_nets {
        dict set trunk_names [$net getName] 1
    }
    set touched_trunk 0
    foreach name $touched {
        if {[dict exists $trunk_names $name]} {
            incr touched_trunk
        }
    }
    set touched_ids [dict create]
    foreach name $touched {
        dict set touched_ids $name 1
    }
    set cleared 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getWire] ne "NULL" && ([dict exists $touched_ids $name] || ![dict exists $trunk_wires $name])} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: [llength $touched] nets touched, $touched_trunk of them in the trunk; wires of $cleared nets removed after [elapsed]"

    # Give the untouched nets the guides that they had before
    # The antenna repair can route nets globally for its check.
    set kept [dict create]
    dict for {name boxes} $guides_before {
        if {![dict exists $touched_ids $name] && [$block findNet $name] ne "NULL"} {
            dict set kept $name $boxes
        }
    }
    set restored [restore_guides $kept]
    puts "eco: guides of $restored untouched nets restored after [elapsed]"

    write_db $eco_repair_odb
    set handle [open $eco_touched_nets w]
    puts $handle "# Generated by flow/eco.tcl"
    puts $handle [list set touched_nets $touched]
    close $handle

    set handle [open $eco_report a]
    puts $handle "pins over the slew limit, before and after the repair $slew_before $slew_after"
    puts $handle "pins over the capacitance limit, before and after the repair $capacitance_before $capacitance_after"
    puts $handle "antenna nets on the detailed route $antenna_nets"
    puts $handle "diodes after the repair $diodes"
    puts $handle "new cells $new_cells"
    puts $handle "resizes undone after moving over $resize_move_limit um $reverted"
    puts $handle "nets touched [llength $touched]"
    puts $handle "trunk nets touched $touched_trunk"
    puts $handle "nets whose wires were removed $cleared"
    close $handle
    puts [exec cat $slack_report]
    puts "eco: wrote $eco_repair_odb after [elapsed]"
    exit
}

# Route the touched trunk nets alone, then the signals globally
# The trim changed some trunk nets. They are routed here as in the routing
# stage's trunk pass: alone, with the pins of every other net taken off and
# met3 as the lowest layer, so that their pins are reached by via stacks
# only. The untouched trunk nets keep their wires and the guides that match
# them; a net of the trunk pass given other guides was routed again by the
# detailed router on every layer (1,040 nets in run 26).
# Then every net without wires is routed globally, and every net that no
# step changed gets the routing stage's guides back, so that the detailed
# router sees the demand that it routed once.
if {$step eq "trunk"} {
    source $eco_touched_nets
    set touched_ids [dict create]
    foreach name $touched_nets {
        dict set touched_ids $name 1
    }
    set kept [record_guides [nets_not_in $touched_nets]]
    lassign [clock_trunk_and_leaves] trunk_nets leaf_nets
    set trunk_ids [dict create]
    set new_trunk {}
    foreach net $trunk_nets {
        dict set trunk_ids [$net getName] 1
        if {[$net getWire] eq "NULL"} {
            lappend new_trunk $net
        }
    }
    set other_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $trunk_ids [$net getName]]} {
            lappend other_nets $net
            $net clearGuides
        }
    }
    puts "eco: [llength $trunk_nets] trunk nets, [llength $new_trunk] of them without wires"
    set held [hold_pins $other_nets]
    set_routing_layers -signal $min_clock_layer-$max_clock_layer -clock $min_clock_layer-$max_clock_layer
    global_route -congestion_iterations 10 -allow_congestion
    set trunk_kept_guides [dict create]
    foreach net $trunk_nets {
        set name [$net getName]
        if {[dict exists $kept $name]} {
            dict set trunk_kept_guides $name [dict get $kept $name]
        }
    }
    restore_guides $trunk_kept_guides
    set trunk_report [file join $eco_dir drc_trunk.rpt]
    detailed_route -output_drc $trunk_report -via_access_layer met2 -droute_end_iter 10 -verbose 1

    # Leave the new trunk nets that kept a violation to the signal pass
    set failed [dict create]
    if {[file exists $trunk_report]} {
        set handle [open $trunk_report r]
        foreach {-> name} [regexp -all -inline -line {net:(\S+)} [read $handle]] {
            dict set failed $name 1
        }
        close $handle
    }
    set trunk_routed 0
    foreach net $new_trunk {
        if {[dict exists $failed [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[$net getWire] ne "NULL"} {
            incr trunk_routed
        }
    }
    set trunk_rerouted 0
    foreach name [dict keys $trunk_wires] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $touched_ids $name]
            && [wire_signature $net] ne [dict get $trunk_wires $name]} {
            incr trunk_rerouted
        }
    }
    release_pins $held
    puts "eco: $trunk_routed of [llength $new_trunk] new trunk nets routed on $min_clock_layer and $max_clock_layer, $trunk_rerouted untouched trunk nets changed, after [elapsed]"
    set handle [open [file join $eco_dir trunk_wires.tcl] w]
    puts $handle "# Generated by flow/eco.tcl"
    foreach net $new_trunk {
        if {[$net getWire] ne "NULL"} {
            puts $handle [list dict set trunk_wires [$net getName] [wire_signature $net]]
        }
    }
    close $handle
    foreach net $new_trunk {
        if {[$net getWire] ne "NULL"} {
            dict set kept [$net getName] [dict get [record_guides [list $net]] [$net getName]]
        }
    }

    # Route the signals globally and restore the kept guides
    set_layers
    global_connect
    utl::teeStringBegin
    global_route -congestion_iterations 10 -congestion_report_file [file join $eco_dir congestion.rpt] \
        -allow_congestion -verbose
    set text [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
        error "eco: no overflow total in the global routing report"
    }
    set restored [restore_guides $kept]
    puts "eco: global routing overflow $overflow; guides of $restored nets restored after [elapsed]"

    # Give a guide to every net that has none
    # On run 25's database the global route left two nets without a guide:
    # one whose pins lie in one cell of the routing grid among them. The
    # router would leave them unrouted, so each gets one box on li1 to met2
    # over its pins, on the grid of the global router.
    set unguided [nets_without_guides]
    foreach net $unguided {
        guide_over_pins $net
    }
    set boxes 0
    foreach net [$block getNets] {
        incr boxes [llength [$net getGuides]]
    }
    puts "eco: [llength $unguided] nets without a guide given a box; $boxes guide boxes after [elapsed]"

    write_db $eco_global_odb
    set handle [open $eco_report a]
    puts $handle "new trunk nets [llength $new_trunk], routed in the trunk pass $trunk_routed"
    puts $handle "untouched trunk nets changed by the trunk pass $trunk_rerouted"
    puts $handle "global routing overflow $overflow"
    puts $handle "nets given the guides of the routing stage again [expr {$restored - $trunk_routed}]"
    puts $handle "nets without a guide given a box [llength $unguided]"
    puts $handle "guide boxes $boxes"
    close $handle
    puts "eco: wrote $eco_global_odb after [elapsed]"
    exit
}
# The trunk's wires as the routing stage and the ECO's trunk pass left them
# The trunk nets that the ECO's trunk pass routed join those of the routing
# stage's, with their new wires. Returns both records.
proc eco_trunk_records {} {
    set trunk_wires [dict create]
    source [file join $::eco_dir trunk_wires.tcl]
    return [list [dict merge $::trunk_wires $trunk_wires] $trunk_wires]
}

# Route in detail
# The router keeps the untouched trunk nets' wires. It can stop on a pin
# without an access point of a net that still has wires (DRT-1231, run 24);
# that net then loses its wires too, and the router starts again. Returns
# the number of restarts.
proc route_in_detail {drc_report trunk_wires} {
    set block [ord::get_db_block]
    set first_pass [expr {[info exists ::env(ROUTE_FIRST_PASS)] && $::env(ROUTE_FIRST_PASS)}]
    set last_round [expr {$first_pass ? 0 : $::env(ROUTE_ROUNDS) - 1}]
    set attempts 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1 \
            -droute_end_iter $last_round} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![llength $pins] || [incr attempts] > 6} {
            error "eco: detailed routing failed: $message"
        }
        foreach {-> pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no cell for $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {[dict exists $trunk_wires [$net getName]]} {
                error "eco: trunk net [$net getName] has a pin without an access point"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: removed the wires of [$net getName] for $pin, routing again"
        }
    }
    return $attempts
}

# Routing violations in a router's report, and signal nets without wires
proc routing_counts {drc_report} {
    set violations 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report r]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    return [list $violations $unrouted]
}

set eco_detail_odb [file join $eco_dir 5_2_eco_detail.odb]
set drc_report [file join $eco_dir drc.rpt]

# Route every signal net in detail
if {$step eq "detail"} {
    source $eco_touched_nets
    lassign [eco_trunk_records] trunk_wires eco_trunk_wires
    set attempts [route_in_detail $drc_report $trunk_wires]
    puts "eco: detailed routing done after [elapsed], $attempts restarts"

    # Check the trunk and the antennas
    # A trunk net that the trim did not touch must keep the wires of the
    # routing stage's trunk pass, and one that the ECO's trunk pass routed
    # must keep those.
    set trunk_changed 0
    foreach name [dict keys $trunk_wires] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ($name ni $touched_nets || [dict exists $eco_trunk_wires $name])
            && [wire_signature $net] ne [dict get $trunk_wires $name]} {
            incr trunk_changed
        }
    }
    set antenna_nets [check_antennas -report_file [file join $eco_dir antenna_detail.rpt]]
    write_db $eco_detail_odb
    lassign [routing_counts $drc_report] violations unrouted
    set handle [open $eco_report a]
    puts $handle "routing violations after the detailed route $violations"
    puts $handle "detailed routing restarts for pins without access points $attempts"
    puts $handle "trunk nets changed by the detailed route $trunk_changed"
    puts $handle "antenna nets after the detailed route $antenna_nets"
    puts $handle "unrouted nets after the detailed route $unrouted"
    close $handle
    puts "eco: wrote $eco_detail_odb after [elapsed]"
    exit
}

# Repair antennas on the detailed route
# The diodes of the routing stage and of the repair step go on a global
# route, and the detailed router's detours then leave other nets over a
# ratio (159 in run 38). Here check_antennas reads the detailed wires. Each
# round puts diodes on the nets that it finds, with the same 30% margin on
# the ratio, legalises the diodes alone, routes the changed nets globally
# with every other net keeping its guides, and routes in detail again. The
# trunk's pins are held off the repair, so that no trunk net gets a diode.
# Cells that the repair moved go back to their places, so that no routed
# pin moves. On run 39's routing-stage database the first round took the
# check from 278 nets to 84 with 1,676 diodes in 14 minutes on 12 threads,
# and a second from 84 to 51 with 698 in 8 minutes on 9, with the router's
# violations and the trunk's wires unchanged, so the stage runs two.
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
lassign [eco_trunk_records] trunk_wires eco_trunk_wires
lassign [clock_trunk_and_leaves] trunk_nets leaf_nets
set trunk_before [dict create]
foreach net $trunk_nets {
    dict set trunk_before [$net getName] [wire_signature $net]
}
set counts {}
set diodes_added 0
set attempts 0
for {set round 1} {$round <= $rounds} {incr round} {
    set count [check_antennas -report_file [file join $eco_dir antenna_round$round.rpt]]
    lappend counts $count
    puts "eco: antenna round $round: $count nets over a ratio after [elapsed]"
    if {$count == 0} {
        break
    }
    set pins_before [net_pins]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set held [hold_pins $trunk_nets]
    repair_antennas_keep_fixed $diode_cell -iterations 1 -ratio_margin 30 -allow_congestion -diode_only
    release_pins $held

    # Put back every cell that the repair moved, and legalise the new diodes
    # alone
    set moved 0
    set new_cells 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} {
            incr new_cells
            continue
        }
        lassign [dict get $places $name] location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr moved
        }
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    source $padding_tcl
    detailed_placement -max_displacement {1000 200}
    foreach record $locked {
        lassign $record inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    global_connect
    incr diodes_added $new_cells
    puts "eco: antenna round $round: $new_cells diodes, $moved moved cells put back after [elapsed]"

    # Route the changed nets globally, the others keeping their guides
    set changed [changed_nets $pins_before]
    foreach name $changed {
        if {[dict exists $trunk_wires $name]} {
            error "eco: the antenna repair changed the pins of trunk net $name"
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set kept [record_guides [nets_not_in $changed]]
    global_route -congestion_iterations 10 -allow_congestion
    set restored [restore_guides $kept]
    set unguided [nets_without_guides]
    foreach net $unguided {
        guide_over_pins $net
    }
    puts "eco: antenna round $round: [llength $changed] nets routed globally, guides of $restored nets restored, [llength $unguided] given a box, after [elapsed]"
    incr attempts [route_in_detail $drc_report $trunk_wires]
    puts "eco: antenna round $round: detailed routing done after [elapsed]"
}
set antenna_nets [check_antennas -report_file [file join $eco_dir antenna.rpt]]
set trunk_changed 0
dict for {name signature} $trunk_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
        incr trunk_changed
    }
}
write_db $eco_odb

lassign [routing_counts $drc_report] violations unrouted
set handle [open $eco_report a]
puts $handle "antenna rounds [llength $counts], nets over a ratio at each round's start [join $counts {, }]"
puts $handle "diodes added by the antenna rounds $diodes_added"
puts $handle "trunk nets changed by the antenna rounds $trunk_changed"
puts $handle "routing violations $violations"
puts $handle "detailed routing restarts for pins without access points $attempts"
puts $handle "antenna nets after the ECO $antenna_nets"
puts $handle "unrouted nets $unrouted"
close $handle
puts [exec cat $eco_report]
puts "eco: wrote $eco_odb after [elapsed]"
