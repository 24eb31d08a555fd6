# STAP design checks

source flow/settings.tcl

# Read the stage
set mode $::env(MODE)
set stage $::env(STAGE)
set failures {}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/$stage.odb

# Count object queries of the constraints that find nothing
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query matching_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [matching_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/stap_$mode.sdc
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# Check that every endpoint is timed
set report_dir $build_dir/reports
file mkdir $report_dir
set setup_report $report_dir/check_setup_${stage}_$mode.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set setup_text [string trim [read $channel]]
close $channel

# The gate of a register the mode never clocks, through clock buffers
proc clock_gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# A register behind a gate whose enable and test enable the mode holds at
# 0 (the BIST banks in func) has no clock by design. Such pins are counted,
# and every other unclocked pin fails.
set block [ord::get_db_block]
set held_registers [dict create]

proc is_held {register} {
  global held_registers
  if {![dict exists $held_registers $register]} {
    set gate [clock_gate_of $register]
    dict set held_registers $register [expr {$gate ne "NULL"
      && [sta::pin_sim_logic_value [get_pins [$gate getName]/GATE]] eq "0"
      && [sta::pin_sim_logic_value [get_pins [$gate getName]/SCE]] eq "0"}]
  }
  dict get $held_registers $register
}

proc is_register_held {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && [is_held $inst]}
}

# An endpoint whose every source, back through logic, is a held register
# is unconstrained for the same reason
proc fed_only_by_held {iterm} {
  set seen [dict create]
  set work [list [$iterm getNet]]
  set sources 0
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0 && [$net getSigType] ni {POWER GROUND}} {
      return 0
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        return 0
      }
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        if {![is_held $inst]} {
          return 0
        }
        incr sources
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend work [$input getNet]
        }
      }
    }
  }
  expr {$sources > 0}
}

set held 0
set fed 0
set kept {}
set section ""
foreach line [split $setup_text "\n"] {
  if {[regexp {unclocked register/latch pins} $line]} {
    set section unclocked
    continue
  }
  if {[regexp {unconstrained endpoints} $line]} {
    set section unconstrained
    continue
  }
  if {$section ne "" && [regexp {^\s+(\S+)/(\S+)$} $line -> name pin]} {
    set inst [$block findInst $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$section eq "unclocked" && $inst ne "NULL" && [is_held $inst]} {
      incr held
      continue
    }
    if {$section eq "unconstrained" && $iterm ne "NULL"
        && ([is_register_held $inst] || [fed_only_by_held $iterm])} {
      incr fed
      continue
    }
    lappend kept "$section $name/$pin"
    continue
  }
  set section ""
  lappend kept $line
}
puts "Registers behind gates that $mode holds closed: $held, endpoints fed only by them: $fed"
set setup_text [string trim [join $kept "\n"]]
if {$setup_text ne ""} {
  lappend failures "check_setup in $mode:\n$setup_text"
}

# Check the macros: placed, fixed, inside the core, R0 or MX, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMax] + $halo > [$keepout xMin] && [$box xMin] - $halo < [$keepout xMax]
        && [$box yMax] + $halo > [$keepout yMin] && [$box yMin] - $halo < [$keepout yMax]} {
      lappend failures "macro $name or its halo enters a placement blockage"
    }
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMax] > [$other xMin] && [$one xMin] < [$other xMax]
        && [$one yMax] > [$other yMin] && [$one yMin] < [$other yMax]} {
      lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# Check the cell placement. A global placement is legalized here first, so
# that its rows and supplies can be judged.
if {$stage eq "scan_stitch"} {
  detailed_placement
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Check the supplies: every supply pin on its net, and each net one grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose
      if {$loose <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Report and fail on any fault
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "Design checks of $stage in $mode: [llength $failures] failures"
  exit 1
}
puts "Design checks of $stage in $mode: pass"
