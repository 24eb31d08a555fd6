# STAP global placement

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
read_db $build_dir/scan_swap.odb
read_sdc $main_sdc
source $platform_dir/setRC.tcl

# Keep clock gates and the larger flops out of repairs
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place timing-driven, with room for routes
global_placement -timing_driven -routability_driven -density $place_density

# Report area and slack
report_design_area
report_wns
report_tns

write_db $build_dir/place_global.odb
