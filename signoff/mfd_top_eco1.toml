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
