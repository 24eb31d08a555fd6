# STAP hand-off views

source flow/settings.tcl

# Read the final layout, at one corner or for the constraints
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs constraints $slow_libs]
foreach lib [dict get $corner_libs $view] {
  read_liberty $lib
}
read_db $build_dir/final/stap.odb
set ::clock_tree_built 1

# Write each mode's constraints as the layout resolves them, with the
# reference pins of the port budgets in place
if {$view eq "constraints"} {
  foreach mode $modes {
    read_sdc -mode $mode constraints/stap_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $view_dir/stap_$mode.sdc
  }

  # Write the abstract outside the hand-off folder. It blocks every used layer
  # over the whole die, and scripts/lef_outline.py then cuts out the PLL corner
  # and TopMetal2, which the writer cannot leave free.
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef

  # Write the netlist without and with the physical cells
  write_verilog -remove_cells [concat $filler_cells $decap_cells $antenna_cell] $view_dir/stap.v
  write_verilog -include_pwr_gnd $view_dir/stap_physical.v
  exit
}

# Leave the ports' drivers out of the timing model, because the chip's own
# drivers stand outside it and would count twice
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc constraints/stap_func.sdc
set_propagated_clock [all_clocks]

# Extract the wires and write the corner's parasitics and timing model
set_extraction_rules_file $rc_rules
extract_parasitics
write_spef $view_dir/stap_$view.spef
read_spef $view_dir/stap_$view.spef
write_timing_model -library_name stap_$view $view_dir/stap_$view.lib
