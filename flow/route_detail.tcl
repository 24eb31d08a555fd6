# STAP detailed routing

source flow/settings.tcl
source flow/timing.tcl

# Read the global routes
read_cells
read_db $build_dir/route_global.odb
set ::clock_tree_built 1
read_modes
set_extraction_rules_file $rc_rules

set report_dir $build_dir/reports
file mkdir $report_dir

# Route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Repair the antennas that routing left, then route the repairs
set antennas [check_antennas -report_file $report_dir/antenna_route_detail.rpt]
puts "Antenna violations after routing: $antennas"
if {$antennas > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  puts "Antenna violations after repair: [check_antennas -report_file $report_dir/antenna_route_detail.rpt]"
}

# Fill every empty site, with plain fill cells since the decap is in
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_db $build_dir/route_detail.odb

# Time the extracted layout
extract_parasitics -for_timing
report_clock_skew
report_slack route_detail
