# Acknowledge a CODE_PHASE write at edge 10 even when a take at edges 10 to 14 restarts the fetch
s/(code_near\[link\] && !take_near)/code_near[link]/
