# ---------------------------------------------------------------------------
# flow.mk : both levels from synthesis to global placement
# ---------------------------------------------------------------------------
SLICE_DIR     ?= $(BUILD)/cpl_slice
TOP_DIR       ?= $(BUILD)/suricate_cpl
HASH_DIR      ?= $(BUILD)/hash
SLICE_VIEWS   ?= $(SLICE_DIR)/views
SLICE_EARLY_VIEWS ?= $(SLICE_DIR)/views_placed
SLICE_ORFS    := $(abspath $(SLICE_DIR))/orfs
TOP_ORFS      := $(abspath $(TOP_DIR))/orfs
SLICE_RESULTS := $(SLICE_ORFS)/results/asap7/cpl_slice/base
TOP_RESULTS   := $(TOP_ORFS)/results/asap7/suricate_cpl/base
SLICE_CORNERS := SS TT FF
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3

# The detailed router's result depends on its thread count, so every slice
# stage runs on a fixed count. Amendment A of revision 2 is built at 7.
SLICE_THREADS ?= 7
$(SLICE_DIR)/%: override THREADS = $(SLICE_THREADS)

# The top's stages run on the count that top routes 17 and 19 used.
TOP_THREADS ?= 14
$(TOP_DIR)/%: override THREADS = $(TOP_THREADS)

# The placement's trial global route beside the keep-out moves by a factor
# of four between nearby settings, so its count is pinned to the one that
# top placement 41 ran on.
TOP_PLACE_THREADS ?= 5
$(TOP_DIR)/placed.odb: override THREADS = $(TOP_PLACE_THREADS)

SLICE_RTL := $(addprefix rtl/, cpl_slice.sv cpl_sram_128x64.sv cpl_clock_gate.sv)
TOP_RTL   := $(filter-out rtl/cpl_slice.sv rtl/cpl_sram_128x64.sv,$(wildcard rtl/*.sv))
SLICE_SDC := flow/cpl_slice.func.sdc
TOP_SDC   := flow/suricate_cpl.func.sdc
CHECKS    := flow/tcl/stage_checks.tcl

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage depends on the stamps of its inputs, never on the files, so that
# it is rebuilt when an input's content changes and not when only its date
# does (a fresh checkout, or a build folder restored from elsewhere). The
# stamp is rewritten only when the checksum differs.
sha = $(patsubst %,$(HASH_DIR)/%.sha,$(1))

$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: FORCE
FORCE:

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS from the environment, so the list
# goes on make's command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one rule, so
# under a parallel make both run synthesis at once into the same files.
# Its make runs serially.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

ORFS_SLICE = $(ORFS) DESIGN_CONFIG=$(abspath flow/cpl_slice/config.mk) WORK_HOME=$(SLICE_ORFS)
ORFS_TOP   = $(ORFS) DESIGN_CONFIG=$(abspath flow/suricate_cpl/config.mk) WORK_HOME=$(TOP_ORFS) \
               SLICE_VIEWS=$(abspath $(SLICE_EARLY_VIEWS))

STAGE = env PROJECT_ROOT=$(CURDIR) SLICE_DIR=$(abspath $(SLICE_DIR)) TOP_DIR=$(abspath $(TOP_DIR)) \
          QT_QPA_PLATFORM=offscreen

# stage SCRIPT INPUT OUTPUT SDC [VIEWS]: one OpenROAD session, logged beside
# its output. VIEWS is the slice's view folder, the routed slice's unless given.
stage = $(STAGE) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) STAGE_SDC=$(4) SLICE_VIEWS=$(abspath $(or $(5),$(SLICE_VIEWS))) \
          $(OPENROAD) -exit -no_init -threads $(THREADS) $(1) 2>&1 | tee $(basename $(3)).log

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-views slice-early-views
.PHONY: top-synth top-floorplan top-pdn top-scan top-place

# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------
slice-synth:     $(SLICE_DIR)/synth.odb
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-pdn:       $(SLICE_DIR)/pdn.odb
slice-scan:      $(SLICE_DIR)/scan.odb
slice-place:     $(SLICE_DIR)/placed.odb
slice-views:     $(SLICE_VIEWS)/cpl_slice.lef $(SLICE_CORNERS:%=$(SLICE_VIEWS)/cpl_slice_%.lib)
slice-early-views: $(SLICE_EARLY_VIEWS)/cpl_slice.lef $(SLICE_CORNERS:%=$(SLICE_EARLY_VIEWS)/cpl_slice_%.lib)

# Synthesis
# ORFS judges its own work by date, so it starts clean whenever a stamp
# has changed.
$(SLICE_DIR)/synth.odb: $(call sha,$(SLICE_RTL) flow/cpl_slice/config.mk $(SLICE_SDC))
	mkdir -p $(SLICE_DIR)
	$(ORFS_SLICE) clean_synth
	$(ORFS_SLICE) synth 2>&1 | tee $(SLICE_DIR)/synth.log
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_DIR)/synth.v
	cp $(SLICE_RESULTS)/1_synth.odb $@

# Floorplan, grid, scan and placement
$(SLICE_DIR)/floorplan.odb: $(call sha,flow/tcl/slice_floorplan.tcl flow/tcl/slice_pins.tcl $(CHECKS) $(SLICE_DIR)/synth.odb)
	$(call stage,flow/tcl/slice_floorplan.tcl,$(SLICE_DIR)/synth.odb,$@,)

$(SLICE_DIR)/pdn.odb: $(call sha,flow/tcl/slice_pdn.tcl $(CHECKS) $(SLICE_DIR)/floorplan.odb)
	$(call stage,flow/tcl/slice_pdn.tcl,$(SLICE_DIR)/floorplan.odb,$@,)

$(SLICE_DIR)/scan.odb: $(call sha,flow/tcl/scan_swap.tcl $(CHECKS) $(SLICE_DIR)/pdn.odb)
	$(call stage,flow/tcl/scan_swap.tcl,$(SLICE_DIR)/pdn.odb,$@,)

$(SLICE_DIR)/placed.odb: $(call sha,flow/tcl/global_place.tcl flow/tcl/slice_pins.tcl flow/tcl/scan_stitch.tcl $(CHECKS) \
                           $(SLICE_DIR)/scan.odb $(SLICE_SDC))
	$(call stage,flow/tcl/global_place.tcl,$(SLICE_DIR)/scan.odb,$@,$(SLICE_SDC))

# Abstract views
# Two sets: early views from the placed slice, on which the top is
# synthesized and placed, and views from the routed slice with its tree and
# extracted parasitics, on which the top's tree is balanced and its timing
# repaired and signed off. The abstract blocks M1 to M5 whole, so both sets
# have the same LEF. write_timing_model counts the clock port's driving cell
# into every arc, so the views are written from a copy of the SDC without it.
# Each corner is written in a session of its own, or every view gets the
# slow clock-to-output.
#
# slice_views FOLDER DATABASE EXTRA_INPUTS
define slice_views
$(1)/cpl_slice.sdc: $$(call sha,$$(SLICE_SDC))
	mkdir -p $(1)
	sed '/^set_driving_cell/d' $$(SLICE_SDC) > $$@

$(1)/cpl_slice.lef: $$(call sha,flow/tcl/slice_views.tcl $(2) $(3))
	mkdir -p $(1)
	env VIEW=lef $$(call stage,flow/tcl/slice_views.tcl,$(2),$$@,)

$(SLICE_CORNERS:%=$(1)/cpl_slice_%.lib): $(1)/cpl_slice_%.lib: $$(call sha,flow/tcl/slice_views.tcl $$(CHECKS) \
                                                                 $(2) $(3) $(1)/cpl_slice.sdc)
	env VIEW=$$* $$(call stage,flow/tcl/slice_views.tcl,$(2),$$@,$(1)/cpl_slice.sdc)
endef

$(SLICE_DIR)/final.spef $(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb

$(eval $(call slice_views,$(SLICE_VIEWS),$(SLICE_DIR)/final.odb,$(SLICE_DIR)/final.spef))
$(eval $(call slice_views,$(SLICE_EARLY_VIEWS),$(SLICE_DIR)/placed.odb,))

# ---------------------------------------------------------------------------
# Slice clock tree, routing and layout
# ---------------------------------------------------------------------------
.PHONY: slice-cts slice-route slice-final

slice-cts:   $(SLICE_DIR)/cts.odb
slice-route: $(SLICE_DIR)/routed.odb
slice-final: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds

$(SLICE_DIR)/cts.odb: $(call sha,flow/tcl/slice_cts.tcl flow/tcl/scan_reorder.tcl flow/tcl/clock_transition.tcl $(CHECKS) \
                        $(SLICE_DIR)/placed.odb $(SLICE_SDC))
	$(call stage,flow/tcl/slice_cts.tcl,$(SLICE_DIR)/placed.odb,$@,$(SLICE_SDC))

SLICE_ROUTE_ITERATIONS ?= 24

$(SLICE_DIR)/routed.odb: $(call sha,flow/tcl/slice_route.tcl flow/tcl/corners.tcl flow/tcl/clock_transition.tcl $(CHECKS) \
                           $(SLICE_DIR)/cts.odb $(SLICE_SDC))
	env SLICE_ROUTE_ITERATIONS=$(SLICE_ROUTE_ITERATIONS) $(call stage,flow/tcl/slice_route.tcl,$(SLICE_DIR)/cts.odb,$@,$(SLICE_SDC))

# The final stage also writes final.def, final.v and final.spef
$(SLICE_DIR)/final.odb: $(call sha,flow/tcl/slice_final.tcl $(CHECKS) $(SLICE_DIR)/routed.odb $(SLICE_SDC))
	$(call stage,flow/tcl/slice_final.tcl,$(SLICE_DIR)/routed.odb,$@,$(SLICE_SDC))

# GDS
# The layer file must name every LEF, the cells' included: without a cell's
# LEF the DEF reader cannot offset a flipped cell by its height, and every
# FS row lands 0.27 um low. Without the technology LEF the vias are lost,
# with only a warning. The register file has no layout in the kit and stays
# an empty cell.
ASAP7_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds SL_220121a.gds)
ASAP7_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
               asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

# layer_file FOLDER EXTRA_LEFS: the platform's layer file with the LEFs
layer_file = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
               --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(1)/klayout.lyt \
               --lef-files $(ASAP7_LEF) $(2) --reference-dir $(1)

$(SLICE_DIR)/final.gds: $(call sha,$(SLICE_DIR)/final.odb)
	$(call layer_file,$(abspath $(SLICE_DIR)),)
	cd $(SLICE_DIR) && env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
	  -rd design_name=cpl_slice \
	  -rd in_def=final.def \
	  -rd in_files="$(ASAP7_GDS)" \
	  -rd seal_file= \
	  -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee final_gds.log

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
TOP_VIEWS := $(SLICE_EARLY_VIEWS)/cpl_slice.lef $(SLICE_EARLY_VIEWS)/cpl_slice_SS.lib

top-synth:     $(TOP_DIR)/synth.odb
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-scan:      $(TOP_DIR)/scan.odb
top-place:     $(TOP_DIR)/placed.odb

# Synthesis against the placed slice's abstract and slow timing view
$(TOP_DIR)/synth.odb: $(call sha,$(TOP_RTL) flow/suricate_cpl/config.mk $(TOP_SDC) $(TOP_VIEWS))
	mkdir -p $(TOP_DIR)
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) synth 2>&1 | tee $(TOP_DIR)/synth.log
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@

# Floorplan, grid, scan and placement
$(TOP_DIR)/floorplan.odb: $(call sha,flow/tcl/top_floorplan.tcl $(CHECKS) $(TOP_DIR)/synth.odb)
	$(call stage,flow/tcl/top_floorplan.tcl,$(TOP_DIR)/synth.odb,$@,)

$(TOP_DIR)/pdn.odb: $(call sha,flow/tcl/top_pdn.tcl $(CHECKS) $(TOP_DIR)/floorplan.odb)
	$(call stage,flow/tcl/top_pdn.tcl,$(TOP_DIR)/floorplan.odb,$@,)

$(TOP_DIR)/scan.odb: $(call sha,flow/tcl/scan_swap.tcl $(CHECKS) $(TOP_DIR)/pdn.odb)
	$(call stage,flow/tcl/scan_swap.tcl,$(TOP_DIR)/pdn.odb,$@,)

$(TOP_DIR)/placed.odb: $(call sha,flow/tcl/top_place.tcl flow/tcl/band_order.tcl flow/tcl/scan_stitch.tcl flow/tcl/repeater_rows.tcl $(CHECKS) \
                         $(TOP_DIR)/scan.odb $(TOP_SDC) $(TOP_VIEWS))
	$(call stage,flow/tcl/top_place.tcl,$(TOP_DIR)/scan.odb,$@,$(TOP_SDC),$(SLICE_EARLY_VIEWS))

# ---------------------------------------------------------------------------
# Top clock trees, routing and layout
# ---------------------------------------------------------------------------
.PHONY: top-cts top-groute top-route top-eco top-final

# Global-route reserve on M2 to M6, and the detailed router's iteration cap.
# The 72.36 um band routes globally with a 0.05 reserve in three extra
# rounds. The 64.8 um band overflowed at 0.15 and at 0.05 needed 22. The
# router's rounds take 3 to 27 minutes at 14 threads. It stops after 12
# rounds and its database is carried on, so that a whole sign-off build
# ends within a working day.
TOP_LAYER_ADJUSTMENT ?= 0.05
TOP_ROUTE_ITERATIONS ?= 12
TOP_STAGE_VIEWS := $(SLICE_CORNERS:%=$(SLICE_VIEWS)/cpl_slice_%.lib)

top-cts:   $(TOP_DIR)/cts.odb
top-groute: $(TOP_DIR)/groute.odb
top-route: $(TOP_DIR)/routed.odb
top-eco:   $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

$(TOP_DIR)/cts.odb: $(call sha,flow/tcl/top_cts.tcl flow/tcl/scan_reorder.tcl flow/tcl/repeater_rows.tcl flow/tcl/corners.tcl \
                      flow/tcl/clock_transition.tcl $(CHECKS) \
                      $(TOP_DIR)/placed.odb \
                      $(TOP_SDC) $(TOP_STAGE_VIEWS))
	$(call stage,flow/tcl/top_cts.tcl,$(TOP_DIR)/placed.odb,$@,$(TOP_SDC))

$(TOP_DIR)/groute.odb: $(call sha,flow/tcl/top_route.tcl flow/tcl/repeater_rows.tcl flow/tcl/corners.tcl \
                         flow/tcl/clock_transition.tcl $(CHECKS) $(TOP_DIR)/cts.odb \
                         $(TOP_SDC))
	env TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) \
	  $(call stage,flow/tcl/top_route.tcl,$(TOP_DIR)/cts.odb,$@,$(TOP_SDC))

$(TOP_DIR)/routed.odb: $(call sha,flow/tcl/top_droute.tcl flow/tcl/corners.tcl $(CHECKS) $(TOP_DIR)/groute.odb $(TOP_SDC))
	env TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	  $(call stage,flow/tcl/top_droute.tcl,$(TOP_DIR)/groute.odb,$@,$(TOP_SDC))

# Threshold-voltage swaps on extracted wires
# The routed top is extracted in a session of its own, and its setup is
# repaired by threshold-voltage swaps, which keep every wire.
$(TOP_DIR)/routed_rc.spef: $(call sha,flow/tcl/top_extract.tcl $(TOP_DIR)/routed.odb)
	$(call stage,flow/tcl/top_extract.tcl,$(TOP_DIR)/routed.odb,$@,)

$(TOP_DIR)/eco.odb: $(call sha,flow/tcl/top_eco.tcl flow/tcl/corners.tcl $(CHECKS) $(TOP_DIR)/routed.odb \
                      $(TOP_DIR)/routed_rc.spef $(TOP_SDC))
	env STAGE_SPEF=$(TOP_DIR)/routed_rc.spef \
	  $(call stage,flow/tcl/top_eco.tcl,$(TOP_DIR)/routed.odb,$@,$(TOP_SDC))

$(TOP_DIR)/final.odb: $(call sha,flow/tcl/top_final.tcl flow/tcl/corners.tcl $(CHECKS) $(TOP_DIR)/eco.odb \
                        $(TOP_SDC))
	$(call stage,flow/tcl/top_final.tcl,$(TOP_DIR)/eco.odb,$@,$(TOP_SDC))

$(TOP_DIR)/final.spef $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

# Hand-off views of the top, written like the slice's
.PHONY: top-views
TOP_HANDOFF := $(TOP_DIR)/views

top-views: $(TOP_HANDOFF)/suricate_cpl.lef $(SLICE_CORNERS:%=$(TOP_HANDOFF)/suricate_cpl_%.lib)

$(TOP_HANDOFF)/suricate_cpl.sdc: $(call sha,$(TOP_SDC))
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(TOP_SDC) > $@

$(TOP_HANDOFF)/suricate_cpl.lef: $(call sha,flow/tcl/top_views.tcl $(TOP_DIR)/final.odb)
	mkdir -p $(@D)
	env VIEW=lef $(call stage,flow/tcl/top_views.tcl,$(TOP_DIR)/final.odb,$@,)

$(SLICE_CORNERS:%=$(TOP_HANDOFF)/suricate_cpl_%.lib): $(TOP_HANDOFF)/suricate_cpl_%.lib: \
    $(call sha,flow/tcl/top_views.tcl $(CHECKS) $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef \
      $(SLICE_VIEWS)/cpl_slice_%.lib $(TOP_HANDOFF)/suricate_cpl.sdc)
	env VIEW=$* $(call stage,flow/tcl/top_views.tcl,$(TOP_DIR)/final.odb,$@,$(TOP_HANDOFF)/suricate_cpl.sdc)

# Wire capacitance per layer of the routed top, fitted to its extraction
.PHONY: layer-rc-fit
layer-rc-fit:
	$(OPENROAD) -python -exit -threads 1 scripts/layer_rc_fit.py --odb $(TOP_DIR)/final.odb --spef $(TOP_DIR)/final.spef

# Band utilization map of each top stage that has been built
.PHONY: band-density
band-density:
	for stage in placed cts groute routed; do \
	  if [ -f $(TOP_DIR)/$$stage.odb ]; then \
	    echo "$$stage:"; \
	    env BAND_DB=$(TOP_DIR)/$$stage.odb $(OPENROAD) -exit -no_init flow/tcl/band_density.tcl | grep -A40 "^band utilization per"; \
	  fi; \
	done

# The slice's own GDS stands in for its abstract
$(TOP_DIR)/final.gds: $(call sha,$(TOP_DIR)/final.odb $(SLICE_DIR)/final.gds)
	$(call layer_file,$(abspath $(TOP_DIR)),$(abspath $(SLICE_VIEWS))/cpl_slice.lef)
	cd $(TOP_DIR) && env GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
	  -rd design_name=suricate_cpl \
	  -rd in_def=final.def \
	  -rd in_files="$(ASAP7_GDS) $(abspath $(SLICE_DIR))/final.gds" \
	  -rd seal_file= \
	  -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee final_gds.log
