# Read the current weights from the end of the snapshot instead of the slot start
s/end else if (slot_start) begin/end else if (state == STATE_SNAPSHOT \&\& snap_done) begin/
