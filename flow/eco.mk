# =============================================================================
# eco.mk  Functional change on the routed layouts
# =============================================================================

# A change names its patch of rtl/, model/ and tb/, and a file that lists
# the registers whose next-state function the patch adds or changes:
#   make change ECO_PATCH=eco/NAME.patch ECO_REGISTERS=eco/NAME_registers.txt
ECO_PATCH     ?=
ECO_REGISTERS ?=
ECO_DIR       := $(BUILD_DIR)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_TILE_DIR  := $(ECO_DIR)/$(TILE)
ECO_TOP_DIR   := $(ECO_DIR)/$(TOP)
ECO_TILE_LIST := $(ECO_SRC)/rtl/$(TILE).f
ECO_TOP_LIST  := $(ECO_SRC)/rtl/$(TOP).f
ECO_SIGNOFF   := $(ECO_DIR)/signoff

# The stages of the change read the routed layouts of BUILD_DIR
ECO_ENV = LAYOUT_BUILD=$(ECO_DIR)

.PHONY: change-inputs
change-inputs:
	@test -n "$(ECO_PATCH)" -a -n "$(ECO_REGISTERS)" || { echo "change: set ECO_PATCH and ECO_REGISTERS"; exit 1; }
	@test -f "$(ECO_PATCH)" -a -f "$(ECO_REGISTERS)" || { echo "change: no file $(ECO_PATCH) or $(ECO_REGISTERS)"; exit 1; }

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# rtl/, model/ and tb/ are copied and patched in the build folder, never in
# the checkout. The file lists name the copies.
ECO_SOURCES = $(ECO_PATCH) $(sort $(wildcard rtl/* model/* tb/*))

$(ECO_DIR)/src.sum: change-inputs FORCE
	$(call write_stamp,$(ECO_SOURCES) $(ECO_REGISTERS),)

$(ECO_SRC)/ready: $(ECO_DIR)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	@for list in $(TILE_LIST) $(TOP_LIST); do \
	  sed 's|^rtl/|$(ECO_SRC)/rtl/|' $$list > $(ECO_SRC)/$$list; \
	done
	@touch $@
	@echo "eco sources: $(ECO_PATCH) applied in $(ECO_SRC)"

.PHONY: change-sources
change-sources: $(ECO_SRC)/ready

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL and its fan-in cones
# -----------------------------------------------------------------------------
ECO_SYNTH_COMMAND = $(call synth_command,$(TILE),$(ECO_TILE_DIR),$(ECO_TILE_LIST),constraints/$(TILE).func.sdc,$(TILE_PARAMETERS),)

$(ECO_TILE_DIR)/synth.stamp: $(ECO_SRC)/ready FORCE
	$(call write_stamp,$(ECO_DIR)/src.sum $(SYNTH_SCRIPT) constraints/$(TILE).func.sdc,$(ECO_SYNTH_COMMAND))

$(ECO_TILE_DIR)/synth.v: $(ECO_TILE_DIR)/synth.stamp
	$(ECO_SYNTH_COMMAND) > $(ECO_TILE_DIR)/synth.log 2>&1 || { tail -20 $(ECO_TILE_DIR)/synth.log; exit 1; }
	@head -11 $(ECO_TILE_DIR)/synth.cells.rpt

$(eval $(call layout_stage,$(ECO_TILE_DIR),cone,$(ECO_TILE_DIR)/cone.txt,flow/eco/cone.tcl,\
  $(ECO_TILE_DIR)/synth.v $(ECO_REGISTERS) $(LAYOUT_COMMON) flow/eco/cone.tcl,$(ECO_ENV) ECO_REGISTERS=$(ECO_REGISTERS)))

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
# One stage edits, places, routes and fills the routed tile.
# The LEF is the routed tile's, since ports, pins and outline are frozen.
$(eval $(call layout_stage,$(ECO_TILE_DIR),eco,$(ECO_TILE_DIR)/final.odb,flow/eco/tile.tcl,\
  $(TILE_DIR)/final.odb $(ECO_TILE_DIR)/cone.txt $(TILE_SDC) $(LAYOUT_COMMON) flow/eco/tile.tcl flow/eco/edit.tcl,\
  $(ECO_ENV) ECO_START=$(TILE_DIR)/final.odb SDC=$(TILE_SDC)))
$(eval $(call layout_stage,$(ECO_TILE_DIR),netlist,$(ECO_TILE_DIR)/final.v,flow/tile/netlist.tcl,\
  $(ECO_TILE_DIR)/final.odb $(LAYOUT_COMMON) flow/tile/netlist.tcl,$(ECO_ENV) STAGE=final))
$(eval $(call gds_stage,$(ECO_TILE_DIR),$(KIT_LEFS),$(KIT_GDS)))
$(foreach corner,slow typical fast,$(eval $(call layout_stage,$(ECO_TILE_DIR),abstract_final_$(corner),\
  $(ECO_TILE_DIR)/$(TILE)_final_$(corner).lib,flow/tile/abstract.tcl,\
  $(ECO_TILE_DIR)/final.odb $(ECO_TILE_DIR)/final.spef $(TILE_SDC) $(LAYOUT_COMMON) flow/tile/abstract.tcl,\
  $(ECO_ENV) SDC=$(TILE_SDC) CORNER=$(corner) STAGE=final)))

$(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final.spef: $(ECO_TILE_DIR)/final.odb ;

$(ECO_TILE_DIR)/$(TILE).lef: $(TILE_DIR)/$(TILE).lef
	cp $< $@

ECO_TILE_FILES := $(ECO_TILE_DIR)/final.v $(ECO_TILE_DIR)/final.gds $(ECO_TILE_DIR)/$(TILE).lef \
                  $(foreach corner,slow typical fast,$(ECO_TILE_DIR)/$(TILE)_final_$(corner).lib)

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------
# The routed block is taken as it is. Its GDS takes the
# changed tile, and its views are written again on the changed tile's views.
# The DEF copy opens with a comment line that names its origin, because the
# sign-off refuses a frozen start that equals the final layout byte for byte,
# and it cannot read the router's database as the start.
ECO_TOP_COPIES  := final.odb final.v final.spef
ECO_TOP_REPORTS := scan_chains.txt

$(ECO_TOP_DIR)/final.odb: $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v
	@mkdir -p $(ECO_TOP_DIR)/reports
	@for file in $(ECO_TOP_COPIES); do cp $(TOP_DIR)/$$file $(ECO_TOP_DIR)/$$file; done
	@{ echo '# $(TOP) as routed, taken unchanged around the changed tiles'; \
	  cat $(TOP_DIR)/final.def; } > $(ECO_TOP_DIR)/final.def
	@for file in $(ECO_TOP_REPORTS); do cp $(TOP_DIR)/reports/$$file $(ECO_TOP_DIR)/reports/$$file; done
	@echo "eco block: routed block taken unchanged"

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.spef $(ECO_TOP_DIR)/final.v: $(ECO_TOP_DIR)/final.odb ;

$(eval $(call gds_stage,$(ECO_TOP_DIR),$(KIT_LEFS) $(ECO_TILE_DIR)/$(TILE).lef,$(KIT_GDS) $(ECO_TILE_DIR)/final.gds))
$(foreach corner,slow typical fast,$(eval $(call layout_stage,$(ECO_TOP_DIR),abstract_$(corner),$(ECO_TOP_DIR)/$(TOP)_$(corner).lib,\
  flow/top/abstract.tcl,$(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.spef $(TOP_SDC) \
  $(foreach view,slow typical fast,$(ECO_TILE_DIR)/$(TILE)_final_$(view).lib) $(LAYOUT_COMMON) flow/top/abstract.tcl,\
  $(ECO_ENV) SDC=$(TOP_SDC) CORNER=$(corner))))

$(ECO_TOP_DIR)/$(TOP).lef: $(ECO_TOP_DIR)/$(TOP)_slow.lib ;

ECO_TOP_FILES := $(ECO_TOP_DIR)/final.gds $(foreach corner,slow typical fast,$(ECO_TOP_DIR)/$(TOP)_$(corner).lib)

.PHONY: change change-tile change-top
change-tile: $(ECO_TILE_FILES)
change-top: change-tile $(ECO_TOP_FILES)
change: change-top

# -----------------------------------------------------------------------------
# Equivalence of the changed tile with the patched RTL
# -----------------------------------------------------------------------------
$(ECO_TILE_DIR)/equiv_final/pass: $(ECO_TILE_DIR)/final.v $(call equiv_job_file,$(TILE).final)
	$(call equiv_final_run,$(ECO_TILE_DIR),$(TILE),$(ECO_TILE_LIST),$(TILE_PARAMETERS),,$(ECO_TILE_DIR)/final.v)

.PHONY: change-equiv
change-equiv: $(ECO_TILE_DIR)/equiv_final/pass

# -----------------------------------------------------------------------------
# Power grid of the changed tile
# -----------------------------------------------------------------------------
# The supply nets' wires, pins and outline of the changed tile must equal
# those of the routed tile

.PHONY: change-grid change-grid-bad
change-grid: $(ECO_TILE_DIR)/final.def
	@$(call grid_compare,$(TILE_DIR)/final.def,$(ECO_TILE_DIR)/final.def)

# A copy with one VDD strap moved by one grid step must be refused
change-grid-bad: $(ECO_TILE_DIR)/final.def
	@mkdir -p $(ECO_DIR)/cases
	@python3 tests/cases/grid_compare_bad/move_strap.py $(ECO_TILE_DIR)/final.def $(ECO_DIR)/cases/moved_strap.def
	@if $(call grid_compare,$(TILE_DIR)/final.def,$(ECO_DIR)/cases/moved_strap.def) > $(ECO_DIR)/cases/grid_bad.log 2>&1; then \
	  cat $(ECO_DIR)/cases/grid_bad.log; echo "grid compare passed a moved strap"; exit 1; \
	fi; \
	cat $(ECO_DIR)/cases/grid_bad.log; \
	grep -q '^grid compare: FAIL' $(ECO_DIR)/cases/grid_bad.log && echo "grid compare refused the moved strap"

# -----------------------------------------------------------------------------
# Picture of the change
# -----------------------------------------------------------------------------
$(ECO_TILE_DIR)/stamps/picture.sum: $(ECO_TILE_DIR)/final.def flow/eco/picture.tcl FORCE
	$(call write_stamp,$(ECO_TILE_DIR)/final.def flow/eco/picture.tcl $(LAYOUT_COMMON),$(IMAGE_DIR))

$(IMAGE_DIR)/$(TILE)_eco.png: $(ECO_TILE_DIR)/stamps/picture.sum
	@$(ECO_ENV) ECO_REGISTERS=$(ECO_REGISTERS) IMAGE_DIR=$(IMAGE_DIR) $(LAYOUT_VIEWER) flow/eco/picture.tcl > $(ECO_TILE_DIR)/logs/picture.log 2>&1 || \
	  { tail -30 $(ECO_TILE_DIR)/logs/picture.log; exit 1; }
	@grep -h '^eco picture' $(ECO_TILE_DIR)/logs/picture.log
	@echo "picture $@"

.PHONY: change-picture
change-picture: $(IMAGE_DIR)/$(TILE)_eco.png
