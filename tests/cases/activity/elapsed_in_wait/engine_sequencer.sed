# Restart the swap count in every cycle of the sample wait
s/end else if (state == STATE_SAMPLE \&\& sample_accept) begin/end else if (state == STATE_SAMPLE) begin/
