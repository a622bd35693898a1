# Lecce-PRU power grid

source [file join [file dirname [info script]] settings.tcl]
source $rules_tcl
file mkdir $pdn_dir

read_db $floorplan_odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern "^${sram_power_pin}\$"
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern "^${sram_ground_pin}\$"
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Place the met4 straps
# Strap centres sit midway between reserved tracks, at 2.30 + 14.72 k um from
# the die origin. The pitch is a multiple of 7.36 um and the second net is half
# a pitch on, so it also lands midway. The clock pins use the free positions
# 7.36 um from each strap. The stripe offset counts to the first centre.
set strap_width 1.6
set strap_pitch 29.44
set midway [expr {$reserved_track_offset + $reserved_track_pitch * $reserved_track_step / 2.0}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_centre [expr {$midway + $strap_pitch / 2.0 * ceil(($core_x0 + 3.0 - $midway) / ($strap_pitch / 2.0))}]
set strap_offset [expr {$first_centre - $core_x0}]

# Size the met5 straps
# Static drop at the block centre, fed from both ends, is I R L / (8 N w).
# Eight SRAMs at 5 mW and about 50 mW of cells give 50 mA per rail, so
# 3.2 um straps at a 54.4 um pitch (27 per net) keep met5 near 7 mV.
set top_width 3.2
set top_pitch 54.4

# Build the grid
# The met4/met5 ring gives the short rows of the west and east strips both
# rails, and the met5 straps run out to the die edge as the block's pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_ring -grid core_grid -layers {met4 met5} -widths {1.6 1.6} -spacings {2.08 2.08} -core_offsets {0.58 0.58}
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer met5 -width $top_width -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2.0 - $top_width}] -offset [expr {$top_pitch / 4.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Check both nets
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning

write_db $pdn_odb
puts "pdn: wrote $pdn_odb"
