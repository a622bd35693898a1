# Placement and supply check on a placed database

source [file join [file dirname [info script]] .. flow settings.tcl]
set database $::env(CHECK_ODB)
set failures 0

puts "check_place: reading $database"
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]

# Check standard-cell legality
utl::teeStringBegin
set illegal [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$illegal || [regexp {violation|ERROR} $text]} {
    puts "check_place: FAIL check_placement: $message"
    incr failures
}

# Check macro placement
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    puts "check_place: FAIL no macros found"
    incr failures
}
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    if {$status ni {PLACED FIRM LOCKED COVER}} {
        puts "check_place: FAIL macro $name is $status"
        incr failures
    }
    if {$orient ni {R0 MX MY R180}} {
        puts "check_place: FAIL macro $name turned to $orient, its pins are on met4"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check_place: FAIL macro $name lies outside the core"
        incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} {
        puts "check_place: FAIL macro $name is off the 5 nm grid"
        incr failures
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check_place: FAIL macros $name and $other overlap"
            incr failures
        }
    }
    lappend boxes $name $box
}
puts "check_place: [llength $macros] macros checked"

# Check that every supply pin has a net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$open_pins < 10} {
                puts "check_place: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    puts "check_place: FAIL $open_pins supply pins without a supply net"
    incr failures
}

# Check that each supply grid is connected
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "check_place: FAIL power grid of [$net getName]: $message"
        incr failures
    }
}
if {$supplies < 2} {
    puts "check_place: FAIL $supplies supply nets found"
    incr failures
}

if {$failures} {
    puts "check_place: FAILED with $failures problems"
    exit 1
}
puts "check_place: passed"
