# Standard-cell power from one simulated window

set test $env(IDLE_TEST)
set out $env(IDLE_OUT)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Read the typical views and the netlist
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty build/tech/$sram.lib
read_verilog $env(IDLE_NETLIST)
link_design lecce_pru
read_sdc constraints/func.sdc
if {$env(IDLE_SPEF) ne ""} {
    read_spef $env(IDLE_SPEF)
}

# Annotate the window's activity
read_vcd -scope lecce_pru_tb/dut $env(IDLE_VCD)
report_activity_annotation > $out/${test}_annotation.rpt
set annotated -1
set unannotated -1
set stream [open $out/${test}_annotation.rpt]
foreach line [split [read $stream] "\n"] {
    regexp {^vcd\s+([0-9]+)$} $line -> annotated
    regexp {^unannotated\s+([0-9]+)$} $line -> unannotated
}
close $stream
set macros [get_cells -filter "ref_name == $sram"]
set macro_pins [llength [get_pins -of_objects $macros]]
puts "idle_power: $test annotates $annotated pins, leaves $unannotated unannotated ($macro_pins on the macros)"
if {$annotated <= 0 || $unannotated < 0} {
    puts "idle_power: no activity annotated from $env(IDLE_VCD)"
    exit 1
}
# Leave only macro pins without activity, because the SRAM model is not recorded.
if {$unannotated > $macro_pins} {
    puts "idle_power: standard-cell pins are missing from the activity"
    exit 1
}

# Report the whole block and each macro
report_power -digits 6 > $out/${test}_power.rpt
report_power -instances $macros -digits 6 > $out/${test}_macros.rpt

# Read the totals back
set total ""
set stream [open $out/${test}_power.rpt]
foreach line [split [read $stream] "\n"] {
    regexp {^Total\s+\S+\s+\S+\s+\S+\s+([-+.eE0-9]+)\s} $line -> total
}
close $stream
if {$total eq "" || ![string is double -strict $total]} {
    puts "idle_power: no Total line in $out/${test}_power.rpt"
    exit 1
}
set macro_total 0.0
set macro_count 0
set stream [open $out/${test}_macros.rpt]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+\S} $line -> internal switching leakage power]} {
        set macro_total [expr {$macro_total + $power}]
        incr macro_count
    }
}
close $stream
if {$macro_count != [llength $macros] || $macro_count == 0} {
    puts "idle_power: read $macro_count macro lines for [llength $macros] macros in $out/${test}_macros.rpt"
    exit 1
}

# Write the standard-cell figure
set cells [expr {$total - $macro_total}]
set stream [open $out/${test}_result.txt w]
puts $stream "total $total"
puts $stream "macros $macro_total"
puts $stream "cells $cells"
close $stream
puts [format "idle_power: %s total %.4f mW, %d macros %.4f mW at default activity, standard cells %.4f mW" \
    $test [expr {$total * 1e3}] $macro_count [expr {$macro_total * 1e3}] [expr {$cells * 1e3}]]
