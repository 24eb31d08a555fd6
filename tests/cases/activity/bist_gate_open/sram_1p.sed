# Hold the clock gate of the BIST bank open in every mode
s/\.enable(mbist_mode | test_mode),/.enable(1'b1),/
