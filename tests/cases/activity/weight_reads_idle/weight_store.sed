# Enable weight RAM a in every cycle that it is not written
s/assign a_request = ~mbist_mode \& (a_write | (a_active ? lane_go : shadow_read));/assign a_request = ~mbist_mode \& (a_write | 1'b1);/
