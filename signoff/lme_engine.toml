# Naritel-LME engine top: implementation settings for sign-off
include = "signoff/lme_engine.limits.toml"
design = "designs/lme_engine.json"
patience = 4

[files]
synth = "build/lme_engine/synth.v"
odb = "build/lme_engine/final.odb"
gds = "build/lme_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lme_engine/clocks_func.sdc", "constraints/lme_engine/boundary.sdc", "constraints/lme_engine/ports_func.sdc", "constraints/lme_engine/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lme_engine/clocks_shift.sdc", "constraints/lme_engine/boundary.sdc", "constraints/lme_engine/ports_shift.sdc", "constraints/lme_engine/crossings_shift.sdc"]

# Kit macros without a model of their own in the kit get ours; the other two
# use ours as well, since the kit's ORs a write into the old word
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# The hardened tile, from its own flow; the top is placed against its views
[[macro]]
name = "lme_tile"
lef = "build/lme_tile/views/lme_tile.lef"
gds = "build/lme_tile/final.gds"
lib = { slow = "build/lme_tile/views/lme_tile_SS.lib", typical = "build/lme_tile/views/lme_tile_TT.lib", fast = "build/lme_tile/views/lme_tile_FF.lib" }

# Register inputs that no register reads (Naritel-LME interface, Register port)
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port's byte address ignores bits 1:0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds write data above bit 13: LAYER_K takes bits 13:0, LAYER_M bits 12:0 and CONTROL bits 1:0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis"

# Crossings between reg_clk and clk (specification, Clocking and reset)
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each asynchronous reset input reaches only the two-flop reset synchroniser of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.start_req_reg", "u_reg_if.reset_ack_reg", "u_reg_if.done_ack_reg", "u_reg_if.start_ack_clk", "u_reg_if.reset_flag_clk", "u_reg_if.done_req_clk", "u_reg_if.engine_active_clk"]
reason = "levels of the four-phase start, done and reset-flag handshakes and the engine-active status, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["start_m", "start_k", "u_reg_if.done_cycles_clk", "u_reg_if.done_id_clk", "u_reg_if.take_id_clk"]
reason = "held stable while their handshake request is high, and read only once the synchronised request is seen; the final netlist names the register port's shadows of LAYER_M and LAYER_K (u_reg_if.shadow_m_reg and shadow_k_reg in the RTL) after the nets they drive, start_m and start_k"
