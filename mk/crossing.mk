# Reset-domain crossings of the AHB-Lite slave
#
# tb/reset_crossing_tb.sv encloses the top testbench and models the skew of a
# reset tree (doc/specification.rst, Clocks and Resets). It is built with
# Verilator as the sign-off's bench is, and passes when its last line is
# BENCH PASS. CROSSING_RTL names another copy of the RTL, such as release
# 1.1's, to show the bench failing on it.

CROSSING_WORK := $(BUILD)/crossing
CROSSING_RTL ?= $(RTL)
CROSSING_BENCH = tb/scan_clock_gate.sv $(SRAM_MODELS) tb/mfd_tb.sv tb/reset_crossing_tb.sv
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -Itb -Irtl -Irtl/gen

.PHONY: reset-crossing
reset-crossing: $(CROSSING_BENCH) $(CROSSING_RTL)
	rm -rf $(CROSSING_WORK)
	mkdir -p $(CROSSING_WORK)
	@echo "== reset-domain crossings of the AHB-Lite slave"
	$(VERILATOR_BENCH) --Mdir $(CROSSING_WORK)/obj --top-module reset_crossing_tb -o sim \
	  $(CROSSING_BENCH) $(CROSSING_RTL) > $(CROSSING_WORK)/build.log 2>&1 \
	  || { tail -20 $(CROSSING_WORK)/build.log; exit 1; }
	$(CROSSING_WORK)/obj/sim +test=enclosed +period_ns=8.474 > $(CROSSING_WORK)/run.log 2>&1; \
	  grep -E '^(ERROR|mfd_tb|test |BENCH)|crossing' $(CROSSING_WORK)/run.log | head -40
	! grep -q '^BENCH FAIL' $(CROSSING_WORK)/run.log
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(CROSSING_WORK)/run.log | tail -1)" = "BENCH PASS"

# Show that the bench fails on release 1.1's slave
# tests/cases/faults/release_1_1_slave.patch turns a copy of the slave's four
# files back into release 1.1's, whose crossing resets clear the other domain's
# side at once. The bench must report outputs changing between clock edges in
# both steps and a kept replica word changed by the skewed reset.
CROSSING_OLD := $(BUILD)/crossing_release_1_1

.PHONY: reset-crossing-selftest
reset-crossing-selftest: $(CROSSING_BENCH) $(RTL) tests/cases/faults/release_1_1_slave.patch
	rm -rf $(CROSSING_OLD)
	mkdir -p $(CROSSING_OLD)/src
	cp -r rtl $(CROSSING_OLD)/src/
	patch -p1 -s -d $(CROSSING_OLD)/src < tests/cases/faults/release_1_1_slave.patch
	if $(MAKE) --no-print-directory reset-crossing CROSSING_WORK=$(CROSSING_OLD)/run \
	     CROSSING_RTL="$(patsubst rtl/%,$(CROSSING_OLD)/src/rtl/%,$(RTL))" > $(CROSSING_OLD)/make.log 2>&1; then \
	  echo "the reset crossing bench passed release 1.1's slave"; exit 1; \
	fi
	grep -q '^ERROR.*hresetn changed clk-domain crossing outputs between clk edges' $(CROSSING_OLD)/run/run.log
	grep -q '^ERROR.*kept replica word .* changed' $(CROSSING_OLD)/run/run.log
	grep -q '^ERROR.*rst_n changed hclk flags that a checked write reads between hclk edges' $(CROSSING_OLD)/run/run.log
	grep -c '^ERROR' $(CROSSING_OLD)/run/run.log
	echo "the reset crossing bench fails on release 1.1's slave, as it must"
