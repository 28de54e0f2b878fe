include = "signoff/banksia_rop.limits.toml"
design = "design.json"

# the database judged; a placed one may stand in for a trial with -D layout=...
[vars]
layout = "build/flow/results/asap7/banksia_rop/base/6_final"

[files]
synth = "build/flow/results/asap7/banksia_rop/base/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/banksia_macro_trace.sv", "macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by placement before the clock trees"

# structure
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every transfer ends OKAY, as the interface specification defines the slave"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a word access, and a transfer is recognised by the NONSEQ and SEQ codes alone"

[[allow]]
what = "unread_input"
names = ["se_data[100]", "se_data[101]", "se_data[102]", "se_data[103]", "se_data[104]", "se_data[105]", "se_data[106]", "se_data[107]", "se_data[108]", "se_data[109]", "se_data[110]", "se_data[111]", "se_data[112]", "se_data[113]", "se_data[114]", "se_data[115]", "se_data[116]", "se_data[117]", "se_data[118]", "se_data[119]", "se_data[120]", "se_data[121]", "se_data[122]", "se_data[123]", "se_data[124]", "se_data[125]", "se_data[126]", "se_data[127]"]
reason = "reserved record bits, which the record format requires to be zero and the core ignores"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_first_stage", "u_core_reset.u_second_stage"]
modes = ["func"]
reason = "an outside reset, asserted at any time and released through the core-domain synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.u_first_stage", "u_fabric_reset.u_second_stage"]
modes = ["func"]
reason = "an outside reset, asserted at any time and released through the fabric-domain synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge", "u_crossing.command_active", "u_crossing.request", "u_crossing.status_toggle", "u_core_reset.fourth_stage"]
reason = "four-phase command handshake, core command-active level, status toggle and core-in-reset level, each a single bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.transfer_blend", "u_crossing.transfer_constant", "u_crossing.transfer_clear_color", "u_crossing.transfer_code"]
reason = "the transfer register holds from the command write until the acknowledge falls, and the core copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.status_hold"]
reason = "the status copy holds while its toggle crosses, and the fabric loads it only on the synchronized toggle"
