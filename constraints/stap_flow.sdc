# STAP layout mode

# Layout repairs every mode at once: the functional periods with mbist_mode
# and scan_en left free, so that BIST and scan paths are repaired too.
set mode flow
set core_period 6.25
set fabric_period 20.833
set core_setup_uncertainty 0.188
set fabric_setup_uncertainty 0.625

source constraints/stap_common.sdc

# test_mode is static and selects the RAM bypass of every read-data register,
# so a free test_mode gives 768 false misses that would steer placement.
# Layout times it as in func, and the later stages repair shift in its own
# mode.
set_case_analysis 0 [get_ports test_mode]
