# Acknowledge a CODE_PHASE write at edge 6 as an ordinary register write, without waiting for the fetch
s/assign hold_code = register_write && phase_wait;/assign hold_code = 1'b0;/
