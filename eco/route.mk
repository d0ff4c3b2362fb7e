# ECO route and GDS, included by the Makefile after tools/tools.mk
#
# An ECO NAME starts from build/eco/NAME/patched.odb, the base's routed
# database with the new connections made on spare cells, and
# build/eco/NAME/changed_nets.txt, one net a line. flow/eco_route.tcl routes
# those nets on met1 to met4 with every other net held, and writes
# build/eco/NAME/final/odusar.{odb,def,v} and build/eco/NAME/masks.txt.
#
# Sign-off's frozen check of an ECO against the base:
#
#   [frozen]
#   start = "build/odusar/final/odusar.def"
#   keep = ["placement", "base_layers", "pins", "outline"]
#   layers = ["via4", "met5"]

ECO_BUILD := build/eco
ECO_BASE_DEF ?= $(BUILD)/final/$(DESIGN).def
ECO_ROUTE_SCRIPTS := flow/eco_route.tcl flow/eco_scratch.tcl flow/eco_def.py flow/eco_special.py \
  flow/eco_splice.py flow/eco_masks.py flow/settings.tcl flow/extraction.tcl

.PRECIOUS: $(ECO_BUILD)/%/final/inputs.sha $(ECO_BUILD)/%/final/$(DESIGN).odb $(ECO_BUILD)/%/final/$(DESIGN).def \
  $(ECO_BUILD)/%/final/$(DESIGN).v $(ECO_BUILD)/%/masks.txt

$(ECO_BUILD)/%/final/inputs.sha: FORCE | $(ECO_BUILD)/%/patched.odb $(ECO_BUILD)/%/changed_nets.txt $(ECO_BASE_DEF) \
  $(SRAM_LIBS) $(SRAM_LEFS)
	$(call inputs_hash,$(ECO_ROUTE_SCRIPTS) $(MODE_SDCS) $(SRAM_LIBS) $(SRAM_LEFS) $(ECO_BASE_DEF) \
	  $(ECO_BUILD)/$*/patched.odb $(ECO_BUILD)/$*/changed_nets.txt,$(PNR_RUN))

$(ECO_BUILD)/%/final/$(DESIGN).odb: $(ECO_BUILD)/%/final/inputs.sha
	IN=$(ECO_BUILD)/$*/patched.odb OUT=$@ ECO_NETS=$(ECO_BUILD)/$*/changed_nets.txt ECO_BASE_DEF=$(ECO_BASE_DEF) \
	  ODUSAR_VIEWS=$(VIEWS) ODUSAR_SDC=$(FLOW_SDC) ODUSAR_THREADS=$(LAYOUT_THREADS) \
	  $(PNR_RUN) flow/eco_route.tcl 2>&1 | tee $(@D)/log.txt

$(ECO_BUILD)/%/final/$(DESIGN).def $(ECO_BUILD)/%/final/$(DESIGN).v $(ECO_BUILD)/%/masks.txt: $(ECO_BUILD)/%/final/$(DESIGN).odb ;

$(ECO_BUILD)/%/final/$(DESIGN).gds: $(ECO_BUILD)/%/final/$(DESIGN).def flow/gds_merge.py $(SRAM_LEFS)
	klayout -zz -r flow/gds_merge.py -rd in_def=$< -rd out=$@ -rd top=$(DESIGN) \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" 2>&1 | tee $(@D)/gds.txt
