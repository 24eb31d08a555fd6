# STAP final database

source flow/settings.tcl
source flow/timing.tcl

# Read the routed design
read_cells
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_modes
set_extraction_rules_file $rc_rules

# Write the layout and the netlist
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/stap.odb
write_def $final_dir/stap.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $final_dir/stap.v

# Time the extracted layout in every mode and corner
extract_parasitics -for_timing
report_design_area
report_clock_skew
report_slack finish
