# STAP scan shift mode

set mode shift
set core_period 40.0
set fabric_period 40.0
set core_setup_uncertainty 1.2
set fabric_setup_uncertainty 1.2

source constraints/stap_common.sdc
