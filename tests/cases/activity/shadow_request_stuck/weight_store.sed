# Request weight RAM a in every cycle in which it is the active bank, as
# sign-off's mutant 14 of release 1.5 does, so that it reads with no lane
# or shadow read to serve
s/(a_active ? lane_go : shadow_read)/(a_active ? 1'b1 : shadow_read)/
