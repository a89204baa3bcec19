# Nemunas-WB slice partition: files, modes, macro views and port budgets
include = "signoff/wb_slice.limits.toml"
design = "designs/wb_slice.json"

[files]
synth = "build/wb_slice/1_synth.v"
def = "build/wb_slice/6_final.def"
gds = "build/wb_slice/6_final.gds"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/wb_slice/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wb_slice/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wb_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wb_slice/capture.sdc"]

# Register-file macro: run-time views without power groups, slow and fast
# scaled from the typical view (make build/views/fakeregfile_64x64_ss.lib)
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/views/fakeregfile_64x64_ss.lib", typical = "build/views/fakeregfile_64x64_tt.lib", fast = "build/views/fakeregfile_64x64_ff.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Every port: the top's port-strip buffer drives it, and an abutting load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift: the tester takes 30% of the period at every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Ingress from the drop mux: launch 60, spine 430, drop mux 40, margin 70
[[timing.port]]
name = ["in_valid", "in_data*", "in_mask*", "in_warp*", "in_reg*", "in_half", "in_ext*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.60]

# Credit to the west head, across the spine
[[timing.port]]
name = ["in_credit"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.60]

# ALU results: the top's 500, its port buffer and strip
[[timing.port]]
name = ["alu_*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.55]

# Bank writes: the top's 400, its port buffer and strip
[[timing.port]]
name = ["bank_*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.45]

# Releases to the east column's release registers
[[timing.port]]
name = ["rel_*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.60]

# ALU hold: the top's 550 and 330 of repeated wire to the east port
[[timing.port]]
name = ["hold_alu"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.88]

# Configuration and MBIST control from the east column
[[timing.port]]
name = ["cfg_hwm*", "mbist_en", "mbist_start", "mbist_hold"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["mbist_done", "mbist_fail*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.60]

# Pipelined reset from the spine centre
[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.50]

# Scan data outside shift, as at the top
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The slice has no test-mode logic of its own; the port completes the
# interface that the top drives into every slice
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic, and its scan is stitched in layout, so test_mode is a port of the interface that nothing reads"

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
