# Liberty views against flat timing

VIEW_CHECK_OUT ?= $(BUILD)/view_check
VIEW_CHECK_JOBS ?= 4
VIEW_CHECK_MODES ?= $(MODES)
VIEW_CHECK_CORNERS ?= slow fast typ
VIEW_CHECK_LEVELS ?= mfd_slice mfd_top
VIEW_SLICE_SIGNOFF ?= $(BUILD)/signoff/mfd_slice
VIEW_TOP_SIGNOFF ?= $(BUILD)/signoff/mfd_top_eco1

# Views under test, by corner
# Release 1.1's views by default. The top has no typical view yet.
VIEW_SLICE_LIB_slow ?= $(BUILD)/mfd_slice/abstract/mfd_slice_slow.lib
VIEW_SLICE_LIB_fast ?= $(BUILD)/mfd_slice/abstract/mfd_slice_fast.lib
VIEW_SLICE_LIB_typ ?= $(BUILD)/mfd_slice/abstract/mfd_slice_typ.lib
VIEW_TOP_LIB_slow ?= $(BUILD)/mfd_top_eco1/abstract/mfd_top_slow.lib
VIEW_TOP_LIB_fast ?= $(BUILD)/mfd_top_eco1/abstract/mfd_top_fast.lib
VIEW_TOP_LIB_typ ?= $(BUILD)/mfd_top_eco1/abstract/mfd_top_typ.lib

# Constraints on the view instances
# Sourced after the top's constraints in every session that times a view,
# with view_instances naming the instances (u_slice0 to u_slice3, or u_top).
# Release 1.1's views take none. Views that carry their level's derates take
# scripts/view_derates.sdc.
VIEW_EXTRA_SDC ?=

# Pessimism bounds in ns, by level and corner
# Left empty, the pessimism is reported and not judged.
VIEW_SLICE_BOUND_slow ?=
VIEW_SLICE_BOUND_fast ?=
VIEW_SLICE_BOUND_typ ?=
VIEW_TOP_BOUND_slow ?=
VIEW_TOP_BOUND_fast ?=
VIEW_TOP_BOUND_typ ?=

# Port bits that may have no path in the view and in the flat design
# Entries are LEVEL:PORT, or LEVEL:PORT:CHECK (setup or hold) for one check,
# such as an input that the design does not read or a hold check that the
# constraints remove on both sides. Left empty, every such bit fails.
VIEW_CHECK_NO_PATH ?=

VIEW_ENV = VIEW_CHECK_JOBS=$(VIEW_CHECK_JOBS) VIEW_CHECK_MODES="$(VIEW_CHECK_MODES)" \
  VIEW_CHECK_CORNERS="$(VIEW_CHECK_CORNERS)" VIEW_CHECK_LEVELS="$(VIEW_CHECK_LEVELS)" VIEW_CHECK_NO_PATH="$(VIEW_CHECK_NO_PATH)" \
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

view-check-selftest: scripts/view_check.tcl
	rm -rf $(VIEW_SELFTEST)
	mkdir -p $(VIEW_SELFTEST)
	@echo "== view check self-test: $(VIEW_SELFTEST_CHECK) arc of $(VIEW_SELFTEST_PORT) $(VIEW_SELFTEST_STEP) ns lower"
	awk -v port='$(VIEW_SELFTEST_PORT)' -v arc='$(VIEW_SELFTEST_CHECK)_rising' -v step=$(VIEW_SELFTEST_STEP) ' \
	  /^ *pin\(/ { inside = index($$0, "pin(\"" port "\")") > 0 } \
	  inside && index($$0, "timing_type : " arc ";") { lower = 1 } \
	  lower && match($$0, /values\("-?[0-9.]+"\)/) { \
	    value = substr($$0, RSTART + 8, RLENGTH - 10); \
	    sub(/values\("-?[0-9.]+"\)/, sprintf("values(\"%.5f\")", value - step)); \
	    changed++ \
	  } \
	  lower && /^      }$$/ { lower = 0 } \
	  { print } \
	  END { if (changed != 2) { print "changed " changed " values, not 2" > "/dev/stderr"; exit 1 } }' \
	  $(VIEW_SLICE_LIB_$(VIEW_SELFTEST_CORNER)) > $(VIEW_SELFTEST)/mfd_slice_$(VIEW_SELFTEST_CORNER).lib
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
