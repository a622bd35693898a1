# Starting and final utilization

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

set database $final_odb
if {[info exists ::env(UTILIZATION_ODB)]} {
    set database $::env(UTILIZATION_ODB)
}
set target 45.0
if {[info exists ::env(UTILIZATION_TARGET)]} {
    set target $::env(UTILIZATION_TARGET)
}
puts "utilization: reading $database"
if {![file exists $database]} {
    puts "utilization: FAIL, $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the cell and macro areas
# Fill and tap cells are left out, as in the plan's definition,
# which counts the logic over the core area less the macros.
set physical_masters [list $tap_cell {*}$fill_cells]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getName] ni $physical_masters} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
if {$macro_area <= 0 || $free_area <= 0} {
    puts "utilization: FAIL, no macros or no free core area in $database"
    exit 1
}

# Read the starting cell area that the floorplan recorded
set recorded [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
if {$recorded eq "NULL"} {
    puts "utilization: FAIL, the database carries no starting cell area from the floorplan"
    exit 1
}
set starting [expr {100.0 * [$recorded getValue] / $free_area}]
set final [expr {100.0 * $cell_area / $free_area}]

puts [format "utilization: starting %.2f%% (%.0f um2 of synthesised cells with scan flops)" $starting [$recorded getValue]]
puts [format "utilization: final %.2f%% (%.0f um2 of cells without fill and taps)" $final $cell_area]
puts [format "utilization: core less macros %.0f um2" $free_area]

# Hold the starting figure to the target
if {abs($starting - $target) > 0.5} {
    puts [format "utilization: FAIL, starting utilization %.2f%% is not within 0.5 points of %.1f%%" $starting $target]
    exit 1
}
puts [format "utilization: PASS, starting utilization within 0.5 points of %.1f%%" $target]
