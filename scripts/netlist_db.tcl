# Synthesised netlist as a database

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the views and link the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_slow
read_liberty $sram_lib
read_verilog $synth_netlist
link_design $design

# Save it for the constraint checks
set output [file join $synth_dir $design.odb]
write_db $output
puts "netlist_db: wrote $output"
