# Nemunas-WB top level: files, modes, macro views, crossings and scan
include = "signoff/nemunas_wb.limits.toml"
design = "designs/nemunas_wb.json"

# A top of 72 macros and eight hardened slices: every tool gets more time
patience = 3

# The slice's views; -D slice_views=FOLDER times the top against others
[vars]
slice_views = "build/wb_slice/views"

[files]
synth = "build/nemunas_wb/1_synth.v"
def = "build/nemunas_wb/4_place.def"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/nemunas_wb/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nemunas_wb/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nemunas_wb/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nemunas_wb/capture.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/nemunas_wb/tap.sdc"]

# Register-file macro inside every slice: run-time views without power
# groups, slow and fast scaled from the typical view
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/views/fakeregfile_64x64_ss.lib", typical = "build/views/fakeregfile_64x64_tt.lib", fast = "build/views/fakeregfile_64x64_ff.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# The hardened slice: the placed slice's abstract and timing models
[[macro]]
name = "wb_slice"
lef = "$slice_views/wb_slice.lef"
gds = "build/wb_slice/6_final.gds"
lib = { slow = "$slice_views/wb_slice_ss.lib", typical = "$slice_views/wb_slice_tt.lib", fast = "$slice_views/wb_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Core reset: the two-stage synchronizer of u_reset_sync. In the test modes
# its flops are scan flops, whose muxes the reset scheme does not follow.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "an outside pin, released through the two-stage synchronizer of u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds rst_n steady through shift and capture; the synchronizer's flops then sit on scan chains"

# TAP reset: IEEE 1149.1 clears every tck register at once
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "an outside pin that clears the tck registers asynchronously; tms is held high while it rises, so the controller stays in Test-Logic-Reset and no register moves on the first tck edge; test_mode holds it inactive in the test modes"

# MBIST request, tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.regs"]
to = ["u_mbist_ctrl.u_request_sync.stage1"]
reason = "the TAP's start request into the two-stage synchronizer of MBIST control"

# MBIST done, clk to tck
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done"]
to = ["u_tap.u_done_sync.stage1"]
reason = "MBIST control's done into the TAP's two-stage synchronizer"

# Tracker overflow flags, clk to tck
[[crossing]]
scheme = "synchroniser"
from = ["u_slice_*"]
to = ["u_tap.u_overflow_sync.stage1"]
reason = "each slice's sticky overflow flag into the TAP's two-stage synchronizers"

# TAP inputs in capture, where the TAP runs on clk
[[crossing]]
scheme = "other"
from = ["tms", "tdi"]
to = ["u_tap.regs"]
modes = ["capture"]
reason = "in capture the test clock mux clocks the TAP from clk, and the tester holds tms and tdi steady through the capture burst"

# MBIST results, clk to tck
[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.result"]
to = ["u_tap.regs"]
reason = "the 72 fail flags are loaded at the end of a run and held; the status register copies them only once the synchronized done has risen"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's chains 128 to 134 and the head segments of the slices' chains
# are stitched in layout; the RTL carries the ports with their outputs tied
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains and the slices' west-head segments are stitched after placement"

# Until the top's chains are stitched, their ports are tied off in the RTL
[[allow]]
what = "constant_output"
names = ["scan_out[128]", "scan_out[129]", "scan_out[130]", "scan_out[131]", "scan_out[132]", "scan_out[133]", "scan_out[134]"]
reason = "the top's chains 128 to 134 are stitched in layout; the RTL ties their outputs to 0"

[[allow]]
what = "unread_input"
names = ["scan_in[128]", "scan_in[129]", "scan_in[130]", "scan_in[131]", "scan_in[132]", "scan_in[133]", "scan_in[134]"]
reason = "the top's chains 128 to 134 are stitched in layout; the RTL leaves their inputs unread"
