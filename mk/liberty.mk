# Liberty views with each level's own variation

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast typ

# Corner names of the cells, the SRAMs and the parasitics
VIEW_CELLS_slow := slow_1p08V_125C
VIEW_CELLS_fast := fast_1p32V_m40C
VIEW_CELLS_typ := typ_1p20V_25C
VIEW_SRAMS_slow := slow_1p08V_125C
VIEW_SRAMS_fast := fast_1p32V_m55C
VIEW_SRAMS_typ := typ_1p20V_25C

# Netlists and parasitics that each level's views are written from
# They are the sign-off run's, which the hand-off carries. The top's views
# are written on the flat netlist, so the slices count with their own
# derates exactly once.
VIEW_SLICE_SIGNOFF := $(BUILD)/signoff/mfd_slice
VIEW_TOP_SIGNOFF := $(BUILD)/signoff/$(HANDOFF_TOP_SIGNOFF)
mfd_slice_VIEW_NETLISTS := $(VIEW_SLICE_SIGNOFF)/layout/final.v
mfd_top_VIEW_NETLISTS := $(VIEW_SLICE_SIGNOFF)/layout/final.v $(VIEW_TOP_SIGNOFF)/layout/final.v
mfd_slice_VIEW_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
mfd_top_VIEW_SRAMS := $(mfd_slice_VIEW_SRAMS) RM_IHPSG13_1P_512x64_c2_bm_bist
mfd_slice_VIEW_SPEF_FILES = $(VIEW_SLICE_SIGNOFF)/parasitics/$(VIEW_CELLS_$(1)).spef
mfd_top_VIEW_SPEF_FILES = $(VIEW_TOP_SIGNOFF)/parasitics/$(VIEW_CELLS_$(1)).spef $(VIEW_SLICE_SIGNOFF)/parasitics/$(VIEW_CELLS_$(1)).spef
mfd_slice_VIEW_SPEFS = $(VIEW_SLICE_SIGNOFF)/parasitics/$(VIEW_CELLS_$(1)).spef
mfd_top_VIEW_SPEFS = $(VIEW_TOP_SIGNOFF)/parasitics/$(VIEW_CELLS_$(1)).spef \
  $(foreach instance,u_slice0 u_slice1 u_slice2 u_slice3,{$(VIEW_SLICE_SIGNOFF)/parasitics/$(VIEW_CELLS_$(1)).spef $(instance)})

# Arcs that the top's constraints time without the level's clock latency
# flow/sdc/mfd_top.crossings.tcl bounds the resets from their ports, and every
# path between clk and hclk, by set_max_delay -ignore_clock_latency. The scan
# ports are timed against clk, so the two chains that start or end on hclk
# flops cross there. In shift the top's rst_n reaches the slice's rst_n
# through the reset synchronizer's bypass, so the slice's shift copy of it
# (state 1 of the test controls) is bounded the same way.
mfd_slice_VIEW_IGNORE_LATENCY := rst_n:*:1
mfd_top_VIEW_IGNORE_LATENCY := rst_n:* hresetn:* scan_in[50]:hclk scan_in[54]:hclk scan_out[50]:hclk

# One view of a level at a corner
# The arcs are measured once and the view is written from them, so a change
# to the writer alone does not time the level again.
# $(1) level, $(2) corner
define view_rules
$(VIEWS)/$(1)_$(2).sum: scripts/view_arcs.tcl flow/sdc/margins.tcl flow/sdc/$(1).abstract.sdc $($(1)_VIEW_NETLISTS) \
    $(call $(1)_VIEW_SPEF_FILES,$(2)) FORCE
	$$(stamp)

$(VIEWS)/$(1)_$(2).sum: STAMP_EXTRA = IGNORE_LATENCY=$($(1)_VIEW_IGNORE_LATENCY)

$(VIEWS)/$(1)_$(2)/arcs.tsv: $(VIEWS)/$(1)_$(2).sum
	@echo "== $(1): $(2) arcs"
	rm -rf $(VIEWS)/$(1)_$(2)
	VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_WORK=$(VIEWS)/$(1)_$(2) \
	  VIEW_LIBERTY="$(STDCELL_LIBERTY)/sg13g2_stdcell_$(VIEW_CELLS_$(2)).lib $(foreach sram,$($(1)_VIEW_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_$(VIEW_SRAMS_$(2)).lib)" \
	  VIEW_NETLISTS="$($(1)_VIEW_NETLISTS)" VIEW_SPEFS="$(call $(1)_VIEW_SPEFS,$(2))" \
	  VIEW_CLOCK_SDC=flow/sdc/$(1).abstract.sdc VIEW_MARGINS=flow/sdc/margins.tcl \
	  VIEW_IGNORE_LATENCY="$(or $($(1)_VIEW_IGNORE_LATENCY),none)" \
	  sta -no_init -no_splash -threads 1 -exit scripts/view_arcs.tcl > $(VIEWS)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS)/$(1)_$(2).log; exit 1; }
	grep '^==' $(VIEWS)/$(1)_$(2).log
	test -s $$@

$(VIEWS)/$(1)_$(2).lib.sum: $(VIEWS)/$(1)_$(2)/arcs.tsv scripts/write_view.py flow/sdc/margins.tcl FORCE
	$$(stamp)

$(VIEWS)/$(1)_$(2).lib.sum: STAMP_EXTRA = view

$(VIEWS)/$(1)_$(2).lib: $(VIEWS)/$(1)_$(2).lib.sum
	python3 scripts/write_view.py --work $(VIEWS)/$(1)_$(2) --level $(1) --corner $(2) \
	  --margins flow/sdc/margins.tcl --output $$@
	$$(call record_commit,$$@)
endef

$(foreach level,mfd_slice mfd_top,$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))

mfd_slice_OCV_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mfd_slice_$(corner).lib)
mfd_top_OCV_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mfd_top_$(corner).lib)

.PHONY: views mfd_slice-views mfd_top-views
mfd_slice-views: $(mfd_slice_OCV_VIEWS)
mfd_top-views: $(mfd_top_OCV_VIEWS)
views: mfd_slice-views mfd_top-views

# Show that the view writer builds the arcs it measured, and fails on bad input
# The test block's view must time as its measurements say, in both test
# modes, and its nominal model must not. A measured nominal arc that differs from write_timing_model's, and
# margins whose cell and net derates differ, must each stop the writer.
VIEW_WRITER_CASE := tests/cases/view_writer
VIEW_WRITER_SELFTEST := $(VIEWS)/selftest

.PHONY: view-writer-selftest
view-writer-selftest: scripts/write_view.py $(wildcard $(VIEW_WRITER_CASE)/*)
	rm -rf $(VIEW_WRITER_SELFTEST)
	mkdir -p $(VIEW_WRITER_SELFTEST)
	python3 scripts/write_view.py --work $(VIEW_WRITER_CASE) --level blk --corner slow \
	  --margins flow/sdc/margins.tcl --output $(VIEW_WRITER_SELFTEST)/blk_slow.lib
	VIEW=$(VIEW_WRITER_SELFTEST)/blk_slow.lib sta -no_init -no_splash -exit $(VIEW_WRITER_CASE)/check.tcl
	if VIEW=$(VIEW_WRITER_CASE)/nominal_test_mode_0.lib sta -no_init -no_splash -exit $(VIEW_WRITER_CASE)/check.tcl \
	     > $(VIEW_WRITER_SELFTEST)/nominal.log 2>&1; then \
	  echo "the view check passed the nominal model"; exit 1; \
	fi
	grep '^FAIL setup of d rising, test_mode 0' $(VIEW_WRITER_SELFTEST)/nominal.log
	cp -r $(VIEW_WRITER_CASE) $(VIEW_WRITER_SELFTEST)/shifted
	sed -i '0,/^nominal_check\t0\td\tsetup\tclk\trise\t0.0\t0.0\t-0.20000$$/s//nominal_check\t0\td\tsetup\tclk\trise\t0.0\t0.0\t-0.21000/' \
	  $(VIEW_WRITER_SELFTEST)/shifted/arcs.tsv
	! cmp -s $(VIEW_WRITER_CASE)/arcs.tsv $(VIEW_WRITER_SELFTEST)/shifted/arcs.tsv
	if python3 scripts/write_view.py --work $(VIEW_WRITER_SELFTEST)/shifted --level blk --corner slow \
	     --margins flow/sdc/margins.tcl --output $(VIEW_WRITER_SELFTEST)/shifted.lib > $(VIEW_WRITER_SELFTEST)/shifted.log 2>&1; then \
	  echo "the view writer took a nominal arc 10 ps away from the model"; exit 1; \
	fi
	grep 'FAIL nominal arc differs from write_timing_model: test_mode 0 d setup rise' $(VIEW_WRITER_SELFTEST)/shifted.log
	sed 's/-late 1.05 -net_delay/-late 1.10 -net_delay/' flow/sdc/margins.tcl > $(VIEW_WRITER_SELFTEST)/margins.tcl
	! cmp -s flow/sdc/margins.tcl $(VIEW_WRITER_SELFTEST)/margins.tcl
	if python3 scripts/write_view.py --work $(VIEW_WRITER_CASE) --level blk --corner slow \
	     --margins $(VIEW_WRITER_SELFTEST)/margins.tcl --output $(VIEW_WRITER_SELFTEST)/margins.lib > $(VIEW_WRITER_SELFTEST)/margins.log 2>&1; then \
	  echo "the view writer took different cell and net derates"; exit 1; \
	fi
	grep 'FAIL .* does not set one late derate on cell and net delays' $(VIEW_WRITER_SELFTEST)/margins.log
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "output" && $$3 == "q" && $$5 == "rise" && $$6 == "early" { $$8 = sprintf("%.5f", $$8 + 0.6) } { print }' \
	  $(VIEW_WRITER_CASE)/arcs.tsv > $(VIEW_WRITER_SELFTEST)/raised.tsv
	! cmp -s $(VIEW_WRITER_CASE)/arcs.tsv $(VIEW_WRITER_SELFTEST)/raised.tsv
	rm -rf $(VIEW_WRITER_SELFTEST)/raised && cp -r $(VIEW_WRITER_CASE) $(VIEW_WRITER_SELFTEST)/raised
	cp $(VIEW_WRITER_SELFTEST)/raised.tsv $(VIEW_WRITER_SELFTEST)/raised/arcs.tsv
	python3 scripts/write_view.py --work $(VIEW_WRITER_SELFTEST)/raised --level blk --corner slow \
	  --margins flow/sdc/margins.tcl --output $(VIEW_WRITER_SELFTEST)/raised.lib > $(VIEW_WRITER_SELFTEST)/raised.log 2>&1
	grep 'early copy lowered to the late one: q rise from clk, test_mode 0: up to 0.300 ns' $(VIEW_WRITER_SELFTEST)/raised.log
	VIEW=$(VIEW_WRITER_SELFTEST)/raised.lib EARLY_RISE=2.2 sta -no_init -no_splash -exit $(VIEW_WRITER_CASE)/check.tcl
	echo "the view writer builds the measured arcs, keeps each early copy at or below its late copy, and fails on a shifted nominal arc and on mixed derates, as it must"
