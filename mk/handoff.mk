# Hand-off views

HANDOFF := $(BUILD)/handoff

# The released top
# The top and the slice as laid out, with timing views that carry each
# level's own variation (mk/liberty.mk), the top signed off on the slice's.
HANDOFF_TOP ?= $(BUILD)/mfd_top
HANDOFF_TOP_SIGNOFF ?= mfd_top_views

# Top abstract
# Its Liberty views carry no variation of the top and are not handed over;
# the LEF is.
# Each is written in a session of its own, as the slice's are.
TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/abstract/,mfd_top.lef mfd_top_slow.lib mfd_top_fast.lib)

$(TOP_VIEWS) &: $(HANDOFF_TOP)/final.odb flow/common/abstract.tcl $(COMMON) flow/mfd_top/views.tcl flow/sdc/mfd_top.abstract.sdc $(mfd_top_VIEWS)
	mkdir -p $(HANDOFF_TOP)/abstract
	for corner in slow fast; do \
	  LEVEL=mfd_top FLOW_DIR=flow BUILD_DIR=$(HANDOFF_TOP) THREADS=$(THREADS) SDC=flow/sdc/mfd_top.abstract.sdc \
	    INPUT=$(HANDOFF_TOP)/final.odb OUTPUT=$(HANDOFF_TOP)/abstract CORNERS=$$corner ROUTING_LAYERS=$(mfd_top_ROUTING_LAYERS) \
	    $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(HANDOFF_TOP)/abstract.$$corner.log | grep --line-buffered '^==' || exit 1; \
	done
	$(call record_commit,$(HANDOFF_TOP)/abstract/mfd_top)

.PHONY: mfd_top-abstract
mfd_top-abstract: $(TOP_VIEWS)

# Liberty that the load check reads, by level and corner
# The top reads the slice's Liberty from the hand-off, as chip integration will.
STDCELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
mfd_slice_LIBERTY_slow := $(STDCELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
mfd_slice_LIBERTY_fast := $(STDCELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
mfd_top_LIBERTY_slow := $(STDCELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(HANDOFF)/mfd_slice/mfd_slice_slow.lib
mfd_top_LIBERTY_fast := $(STDCELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(HANDOFF)/mfd_slice/mfd_slice_fast.lib

# The handed-over views of a level, as scripts/read_handoff.tcl reads them
# $(1) level, $(2) SDC
define handoff_views
LEVEL=$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=$(2) \
  LIBERTY_slow="$($(1)_LIBERTY_slow)" LIBERTY_fast="$($(1)_LIBERTY_fast)" \
  SPEF_slow="$$(echo $(HANDOFF)/$(1)/slow_*.spef)" SPEF_fast="$$(echo $(HANDOFF)/$(1)/fast_*.spef)"
endef

# Load an SDC on the handed-over views of a level in a fresh timer
# Only the verdict line counts as a pass, since an SDC can end the session early.
# $(1) level, $(2) SDC, $(3) log
define sdc_load_check
$(call handoff_views,$(1),$(2)) LOG=$(3) CORNERS="slow fast" \
  sta -no_init -no_splash -exit scripts/sdc_load_check.tcl > $(3).out 2>&1; \
status=$$?; cat $(3).out; \
[ $$status -eq 0 ] && grep -q '^== $(1): PASS' $(3).out
endef

# Derates that a view without the level's own variation would leave out
# Timed on the handed-over netlist, SPEF and functional SDC
# (scripts/view_margins.tcl). Release 1.0's top took its ECO margins at the
# slice pins from this table; the views handed over now carry the derates,
# so the table stays in the build folder.
# $(1) level, $(2) build folder
define view_margins
$(call handoff_views,$(1),$(HANDOFF)/$(1)/$(1).func.sdc) OUTPUT=$(BUILD)/views/$(1).view_margins.txt \
  sta -no_init -no_splash -exit scripts/view_margins.tcl > $(2)/view_margins.log 2>&1 \
  && grep '^== $(1): wrote' $(2)/view_margins.log \
  || { tail $(2)/view_margins.log; exit 1; }
endef

.PHONY: view-margins
view-margins: handoff
	mkdir -p $(BUILD)/views
	$(call view_margins,mfd_slice,$(BUILD)/mfd_slice)
	$(call view_margins,mfd_top,$(HANDOFF_TOP))

# Collect the views of one level
# The LEF comes from the level's abstract and the Liberty views from
# mk/liberty.mk. The netlist leaves out fill cells. The parasitics are the sign-off run's,
# which must have read this final database. Each mode's SDC is the project's
# own as the timer holds it on the final layout, with the port budgets counted
# from a register pin of the built trees, so chip integration needs no helper
# of the sign-off tool to read it. Every SDC must load cleanly on the
# handed-over views. The list of views gives each its size and the commit that
# built it: for the SPEF files that of the final database they were extracted
# from, and for the netlist and the SDC files that of the hand-off itself.
# $(1) level, $(2) LEF and Liberty views, $(3) build folder, $(4) sign-off configuration
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(3)/final.gds $(3)/final.odb $(2) scripts/write_netlist.tcl scripts/write_sdc.tcl scripts/sdc_load_check.tcl scripts/read_handoff.tcl
	@echo "== $(1): hand-off views"
	test -n "$$$$(ls $(BUILD)/signoff/$(4)/parasitics/*.spef)" && test -f $(BUILD)/signoff/$(4)/report.json \
	  || { echo "no sign-off parasitics for $(1): run signoff first"; exit 1; }
	signed=$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	    $(BUILD)/signoff/$(4)/report.json $(3)/final.odb); \
	  test "$$$$signed" = "$$$$(sha256sum < $(3)/final.odb | cut -d' ' -f1)" \
	  || { echo "the sign-off parasitics of $(1) come from another final database: run signoff again"; exit 1; }
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	$$(call record_commit,$(3)/handoff)
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2) $(HANDOFF)/$(1)/
	INPUT=$(3)/final.odb OUTPUT=$(HANDOFF)/$(1)/$(1).v openroad -no_init -exit scripts/write_netlist.tcl
	cp $(BUILD)/signoff/$(4)/parasitics/*.spef $(HANDOFF)/$(1)/
	for mode in $(MODES); do \
	  LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=$(3) THREADS=$(THREADS) SDC=flow/sdc/$(1).$$$$mode.sdc \
	    INPUT=$(3)/final.odb OUTPUT=$(HANDOFF)/$(1)/$(1).$$$$mode.sdc ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) \
	    PARASITICS=$(BUILD)/signoff/$(4)/parasitics EXTRA_SDC="$($(1)_HANDOFF_SDC)" \
	    $(OPENROAD) scripts/write_sdc.tcl 2>&1 | tee $(3)/handoff_sdc.$$$$mode.log | grep --line-buffered '^==' || exit 1; \
	  $$(call sdc_load_check,$(1),$(HANDOFF)/$(1)/$(1).$$$$mode.sdc,$(3)/sdc_load.$$$$mode.log) || exit 1; \
	done
	for file in $(HANDOFF)/$(1)/*; do \
	  case $$$$file in \
	    *.gds) record=$(3)/final.gds.commit ;; \
	    *.lef) record=$(3)/abstract/$(1).commit ;; \
	    *.lib) record=$(BUILD)/views/$$$$(basename $$$$file).commit ;; \
	    *.spef) record=$(3)/final.odb.commit ;; \
	    *) record=$(3)/handoff.commit ;; \
	  esac; \
	  printf '%-32s %12s  %s\n' $(1)/$$$$(basename $$$$file) $$$$(stat -c %s $$$$file) $$$$(cat $$$$record 2>/dev/null || echo unrecorded); \
	done > $(3)/handoff.manifest
endef

HANDOFF_CORNERS := slow fast typ

# Constraints appended to each mode's hand-off SDC, by level
# The top's are those that its sign-off on the slice views reads after each
# mode's own (signoff/mfd_top_views.toml).
mfd_slice_HANDOFF_SDC :=
mfd_top_HANDOFF_SDC := flow/handoff/mfd_top.views.sdc
$(eval $(call handoff_rules,mfd_slice,$(BUILD)/mfd_slice/abstract/mfd_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/views/mfd_slice_$(corner).lib),$(BUILD)/mfd_slice,mfd_slice))
$(eval $(call handoff_rules,mfd_top,$(HANDOFF_TOP)/abstract/mfd_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/views/mfd_top_$(corner).lib),$(HANDOFF_TOP),$(HANDOFF_TOP_SIGNOFF)))

# The top's load check reads the slice's handed-over Liberty
handoff-mfd_top: handoff-mfd_slice

# List every view with its size and commit
.PHONY: handoff
handoff: handoff-mfd_slice handoff-mfd_top
	{ \
	  printf '%-32s %12s  %s\n' file bytes commit; \
	  cat $(BUILD)/mfd_slice/handoff.manifest $(HANDOFF_TOP)/handoff.manifest; \
	} > $(HANDOFF)/manifest.txt
	cat $(HANDOFF)/manifest.txt

# Show that the load check fails on a renamed port
# The copy of the slice's functional SDC names the port ctl_start ctl_begin.
.PHONY: handoff-selftest
handoff-selftest: handoff-mfd_slice
	sed 's/get_ports {ctl_start}/get_ports {ctl_begin}/' $(HANDOFF)/mfd_slice/mfd_slice.func.sdc > $(BUILD)/mfd_slice/renamed_port.sdc
	! cmp -s $(HANDOFF)/mfd_slice/mfd_slice.func.sdc $(BUILD)/mfd_slice/renamed_port.sdc \
	  || { echo "no ctl_start port in the slice's functional SDC"; exit 1; }
	if ( $(call sdc_load_check,mfd_slice,$(BUILD)/mfd_slice/renamed_port.sdc,$(BUILD)/mfd_slice/renamed_port.log) ) \
	     > /dev/null 2>&1; then \
	  echo "the load check passed an SDC with a renamed port"; exit 1; \
	fi
	grep -q "port 'ctl_begin' not found" $(BUILD)/mfd_slice/renamed_port.log.out \
	  && grep -q '^== mfd_slice: FAIL' $(BUILD)/mfd_slice/renamed_port.log.out \
	  || { echo "the load check stopped without its verdict"; tail $(BUILD)/mfd_slice/renamed_port.log.out; exit 1; }
	grep "ctl_begin\|FAIL" $(BUILD)/mfd_slice/renamed_port.log.out
	echo "the load check fails on a renamed port, as it must"

# The top's supply points for signoff
# signoff/mfd_top.power.toml is committed; power-sources copies the file
# written from the top's grid over it after the grid changes, and
# power-sources-check fails while the two differ. The grid is complete after
# the power stage, so the file does not wait for the routed top.
$(BUILD)/mfd_top/power.toml: $(BUILD)/mfd_top/2_3_pdn.odb flow/mfd_top/power_sources.tcl
	INPUT=$< OUTPUT=$@ openroad -no_init -exit flow/mfd_top/power_sources.tcl

.PHONY: power-sources power-sources-check
power-sources: $(BUILD)/mfd_top/power.toml
	cp $< signoff/mfd_top.power.toml

power-sources-check: $(BUILD)/mfd_top/power.toml
	cmp $< signoff/mfd_top.power.toml \
	  || { echo "signoff/mfd_top.power.toml is stale: run make power-sources"; exit 1; }
