# Targets on stitched and final databases, and the replica latency

TARGETS_WORK ?= $(BUILD)/targets
TARGETS_FILTER := grep -v '^\(OpenROAD\|Features\|This program\|Components\)'

# Databases of each stage
PLACED_mfd_slice ?= $(BUILD)/mfd_slice/3_3_resize.odb
PLACED_mfd_top ?= $(BUILD)/mfd_top/3_3_resize.odb
STITCHED_mfd_slice ?= $(BUILD)/mfd_slice/3_4_stitch.odb
STITCHED_mfd_top ?= $(BUILD)/mfd_top/3_4_stitch.odb
FINAL_mfd_slice ?= $(BUILD)/mfd_slice/final.odb
FINAL_mfd_top ?= $(BUILD)/mfd_top/final.odb

# Targets of one level at one stage
# $(1) level, $(2) stage, $(3) database, $(4) the slice database for the top
# The top counts the flops of each slice chain from the slice database.
define targets_stage_rules
.PHONY: $(1)-targets-$(2)
$(1)-targets-$(2): $(3) $(4) flow/common/targets.tcl flow/$(1)/targets.tcl
	mkdir -p $(TARGETS_WORK)
	LEVEL=$(1) FLOW_DIR=flow INPUT=$(3) TARGETS_STAGE=$(2) PARTITION_DB=$(4) ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) \
	  $(OPENROAD) flow/common/targets.tcl 2>&1 | tee $(TARGETS_WORK)/$(1).$(2).log | $(TARGETS_FILTER)
endef

$(eval $(call targets_stage_rules,mfd_slice,stitched,$(STITCHED_mfd_slice),))
$(eval $(call targets_stage_rules,mfd_top,stitched,$(STITCHED_mfd_top),$(STITCHED_mfd_slice)))
$(eval $(call targets_stage_rules,mfd_slice,final,$(FINAL_mfd_slice),))
$(eval $(call targets_stage_rules,mfd_top,final,$(FINAL_mfd_top),$(FINAL_mfd_slice)))

# Break a database in each listed way and expect its target to fail
# $(1) level, $(2) database, $(3) slice database for the top, $(4) cases
# A case is stage:damage:target:reason, with _ for each space, and no damage
# where claiming the stage is the fault. The reason must appear among the
# problems. The undamaged database must meet each target first, or the case
# would prove nothing.
define targets_cases
	mkdir -p $(TARGETS_WORK)/selftest
	LEVEL=$(1) FLOW_DIR=flow INPUT=$(2) PARTITION_DB=$(3) ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) \
	  $(OPENROAD) flow/common/targets.tcl > $(TARGETS_WORK)/selftest/$(1).intact.log 2>&1 || true
	for case in $(4); do \
	  IFS=: read -r stage damage target reason <<< "$${case//_/ }"; \
	  log=$(TARGETS_WORK)/selftest/$(1).$$stage.$${damage:-intact}.log; \
	  grep -q "^\(pass\|skip\) $(1) *$$target " $(TARGETS_WORK)/selftest/$(1).intact.log \
	    || { echo "$(1) fails $$target before any damage, see $(TARGETS_WORK)/selftest/$(1).intact.log"; exit 1; }; \
	  if LEVEL=$(1) FLOW_DIR=flow INPUT=$(2) PARTITION_DB=$(3) TARGETS_STAGE=$$stage TARGETS_BREAK=$$damage \
	       ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) $(OPENROAD) flow/common/targets.tcl > $$log 2>&1; then \
	    echo "targets check passed $(1) as $$stage with damage '$$damage'"; exit 1; \
	  fi; \
	  grep -q "^FAIL $(1) *$$target " $$log && grep -q -- "$$reason" $$log \
	    || { echo "targets check did not fail $$target by '$$reason' on $(1) as $$stage with damage '$$damage', see $$log"; exit 1; }; \
	  echo "$(1) as $$stage with damage '$$damage' fails $$target, as it must:"; \
	  grep -m1 -- "$$reason" $$log; \
	done
endef

# Show that the new checks fail on broken databases
# The slice cases run on the placed slice that CI builds. The top's and the
# chains' cases need the placed top and the stitched databases.
.PHONY: targets-selftest-slice targets-selftest-top targets-selftest-stitched targets-selftest-final
targets-selftest-slice: $(PLACED_mfd_slice) flow/common/targets.tcl flow/mfd_slice/targets.tcl
	$(call targets_cases,mfd_slice,$<,,\
	  placed:signal-layer:routing:signal_wire_on_TopMetal1 \
	  placed:supply-layer:routing:supply_swire_on_TopMetal2 \
	  placed:tm2-spacing:TM2_spacing:um_apart_over \
	  placed:scan-enable:scan_chains:scan_enable_from_nothing \
	  final::routing:no_routed_nets_in_a_final_database \
	  stitched::scan_stitch:not_stitched)

targets-selftest-top: $(PLACED_mfd_top) flow/common/targets.tcl flow/mfd_top/targets.tcl
	$(call targets_cases,mfd_top,$<,,\
	  placed:keepout-cell:keep-out:lies_in_the_keep-out \
	  placed:keepout-route:keep-out:Metal2_wire_in_the_keep-out \
	  placed:signal-layer:routing:signal_wire_on_TopMetal2 \
	  placed:tm2-spacing:TM2_spacing:um_apart_over)

targets-selftest-stitched: $(STITCHED_mfd_slice) $(STITCHED_mfd_top) flow/common/targets.tcl
	$(call targets_cases,mfd_slice,$(STITCHED_mfd_slice),,\
	  stitched:chain-break:scan_stitch:stops_after \
	  stitched:chain-long:scan_stitch:above_500)
	$(call targets_cases,mfd_top,$(STITCHED_mfd_top),$(STITCHED_mfd_slice),\
	  stitched:chain-sync:scan_stitch:a_synchronizer \
	  stitched:chain-mix:scan_stitch:without_a_lock-up_latch)

targets-selftest-final: $(FINAL_mfd_slice) $(FINAL_mfd_top) flow/common/targets.tcl
	$(call targets_cases,mfd_slice,$(FINAL_mfd_slice),,\
	  final:signal-layer:routing:signal_wire_on_TopMetal1 \
	  final:tm2-spacing:TM2_spacing:um_apart_over \
	  final:chain-break:scan_stitch:stops_after)
	$(call targets_cases,mfd_top,$(FINAL_mfd_top),$(FINAL_mfd_slice),\
	  final:keepout-route:keep-out:Metal2_wire_in_the_keep-out \
	  final:signal-layer:routing:signal_wire_on_TopMetal2 \
	  final:tm2-spacing:TM2_spacing:um_apart_over \
	  final:chain-sync:scan_stitch:a_synchronizer)

# Replica read latency
# The bench counts clk edges from each read of scale 0 at the replica bank's
# pins to the edge that loads the word into each slice's multiplier input
# register. Icarus skips the concurrent assertions in the RTL.
REPLICA_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REPLICA_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
REPLICA_MODELS := $(addprefix $(REPLICA_SRAM)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
                  $(REPLICA_CELLS)/sg13g2_udp.v $(REPLICA_CELLS)/sg13g2_stdcell.v

# Build and run the bench on one copy of the RTL
# $(1) work folder, $(2) RTL files
define replica_latency_run
mkdir -p $(1) && \
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o $(1)/bench.vvp -s replica_latency_tb \
  tb/replica_latency_tb.sv $(2) $(REPLICA_MODELS) > $(1)/compile.log 2>&1 || { tail $(1)/compile.log; exit 1; }; \
vvp -n $(1)/bench.vvp > $(1)/run.log 2>&1; status=$$?; cat $(1)/run.log; exit $$status
endef

.PHONY: replica-latency replica-latency-selftest
# REPLICA_RTL names another copy of the RTL, such as release 1.1's patched one.
REPLICA_RTL ?= $(RTL)

replica-latency: tb/replica_latency_tb.sv $(REPLICA_RTL)
	@echo "== replica read latency of the RTL"
	$(call replica_latency_run,$(TARGETS_WORK)/replica_latency,$(REPLICA_RTL))
	grep -q '^replica_latency: PASS' $(TARGETS_WORK)/replica_latency/run.log

# Show that the bench fails on one register too many
# The copy of rep_bcast registers the broadcast once more before the slices.
replica-latency-selftest: tb/replica_latency_tb.sv $(RTL)
	mkdir -p $(TARGETS_WORK)/replica_extra
	sed -e 's/^  assign rep_valid = xbar_valid;$$/  always_ff @(posedge clk) rep_valid <= xbar_valid;/' \
	    -e 's/^  assign rep_data = xbar_data;$$/  always_ff @(posedge clk) rep_data <= xbar_data;/' \
	    rtl/rep_bcast.sv > $(TARGETS_WORK)/replica_extra/rep_bcast.sv
	if cmp -s rtl/rep_bcast.sv $(TARGETS_WORK)/replica_extra/rep_bcast.sv; then \
	  echo "the extra register was not added to rep_bcast"; exit 1; \
	fi
	if ( $(call replica_latency_run,$(TARGETS_WORK)/replica_extra,$(filter-out rtl/rep_bcast.sv,$(RTL)) $(TARGETS_WORK)/replica_extra/rep_bcast.sv) ) \
	     > $(TARGETS_WORK)/replica_extra.log 2>&1; then \
	  echo "replica latency bench passed an extra register"; exit 1; \
	fi
	grep -q '^replica_latency: FAIL' $(TARGETS_WORK)/replica_extra.log \
	  || { echo "replica latency bench stopped without its verdict"; tail $(TARGETS_WORK)/replica_extra.log; exit 1; }
	grep '^FIGURE\|^replica_latency: FAIL' $(TARGETS_WORK)/replica_extra.log
	echo "replica latency bench fails on an extra register, as it must"

# Metal1 pins on the grid outside the kit's SRAMs
# The kit's 1P SRAMs carry Metal1 pin shapes off the 5 nm grid. signoff
# takes a kit macro as a black box only where the top places it, so its drc
# counts those inside the slices. This check stands in for that one rule.
OFFGRID_GDS ?= $(BUILD)/mfd_top/final.gds

.PHONY: offgrid-check offgrid-selftest
offgrid-check: $(OFFGRID_GDS)
	$(PYTHON_EXE) scripts/offgrid_check.py $< --top mfd_top

# Show that the check fails on one off-grid pin shape in the top cell
offgrid-selftest: $(OFFGRID_GDS)
	mkdir -p $(TARGETS_WORK)
	if $(PYTHON_EXE) scripts/offgrid_check.py $< --top mfd_top --add-bad-shape > $(TARGETS_WORK)/offgrid_bad.log 2>&1; then \
	  echo "the off-grid check passed a bad shape"; exit 1; \
	fi
	grep -q '^offgrid: FAIL, 1 Metal1' $(TARGETS_WORK)/offgrid_bad.log \
	  || { echo "the off-grid check stopped without its verdict"; tail $(TARGETS_WORK)/offgrid_bad.log; exit 1; }
	echo "the off-grid check fails on one bad shape, as it must"
