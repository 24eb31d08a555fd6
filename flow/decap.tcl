# STAP decoupling cells

source flow/settings.tcl
source flow/timing.tcl

# Read the clock tree stage in functional mode
read_cells
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/stap_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Feed the grid at its block pins, as the chip does
set sources $build_dir/reports/decap_sources.txt
file mkdir [file dirname $sources]
set channel [open $sources w]
foreach pin [[$block findBTerm VDD] getBPins] {
  set box [$pin getBBox]
  puts $channel [format "%.3f, %.3f, %.3f, 1.08" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
}
close $channel
analyze_power_grid -net VDD -corner slow -vsrc $sources

# Insert decap where the drop is largest. Each cell's value below is its area
# in um2 rather than a capacitance, so the target is an area.
set decap_values {}
foreach name $decap_cells {
  set master [[ord::get_db] findMaster $name]
  lappend decap_values $name [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
insert_decap -target_cap [expr {$decap_share * $cell_area}] -cells $decap_values -net VDD
global_connect
check_placement -verbose

# Report the share
set decap_area 0.0
set decap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $decap_cells} continue
  set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr decap_count
}
puts [format "Decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of other cells" \
  $decap_count $decap_area [expr {100.0 * $decap_area / $cell_area}] $cell_area]

write_db $build_dir/decap.odb
