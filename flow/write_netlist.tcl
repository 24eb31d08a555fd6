# STAP netlist of one stage

source flow/settings.tcl

# Read the stage
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_db $build_dir/$::env(STAGE).odb

# Write the netlist without supplies
write_verilog $::env(NETLIST)
