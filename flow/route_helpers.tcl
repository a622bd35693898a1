# Lecce-PRU routing helpers

# Routed-database ECO
set eco_dir [file join $build_dir eco]
set eco_odb [file join $eco_dir 5_3_eco.odb]

# Take the pins of a list of nets off their nets, and put them back
proc hold_pins {nets} {
    set held {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lappend held $iterm $net
            $iterm disconnect
        }
    }
    return $held
}

proc release_pins {held} {
    foreach {iterm net} $held {
        $iterm connect $net
    }
}

# Pins of nets, with their cells' masters and places
# A resized cell keeps its name and place but not its pin shapes, so the
# master is part of the record. Without nets, every net is recorded.
proc net_pins {{nets {}}} {
    if {![llength $nets]} {
        set nets [[ord::get_db_block] getNets]
    }
    set pins [dict create]
    foreach net $nets {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Names of the recorded nets whose pins differ now
proc changed_nets {before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name pins} $before {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict get [net_pins [list $net]] $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Describe how the pins of some recorded nets changed
proc pin_changes {before names} {
    set block [ord::get_db_block]
    set lines {}
    foreach name $names {
        set net [$block findNet $name]
        set now [expr {$net eq "NULL" ? {} : [dict get [net_pins [list $net]] $name]}]
        set was [dict get $before $name]
        foreach pin $was {
            if {$pin ni $now} {
                lappend lines "$name: was $pin"
            }
        }
        foreach pin $now {
            if {$pin ni $was} {
                lappend lines "$name: now $pin"
            }
        }
    }
    return [join $lines "\n"]
}

# Keep the repairs off a list of nets and their cells
# A repair that resized or moved a cell of the routed trunk would leave its
# wires short of the new pins, so the nets and their buffers are marked
# untouchable.
# A clock gate has enable and test pins on signal nets, which the repair
# must be free to buffer, so the gates are kept by barring their masters
# from resizing instead; the bar lasts for the rest of the session.
proc hold_cells {nets} {
    set insts {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
                lappend insts $inst
            }
        }
    }
    set insts [lsort -unique $insts]
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    set_dont_use [regsub {_\d+$} $::clock_gate_cell {_*}]
    return [list $insts $nets]
}

proc release_cells {held} {
    lassign $held insts nets
    foreach inst $insts {
        $inst setDoNotTouch 0
    }
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# Place antenna diodes and keep the fixed cells where they were
# The antenna repair releases and moves the cells beside which it puts a
# diode, fixed ones too: a clock gate's enable pin is a signal pin, and in
# runs 25 and 26 gates that the tree had fixed moved up to 25 um, which left
# their trunk wires short of the pins. Every fixed cell is put back where it
# was and fixed again, and the next legalisation moves the diodes instead.
# The arguments are those of repair_antennas.
proc repair_antennas_keep_fixed {args} {
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend fixed [list $inst [$inst getLocation] [$inst getOrient]]
        }
    }
    repair_antennas {*}$args
    set moved 0
    foreach record $fixed {
        lassign $record inst location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr moved
        }
        $inst setPlacementStatus FIRM
    }
    puts "route: $moved fixed cells put back after the antenna repair"
}

# Repair slew and capacitance with the test ports free
# The functional constraints hold scan_en and scan_mode at 0, and the repair
# then leaves the scan-enable tree alone, while sign-off checks its slew in
# both modes. On a routed trial database the repair left 2,211 pins over
# the slew limit with the ports held and 720 with them free.
proc repair_design_free_test_ports {} {
    set test_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
}

# The geometry of a routed wire as text, to tell whether it changed
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            lappend text [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            lappend text [$decoder getPoint]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend text [$decoder getPoint_ext]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend text [[$decoder getTechVia] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend text [[$decoder getVia] getName]
        }
    }
    return $text
}
