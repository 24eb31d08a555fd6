# STAP clocks and port budgets

# The functional core period of the 160 MHz grade. func, mbist and the layout
# mode run core_clk at it, and the budgets of the BIST status and scan ports
# derive from it in every mode, shift included.
set func_core_period 6.25
if {$mode ne "shift" && $core_period != $func_core_period} {
  error "core_clk runs at $core_period ns in $mode, not at the functional $func_core_period ns"
}

# Clocks. In shift, fabric_clk rises fabric_rise after core_clk, in the
# order that the integration notes ask of the tester (section Timing in
# shift and mbist); in the other modes both waveforms start at 0.
set hold_uncertainty 0.05
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {$mode eq "shift"} {
  create_clock -name fabric_clk -period $fabric_period \
    -waveform [list $fabric_rise [expr {$fabric_rise + $fabric_period / 2}]] [get_ports fabric_clk]
} else {
  create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
}

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {core_clk fabric_clk}]

# Mode pins
source constraints/stap_modes.sdc

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Samples from the decimator at the west edge
set sample_ports [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$core_outside -max 2.8 $sample_ports
set_input_delay {*}$core_outside -min 0.0 $sample_ports

# Epoch from the timebase across the die
set_input_delay {*}$core_outside -max 3.8 [get_ports epoch]
set_input_delay {*}$core_outside -min 0.0 [get_ports epoch]

# AHB-Lite slave
# hrdata and hresp leave from flip-flops. hreadyout is combinational from
# four fabric flip-flops (the slave's state, the third acknowledgement stage,
# the stage after it and the synchronized core ready level), so that the
# response rises in the cycle in which the acknowledgement arrives; the
# fabric's 10 ns outside the block hold for it as for the others.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Interrupt
set_output_delay {*}$fabric_outside -max 10.0 [get_ports irq]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports irq]

# Memory BIST status
# The chip's test controller polls mbist_done and mbist_fail as levels after
# the test has run, so half the functional core period (3.125 ns at 6.25 ns)
# outside the block is ample in every mode.
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max [expr {$func_core_period / 2}] $bist_outputs
set_output_delay {*}$core_outside -min 0.0 $bist_outputs

# Mode inputs
# test_mode and mbist_mode are static, and scan_en is held outside shift, so
# these delays only give every input a clock.
set mode_inputs [get_ports {test_mode mbist_mode}]
set_input_delay {*}$core_outside -max 10.0 $mode_inputs
set_input_delay {*}$core_outside -min 0.0 $mode_inputs

# Scan ports
# Outside shift the scan ports carry nothing that the chip uses, so they get a
# quarter of the functional core period (1.5625 ns at 6.25 ns) there. Their
# paths stay timed without a false path.
if {$mode eq "shift"} {
  set scan_budget 10.0
} else {
  set scan_budget [expr {$func_core_period / 4}]
}

# Scan enable, timed in shift for both shift and capture. The integration
# notes ask for its changes within 10 ns after a fabric_clk rise, so that a
# capture cycle holds it low over a core_clk rise and the fabric_clk rise
# after it; its budget from core_clk's edges is timed as well.
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0.0 -add_delay [get_ports scan_en]

# Scan chains, seven on core_clk and the last on fabric_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0.0 [get_ports fabric_rst_n]

# Asynchronous reset inputs. In func and mbist assertion is asynchronous and
# release passes a two-stage synchronizer; in shift test_mode bypasses the
# synchronizers, and the tester holds both resets released through shift and
# capture (integration notes, section Timing in shift and mbist). So each
# port is bounded to one period of its own clock and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock crossings
if {$mode eq "shift"} {
  # In a scan capture every register holds what the scan load put there, so
  # no word is held for the other side. The paths between the clocks are
  # therefore timed, setup and hold, in the tester's order: fabric_clk
  # fabric_rise after core_clk, to within order_window either way, which is
  # added to each clock's uncertainty.
  foreach {from to setup} [list core_clk fabric_clk $fabric_setup_uncertainty \
                               fabric_clk core_clk $core_setup_uncertainty] {
    set_clock_uncertainty -setup [expr {$setup + $order_window}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $order_window}] -from [get_clocks $from] -to [get_clocks $to]
  }
} else {
  # In func, mbist and the layout mode every path between the clocks ends
  # in a synchronizer or in a word that is held until a synchronized toggle
  # reports it, so each direction is bounded to one core period, the
  # shorter one, and has no hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
