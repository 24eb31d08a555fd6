# STAP layout mode

# Layout repairs every mode at once: the functional periods with the mode
# pins left free, so that BIST and scan paths are repaired too.
set mode flow
set core_period 6.944
set fabric_period 20.833
set core_setup_uncertainty 0.209
set fabric_setup_uncertainty 0.625

source constraints/stap_common.sdc
