# Overrun interrupt patch on the routed layout of release 1.1

source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_db $::env(ECO_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# Cell functions from the slow corner's Liberty, to prove each net found
# below by evaluating its logic
set liberty [open [lindex $slow_libs 0]]
set functions {}
set cell ""
set pin ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
  if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    dict set functions $cell/$pin $function
  }
}
close $liberty

# Net and pin helpers
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: net $name not found"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc fanout_of {net} {
  return [expr {[llength [loads_of $net]] + [llength [$net getBTerms]]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_location {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [location [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc register_of {net_name} {
  set driver [driver_of [find_net $net_name]]
  if {$driver eq "" || ![string match sg13g2_sdfrbpq* [[[$driver getInst] getMaster] getName]]} {
    error "ECO: $net_name is not driven by a register"
  }
  return [$driver getInst]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

# Evaluate a net's logic with the given nets held at 0 or 1. Anything else
# that it reaches, a register or a port, makes the evaluation fail.
proc evaluate {net values {depth 0}} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth > 40} {
    return -code error "open input $name"
  }
  set inst [$driver getInst]
  set key [[$inst getMaster] getName]/[[$driver getMTerm] getName]
  if {![dict exists $::functions $key] || [string match *Q* [dict get $::functions $key]]} {
    return -code error "open input $name"
  }
  set expression [string map {* " && " + " || "} [dict get $::functions $key]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {![regexp "\\m$pin\\M" $expression]} continue
    set value [evaluate [$iterm getNet] $values [expr {$depth + 1}]]
    regsub -all "\\m$pin\\M" $expression $value expression
  }
  regsub -all {\^} $expression " ^ " expression
  return [expr "($expression) ? 1 : 0"]
}

# Truth table of a net over the named input nets, as a string of 0 and 1
proc truth_table {net inputs} {
  set inputs [lmap name $inputs { [find_net $name] getName }]
  set table ""
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $inputs $bit] [expr {($row >> $bit) & 1}]
    }
    if {[catch {evaluate $net $values} value]} {
      if {[info exists ::env(ECO_DEBUG)]} { puts "ECO: evaluation of [$net getName] stops: $value" }
      return ""
    }
    append table $value
  }
  return $table
}

# Truth table of an expression over named bits, in the order of truth_table
proc expected {bits body} {
  set table ""
  for {set row 0} {$row < (1 << [llength $bits])} {incr row} {
    set index 0
    foreach bit $bits {
      set $bit [expr {($row >> $index) & 1}]
      incr index
    }
    append table [expr "($body) ? 1 : 0"]
  }
  return $table
}

# Nets that hold logic of the given inputs alone, found forward from them
proc logic_of {inputs} {
  set inputs [lmap name $inputs { [find_net $name] getName }]
  set known [dict create]
  foreach name $inputs {
    dict set known $name 1
  }
  set front $inputs
  while {[llength $front] > 0} {
    set next {}
    foreach name $front {
      foreach iterm [loads_of [find_net $name]] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] || [string match spare_* [$inst getName]]} continue
        set inside 1
        set outputs {}
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net eq "NULL" || $pin_net eq ""} continue
          if {[$pin isInputSignal] && ![dict exists $known [$pin_net getName]]} {
            set inside 0
          }
          if {[$pin isOutputSignal]} {
            lappend outputs [$pin_net getName]
          }
        }
        if {!$inside} continue
        foreach output $outputs {
          if {![dict exists $known $output]} {
            dict set known $output 1
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $known]
}

# The copies of a signal: nets over the given inputs with the wanted truth
# table, the nearest to a point that can take one more load
proc nearest_copy {what inputs table point} {
  set best ""
  set best_distance 1e12
  set found 0
  foreach name [logic_of $inputs] {
    set net [find_net $name]
    if {[llength [$net getBTerms]] > 0} continue
    if {[truth_table $net $inputs] ne $table} continue
    incr found
    if {[fanout_of $net] >= $::max_fanout} continue
    set gap [distance [net_location $net] $point]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "ECO: no copy of $what can take another load ($found found)"
  }
  puts [format "ECO: %-22s %-28s %d copies, %.0f um from the gate" $what [$best getName] $found $best_distance]
  return $best
}

# Nets that reach the D input of every given register within a few gates
proc common_inputs {registers depth} {
  set common ""
  foreach register $registers {
    set seen [dict create]
    set front [list [pin_net $register D]]
    for {set level 0} {$level <= $depth} {incr level} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $level
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
            lappend next [$iterm getNet]
          }
        }
      }
      set front $next
    }
    set names [dict keys $seen]
    if {$common eq ""} {
      set common $names
    } else {
      set common [lmap name $common { expr {$name in $names ? $name : [continue]} }]
    }
  }
  return $common
}

# Find the registers by the names of their outputs
puts "ECO: finding the registers"
set level_register [register_of u_regfile.irq_level]
set read_register [register_of {u_regfile.rdata[8]}]
set status_registers {}
set enable_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend status_registers [register_of "u_regfile.irq_status\[$bit\]"]
  lappend enable_registers [register_of "u_regfile.irq_enable\[$bit\]"]
}
set anchor [centroid [lmap register [concat $status_registers $enable_registers] { location $register }]]
puts [format "ECO: the interrupt registers centre on (%.0f, %.0f)" {*}$anchor]

# Find the clear of irq_status: a strobe that, with the write data, clears
# every bit, proved on bit 7
proc register_input {register} {
  return [[[$register findITerm D] getNet] getName]
}
set status7 [lindex $status_registers 7]
set status7_q [[[$status7 findITerm Q] getNet] getName]
set status_clear ""
foreach name [common_inputs $status_registers 3] {
  set inputs [list $status7_q $name u_ahb_bridge.u_bridge_core.reg_wdata\[7\] u_weight_engine.u_sequencer.update_done\[3\]]
  # D = (Q and not (clear and data)) or set
  set table [truth_table [find_net [register_input $status7]] $inputs]
  puts "ECO: candidate $name table $table"
  if {$table eq [expected {q c d s} {($q && !($c && $d)) || $s}]} {
    set status_clear [find_net $name]
  }
}
if {$status_clear eq ""} {
  error "ECO: the clear of irq_status was not found"
}
puts "ECO: clear of irq_status     [$status_clear getName]"

# Find the write enable of irq_enable, either polarity, proved on bit 7
set enable7 [lindex $enable_registers 7]
set enable7_q [[[$enable7 findITerm Q] getNet] getName]
set enable_write ""
foreach name [common_inputs $enable_registers 3] {
  set inputs [list $enable7_q $name u_ahb_bridge.u_bridge_core.reg_wdata\[7\]]
  set table [truth_table [find_net [register_input $enable7]] $inputs]
  # D = write ? data : Q, or the same with an active-low write
  if {$table eq [expected {q w d} {$w ? $d : $q}]} {
    lappend enable_write [list $name high]
  } elseif {$table eq [expected {q w d} {$w ? $q : $d}]} {
    lappend enable_write [list $name low]
  }
}
set enable_write [lsort -command {apply {{a b} {
  expr {[fanout_of [find_net [lindex $a 0]]] - [fanout_of [find_net [lindex $b 0]]]}
}}} $enable_write]
set enable_write [lindex [lmap candidate $enable_write {
  expr {[fanout_of [find_net [lindex $candidate 0]]] < $max_fanout ? $candidate : [continue]}
}] 0]
if {$enable_write eq ""} {
  error "ECO: no write enable of irq_enable can take another load"
}
lassign $enable_write enable_write enable_active
set enable_write [find_net $enable_write]
puts "ECO: write enable of irq_enable [$enable_write getName], active $enable_active"

# Find the read selects of IRQ_STATUS (index 7) and IRQ_ENABLE (index 8) and
# the register access state, as logic of the read and access registers
set index_nets [list u_regfile.read_global]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend index_nets "u_regfile.read_global_index\[$bit\]"
}
set index_bits {g i0 i1 i2 i3}
set status_select_table [expected $index_bits {$g && !$i3 && $i2 && $i1 && $i0}]
set enable_select_table [expected $index_bits {$g && $i3 && !$i2 && !$i1 && !$i0}]
set access_nets [list u_regfile.access\[0\] u_regfile.access\[1\]]
set access_table [expected {a0 a1} {$a0 && !$a1}]

# Find the sources that the new bits read
set wdata_nets [list u_ahb_bridge.u_bridge_core.reg_wdata\[8\]]
set drop_nets [list u_sample_in.overrun_pulse]
set test_nets [list test_mode]

# Find the reset nets that regfile's registers use
set reset_nets {}
foreach inst [$block getInsts] {
  if {![string match u_regfile.* [$inst getName]]} continue
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ne "" && [lsearch -exact $reset_nets $net] < 0} {
    lappend reset_nets $net
  }
}
puts "ECO: regfile's registers use [llength $reset_nets] reset nets"

proc nearest_reset {point} {
  set best ""
  set best_distance 1e12
  foreach net $::reset_nets {
    if {[fanout_of $net] >= $::max_fanout} continue
    set gap [distance [net_location $net] $point]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "ECO: no reset net of regfile can take another load"
  }
  puts [format "ECO: %-22s %-28s %.0f um from the gate" "core reset" [$best getName] $best_distance]
  return $best
}

# Collect the spare groups and their cells, all unused at the start
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} continue
  dict lappend groups $group $inst
}
puts "ECO: [dict size $groups] spare groups"

proc is_unused {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} continue
      if {$net eq "NULL" || $net eq "" || ![string match spare_${group}_* [$net getName]]} {
        return 0
      }
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne ""} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

proc unused_count {group pattern} {
  set count 0
  foreach inst [dict get $::groups $group] {
    if {[string match $pattern [[$inst getMaster] getName]] && [is_unused $inst] && ![dict exists $::taken [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc unused_two_input {group} {
  return [expr {[unused_count $group sg13g2_nand2_1] + [unused_count $group sg13g2_nor2_1]}]
}

# Record the wiring over each group. A spare pin under another net's wire
# on Metal2, or a via from Metal1 or Metal2, has no access point once that
# wiring is held.
set group_boxes [dict create]
dict for {group members} $groups {
  set box [[lindex $members 0] getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach inst $members {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  dict set group_boxes $group [list $left $bottom $right $top]
}
set covering [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  set owner ""
  regexp {^spare_(\d+)_} [$net getName] -> owner
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2}} continue
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    dict for {group box} $group_boxes {
      if {$group eq $owner} continue
      lassign $box left bottom right top
      if {$x1 < $left || $x0 > $right || $y1 < $bottom || $y0 > $top} continue
      dict lappend covering $group [list $x0 $y0 $x1 $y1]
    }
  }
}

proc pins_covered {inst pins} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  if {![dict exists $::covering $group]} {
    return 0
  }
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    foreach rectangle [dict get $::covering $group] {
      lassign $rectangle x0 y0 x1 y1
      if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Take the nearest unused spare of a master whose group still keeps an
# unused flop and an unused two-input gate afterwards
set taken [dict create]
set skipped [dict create]
proc take_spare {master point pins} {
  set best ""
  set best_distance 1e12
  foreach group [dict keys $::groups] {
    set flops [unused_count $group sg13g2_sdfrbpq_1]
    set gates [unused_two_input $group]
    if {$master eq "sg13g2_sdfrbpq_1"} {
      incr flops -1
    }
    if {$master in {sg13g2_nand2_1 sg13g2_nor2_1}} {
      incr gates -1
    }
    if {$flops < 1 || $gates < 1} continue
    foreach inst [dict get $::groups $group] {
      if {[[$inst getMaster] getName] ne $master} continue
      if {![is_unused $inst] || [dict exists $::taken [$inst getName]]} continue
      if {[pins_covered $inst $pins]} {
        dict set ::skipped [$inst getName] 1
        continue
      }
      set gap [distance [location $inst] $point]
      if {$gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no usable spare $master"
  }
  dict set ::taken [$best getName] 1
  return $best
}

# The patch: two flops for the new bits, their next state from nets that
# release 1.1 has, and one term ORed into the D inputs of irq_level and of
# read data bit 8. A name with @ is an existing net, found near the gate. A
# mux with a tie-high input is the OR into irq_level. Read data bit 8 takes a
# NAND of the inverted old input instead, because its path has about 1 ns to
# spare and the nearest free multiplexers are some 180 um away.
set level_d [pin_net $level_register D]
set read_d [pin_net $read_register D]
set enable_a0 enable
set enable_a1 @wdata8
if {$enable_active eq "low"} {
  set enable_a0 @wdata8
  set enable_a1 enable
}
set patch [list \
  [list status_flop sg13g2_sdfrbpq_1 {anchor} {D status_next RESET_B overrun_reset_n} {Q status}] \
  [list enable_flop sg13g2_sdfrbpq_1 {anchor} {D enable_next RESET_B overrun_reset_n} {Q enable}] \
  [list reset_mux sg13g2_mux2_1 {status_flop enable_flop} {S @test_mode A0 @core_reset A1 @low} {X overrun_reset_n}] \
  [list enable_mux sg13g2_mux2_1 {enable_flop} [list S @enable_write A0 $enable_a0 A1 $enable_a1] {X enable_next}] \
  [list clear_nand sg13g2_nand2_1 {status_flop} {A @status_clear B @wdata8} {Y clear_n}] \
  [list hold_nand sg13g2_nand2_1 {status_flop} {A clear_n B status} {Y hold_n}] \
  [list drop_inv sg13g2_inv_1 {status_flop} {A @drop} {Y drop_n}] \
  [list status_nand sg13g2_nand2_1 {status_flop} {A hold_n B drop_n} {Y status_next}] \
  [list level_nand sg13g2_nand2_1 {status_flop enable_flop} {A status B enable} {Y level_n}] \
  [list level_or sg13g2_mux2_1 {level_driver} {S level_n A0 @high A1 @level_d} {X level_d_new}] \
  [list status_read sg13g2_nand2_1 {status_flop} {A @status_select B status} {Y status_read_n}] \
  [list enable_read sg13g2_nand2_1 {enable_flop} {A @enable_select B enable} {Y enable_read_n}] \
  [list read_term sg13g2_nand2_1 {status_read enable_read} {A status_read_n B enable_read_n} {Y read_term}] \
  [list read_gate sg13g2_nand2_1 {read_register} {A read_term B @register_access} {Y read_term_n}] \
  [list read_inv sg13g2_inv_1 {read_register} {A @read_d} {Y read_d_n}] \
  [list read_or sg13g2_nand2_1 {read_register} {A read_d_n B read_term_n} {Y read_d_new}] \
]

# Names of the new nets: the flops' outputs take the RTL's register names
set net_names [dict create \
  status u_regfile.irq_overrun_status enable u_regfile.irq_overrun_enable \
  overrun_reset_n u_regfile.irq_overrun_rst_n]

set places [dict create anchor $anchor \
  level_driver [location [[driver_of $level_d] getInst]] read_register [location $read_register]]
set cells [dict create]
set signals [dict create level_d $level_d read_d $read_d]
set changed [dict create]

proc existing_net {name point group} {
  switch $name {
    test_mode { return [nearest_copy test_mode $::test_nets [expected {t} {$t}] $point] }
    core_reset { return [nearest_reset $point] }
    wdata8 { return [nearest_copy "write data bit 8" $::wdata_nets [expected {d} {$d}] $point] }
    drop { return [nearest_copy "dropped sample" $::drop_nets [expected {d} {$d}] $point] }
    status_select { return [nearest_copy "IRQ_STATUS select" $::index_nets $::status_select_table $point] }
    enable_select { return [nearest_copy "IRQ_ENABLE select" $::index_nets $::enable_select_table $point] }
    register_access { return [nearest_copy "register access" $::access_nets $::access_table $point] }
    enable_write { return $::enable_write }
    status_clear { return $::status_clear }
    level_d { return [dict get $::signals level_d] }
    read_d { return [dict get $::signals read_d] }
    high { return [find_net spare_${group}_high] }
    low {
      set best ""
      foreach net [$::block getNets] {
        if {![string match spare_${group}_low_* [$net getName]]} continue
        if {$best eq "" || [fanout_of $net] < [fanout_of $best]} {
          set best $net
        }
      }
      return $best
    }
  }
  error "ECO: unknown net @$name"
}

proc signal_net {name} {
  if {![dict exists $::signals $name]} {
    set net_name eco_$name
    if {[dict exists $::net_names $name]} {
      set net_name [dict get $::net_names $name]
    }
    dict set ::signals $name [odb::dbNet_create $::block $net_name]
  }
  return [dict get $::signals $name]
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::changed [$net getName] 1
}

# Take a spare for each gate near its neighbours, then wire it
puts "ECO: taking spare cells"
set used_table {}
foreach gate $patch {
  lassign $gate name master near pins outputs
  set point [centroid [lmap place $near { dict get $places $place }]]
  set inst [take_spare $master $point [concat [dict keys $pins] [dict keys $outputs]]]
  regexp {^spare_(\d+)_} [$inst getName] -> group
  dict set places $name [location $inst]
  dict set cells $name $inst

  set wiring {}
  foreach {pin signal} $pins {
    if {[string index $signal 0] eq "@"} {
      set net [existing_net [string range $signal 1 end] [location $inst] $group]
      if {[fanout_of $net] >= $max_fanout} {
        error "ECO: [$net getName] has no room for another load"
      }
    } else {
      set net [signal_net $signal]
    }
    reconnect [$inst findITerm $pin] $net
    lappend wiring "$pin=[$net getName]"
  }
  foreach {pin signal} $outputs {
    set net [signal_net $signal]
    reconnect [$inst findITerm $pin] $net
    lappend wiring "$pin=[$net getName]"
  }
  lassign [location $inst] x y
  puts [format "ECO: %-12s %-18s %-16s group %3d at (%7.1f, %7.1f)  %s" $name [$inst getName] $master $group $x $y [join $wiring " "]]
  lappend used_table [list $name [$inst getName] $master $group [format %.1f $x] [format %.1f $y] [join $wiring " "]]
}

# Move the D inputs of irq_level and read data bit 8 onto the ORed nets
reconnect [$level_register findITerm D] [signal_net level_d_new]
reconnect [$read_register findITerm D] [signal_net read_d_new]
puts "ECO: [$level_register getName]/D and [$read_register getName]/D now take the ORed terms"

# Check that no pin of any changed net is left without a driver or a load
foreach name [dict keys $changed] {
  set net [find_net $name]
  if {[driver_of $net] eq "" && [llength [$net getBTerms]] == 0} {
    error "ECO: $name has no driver"
  }
  if {[fanout_of $net] == 0} {
    error "ECO: $name drives nothing"
  }
  if {[fanout_of $net] > $max_fanout} {
    error "ECO: $name drives [fanout_of $net] loads"
  }
}

# Remove the wiring of every changed net, which is routed again on its own
set wired 0
foreach name [lsort [dict keys $changed]] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
puts "ECO: [dict size $skipped] nearer spare cells were skipped, their pins covered by other nets' wiring"
puts "ECO: [dict size $changed] changed nets, $wired of them had wiring"

# Write the patched layout, the changed nets and the spare cells used
file mkdir $eco_dir
set list [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $list $name
}
close $list
set table [open $eco_dir/spares_used.txt w]
puts $table "gate cell master group x_um y_um pins"
foreach row $used_table {
  puts $table [join $row "\t"]
}
close $table
write_db $eco_dir/patched.odb
write_def $eco_dir/patched.def
puts "ECO: patch done, [llength $used_table] spare cells used"
