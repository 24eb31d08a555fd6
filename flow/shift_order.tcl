# STAP paths between the clocks in shift, one corner and one constraint file
# a session

# Reads the finished layout, extracts its wires and times it at CORNER under
# the shift constraints in SDC (the committed ones, or a case that changes
# the clocks' order). For each direction between the clocks it prints the
# setup and hold paths, the worst slack and the endpoints that miss, for
# scripts/shift_order.py.
source flow/settings.tcl

set corner $::env(CORNER)
set sdc $::env(SDC)
set label $::env(LABEL)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
set libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/stap.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_extraction_rules_file $rc_rules
extract_parasitics -for_timing

foreach {from to} {core_clk fabric_clk fabric_clk core_clk} {
  foreach {check delay} {setup max hold min} {
    set all [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1]
    set misses [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst ""
    foreach path $all {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      set worst none
    } else {
      set worst [format %.3f $worst]
    }
    puts [format "ORDER %s %s %s %s %s paths %d worst %s misses %d" $label $corner $from $to $check \
      [llength $all] $worst [llength $misses]]
    foreach path [lrange $misses 0 19] {
      puts [format "MISS %s %s %s %s %s %s %.3f" $label $corner $check \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}
