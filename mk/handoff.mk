# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typ

# Top abstract
# Each timing view is written in a session of its own, as for the slice.
$(BUILD)/mfd_top/abstract/mfd_top.lef: $(BUILD)/mfd_top/final.odb flow/common/abstract.tcl flow/sdc/mfd_top.abstract.sdc
	mkdir -p $(@D)
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=mfd_top FLOW_DIR=flow BUILD_DIR=$(BUILD)/mfd_top THREADS=$(THREADS) SDC=flow/sdc/mfd_top.abstract.sdc \
	    INPUT=$< OUTPUT=$(@D) CORNERS=$$corner ROUTING_LAYERS=$(mfd_top_ROUTING_LAYERS) \
	    $(OPENROAD) flow/common/abstract.tcl > $(BUILD)/mfd_top/abstract.$$corner.log 2>&1 || exit 1; \
	done

# Collect the views of one level
# The netlist leaves out fill cells, and the parasitics are the sign-off run's.
# $(1) level
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/abstract/$(1).lef
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_*.lib $(HANDOFF)/$(1)/
	INPUT=$(BUILD)/$(1)/final.odb OUTPUT=$(HANDOFF)/$(1)/$(1).v openroad -no_init -exit scripts/write_netlist.tcl
	test -n "$$$$(ls $(BUILD)/signoff/$(1)/parasitics/*.spef)" || { echo "no sign-off parasitics for $(1): run signoff first"; exit 1; }
	cp $(BUILD)/signoff/$(1)/parasitics/*.spef $(HANDOFF)/$(1)/
	cp flow/sdc/margins.tcl $(wildcard flow/sdc/$(1).*) $(HANDOFF)/$(1)/
	ls -l $(HANDOFF)/$(1)
endef

$(eval $(call handoff_rules,mfd_slice))
$(eval $(call handoff_rules,mfd_top))

.PHONY: handoff
handoff: handoff-mfd_slice handoff-mfd_top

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
