# STAP designed skew at the RAMs

# Clock pins of a RAM, and its read capture registers' clock pins
proc macro_clock_iterms {inst} {
  set iterms {}
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc macro_capture_pins {inst} {
  set name [$inst getName]
  set wrapper [string range $name 0 [expr {[string first .gen_ $name] - 1}]]
  return [get_pins -quiet $wrapper.rdata*/CLK]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# The database's names keep their escapes, which the timer's patterns need
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Remove tree buffers that drive nothing, and their nets, up the tree
proc prune_tree {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} break
    set input [$inst findITerm A]
    set above [$input getNet]
    $input disconnect
    $driver disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# Pick the tree net for a RAM's buffer: of the nets of core_clk's own tree
# with at most six loads within reach um of the clock pin, the one whose
# driver's output arrival lies closest below the target, or failing that the
# earliest one. Return "" if none is within reach.
proc pick_tree_net {candidates px py target reach exclude} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set below ""
  set below_arrival -1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    if {$net in $exclude || [llength [$net getITerms]] > 7} continue
    if {abs($x - $px) + abs($y - $py) > $reach * $dbu} continue
    if {$arrival <= $target && $arrival > $below_arrival} {
      set below $candidate
      set below_arrival $arrival
    }
    if {$arrival < $earliest_arrival} {
      set earliest $candidate
      set earliest_arrival $arrival
    }
  }
  if {$below ne ""} {
    return $below
  }
  return $earliest
}

# Feed each RAM's clock pins from a buffer of their own, placed beside the
# driver of the chosen tree net so that the long wire hangs on the new
# buffer and not on the tree. The buffer's delay with that wire is first
# estimated, then measured, and the net picked again from the measured error
# until the lead lies within tolerance ns of its target.
proc advance_macro_clocks {lead reach tolerance} {
  global macro_clock_buffer macro_clock_buffer_delay
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_clock_buffer]

  # Candidate nets and the arrival at their driver's output
  set candidates {}
  foreach net [$block getNets] {
    if {![string match clknet_*_core_clk [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    if {[llength [$net getITerms]] > 7} continue
    lassign [iterm_point $driver] x y
    lappend candidates [list $net $x $y [get_property [pin_of $driver] arrival_max_rise]]
  }

  # Give each RAM its buffer on the first pick
  set rams {}
  set left {}
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterms [macro_clock_iterms $inst]
    set old [mean_arrival [lmap iterm $iterms { pin_of $iterm }]]
    set capture [mean_arrival [macro_capture_pins $inst]]
    set want [expr {$capture - $lead}]
    lassign [iterm_point [lindex $iterms 0]] px py
    set pick [pick_tree_net $candidates $px $py [expr {$want - $macro_clock_buffer_delay}] $reach {}]
    if {$pick eq ""} {
      error "no net of core_clk's tree within $reach um of [$inst getName]"
    }
    lassign $pick net x y arrival
    set buffer [odb::dbInst_create $block $master macro_clock_buf_$index]
    set output [odb::dbNet_create $block macro_clock_net_$index]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
      set leaf [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      if {$leaf ni $left} {
        lappend left $leaf
      }
    }
    puts [format "Macro clock %s: pins at %.3f ns, captures at %.3f ns, fed from %s at %.3f ns" \
      [$inst getName] $old $capture [$net getName] $arrival]
    lappend rams [list $inst $buffer $want $px $py]
    incr index
  }

  # Measure, and move a buffer whose pins miss their time to a net picked
  # with the measured error
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach ram $rams {
      lassign $ram inst buffer want px py
      set pins [mean_arrival [lmap iterm [macro_clock_iterms $inst] { pin_of $iterm }]]
      set error [expr {$pins - $want}]
      if {abs($error) <= $tolerance} continue
      set input [$buffer findITerm A]
      set net [$input getNet]
      set arrival [get_property [pin_of [net_driver $net]] arrival_max_rise]
      set pick [pick_tree_net $candidates $px $py [expr {$arrival - $error}] $reach [list $net]]
      if {$pick eq ""} continue
      lassign $pick better x y better_arrival
      if {$better eq $net} continue
      if {abs($better_arrival - ($arrival - $error)) >= abs($error)} continue
      $input disconnect
      $input connect $better
      $buffer setLocation $x $y
      puts [format "Macro clock %s: round %d, pins %.3f ns off, now fed from %s at %.3f ns" \
        [$inst getName] $round $error [$better getName] $better_arrival]
      incr moved
    }
    if {$moved == 0} break
  }

  # Remove the leaves that fed only RAMs
  foreach leaf $left {
    prune_tree $leaf
  }
}

# Print each RAM's lead, the mean arrival at its capture registers less the
# arrival at its clock pins, at the corner loaded first
proc report_macro_clocks {} {
  global macro_clock_lead
  set block [ord::get_db_block]
  set leads {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [mean_arrival [lmap iterm [macro_clock_iterms $inst] { pin_of $iterm }]]
    set capture [mean_arrival [macro_capture_pins $inst]]
    set lead [expr {$capture - $pins}]
    lappend leads $lead
    puts [format "Macro lead %-58s pins %.3f captures %.3f lead %.3f" [$inst getName] $pins $capture $lead]
  }
  set leads [lsort -real $leads]
  puts [format "Macro leads: %d RAMs, %.3f to %.3f ns, target %.3f ns" [llength $leads] \
    [lindex $leads 0] [lindex $leads end] $macro_clock_lead]
}
