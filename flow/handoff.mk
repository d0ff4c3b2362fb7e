# Hand-off views of the block from the final database, and their read-back checks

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
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl flow/extraction.tcl

HANDOFF_GDS := $(HANDOFF)/$(DESIGN).gds
HANDOFF_LEF := $(HANDOFF)/$(DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF)/$(DESIGN).v
HANDOFF_POWER_NETLIST := $(HANDOFF)/$(DESIGN)_power.v
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(DESIGN)_%.spef)
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/sdc/$(DESIGN)_%.sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/lib/$(DESIGN)_$(mode)_%.lib))

.PHONY: handoff handoff_check handoff_check_negative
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

# Read-back checks, each in a fresh session of OpenROAD or OpenSTA. A view
# to check can be named in place of the written one (CHECK_LEF, CHECK_NETLISTS,
# CHECK_MODEL, CHECK_SDC).
HANDOFF_CHECKS := $(HANDOFF)/check
CHECK_LOGS ?= $(HANDOFF_CHECKS)
HANDOFF_CHECK_ENV = FLOW_DIR=flow ODUSAR_VIEWS=$(VIEWS)
OPENROAD_RUN = openroad -no_init -no_splash -exit
STA_RUN = sta -no_init -no_splash -exit
CHECK_LEF ?= $(HANDOFF_LEF)
CHECK_NETLISTS ?= $(HANDOFF_NETLIST) $(HANDOFF_POWER_NETLIST)

# Models must give the flat timing's figures at every data port within this many ns
MODEL_TOLERANCE := 0.05

HANDOFF_LIB_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=handoff_check_lib_$(mode)_%))
HANDOFF_SDC_CHECKS := $(HANDOFF_MODES:%=handoff_check_sdc_%)

.PHONY: handoff_check_lef handoff_check_netlist handoff_check_lib handoff_check_sdc $(HANDOFF_LIB_CHECKS) $(HANDOFF_SDC_CHECKS)
handoff_check: handoff_check_lef handoff_check_netlist handoff_check_lib handoff_check_sdc

# Abstract: pins against the netlist's ports, supply pins on met5, obstructions
handoff_check_lef: $(HANDOFF_LEF) $(HANDOFF_NETLIST)
	$(call need,$(CHECK_LEF))
	@mkdir -p $(CHECK_LOGS)
	$(HANDOFF_CHECK_ENV) BLOCK_LEF=$(CHECK_LEF) NETLIST=$(HANDOFF_NETLIST) \
	  $(OPENROAD_RUN) checks/handoff_lef.tcl 2>&1 | tee $(CHECK_LOGS)/lef.log

# Netlists: linked with the cell and SRAM LEFs, every instance resolved
handoff_check_netlist: $(HANDOFF_NETLIST) $(HANDOFF_POWER_NETLIST) $(SRAM_LEFS) $(SRAM_LIBS)
	$(call need,$(CHECK_NETLISTS))
	@mkdir -p $(CHECK_LOGS)
	for netlist in $(CHECK_NETLISTS); do \
	  $(HANDOFF_CHECK_ENV) NETLIST=$$netlist $(OPENROAD_RUN) checks/handoff_netlist.tcl 2>&1 \
	    | tee $(CHECK_LOGS)/netlist_$$(basename $$netlist .v).log || exit 1; \
	done

# Timing models against the flat timing at their corner
handoff_check_lib: $(HANDOFF_LIB_CHECKS)

define handoff_model_check
$(HANDOFF_CHECKS)/flat_$(1)_$(2).txt: $(HANDOFF_POWER_NETLIST) $(HANDOFF_NETLIST) $(HANDOFF)/spef/$(DESIGN)_$(2).spef \
  $(HANDOFF)/model/$(1).sdc checks/handoff_timing.tcl checks/handoff_ports.tcl $(SRAM_LIBS)
	@mkdir -p $$(@D)
	$(HANDOFF_CHECK_ENV) VIEW=flat CORNER=$(2) NETLIST=$(HANDOFF_NETLIST) FLAT_NETLIST=$(HANDOFF_POWER_NETLIST) \
	  SPEF=$(HANDOFF)/spef/$(DESIGN)_$(2).spef MODE_SDC=$(HANDOFF)/model/$(1).sdc FIGURES=$$@.new \
	  $(STA_RUN) checks/handoff_timing.tcl > $(HANDOFF_CHECKS)/flat_$(1)_$(2).log 2>&1
	tail -3 $(HANDOFF_CHECKS)/flat_$(1)_$(2).log
	mv $$@.new $$@

handoff_check_lib_$(1)_$(2): $(HANDOFF_CHECKS)/flat_$(1)_$(2).txt $(HANDOFF)/lib/$(DESIGN)_$(1)_$(2).lib
	$$(call need,$$(or $$(CHECK_MODEL),$(HANDOFF)/lib/$(DESIGN)_$(1)_$(2).lib))
	@mkdir -p $$(CHECK_LOGS)
	$(HANDOFF_CHECK_ENV) VIEW=model CORNER=$(2) NETLIST=$(HANDOFF_NETLIST) MODE_SDC=$(HANDOFF)/model/$(1).sdc \
	  MODEL=$$(or $$(CHECK_MODEL),$(HANDOFF)/lib/$(DESIGN)_$(1)_$(2).lib) WRAPPER=$(HANDOFF_CHECKS)/wrapper_$(1)_$(2).v \
	  FIGURES=$$< TOLERANCE=$(MODEL_TOLERANCE) $(STA_RUN) checks/handoff_timing.tcl 2>&1 \
	  | grep -v '^Warning 1010' | tee $$(CHECK_LOGS)/model_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_check,$(mode),$(corner)))))

# Constraints on the final netlist: every name found, nothing sourced
handoff_check_sdc: $(HANDOFF_SDC_CHECKS)

$(HANDOFF_SDC_CHECKS): handoff_check_sdc_%: $(HANDOFF)/sdc/$(DESIGN)_%.sdc $(HANDOFF_NETLIST) $(SRAM_LIBS)
	$(call need,$(or $(CHECK_SDC),$<))
	@mkdir -p $(CHECK_LOGS)
	$(HANDOFF_CHECK_ENV) SDC=$(or $(CHECK_SDC),$<) NETLIST=$(HANDOFF_NETLIST) \
	  $(STA_RUN) checks/handoff_sdc.tcl 2>&1 | tee $(CHECK_LOGS)/sdc_$*.log

# Each read-back once more on a broken copy of its view, where it must fail
# with its own message: a pin taken out of the abstract, a cell that no
# library holds, the fast model in place of the slow one, a pin name that the
# netlist lacks and a line that sources sign-off's SDC procedures
NEGATIVE := $(HANDOFF)/negative
expect_failure = if $(MAKE) --no-print-directory $(1) CHECK_LOGS=$(NEGATIVE) > $(NEGATIVE)/$(2).log 2>&1; then \
	  echo "$(2): the check passed a broken view"; exit 1; fi; \
	grep -q '^FAIL' $(NEGATIVE)/$(2).log || { echo "$(2): the check stopped without its own failure"; exit 1; }; \
	echo "$(2): failed as it must: $$(grep -m1 '^FAIL' $(NEGATIVE)/$(2).log)"

handoff_check_negative: handoff
	@mkdir -p $(NEGATIVE)
	sed '/^  PIN otn_rx_data\[0\]$$/,/^  END otn_rx_data\[0\]$$/d' $(HANDOFF_LEF) > $(NEGATIVE)/$(DESIGN).lef
	@$(call expect_failure,handoff_check_lef CHECK_LEF=$(NEGATIVE)/$(DESIGN).lef,lef)
	sed '0,/^ sky130_fd_sc_hd__buf_4 /s//  sky130_fd_sc_hd__buf_44 /' $(HANDOFF_NETLIST) > $(NEGATIVE)/$(DESIGN).v
	@$(call expect_failure,handoff_check_netlist CHECK_NETLISTS=$(NEGATIVE)/$(DESIGN).v,netlist)
	cp $(HANDOFF)/lib/$(DESIGN)_func_ff_n40C_1v95.lib $(NEGATIVE)/$(DESIGN)_func_ss_100C_1v60.lib
	@$(call expect_failure,handoff_check_lib_func_ss_100C_1v60 CHECK_MODEL=$(NEGATIVE)/$(DESIGN)_func_ss_100C_1v60.lib,lib)
	sed '0,/\/CLK}\]/s//\/CLKX}]/' $(HANDOFF)/sdc/$(DESIGN)_func.sdc > $(NEGATIVE)/$(DESIGN)_func.sdc
	@$(call expect_failure,handoff_check_sdc_func CHECK_SDC=$(NEGATIVE)/$(DESIGN)_func.sdc,sdc_name)
	sed '/^current_design /a source /opt/signoff/sdc.tcl' $(HANDOFF)/sdc/$(DESIGN)_shift.sdc > $(NEGATIVE)/$(DESIGN)_shift.sdc
	@$(call expect_failure,handoff_check_sdc_shift CHECK_SDC=$(NEGATIVE)/$(DESIGN)_shift.sdc,sdc_source)
