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

# feed points of the bump array at its worst alignment
# Each rail has bumps on a 43.2 um square grid over an M9 strap of its own net. The block is tiled 32 times at
# 157.95 um, so the array meets it at four x alignments and two y alignments. The sources are each rail's
# worst of these (VDD shifted 10.8 um in x and 21.6 um in y, VSS 32.4 um in x from the placement of the
# first routed block), where the rail's west column falls just off the die. A bump is modelled by five points
# along its strap, 3 um apart, under the 16 um pad.
[power]
sources.VDD = [
  ["M9", 40.68, 24.8], ["M9", 40.68, 27.8], ["M9", 40.68, 30.8], ["M9", 40.68, 33.8], ["M9", 40.68, 36.8],
  ["M9", 83.88, 24.8], ["M9", 83.88, 27.8], ["M9", 83.88, 30.8], ["M9", 83.88, 33.8], ["M9", 83.88, 36.8],
  ["M9", 127.08, 24.8], ["M9", 127.08, 27.8], ["M9", 127.08, 30.8], ["M9", 127.08, 33.8], ["M9", 127.08, 36.8],
  ["M9", 40.68, 68.0], ["M9", 40.68, 71.0], ["M9", 40.68, 74.0], ["M9", 40.68, 77.0], ["M9", 40.68, 80.0],
  ["M9", 83.88, 68.0], ["M9", 83.88, 71.0], ["M9", 83.88, 74.0], ["M9", 83.88, 77.0], ["M9", 83.88, 80.0],
  ["M9", 127.08, 68.0], ["M9", 127.08, 71.0], ["M9", 127.08, 74.0], ["M9", 127.08, 77.0], ["M9", 127.08, 80.0],
]
sources.VSS = [
  ["M9", 37.48, 24.8], ["M9", 37.48, 27.8], ["M9", 37.48, 30.8], ["M9", 37.48, 33.8], ["M9", 37.48, 36.8],
  ["M9", 80.68, 24.8], ["M9", 80.68, 27.8], ["M9", 80.68, 30.8], ["M9", 80.68, 33.8], ["M9", 80.68, 36.8],
  ["M9", 123.88, 24.8], ["M9", 123.88, 27.8], ["M9", 123.88, 30.8], ["M9", 123.88, 33.8], ["M9", 123.88, 36.8],
  ["M9", 37.48, 68.0], ["M9", 37.48, 71.0], ["M9", 37.48, 74.0], ["M9", 37.48, 77.0], ["M9", 37.48, 80.0],
  ["M9", 80.68, 68.0], ["M9", 80.68, 71.0], ["M9", 80.68, 74.0], ["M9", 80.68, 77.0], ["M9", 80.68, 80.0],
  ["M9", 123.88, 68.0], ["M9", 123.88, 71.0], ["M9", 123.88, 74.0], ["M9", 123.88, 77.0], ["M9", 123.88, 80.0],
]

# directed runs of the input queue and its bypass, also run by make queue-bench
[[extra_bench]]
top = "banksia_queue_tb"
files = ["tb/banksia_tb_pkg.sv", "tb/banksia_ahb_master.sv", "tb/banksia_l2_slice.sv", "tests/bench/banksia_queue_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=empty_stream", "+test=back_to_back", "+test=one_apart", "+test=queue_reset", "+test=varied_spacing",
            "+test=status_core_reset"]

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
modes = ["func", "shift"]
reason = "an outside reset, asserted at any time and released through the core-domain synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.u_first_stage", "u_fabric_reset.u_second_stage"]
modes = ["func", "shift"]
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
