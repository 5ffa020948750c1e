# Antenna check of the merged layouts across macro edges
# scripts/antenna_check.py runs a stricter run-time copy of the kit's antenna
# deck on each level's final GDS; at the top that takes over half an hour.
ANTENNA_WORK := $(BUILD)/antenna

.PHONY: mfd_slice-antenna mfd_top-antenna antenna-selftest
mfd_slice-antenna: $(BUILD)/mfd_slice/final.gds
	mkdir -p $(ANTENNA_WORK)
	$(PYTHON_EXE) scripts/antenna_check.py $< --top mfd_slice --work $(ANTENNA_WORK)/mfd_slice --threads $(THREADS) \
	  | tee $(ANTENNA_WORK)/mfd_slice.rpt.tmp
	mv $(ANTENNA_WORK)/mfd_slice.rpt.tmp $(ANTENNA_WORK)/mfd_slice.rpt

mfd_top-antenna: $(BUILD)/mfd_top/final.gds
	mkdir -p $(ANTENNA_WORK)
	$(PYTHON_EXE) scripts/antenna_check.py $< --top mfd_top --work $(ANTENNA_WORK)/mfd_top --threads $(THREADS) \
	  | tee $(ANTENNA_WORK)/mfd_top.rpt.tmp
	mv $(ANTENNA_WORK)/mfd_top.rpt.tmp $(ANTENNA_WORK)/mfd_top.rpt

# Show that the check fails on an exposed gate and passes its protected twin
# (tests/cases/antenna/make_case.py)
antenna-selftest:
	mkdir -p $(ANTENNA_WORK)/case
	$(PYTHON_EXE) tests/cases/antenna/make_case.py $(ANTENNA_WORK)/case/antenna_case.gds
	if $(PYTHON_EXE) scripts/antenna_check.py $(ANTENNA_WORK)/case/antenna_case.gds --top antenna_case \
	     --work $(ANTENNA_WORK)/case --threads 2 > $(ANTENNA_WORK)/case/check.log 2>&1; then \
	  echo "the antenna check passed an exposed gate"; exit 1; \
	fi
	cat $(ANTENNA_WORK)/case/check.log
	grep -q "^antenna: FAIL, 1 gate over" $(ANTENNA_WORK)/case/check.log \
	  || { echo "the antenna check stopped without its verdict"; exit 1; }
	grep -q "^antenna: antenna_case gate at (0.400, 0.250): ratio 307.9, Ant.b_Metal1 " $(ANTENNA_WORK)/case/check.log \
	  || { echo "the antenna check did not name the exposed gate on Metal1"; exit 1; }
	echo "the antenna check fails on the exposed gate and passes the protected one, as it must"
