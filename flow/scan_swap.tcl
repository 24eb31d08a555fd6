# STAP scan flop swap

source flow/settings.tcl

# Read the power grid stage
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Collect the flops first, since the swap replaces instances
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plain_flop} {
    lappend flops $inst
  }
}

# Replace each flop by the scan flop under the same name. The two masters
# differ in their pins, so the instance is made anew rather than swapped.
# Until the chains are stitched each flop shifts its own output.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }

  set output [$scan findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    $output connect $net
  }
  [$scan findITerm SCD] connect [$output getNet]
  [$scan findITerm SCE] connect $enable_net
  incr swapped
}
# Connect the supplies of the new instances
global_connect

puts "Swapped $swapped flops to $scan_flop"
if {$swapped == 0} {
  error "no $plain_flop found"
}

write_db $build_dir/scan_swap.odb
