# Wrong on purpose: the die of the locked ceiling, 2,385 x 1,590 um, with
# release 1.4's RAM places, which puts the netlist synthesized at 6.25 ns at
# a starting utilization more than one die step below 52%. Written from
# release 1.4's placed DEF, keeping the RAMs only, on the larger die.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2385000 1590000 ) ;
COMPONENTS 16 ;
    - gen_link\[0\].u_correlator.u_code_ram.gen_256x32.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2340 582120 ) N ;
    - gen_link\[1\].u_correlator.u_code_ram.gen_256x32.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2340 372340 ) FS ;
    - gen_link\[2\].u_correlator.u_code_ram.gen_256x32.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2340 233560 ) N ;
    - gen_link\[3\].u_correlator.u_code_ram.gen_256x32.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2340 23780 ) FS ;
    - u_cov_pair0.u_ram_a.gen_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1372740 1461260 ) N ;
    - u_cov_pair0.u_ram_b.gen_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1372740 1235480 ) FS ;
    - u_cov_pair1.u_ram_a.gen_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1372740 1096700 ) N ;
    - u_cov_pair1.u_ram_b.gen_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1372740 870920 ) FS ;
    - u_cov_pair2.u_ram_a.gen_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1372740 732140 ) N ;
    - u_cov_pair2.u_ram_b.gen_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1372740 506360 ) FS ;
    - u_cov_pair3.u_ram_a.gen_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1372740 367580 ) N ;
    - u_cov_pair3.u_ram_b.gen_256x48.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1372740 141800 ) FS ;
    - u_snapshot.u_ram_a.gen_256x64.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2340 1419400 ) N ;
    - u_snapshot.u_ram_b.gen_256x64.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2340 1188620 ) FS ;
    - u_weight_store.u_ram_a.gen_64x64.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 2340 1104260 ) N ;
    - u_weight_store.u_ram_b.gen_64x64.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 2340 720900 ) FS ;
END COMPONENTS
END DESIGN
