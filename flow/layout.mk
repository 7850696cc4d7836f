# =============================================================================
# layout.mk  Layout stages of the tile and the block
# =============================================================================

TILE_SDC := constraints/$(TILE).func.sdc
TOP_SDC  := constraints/$(TOP).func.sdc

LAYOUT_COMMON := flow/common.tcl tools/layout_hooks.tcl flow/extract.tcl

# Routed wires are extracted by OpenROAD, whose figures the sign-off uses
LAYOUT_EXTRACT ?= openroad -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_ENV      = LAYOUT_BUILD=$(BUILD_DIR) THREADS=$(THREADS) EXTRACT_SESSION="$(LAYOUT_EXTRACT)"
IMAGE_DIR     ?= doc/images

# Pictures need a viewer with a display, which the router lacks
LAYOUT_VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# The early check reads the placed levels, the SLVT share the routed ones
EARLY_TILE_INPUT := $(TILE_DIR)/placed.def
EARLY_TOP_INPUT  := $(TOP_DIR)/placed.def
SLVT_TILE_INPUT  := $(TILE_DIR)/final.def
SLVT_TOP_INPUT   := $(TOP_DIR)/final.def

LAYOUT_CI := layout floorplan-check

# The routed stage, whose netlist the equivalence check reads
FINAL_STAGE ?= final

# 0 leaves the tile's hold repair to the post-route stage alone
PRE_ROUTE_HOLD ?= 1

# Kit files for the GDS
KIT_DIR       ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS       := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# -----------------------------------------------------------------------------
# Stage rule
# -----------------------------------------------------------------------------
# $(call layout_stage,LEVEL_DIR,STAGE,TARGET,SCRIPT,INPUTS,SETTINGS)
# Writes the stamp rule and the run rule of one stage. SETTINGS are variables
# passed to the script, and count towards the stamp.
define layout_stage
$(1)/stamps/$(2).sum: $(5) FORCE
	$$(call write_stamp,$(5),$(6))

$(3): $(1)/stamps/$(2).sum
	@mkdir -p $(1)/logs
	@echo "layout $(notdir $(1)) $(2)"
	@start=$$$$(date +%s); \
	  $(LAYOUT_ENV) $(6) $$(PNR) $(4) > $(1)/logs/$(2).log 2>&1 || { tail -30 $(1)/logs/$(2).log; exit 1; }; \
	  echo "run time: $$$$(( $$$$(date +%s) - start )) s" | tee -a $(1)/logs/$(2).log
	@grep -h -E '^(worst slack|scan|supply pins|port registers|column|cells over|nets across|clock |slack |overflow|antenna violations|router violations|cells:|port buffer|nets routed again|tile clock|eco:|eco (cells|scan|clock|hold|end routed)|limit violators|hold cells|outputs given)' $(1)/logs/$(2).log || true
endef

# $(call gds_stage,LEVEL_DIR,LEFS,CELL_GDS)
# Streams the final DEF to GDS with the kit's cell layouts as instances.
define gds_stage
$(1)/stamps/gds.sum: $(1)/final.def flow/stream_gds.py $(2) $(3) FORCE
	$$(call write_stamp,$(1)/final.def flow/stream_gds.py $(2) $(3),)

$(1)/final.gds: $(1)/stamps/gds.sum
	@mkdir -p $(1)/logs
	@echo "layout $(notdir $(1)) gds"
	@start=$$$$(date +%s); \
	  $(LAYOUT_PYTHON) flow/stream_gds.py --def $(1)/final.def --out $$@ --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(2) --cells $(3) > $(1)/logs/gds.log 2>&1 || { tail -30 $(1)/logs/gds.log; exit 1; }; \
	  echo "run time: $$$$(( $$$$(date +%s) - start )) s" | tee -a $(1)/logs/gds.log
	@grep -h '^gds' $(1)/logs/gds.log
endef

# $(call picture_stage,LEVEL_DIR,LEVEL,INPUTS)
define picture_stage
$(1)/stamps/picture.sum: $(3) FORCE
	$$(call write_stamp,$(3),$(IMAGE_DIR))

$(IMAGE_DIR)/$(notdir $(1)).png: $(1)/stamps/picture.sum
	@mkdir -p $(1)/logs
	@$(LAYOUT_ENV) IMAGE_DIR=$(IMAGE_DIR) $(LAYOUT_VIEWER) flow/$(2)/picture.tcl > $(1)/logs/picture.log 2>&1 || { tail -30 $(1)/logs/picture.log; exit 1; }
	@echo "picture $$@"
endef

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
$(eval $(call layout_stage,$(TILE_DIR),floorplan,$(TILE_DIR)/floorplan.odb,flow/tile/floorplan.tcl,\
  $(TILE_DIR)/synth.v $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/floorplan.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TILE_DIR),power,$(TILE_DIR)/power.odb,flow/tile/power.tcl,\
  $(TILE_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/tile/power.tcl,))
$(eval $(call layout_stage,$(TILE_DIR),scan_swap,$(TILE_DIR)/scan_swap.odb,flow/tile/scan_swap.tcl,\
  $(TILE_DIR)/power.odb $(LAYOUT_COMMON) flow/tile/scan_swap.tcl,))
$(eval $(call layout_stage,$(TILE_DIR),global_place,$(TILE_DIR)/global_place.odb,flow/tile/global_place.tcl,\
  $(TILE_DIR)/scan_swap.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/global_place.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TILE_DIR),scan_stitch,$(TILE_DIR)/scan_stitch.odb,flow/tile/scan_stitch.tcl,\
  $(TILE_DIR)/global_place.odb $(LAYOUT_COMMON) flow/tile/scan_stitch.tcl,))
$(eval $(call layout_stage,$(TILE_DIR),placed,$(TILE_DIR)/placed.odb,flow/tile/detail_place.tcl,\
  $(TILE_DIR)/scan_stitch.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/detail_place.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TILE_DIR),timing,$(TILE_DIR)/reports/placed_timing.rpt,flow/tile/timing.tcl,\
  $(TILE_DIR)/placed.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/timing.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TILE_DIR),abstract_slow,$(TILE_DIR)/$(TILE)_slow.lib,flow/tile/abstract.tcl,\
  $(TILE_DIR)/placed.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/abstract.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD) CORNER=slow))
$(eval $(call layout_stage,$(TILE_DIR),abstract_typical,$(TILE_DIR)/$(TILE)_typical.lib,flow/tile/abstract.tcl,\
  $(TILE_DIR)/placed.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/abstract.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD) CORNER=typical))
$(eval $(call layout_stage,$(TILE_DIR),abstract_fast,$(TILE_DIR)/$(TILE)_fast.lib,flow/tile/abstract.tcl,\
  $(TILE_DIR)/placed.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/abstract.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD) CORNER=fast))
$(eval $(call layout_stage,$(TILE_DIR),netlist,$(TILE_DIR)/$(FINAL_STAGE).v,flow/tile/netlist.tcl,\
  $(TILE_DIR)/$(FINAL_STAGE).odb $(LAYOUT_COMMON) flow/tile/netlist.tcl,STAGE=$(FINAL_STAGE)))
$(eval $(call picture_stage,$(TILE_DIR),tile,\
  $(TILE_DIR)/final.def $(LAYOUT_COMMON) flow/tile/picture.tcl scripts/layout_picture.tcl))

$(TILE_DIR)/%.def: $(TILE_DIR)/%.odb ;
$(TILE_DIR)/$(TILE).lef: $(TILE_DIR)/$(TILE)_slow.lib ;

# Clock tree and routing
$(eval $(call layout_stage,$(TILE_DIR),cts,$(TILE_DIR)/cts.odb,flow/tile/cts.tcl,\
  $(TILE_DIR)/placed.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/cts.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD) PRE_ROUTE_HOLD=$(PRE_ROUTE_HOLD)))
$(eval $(call layout_stage,$(TILE_DIR),global_route,$(TILE_DIR)/global_route.odb,flow/tile/global_route.tcl,\
  $(TILE_DIR)/cts.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/global_route.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD) PRE_ROUTE_HOLD=$(PRE_ROUTE_HOLD)))
$(eval $(call layout_stage,$(TILE_DIR),detail_route,$(TILE_DIR)/detail_route.odb,flow/tile/detail_route.tcl,\
  $(TILE_DIR)/global_route.odb $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/detail_route.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TILE_DIR),eco,$(TILE_DIR)/eco.odb,flow/tile/eco.tcl,\
  $(TILE_DIR)/detail_route.odb $(TILE_DIR)/detail_route.spef $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/eco.tcl,SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TILE_DIR),final,$(TILE_DIR)/final.odb,flow/tile/final.tcl,\
  $(TILE_DIR)/eco.odb $(LAYOUT_COMMON) flow/tile/final.tcl,))
$(eval $(call gds_stage,$(TILE_DIR),$(KIT_LEFS),$(KIT_GDS)))

# Timing views of the routed tile, with its clock tree on extracted wires
$(foreach corner,slow typical fast,$(eval $(call layout_stage,$(TILE_DIR),abstract_final_$(corner),$(TILE_DIR)/$(TILE)_final_$(corner).lib,\
  flow/tile/abstract.tcl,$(TILE_DIR)/final.odb $(TILE_DIR)/final.spef $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/abstract.tcl,\
  SDC=$(TILE_SDC) CORE_PERIOD=$(CORE_PERIOD) CORNER=$(corner) STAGE=final)))
$(TILE_DIR)/final.spef: $(TILE_DIR)/final.odb ;
$(TILE_DIR)/detail_route.spef: $(TILE_DIR)/detail_route.odb ;

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------
TOP_VIEWS := $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_slow.lib

$(eval $(call layout_stage,$(TOP_DIR),floorplan,$(TOP_DIR)/floorplan.odb,flow/top/floorplan.tcl,\
  $(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_VIEWS) $(LAYOUT_COMMON) flow/top/floorplan.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),power,$(TOP_DIR)/power.odb,flow/top/power.tcl,\
  $(TOP_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/top/power.tcl,))
$(eval $(call layout_stage,$(TOP_DIR),scan_swap,$(TOP_DIR)/scan_swap.odb,flow/top/scan_swap.tcl,\
  $(TOP_DIR)/power.odb $(LAYOUT_COMMON) flow/top/scan_swap.tcl,))
$(eval $(call layout_stage,$(TOP_DIR),global_place,$(TOP_DIR)/global_place.odb,flow/top/global_place.tcl,\
  $(TOP_DIR)/scan_swap.odb $(TOP_SDC) $(TOP_VIEWS) $(LAYOUT_COMMON) flow/top/global_place.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),scan_stitch,$(TOP_DIR)/scan_stitch.odb,flow/top/scan_stitch.tcl,\
  $(TOP_DIR)/global_place.odb $(LAYOUT_COMMON) flow/top/scan_stitch.tcl,))
$(eval $(call layout_stage,$(TOP_DIR),placed,$(TOP_DIR)/placed.odb,flow/top/detail_place.tcl,\
  $(TOP_DIR)/scan_stitch.odb $(TOP_SDC) $(TOP_VIEWS) $(LAYOUT_COMMON) flow/top/detail_place.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),timing,$(TOP_DIR)/reports/placed_timing.rpt,flow/top/timing.tcl,\
  $(TOP_DIR)/placed.odb $(TOP_SDC) $(TOP_VIEWS) $(LAYOUT_COMMON) flow/top/timing.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),netlist,$(TOP_DIR)/$(FINAL_STAGE).v,flow/top/netlist.tcl,\
  $(TOP_DIR)/$(FINAL_STAGE).odb $(LAYOUT_COMMON) flow/top/netlist.tcl,STAGE=$(FINAL_STAGE)))
$(eval $(call picture_stage,$(TOP_DIR),top,\
  $(TOP_DIR)/final.def $(TILE_DIR)/$(TILE).lef $(LAYOUT_COMMON) flow/top/picture.tcl scripts/layout_picture.tcl))

$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb ;

# Clock tree and routing, on the views of the routed tile
TOP_ROUTE_VIEWS := $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_final_slow.lib $(TILE_DIR)/$(TILE)_final_fast.lib

$(eval $(call layout_stage,$(TOP_DIR),cts,$(TOP_DIR)/cts.odb,flow/top/cts.tcl,\
  $(TOP_DIR)/placed.odb $(TOP_SDC) $(TOP_ROUTE_VIEWS) $(LAYOUT_COMMON) flow/top/cts.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),hold,$(TOP_DIR)/hold.odb,flow/top/hold.tcl,\
  $(TOP_DIR)/cts.odb $(TOP_SDC) $(TOP_ROUTE_VIEWS) $(LAYOUT_COMMON) flow/top/hold.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),global_route,$(TOP_DIR)/global_route.odb,flow/top/global_route.tcl,\
  $(TOP_DIR)/hold.odb $(TOP_SDC) $(TOP_ROUTE_VIEWS) $(LAYOUT_COMMON) flow/top/global_route.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),detail_route,$(TOP_DIR)/detail_route.odb,flow/top/detail_route.tcl,\
  $(TOP_DIR)/global_route.odb $(TOP_SDC) $(TOP_ROUTE_VIEWS) $(LAYOUT_COMMON) flow/top/detail_route.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),eco,$(TOP_DIR)/eco.odb,flow/top/eco.tcl,\
  $(TOP_DIR)/detail_route.odb $(TOP_DIR)/detail_route.spef $(TOP_SDC) $(TOP_ROUTE_VIEWS) $(LAYOUT_COMMON) flow/top/eco.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call layout_stage,$(TOP_DIR),final,$(TOP_DIR)/final.odb,flow/top/final.tcl,\
  $(TOP_DIR)/eco.odb $(TILE_DIR)/$(TILE).lef $(LAYOUT_COMMON) flow/top/final.tcl,))
$(eval $(call gds_stage,$(TOP_DIR),$(KIT_LEFS) $(TILE_DIR)/$(TILE).lef,$(KIT_GDS) $(TILE_DIR)/final.gds))

# Views of the routed block for the chip top
$(foreach corner,slow typical fast,$(eval $(call layout_stage,$(TOP_DIR),abstract_$(corner),$(TOP_DIR)/$(TOP)_$(corner).lib,\
  flow/top/abstract.tcl,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) $(TOP_ROUTE_VIEWS) $(TILE_DIR)/$(TILE)_final_typical.lib \
  $(LAYOUT_COMMON) flow/top/abstract.tcl,SDC=$(TOP_SDC) CORE_PERIOD=$(CORE_PERIOD) CORNER=$(corner))))
$(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;
$(TOP_DIR)/detail_route.spef: $(TOP_DIR)/detail_route.odb ;
$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/$(TOP)_slow.lib ;

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
LAYOUT_STAGES := floorplan power scan_swap global_place scan_stitch placed
ROUTE_STAGES  := cts global_route detail_route eco final

.PHONY: layout layout-tile layout-top pictures abstract-tile timing-tile timing-top netlist-tile netlist-top \
        $(addsuffix -tile,$(LAYOUT_STAGES)) $(addsuffix -top,$(LAYOUT_STAGES)) \
        $(addsuffix -tile,$(ROUTE_STAGES)) $(addsuffix -top,$(ROUTE_STAGES)) hold-top \
        route route-tile route-top gds-tile gds-top abstract-final-tile abstract-top \
        floorplan-check floorplan-check-tile floorplan-check-top floorplan-check-bad bump-sources

$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage)-tile: $(TILE_DIR)/$(stage).odb))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage)-top: $(TOP_DIR)/$(stage).odb))
$(foreach stage,$(ROUTE_STAGES),$(eval $(stage)-tile: $(TILE_DIR)/$(stage).odb))
$(foreach stage,$(ROUTE_STAGES),$(eval $(stage)-top: $(TOP_DIR)/$(stage).odb))
hold-top: $(TOP_DIR)/hold.odb

abstract-tile: $(TILE_DIR)/$(TILE)_slow.lib $(TILE_DIR)/$(TILE)_typical.lib $(TILE_DIR)/$(TILE)_fast.lib
timing-tile: $(TILE_DIR)/reports/placed_timing.rpt
timing-top: $(TOP_DIR)/reports/placed_timing.rpt
netlist-tile: $(TILE_DIR)/$(FINAL_STAGE).v
netlist-top: $(TOP_DIR)/$(FINAL_STAGE).v
layout-tile: placed-tile timing-tile abstract-tile route-tile netlist-tile
layout-top: placed-top timing-top route-top netlist-top
layout: layout-tile layout-top
gds-tile: $(TILE_DIR)/final.gds
gds-top: $(TOP_DIR)/final.gds
abstract-final-tile: $(foreach corner,slow typical fast,$(TILE_DIR)/$(TILE)_final_$(corner).lib)
route-tile: final-tile gds-tile abstract-final-tile
route-top: final-top gds-top abstract-top
abstract-top: $(foreach corner,slow typical fast,$(TOP_DIR)/$(TOP)_$(corner).lib)
route: route-tile route-top
pictures: $(IMAGE_DIR)/$(TILE).png $(IMAGE_DIR)/$(TOP).png

# -----------------------------------------------------------------------------
# Hold timing of the tile's scan hops
# -----------------------------------------------------------------------------
# One row a hop at the fast corner on the routed tile, for the run records.
# HOP_TRACE_SPEF may name the sign-off's own extraction instead of the flow's.
HOP_TRACE_SPEF ?= $(TILE_DIR)/final.spef
HOP_TRACE_OUT  ?= $(TILE_DIR)/reports/scan_hops

.PHONY: scan-hop-trace
scan-hop-trace: $(TILE_DIR)/final.odb $(HOP_TRACE_SPEF)
	@mkdir -p $(HOP_TRACE_OUT)
	$(LAYOUT_ENV) TRACE_SPEF=$(HOP_TRACE_SPEF) TRACE_OUT=$(HOP_TRACE_OUT) $(PNR) scripts/scan_hop_trace.tcl \
	  > $(HOP_TRACE_OUT)/trace.log 2>&1 || { tail -20 $(HOP_TRACE_OUT)/trace.log; exit 1; }
	@grep -h '^scan hops' $(HOP_TRACE_OUT)/trace.log

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
floorplan-check: floorplan-check-tile floorplan-check-top

floorplan-check-tile: $(TILE_DIR)/placed.def
	@$(LAYOUT_ENV) CHECK_DESIGN=$(TILE) CHECK_DEF=$< $(PNR) scripts/floorplan_check.tcl 2>&1 | \
	  tee $(TILE_DIR)/reports/floorplan_check.txt | grep -E '^(FAIL|floorplan check)'; \
	  exit $${PIPESTATUS[0]}

floorplan-check-top: $(TOP_DIR)/placed.def $(TILE_DIR)/$(TILE).lef
	@$(LAYOUT_ENV) CHECK_DESIGN=$(TOP) CHECK_DEF=$< $(PNR) scripts/floorplan_check.tcl 2>&1 | \
	  tee $(TOP_DIR)/reports/floorplan_check.txt | grep -E '^(FAIL|floorplan check)'; \
	  exit $${PIPESTATUS[0]}

# The check must refuse the small faulty tile that the case script writes
floorplan-check-bad:
	@mkdir -p $(BUILD_DIR)/cases
	@tclsh tests/cases/floorplan_bad/write_case.tcl $(BUILD_DIR)/cases/floorplan_bad.def
	@if $(LAYOUT_ENV) CHECK_DESIGN=$(TILE) CHECK_DEF=$(BUILD_DIR)/cases/floorplan_bad.def \
	    $(PNR) scripts/floorplan_check.tcl > $(BUILD_DIR)/cases/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a faulty tile"; exit 1; \
	else \
	  grep -E '^FAIL' $(BUILD_DIR)/cases/floorplan_bad.log; echo "floorplan check refused the faulty tile"; \
	fi

# -----------------------------------------------------------------------------
# Comparison with the layouts held by the chip top
# -----------------------------------------------------------------------------
# Release 1.3 holds the outline, pins, tile arrangement and power grid that
# the chip top holds, as fixed at release 1.1. Its levels are laid out again
# from its own commit, and the routed levels here must keep their supply
# wires, pins, pin order and outline, and the block its tile placements.
grid_compare = python3 scripts/grid_compare.py --start $(1) --final $(2)

RELEASE_BASE     ?= fc55d0b
RELEASE_BASE_DIR ?= $(BUILD_DIR)/release-base
RELEASE_BASE_OUT  = $(RELEASE_BASE_DIR)/src/build

$(RELEASE_BASE_DIR).sum: FORCE
	$(call write_stamp,,$(RELEASE_BASE) $(THREADS))

$(RELEASE_BASE_DIR)/ready: $(RELEASE_BASE_DIR).sum
	@rm -rf $(RELEASE_BASE_DIR) && mkdir -p $(RELEASE_BASE_DIR)/src
	git archive $(RELEASE_BASE) | tar -x -C $(RELEASE_BASE_DIR)/src
	$(MAKE) -C $(RELEASE_BASE_DIR)/src layout THREADS=$(THREADS) > $(RELEASE_BASE_DIR)/layout.log 2>&1 || \
	  { tail -20 $(RELEASE_BASE_DIR)/layout.log; exit 1; }
	@echo $(RELEASE_BASE) > $@

.PHONY: release-compare release-compare-bad
release-compare: $(RELEASE_BASE_DIR)/ready $(TILE_DIR)/final.def $(TOP_DIR)/final.def
	@echo "$(TILE) against release 1.3 ($(RELEASE_BASE))"
	@$(call grid_compare,$(RELEASE_BASE_OUT)/$(TILE)/final.def,$(TILE_DIR)/final.def)
	@echo "$(TOP) against release 1.3 ($(RELEASE_BASE))"
	@$(call grid_compare,$(RELEASE_BASE_OUT)/$(TOP)/final.def,$(TOP_DIR)/final.def) --instances 'u_tile_?'

# Copies of the routed tile with one VDD strap or one signal pin moved by one
# grid step must each be refused
release-compare-bad: $(RELEASE_BASE_DIR)/ready $(TILE_DIR)/final.def
	@mkdir -p $(BUILD_DIR)/cases
	@for case in move_strap move_pin; do \
	  python3 tests/cases/grid_compare_bad/$$case.py $(TILE_DIR)/final.def $(BUILD_DIR)/cases/$$case.def || exit 1; \
	  if $(call grid_compare,$(RELEASE_BASE_OUT)/$(TILE)/final.def,$(BUILD_DIR)/cases/$$case.def) \
	      > $(BUILD_DIR)/cases/release_compare_$$case.log 2>&1; then \
	    cat $(BUILD_DIR)/cases/release_compare_$$case.log; echo "grid compare passed the case $$case"; exit 1; \
	  fi; \
	  cat $(BUILD_DIR)/cases/release_compare_$$case.log; \
	  grep -q '^grid compare: FAIL' $(BUILD_DIR)/cases/release_compare_$$case.log || exit 1; \
	  echo "grid compare refused the case $$case"; \
	done

# -----------------------------------------------------------------------------
# Hold paths from the block's inputs
# -----------------------------------------------------------------------------
# The routed block on its own extraction at the fast corner, unless TRACE_DB,
# TRACE_SPEF or TRACE_CORNERS name another layout, parasitics or corners.
# TRACE_LABEL names the report, build/egress_sched/reports/port_hold_trace_LABEL.txt.
TRACE_ENV = TRACE_DB=$(TRACE_DB) TRACE_SPEF=$(TRACE_SPEF) TRACE_CORNERS="$(TRACE_CORNERS)" TRACE_LABEL=$(TRACE_LABEL)

.PHONY: port-hold-trace
port-hold-trace:
	@mkdir -p $(TOP_DIR)/logs
	@$(LAYOUT_ENV) $(TRACE_ENV) $(PNR) scripts/port_hold_trace.tcl > $(TOP_DIR)/logs/port_hold_trace.log 2>&1 || \
	  { tail -20 $(TOP_DIR)/logs/port_hold_trace.log; exit 1; }
	@grep -v -E '^(\[|read |generated-by)' $(TOP_DIR)/logs/port_hold_trace.log

# -----------------------------------------------------------------------------
# Bump feed points for the sign-off configuration
# -----------------------------------------------------------------------------
# The power table of the block's sign-off configuration is generated here
# and committed.
bump-sources: $(TOP_DIR)/power.def
	@tclsh scripts/bump_sources.tcl $< > signoff/$(TOP).power.toml
	@echo "bump feed points written to signoff/$(TOP).power.toml"
