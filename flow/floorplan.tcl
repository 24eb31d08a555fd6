# STAP floorplan

source flow/settings.tcl

# Read the design
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build_dir/synth/stap.v
link_design stap
read_sdc $main_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Queries by master and instance
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc macro_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Sum the cell area as it will be after the scan swap
set scan_area [master_area $scan_flop]
set cell_area 0.0
set register_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    continue
  }
  if {[$master getName] eq $plain_flop} {
    set cell_area [expr {$cell_area + $scan_area}]
    set register_area [expr {$register_area + $scan_area}]
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
set logic_per_register [expr {$cell_area / $register_area}]

# Solve W * H - halos - (H / 4)^2 = cells / utilization with W = 1.5 H. The
# derived outline is printed as a check only; the die is the fixed one of
# the settings.
set free_needed [expr {$cell_area / $target_utilization}]
set shape [expr {$aspect_ratio - $keepout_share * $keepout_share}]
set exact_height [expr {sqrt(($free_needed + $halo_area) / $shape)}]
set steps [expr {round($exact_height / $die_step_y)}]
set derived_width [expr {$steps * $die_step_x}]
set derived_height [expr {$steps * $die_step_y}]
set derived_keepout [expr {$keepout_share * $derived_height}]
set free_area [expr {$die_width * $die_height - $halo_area - $keepout_side * $keepout_side}]

# Print the derivation
puts "Outline derivation"
puts [format "  netlist cells after scan swap  %12.0f um2" $cell_area]
puts [format "  macros                         %12.0f um2, %.0f with %.0f um halos" $macro_area $halo_area $macro_halo]
puts [format "  free area needed at %.0f%%       %12.0f um2" [expr {100 * $target_utilization}] $free_needed]
puts [format "  height sqrt((free + halos) / (%.2f - %.4f)) = %.1f um" $aspect_ratio [expr {$keepout_share * $keepout_share}] $exact_height]
puts [format "  derived outline %.2f x %.2f um, keep-out %.2f um square (not used)" $derived_width $derived_height $derived_keepout]
puts [format "  fixed outline %.2f x %.2f um, keep-out %.2f um square" $die_width $die_height $keepout_side]
puts [format "  starting utilization %.2f%% of %.0f um2" [expr {100 * $cell_area / $free_area}] $free_area]

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep the core's edges for the macro rows
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Keep out the PLL corner on every layer
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]
set keepout_box [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set blockage [odb::dbBlockage_create $block {*}$keepout_box]
$blockage setSoft 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# Shorten the rows that run into the keep-out, and those just below it,
# whose rails could not reach a strap past the keep-out's edge. The rows
# beside the keep-out end two sites short of it, because the cells' wells
# and implants reach up to 0.24 um past their outlines.
set site_width [expr {round($track_pitch_x * $dbu)}]
set row_limit [expr {[lindex $keepout_box 1] - round($keepout_row_margin * $dbu)}]
set row_end [expr {[lindex $keepout_box 0] - 2 * $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit || [$box xMax] <= [lindex $keepout_box 0]} continue
  set origin [$row getOrigin]
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {($row_end - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $site_width
}

# Size the channels from the registers of the units placed in them
proc unit_area {patterns} {
  global block plain_flop scan_area logic_per_register
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string first $pattern $name] >= 0} {
        set area [expr {$area + $scan_area * $logic_per_register}]
        break
      }
    }
  }
  return $area
}

proc channel_height {area width} {
  global region_density least_channel macro_halo
  set height [expr {$area / ($region_density * $width) + 2 * $macro_halo}]
  expr {max($least_channel, ceil($height))}
}

# Find the RAMs by master, in name order: pair a before b, link 0 first
set snapshots [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set weights [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set codes [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set covariances [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
lassign [macro_size [lindex $weights 0]] west_width weight_height
lassign [macro_size [lindex $snapshots 0]] snapshot_width snapshot_height
lassign [macro_size [lindex $codes 0]] code_width code_height
lassign [macro_size [lindex $covariances 0]] covariance_width covariance_height

# Size the channels of the west column and the covariance column
set weight_channel [channel_height [unit_area $weight_channel_units] $west_width]
set snapshot_channel [channel_height [unit_area $snapshot_channel_units] $west_width]
set code_channel [channel_height [expr {[unit_area $code_channel_units] / 2}] $code_width]
set covariance_channel [channel_height [expr {[unit_area $covariance_channel_units] / 4}] $covariance_width]
set pair_gap [expr {2 * $macro_halo}]

# Place a facing pair: the upper macro faces down (R0), the lower one up (MX)
proc place_pair {upper lower x y channel} {
  lassign [macro_size $lower] width height
  place_macro -macro_name $lower -location [list $x $y] -orientation MX
  set upper_y [expr {$y + $height + $channel}]
  place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0
  lassign [macro_size $upper] width upper_height
  expr {$upper_y + $upper_height}
}

# Shrink the west channels evenly where they do not fit the column. They open
# east into the engine column, which takes what they cannot hold.
set west_macros [expr {4 * $code_height + 2 * $weight_height + 2 * $snapshot_height}]
set west_room [expr {$core_top - $core_bottom - $edge_margin - $least_channel - $west_macros - 3 * $pair_gap}]
set west_wanted [expr {2 * $code_channel + $weight_channel + $snapshot_channel}]
if {$west_wanted > $west_room} {
  set least_total [expr {4 * $least_channel}]
  set scale [expr {($west_room - $least_total) / ($west_wanted - $least_total)}]
  puts [format "West channels need %.0f um of %.0f, so their share above %.0f um is scaled by %.2f" \
    $west_wanted $west_room $least_channel $scale]
  foreach channel {code_channel weight_channel snapshot_channel} {
    set $channel [expr {floor($least_channel + ([set $channel] - $least_channel) * $scale)}]
  }
}

# West column, from the south edge: code pairs, weight pair, snapshot pair
set y [expr {$core_bottom + $edge_margin}]
set y [place_pair [lindex $codes 2] [lindex $codes 3] $core_left $y $code_channel]
set y [expr {$y + $pair_gap}]
set y [place_pair [lindex $codes 0] [lindex $codes 1] $core_left $y $code_channel]
set y [expr {$y + $pair_gap}]
set weight_channel_bottom [expr {$y + $weight_height + $macro_halo}]
set y [place_pair [lindex $weights 0] [lindex $weights 1] $core_left $y $weight_channel]
set weight_channel_top [expr {$y - $weight_height - $macro_halo}]
set y [expr {$y + $pair_gap}]
set y [place_pair [lindex $snapshots 0] [lindex $snapshots 1] $core_left $y $snapshot_channel]
set north_strip [expr {$core_top - $y}]

# Covariance column, against the keep-out, pair 0 at the north edge. Placement
# aligns the pins to the tracks, which can move a macro east by a fraction of a
# track, so the column keeps 1 um more from the keep-out.
set covariance_x [expr {$keepout_x - $macro_halo - $covariance_width - 1.0}]
set pair_height [expr {2 * $covariance_height + $covariance_channel}]
set y [expr {$core_top - 4 * $pair_height - 3 * $pair_gap}]
set covariance_bottom $y
foreach pair {3 2 1 0} {
  set upper [lindex $covariances [expr {2 * $pair}]]
  set lower [lindex $covariances [expr {2 * $pair + 1}]]
  set y [expr {[place_pair $upper $lower $covariance_x $y $covariance_channel] + $pair_gap}]
}

# Print the regions
puts "Regions"
puts [format "  west column %.1f to %.1f, channels: code %.0f, weight %.0f, snapshot %.0f, north strip %.0f um" \
  $core_left [expr {$core_left + $west_width}] $code_channel $weight_channel $snapshot_channel $north_strip]
puts [format "  engine column %.1f to %.1f um" [expr {$core_left + $west_width + $macro_halo}] [expr {$covariance_x - $macro_halo}]]
puts [format "  covariance column %.1f to %.1f from y %.1f, channels %.0f um" \
  $covariance_x [expr {$covariance_x + $covariance_width}] $covariance_bottom $covariance_channel]
puts [format "  logic under the keep-out %.1f to %.1f up to y %.1f" $keepout_x $die_width $keepout_y]

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Put core_clk where the engine column meets the south edge
set west_edge [expr {$core_left + $west_width}]
set engine_middle [expr {round(($west_edge + $covariance_x) / 2)}]
set correlator_middle [expr {round($core_left + ($code_width + $west_width) / 2)}]
place_pin -pin_name core_clk -layer $pin_layer_south -location [list $engine_middle 0] -force_to_die_boundary

# Put the samples into the weight channel, epoch below the correlators, test
# and core reset beside core_clk, and the fabric side under the keep-out
set_io_pin_constraint -region left:[expr {round($weight_channel_bottom)}]-[expr {round($weight_channel_top)}] \
  -pin_names [port_names {sample_valid sample_data[*]}]
set_io_pin_constraint -region bottom:[expr {$correlator_middle - 40}]-[expr {$correlator_middle + 40}] \
  -pin_names [port_names {epoch}]
set_io_pin_constraint -region bottom:[expr {$engine_middle - 150}]-[expr {$engine_middle + 150}] \
  -pin_names [port_names {core_rst_n test_mode scan_en mbist_mode mbist_done mbist_fail scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:[expr {round($keepout_x)}]-[expr {round($die_width) - 10}] \
  -pin_names [port_names {fabric_clk fabric_rst_n h* irq}]
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south -min_distance 1.0

write_db $build_dir/floorplan.odb
