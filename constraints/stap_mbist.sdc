# STAP memory BIST mode

set mode mbist
set core_period 6.25
set fabric_period 20.833
set core_setup_uncertainty 0.188
set fabric_setup_uncertainty 0.625

source constraints/stap_common.sdc
