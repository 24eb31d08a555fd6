# STAP global routing

source flow/settings.tcl
source flow/timing.tcl

# Read the design with its decap
read_cells
read_db $build_dir/decap.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave room on the lower layers, where the cells' pins crowd the tracks
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and judge the congestion
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack route_global_first

# Repair timing on the global routes
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Repair antennas while free sites remain
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/antenna_route_global.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_slack route_global

write_db $build_dir/route_global.odb
