# Hand-off views of the block from the final database

HANDOFF := $(BUILD)/handoff
FINAL_DIR ?= $(BUILD)/final
HANDOFF_DB := $(FINAL_DIR)/$(DESIGN).odb
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LOGS := $(HANDOFF)/logs

# Extraction rules of the kit for each corner
RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
extraction_rules = $(RULES_DIR)/rules.openrcx.sky130A.$(if $(findstring ss_,$(1)),max,$(if $(findstring ff_,$(1)),min,nom)).calibre

# The views are written by the router from its own database, on the shared thread count
HANDOFF_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_ENV = IN=$(HANDOFF_DB) ODUSAR_VIEWS=$(VIEWS) ODUSAR_THREADS=$(THREADS)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl

HANDOFF_GDS := $(HANDOFF)/$(DESIGN).gds
HANDOFF_LEF := $(HANDOFF)/$(DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF)/$(DESIGN).v
HANDOFF_POWER_NETLIST := $(HANDOFF)/$(DESIGN)_power.v
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(DESIGN)_%.spef)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/sdc/$(DESIGN)_%.sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/lib/$(DESIGN)_$(mode)_%.lib))

.PHONY: handoff
handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_POWER_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
  $(HANDOFF_LIBS)

# GDS, as sign-off reads it, and the final netlists
$(HANDOFF_GDS): $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST): $(FINAL_DIR)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_POWER_NETLIST): $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN)_power.v $@

# Abstract
$(HANDOFF_LEF): $(HANDOFF_DB) flow/handoff_lef.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) OUT=$@ $(HANDOFF_RUN) flow/handoff_lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/lef.log

# Parasitics at each corner
$(HANDOFF)/spef/$(DESIGN)_%.spef: $(HANDOFF_DB) flow/handoff_spef.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) OUT=$@ EXTRACT_RULES=$(call extraction_rules,$*) $(HANDOFF_RUN) flow/handoff_spef.tcl \
	  2>&1 | tee $(HANDOFF_LOGS)/spef_$*.log

# Constraints of each mode, resolved on the routed block
$(HANDOFF)/sdc/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_SPEFS) flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS) $(SRAM_LIBS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) OUT=$@ MODE_SDC=$< CORNERS="$(HANDOFF_CORNERS)" SPEF_DIR=$(HANDOFF)/spef \
	  $(HANDOFF_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$*.log

# Timing models, one session for each corner and mode. The models' constraints
# leave out the driving cells, which would be counted into every arc
$(HANDOFF)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

define handoff_model
$(HANDOFF)/lib/$(DESIGN)_$(1)_$(2).lib: $(HANDOFF)/model/$(1).sdc $(HANDOFF)/spef/$(DESIGN)_$(2).spef flow/handoff_lib.tcl \
  $(HANDOFF_SCRIPTS) $(SRAM_LIBS)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) OUT=$$@ CORNER=$(2) MODE_SDC=$(HANDOFF)/model/$(1).sdc SPEF=$(HANDOFF)/spef/$(DESIGN)_$(2).spef \
	  LIBRARY=$(DESIGN)_$(1)_$(2) $(HANDOFF_RUN) flow/handoff_lib.tcl 2>&1 | tee $(HANDOFF_LOGS)/lib_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF)/model/%.sdc)
