# STAP timing by mode

source flow/settings.tcl

# Read the stage in one mode
set mode $::env(MODE)
set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
read_sdc constraints/stap_$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the worst paths and print the figures
set report $build_dir/reports/${stage}_$mode.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 3 > $report
report_checks -path_delay min -group_path_count 3 >> $report

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "TIMING %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
