# STAP power grid

source flow/settings.tcl

# Read the floorplan
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Connect the supply pins, with the array supply of every RAM on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps alternate VDD and VSS so that a VDD strap runs through
# every supply tap and a VSS strap lies next to it on the east.
set tap_pitch [expr {0.2 * $die_width}]
set strap_pitch [expr {$tap_pitch / $straps_between_taps}]
set strap_step [expr {$strap_pitch / 2}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_vdd [expr {fmod(0.1 * $die_width, $strap_pitch) - $core_left}]

# Define the core grid. Its rails join the TopMetal1 straps directly, because
# Metal5 straps over the logic left rail segments between the RAM columns
# unconnected.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_top -pitch $strap_pitch \
  -offset $first_vdd -spacing [expr {$strap_step - $strap_width_top}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Define the RAM grids. Metal5 straps 18 um apart from 14 um above the outline put a VDD
# strap inside both the VDD and the VDDARRAY band of every RAM in either
# orientation, including the 19 um array band of the 64x64 RAMs.
define_pdn_grid -name rams -macro -cells {RM_IHPSG13_1P_.*} -starts_with POWER -halo $macro_halo
add_pdn_stripe -grid rams -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}

# Build both grids
pdngen

# Block supply pins
proc add_supply_pin {net_name x y size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set half [expr {round($size * $dbu / 2)}]
  set center_x [expr {round($x * $dbu / 5) * 5}]
  set center_y [expr {round($y * $dbu / 5) * 5}]
  odb::dbBox_create $pin $layer [expr {$center_x - $half}] [expr {$center_y - $half}] \
    [expr {$center_x + $half}] [expr {$center_y + $half}]
  $pin setPlacementStatus FIRM
  puts [format "  %s pin at (%.3f, %.3f) um" $net_name [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
}

# Add the supply pins at the chip's taps
puts "Supply pins on TopMetal1"
foreach tap $supply_taps {
  lassign $tap share_x share_y
  set x [expr {$share_x * $die_width}]
  set y [expr {$share_y * $die_height}]
  add_supply_pin VDD $x $y $strap_width_top
  add_supply_pin VSS [expr {$x + $strap_step}] $y $strap_width_top
}

write_db $build_dir/pdn.odb
