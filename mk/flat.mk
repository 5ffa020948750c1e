# Flat timing across both levels

FLAT_WORK ?= $(BUILD)/h_flat
FLAT_SLICE ?= $(BUILD)/signoff/mfd_slice
FLAT_TOP ?= $(BUILD)/signoff/mfd_top
FLAT_SUMMARY ?= $(FLAT_WORK)/summary.rst
FLAT_JOBS ?= 3
FLAT_STA := sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Time the signed-off netlists with their parasitics
.PHONY: flat-timing flat-timing-early flat-timing-selftest
flat-timing: scripts/flat_timing.tcl
	mkdir -p $(FLAT_WORK)
	FLAT_WORK=$(FLAT_WORK) FLAT_SLICE=$(FLAT_SLICE) FLAT_TOP=$(FLAT_TOP) FLAT_SUMMARY=$(FLAT_SUMMARY) \
	  FLAT_JOBS=$(FLAT_JOBS) $(FLAT_STA) 2>&1 | tee $(FLAT_WORK)/flat_timing.log

# Try the script on the placed netlists
# They have no parasitics and no clock tree, so the clocks are ideal unless
# FLAT_EARLY_CLOCKS says otherwise. Such a run always ends in FAIL, because it
# is no sign-off figure.
FLAT_EARLY_CLOCKS ?= ideal

flat-timing-early: scripts/flat_timing.tcl
	mkdir -p $(FLAT_WORK)/early
	FLAT_WORK=$(FLAT_WORK)/early FLAT_SLICE=$(BUILD)/signoff/mfd_slice.early FLAT_TOP=$(BUILD)/signoff/mfd_top.early \
	  FLAT_PARASITICS=none FLAT_CLOCKS=$(FLAT_EARLY_CLOCKS) FLAT_JOBS=$(FLAT_JOBS) $(FLAT_STA) 2>&1 \
	  | tee $(FLAT_WORK)/early/flat_timing.log

# Show that flat timing fails on bad inputs
# The placed netlists have no parasitics, which must fail a normal run. A copy
# of the top netlist then sends u_slice0's ctl_start through a chain of delay
# cells, which must fail setup on that path and its budget, in a run where the
# intact netlist passes setup.
FLAT_SELFTEST := $(FLAT_WORK)/selftest
FLAT_DETOUR_CELLS ?= 16
FLAT_SELFTEST_RUN := FLAT_SLICE=$(BUILD)/signoff/mfd_slice.early FLAT_TOP=$(BUILD)/signoff/mfd_top.early \
                     FLAT_PARASITICS=none FLAT_CLOCKS=ideal FLAT_MODES=func FLAT_CORNERS=slow FLAT_JOBS=2

flat-timing-selftest: scripts/flat_timing.tcl $(BUILD)/signoff/mfd_top.early/layout/final.v
	mkdir -p $(FLAT_SELFTEST)
	@echo "== flat timing without parasitics"
	if FLAT_WORK=$(FLAT_SELFTEST)/missing FLAT_SLICE=$(BUILD)/signoff/mfd_slice.early FLAT_TOP=$(BUILD)/signoff/mfd_top.early \
	     $(FLAT_STA) > $(FLAT_SELFTEST)/missing.log 2>&1; then \
	  echo "flat timing passed without parasitics"; exit 1; \
	fi
	grep '^FAIL missing input .*parasitics/slow_1p08V_125C.spef' $(FLAT_SELFTEST)/missing.log
	grep '^FLAT TIMING FAIL' $(FLAT_SELFTEST)/missing.log
	@echo "== flat timing of the intact netlists"
	$(FLAT_SELFTEST_RUN) FLAT_WORK=$(FLAT_SELFTEST)/intact $(FLAT_STA) > $(FLAT_SELFTEST)/intact.log 2>&1 || true
	if grep -q '^FAIL .*setup slack' $(FLAT_SELFTEST)/intact.log; then \
	  echo "the intact netlists fail setup already, see $(FLAT_SELFTEST)/intact.log"; exit 1; \
	fi
	@echo "== flat timing with a detour of $(FLAT_DETOUR_CELLS) delay cells on u_slice0 ctl_start"
	awk -v count=$(FLAT_DETOUR_CELLS) ' \
	  /^ mfd_slice u_slice0 / { inside = 1 } \
	  inside && match($$0, /\.ctl_start\([^)]*\)/) { \
	    net = substr($$0, RSTART + 11, RLENGTH - 12); \
	    sub(/\.ctl_start\([^)]*\)/, ".ctl_start(flat_detour_" count ")") \
	  } \
	  inside && /\);$$/ { inside = 0 } \
	  /^endmodule/ { \
	    for (i = 1; i <= count; i++) printf " wire flat_detour_%d;\n", i; \
	    for (i = 1; i <= count; i++) \
	      printf " sg13g2_dlygate4sd3_1 flat_detour_cell_%d (.A(%s), .X(flat_detour_%d));\n", i, i == 1 ? net : "flat_detour_" (i - 1), i \
	  } \
	  { print }' $(BUILD)/signoff/mfd_top.early/layout/final.v > $(FLAT_SELFTEST)/mfd_top.detour.v
	test $$(grep -c '^ sg13g2_dlygate4sd3_1 flat_detour_cell_' $(FLAT_SELFTEST)/mfd_top.detour.v) -eq $(FLAT_DETOUR_CELLS)
	grep -q '\.ctl_start(flat_detour_$(FLAT_DETOUR_CELLS))' $(FLAT_SELFTEST)/mfd_top.detour.v
	if $(FLAT_SELFTEST_RUN) FLAT_WORK=$(FLAT_SELFTEST)/detour FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/mfd_top.detour.v \
	     $(FLAT_STA) > $(FLAT_SELFTEST)/detour.log 2>&1; then \
	  echo "flat timing passed a detoured slice input"; exit 1; \
	fi
	grep '^FAIL .*setup slack' $(FLAT_SELFTEST)/detour.log
	grep -m1 'to u_slice0/ctl_start_q' $(FLAT_SELFTEST)/detour.log
	grep '^FLAG slice budget: func ctl_start (input): setup outside slow' $(FLAT_SELFTEST)/detour.log
	echo "flat timing fails without parasitics and on a detoured slice input, as it must"
