# Lecce-PRU flow settings

set design lecce_pru
set project_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir [file join $project_root build]
}

if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
} else {
    set threads 4
}
if {[info exists ::env(LANES)]} {
    set lanes $::env(LANES)
} else {
    set lanes 3
}

# Kit views
set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set cell_lib_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set sram_kit_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set tech_lef [file join $platform_dir lef sky130_fd_sc_hd.tlef]
set cell_lef [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
set lib_slow [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib]
set lib_fast [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib]
set lib_typical [file join $cell_lib_dir sky130_fd_sc_hd__tt_025C_1v80.lib]

# SRAM macro
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_kit_lef [file join $sram_kit_dir lef $sram_master.lef]
set sram_kit_lib [file join $sram_kit_dir lib ${sram_master}_TT_1p8V_25C.lib]
set sram_power_pin vccd1
set sram_ground_pin vssd1

# Tightened technology setup
set tech_dir [file join $build_dir tech]
set sram_lef [file join $tech_dir $sram_master.lef]
set sram_lib [file join $tech_dir $sram_master.lib]
set padded_masters_file [file join $tech_dir padded_masters.txt]
set padding_tcl [file join $tech_dir padding.tcl]
set rules_tcl [file join $tech_dir rules.tcl]

# Cells kept out of mapping and repair
# Probe cells carry metal on every layer, and the lpflow cells belong to other supplies.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Synthesis
if {[info exists ::env(RTL_LIST)]} {
    set rtl_list [file normalize $::env(RTL_LIST)]
} else {
    set rtl_list [file join $project_root flow rtl.f]
}
if {[info exists ::env(SYNTH_DIR)]} {
    set synth_dir [file normalize $::env(SYNTH_DIR)]
} else {
    set synth_dir [file join $build_dir synth]
}
set synth_netlist [file join $synth_dir $design.v]
set synth_report [file join $synth_dir report.txt]
set abc_delay_ps 10000
set tie_cell sky130_fd_sc_hd__conb_1
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4

# Constraints
set func_sdc [file join $project_root constraints func.sdc]
set shift_sdc [file join $project_root constraints shift.sdc]

# Floorplan and power grid
set floorplan_dir [file join $build_dir floorplan]
set floorplan_odb [file join $floorplan_dir 1_floorplan.odb]
set pdn_dir [file join $build_dir pdn]
set pdn_odb [file join $pdn_dir 2_pdn.odb]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set pin_layer_horizontal met3
set pin_layer_vertical met4
set supply_layers {met4 met5}

# Placement and routing
set place_dir [file join $build_dir place]
set place_odb [file join $place_dir 3_place.odb]
set min_signal_layer met1
set max_signal_layer met4
set min_clock_layer met3
set max_clock_layer met4
set rc_tcl [file join $platform_dir setRC.tcl]
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Extraction
set rcx_dir [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
set rcx_rules_max [file join $rcx_dir rules.openrcx.sky130A.max.calibre]
set rcx_rules_min [file join $rcx_dir rules.openrcx.sky130A.min.calibre]
set rcx_rules_nom [file join $rcx_dir rules.openrcx.sky130A.nom.calibre]

# Expand the RTL list, one path or glob a line from the project root
proc read_rtl_list {path} {
    set files {}
    set handle [open $path r]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set found [lsort [glob -nocomplain -directory $::project_root $line]]
        if {![llength $found]} {
            error "RTL list $path: nothing matches $line"
        }
        lappend files {*}$found
    }
    close $handle
    return $files
}
