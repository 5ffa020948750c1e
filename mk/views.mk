# Liberty views against flat timing

VIEW_CHECK_OUT ?= $(BUILD)/view_check
VIEW_CHECK_JOBS ?= 4
VIEW_CHECK_MODES ?= $(MODES)
VIEW_CHECK_CORNERS ?= slow fast typ
VIEW_CHECK_LEVELS ?= mfd_slice mfd_top

# Views under test, by corner
# The views that the hand-off carries (mk/liberty.mk), from the netlists and
# parasitics that the comparison reads.
VIEW_SLICE_LIB_slow ?= $(BUILD)/views/mfd_slice_slow.lib
VIEW_SLICE_LIB_fast ?= $(BUILD)/views/mfd_slice_fast.lib
VIEW_SLICE_LIB_typ ?= $(BUILD)/views/mfd_slice_typ.lib
VIEW_TOP_LIB_slow ?= $(BUILD)/views/mfd_top_slow.lib
VIEW_TOP_LIB_fast ?= $(BUILD)/views/mfd_top_fast.lib
VIEW_TOP_LIB_typ ?= $(BUILD)/views/mfd_top_typ.lib

# Constraints on the view instances
# Sourced after the top's constraints in every session that times a view,
# with view_instances naming the instances (u_slice0 to u_slice3, or u_top).
# The views carry their level's derates and take scripts/view_derates.sdc;
# release 1.1's took none.
VIEW_EXTRA_SDC ?= scripts/view_derates.sdc

# Pessimism bounds in ns, by level and corner
# A view cannot share the level's clock tree with a path that leaves the
# level and enters it again, so it may be pessimistic by the spread of the
# derates over the latest clock path inside the level, 0.10 of it, plus the
# pin loads that each analysis leaves out, 0.05 ns (doc/specification.rst,
# Release 1.2). derived has the check take that from each view.
$(foreach corner,slow fast typ,$(eval VIEW_SLICE_BOUND_$(corner) ?= derived))
$(foreach corner,slow fast typ,$(eval VIEW_TOP_BOUND_$(corner) ?= derived))
VIEW_BOUND_PIN_NS ?= 0.05

# Port bits with no path on either side
# The top's tied outputs and unread inputs (the [[allow]] entries of its
# sign-off), and the hold checks that the top's constraints remove: from the
# resets, and across clk and hclk on the two scan chains that cross. In
# shift the slice's rst_n comes from the top's rst_n through the bypass, so
# it has no hold check either.
VIEW_CHECK_NO_PATH ?= $(foreach bit,18 19 20 21 22 23 24 25 26 27 28 29 30 31,mfd_top:ahb_rdata[$(bit)]) \
  mfd_top:ahb_addr[0] mfd_top:ahb_addr[1] mfd_top:ahb_trans[0] \
  $(foreach bit,0 1 2,mfd_top:ahb_burst[$(bit)]) $(foreach bit,0 1 2 3,mfd_top:ahb_prot[$(bit)]) \
  mfd_top:rst_n:hold mfd_top:hresetn:hold mfd_top:scan_in[50]:hold mfd_top:scan_in[54]:hold mfd_top:scan_out[50]:hold \
  mfd_slice:rst_n:hold

VIEW_ENV = VIEW_CHECK_JOBS=$(VIEW_CHECK_JOBS) VIEW_CHECK_MODES="$(VIEW_CHECK_MODES)" \
  VIEW_CHECK_CORNERS="$(VIEW_CHECK_CORNERS)" VIEW_CHECK_LEVELS="$(VIEW_CHECK_LEVELS)" VIEW_BOUND_PIN_NS=$(VIEW_BOUND_PIN_NS) VIEW_CHECK_NO_PATH="$(VIEW_CHECK_NO_PATH)" \
  VIEW_SLICE_SIGNOFF=$(VIEW_SLICE_SIGNOFF) VIEW_TOP_SIGNOFF=$(VIEW_TOP_SIGNOFF) VIEW_EXTRA_SDC=$(VIEW_EXTRA_SDC) \
  $(foreach corner,slow fast typ,VIEW_SLICE_LIB_$(corner)=$(VIEW_SLICE_LIB_$(corner)) VIEW_TOP_LIB_$(corner)=$(VIEW_TOP_LIB_$(corner)) \
    VIEW_SLICE_BOUND_$(corner)=$(VIEW_SLICE_BOUND_$(corner)) VIEW_TOP_BOUND_$(corner)=$(VIEW_TOP_BOUND_$(corner)))
VIEW_STA := sta -no_init -no_splash -exit scripts/view_check.tcl

# Time the views against both levels' netlists
.PHONY: view-check view-check-selftest
view-check: scripts/view_check.tcl
	mkdir -p $(VIEW_CHECK_OUT)
	$(VIEW_ENV) VIEW_CHECK_OUT=$(VIEW_CHECK_OUT) $(VIEW_STA) 2>&1 | tee $(VIEW_CHECK_OUT)/view_check.log

# Show that the check fails on an optimistic view
# A copy of the slice's view lowers one check arc of one port bit by
# VIEW_SELFTEST_STEP, which raises the view's slack there by as much. The bit
# must pass with the intact view and fail as optimistic with the copy, in one
# mode and corner. The two runs go side by side with two sessions each.
VIEW_SELFTEST := $(VIEW_CHECK_OUT)/selftest
VIEW_SELFTEST_PORT ?= bist_re
VIEW_SELFTEST_CHECK ?= hold
VIEW_SELFTEST_MODE ?= func
VIEW_SELFTEST_CORNER ?= slow
VIEW_SELFTEST_STEP ?= 0.2
VIEW_SELFTEST_RUN = $(VIEW_ENV) VIEW_CHECK_LEVELS=mfd_slice VIEW_CHECK_MODES=$(VIEW_SELFTEST_MODE) \
  VIEW_CHECK_CORNERS=$(VIEW_SELFTEST_CORNER) VIEW_CHECK_JOBS=2
VIEW_SELFTEST_LINE = awk -v port='$(VIEW_SELFTEST_PORT)' '$$1 == port && $$2 == "$(VIEW_SELFTEST_MODE)" \
  && $$3 == "$(VIEW_SELFTEST_CORNER)" && $$4 == "$(VIEW_SELFTEST_CHECK)"'

view-check-selftest: scripts/view_check.tcl tests/cases/view_check/lower_arc.py
	rm -rf $(VIEW_SELFTEST)
	mkdir -p $(VIEW_SELFTEST)
	@echo "== view check self-test: $(VIEW_SELFTEST_CHECK) arc of $(VIEW_SELFTEST_PORT) $(VIEW_SELFTEST_STEP) ns lower"
	python3 tests/cases/view_check/lower_arc.py $(VIEW_SLICE_LIB_$(VIEW_SELFTEST_CORNER)) '$(VIEW_SELFTEST_PORT)' \
	  $(VIEW_SELFTEST_CHECK)_rising $(VIEW_SELFTEST_STEP) $(VIEW_SELFTEST)/mfd_slice_$(VIEW_SELFTEST_CORNER).lib
	diff $(VIEW_SLICE_LIB_$(VIEW_SELFTEST_CORNER)) $(VIEW_SELFTEST)/mfd_slice_$(VIEW_SELFTEST_CORNER).lib || true
	$(VIEW_SELFTEST_RUN) VIEW_CHECK_OUT=$(VIEW_SELFTEST)/intact $(VIEW_STA) > $(VIEW_SELFTEST)/intact.log 2>&1 & \
	$(VIEW_SELFTEST_RUN) VIEW_CHECK_OUT=$(VIEW_SELFTEST)/lowered VIEW_SLICE_LIB_$(VIEW_SELFTEST_CORNER)=$(VIEW_SELFTEST)/mfd_slice_$(VIEW_SELFTEST_CORNER).lib \
	  $(VIEW_STA) > $(VIEW_SELFTEST)/lowered.log 2>&1 & \
	wait
	grep '^VIEW CHECK' $(VIEW_SELFTEST)/intact.log $(VIEW_SELFTEST)/lowered.log
	@echo "== intact view"
	$(VIEW_SELFTEST_LINE) $(VIEW_SELFTEST)/intact/mfd_slice.txt | tee $(VIEW_SELFTEST)/intact.line
	test "$$(awk '{print $$8}' $(VIEW_SELFTEST)/intact.line)" = pass \
	  || { echo "$(VIEW_SELFTEST_PORT) does not pass $(VIEW_SELFTEST_CHECK) with the intact view"; exit 1; }
	@echo "== lowered view"
	$(VIEW_SELFTEST_LINE) $(VIEW_SELFTEST)/lowered/mfd_slice.txt | tee $(VIEW_SELFTEST)/lowered.line
	test "$$(awk '{print $$8, $$9}' $(VIEW_SELFTEST)/lowered.line)" = "FAIL optimistic" \
	  || { echo "the check passed $(VIEW_SELFTEST_PORT) with a lowered $(VIEW_SELFTEST_CHECK) arc"; exit 1; }
	grep -F 'FAIL mfd_slice $(VIEW_SELFTEST_PORT) $(VIEW_SELFTEST_MODE) $(VIEW_SELFTEST_CORNER) $(VIEW_SELFTEST_CHECK) ' $(VIEW_SELFTEST)/lowered.log
	grep -q '^VIEW CHECK FAIL' $(VIEW_SELFTEST)/lowered.log
	echo "the view check fails on a view with a lowered $(VIEW_SELFTEST_CHECK) arc, as it must"

# Show the check failing on release 1.1's views
# They carry no on-chip variation of their level and the top has no typical
# view, so the check must find them optimistic. The top's slow and fast
# views are written first, since make signoff does not write them. The
# failing lines are kept in the run's folder for the record.
VIEW_CHECK_RELEASE_1_1 := $(BUILD)/view_check_release_1_1

.PHONY: view-check-release-1-1
view-check-release-1-1: scripts/view_check.tcl $(TOP_VIEWS)
	mkdir -p $(VIEW_CHECK_RELEASE_1_1)
	if $(MAKE) --no-print-directory view-check VIEW_CHECK_OUT=$(VIEW_CHECK_RELEASE_1_1) VIEW_EXTRA_SDC= \
	     $(foreach corner,slow fast typ,VIEW_SLICE_LIB_$(corner)=$(BUILD)/mfd_slice/abstract/mfd_slice_$(corner).lib \
	       VIEW_TOP_LIB_$(corner)=$(HANDOFF_TOP)/abstract/mfd_top_$(corner).lib) \
	     > $(VIEW_CHECK_RELEASE_1_1)/make.log 2>&1; then \
	  echo "the view check passed release 1.1's views"; exit 1; \
	fi
	grep -q '^VIEW CHECK FAIL' $(VIEW_CHECK_RELEASE_1_1)/view_check.log
	grep -c ': optimistic$$' $(VIEW_CHECK_RELEASE_1_1)/view_check.log
	echo "the view check fails on release 1.1's views, as it must"
