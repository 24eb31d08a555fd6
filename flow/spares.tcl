# STAP spare cells

source flow/settings.tcl

# Read the detailed placement
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_db $build_dir/place_detail.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Collect the macros with their halos and the keep-out
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc is_blocked {x y} {
  foreach box $::blocked {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Lay the grid, leaving out points on macros and in the keep-out
set columns [expr {int(ceil($die_width / $spare_pitch))}]
set grid_rows [expr {int(ceil($die_height / $spare_pitch))}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {($column + 0.5) * $die_width / $columns}]
    set y [expr {($row + 0.5) * $die_height / $grid_rows}]
    if {![is_blocked $x $y]} {
      lappend points [list $x $y]
    }
  }
}
set grid_points [llength $points]

# Add a group at every cell still out of reach. The reach is planned short
# by a margin, because legalizing moves the group's cells a little.
set reach [expr {$spare_reach - $spare_reach_margin}]
set reach_squared [expr {$reach * $reach}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set covered 0
  foreach point $points {
    lassign $point point_x point_y
    if {($x - $point_x) ** 2 + ($y - $point_y) ** 2 <= $reach_squared} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend points [list $x $y]
  }
}
puts "Spare groups: [llength $points], $grid_points on the ${spare_pitch} um grid"

# Build each group: its cells in a strip at the point, inputs tied low, the
# flops' resets tied high and their clocks on core_clk
set clock_net [[$block findBTerm core_clk] getNet]
set low_master [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set spares {}
set fixed_cells {}
set group 0
foreach point $points {
  lassign $point x y
  set prefix spare_$group
  set members {}
  set index 0
  foreach name $spare_cells {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    lappend members $inst
    incr index
  }

  # Tie the inputs, at most tie_fanout pins on a tie cell
  set low_pins {}
  set high_pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        RESET_B { lappend high_pins $iterm }
        default { lappend low_pins $iterm }
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $low_pins]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $low_master ${prefix}_tie_low_[llength $ties]]
    set net [odb::dbNet_create $block ${prefix}_low_[llength $ties]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  set tie [odb::dbInst_create $block $high_master ${prefix}_tie_high]
  set net [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm L_HI] connect $net
  foreach iterm $high_pins {
    $iterm connect $net
  }
  lappend ties $tie

  # Place the group in one strip centered on its point
  set cells [concat $ties $members]
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set left [expr {max(0.0, min($die_width - $width, $x - $width / 2))}]
  foreach inst $cells {
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth] / double($dbu)}]
    lappend spares $inst
    if {[[$inst getMaster] getName] ne $scan_flop} {
      lappend fixed_cells $inst
    }
  }
  incr group
}
global_connect

# Legalize, then fix the groups
detailed_placement
check_placement -verbose
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# Keep repairs off the gates and ties. The flops stay free for the tree builder.
foreach inst $fixed_cells {
  $inst setDoNotTouch 1
}

# Write the table of groups
set table [open $build_dir/spares.txt w]
puts $table "group x_um y_um"
for {set group 0} {$group < [llength $points]} {incr group} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $spares {
    if {![string match "spare_${group}_*" [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  puts $table [format "%d %.1f %.1f" $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
close $table
puts "Spare cells: [llength $spares]"

write_db $build_dir/spares.odb
