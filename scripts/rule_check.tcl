# Manufacturability rule check

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow backend_settings.tcl]
set reserved_track_procs_only 1
source [file join $script_dir reserved_track_shapes.tcl]

set database $final_odb
if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
}
puts "rule_check: reading $database"
if {![file exists $database]} {
    puts "rule_check: FAIL, $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set example_count 5
set results {}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc connected_terms {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Print one count with its examples and keep its result
# A count of "" could not be determined, and the reason takes its place.
proc report_count {title count detail examples} {
    if {$count eq ""} {
        puts "rule_check: $title: NOT DETERMINED, $detail"
    } else {
        puts "rule_check: $title: $count ($detail)"
    }
    foreach example [lrange $examples 0 [expr {$::example_count - 1}]] {
        puts "rule_check:   $example"
    }
    if {[llength $examples] > $::example_count} {
        puts "rule_check:   and [expr {[llength $examples] - $::example_count}] more"
    }
    lappend ::results $title $count
}

# Trunk wires off met3 and met4

# Find the trunk nets
# The flow's own split of the clock nets is used, so that the check counts
# the same nets that the routing stage routes first.
puts "rule_check: tracing the clock nets in the func mode"
set trunk_nets {}
set leaf_nets 0
if {[catch {
    load_mode func
    lassign [clock_trunk_and_leaves] trunk_nets leaves
    set leaf_nets [llength $leaves]
} message]} {
    set trunk_error "the clock network could not be traced ($message)"
} elseif {![llength $trunk_nets]} {
    set trunk_error "no clock trunk nets were found, so the database holds no clock tree"
}
puts "rule_check: [llength $trunk_nets] trunk nets and $leaf_nets leaf nets"

# Collect the wire segments of one net on other layers
# A segment of zero length belongs to a via stack. A segment whose ends both
# lie inside the bounding box of a pin on the net is pin access, not a wire.
proc off_layer_segments {net} {
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set wires {}
    set pin_access 0
    set start 1
    set decoder $::decoder
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set start 1
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y
                } else {
                    lassign [$decoder getPoint] x y
                }
                set layer [[$decoder getLayer] getName]
                if {!$start && ($x != $last_x || $y != $last_y) && $layer ni $::trunk_layers} {
                    set inside 0
                    foreach box $pin_boxes {
                        lassign $box x0 y0 x1 y1
                        if {min($x, $last_x) >= $x0 && max($x, $last_x) <= $x1
                            && min($y, $last_y) >= $y0 && max($y, $last_y) <= $y1} {
                            set inside 1
                            break
                        }
                    }
                    if {$inside} {
                        incr pin_access
                    } else {
                        lappend wires [list $layer $last_x $last_y $x $y]
                    }
                }
                set last_x $x
                set last_y $y
                set start 0
            }
    }
    return [list $wires $pin_access]
}

# Count the trunk segments
set decoder [odb::dbWireDecoder]
set trunk_layers [list $clock_trunk_min_layer $clock_trunk_max_layer]
set trunk_title "trunk wire segments off [join $trunk_layers /]"
if {[info exists trunk_error]} {
    report_count $trunk_title "" $trunk_error {}
} else {
    set segments 0
    set pin_access 0
    set offending_nets 0
    set unrouted {}
    set examples {}
    foreach net $trunk_nets {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        lassign [off_layer_segments $net] wires access
        incr pin_access $access
        if {[llength $wires]} {
            incr offending_nets
            incr segments [llength $wires]
            foreach wire $wires {
                lassign $wire layer x0 y0 x1 y1
                lappend examples "[$net getName] $layer ([um $x0] [um $y0]) to ([um $x1] [um $y1])"
            }
        }
    }
    if {[llength $unrouted]} {
        set names [lrange $unrouted 0 [expr {$example_count - 1}]]
        report_count $trunk_title "" \
            "[llength $unrouted] of [llength $trunk_nets] trunk nets have no routed wire, for example [join $names {, }]" \
            $examples
    } else {
        report_count $trunk_title $segments \
            "in $offending_nets of [llength $trunk_nets] trunk nets, $pin_access pin-access segments inside cell pins left out" \
            $examples
    }
}

# Padded cells beside cells with signal pins

# Read the padded master list
set padded_masters [dict create]
if {[file exists $padded_masters_file]} {
    set handle [open $padded_masters_file r]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            dict set padded_masters $line 1
        }
    }
    close $handle
}

# Tell whether a master counts as a neighbour
# Fill, tap and decap cells and cells without signal pins never count.
proc counts_as_neighbour {master} {
    set name [$master getName]
    if {![info exists ::neighbour_masters($name)]} {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        set filler [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [regexp {__(fill|tap|decap)} $name]}]
        set ::neighbour_masters($name) [expr {$signal_pins > 0 && !$filler}]
    }
    return $::neighbour_masters($name)
}

set padded_title "padded cells with a signal-pin cell within one site"
set rows [$block getRows]
if {![dict size $padded_masters]} {
    report_count $padded_title "" "no padded masters listed in $padded_masters_file" {}
} elseif {![llength $rows]} {
    report_count $padded_title "" "the database has no rows" {}
} else {
    # Sort the cells into rows
    # A macro joins every row it covers.
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_cells [dict create]
    set row_macros [dict create]
    set macros {}
    set unplaced {}
    set widest 0
    set padded_total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend unplaced [$inst getName]
            continue
        }
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
            continue
        }
        set padded [dict exists $padded_masters [$master getName]]
        incr padded_total $padded
        set widest [expr {max($widest, [$box xMax] - [$box xMin])}]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst $padded]
    }
    foreach row $rows {
        set row_box [$row getBBox]
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1 inst
            if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
                dict lappend row_macros [$row_box yMin] [list $x0 $x1 $inst]
            }
        }
    }
    puts "rule_check: $padded_total padded cells in [dict size $row_cells] rows, site width [um $site_width] um"

    # Look for neighbours within one site of each padded cell
    # Cells lie sorted by their left edge, so the search to the left stops
    # one widest cell away. Macros are looked up by row instead.
    set crowded 0
    set examples {}
    dict for {y cells} $row_cells {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $cells $index] x0 x1 inst padded
            if {!$padded} {
                continue
            }
            set near {}
            for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
                lassign [lindex $cells $other] left right neighbour
                if {$left < $x0 - $site_width - $widest} {
                    break
                }
                if {$right > $x0 - $site_width && [counts_as_neighbour [$neighbour getMaster]]} {
                    lappend near $neighbour [expr {$x0 - $right}]
                }
            }
            for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
                lassign [lindex $cells $other] left right neighbour
                if {$left >= $x1 + $site_width} {
                    break
                }
                if {[counts_as_neighbour [$neighbour getMaster]]} {
                    lappend near $neighbour [expr {$left - $x1}]
                }
            }
            if {[dict exists $row_macros $y]} {
                foreach macro [dict get $row_macros $y] {
                    lassign $macro left right neighbour
                    if {$right > $x0 - $site_width && $left < $x1 + $site_width} {
                        lappend near $neighbour [expr {max($x0 - $right, $left - $x1)}]
                    }
                }
            }
            if {[llength $near]} {
                incr crowded
                foreach {neighbour gap} $near {
                    if {$gap < 0} {
                        set distance "overlapping by [um [expr {-$gap}]] um"
                    } else {
                        set distance "[um $gap] um away"
                    }
                    lappend examples [format "%s (%s) at (%s %s), %s (%s) %s" \
                        [$inst getName] [[$inst getMaster] getName] [um $x0] [um $y] \
                        [$neighbour getName] [[$neighbour getMaster] getName] $distance]
                }
            }
        }
    }
    if {[llength $unplaced]} {
        report_count $padded_title "" \
            "[llength $unplaced] instances are not placed, for example [join [lrange $unplaced 0 4] {, }]" $examples
    } elseif {$padded_total == 0} {
        report_count $padded_title "" "no instance of a listed master was found" {}
    } else {
        report_count $padded_title $crowded "of $padded_total padded cells" $examples
    }
}

# Block met4 shapes on reserved tracks

set reserved_title [format "met4 shapes within %.2f um of a reserved track outside the SRAMs" \
    $reserved_track_keepout]
puts "rule_check: reading the met4 shapes"
set counts [count_reserved_track_shapes]
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [$net getWire] eq "NULL" && [connected_terms $net] > 1} {
        lappend unrouted [$net getName]
    }
}
set examples $hits
if {[dict get $counts routed_nets] == 0} {
    report_count $reserved_title "" "the database holds no signal routing" {}
} elseif {[llength $unrouted]} {
    report_count $reserved_title "" \
        "[llength $unrouted] signal nets have no routed wire, for example [join [lrange $unrouted 0 4] {, }]" \
        $examples
} else {
    report_count $reserved_title [llength $hits] [format "%d signal and %d supply or pin shapes checked" \
        [dict get $counts signal_shapes] [dict get $counts other_shapes]] $examples
}

# Verdict
set failed 0
set undetermined 0
foreach {title count} $results {
    if {$count eq ""} {
        incr undetermined
    } elseif {$count > 0} {
        incr failed
    }
}
if {$failed || $undetermined} {
    puts "rule_check: FAIL, $failed counts above zero and $undetermined not determined on $database"
    exit 1
}
puts "rule_check: pass, all three counts are zero on $database"
