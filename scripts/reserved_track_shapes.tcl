# Reserved-track shape count

source [file join [file dirname [info script]] .. flow backend_settings.tcl]
source $rules_tcl

proc to_um {value} {
    return [expr {$value / double($::dbu)}]
}

# Find the reserved tracks whose keep-out a shape enters
# A band is open on both sides, so an edge exactly 0.45 um from the centre
# line is legal. The part of the band inside a macro footprint is dropped.
proc band_hits {x0 y0 x1 y1} {
    set hits {}
    set first [expr {int(ceil(double($x0 - $::keepout - $::reserved_offset) / $::reserved_pitch))}]
    for {set k $first} {1} {incr k} {
        set centre [expr {$::reserved_offset + $k * $::reserved_pitch}]
        if {$centre - $::keepout >= $x1} {
            break
        }
        if {$centre + $::keepout <= $x0} {
            continue
        }
        set left [expr {max($x0, $centre - $::keepout)}]
        set right [expr {min($x1, $centre + $::keepout)}]
        set spans [list [list $y0 $y1]]
        foreach box $::macro_boxes {
            lassign $box mx0 my0 mx1 my1
            if {$mx0 > $left || $mx1 < $right} {
                continue
            }
            set rest {}
            foreach span $spans {
                lassign $span from to
                if {$my1 <= $from || $my0 >= $to} {
                    lappend rest $span
                    continue
                }
                if {$from < $my0} {
                    lappend rest [list $from $my0]
                }
                if {$to > $my1} {
                    lappend rest [list $my1 $to]
                }
            }
            set spans $rest
        }
        if {[llength $spans]} {
            lappend hits $centre
        }
    }
    return $hits
}

proc check_rect {owner x0 y0 x1 y1} {
    incr ::checked
    foreach centre [band_hits $x0 $y0 $x1 $y1] {
        lappend ::hits [format "%s track %.2f shape (%.3f %.3f) (%.3f %.3f)" $owner [to_um $centre] \
            [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
    }
}

proc check_via {owner via x y} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $::met4} {
            check_rect $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

# Count the met4 shapes of the loaded block on reserved tracks
# The rule check sources this file for the procs alone. The hits are left in
# ::hits, one line each, and the counts are returned as a dict.
proc count_reserved_track_shapes {} {
    global block dbu met4 reserved_pitch reserved_offset keepout macro_boxes checked hits
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set met4 [$tech findLayer met4]
    set reserved_pitch [expr {round($::reserved_track_pitch * $::reserved_track_step * $dbu)}]
    set reserved_offset [expr {round($::reserved_track_offset * $dbu)}]
    set keepout [expr {round($::reserved_track_keepout * $dbu)}]

    # Collect the macro footprints
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set checked 0
    set hits {}

    # Check the signal wires
    # Segments are rebuilt from the path points as odb does, with the half width
    # as the default end extension. Patches lie relative to the last point.
    set decoder [odb::dbWireDecoder]
    set routed_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed_nets
        set owner [$net getName]

        # Read the patch offsets from the raw wire
        # The decoder's getRect takes output references that Tcl cannot pass, so
        # each patch (opcode 14) is read with its three operands in stream order.
        set patches {}
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
                lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            }
        }
        set patch 0

        set start 1
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch -- $opcode \
                $odb::dbWireDecoder_PATH - \
                $odb::dbWireDecoder_JUNCTION - \
                $odb::dbWireDecoder_SHORT - \
                $odb::dbWireDecoder_VWIRE {
                    set start 1
                    set half [expr {[[$decoder getLayer] getWidth] / 2}]
                } \
                $odb::dbWireDecoder_RULE {
                    set half [expr {[[$decoder getRule] getWidth] / 2}]
                } \
                $odb::dbWireDecoder_POINT - \
                $odb::dbWireDecoder_POINT_EXT {
                    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                        lassign [$decoder getPoint_ext] x y ext
                    } else {
                        lassign [$decoder getPoint] x y
                        set ext $half
                    }
                    if {!$start && [$decoder getLayer] eq $met4} {
                        set xa [expr {min($x, $last_x)}]
                        set xb [expr {max($x, $last_x)}]
                        set ya [expr {min($y, $last_y)}]
                        set yb [expr {max($y, $last_y)}]
                        if {$y == $last_y} {
                            set ext_a [expr {$x < $last_x ? $ext : $last_ext}]
                            set ext_b [expr {$x < $last_x ? $last_ext : $ext}]
                            check_rect $owner [expr {$xa - $ext_a}] [expr {$y - $half}] [expr {$xb + $ext_b}] [expr {$y + $half}]
                        } else {
                            set ext_a [expr {$y < $last_y ? $ext : $last_ext}]
                            set ext_b [expr {$y < $last_y ? $last_ext : $ext}]
                            check_rect $owner [expr {$x - $half}] [expr {$ya - $ext_a}] [expr {$x + $half}] [expr {$yb + $ext_b}]
                        }
                    }
                    set last_x $x
                    set last_y $y
                    set last_ext $ext
                    set start 0
                } \
                $odb::dbWireDecoder_VIA {
                    check_via $owner [$decoder getVia] $last_x $last_y
                    set half [expr {[[$decoder getLayer] getWidth] / 2}]
                    set last_ext $half
                } \
                $odb::dbWireDecoder_TECH_VIA {
                    check_via $owner [$decoder getTechVia] $last_x $last_y
                    set half [expr {[[$decoder getLayer] getWidth] / 2}]
                    set last_ext $half
                } \
                $odb::dbWireDecoder_RECT {
                    lassign [lindex $patches $patch] dx0 dy0 dx1 dy1
                    incr patch
                    if {[$decoder getLayer] eq $met4} {
                        check_rect $owner [expr {$last_x + $dx0}] [expr {$last_y + $dy0}] \
                            [expr {$last_x + $dx1}] [expr {$last_y + $dy1}]
                    }
                }
        }
    }
    set signal_shapes $checked
    set signal_hits [llength $hits]

    # Check the supply wires
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    lassign [$sbox getViaXY] x y
                    check_via [$net getName] $via $x $y
                } elseif {[$sbox getTechLayer] eq $met4} {
                    check_rect [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
    }

    # Check the block pins
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $met4} {
                    check_rect [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }

    return [dict create macros [llength $macro_boxes] routed_nets $routed_nets \
        signal_shapes $signal_shapes signal_hits $signal_hits \
        other_shapes [expr {$checked - $signal_shapes}] other_hits [expr {[llength $hits] - $signal_hits}]]
}

if {[info exists reserved_track_procs_only]} {
    return
}

set database $route_odb
if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
}
puts "reserved_track_shapes: reading $database"
if {![file exists $database]} {
    puts "reserved_track_shapes: FAIL, $database is missing"
    exit 1
}
read_db $database

set counts [count_reserved_track_shapes]
puts "reserved_track_shapes: [dict get $counts macros] macro footprints exempt"
puts "reserved_track_shapes: [dict get $counts routed_nets] routed signal nets,\
    [dict get $counts signal_shapes] met4 wire and via shapes, [dict get $counts signal_hits] on reserved tracks"
if {[dict get $counts routed_nets] == 0} {
    puts "reserved_track_shapes: FAIL, the database holds no signal routing"
    exit 1
}
puts "reserved_track_shapes: [dict get $counts other_shapes] met4 supply and pin shapes,\
    [dict get $counts other_hits] on reserved tracks"

# Report
foreach hit [lrange $hits 0 19] {
    puts "reserved_track_shapes:   $hit"
}
if {[llength $hits] > 20} {
    puts "reserved_track_shapes:   and [expr {[llength $hits] - 20}] more"
}
puts [format "reserved_track_shapes: %d met4 shapes within %.2f um of a reserved track outside the macros" \
    [llength $hits] $reserved_track_keepout]
if {[llength $hits] > 0} {
    puts "reserved_track_shapes: FAIL"
    exit 1
}
puts "reserved_track_shapes: pass"
