# STAP routed repair

source flow/settings.tcl
source flow/timing.tcl

# Read the routed design
read_cells
read_db $build_dir/route_detail.odb
set ::clock_tree_built 1
read_modes
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report_dir $build_dir/reports

# Measure slack in every mode and corner
proc worst_of {side} {
  set worst 1e9
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [worst_slack $side -scene [$scene name]])}]
  }
  return $worst
}

# Note each cell's master and place, and the nets on its pins
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

# Pass the routed database on first. Extraction drops the router's patches,
# so a database is written only between routing and extraction: each round
# writes its own, and it becomes the stage's result once the next
# measurement shows that the round gained something.
write_db $build_dir/eco.odb
set round_db $build_dir/eco_round.odb

# Repair in rounds until nothing is left: setup under its margin, hold,
# antennas and the slew and load limits on the extracted wires. Setup keeps
# the margin that sign-off's heavier wires take, and each round aims past it,
# since the rerouted wires come out a little longer than their estimates.
# The stage's result is the best database measured with no antenna and no
# slew or load violation: the routed one, or a round that gained slack on
# it without losing any elsewhere. A round that gains slack but leaves a few
# limit violations on its rerouted wires is not kept, but the next round
# starts from it, because that round repairs the limits first. The rounds
# stop at the first one that makes no progress on the round before it.
proc meets_all {figures} {
  lassign $figures setup hold antennas limits
  return [expr {$setup >= $::setup_margin && $hold >= 0 && $antennas == 0 && $limits == 0}]
}
proc better_than {figures kept} {
  lassign $figures setup hold antennas limits
  lassign $kept kept_setup kept_hold
  if {$antennas > 0 || $limits > 0} {
    return 0
  }
  set gained [expr {($kept_setup < $::setup_margin && $setup > $kept_setup + 0.001) ||
                    ($kept_hold < 0 && $hold > $kept_hold + 0.001)}]
  set worse [expr {($setup < min($kept_setup, $::setup_margin) - 0.001) || ($hold < min($kept_hold, 0) - 0.001)}]
  return [expr {$gained && !$worse}]
}
proc progress_on {figures previous} {
  lassign $figures setup hold antennas limits
  lassign $previous previous_setup previous_hold previous_antennas previous_limits
  return [expr {($previous_setup < $::setup_margin && $setup > $previous_setup + 0.001) ||
                ($previous_hold < 0 && $hold > $previous_hold + 0.001) ||
                $antennas < $previous_antennas || $limits < $previous_limits}]
}

set kept {}
set previous {}
set last_kept 1
for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
  extract_parasitics -for_timing
  set setup [worst_of -max]
  set hold [worst_of -min]
  set antennas [check_antennas]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set found [list $setup $hold $antennas $limits]
  puts [format "ECO round %d found setup %.3f, hold %.3f, %d antenna violations, %d slew and load violations" \
    $round $setup $hold $antennas $limits]

  if {$previous eq {}} {
    # The routed database, already written as the stage's result
    set kept $found
  } else {
    set last_kept [better_than $found $kept]
    if {$last_kept} {
      file copy -force $round_db $build_dir/eco.odb
      set kept $found
      puts [format "ECO round %d is kept" [expr {$round - 1}]]
    } else {
      puts [format "ECO round %d is not kept" [expr {$round - 1}]]
    }
    if {![progress_on $found $previous]} {
      puts [format "ECO round %d made no progress, so the rounds stop" [expr {$round - 1}]]
      break
    }
  }
  set previous $found
  if {[meets_all $found]} break
  if {$round > $eco_rounds} break

  # Repair on the extracted wires, with the fill cells out of the way. The
  # decap has the same cell class as the fill cells, so they are removed by name.
  set before [cell_states]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  repair_limits
  repair_timing -setup -setup_margin [expr {$setup_margin + $eco_setup_margin}]
  repair_timing -hold -hold_margin $hold_margin

  # Move only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  set after [cell_states]
  dict for {name state} $before {
    if {[dict exists $after $name] && [dict get $after $name] eq $state} continue
    foreach net_name [lindex $state 2] {
      dict set touched $net_name 1
    }
  }
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach net_name [lindex $state 2] {
      dict set touched $net_name 1
    }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO round $round reroutes $rerouted nets"
  global_route -end_incremental

  # Route the changes and repair antennas again
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  }

  # Fill the sites again
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  write_db $round_db
}
file delete $round_db
if {$round == 1} {
  puts "ECO: nothing to repair"
}

# Report the slack of the database that stands, when it is the one in
# memory
lassign $kept kept_setup kept_hold kept_antennas kept_limits
puts [format "ECO result: setup %.3f, hold %.3f, %d antenna violations, %d slew and load violations" \
  $kept_setup $kept_hold $kept_antennas $kept_limits]
if {$last_kept} {
  report_slack eco
}
