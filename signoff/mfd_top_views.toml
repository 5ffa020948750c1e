# The top timed on the slice's views, which carry the slice's own derates (release 1.2's procedure)
# The entries below repeat those of mfd_top.toml, apart from the frozen
# table, the goals, the modes' constraints, the slice's timing views and the
# derates at its instances.
include = ["signoff/mfd_top.limits.toml", "signoff/mfd_top.power.toml"]
design = "design.json"
patience = 3

# Kit decks
# The kit's extra rules are left out at the top, as a release of over 10,000
# cells leaves them out: on this die they ran for over three hours without
# reaching the main deck. The slice runs them.
[decks]
extra_rules = false

[files]
synth = "build/mfd_top/1_synth.v"
odb = "build/mfd_top/final.odb"
gds = "build/mfd_top/final.gds"

# The top's layout, unchanged
[frozen]
start = "build/mfd_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the slice's timing views change and no layout does (doc/specification.rst, Release 1.2)"

# No layout change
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
figure = "nets_rerouted"
max = 0

# Slice instances at unit derate
# The slice views carry the slice's own variation: a late and an early copy
# of each clock-to-output arc, and check arcs derated inside the slice
# (doc/integration.rst, Timing views). flow/handoff/mfd_top.views.sdc sets
# 1.0 on the instances' cell delays so that it is not counted twice.
[timing]
depth_derates = "the slice views carry the slice's own 5% derates in every arc, so the slice instances take 1.0 on cell delays (doc/integration.rst, Timing views)"

[[mode]]
name = "func"
sdc = ["flow/sdc/mfd_top.func.sdc", "flow/handoff/mfd_top.views.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mfd_top.mbist.sdc", "flow/handoff/mfd_top.views.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mfd_top.shift.sdc", "flow/handoff/mfd_top.views.sdc"]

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
lib = { slow = "build/views/mfd_slice_slow.lib", typical = "build/views/mfd_slice_typ.lib", fast = "build/views/mfd_slice_fast.lib" }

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
from = ["u_ahb_regs.enable_sent", "u_ahb_regs.u_config_sync.acknowledge", "u_ahb_regs.u_replica_fifo.read_binary[3]", "u_ahb_regs.u_replica_fifo.read_gray", "u_ahb_regs.u_status_sync.acknowledge"]
reason = "two-flop synchronisers: the ENABLE level, the acknowledge toggles of the configuration and status snapshots, and the replica FIFO's read pointer in Gray code with its wrap bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_sent", "u_ahb_regs.u_config_sync.request", "u_ahb_regs.u_replica_fifo.write_binary[3]", "u_ahb_regs.u_replica_fifo.write_gray", "u_ahb_regs.u_status_sync.request"]
stages = 3
reason = "three-flop synchronisers: the MBIST start toggle, the request toggles of the configuration and status snapshots, and the replica FIFO's write pointer in Gray code with its wrap bit. A reset of their source domain can change them, and the third flop lets the clear that the same reset raises on the other side through a two-flop synchroniser take effect first"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.stage2"]
to = ["u_ahb_regs.u_sync_clk_running.stage[0]"]
reason = "the clk domain's reset state, read as a level on hclk edges (CLK_RESET), which clears the hclk side of every crossing at hclk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_hclk_reset_sync.stage2"]
to = ["u_ahb_regs.u_sync_hclk_running.stage[0]"]
reason = "the hclk domain's reset state, read as a level on clk edges, which clears the clk side of every crossing at clk edges"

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

# Reset-domain crossings
# signoff does not judge them; make reset-crossing tests them with a model of
# the reset tree's skew (tb/reset_crossing_tb.sv). Each reset clears only its
# own domain asynchronously, and the other domain's side of every crossing at
# that side's clock edges, through u_ahb_regs.u_sync_clk_running (hclk side)
# or u_ahb_regs.u_sync_hclk_running (clk side). These remain, each with its
# reason:
# - hresetn into the clk domain's synchronisers of enable_sent, start_sent,
#   u_config_sync.request, the FIFO write pointer and
#   u_status_sync.acknowledge: a synchroniser takes a change at any time. A
#   pointer or toggle that the reset changes passes three flops (two for the
#   level enable and for the acknowledge, whose change only holds or frees the
#   next snapshot), and the clk side's clear is in effect first.
# - rst_n into the hclk domain's synchronisers of u_status_sync.request, the
#   FIFO read pointer and u_config_sync.acknowledge: as above, with the hclk
#   side's clear.
# - hresetn into the FIFO storage and u_config_sync.hold, which have no reset:
#   a slot or the held word can take a partial value at the edge where
#   hresetn asserts, but only together with a pointer or request change, which
#   the clk side swallows under its clear. A slot or word that the clk side
#   may be reading does not change, since the write side's pointer and the
#   handshake's request and acknowledge change only at hclk edges.
# - rst_n into u_status_sync.hold, which has no reset: as above, swallowed by
#   the hclk side's clear.
# - hresetn into u_ahb_regs.missed_addr, missed_write, missed_size, waking,
#   missed_q and missed_qq, which have no reset: they keep an address phase
#   taken while the slave leaves reset and are cleared by the first two hclk
#   edges of a reset (doc/interface.rst, Reset and ahb_readyout).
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
from = ["u_ahb_regs.data_bin[7]"]
to = ["scan_out"]
reason = "the last hclk flop of a scan chain drives its scan_out pin; with scan_en at 0 outside shift the pin carries no functional data. Stitching by location picks that flop, so the entry follows the layout: a replica FIFO word in run H1, missed_size[1] from run M1 to release 1.2, data_bin[2] in runs U1 to U8, data_bin[7] in release 1.3's layout of run A3"
