# Add the link's UPDATE_COUNT to its SNAP_CYCLE, so that the stamp drifts by 2 with each update
/u_snap_cycle (/,/);/s/\.d(cycle)/.d(cycle + 32'(update_count[16 * number +: 16]))/
