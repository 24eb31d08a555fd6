# STAP clock tree figures

source flow/settings.tcl

# Read the final layout at one corner
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/stap.odb
set ::clock_tree_built 1

# Give each mode a scene of its own, so that its case analysis holds. A
# mode without one is timed with another mode's constants. With several
# scenes loaded, a pin's arrival and slew are the latest and earliest over
# all of them, and in shift fabric_clk rises 20 ns after core_clk. So the
# register arrivals are read first, with only the modes in which both
# clocks rise at 0, and shift is loaded after them for the slews.
proc load_modes {names} {
  global corner libs
  foreach mode $names {
    read_sdc -mode $mode constraints/stap_$mode.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libs
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_extraction_rules_file $::rc_rules
  extract_parasitics -for_timing
}
set arrival_modes [lsearch -all -inline -not -exact $modes shift]
set later_modes [lsearch -all -inline -exact $modes shift]
load_modes $arrival_modes

# Collect the pins of the clock nets: tree cells, gates and clock pins
set block [ord::get_db_block]
set tree_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    lappend tree_pins [get_pins [string map {\\ {}} [$iterm getName]]]
  }
}

# A register behind a gate that func mode holds closed (the BIST banks)
# takes its arrival from the first mode that opens the gate
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2}]
}

# The RAMs' clock pins lead their capture registers by design, so the skew
# is that of the registers alone
set clock_lines {}
foreach clock {core_clk fabric_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
    lappend pins $pin
  }
  set arrivals {}
  set missing $pins
  foreach mode $arrival_modes {
    set_mode $mode
    set left {}
    foreach pin $missing {
      set value [arrival $pin]
      if {$value eq ""} {
        lappend left $pin
      } else {
        lappend arrivals $value
      }
    }
    set missing $left
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  lappend clock_lines [format "CLOCK %s %s registers %d insertion %.4f %.4f skew %.4f" \
    $corner $clock [llength $arrivals] $first $last [expr {$last - $first}]]
  lappend clock_lines [format "UNCLOCKED %s %s %d" $corner $clock [llength $missing]]
}
# Then the largest slew in each mode, with every mode loaded, and the
# figures of each clock: its registers' insertion delay and skew, taken
# midway between early and late arrival
load_modes $later_modes
set report_dir $build_dir/reports
file mkdir $report_dir
set channel [open $report_dir/clocks_$corner.txt w]
# A gate whose enable the mode holds at 0 (the BIST gates in func mode)
# passes no clock, so its pins have no finite slew. They are counted and
# printed, not judged.
foreach mode $modes {
  set_mode $mode
  set worst_slew 0.0
  set stopped 0
  foreach pin $tree_pins {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]
        || abs($rise) > 1e6 || abs($fall) > 1e6} {
      incr stopped
      continue
    }
    set worst_slew [expr {max($worst_slew, $rise, $fall)}]
  }
  puts $channel [format "SLEW %s %s %.4f" $corner $mode $worst_slew]
  puts $channel [format "STOPPED %s %s %d" $corner $mode $stopped]
}
foreach line $clock_lines {
  puts $channel $line
}

set_mode [lindex $modes 0]
close $channel
puts "Wrote $report_dir/clocks_$corner.txt"
