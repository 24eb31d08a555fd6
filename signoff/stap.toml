include = "signoff/stap.limits.toml"
design = "$design_file"
patience = 3

# The workload's stream gives power and IR; make power-mbist sets the BIST
# run and its window instead. make function-144 gives the design file of the
# 144 MHz grade. The workload runs with fabric_clk at the bench's own
# period, 20.833 ns.
[vars]
design_file = "design.json"
power_mode = "func"
power_run = "+test=workload +period_ns=6.25"
power_from = "stream_start_ns"
power_to = "stream_end_ns"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "build/stap/synth/stap.v"
def = "build/stap/final/stap.def"
gds = "build/stap/final/stap.gds"

[[mode]]
name = "func"
sdc = ["constraints/stap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stap_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/stap_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# Ports and modes that the limits leave open. The scan ports outside shift
# get a quarter of the functional core period (6.25 ns) and the BIST status
# outputs half of it, as constraints/stap_common.sdc derives them.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.5625]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 1.5625]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 3.125]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "epoch"
modes = ["shift"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# The grid is fed only at its ten TopMetal1 block pins, which stand where the
# chip's TopMetal2 straps tap the block.
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Clock-domain crossings of the AHB bridge. In func and mbist each has the
# structure its reason gives. In shift a capture holds no word for the other
# side, and the paths are timed instead in the order that the tester keeps
# (constraints/stap_common.sdc, section Clock crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_ahb_slave.request_toggle"]
modes = ["func", "mbist"]
stages = 3
reason = "the request toggle crosses through three stages, one more than the ready levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_bridge_core.ack_toggle"]
modes = ["func", "mbist"]
stages = 2
reason = "the acknowledge toggle crosses through two stages; its second stage loads hrdata and feeds a third flip-flop in the AHB slave, which raises hreadyout, so the response sees three stages, one more than the ready levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_ahb_slave.fabric_up", "u_ahb_bridge.u_bridge_core.core_up", "u_regfile.irq_level"]
modes = ["func", "mbist"]
reason = "ready levels of each reset and the interrupt level, two stages on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.u_ahb_slave.address", "u_ahb_bridge.u_ahb_slave.write", "u_ahb_bridge.u_ahb_slave.wdata"]
modes = ["func", "mbist"]
reason = "the transfer is held in the fabric domain until the synchronized request toggle has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rdata"]
modes = ["func", "mbist"]
reason = "the register file holds its read data from the acknowledge toggle until the next request, and hrdata loads it only when the toggle has reached the synchronizer's second stage"

[[crossing]]
scheme = "other"
from = ["u_ahb_bridge.u_ahb_slave.request_toggle", "u_ahb_bridge.u_bridge_core.ack_toggle", "u_ahb_bridge.u_ahb_slave.fabric_up", "u_ahb_bridge.u_bridge_core.core_up", "u_regfile.irq_level", "u_ahb_bridge.u_ahb_slave.address", "u_ahb_bridge.u_ahb_slave.write", "u_ahb_bridge.u_ahb_slave.wdata", "u_regfile.rdata"]
modes = ["shift"]
reason = "in shift the tester raises fabric_clk 20 ns after core_clk, to within 2 ns, in shift and capture alike, and these paths are timed in that order for setup and hold"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each reset port reaches its flops directly, and the tester holds both resets released through shift and capture"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only word transfers are legal, and a sequential transfer is handled as a non-sequential one"

# The block draws at least 15% less than release 1.2's 87.4 mW at the
# sustained workload, now with core_clk at 160 MHz
[[goal]]
figure = "power_mw"
max = 74.3
