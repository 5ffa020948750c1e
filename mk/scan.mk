# Scan shift and reset simulations

SCAN_WORK ?= $(BUILD)/scan
SCAN_THREADS ?= 3
SCAN_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(sort $(wildcard tb/models/RM_*.sv))
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Netlists under test
# By default they are written from the final databases. Give SCAN_SLICE_ODB and
# SCAN_TOP_ODB for an earlier stage, or SCAN_SLICE_NETLIST and SCAN_TOP_NETLIST
# for netlists written elsewhere.
SCAN_SLICE_ODB ?= $(BUILD)/mfd_slice/final.odb
SCAN_TOP_ODB ?= $(BUILD)/mfd_top/final.odb
SCAN_SLICE_NETLIST ?= $(SCAN_WORK)/mfd_slice.v
SCAN_TOP_NETLIST ?= $(SCAN_WORK)/mfd_top.v

$(SCAN_WORK)/mfd_slice.v: $(SCAN_SLICE_ODB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ openroad -no_init -exit -threads 1 scripts/write_netlist.tcl 2>&1 | grep '^\(==\|\[ERROR\)'

$(SCAN_WORK)/mfd_top.v: $(SCAN_TOP_ODB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ openroad -no_init -exit -threads 1 scripts/write_netlist.tcl 2>&1 | grep '^\(==\|\[ERROR\)'

# Shift through every chain
SCAN_SHIFT = python3 scripts/scan_shift.py --liberty $(SCAN_LIBERTY) --models $(SRAM_MODELS) --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-selftest
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	$(SCAN_SHIFT) --level mfd_slice --netlist $(SCAN_SLICE_NETLIST) --work $(SCAN_WORK)/shift_mfd_slice

scan-shift-top: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
	$(SCAN_SHIFT) --level mfd_top --netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
	  --work $(SCAN_WORK)/shift_mfd_top

# Show that the shift fails on a broken chain
# The copy ties the scan input of the first stitched flop in the netlist low.
scan-shift-selftest: $(SCAN_SLICE_NETLIST)
	mkdir -p $(SCAN_WORK)/broken
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $< > $(SCAN_WORK)/broken/mfd_slice.v
	grep -q "SCD(1'b0)" $(SCAN_WORK)/broken/mfd_slice.v || { echo "no scan input to break in $<"; exit 1; }
	if $(SCAN_SHIFT) --level mfd_slice --netlist $(SCAN_WORK)/broken/mfd_slice.v \
	     --work $(SCAN_WORK)/shift_broken > $(SCAN_WORK)/shift_broken.log 2>&1; then \
	  echo "scan shift passed a netlist with a broken chain"; exit 1; \
	fi
	grep 'FAIL\|trace:' $(SCAN_WORK)/shift_broken.log
	echo "scan shift fails on a broken chain, as it must"

# Four-state reset check
# Icarus skips the concurrent assertions in the RTL, which the main testbench runs.
IVERILOG := iverilog -g2012 -gsupported-assertions
XCHECK_CELLS := $(STDCELL_MODELS)/sg13g2_stdcell.v $(STDCELL_MODELS)/sg13g2_udp.v

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-selftest
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

# XCHECK_RTL names another copy of the RTL, such as release 1.1's patched one.
XCHECK_RTL ?= $(RTL)

reset-xcheck-rtl: tb/reset_xcheck_tb.sv $(XCHECK_RTL) $(SRAM_MODELS)
	mkdir -p $(SCAN_WORK)/xcheck_rtl
	@echo "== reset check on the RTL"
	$(IVERILOG) -o $(SCAN_WORK)/xcheck_rtl/sim.vvp -s reset_xcheck_tb $^ $(XCHECK_CELLS) \
	  > $(SCAN_WORK)/xcheck_rtl/compile.log 2>&1 || { tail $(SCAN_WORK)/xcheck_rtl/compile.log; exit 1; }
	vvp -n $(SCAN_WORK)/xcheck_rtl/sim.vvp | tee $(SCAN_WORK)/xcheck_rtl/run.log
	grep -q '^RESET XCHECK PASS' $(SCAN_WORK)/xcheck_rtl/run.log

# Delay every flop and latch output in a copy of the kit models
# With zero-delay outputs, Icarus lets a flop behind clock buffers see the new
# value of a flop ahead of them.
$(SCAN_WORK)/xcheck_netlist/cells.v: $(STDCELL_MODELS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.05) (\2, /' $< > $@

reset-xcheck-netlist: tb/reset_xcheck_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SRAM_MODELS) \
                      $(SCAN_WORK)/xcheck_netlist/cells.v
	@echo "== reset check on the netlists $(SCAN_TOP_NETLIST) and $(SCAN_SLICE_NETLIST)"
	$(IVERILOG) -o $(SCAN_WORK)/xcheck_netlist/sim.vvp -s reset_xcheck_tb $^ $(STDCELL_MODELS)/sg13g2_udp.v \
	  > $(SCAN_WORK)/xcheck_netlist/compile.log 2>&1 || { tail $(SCAN_WORK)/xcheck_netlist/compile.log; exit 1; }
	vvp -n $(SCAN_WORK)/xcheck_netlist/sim.vvp | tee $(SCAN_WORK)/xcheck_netlist/run.log
	grep -q '^RESET XCHECK PASS' $(SCAN_WORK)/xcheck_netlist/run.log

# Show that the check fails on an output register without reset
# The copy of rpt_tx leaves rpt_last out of the reset.
reset-xcheck-selftest: tb/reset_xcheck_tb.sv $(RTL) $(SRAM_MODELS)
	mkdir -p $(SCAN_WORK)/xcheck_broken
	sed "/if (!rst_n) begin/,/end else/{/rpt_last <= 1'b0;/d}" rtl/rpt_tx.sv > $(SCAN_WORK)/xcheck_broken/rpt_tx.sv
	! cmp -s rtl/rpt_tx.sv $(SCAN_WORK)/xcheck_broken/rpt_tx.sv || { echo "no reset of rpt_last in rtl/rpt_tx.sv"; exit 1; }
	$(IVERILOG) -o $(SCAN_WORK)/xcheck_broken/sim.vvp -s reset_xcheck_tb \
	  $(filter-out rtl/rpt_tx.sv,$^) $(SCAN_WORK)/xcheck_broken/rpt_tx.sv $(XCHECK_CELLS) \
	  > $(SCAN_WORK)/xcheck_broken/compile.log 2>&1
	if vvp -n $(SCAN_WORK)/xcheck_broken/sim.vvp > $(SCAN_WORK)/xcheck_broken/run.log; then \
	  echo "reset check passed an output register without reset"; exit 1; \
	fi
	grep 'rpt_last\|FAIL' $(SCAN_WORK)/xcheck_broken/run.log
	echo "reset check fails on an output register without reset, as it must"
