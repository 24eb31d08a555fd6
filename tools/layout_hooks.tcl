# Layout tool settings

# Let timing repair spend area. Its default price stopped setup repair on
# the global routes at +0.05 ns against a 0.17 ns margin (RSZ-9933), while
# 58% of the cell area was still free.
set_opt_config -area_per_period 10
