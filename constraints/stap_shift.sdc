# STAP scan shift mode

set mode shift
set core_period 40.0
set fabric_period 40.0
set core_setup_uncertainty 1.2
set fabric_setup_uncertainty 1.2

# The tester raises fabric_clk half a period after core_clk, to within 2 ns
# either way (integration notes, section Timing in shift and mbist)
set fabric_rise 20.0
set order_window 2.0

source constraints/stap_common.sdc
