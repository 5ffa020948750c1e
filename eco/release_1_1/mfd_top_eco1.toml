# Release 1.1: the top after its functional ECO
# The entries below repeat those of mfd_top.toml, apart from the design, the
# files, the frozen table and the ECO's goals.
include = ["signoff/mfd_top.limits.toml", "signoff/mfd_top.power.toml"]
design = "designs/mfd_top_eco1.json"
patience = 3

# Kit decks
# The kit's extra rules are left out at the top, as a release of over 10,000
# cells leaves them out: on this die they ran for over three hours without
# reaching the main deck. The slice runs them.
[decks]
extra_rules = false

[files]
synth = "build/mfd_top_eco1/1_synth.v"
odb = "build/mfd_top_eco1/final.odb"
gds = "build/mfd_top_eco1/final.gds"

# Release 1.0's routed top, which the ECO starts from
# The patch adds the cells of the new cones and one register,
# u_ahb_regs.data_idle, a scan flop that is a new sink of an hclk clock leaf.
# Added cells move no start cell, so only the register and the removed cells
# are listed: the 39 gates of release 1.0's netlist that drove only the old
# cones of the changed endpoints, and the 6 fanout buffers that release 1.0's
# repair had put on their nets.
[frozen]
start = "build/mfd_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_ahb_regs.data_idle*",
  "_19113_", "_19127_", "_19128_", "_19131_", "_23675_", "_23677_",
  "_23678_", "_23679_", "_23680_", "_23682_", "_23683_", "_23684_",
  "_23685_", "_23686_", "_23687_", "_23688_", "_23689_", "_23690_",
  "_23691_", "_23692_", "_23693_", "_23694_", "_23695_", "_23696_",
  "_23697_", "_23698_", "_23699_", "_23700_", "_23701_", "_23702_",
  "_23703_", "_23704_", "_23705_", "_25800_", "_25801_", "_25802_",
  "_25803_", "_25804_", "_25805_",
  "fanout1904", "fanout1905", "fanout1906", "fanout1907", "fanout1908",
  "fanout1909",
]
reason = "Release 1.1's functional ECO (doc/specification.rst, Release 1.1): u_ahb_regs.data_idle is the register that the patch adds, on an hclk clock leaf; the gates _NNNNN_ and the buffers fanout19NN drove only the old cones of the 23 endpoints that the patch changes, and were removed with them"

# Release 1.0's slave in the patched copy
# The protocol check that the patch adds to the top bench must fail on the
# slave that release 1.1 replaces.
[[fault]]
name = "release_1_0_slave"
build = "cp rtl/ahb_regs.sv build/mfd_top_eco1/src/rtl/ahb_regs.sv"
fails = "bench"

# The ECO's own bounds (doc/specification.rst, Release 1.1)
# Cells are counted from the cones. Rerouted nets are the new and removed
# nets and those the ECO routes again, 209 in all, and the neighbours that
# the router moves to clear its violations, which the cones do not give.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 92

[[goal]]
figure = "cells_removed"
max = 45

[[goal]]
figure = "nets_rerouted"
max = 300

[[mode]]
name = "func"
sdc = ["flow/sdc/mfd_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mfd_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mfd_top.shift.sdc"]

# Port budgets in the modes that the specification leaves open
# The links keep their functional budgets in shift, and the scan ports are held
# to the spectrum link's budget outside shift, so that no port needs an exception.
[[timing.port]]
name = "spec_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Outside shift the scan ports keep the quarter of the period that shift
# gives them (10 of 40 ns), since the same wires and pads carry them
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.12]
output_ns = [0.0, 2.12]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and test_mode
# The resets are bounded by set_max_delay in the SDC, and test_mode is held by
# case analysis in every mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# The slice's memories are named at both levels
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "mfd_slice"
lef = "build/mfd_slice/abstract/mfd_slice.lef"
gds = "build/mfd_slice/final.gds"
lib = { slow = "build/mfd_slice/abstract/mfd_slice_slow.lib", typical = "build/mfd_slice/abstract/mfd_slice_typ.lib", fast = "build/mfd_slice/abstract/mfd_slice_fast.lib" }

# Lock-up latch where a scan chain passes from hclk to clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch that holds the last hclk flop's value for half a cycle where a scan chain passes to clk flops"

[[allow]]
what = "constant_output"
names = ["ahb_rdata[18]", "ahb_rdata[19]", "ahb_rdata[20]", "ahb_rdata[21]", "ahb_rdata[22]", "ahb_rdata[23]", "ahb_rdata[24]", "ahb_rdata[25]", "ahb_rdata[26]", "ahb_rdata[27]", "ahb_rdata[28]", "ahb_rdata[29]", "ahb_rdata[30]", "ahb_rdata[31]"]
reason = "the widest register, MBIST_FAIL, has 18 bits; the upper read data bits are 0 (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_burst", "ahb_prot"]
reason = "AHB-Lite slave with word registers only: the byte address bits, HBURST (bursts are taken as single transfers), HPROT and the SEQ/NONSEQ distinction are not used (doc/interface.rst, AHB-Lite slave)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the power grid and the chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

# Coverage exclusions
[[coverage.exclude]]
module = "ahb_regs"
text = ["default: ahb_rdata"]
reason = "a read reaches PHASE_READ only at a mapped register, because every other address gets ERROR in its address phase, so data_index is never above REG_BLOCK_COUNT there"

[[coverage.exclude]]
module = "refine"
text = ["default: begin"]
reason = "state_t has 12 codes in 4 bits and state is only loaded with named codes, so no input leads to the four unused codes"

[[coverage.exclude]]
module = "mag_accum"
text = ["halved_sum[16] ? 16'hFFFF"]
reason = "every element magnitude is at most 23,171, so the rounded half sum is at most 46,342 and bit 16 never sets (specification, Surface value); the saturation is kept by design"

# Clock-domain crossings between hclk and clk (doc/specification.rst, Clocks and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.enable", "u_ahb_regs.start_toggle", "u_ahb_regs.u_config_sync.acknowledge", "u_ahb_regs.u_config_sync.request", "u_ahb_regs.u_replica_fifo.read_binary[3]", "u_ahb_regs.u_replica_fifo.read_gray", "u_ahb_regs.u_replica_fifo.write_binary[3]", "u_ahb_regs.u_replica_fifo.write_gray", "u_ahb_regs.u_status_sync.acknowledge", "u_ahb_regs.u_status_sync.request"]
reason = "two-flop synchronisers: the ENABLE level, the MBIST start toggle, the request and acknowledge toggles of the configuration and status snapshots, and the replica FIFO's Gray pointers with their wrap bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.stage2"]
to = ["u_ahb_regs.u_sync_clk_running.stage[0]"]
reason = "the clk domain's reset state, read as a level on hclk edges (CLK_RESET)"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset_sync.stage1", "u_hclk_reset_sync.stage2"]
reason = "hresetn asserts asynchronously and is released through the hclk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2"]
reason = "rst_n asserts asynchronously and is released through the clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.stage2", "u_hclk_reset_sync.stage2"]
to = ["u_ahb_regs.u_cross_hclk_reset.stage1", "u_ahb_regs.u_cross_hclk_reset.stage2", "u_ahb_regs.u_cross_clk_reset.stage1", "u_ahb_regs.u_cross_clk_reset.stage2"]
reason = "either reset clears both sides of every crossing at once, and each side is released through a reset synchroniser of its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_status_sync.hold", "u_ahb_regs.u_config_sync.hold"]
to = ["u_ahb_regs.u_status_sync.dest_data", "u_ahb_regs.u_config_sync.dest_data"]
reason = "snapshot words held in the source domain and taken once the synchronised request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_replica_fifo.storage"]
to = ["u_ahb_regs.rep_wr_bin", "u_ahb_regs.rep_wr_data", "u_ahb_regs.rep_wr_scale"]
reason = "replica FIFO words, read in the clk domain only below the synchronised write pointer"

[[crossing]]
scheme = "other"
from = ["u_ahb_regs.missed_size"]
to = ["scan_out"]
reason = "the last hclk flop of a scan chain drives its scan_out pin; with scan_en at 0 outside shift the pin carries no functional data. Stitching by location picks that flop, so the entry follows the layout: a replica FIFO word in run H1, missed_size[1] from run M1 on"
