# Sign-off settings that both levels of the block share: the design, modes, macros, inserted
# scan, the port budgets that the locked limits leave open, and the clock-domain crossings.
# Each level's configuration includes this file with its own limits, feed points and files.
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/arosa_ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arosa_ppe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

# Ports that the locked budgets leave open
# The shift mode keeps the functional budgets, and the func mode gives the scan ports the shift
# budget, so that every port is constrained in both modes.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 0.312]
output_ns = [0.0, 0.312]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pk_*"
modes = ["shift"]
input_ns = [0.0, 0.508]
output_ns = [0.0, 0.508]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1"]
reason = "asynchronous reset input, asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.u_sync.stage1", "u_cfg_cdc.u_cfg_active_sync.stage1"]
reason = "asynchronous reset input; the clk side also synchronizes it to hold off new accesses during a cfg_clk reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_chain.local_req", "u_cfg_cdc.clk_ack"]
reason = "four-phase request and acknowledge of a local register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.epoch"]
reason = "reset epoch of the clk domain, a four-bit Gray count that steps once at each clk reset (one bit changes at a time: RTL assertion epoch_gray), through a two-flop synchronizer; the cfg_clk side only tags accesses with it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_chain.local_we", "u_cfg_chain.local_addr", "u_cfg_chain.local_wdata", "u_cfg_chain.local_epoch"]
to = ["u_cfg_cdc.access_we", "u_cfg_cdc.access_addr", "u_cfg_cdc.access_wdata", "u_cfg_cdc.access_epoch"]
reason = "access held stable on cfg_clk from before the request rises until the acknowledge is seen; taken on clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.response_data"]
to = ["u_cfg_chain.cfg_in_rdata"]
reason = "read data held on clk while the acknowledge is high; taken on cfg_clk when the synchronized acknowledge rises"
