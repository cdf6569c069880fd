# Sign-off of the top after the functional ECO
# The released top's final database is changed by the ECO stage; this run judges the result against the
# same limits, keeps what the ECO must not touch frozen, and bounds the size of the change.
include = ["signoff/xeng_top.limits.toml", "signoff/xeng_top.bumps.toml"]
design = "build/xeng_top_eco/src/designs/xeng_top.json"
patience = 4

# Frozen against the released top
# The inverter that drove ahb_hreadyout's output buffer is replaced by the ECO's NAND gate, and the fillers
# under the gate's place are taken out for it.
[frozen]
start = "build/xeng_top/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pin_order", "pins", "outline"]
except = ["_74857_"]
reason = "_74857_ is the inverter that drove ahb_hreadyout's output buffer, which the ECO's NAND gate replaces; the gate stands on filled sites beside it"

# Size of the change: one gate and the fill around it, and the three nets on its pins
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

[files]
synth = "build/xeng_top_eco/1_synth.v"
odb = "build/xeng_top_eco/6_final.odb"
gds = "build/xeng_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/xeng_top_eco/src/constraints/xeng_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/xeng_top_eco/src/constraints/xeng_top.sdc"]

# Budgets in func for the ports that the specification's limits leave open
# The scan ports carry no traffic in func, but their paths are still timed at a fifth of their clock's period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The fabric reset is released on an hclk edge, with the AHB-Lite port's input budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Clocks, resets and the test pins: the same drive as every other port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite signals that the register file does not use
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register file answers every transfer with OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a 32-bit word access whose size, burst, protection and sequential bit are ignored, and no register field lies in the upper half of a word"

# Crossings between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["enable", "running", "u_cfg_cdc.clear_ack_q", "u_cfg_cdc.clear_request_q", "u_cfg_cdc.snapshot_ack_q", "u_cfg_cdc.snapshot_request_q", "u_cfg_cdc.u_drain_late_sync.d", "u_cfg_cdc.u_frame_error_sync.d", "u_cfg_cdc.u_late_sync.d"]
reason = "two-flop synchronizers: the ENABLE and RUNNING levels, the clear and snapshot handshakes, and the sticky status bits"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.clear_mask_q"]
reason = "the clear mask is held in the fabric while the clear request is up, and the core applies it only in the cycle that the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["level1_count_snapshot", "level3_count_snapshot"]
reason = "the counts are held in the core while the snapshot request is up, and the fabric loads them when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["level1_length", "level3_length", "level1_emit", "level3_emit"]
reason = "the configuration can be written only while ENABLE is low, and the core copies it at the start, which follows the synchronized ENABLE"

# Resets
# The fabric reset's other load is the gate that forces ahb_hreadyout high while it is low. That path ends at
# a port, where the crossings search lists nothing, and the constraints time it as an AHB path from hresetn,
# which AHB-Lite releases on an hclk edge.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_q"]
modes = ["func"]
reason = "the core reset is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.sync_q"]
modes = ["func"]
reason = "the fabric reset is released through its reset synchronizer; its path to ahb_hreadyout through one gate ends at a port and is timed as an AHB path"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own core and fabric chains are stitched in the layout"

[[rebuilt]]
committed = "signoff/xeng_top.bumps.toml"
built = "build/xeng_top/bumps.toml"

[[macro]]
name = "xeng_tile"
lef = "build/xeng_tile/xeng_tile.lef"
gds = "build/xeng_tile/6_final.gds"
lib = { slow = "build/xeng_tile/xeng_tile_SS.lib", typical = "build/xeng_tile/xeng_tile_TT.lib", fast = "build/xeng_tile/xeng_tile_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The ECO's change taken out of the patched copy: the bench's reset checks must catch it
[[fault]]
name = "hreadyout_not_forced"
build = "sed -i 's/ahb_hreadyout = !reset_wait || !hresetn;/ahb_hreadyout = !reset_wait;/' build/xeng_top_eco/src/rtl/top/ahb_regs.sv"
fails = "bench"
