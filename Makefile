# Soyoka-MFD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
PYTHON_EXE ?= python3
THREADS ?= 8
BUILD := build
OPENROAD := openroad -no_init -exit -threads $(THREADS)
MODES := func mbist shift

RTL := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/gen/*.sv))
# Scripts that a stage sources besides its own
STAGE_SOURCES_3_2_place := flow/common/read_regs.tcl
STAGE_SOURCES_4_1_cts := flow/common/rebuffer.tcl flow/common/hold_count.tcl flow/common/fanout.tcl \
  flow/common/late_branch.tcl flow/common/clock_lift.tcl flow/common/clock_cells.tcl
STAGE_SOURCES_4_2_estimate := flow/common/grt_setup.tcl flow/common/extract.tcl
STAGE_SOURCES_4_3_repair := flow/common/hold_count.tcl
STAGE_SOURCES_5_1_grt := flow/common/grt_setup.tcl flow/common/diodes.tcl
STAGE_SOURCES_5_2_route := flow/common/extract.tcl
STAGE_SOURCES_5_3_eco := flow/common/grt_setup.tcl flow/common/extract.tcl flow/common/fanout.tcl flow/common/useful_skew.tcl \
  flow/common/clock_cells.tcl
# and by level
STAGE_SOURCES_mfd_top_5_3_eco := flow/mfd_top/eco_margins.tcl
STAGE_SOURCES_5_4_finish := flow/common/grt_setup.tcl flow/common/extract.tcl
STAGE_SOURCES_5_5_close := flow/common/grt_setup.tcl flow/common/extract.tcl flow/common/clock_cells.tcl flow/common/useful_skew.tcl
STAGE_SOURCES_mfd_top_5_5_close := flow/mfd_top/eco_margins.tcl flow/mfd_top/port_margins.tcl
STAGE_SOURCES_5_6_mend := flow/common/grt_setup.tcl flow/common/extract.tcl
STAGE_SOURCES_mfd_slice_5_6_mend := flow/mfd_slice/targets.tcl
STAGE_SOURCES_mfd_top_5_6_mend := flow/mfd_top/targets.tcl

COMMON := flow/common/open.tcl flow/common/open_built.tcl flow/common/save.tcl flow/common/tracks.tcl flow/sdc/margins.tcl

# Placement density by level
# The top's own region is about 30% full, but at 0.60 its logic packed the
# slice interface zone over the middle gap, where the global routes of run K1
# overflowed on horizontal edges, while the band's east and west stayed empty.
mfd_slice_DENSITY := 0.60
mfd_top_DENSITY := 0.45

# Signal routing layers by level
mfd_slice_ROUTING_LAYERS := Metal1-Metal5
mfd_top_ROUTING_LAYERS := Metal1-TopMetal1

# Macro views for the GDS
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
mfd_slice_MACRO_LEFS := $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
mfd_slice_MACRO_GDS := $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
mfd_top_MACRO_LEFS := $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BUILD)/mfd_slice/abstract/mfd_slice.lef
mfd_top_MACRO_GDS := $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(BUILD)/mfd_slice/final.gds

# Views the top takes from the routed slice
SLICE_SHAPE := $(BUILD)/mfd_slice/shape/mfd_slice.lef
SLICE_VIEWS := $(BUILD)/mfd_slice/abstract/mfd_slice.lef \
               $(BUILD)/mfd_slice/abstract/mfd_slice_slow.lib \
               $(BUILD)/mfd_slice/abstract/mfd_slice_fast.lib \
               $(BUILD)/mfd_slice/abstract/mfd_slice_typ.lib
mfd_slice_VIEWS :=
mfd_top_VIEWS := $(SLICE_VIEWS)

# Views up to placement
# Stages before the clock tree follow the slice's shape view alone and read
# none of its timing views (SLICE_TIMING=0); the clock tree and later stages
# read its routed views.
mfd_slice_SHAPES :=
mfd_top_SHAPES := $(SLICE_SHAPE)

.PHONY: FORCE
FORCE:

# Renew a content stamp
# The stamp is rewritten only when the digest of its inputs changes, so a stage
# reruns when an input's content changes and never for a mere touch. Each make
# writes its own temporary file, since two makes may renew one stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); \
	  sha256sum $(filter-out FORCE,$^) > $$new; \
	  echo "$(STAMP_EXTRA)" >> $$new; \
	  if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; fi
endef

# Record the commit that builds a view
# The hand-off manifest names it. A checkout whose tracked files differ from
# that commit is marked +changes.
BUILD_COMMIT = $(or $(shell git rev-parse --short=12 HEAD 2>/dev/null),unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo +changes)
define record_commit
echo "$(BUILD_COMMIT)" > $(1).commit
endef

# Synthesis through ORFS
# $(1) level
define synth_rules
$(BUILD)/$(1)/1_synth.sum: $(RTL) flow/$(1)/config.mk FORCE
	$$(stamp)

# Stamps carry their own level's settings, never those of a target that
# needs them, such as the top's stages needing the slice's views.
$(BUILD)/$(1)/1_synth.sum: STAMP_EXTRA = DENSITY=$($(1)_DENSITY) LAYERS=$($(1)_ROUTING_LAYERS)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@echo "== $(1): synthesis"
	rm -rf $(BUILD)/$(1)/orfs
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) \
	  $(CURDIR)/$(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v 2>&1 \
	  | tee $(BUILD)/$(1)/1_synth.log | grep --line-buffered -E '^(Executing|[0-9]+\. )' | cut -c1-100
	cp $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@
	tclsh flow/common/count_cells.tcl $$@ | tee $(BUILD)/$(1)/1_synth.cells

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/1_synth.v
endef

# One OpenROAD stage
# $(1) level, $(2) stage, $(3) script, $(4) input, $(5) macro views
define stage_rules
$(BUILD)/$(1)/$(2).sum: $(4) $(3) $(COMMON) $(STAGE_SOURCES_$(2)) $(STAGE_SOURCES_$(1)_$(2)) flow/$(1)/views.tcl $(wildcard flow/$(1)/regions.tcl) $(wildcard flow/sdc/$(1).*) $(5) FORCE
	$$(stamp)

$(BUILD)/$(1)/$(2).sum: STAMP_EXTRA = DENSITY=$($(1)_DENSITY) LAYERS=$($(1)_ROUTING_LAYERS)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC=flow/sdc/$(1).flow.sdc \
	  INPUT=$(4) OUTPUT=$$@ PLACE_DENSITY=$($(1)_DENSITY) ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) \
	  SLICE_TIMING=$(if $(filter %.lib,$(5)),1,0) \
	  $(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1)/$(2).log | grep --line-buffered -E '^(==|\[ERROR|Error|worst|tns|Design area|scan flops|placed|macros)'
endef

# Flow check in every mode
# $(1) level
define check_rules
$(BUILD)/$(1)/check.sum: $(BUILD)/$(1)/3_3_resize.odb flow/common/check.tcl $(COMMON) flow/$(1)/views.tcl $(wildcard flow/sdc/$(1).*) $($(1)_VIEWS) FORCE
	$$(stamp)

$(BUILD)/$(1)/check.rpt: $(BUILD)/$(1)/check.sum
	rm -f $$@
	for mode in $(MODES); do \
	  LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC=flow/sdc/$(1).$$$$mode.sdc \
	    INPUT=$(BUILD)/$(1)/3_3_resize.odb OUTPUT=$$@.$$$$mode CHECK_MODE=$$$$mode ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) \
	    $(OPENROAD) flow/common/check.tcl > $(BUILD)/$(1)/check.$$$$mode.log 2>&1; \
	  status=$$$$?; cat $$@.$$$$mode; \
	  if [ $$$$status -ne 0 ]; then echo "== $(1): flow check failed in $$$$mode (see $(BUILD)/$(1)/check.$$$$mode.log)"; exit 1; fi; \
	done
	cat $$(addprefix $$@.,$(MODES)) > $$@

.PHONY: $(1)-check
$(1)-check: $(BUILD)/$(1)/check.rpt
endef

# Draw a database's layout picture
# The first prerequisite is the database, and the shapes go beside the picture.
define picture
echo 'read_db $<; source flow/common/picture.tcl' > $(basename $@)_picture.tcl
PICTURE_SHAPES=$(basename $@).shapes $(OPENROAD) $(basename $@)_picture.tcl > $(basename $@)_picture.log 2>&1
$(PYTHON_EXE) flow/common/picture.py $(basename $@).shapes $@
endef

# Layout picture
# $(1) level
define picture_rules
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/3_3_resize.odb flow/common/picture.tcl flow/common/picture.py
	$$(picture)

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.odb flow/common/picture.tcl flow/common/picture.py
	$$(picture)

.PHONY: $(1)-picture $(1)-final-picture
$(1)-picture: $(BUILD)/$(1)/placed.png
$(1)-final-picture: $(BUILD)/$(1)/final.png
endef

# Last stages by level
# The top's closing ECO (5_5_close) repairs the last setup misses and
# routing violations that its ECO and finish stages leave. The mending ECO
# (5_6_mend) resizes cells in place for what each level still misses: setup
# after the top's closing ECO, utilization after the slice's finish stage.
mfd_slice_MEND_INPUT := 5_4_finish
mfd_top_MEND_INPUT := 5_5_close
mfd_slice_LAST_STAGE := 5_6_mend
mfd_top_LAST_STAGE := 5_6_mend

# Final database and GDS
# The GDS merges the kit's cell and SRAM layouts, and at the top the slice's
# own GDS, into the routed DEF. KLayout reads the LEFs relative to the DEF's
# folder, so its technology file is written next to the DEF. The SRAM LEFs
# also describe the macros' bit-cell kits, which have no layout of their own
# and are not placed.
# $(1) level
define final_rules
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/$($(1)_LAST_STAGE).odb
	cp $$< $$@
	cp $(BUILD)/$(1)/$($(1)_LAST_STAGE).def $(BUILD)/$(1)/final.def
	$$(call record_commit,$$@)

$(BUILD)/$(1)/klayout.lyt: $(BUILD)/$(1)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $$@ \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $($(1)_MACRO_LEFS) \
	  --reference-dir $(BUILD)/$(1) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/klayout.lyt $($(1)_MACRO_GDS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_.*_BITKIT_.*' klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $($(1)_MACRO_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/final.gds.log | tail -3
	test -s $$@
	$$(call record_commit,$$@)
endef

# Stages of each level
# $(1) level
define level_rules
$(call synth_rules,$(1))
$(call stage_rules,$(1),2_1_floorplan,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/1_synth.v,$($(1)_SHAPES))
$(call stage_rules,$(1),2_2_scan,flow/common/scan.tcl,$(BUILD)/$(1)/2_1_floorplan.odb,$($(1)_SHAPES))
$(call stage_rules,$(1),2_3_pdn,flow/$(1)/pdn.tcl,$(BUILD)/$(1)/2_2_scan.odb,$($(1)_SHAPES))
$(call stage_rules,$(1),3_1_pins,flow/$(1)/pins.tcl,$(BUILD)/$(1)/2_3_pdn.odb,$($(1)_SHAPES))
$(call stage_rules,$(1),3_2_place,flow/common/place.tcl,$(BUILD)/$(1)/3_1_pins.odb,$($(1)_SHAPES))
$(call stage_rules,$(1),3_3_resize,flow/common/resize.tcl,$(BUILD)/$(1)/3_2_place.odb,$($(1)_SHAPES))
$(call stage_rules,$(1),3_4_stitch,flow/common/stitch.tcl,$(BUILD)/$(1)/3_3_resize.odb,$($(1)_SHAPES))
$(call stage_rules,$(1),4_1_cts,flow/common/cts.tcl,$(BUILD)/$(1)/3_4_stitch.odb,$($(1)_VIEWS))
$(call stage_rules,$(1),4_2_estimate,flow/common/estimate.tcl,$(BUILD)/$(1)/4_1_cts.odb,$($(1)_VIEWS))
$(call stage_rules,$(1),4_3_repair,flow/common/repair.tcl,$(BUILD)/$(1)/4_2_estimate.odb,$($(1)_VIEWS))
$(call stage_rules,$(1),5_1_grt,flow/common/grt.tcl,$(BUILD)/$(1)/4_3_repair.odb,$($(1)_VIEWS))
$(call stage_rules,$(1),5_2_route,flow/common/route.tcl,$(BUILD)/$(1)/5_1_grt.odb,$($(1)_VIEWS))
$(call stage_rules,$(1),5_3_eco,flow/common/eco.tcl,$(BUILD)/$(1)/5_2_route.odb,$($(1)_VIEWS))
$(call stage_rules,$(1),5_4_finish,flow/common/finish.tcl,$(BUILD)/$(1)/5_3_eco.odb,$($(1)_VIEWS))
$(call stage_rules,$(1),5_5_close,flow/common/close.tcl,$(BUILD)/$(1)/5_4_finish.odb,$($(1)_VIEWS))
$(call stage_rules,$(1),5_6_mend,flow/common/mend.tcl,$(BUILD)/$(1)/$($(1)_MEND_INPUT).odb,$($(1)_VIEWS))
$(call final_rules,$(1))
$(call check_rules,$(1))
$(call picture_rules,$(1))

.PHONY: $(1)-targets
$(1)-targets: $(BUILD)/$(1)/3_3_resize.odb flow/common/targets.tcl flow/$(1)/targets.tcl
	LEVEL=$(1) FLOW_DIR=flow INPUT=$$< ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) \
	  $(OPENROAD) flow/common/targets.tcl 2>&1 | tee $(BUILD)/$(1)/targets.log | grep -v '^\(OpenROAD\|Features\|This program\|Components\)'

.PHONY: $(1)-floorplan $(1)-scan $(1)-pdn $(1)-pins $(1)-place $(1)-resize $(1)
.PHONY: $(1)-stitch $(1)-cts $(1)-estimate $(1)-repair $(1)-grt $(1)-route $(1)-eco $(1)-finish $(1)-close $(1)-mend $(1)-final
$(1)-stitch: $(BUILD)/$(1)/3_4_stitch.odb
$(1)-cts: $(BUILD)/$(1)/4_1_cts.odb
$(1)-estimate: $(BUILD)/$(1)/4_2_estimate.odb
$(1)-repair: $(BUILD)/$(1)/4_3_repair.odb
$(1)-grt: $(BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-eco: $(BUILD)/$(1)/5_3_eco.odb
$(1)-finish: $(BUILD)/$(1)/5_4_finish.odb
$(1)-close: $(BUILD)/$(1)/5_5_close.odb
$(1)-mend: $(BUILD)/$(1)/5_6_mend.odb
$(1)-final: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
$(1)-floorplan: $(BUILD)/$(1)/2_1_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/2_2_scan.odb
$(1)-pdn: $(BUILD)/$(1)/2_3_pdn.odb
$(1)-pins: $(BUILD)/$(1)/3_1_pins.odb
$(1)-place: $(BUILD)/$(1)/3_2_place.odb
$(1)-resize: $(BUILD)/$(1)/3_3_resize.odb
$(1): $(1)-check $(1)-picture
endef

$(eval $(call level_rules,mfd_slice))
$(eval $(call level_rules,mfd_top))

# Scripts that write the slice's LEF for both of its views
BLOCK_LEF := flow/common/block_lef.tcl flow/common/pin_holes.py

# Slice shape view for the top's early stages
# The outline, pins and blocked layers are fixed once the slice's pins are
# placed, so the top's floorplan and placement need not wait for the routed
# slice. The abstract below must come out equal to it.
$(BUILD)/mfd_slice/shape.sum: $(BUILD)/mfd_slice/3_1_pins.odb flow/common/shape.tcl $(BLOCK_LEF) $(COMMON) flow/mfd_slice/views.tcl FORCE
	$(stamp)

$(BUILD)/mfd_slice/shape.sum: STAMP_EXTRA = DENSITY=$(mfd_slice_DENSITY) LAYERS=$(mfd_slice_ROUTING_LAYERS)

$(SLICE_SHAPE): $(BUILD)/mfd_slice/shape.sum
	mkdir -p $(@D)
	LEVEL=mfd_slice FLOW_DIR=flow BUILD_DIR=$(BUILD)/mfd_slice THREADS=$(THREADS) SDC=flow/sdc/mfd_slice.flow.sdc \
	  INPUT=$(BUILD)/mfd_slice/3_1_pins.odb OUTPUT=$@ ROUTING_LAYERS=$(mfd_slice_ROUTING_LAYERS) \
	  $(OPENROAD) flow/common/shape.tcl 2>&1 | tee $(BUILD)/mfd_slice/shape.log | grep --line-buffered '^=='

.PHONY: mfd_slice-shape
mfd_slice-shape: $(SLICE_SHAPE)

# Abstract views of a routed level
# Each timing view is written in a session of its own, because with several
# corners loaded the fast view gets the slow clock-to-output.
# $(1) level, $(2) corners
define abstract_views
mkdir -p $(BUILD)/$(1)/abstract
for corner in $(2); do \
  LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC=flow/sdc/$(1).abstract.sdc \
    INPUT=$(BUILD)/$(1)/final.odb OUTPUT=$(BUILD)/$(1)/abstract CORNERS=$$corner ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) \
    $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(BUILD)/$(1)/abstract.$$corner.log | grep --line-buffered '^==' || exit 1; \
done
$(call record_commit,$(BUILD)/$(1)/abstract/$(1))
endef

# Slice abstract for the top
$(BUILD)/mfd_slice/abstract.sum: $(BUILD)/mfd_slice/final.odb flow/common/abstract.tcl flow/common/extract.tcl $(BLOCK_LEF) $(COMMON) flow/mfd_slice/views.tcl flow/sdc/mfd_slice.abstract.sdc FORCE
	$(stamp)

$(BUILD)/mfd_slice/abstract.sum: STAMP_EXTRA = DENSITY=$(mfd_slice_DENSITY) LAYERS=$(mfd_slice_ROUTING_LAYERS)

$(SLICE_VIEWS) &: $(BUILD)/mfd_slice/abstract.sum $(SLICE_SHAPE)
	$(call abstract_views,mfd_slice,slow fast typ)
	cmp $(SLICE_SHAPE) $(BUILD)/mfd_slice/abstract/mfd_slice.lef \
	  || { echo "the slice abstract's LEF differs from the shape view the top was placed with"; exit 1; }

.PHONY: mfd_slice-abstract
mfd_slice-abstract: $(SLICE_VIEWS)

# Early sign-off of each placed level
.PHONY: mfd_slice-early mfd_top-early
mfd_slice-early: $(BUILD)/mfd_slice/3_3_resize.odb
	signoff run signoff/mfd_slice.toml --early $<
mfd_top-early: $(BUILD)/mfd_top/3_3_resize.odb
	signoff run signoff/mfd_top.toml --early $<

# Show that the targets check fails on a broken database
# Each break must fail the check, and by the target it damages.
.PHONY: targets-selftest
targets-selftest: $(BUILD)/mfd_slice/3_3_resize.odb
	for case in orientation:orientation "pin:pin edges"; do \
	  damage=$${case%%:*}; \
	  target=$${case#*:}; \
	  if LEVEL=mfd_slice FLOW_DIR=flow INPUT=$< ROUTING_LAYERS=$(mfd_slice_ROUTING_LAYERS) TARGETS_BREAK=$$damage \
	       $(OPENROAD) flow/common/targets.tcl > $(BUILD)/mfd_slice/targets.$$damage.log 2>&1; then \
	    echo "targets check passed a database with a broken $$damage"; exit 1; \
	  fi; \
	  grep -q "^FAIL mfd_slice *$$target " $(BUILD)/mfd_slice/targets.$$damage.log \
	    || { echo "targets check did not fail $$target for a broken $$damage"; exit 1; }; \
	  echo "targets check fails on a broken $$damage, as it must"; \
	done

# Check that generated files match their generators
.PHONY: cases-check twiddle-check
cases-check:
	rm -rf $(BUILD)/gen/cases
	python3 tests/cases/gen_cases.py --out $(BUILD)/gen/cases
	for folder in $(BUILD)/gen/cases/*/; do \
	  diff -r $$folder tests/cases/$$(basename $$folder) || { echo "tests/cases differs from its generator"; exit 1; }; \
	done
	python3 model/mfd_model.py --check $$(dirname $$(ls tests/cases/*/report.hex))
twiddle-check:
	mkdir -p $(BUILD)/gen
	python3 scripts/gen_twiddle.py $(BUILD)/gen/twiddle_rom.sv
	cmp $(BUILD)/gen/twiddle_rom.sv rtl/gen/twiddle_rom.sv

# Parse the documents
.PHONY: doc-check
doc-check:
	for file in doc/*.rst tests/cases/README.rst README.rst runs/*.rst; do \
	  python3 -m docutils --halt=warning $$file > /dev/null || exit 1; \
	  echo "$$file parses"; \
	done

# Full sign-off of every release
# It builds every level from the committed files, so it runs for hours and
# stays outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# Gate for each landing: the slice through global placement and its check
.PHONY: flow-check
flow-check: mfd_slice-check

.PHONY: all
all: mfd_slice mfd_top

# Checks and simulations of the built levels
include $(sort $(wildcard mk/*.mk))

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/mfd_slice $(BUILD)/mfd_top
