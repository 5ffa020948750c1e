# Slice port budgets as built

BUDGETS := $(BUILD)/budgets
BUDGET_SLICE ?= $(BUILD)/signoff/mfd_slice
BUDGET_TOP ?= $(BUILD)/signoff/$(HANDOFF_TOP_SIGNOFF)
BUDGET_JOBS ?= 4
BUDGET_FILE := flow/handoff/mfd_slice.built_budgets.tcl
BUDGET_STA := sta -no_init -no_splash -exit scripts/slice_budgets.tcl
BUDGET_RUN := BUDGET_SLICE=$(BUDGET_SLICE) BUDGET_TOP=$(BUDGET_TOP) BUDGET_JOBS=$(BUDGET_JOBS)

BUDGET_SPEF := $(foreach level,$(BUDGET_SLICE) $(BUDGET_TOP),$(level)/parasitics/slow_1p08V_125C.spef $(level)/parasitics/fast_1p32V_m40C.spef)
BUDGET_INPUTS := scripts/slice_budgets.tcl $(BUDGET_SLICE)/layout/final.v $(BUDGET_TOP)/layout/final.v $(BUDGET_SPEF) \
  flow/sdc/margins.tcl flow/sdc/mfd_slice.budgets.tcl flow/sdc/mfd_top.ports.tcl flow/sdc/mfd_top.crossings.tcl \
  $(foreach mode,$(MODES),flow/sdc/mfd_top.$(mode).sdc flow/sdc/mfd_slice.$(mode).sdc)
BUDGET_SDC := flow/handoff/mfd_slice.built_ports.tcl $(foreach mode,$(MODES),flow/handoff/mfd_slice.built.$(mode).sdc)

# Stop on a missing input
# Every target of the Makefile is secondary, so make does not stop on a
# missing prerequisite of a file that exists; each target checks its own.
define inputs_present
for file in $(1); do test -r $$file || { echo "missing input $$file"; exit 1; }; done
endef

# Measure the budgets on flat timing
# The flat sessions and the slice alone with its planned budgets run side by
# side, BUDGET_JOBS at a time, each on one thread. Only the verdict line
# counts, since a session can end the script early.
$(BUDGETS)/mfd_slice.built_budgets.tcl: $(BUDGET_INPUTS)
	mkdir -p $(BUDGETS)
	$(BUDGET_RUN) BUDGET_WORK=$(BUDGETS) $(BUDGET_STA) 2>&1 | tee $(BUDGETS)/measure.log
	grep -q '^SLICE BUDGETS WRITTEN$$' $(BUDGETS)/measure.log

# Compare the measured budgets with the committed ones
# The sign-off configuration must also hold the port entries that the
# measurement writes.
.PHONY: slice-budgets
slice-budgets: $(BUDGETS)/mfd_slice.built_budgets.tcl
	$(call inputs_present,$(BUDGET_INPUTS) $(BUDGETS)/timing_ports.toml signoff/mfd_slice_budgets.toml)
	cmp $< $(BUDGET_FILE) || { echo "$(BUDGET_FILE) differs from its measurement $<"; exit 1; }
	python3 -c 'import sys; sys.exit(open(sys.argv[1]).read() not in open(sys.argv[2]).read())' \
	  $(BUDGETS)/timing_ports.toml signoff/mfd_slice_budgets.toml \
	  || { echo "signoff/mfd_slice_budgets.toml lacks the port entries of $(BUDGETS)/timing_ports.toml"; exit 1; }
	echo "$(BUDGET_FILE) and the sign-off port entries equal their measurement"

# Time the slice alone with the committed budgets against flat timing
.PHONY: slice-budgets-check
slice-budgets-check: $(BUDGETS)/mfd_slice.built_budgets.tcl $(BUDGET_FILE) $(BUDGET_SDC)
	$(call inputs_present,$(BUDGET_INPUTS) $(BUDGET_FILE) $(BUDGET_SDC))
	mkdir -p $(BUDGETS)/check
	BUDGET_STEP=check $(BUDGET_RUN) BUDGET_WORK=$(BUDGETS) BUDGET_FILE=$(BUDGET_FILE) $(BUDGET_STA) 2>&1 \
	  | tee $(BUDGETS)/check.log
	grep -q '^SLICE BUDGET CHECK PASS$$' $(BUDGETS)/check.log

# Show that the comparison fails on bad inputs
# A copy of the committed budgets gives spw_valid 0.2 ns less outside at slow
# in the functional mode, which must make that group optimistic. A missing
# budget file and a measurement line cut short must fail too, and the
# committed budgets must pass.
BUDGET_SELFTEST := $(BUDGETS)/selftest
BUDGET_SELFTEST_RUN := BUDGET_STEP=check $(BUDGET_RUN) BUDGET_MODES=func BUDGET_CORNERS=slow

.PHONY: slice-budgets-selftest
slice-budgets-selftest: $(BUDGETS)/mfd_slice.built_budgets.tcl $(BUDGET_FILE) $(BUDGET_SDC)
	$(call inputs_present,$(BUDGET_INPUTS) $(BUDGET_FILE) $(BUDGET_SDC))
	rm -rf $(BUDGET_SELFTEST)
	mkdir -p $(BUDGET_SELFTEST)/truncated/measure
	@echo "== slice alone with spw_valid 0.2 ns optimistic"
	awk '$$4 == "func" && $$5 == "slow" && $$6 == "spw_valid" { $$8 = sprintf("%.2f", $$8 - 0.2) } { print }' \
	  $(BUDGET_FILE) > $(BUDGET_SELFTEST)/optimistic.tcl
	test $$(diff $(BUDGET_FILE) $(BUDGET_SELFTEST)/optimistic.tcl | grep -c '^>') -eq 1
	if $(BUDGET_SELFTEST_RUN) BUDGET_WORK=$(BUDGET_SELFTEST)/optimistic BUDGET_MEASURED=$(BUDGETS)/measure \
	     BUDGET_FILE=$(BUDGET_SELFTEST)/optimistic.tcl $(BUDGET_STA) > $(BUDGET_SELFTEST)/optimistic.log 2>&1; then \
	  echo "the comparison passed an optimistic budget"; exit 1; \
	fi
	grep '^FAIL func slow spw_valid setup: slack alone .* is above the flat' $(BUDGET_SELFTEST)/optimistic.log
	grep '^SLICE BUDGET CHECK FAIL$$' $(BUDGET_SELFTEST)/optimistic.log
	@echo "== slice alone without a budget file"
	if $(BUDGET_SELFTEST_RUN) BUDGET_WORK=$(BUDGET_SELFTEST)/missing BUDGET_MEASURED=$(BUDGETS)/measure \
	     BUDGET_FILE=$(BUDGET_SELFTEST)/missing.tcl $(BUDGET_STA) > $(BUDGET_SELFTEST)/missing.log 2>&1; then \
	  echo "the comparison passed without a budget file"; exit 1; \
	fi
	grep '^FAIL missing input .*missing.tcl' $(BUDGET_SELFTEST)/missing.log
	@echo "== flat figures with a line cut short"
	cp $(BUDGETS)/measure/func.slow.*.tsv $(BUDGET_SELFTEST)/truncated/measure/
	sed -i '0,/^bit\t/s/^\(bit\t[^\t]*\t[^\t]*\t[^\t]*\).*/\1/' $(BUDGET_SELFTEST)/truncated/measure/func.slow.flat.tsv
	if $(BUDGET_SELFTEST_RUN) BUDGET_WORK=$(BUDGET_SELFTEST)/truncated BUDGET_MEASURED=$(BUDGET_SELFTEST)/truncated/measure \
	     BUDGET_FILE=$(BUDGET_FILE) $(BUDGET_STA) > $(BUDGET_SELFTEST)/truncated.log 2>&1; then \
	  echo "the comparison passed a flat figure that it cannot read"; exit 1; \
	fi
	grep '^FAIL func slow flat: cannot read the line' $(BUDGET_SELFTEST)/truncated.log
	@echo "== slice alone with the committed budgets"
	BUDGET_STEP=check $(BUDGET_RUN) BUDGET_WORK=$(BUDGET_SELFTEST)/committed BUDGET_MEASURED=$(BUDGETS)/measure \
	  BUDGET_FILE=$(BUDGET_FILE) $(BUDGET_STA) > $(BUDGET_SELFTEST)/committed.log 2>&1 \
	  || { tail $(BUDGET_SELFTEST)/committed.log; exit 1; }
	grep '^SLICE BUDGET CHECK PASS$$' $(BUDGET_SELFTEST)/committed.log
	echo "the comparison fails on an optimistic budget, a missing budget file and a cut line, and passes the committed budgets, as it must"

# Sign off release 1.0's slice against the budgets as built
.PHONY: slice-budgets-signoff
slice-budgets-signoff: $(BUILD)/mfd_slice/final.odb $(BUDGET_FILE) $(BUDGET_SDC) signoff/mfd_slice_budgets.toml
	$(call inputs_present,$(BUILD)/mfd_slice/final.odb $(BUILD)/mfd_slice/final.def $(BUDGET_FILE) $(BUDGET_SDC))
	signoff run signoff/mfd_slice_budgets.toml -j $(BUDGET_JOBS)
