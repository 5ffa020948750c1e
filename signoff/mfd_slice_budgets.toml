# mfd_slice against its port budgets as built
# The layout is the slice's own final layout, unchanged. The modes read the
# as-built budgets that flat timing of the top measured (make slice-budgets)
# in place of the planned ones of flow/sdc/mfd_slice.budgets.tcl.
include = "signoff/mfd_slice.limits.toml"
design = "designs/mfd_slice.json"

[files]
synth = "build/mfd_slice/1_synth.v"
odb = "build/mfd_slice/final.odb"
gds = "build/mfd_slice/final.gds"

# The slice's layout, kept whole
# The table starts from the DEF that the finish stage wrote beside the final
# database, because sign-off refuses a start that is the judged file itself.
[frozen]
start = "build/mfd_slice/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the slice is signed off again, as built, against the budgets that the top as built leaves it; no cell, wire or pin may change"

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
input_ns = [0.66, 1.48]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_clr"
input_ns = [0.45, 1.50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_en"
input_ns = [0.37, 1.41]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_inv"
input_ns = [0.61, 1.46]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_port"
input_ns = [0.30, 1.41]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_re"
input_ns = [0.42, 1.50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_we"
input_ns = [0.29, 1.36]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ctl_busy"
output_ns = [1.67, 1.84]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ctl_start"
input_ns = [1.30, 1.74]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rep_valid"
input_ns = [0.59, 0.99]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_valid"
output_ns = [1.85, 2.06]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [1.89, 1.89]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.00, 3.24]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "spw_valid"
input_ns = [0.11, 1.34]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_addr*"
input_ns = [0.48, 1.41]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_fail*"
output_ns = [0.32, 0.54]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rep_data*"
input_ns = [0.86, 0.86]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_data*"
output_ns = [0.36, 1.17]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [1.10, 3.29]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.10, 11.17]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.72, 3.05]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.72, 10.93]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "spw_addr*"
input_ns = [0.30, 1.23]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "spw_data*"
input_ns = [0.23, 0.68]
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
