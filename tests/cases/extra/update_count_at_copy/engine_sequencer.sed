# Add both counts of an update at the end of its copy, so that UPDATE_COUNT is never odd
s/assign count_event = (shadow_written \&\& shadow_count == 5'd0) || (state == STATE_COPY \&\& row == 5'd21);/assign count_event = state == STATE_COPY \&\& row == 5'd21;/
s/update_count\[16 \* number +: 16\] + 16'd1)/update_count[16 * number +: 16] + 16'd2)/
