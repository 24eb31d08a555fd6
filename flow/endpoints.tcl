# STAP endpoint slack of a routed layout, one corner and one mode a session

# Reads STAGE's database (final: the finished layout), extracts its wires and
# writes every endpoint below SLACK_LIMIT (ns) with its startpoint, slack and
# the clock arrivals at both registers, for scripts/endpoint_classes.py.
source flow/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set check $::env(CHECK)
set stage $::env(STAGE)
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set out $::env(ENDPOINTS)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
if {$stage eq "final"} {
  read_db $build_dir/final/stap.odb
} else {
  read_db $build_dir/$stage.odb
}
# Before the tree, clocks are ideal
set built [expr {$stage ni {floorplan pdn scan_swap place_global scan_stitch place_detail spares}}]
set ::clock_tree_built $built
read_sdc constraints/stap_$mode.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {final eco route_detail}} {
  set_extraction_rules_file $rc_rules
  extract_parasitics -for_timing
} else {
  source $platform_dir/setRC.tcl
  if {$stage eq "route_global"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Clock arrival at the register of a path's start or end, late for setup
# and early for hold at both ends, so that the difference is the tree's skew
# without the derates' spread. A port has none, nor an ideal clock.
proc clock_arrival {pin early} {
  if {!$::built || [string first / [get_full_name $pin]] < 0} {
    return ""
  }
  set inst [get_property $pin instance]
  foreach name {CLK A_CLK} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $clock_pin]} {
      set value [get_property $clock_pin [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        return [format %.4f $value]
      }
    }
  }
  return ""
}

set delay [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $limit]
set channel [open $out w]
puts $channel "mode,corner,check,endpoint,startpoint,slack,launch_clock,capture_clock"
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set launch [clock_arrival $start [expr {$check ne "setup"}]]
  set capture [clock_arrival $end [expr {$check ne "setup"}]]
  puts $channel [format "%s,%s,%s,%s,%s,%.4f,%s,%s" $mode $corner $check \
    [get_full_name $end] [get_full_name $start] [get_property $path slack] $launch $capture]
}
close $channel
puts [format "ENDPOINTS %s %s %s %d below %.3f, worst %.3f" $mode $corner $check [llength $paths] $limit \
  [worst_slack -$delay]]
