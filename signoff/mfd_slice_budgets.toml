# mfd_slice of release 1.0 against its port budgets as built
# The layout is release 1.0's, unchanged. The modes read the as-built budgets
# that flat timing of release 1.3's top measured (make slice-budgets) in place
# of the planned ones of flow/sdc/mfd_slice.budgets.tcl.
include = "signoff/mfd_slice.limits.toml"
design = "designs/mfd_slice.json"

[files]
synth = "build/mfd_slice/1_synth.v"
odb = "build/mfd_slice/final.odb"
gds = "build/mfd_slice/final.gds"

# Release 1.0's layout, kept whole
# The table starts from the DEF that the finish stage wrote beside the final
# database, because sign-off refuses a start that is the judged file itself.
[frozen]
start = "build/mfd_slice/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the slice is signed off again, as release 1.0 built it, against the budgets that the top of release 1.3 leaves it; no cell, wire or pin may change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["flow/handoff/mfd_slice.built.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/handoff/mfd_slice.built.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/handoff/mfd_slice.built.shift.sdc"]

# Port budgets as built
# The SDC gives each port bit its own budget at each corner
# (flow/handoff/mfd_slice.built_budgets.tcl). An entry here is the bound that
# every bit of its group meets at every corner: the highest -min and the
# lowest -max. The test controls keep the planned budget under "*".
[[timing.port]]
name = "bist_bg"
input_ns = [0.53, 1.41]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_clr"
input_ns = [0.30, 1.43]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_en"
input_ns = [0.39, 1.47]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_inv"
input_ns = [0.47, 1.42]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_port"
input_ns = [0.31, 1.46]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_re"
modes = ["func", "mbist"]
input_ns = [0.30, 1.39]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_re"
modes = ["shift"]
input_ns = [0.31, 1.39]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_we"
input_ns = [0.29, 1.46]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ctl_busy"
output_ns = [1.62, 1.86]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ctl_start"
input_ns = [1.27, 1.78]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rep_valid"
input_ns = [0.49, 0.96]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_valid"
output_ns = [1.45, 1.90]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [1.88, 1.88]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.00, 3.13]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "spw_valid"
input_ns = [-0.01, 1.28]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_addr*"
input_ns = [0.36, 1.40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_fail*"
output_ns = [0.36, 0.57]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rep_data*"
input_ns = [0.81, 0.84]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_data*"
output_ns = [0.53, 1.20]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [1.05, 3.27]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.05, 11.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.72, 3.03]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.72, 10.91]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "spw_addr*"
input_ns = [0.23, 1.27]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "spw_data*"
input_ns = [0.34, 0.66]
driver = "sg13g2_buf_4"
load_ff = 10
[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The top bench runs the slice in place, so the top's banks need a model here too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# The slice's own bench drives every port directly, the MBIST bus included
[[extra_bench]]
top = "mfd_slice_tb"
files = ["tb/mfd_slice_tb.sv"]
plusargs = ["+test=function", "+test=mbist +checker_fault=u_fft_bank0"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the power grid and the chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"
