# STAP corners and modes

# Read the cells, the RAMs and both corners
proc read_cells {} {
  global tech_lef cell_lef macro_masters kit_ref slow_libs fast_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
  }
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Read the sign-off modes, each timed at both corners. The RAM clock pins get
# extra hold uncertainty in every mode.
proc read_modes {} {
  global modes slow_libs fast_libs sram_hold_uncertainty
  foreach mode $modes {
    read_sdc -mode $mode constraints/stap_$mode.sdc
    set named [lmap scene [sta::scenes] { $scene name }]
    if {$mode ne [lindex $modes 0] && "${mode}_slow" ni $named} {
      define_scene ${mode}_slow -mode $mode -liberty $slow_libs
      define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    set_mode $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins */A_CLK]
  }
  set_mode [lindex $modes 0]

  # Apply the layout tool's own repair settings
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
}

# Print setup and hold in each mode and corner
proc report_slack {stage} {
  global modes
  foreach scene [sta::scenes] {
    set name [$scene name]
    set label [expr {$name in {slow fast} ? "[lindex $modes 0]_$name" : $name}]
    puts [format "SLACK %s %-11s setup %8.3f tns %10.3f hold %8.3f tns %10.3f" $stage $label \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

# Repair slew, load and fanout. The repair leaves alone every net that case
# analysis holds constant, such as the RAMs' BIST enables behind mbist_mode,
# but sign-off holds those nets to their limits too. So the mode pins are
# freed for the repair and each mode's case analysis is put back after it.
# Only the mode-pin section is read again: reading a mode's whole
# constraints with every mode's corners defined lets its port budgets take
# as reference a register whose clock that mode's case analysis stops, such
# as a BIST compare stage in func, and the ports then lose the tree's whole
# latency.
proc repair_limits {} {
  global modes design_margin
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en mbist_mode}]
  }
  repair_design -case_ports -slew_margin $design_margin -cap_margin $design_margin
  foreach mode $modes {
    set_mode $mode
    set ::mode $mode
    source constraints/stap_modes.sdc
  }
  set_mode [lindex $modes 0]
}
