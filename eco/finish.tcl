# Overrun interrupt layout, database and timing

source flow/settings.tcl
source flow/timing.tcl
set eco_dir $::env(ECO_DIR)
set final_dir $eco_dir/final

# Read the spliced layout
read_cells
read_def $final_dir/stap.def
set ::clock_tree_built 1
read_modes
set_extraction_rules_file $rc_rules

# Check the wiring and the antennas on every net
set report_dir $eco_dir/reports
file mkdir $report_dir
check_placement -verbose
puts "ECO finish: antenna violations [check_antennas -report_file $report_dir/antenna_final.rpt]"

# Write the database and the netlist
write_db $final_dir/stap.odb
write_verilog -remove_cells [concat $filler_cells $decap_cells] $final_dir/stap.v

# Time the extracted layout in every mode and corner
extract_parasitics -for_timing
report_design_area
report_clock_skew
report_slack eco

# Report the ECO's paths and the slew and load limits
foreach scene {slow fast} {
  report_checks -scene $scene -path_delay max -through [get_pins -of_objects [get_nets eco_*]] -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
