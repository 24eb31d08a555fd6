# The 144 MHz grade's function checks. The configuration is the block's own,
# under a name of its own, so that the pending rows of the 160 MHz grade's
# misses do not stand over runs that pass. make function-144 gives it the
# design file with every run at 6.944 ns.
include = "signoff/stap.toml"
