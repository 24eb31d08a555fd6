# Clear bit 11 of every link's DUMP_COUNT at each increment
s/dump_count <= dump_count + 16'd1;/dump_count <= (dump_count + 16'd1) \& 16'hF7FF;/
