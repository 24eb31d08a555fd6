# STAP synthesis

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)
set macros {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

set_thread_count $::env(THREADS)

# Read the slow corner, cells first so that they set the units
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# Keep only the flip-flop that the scan swap knows, and no inferred clock gates.
# sg13g2_slgcp_1 stays where the clock_gate wrapper instantiates it.
set_dont_use {
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold
}

# Registers stay as written, with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL and the functional constraints
read_rtl -top stap {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the inner stages, which guide the equivalence proof
synthesize -stages $out/stages

# Write the reports and the netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/stap.v
