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
def = "build/nemunas_wb/6_final.def"
gds = "build/nemunas_wb/6_final.gds"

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

# The hardened slice: the routed slice's abstract and timing models
[[macro]]
name = "wb_slice"
lef = "$slice_views/wb_slice.lef"
gds = "build/wb_slice/6_final.gds"
lib = { slow = "$slice_views/wb_slice_ss.lib", typical = "$slice_views/wb_slice_tt.lib", fast = "$slice_views/wb_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps in one 50 um array over the die, VDD and VSS in a checkerboard,
# 11 columns from x = 21.75 um and 4 rows from y = 26.79 um. A net's M9
# straps stand 25/3 um apart, so each 16 um pad covers two straps of its
# own net; the feed points are three on each of them under the pad, 6 um
# apart.
[power]
sources.VDD = [
    ["M9", 15.500, 20.79], ["M9", 15.500, 26.79], ["M9", 15.500, 32.79],
    ["M9", 23.833, 20.79], ["M9", 23.833, 26.79], ["M9", 23.833, 32.79],
    ["M9", 115.500, 20.79], ["M9", 115.500, 26.79], ["M9", 115.500, 32.79],
    ["M9", 123.833, 20.79], ["M9", 123.833, 26.79], ["M9", 123.833, 32.79],
    ["M9", 215.500, 20.79], ["M9", 215.500, 26.79], ["M9", 215.500, 32.79],
    ["M9", 223.833, 20.79], ["M9", 223.833, 26.79], ["M9", 223.833, 32.79],
    ["M9", 315.500, 20.79], ["M9", 315.500, 26.79], ["M9", 315.500, 32.79],
    ["M9", 323.833, 20.79], ["M9", 323.833, 26.79], ["M9", 323.833, 32.79],
    ["M9", 415.500, 20.79], ["M9", 415.500, 26.79], ["M9", 415.500, 32.79],
    ["M9", 423.833, 20.79], ["M9", 423.833, 26.79], ["M9", 423.833, 32.79],
    ["M9", 515.500, 20.79], ["M9", 515.500, 26.79], ["M9", 515.500, 32.79],
    ["M9", 523.833, 20.79], ["M9", 523.833, 26.79], ["M9", 523.833, 32.79],
    ["M9", 65.500, 70.79], ["M9", 65.500, 76.79], ["M9", 65.500, 82.79],
    ["M9", 73.833, 70.79], ["M9", 73.833, 76.79], ["M9", 73.833, 82.79],
    ["M9", 165.500, 70.79], ["M9", 165.500, 76.79], ["M9", 165.500, 82.79],
    ["M9", 173.833, 70.79], ["M9", 173.833, 76.79], ["M9", 173.833, 82.79],
    ["M9", 265.500, 70.79], ["M9", 265.500, 76.79], ["M9", 265.500, 82.79],
    ["M9", 273.833, 70.79], ["M9", 273.833, 76.79], ["M9", 273.833, 82.79],
    ["M9", 365.500, 70.79], ["M9", 365.500, 76.79], ["M9", 365.500, 82.79],
    ["M9", 373.833, 70.79], ["M9", 373.833, 76.79], ["M9", 373.833, 82.79],
    ["M9", 465.500, 70.79], ["M9", 465.500, 76.79], ["M9", 465.500, 82.79],
    ["M9", 473.833, 70.79], ["M9", 473.833, 76.79], ["M9", 473.833, 82.79],
    ["M9", 15.500, 120.79], ["M9", 15.500, 126.79], ["M9", 15.500, 132.79],
    ["M9", 23.833, 120.79], ["M9", 23.833, 126.79], ["M9", 23.833, 132.79],
    ["M9", 115.500, 120.79], ["M9", 115.500, 126.79], ["M9", 115.500, 132.79],
    ["M9", 123.833, 120.79], ["M9", 123.833, 126.79], ["M9", 123.833, 132.79],
    ["M9", 215.500, 120.79], ["M9", 215.500, 126.79], ["M9", 215.500, 132.79],
    ["M9", 223.833, 120.79], ["M9", 223.833, 126.79], ["M9", 223.833, 132.79],
    ["M9", 315.500, 120.79], ["M9", 315.500, 126.79], ["M9", 315.500, 132.79],
    ["M9", 323.833, 120.79], ["M9", 323.833, 126.79], ["M9", 323.833, 132.79],
    ["M9", 415.500, 120.79], ["M9", 415.500, 126.79], ["M9", 415.500, 132.79],
    ["M9", 423.833, 120.79], ["M9", 423.833, 126.79], ["M9", 423.833, 132.79],
    ["M9", 515.500, 120.79], ["M9", 515.500, 126.79], ["M9", 515.500, 132.79],
    ["M9", 523.833, 120.79], ["M9", 523.833, 126.79], ["M9", 523.833, 132.79],
    ["M9", 65.500, 170.79], ["M9", 65.500, 176.79], ["M9", 65.500, 182.79],
    ["M9", 73.833, 170.79], ["M9", 73.833, 176.79], ["M9", 73.833, 182.79],
    ["M9", 165.500, 170.79], ["M9", 165.500, 176.79], ["M9", 165.500, 182.79],
    ["M9", 173.833, 170.79], ["M9", 173.833, 176.79], ["M9", 173.833, 182.79],
    ["M9", 265.500, 170.79], ["M9", 265.500, 176.79], ["M9", 265.500, 182.79],
    ["M9", 273.833, 170.79], ["M9", 273.833, 176.79], ["M9", 273.833, 182.79],
    ["M9", 365.500, 170.79], ["M9", 365.500, 176.79], ["M9", 365.500, 182.79],
    ["M9", 373.833, 170.79], ["M9", 373.833, 176.79], ["M9", 373.833, 182.79],
    ["M9", 465.500, 170.79], ["M9", 465.500, 176.79], ["M9", 465.500, 182.79],
    ["M9", 473.833, 170.79], ["M9", 473.833, 176.79], ["M9", 473.833, 182.79],
]
sources.VSS = [
    ["M9", 69.667, 20.79], ["M9", 69.667, 26.79], ["M9", 69.667, 32.79],
    ["M9", 78.000, 20.79], ["M9", 78.000, 26.79], ["M9", 78.000, 32.79],
    ["M9", 169.667, 20.79], ["M9", 169.667, 26.79], ["M9", 169.667, 32.79],
    ["M9", 178.000, 20.79], ["M9", 178.000, 26.79], ["M9", 178.000, 32.79],
    ["M9", 269.667, 20.79], ["M9", 269.667, 26.79], ["M9", 269.667, 32.79],
    ["M9", 278.000, 20.79], ["M9", 278.000, 26.79], ["M9", 278.000, 32.79],
    ["M9", 369.667, 20.79], ["M9", 369.667, 26.79], ["M9", 369.667, 32.79],
    ["M9", 378.000, 20.79], ["M9", 378.000, 26.79], ["M9", 378.000, 32.79],
    ["M9", 469.667, 20.79], ["M9", 469.667, 26.79], ["M9", 469.667, 32.79],
    ["M9", 478.000, 20.79], ["M9", 478.000, 26.79], ["M9", 478.000, 32.79],
    ["M9", 19.667, 70.79], ["M9", 19.667, 76.79], ["M9", 19.667, 82.79],
    ["M9", 28.000, 70.79], ["M9", 28.000, 76.79], ["M9", 28.000, 82.79],
    ["M9", 119.667, 70.79], ["M9", 119.667, 76.79], ["M9", 119.667, 82.79],
    ["M9", 128.000, 70.79], ["M9", 128.000, 76.79], ["M9", 128.000, 82.79],
    ["M9", 219.667, 70.79], ["M9", 219.667, 76.79], ["M9", 219.667, 82.79],
    ["M9", 228.000, 70.79], ["M9", 228.000, 76.79], ["M9", 228.000, 82.79],
    ["M9", 319.667, 70.79], ["M9", 319.667, 76.79], ["M9", 319.667, 82.79],
    ["M9", 328.000, 70.79], ["M9", 328.000, 76.79], ["M9", 328.000, 82.79],
    ["M9", 419.667, 70.79], ["M9", 419.667, 76.79], ["M9", 419.667, 82.79],
    ["M9", 428.000, 70.79], ["M9", 428.000, 76.79], ["M9", 428.000, 82.79],
    ["M9", 519.667, 70.79], ["M9", 519.667, 76.79], ["M9", 519.667, 82.79],
    ["M9", 528.000, 70.79], ["M9", 528.000, 76.79], ["M9", 528.000, 82.79],
    ["M9", 69.667, 120.79], ["M9", 69.667, 126.79], ["M9", 69.667, 132.79],
    ["M9", 78.000, 120.79], ["M9", 78.000, 126.79], ["M9", 78.000, 132.79],
    ["M9", 169.667, 120.79], ["M9", 169.667, 126.79], ["M9", 169.667, 132.79],
    ["M9", 178.000, 120.79], ["M9", 178.000, 126.79], ["M9", 178.000, 132.79],
    ["M9", 269.667, 120.79], ["M9", 269.667, 126.79], ["M9", 269.667, 132.79],
    ["M9", 278.000, 120.79], ["M9", 278.000, 126.79], ["M9", 278.000, 132.79],
    ["M9", 369.667, 120.79], ["M9", 369.667, 126.79], ["M9", 369.667, 132.79],
    ["M9", 378.000, 120.79], ["M9", 378.000, 126.79], ["M9", 378.000, 132.79],
    ["M9", 469.667, 120.79], ["M9", 469.667, 126.79], ["M9", 469.667, 132.79],
    ["M9", 478.000, 120.79], ["M9", 478.000, 126.79], ["M9", 478.000, 132.79],
    ["M9", 19.667, 170.79], ["M9", 19.667, 176.79], ["M9", 19.667, 182.79],
    ["M9", 28.000, 170.79], ["M9", 28.000, 176.79], ["M9", 28.000, 182.79],
    ["M9", 119.667, 170.79], ["M9", 119.667, 176.79], ["M9", 119.667, 182.79],
    ["M9", 128.000, 170.79], ["M9", 128.000, 176.79], ["M9", 128.000, 182.79],
    ["M9", 219.667, 170.79], ["M9", 219.667, 176.79], ["M9", 219.667, 182.79],
    ["M9", 228.000, 170.79], ["M9", 228.000, 176.79], ["M9", 228.000, 182.79],
    ["M9", 319.667, 170.79], ["M9", 319.667, 176.79], ["M9", 319.667, 182.79],
    ["M9", 328.000, 170.79], ["M9", 328.000, 176.79], ["M9", 328.000, 182.79],
    ["M9", 419.667, 170.79], ["M9", 419.667, 176.79], ["M9", 419.667, 182.79],
    ["M9", 428.000, 170.79], ["M9", 428.000, 176.79], ["M9", 428.000, 182.79],
    ["M9", 519.667, 170.79], ["M9", 519.667, 176.79], ["M9", 519.667, 182.79],
    ["M9", 528.000, 170.79], ["M9", 528.000, 176.79], ["M9", 528.000, 182.79],
]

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

# The top's chains and the head segments of the slices' chains are
# stitched in layout; the RTL carries the ports and ties the outputs of
# chains 128 to 134. Each slice's scan inputs come from a lockup latch in
# the layout and from the ports in the RTL. The slice ignores them while
# scan_en is low, so they are held too.
[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains, the slices' west-head segments and their lockup latches are stitched after placement; with scan_en low no slice reads its scan inputs"

# Lockup latches: one ahead of each slice chain's entry, open while clk is
# low, between the last west-head flop and the slice's first flop
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the 128 slice chains (DLLx1, transparent on the low phase of clk), so that the head segment's last rising-edge flop hands its bit to the slice's first rising-edge flop half a cycle apart and shift hold holds across the clock skew between the top and the slices"
