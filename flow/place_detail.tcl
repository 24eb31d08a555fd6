# STAP detailed placement

source flow/settings.tcl
source flow/timing.tcl

# Read the design and the sign-off modes at both corners. The layout
# constraints leave the mode pins free, which makes paths from test_mode to
# the reset pins that no repair can meet; a repair against them spends its
# effort there and leaves real paths behind (runs/place_modes.rst).
read_cells
read_db $build_dir/scan_stitch.odb
read_modes
source $platform_dir/setRC.tcl

# Keep clock gates and the larger flops out of repairs
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give each tied pin a tie cell of its own near it
foreach {cell port} $tie_cells {
  repair_tie_fanout $cell/$port
}

# Buffer high fanout nets, scan_en, the mode pins and the resets among them
estimate_parasitics -placement
repair_limits

# Repair setup under ideal clocks in every mode
repair_timing -setup

# Legalize, then repair once more from legal places: the first legalization
# moves some of the new buffers far from where the repair put them
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report area and slack
estimate_parasitics -placement
report_design_area
report_slack place_detail

write_db $build_dir/place_detail.odb
write_def $build_dir/place_detail.def
