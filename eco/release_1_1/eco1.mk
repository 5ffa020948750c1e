# Release 1.1: functional ECO on release 1.0's routed top

# The patch in eco/eco1.patch applies to a copy of the RTL and the
# testbenches, which the ECO synthesises and its sign-off simulates. Release
# 1.0's build/mfd_top and build/mfd_slice are read and never written here.
ECO1 := $(BUILD)/mfd_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_BENCHES := $(sort $(wildcard tb/*.sv))
ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_MACRO_LIBERTY := $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                      $(BUILD)/mfd_slice/abstract/mfd_slice_slow.lib
ECO1_RUN := LEVEL=mfd_top FLOW_DIR=flow BUILD_DIR=$(ECO1) THREADS=$(THREADS) SDC=flow/sdc/mfd_top.flow.sdc \
            ROUTING_LAYERS=$(mfd_top_ROUTING_LAYERS)

# Apply the patch to a copy of the RTL and testbenches
$(ECO1)/src.sum: eco/eco1.patch $(RTL) $(ECO1_BENCHES) FORCE
	$(stamp)

$(ECO1_SRC)/patched: $(ECO1)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1.patch
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched

# Synthesise the patched top
# The settings are the top's own, with the patched copy as its sources.
$(ECO1)/1_synth.sum: $(ECO1)/src.sum flow/mfd_top/config.mk FORCE
	$(stamp)

$(ECO1)/1_synth.v: $(ECO1)/1_synth.sum $(ECO1_SRC)/patched
	@echo "== mfd_top_eco1: synthesis of the patched RTL"
	rm -rf $(ECO1)/orfs
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/mfd_top/config.mk WORK_HOME=$(CURDIR)/$(ECO1)/orfs NUM_CORES=$(THREADS) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_RTL))" \
	  $(CURDIR)/$(ECO1)/orfs/results/ihp-sg13g2/mfd_top/base/1_2_yosys.v 2>&1 \
	  | tee $(ECO1)/1_synth.log | grep --line-buffered -E '^(Executing|[0-9]+\. )' | cut -c1-100
	cp $(ECO1)/orfs/results/ihp-sg13g2/mfd_top/base/1_2_yosys.v $@
	tclsh flow/common/count_cells.tcl $@ | tee $(ECO1)/1_synth.cells

# Find the endpoints whose logic changed and their new cones
# Both netlists are read with the cells as black boxes.
define eco1_json
yosys -q -p "$(foreach lib,$(ECO1_LIBERTY) $(ECO1_MACRO_LIBERTY),read_liberty -lib $(lib);) \
  read_verilog $(1); hierarchy -top mfd_top; write_json $(2)"
endef

$(ECO1)/cone.json: $(ECO1)/1_synth.v $(BUILD)/mfd_top/1_synth.v eco/cone.py
	$(call eco1_json,$(BUILD)/mfd_top/1_synth.v,$(ECO1)/release.json)
	$(call eco1_json,$(ECO1)/1_synth.v,$(ECO1)/patched.json)
	python3 eco/cone.py --liberty $(ECO1_LIBERTY) --old $(ECO1)/release.json --new $(ECO1)/patched.json \
	  --prefix eco1 --out $@ | tee $(ECO1)/cone.log

# Copy the cones into release 1.0's routed top and route the changed nets
$(ECO1)/1_patch.odb: $(BUILD)/mfd_top/final.odb $(ECO1)/cone.json eco/functional_eco.tcl $(COMMON) \
                     flow/common/extract.tcl flow/common/grt_setup.tcl flow/mfd_top/eco_margins.tcl \
                     flow/mfd_top/views.tcl $(wildcard flow/sdc/mfd_top.*) $(mfd_top_VIEWS)
	$(ECO1_RUN) INPUT=$< START_SPEF=$(BUILD)/mfd_top/5_4_finish CONE=$(ECO1)/cone.json ECO_NAME=eco1 OUTPUT=$@ \
	  $(OPENROAD) eco/functional_eco.tcl 2>&1 | tee $(ECO1)/1_patch.log \
	  | grep --line-buffered -E '^(==|ECO|\[ERROR|Error|worst|tns)'

# Antennas, fill and the final database
$(ECO1)/2_finish.odb: $(ECO1)/1_patch.odb flow/common/finish.tcl
	$(ECO1_RUN) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD) flow/common/finish.tcl 2>&1 | tee $(ECO1)/2_finish.log \
	  | grep --line-buffered -E '^(==|\[ERROR|Error|worst|tns|Design area)'

$(ECO1)/final.odb: $(ECO1)/2_finish.odb
	cp $< $@
	cp $(ECO1)/2_finish.def $(ECO1)/final.def
	$(call record_commit,$@)

$(ECO1)/klayout.lyt: $(ECO1)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $@ \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(mfd_top_MACRO_LEFS) \
	  --reference-dir $(ECO1) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(ECO1)/final.gds: $(ECO1)/final.odb $(ECO1)/klayout.lyt $(mfd_top_MACRO_GDS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_.*_BITKIT_.*' klayout -zz -rd design_name=mfd_top \
	  -rd in_def=$(ECO1)/final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(mfd_top_MACRO_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(ECO1)/klayout.lyt \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1)/final.gds.log | tail -3
	test -s $@
	$(call record_commit,$@)

$(ECO1)/final.png: $(ECO1)/final.odb flow/common/picture.tcl flow/common/picture.py
	$(picture)

# Draw the patch against release 1.0's layout
$(ECO1)/patch.png: $(ECO1)/final.odb $(BUILD)/mfd_top/final.odb eco/patch_picture.tcl flow/common/picture.py
	INPUT=$< START=$(BUILD)/mfd_top/final.odb PICTURE_SHAPES=$(ECO1)/patch.shapes \
	  openroad -no_init -exit eco/patch_picture.tcl > $(ECO1)/patch_picture.log 2>&1
	$(PYTHON_EXE) flow/common/picture.py $(ECO1)/patch.shapes $@

.PHONY: eco1-layout eco1-picture eco1-patch-picture
eco1-layout: $(ECO1)/final.odb $(ECO1)/final.gds
eco1-picture: $(ECO1)/final.png
eco1-patch-picture: $(ECO1)/patch.png

# Run the ECO, its sign-off and the own checks
# Release 1.0's databases must be built first (make signoff builds both).
.PHONY: eco1-signoff
eco1-signoff:
	scripts/eco1.sh

# Own checks on the patched copy and the ECO'd layout
# Each reruns the release's check with the ECO's netlist, database, GDS or
# patched RTL. RTL itself is never handed on, since the release's synthesis
# stamps read it.
ECO1_CHECK_VARS := SCAN_TOP_ODB=$(ECO1)/final.odb SCAN_WORK=$(ECO1)/scan MBIST_WORK=$(ECO1)/mbist \
                   FINAL_mfd_top=$(ECO1)/final.odb TARGETS_WORK=$(ECO1)/targets \
                   FLAT_TOP=$(BUILD)/signoff/mfd_top_eco1 FLAT_WORK=$(ECO1)/flat OFFGRID_GDS=$(ECO1)/final.gds \
                   XCHECK_RTL="$(ECO1_RTL)" REPLICA_RTL="$(ECO1_RTL)"

ECO1_LAYOUT_CHECKS := eco1-flat-timing eco1-scan-shift eco1-mbist-gate eco1-reset-xcheck-netlist \
                      eco1-offgrid-check eco1-offgrid-selftest
ECO1_RTL_CHECKS := eco1-reset-xcheck-rtl eco1-replica-latency

.PHONY: $(ECO1_LAYOUT_CHECKS) $(ECO1_RTL_CHECKS) eco1-reset-xcheck eco1-targets
$(ECO1_LAYOUT_CHECKS): eco1-%: $(ECO1)/final.odb
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $*

$(ECO1_RTL_CHECKS): eco1-%: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $*

eco1-reset-xcheck: eco1-reset-xcheck-rtl eco1-reset-xcheck-netlist

eco1-targets: $(ECO1)/final.odb
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) mfd_top-targets-final
