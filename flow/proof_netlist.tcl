# STAP netlist for the equivalence proof

source flow/settings.tcl

# Read the stage
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_db $build_dir/$::env(STAGE).odb

# Drop the scan outputs, which the reference leaves out too
set block [ord::get_db_block]
set removed 0
foreach term [$block getBTerms] {
  if {[string match {scan_out*} [$term getName]]} {
    set net [$term getNet]
    odb::dbBTerm_destroy $term
    incr removed
  }
}
puts "Removed $removed scan outputs"

# Write the netlist without supplies
write_verilog $::env(PROOF_NETLIST)
