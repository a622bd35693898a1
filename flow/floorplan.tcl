# Lecce-PRU floorplan

source [file join [file dirname [info script]] settings.tcl]
source $rules_tcl
file mkdir $floorplan_dir

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_slow
read_liberty $sram_lib
read_verilog $synth_netlist
link_design $design
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
    return [expr {$value / double($::dbu)}]
}

# Measure the synthesised cell area
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}

# Swap in scan flops
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Measure the cell area with the scan flops in
set cell_area 0.0
set macro_area 0.0
set sram_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend sram_insts $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d cells, %.0f um2 of standard cells with scan flops, %d SRAMs" \
    [expr {[llength [$block getInsts]] - [llength $sram_insts]}] $cell_area [llength $sram_insts]]
if {[llength $sram_insts] != 10} {
    error "floorplan: the arrangement holds 10 instances of $sram_master (LANES = 3), the netlist has [llength $sram_insts]"
}

# Find the macros by role
proc find_sram {pattern} {
    set found {}
    foreach inst $::sram_insts {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAMs match $pattern"
    }
    return [lindex $found 0]
}

set derand_low [find_sram {u_derandomizer\..*u_sram_low\.}]
set derand_high [find_sram {u_derandomizer\..*u_sram_high\.}]
foreach lane {0 1 2} {
    foreach half {0 1} {
        set coef($lane,$half) [find_sram "g_lane\\\[$lane\\\]\\..*u_coef_bank\\..*g_macro\\\[$half\\\]\\."]
    }
}
foreach bank {0 1} {
    set shape($bank) [find_sram "g_shape\\\[$bank\\\]\\..*u_shape_bank\\."]
}

set sram [$db findMaster $sram_master]
set macro_width [to_um [$sram getWidth]]
set macro_height [to_um [$sram getHeight]]
foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width [to_um [$site_object getWidth]]
set row_height [to_um [$site_object getHeight]]

# Size the core
# The core is a 1.5:1 rectangle at 45% starting utilization, standing upright
# so that two columns of five macros fit. Its width is rounded to 0.92 um past
# a multiple of 3.68 um, which with the 7.36 um margin puts both sides of the
# met4 ring midway between reserved tracks.
set core_target [expr {$cell_area / 0.45 + $macro_area}]
set core_width [expr {sqrt($core_target / 1.5)}]
set core_width [expr {0.92 + 3.68 * round(($core_width - 0.92) / 3.68)}]
set core_height [expr {round(1.5 * $core_width / $row_height) * $row_height}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, starting utilization %.1f%%" \
    $core_width $core_height [expr {$core_height / $core_width}] [expr {100 * $utilization}]]

# Check that the arrangement fits
set halo_x [expr {6 * $site_width}]
set halo_y $row_height
set north_strip 30.0
set south_strip 40.0
set port0_channel 62.0
set min_channel 40.0
set spare_x [expr {$core_width - 2 * $macro_width}]
set spare_y [expr {$core_height - 5 * $macro_height}]
set need_x [expr {3 * $min_channel + 2 * $site_width}]
set need_y [expr {$north_strip + $south_strip + 2 * $port0_channel + 2 * $min_channel}]
if {$spare_x < $need_x || $spare_y < $need_y} {
    error [format "floorplan: %.0f um2 of cells gives %.1f x %.1f um beside the macros, the arrangement needs %.1f x %.1f" \
        $cell_area $spare_x $spare_y $need_x $need_y]
}

# Lay out the die
set margin_x 7.36
set margin_y [expr {3 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir make_tracks.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Snap a macro origin to its met4 phase
# The macro's met4 pins sit on a 0.68 um grid, off the 0.92 um tracks. With
# the origin of an R0 or MX macro 2.73 um past a reserved track (2.25 um for
# MY or R180), modulo 3.68 um, the fewest pins lie within reach of a reserved
# track's keep-out.
proc snap_phase {x orient direction} {
    set phase [expr {$orient in {R0 MX} ? 2.73 : 2.25}]
    set pitch [expr {$::reserved_track_pitch * $::reserved_track_step}]
    set steps [expr {($x - $::reserved_track_offset - $phase) / $pitch}]
    switch $direction {
        up {set steps [expr {ceil($steps - 1e-6)}]}
        down {set steps [expr {floor($steps + 1e-6)}]}
        default {set steps [expr {round($steps)}]}
    }
    return [expr {$::reserved_track_offset + $phase + $steps * $pitch}]
}

# Share the spare width
# Both macro columns stand flush with the core's sides, so that no strip of
# logic is shut in behind a column, and the centre column takes all the spare
# width. The slivers left by the met4 phase are narrower than the halo plus a
# site, so they hold no row. In the north row derandomizer low moves east to
# open the input pocket and leaves a gap of about 60 um to derandomizer high.
set west_x [snap_phase $core_x0 R0 up]
set east_x [snap_phase [expr {$core_x1 - $macro_width}] MY down]
set pocket_x [snap_phase [expr {$east_x - 60.0 - $macro_width}] MX down]

# Share the spare height
# Macro top edges sit 0.8 um above a multiple of 6.9 um, the pitch at which
# these SRAMs routed without overflow. The strips and channels A and B' are
# sized by track count, and channels B and C, which hold the lane loops,
# share the rest.
proc snap_top {y direction} {
    set steps [expr {($y - 0.8) / 6.9}]
    switch $direction {
        up {set steps [expr {ceil($steps - 1e-6)}]}
        down {set steps [expr {floor($steps + 1e-6)}]}
        default {set steps [expr {round($steps)}]}
    }
    return [expr {0.8 + 6.9 * $steps}]
}

set top(5) [snap_top [expr {$core_y0 + $south_strip + $macro_height}] up]
set top(1) [snap_top [expr {$core_y1 - $north_strip}] down]
set loop_channel [expr {($top(1) - $top(5) - 4 * $macro_height - 2 * $port0_channel) / 2.0}]
set top(4) [snap_top [expr {$top(5) + $loop_channel + $macro_height}] nearest]
set top(3) [snap_top [expr {$top(4) + $port0_channel + $macro_height}] nearest]
set top(2) [snap_top [expr {$top(3) + $loop_channel + $macro_height}] nearest]
foreach row {1 2 3 4 5} {
    set row_y($row) [expr {$top($row) - $macro_height}]
}

# Place the macros
# The derandomizer takes the north row, so that nothing has to cross the gap
# beside the input pocket. Each lane's two macros stack in one column with
# their read edges facing the channel between them. The east column is
# mirrored so that every port-1 address side faces the centre column.
# Quarter turns are never used because the pins are on met4.
set placement [list \
    $derand_low $pocket_x 1 MX \
    $derand_high $east_x 1 R180 \
    $coef(2,0) $west_x 2 MX \
    $coef(1,0) $east_x 2 R180 \
    $coef(2,1) $west_x 3 R0 \
    $coef(1,1) $east_x 3 MY \
    $coef(0,0) $west_x 4 MX \
    $shape(0) $east_x 4 R180 \
    $coef(0,1) $west_x 5 R0 \
    $shape(1) $east_x 5 MY]

foreach {inst x row orient} $placement {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $row_y($row)]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [um $halo_x] [um $halo_y] [um $halo_x] [um $halo_y]
    puts [format "floorplan: %-4s at (%8.2f, %8.2f) %s" $orient $x $row_y($row) [$inst getName]]
}

# Record the region outlines
set west_x1 [expr {$west_x + $macro_width}]
set pocket_x1 [expr {$pocket_x + $macro_width}]
set regions [list \
    north_strip $core_x0 $top(1) $core_x1 $core_y1 \
    channel_a $core_x0 $top(2) $core_x1 $row_y(1) \
    channel_b $core_x0 $top(3) $core_x1 $row_y(2) \
    channel_b2 $core_x0 $top(4) $core_x1 $row_y(3) \
    channel_c $core_x0 $top(5) $core_x1 $row_y(4) \
    south_strip $core_x0 $core_y0 $core_x1 $row_y(5) \
    pocket $core_x0 $row_y(1) $pocket_x $top(1) \
    derand_gap $pocket_x1 $row_y(1) $east_x $top(1) \
    centre_row2 $west_x1 $row_y(2) $east_x $top(2) \
    centre_row3 $west_x1 $row_y(3) $east_x $top(3) \
    centre_row4 $west_x1 $row_y(4) $east_x $top(4) \
    centre_row5 $west_x1 $row_y(5) $east_x $top(5)]
odb::dbStringProperty_create $block floorplan_regions $regions
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block floorplan_synth_area_um2 $synth_area

set report [open [file join $floorplan_dir floorplan.rpt] w]
puts $report "# Generated by flow/floorplan.tcl"
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
    $core_width $core_height $core_x0 $core_y0 $die_x1 $die_y1]
puts $report [format "cell area with scan flops %.0f um2, macro area %.0f um2, starting utilization %.2f%%" \
    $cell_area $macro_area [expr {100 * $utilization}]]
foreach {name x0 y0 x1 y1} $regions {
    puts $report [format "%-18s %8.2f %8.2f %8.2f %8.2f  %7.2f x %7.2f um" \
        $name $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
close $report
puts [exec cat [file join $floorplan_dir floorplan.rpt]]

# Place the pins
# Clock pins go on met4 tracks midway between reserved tracks and between
# power straps, so that the clock trunk starts on met4.
proc port_bits {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {$names eq {}} {
        error "floorplan: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

proc place_edge {names edge layer start pitch} {
    set position $start
    foreach name $names {
        switch $edge {
            west {place_pin -pin_name $name -layer $layer -location [list 0.5 $position] -pin_size {1.0 0.3}}
            east {place_pin -pin_name $name -layer $layer -location [list [expr {$::die_x1 - 0.5}] $position] -pin_size {1.0 0.3}}
            south {place_pin -pin_name $name -layer $layer -location [list $position 0.5] -pin_size {0.14 1.0}}
        }
        set position [expr {$position + $pitch}]
    }
}

proc clock_track {x} {
    set step [expr {4 * $::reserved_track_pitch * 4}]
    set first [expr {$::reserved_track_offset + 10 * $::reserved_track_pitch}]
    return [expr {$first + $step * round(($x - $first) / $step)}]
}

proc met3_track {y} {
    return [expr {0.34 + 0.68 * round(($y - 0.34) / 0.68)}]
}

proc met2_track {x} {
    return [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
}

# Place the trigger link on the west edge beside the pocket
set pocket_middle [expr {($row_y(1) + $top(1)) / 2.0}]
set link_pins [concat [lreverse [port_bits tb_data*]] tb_valid tb_ready]
set link_pins [linsert $link_pins 55 clk_sample rst_sample_n]
set link_top [met3_track [expr {$pocket_middle + 1.36 * [llength $link_pins] / 2.0}]]
place_edge $link_pins west met3 $link_top -1.36

# Place the result link on the east edge beside channel B'
set result_middle [expr {($top(4) + $row_y(3)) / 2.0}]
set result_pins [concat res_ready res_valid [lreverse [port_bits res_data*]]]
set result_top [met3_track [expr {$result_middle + 0.68 * [llength $result_pins] / 2.0}]]
place_edge $result_pins east met3 $result_top -0.68

# Place scan, register port and clocks on the south edge
# The core clock enters below the centre column, whose trunk runs north
# through the block. The register port sits west of it, below the register
# bridge, and the scan inputs and outputs sit under the two macro columns.
set centre_x [expr {($west_x1 + $east_x) / 2.0}]
set clock_x [clock_track $centre_x]
place_pin -pin_name clk_core -layer met4 -location [list $clock_x 0.5] -pin_size {0.3 1.0}
place_edge rst_core_n south met2 [met2_track [expr {$clock_x + 3.0}]] 0.92

set request_pins [concat rp_req rp_write [port_bits rp_addr*] [port_bits rp_wdata*]]
set response_pins [concat rp_ack [port_bits rp_rdata*]]
set reg_clock_x [clock_track [expr {$clock_x - 40.0}]]
place_pin -pin_name clk_reg -layer met4 -location [list $reg_clock_x 0.5] -pin_size {0.3 1.0}
place_edge rst_reg_n south met2 [met2_track [expr {$reg_clock_x + 3.0}]] 0.92
place_edge [lreverse $response_pins] south met2 [met2_track [expr {$reg_clock_x - 3.0}]] -0.92
place_edge $request_pins south met2 [met2_track [expr {$clock_x + 6.0}]] 0.92

set scan_pins [concat scan_mode scan_en [port_bits scan_in*]]
place_edge $scan_pins south met2 [met2_track [expr {$west_x + $macro_width / 2.0}]] 1.84
place_edge [port_bits scan_out*] south met2 [met2_track [expr {$east_x + $macro_width / 2.0}]] 1.84

# Duplicate tie cells
set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/$tie_cell/LO
repair_tie_fanout -separation 5 $tie_lib/$tie_cell/HI

# Insert taps
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# Block reserved met4 tracks
# Only a macro footprint is exempt, where the SRAM already closes the track.
# The obstruction is one minimum wire wide, so the router's own spacing keeps
# every met4 shape the keep-out distance from the centre line.
set met4 [$tech findLayer met4]
set obstruction_half [expr {$reserved_track_keepout - [to_um [$met4 getSpacing]]}]
set reserved_pitch [expr {$reserved_track_pitch * $reserved_track_step}]
set macro_boxes {}
foreach inst $sram_insts {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_boxes [lsort -integer -index 1 $macro_boxes]
set obstructions 0
for {set x $reserved_track_offset} {$x < $die_x1} {set x [expr {$x + $reserved_pitch}]} {
    set left [um [expr {$x - $obstruction_half}]]
    set right [um [expr {$x + $obstruction_half}]]
    set bottom 0
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {[um $x] <= $mx0 || [um $x] >= $mx1} {
            continue
        }
        if {$my0 > $bottom} {
            odb::dbObstruction_create $block $met4 $left $bottom $right $my0
            incr obstructions
        }
        set bottom $my1
    }
    odb::dbObstruction_create $block $met4 $left $bottom $right [um $die_y1]
    incr obstructions
}
puts "floorplan: $obstructions met4 obstructions on reserved tracks"

# Keep the north and south strips for port-0 wiring
# Cells in these strips reach the rest only through the centre column's ends,
# and their rows lie under the port-0 wires of the outer macro rows, so global
# placement fills them to at most 40%.
foreach {y0 y1} [list $core_y0 $row_y(5) $top(1) $core_y1] {
    set blockage [odb::dbBlockage_create $block [um $core_x0] [um $y0] [um $core_x1] [um $y1]]
    $blockage setSoft
    $blockage setMaxDensity 40
}

# Save
write_db $floorplan_odb
puts "floorplan: wrote $floorplan_odb"
