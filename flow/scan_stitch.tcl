# STAP scan chain stitching

source flow/settings.tcl

# Read the global placement
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_db $build_dir/place_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drivers and buffers of nets
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]
}

# Follow buffers, inverters and clock gates back to a port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop that drives a net, through buffers
proc source_flop {net} {
  global scan_flop
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $scan_flop} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort flops by clock domain
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk fabric_clk}} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict set domain $inst $clock
  lappend flops $inst
}

# Find the first stages of synchronizers: a flop that samples a flop of the
# other clock, or that a reset port clears directly.
set first_stage [dict create]
foreach inst $flops {
  set source [source_flop [[$inst findITerm D] getNet]]
  set crossing [expr {$source ne "NULL" && [dict get $domain $source] ne [dict get $domain $inst]}]
  set reset_net [[$inst findITerm RESET_B] getNet]
  set from_port [expr {$reset_net ne "NULL" && [llength [$reset_net getBTerms]] > 0}]
  if {$crossing || $from_port} {
    dict set first_stage $inst 1
  }
}

# Keep each first stage directly ahead of the flop that it feeds, so that its
# output reaches no other flop through the chain.
proc next_stage {inst} {
  global scan_flop
  set net [[$inst findITerm Q] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] eq $scan_flop} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return NULL
}

# A later stage whose output feeds one flop and nothing else is a middle
# stage of a longer synchronizer (the three-stage request toggle), and
# stays with the stage it feeds too
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    incr sinks
  }
  expr {$sinks == 1 && [next_stage $inst] ne "NULL" && [llength [$net getBTerms]] == 0}
}

set grouped [dict create]
set units {}
foreach inst [concat [dict keys $first_stage] $flops] {
  if {[dict exists $grouped $inst]} continue
  set members [list $inst]
  set current $inst
  while {[dict exists $first_stage $current] || ([llength $members] > 1 && [feeds_one_flop $current])} {
    set next [next_stage $current]
    if {$next eq "NULL" || [dict exists $grouped $next] || $next in $members
        || [dict get $domain $next] ne [dict get $domain $inst]} break
    lappend members $next
    set current $next
  }
  foreach member $members {
    dict set grouped $member 1
  }
  lassign [center $inst] x y
  lappend units [list $x $y $members]
}

# A unit whose last flop is a first stage may not end a chain
proc unit_can_end {unit} {
  global first_stage
  expr {![dict exists $first_stage [lindex $unit 2 end]]}
}

proc unit_size {unit} {
  llength [lindex $unit 2]
}

# Order a strip as a loop from the south edge: up its west half and down its
# east half, each half in bands that alternate direction.
proc snake {units band going_up} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int($y / $band)}]
    if {!$going_up} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc loop_order {units band} {
  set sorted [lsort -integer -index 0 $units]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  set order [concat [snake $west $band 1] [snake $east $band 0]]

  # Move the nearest unit that may end a chain to its end
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[unit_can_end [lindex $order $index]]} break
  }
  set last [lindex $order $index]
  lappend order $last
  lreplace $order $index $index
}

# Part the units by clock domain
set band [expr {round($scan_band * $dbu)}]
set core_units {}
set fabric_units {}
foreach unit $units {
  if {[dict get $domain [lindex $unit 2 0]] eq "core_clk"} {
    lappend core_units $unit
  } else {
    lappend fabric_units $unit
  }
}

# Cut the core flops into strips of equal flop count, west to east
set core_count 0
foreach unit $core_units {
  incr core_count [unit_size $unit]
}
set chains {}
set strip {}
set taken 0
set chain_index 0
foreach unit [lsort -integer -index 0 $core_units] {
  lappend strip $unit
  incr taken [unit_size $unit]
  if {$chain_index < $core_chains - 1 && $taken >= round(($chain_index + 1) * double($core_count) / $core_chains)} {
    lappend chains [loop_order $strip $band]
    set strip {}
    incr chain_index
  }
}
lappend chains [loop_order $strip $band]

# Make one chain of the fabric flops
lappend chains [loop_order $fabric_units $band]

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Find a place on the south edge at least a micron from every other pin
# there, stepping out one track at a time from the wanted place
proc free_south_x {wanted name} {
  global track_pitch_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taken {}
  foreach term [$block getBTerms] {
    if {[$term getName] eq $name} continue
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] == 0} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set wanted [expr {round($wanted / $track_pitch_x) * $track_pitch_x}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach x [list [expr {$wanted + $step * $track_pitch_x}] [expr {$wanted - $step * $track_pitch_x}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $x) < 1.0 + $track_pitch_x} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  error "no free place on the south edge near $wanted um for $name"
}

# Stitch each chain from its scan_in port to its scan_out port
puts "Scan chains"
set chain_file [open $build_dir/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
  set scan_in "scan_in\[$chain_index\]"
  set scan_out "scan_out\[$chain_index\]"
  set previous [port_net $scan_in]
  set length 0
  set clock [dict get $domain [lindex $chain 0 2 0]]
  puts -nonewline $chain_file "$chain_index $clock"
  foreach unit $chain {
    foreach flop [lindex $unit 2] {
      set shift_in [$flop findITerm SCD]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$flop findITerm Q] getNet]
      puts -nonewline $chain_file " [$flop getName]"
      incr length
    }
  }
  puts $chain_file ""

  # Drive the scan output from the last flop, through the buffer that tied it low
  set out_net [port_net $scan_out]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set term [$block findBTerm $scan_out]
    $term disconnect
    $term connect $previous
  }

  # Put the two ports on the south edge below the ends of the chain
  # The AHB pins share the edge under the keep-out, so each port takes the
  # nearest place clear of the others
  set first_x [free_south_x [expr {[lindex $chain 0 0] / double($dbu)}] $scan_in]
  place_pin -pin_name $scan_in -layer $pin_layer_south -location [list $first_x 0] -force_to_die_boundary
  set last_x [free_south_x [expr {[lindex $chain end 0] / double($dbu)}] $scan_out]
  place_pin -pin_name $scan_out -layer $pin_layer_south -location [list $last_x 0] -force_to_die_boundary

  puts [format "  chain %d on %s: %d flops, from x %.0f to x %.0f um" $chain_index $clock $length $first_x $last_x]
  incr chain_index
}
close $chain_file
puts "  [dict size $first_stage] synchronizer stages kept off the chain ends"

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
