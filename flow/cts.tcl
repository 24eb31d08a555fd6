# STAP clock tree

source flow/settings.tcl
source flow/timing.tcl
source flow/macro_clocks.tcl

# Read the design with the spares in place
read_cells
read_db $build_dir/spares.odb
read_modes
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port, so that the outside meets one cell of known drive. The
# limit repair builds the trees of the mode pins, and a port that still has
# no buffer of its own gets one by name.
set block [ord::get_db_block]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_limits
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {core_clk fabric_clk}} continue
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $cells] == 0} continue
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} continue
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name [$term getName]_buffer -net_name [$term getName]_buffered
}

# Move every clock gate to the middle of its registers. Placement leaves a
# gate beside the logic of its enable, up to 1.4 mm from its registers, and
# the tree then delays every other register to match that branch.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  incr gates
}
puts "Moved $gates clock gates to their registers"
detailed_placement

# Build both trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# Designed skew at the RAMs. Each RAM's clock pins reach their edge
# macro_clock_lead ns before the mean arrival at its read capture registers,
# so that the RAM's access time gains that much of the read path's period.
# The RAM's input registers give the same amount up, which they have. The
# macro pins are advanced rather than the capture branches delayed, since
# delay buffers shrink at the fast corner and scan shift into the capture
# registers would then miss hold. Each RAM's clock pins leave their leaf of
# the tree and get a buffer of their own, fed from the net of core_clk's
# tree, above every clock gate, whose arrival best fits that lead.
estimate_parasitics -placement
advance_macro_clocks $macro_clock_lead $macro_clock_reach $macro_clock_tolerance
estimate_parasitics -placement
report_macro_clocks

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_modes

# Report the tree
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_slack cts_built

# Repair limits, setup and hold at both corners
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize and check
detailed_placement
check_placement -verbose

# Check that scan_en and the resets reach their loads through buffer trees
foreach port {scan_en core_rst_n fabric_rst_n} {
  set pins [llength [[[$block findBTerm $port] getNet] getITerms]]
  puts "Port $port drives $pins pins"
  if {$pins > 8} {
    error "$port drives $pins pins with no buffer tree"
  }
}

estimate_parasitics -placement
report_design_area
report_clock_skew
report_slack cts

write_db $build_dir/cts.odb
