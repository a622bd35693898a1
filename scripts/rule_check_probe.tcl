# Rule check probe database

# Writes a copy of a routed database in which a clock net that drives a clock
# gate also drives a flop and has a met2 wire, which the rule check must
# count as a trunk wire off met3/met4 (make rule-check-probe).
set script_dir [file dirname [info script]]
source [file join $script_dir .. flow backend_settings.tcl]

set source_odb $::env(PROBE_ODB)
set probe_odb $::env(PROBE_OUT)
puts "rule_check_probe: reading $source_odb"
if {![file exists $source_odb]} {
    puts "rule_check_probe: FAIL, $source_odb is missing"
    exit 1
}
read_db $source_odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_tree_built 1
load_mode func
lassign [clock_trunk_and_leaves] trunk_nets leaf_nets

# Pick a routed trunk net that drives a clock gate
set gate_net ""
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell && [$iterm isInputSignal]} {
            set gate_net $net
            set gate [$iterm getInst]
            break
        }
    }
    if {$gate_net ne ""} {
        break
    }
}
if {$gate_net eq ""} {
    puts "rule_check_probe: FAIL, no routed trunk net drives a clock gate"
    exit 1
}

# Move the nearest flop clock pin of a leaf net onto it
lassign [$gate getLocation] gate_x gate_y
set best ""
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set flop_pin $iterm
        }
    }
}
$flop_pin disconnect
$flop_pin connect $gate_net
set flop_name [[$flop_pin getInst] getName]/[[$flop_pin getMTerm] getName]
puts "rule_check_probe: [$gate_net getName] drives [$gate getName] and now $flop_name too"

# Add a met2 wire of 10 um from the flop's pin
set box [$flop_pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$gate_net getWire]
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * $dbu}]
$encoder end
puts [format "rule_check_probe: met2 wire added at (%.3f %.3f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

write_db $probe_odb
puts "rule_check_probe: wrote $probe_odb"
