# STAP detailed placement

source flow/settings.tcl

# Read the design and its constraints
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/scan_stitch.odb
read_sdc $main_sdc
source $platform_dir/setRC.tcl

# Keep clock gates and the larger flops out of repairs
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give each tied pin a tie cell of its own near it
foreach {cell port} $tie_cells {
  repair_tie_fanout $cell/$port
}

# Buffer high fanout nets, scan_en and the resets among them
estimate_parasitics -placement
repair_design

# Repair setup under ideal clocks
repair_timing -setup

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Report area and slack
estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $build_dir/place_detail.odb
write_def $build_dir/place_detail.def
