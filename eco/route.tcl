# Overrun interrupt routing with every other net held

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

# Read the patched layout, whose changed nets have no wiring. The router
# moves the wires of nets near the ones it routes, so this session runs from
# the DEF and holds every other net's wiring as special wiring, which the
# router never touches.
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $eco_dir/patched.def

set block [ord::get_db_block]
set changed [dict create]
set list [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# Hold each unchanged net's wires and vias as special wiring
set held 0
set shapes 0
# Supply nets are special already and stay as they are
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held, $shapes shapes"

# Route the changed nets below TopMetal1, which the held wiring keeps whole
set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1

# Check the antennas of the routed nets
set report_dir $eco_dir/reports
file mkdir $report_dir
puts "ECO route: antenna violations [check_antennas -report_file $report_dir/antenna_route.rpt]"

# Drop the held wiring again and write the routed nets, which the next step
# splices into the patched layout
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $eco_dir/routed_scratch.def
puts "ECO route: done"
