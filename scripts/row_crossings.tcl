# Nets across the macro rows

source [file join [file dirname [info script]] .. flow settings.tcl]
set database [file join $place_dir 3_place.odb]
if {[info exists ::env(CROSSINGS_ODB)]} {
    set database $::env(CROSSINGS_ODB)
}
if {![file exists $database]} {
    puts "row_crossings: FAIL, $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Group the macros into rows
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
}
if {![dict size $rows]} {
    puts "row_crossings: FAIL, no macros in $database"
    exit 1
}
set core [$block getCoreArea]

# Give each pin a height
# A cell pin takes the middle of its cell, and a macro or port pin the
# middle of its own shape.
proc pin_y {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_repeater {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Collect the pin heights of one logical net
# Buffers and inverters added by synthesis, repair or the clock tree are
# followed through, so that a buffered net counts once.
proc logical_heights {net} {
    set heights {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            set box [$bterm getBBox]
            lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL" && ![dict exists $seen [$next getId]]} {
                    lappend pending $next
                }
            } elseif {![is_repeater $inst]} {
                lappend heights [pin_y $iterm]
            }
        }
    }
    return $heights
}

# Find the logical nets
# A net that a buffer or inverter drives belongs to the net ahead of it.
puts "row_crossings: tracing the nets of $database"
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driven_by_repeater 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
            set driven_by_repeater 1
        }
    }
    if {$driven_by_repeater} {
        continue
    }
    set heights [logical_heights $net]
    if {[llength $heights] > 1} {
        lappend spans [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
    }
}
puts "row_crossings: [llength $spans] logical nets"

# Count the nets across the middle of each row
# The free width is the core width that no macro of the row covers. The
# vertical tracks are those of met2 and of the unreserved met4 tracks in it.
puts [format "%-22s %10s %10s %10s %10s" "row (um)" free_um met2_tracks met4_tracks nets_across]
foreach key [lsort -decreasing -integer -index 0 [dict keys $rows]] {
    lassign $key y0 y1
    set middle [expr {($y0 + $y1) / 2}]
    set covered 0
    foreach span [dict get $rows $key] {
        incr covered [expr {[lindex $span 1] - [lindex $span 0]}]
    }
    set free [um [expr {[$core dx] - $covered}]]
    set across 0
    foreach span $spans {
        if {[lindex $span 0] < $middle && [lindex $span 1] > $middle} {
            incr across
        }
    }
    puts [format "%-22s %10.1f %10d %10d %10d" \
        [format "%.1f-%.1f" [um $y0] [um $y1]] $free [expr {int($free / 0.46)}] \
        [expr {int(0.75 * $free / 0.92)}] $across]
}
