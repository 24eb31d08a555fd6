# Shift with both clocks on one edge: the shift constraints with fabric_clk
# rising with core_clk and no window between them, as a tester that pulses
# both clock ports together would run them. Timed on the finished layout,
# the paths from fabric_clk to core_clk must miss hold, because the core
# clock tree reaches its registers later than the fabric tree.

set mode shift
set core_period 40.0
set fabric_period 40.0
set core_setup_uncertainty 1.2
set fabric_setup_uncertainty 1.2
set fabric_rise 0.0
set order_window 0.0

source constraints/stap_common.sdc
