# Lecce-PRU back-end settings

source [file join [file dirname [info script]] settings.tcl]

# Clock tree
set cts_dir [file join $build_dir cts]
set cts_odb [file join $cts_dir 4_cts.odb]
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_port_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_2}
set clock_skew_limit 0.6

# Padding window below the latest clk_core sink
# The trimming passes leave a padded branch up to 0.33 ns under its floor,
# so the core sinks spread over the window and that step at the slow corner.
set clock_pad_window 0.15
set setup_margin 0.05

# Hold margins by mode
# The routing stage repairs hold again on global-route parasitics, so the
# tree's repair keeps a small margin. At 0.15 ns in the functional mode the
# repair after the tree inserted 2,086 hold buffers on run 19's placement and
# took the slow corner's setup from +0.69 to -1.09 ns; at 0.05 ns it inserted
# 434 and setup stayed at +0.74 ns.
set hold_margins {func 0.05 shift 0.05}
set hold_margin [dict get $hold_margins func]

# Routing
# The adjustment is the share of each layer's tracks that global routing
# leaves to the detailed router. met4 already loses every fourth track to
# the reserved-track obstructions, so it keeps a small share.
set route_dir [file join $build_dir route]
set route_odb [file join $route_dir 5_route.odb]
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set diode_cell sky130_fd_sc_hd__diode_2
set diode_pin DIODE

# Final database and streaming
set final_dir [file join $build_dir final]
set final_odb [file join $final_dir 6_final.odb]
set final_def [file join $final_dir 6_final.def]
set final_netlist [file join $final_dir $design.v]
set final_gds [file join $final_dir $design.gds]
set cell_gds [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd gds sky130_fd_sc_hd.gds]
set sram_gds [file join $sram_kit_dir gds $sram_master.gds]
set klayout_tech [file join $platform_dir sky130hd.lyt]

# Hand-off views
set handoff_dir [file join $build_dir handoff]
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}

# Load one mode at the slow and fast corners
# Each mode gets a session of its own, because the port budgets of the
# constraints follow the tree only with plain corners (define_corners), not
# with scenes of several modes. The SRAM has a typical view only, so both
# corners carry it, derated by the constraints.
proc load_mode {mode} {
    define_corners slow fast
    read_liberty -corner slow $::lib_slow
    read_liberty -corner fast $::lib_fast
    read_liberty -corner slow $::sram_lib
    read_liberty -corner fast $::sram_lib
    read_sdc [dict get [list func $::func_sdc shift $::shift_sdc] $mode]
}

# Set the routing layers and the global-routing capacity
proc set_layers {} {
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
        -clock $::min_clock_layer-$::max_clock_layer
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Split the clock nets into trunk and leaf nets
# A leaf net drives register clock pins only: flops, SRAMs and the scan
# lock-up latches. Every other clock net with two or more pins belongs to the
# trunk, from the clock port to the last buffer ahead of the leaves, and that
# includes a net that drives clock gates or tree buffers beside some flops,
# because it lies ahead of the last buffer for every flop behind those cells.
# Antenna diodes are no loads of the tree, so a leaf net keeps its class when
# the routing stage gives it diodes. Returns the two lists of nets.
proc clock_trunk_and_leaves {} {
    set sink_ids [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set sink_ids [[sta::sta_to_db_pin $pin] getId] 1
    }
    foreach pin [all_registers -level_sensitive -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
            dict set sink_ids [$iterm getId] 1
        }
    }
    set trunk {}
    set leaves {}
    foreach net [sta::find_all_clk_nets] {
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
                continue
            }
            if {[dict exists $sink_ids [$iterm getId]]} {
                incr registers
            } else {
                incr others
            }
        }
        if {$registers && !$others} {
            lappend leaves $net
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend trunk $net
        }
    }
    return [list $trunk $leaves]
}

# Append a slack table of both corners to a report
proc write_slack_table {path title} {
    set handle [open $path a]
    puts $handle "\n$title"
    puts $handle [format "%-12s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach scene {slow fast} {
        set values {}
        foreach min_max {max min} {
            lappend values [expr {1e9 * [sta::worst_slack_scene $scene $min_max]}]
            lappend values [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
        }
        puts $handle [format "%-12s %10.3f %10.3f %10.3f %10.3f" $scene {*}$values]
    }
    close $handle
}

# Late latency of every flop and SRAM clock pin at one corner
# Returns a dict of clock, pin and latency in ns for the rising edge, with
# each pin by its name or, with key iterm, by the database id of its pin.
# Clock gates are left out, because they are no end points of the tree.
proc clock_sink_latencies {scene {key name}} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> path_scene clock]} {
                continue
            }
            if {$path_scene ne $scene} {
                continue
            }
            set latency [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
            if {$key eq "iterm"} {
                set name [[sta::sta_to_db_pin $pin] getId]
            } else {
                set name [get_full_name $pin]
            }
            if {![dict exists $latencies $clock $name] || $latency > [dict get $latencies $clock $name]} {
                dict set latencies $clock $name $latency
            }
        }
        $paths finish
    }
    return $latencies
}
