include = ["signoff/frame_builder.limits.toml", "signoff/power_sources.toml"]
# every tool's time-out doubled: about 65,000 cells after the tree
patience = 2
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own models: a write replaces the stored word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# the seven-layer stack: technology and cells as the flow derived them from the
# installed platform by removing M8, M9 and their vias
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# fixed fields of the interface (doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["rsp_data[50]", "rsp_data[51]", "rsp_data[52]", "rsp_data[53]", "rsp_data[54]",
         "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]", "rsp_data[59]",
         "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]",
         "apb_prdata[24]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "response bits 63:50 are 0; these bits of apb_prdata are 0 in every register, the ID register included"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]",
         "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]",
         "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]",
         "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]",
         "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]",
         "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]",
         "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "registers are word-addressed and at most 15 bits wide; request bits 63:35 are ignored (doc/interface.rst)"

# clock domain crossings (doc/spec.rst, register bridge and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through the clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asynchronous APB reset, asserted at once and released through the pclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage3"]
modes = ["func"]
reason = "the core's reset, seen on the pclk side only through u_bridge.u_core_reset_sync, so an access during a core reset ends with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.request"]
reason = "the bridge's four-phase handshake: request from pclk to clk, acknowledge from clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.bus_write", "u_bridge.bus_address", "u_bridge.bus_wdata"]
to = ["u_bridge.access_write", "u_bridge.access_address", "u_bridge.access_wdata"]
reason = "held by the APB master for the whole access; clk takes them only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data", "u_bridge.response_error"]
to = ["u_bridge.apb_prdata", "u_bridge.apb_pslverr"]
reason = "held by the clk side until the request falls; pclk takes them only once the synchronised acknowledge is seen"

# hand-off views: the committed copies under views/ must equal the ones that
# make views builds from the final database (flow/scripts/views.tcl)
[[rebuilt]]
committed = "views/frame_builder.lef"
built = "build/flow/views/frame_builder.lef"

[[rebuilt]]
committed = "views/frame_builder_*.sdc"
built = "build/flow/views/frame_builder_*.sdc"

[[rebuilt]]
committed = "views/frame_builder_*.lib"
built = "build/flow/views/frame_builder_*.lib"
