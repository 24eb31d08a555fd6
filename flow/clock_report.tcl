# STAP clock tree figures

source flow/settings.tcl

# Read the final layout at one corner
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $build_dir/final/stap.odb
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/stap_$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_extraction_rules_file $rc_rules
extract_parasitics -for_timing

# Collect the pins of the clock nets: tree cells, gates and clock pins
set block [ord::get_db_block]
set tree_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    lappend tree_pins [get_pins [string map {\\ {}} [$iterm getName]]]
  }
}

# Write, for each clock, its registers' insertion delay and skew, taken
# midway between early and late arrival, and the largest slew in each mode
set report_dir $build_dir/reports
file mkdir $report_dir
set channel [open $report_dir/clocks_$corner.txt w]
foreach mode $modes {
  set_mode $mode
  set worst_slew 0.0
  foreach pin $tree_pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts $channel [format "SLEW %s %s %.4f" $corner $mode $worst_slew]
}
set_mode [lindex $modes 0]
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  puts $channel [format "CLOCK %s %s registers %d insertion %.4f %.4f skew %.4f" \
    $corner $clock [llength $arrivals] $first $last [expr {$last - $first}]]
}
close $channel
puts "Wrote $report_dir/clocks_$corner.txt"
