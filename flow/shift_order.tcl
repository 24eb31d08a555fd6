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

# The worst slack of a list of paths, or none
proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# A path launched by a register, not by an input port
proc from_register {path} {
  return [expr {[string first / [get_full_name [get_property $path startpoint]]] >= 0}]
}

# Every endpoint's worst path for each direction and check; the register
# figures leave out the paths that input ports launch, such as scan_en's
foreach {from to} {core_clk fabric_clk fabric_clk core_clk} {
  foreach {check delay} {setup max hold min} {
    set all [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1]
    set registers [lmap path $all { expr {[from_register $path] ? $path : [continue]} }]
    set misses [lmap path $all { expr {[get_property $path slack] < 0.0 ? $path : [continue]} }]
    set register_misses [lmap path $misses { expr {[from_register $path] ? $path : [continue]} }]
    set port_misses [lmap path $misses { expr {[from_register $path] ? [continue] : $path} }]
    puts [format "ORDER %s %s %s %s %s paths %d worst %s misses %d register_paths %d register_worst %s register_misses %d" \
      $label $corner $from $to $check [llength $all] [worst_of $all] [llength $misses] \
      [llength $registers] [worst_of $registers] [llength $register_misses]]
    foreach path [lrange [concat $register_misses $port_misses] 0 19] {
      puts [format "MISS %s %s %s %s %s %.3f" $label $corner $check \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}
