# odusar: synthesis, layout, the bench and sign-off
#
# Every stage writes its checkpoint under build/odusar/STAGE/ and keeps
# inputs.sha, a hash of the content of all that it reads (scripts, settings,
# constraints, views and the checkpoint it starts from) and of its command
# line. A stage is redone when that hash changes, never for a file's date, so
# `make` rebuilds every result from committed files.
#
# Layout steps are OpenROAD scripts flow/STEP.tcl, run by the router with
# -exit. Each reads its input checkpoint and writes its output from these
# environment variables:
#   ODUSAR_BUILD  build/odusar
#   IN            the checkpoint it starts from: build/odusar/synth/odusar.v
#                 for the floorplan, else build/odusar/PREVIOUS/odusar.odb
#   OUT           build/odusar/STEP/odusar.odb, with odusar.def and odusar.v
#                 written beside it
#   ODUSAR_VIEWS  build/odusar/views, the SRAMs' run-time Liberty and LEF
#   ODUSAR_SDC    constraints/flow.sdc
#   ODUSAR_THREADS  threads for the step (LAYOUT_THREADS, 8)
#   ODUSAR_HOOKS  the folder of the router's own commands for a step, STEP_*.tcl

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := odusar
BUILD := build/$(DESIGN)
THREADS ?= 4

# Layout steps on a fixed thread count, apart from the other jobs' THREADS
LAYOUT_THREADS := 8

# Kit
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Design, from design.json
design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_ARGS := $(call design,d["bench"]["plusargs"])
SRAM_MODELS := $(SRAMS:%=tb/macros/%.v)
SDC := constraints/func.sdc
MODE_SDCS := constraints/func.sdc constraints/shift.sdc constraints/flow.sdc

# Layout repairs both modes at once, with the test controls free
FLOW_SDC := constraints/flow.sdc

include tools/tools.mk

.PHONY: all synth views lint bench equiv early model check picture gds signoff ci clean FORCE
all: gds

# Inputs' hash: kept only if it changed, so that its date marks a change of content
define inputs_hash
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM run-time views: Liberty without the 0.04 ns limit on the address and
# mask pins, which no cell meets, and LEF with a gate area on every input pin,
# so that the router protects the nets into them from antenna faults
VIEWS := $(BUILD)/views
SRAM_LIBS := $(SRAMS:%=$(VIEWS)/%.lib)
SRAM_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)

views: $(SRAM_LIBS) $(SRAM_LEFS)

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS = $(RTL) $(SYNTH_SCRIPT) $(SDC) $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
  $(PLATFORM_DIR)/config.mk
SYNTH_ENV = ODUSAR_TOP=$(DESIGN) ODUSAR_OUT=$(SYNTH_DIR) ODUSAR_THREADS=$(THREADS) \
  ODUSAR_RTL="$(RTL)" ODUSAR_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
  ODUSAR_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" ODUSAR_SDC=$(SDC) ODUSAR_SDC_DIR=/opt/signoff

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE | $(SRAM_LIBS) $(SRAM_LEFS)
	$(call inputs_hash,$(SYNTH_INPUTS),$(SYNTH_RUN) $(SYNTH_ENV))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/log.txt

# Layout steps, each from the checkpoint of the one before
LAYOUT_STEPS := floorplan scan_swap pdn place cts route eco final
step_scripts = $(wildcard $(call step_script,$(1)) $(addprefix flow/,$(shell grep -ho '[A-Za-z0-9_]*\.tcl' $(call step_script,$(1)) 2>/dev/null)) \
  $(PNR_HOOKS)/$(1)_*.tcl)

# The planned core_clk distribution of release 1.1 (CLOCK_PLAN=express, or spine)
# replaces the tree step of release 1.0, which CLOCK_PLAN= builds in a BUILD of its own
CLOCK_PLAN ?= express
cts_script := $(if $(CLOCK_PLAN),flow/cts_planned.tcl)

# REGISTER_GROUPS=1 holds each gate's registers in groups at placement, and
# CLOCK_TRIM=1 trims early branches of the planned distribution too in the ECO step, not only late ones
REGISTER_GROUPS ?=
place_script := $(if $(REGISTER_GROUPS),flow/place.tcl)
CLOCK_TRIM ?=
# CLOCK_REWORK=1 builds the tree step and ECO trim of cts-06 (spare flops on their
# registers' taps, held clock cells), which no build has yet signed off
CLOCK_REWORK ?=
eco_script := $(if $(CLOCK_TRIM)$(CLOCK_REWORK),flow/eco.tcl)
step_script = $(or $($(1)_script),flow/$(1).tcl)

define layout_step
$(1)_in := $(2)
$(1): $(BUILD)/$(1)/$(DESIGN).odb
.PHONY: $(1)

$(BUILD)/$(1)/inputs.sha: FORCE | $(2) $(SRAM_LIBS) $(SRAM_LEFS)
	$$(call inputs_hash,$$(call step_scripts,$(1)) $(MODE_SDCS) $$(SRAM_LIBS) $$(SRAM_LEFS) $(2),$$(strip $$(PNR_RUN) $$(if $$($(1)_script),$(CLOCK_PLAN) $(REGISTER_GROUPS) $(CLOCK_TRIM) $(CLOCK_REWORK))))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	@test -f $$(call step_script,$(1)) || { echo "$(1): not built yet, $$(call step_script,$(1)) is missing"; exit 1; }
	ODUSAR_BUILD=$(BUILD) IN=$(2) OUT=$$@ ODUSAR_VIEWS=$(VIEWS) ODUSAR_SDC=$(FLOW_SDC) ODUSAR_HOOKS=$(PNR_HOOKS) ODUSAR_THREADS=$(LAYOUT_THREADS) \
	  $(if $(CLOCK_PLAN),ODUSAR_CLOCK_STRUCTURE=$(CLOCK_PLAN)) $(if $(REGISTER_GROUPS),ODUSAR_REGISTER_GROUPS=$(REGISTER_GROUPS)) $(if $(CLOCK_TRIM),ODUSAR_CLOCK_TRIM=$(CLOCK_TRIM)) $(if $(CLOCK_REWORK),ODUSAR_CLOCK_REWORK=$(CLOCK_REWORK)) $$(PNR_RUN) $$(call step_script,$(1)) 2>&1 | tee $(BUILD)/$(1)/log.txt
endef

previous := $(NETLIST)
$(foreach step,$(LAYOUT_STEPS),$(eval $(call layout_step,$(step),$(previous)))$(eval previous := $(BUILD)/$(step)/$(DESIGN).odb))

# GDS: the final DEF with the layouts of the cells and SRAMs, merged by KLayout
GDS := $(BUILD)/final/$(DESIGN).gds
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

gds: $(GDS) $(BUILD)/final/$(DESIGN).png $(BUILD)/route/$(DESIGN)_congestion.png

$(GDS): $(BUILD)/final/$(DESIGN).def flow/gds_merge.py $(SRAM_LEFS)
	klayout -zz -r flow/gds_merge.py -rd in_def=$< -rd out=$@ -rd top=$(DESIGN) \
	  -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" 2>&1 | tee $(BUILD)/final/gds.txt

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl flow/settings.tcl
	IN=$< OUT=$@ ODUSAR_VIEWS=$(VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
	convert $@ +dither -colors 32 $@

# Congestion map of the route step's last global route: the gcell edges over their
# derated tracks, over the die and the SRAMs
$(BUILD)/route/$(DESIGN)_congestion.png: $(BUILD)/route/$(DESIGN).def flow/congestion_picture.py
	python3 flow/congestion_picture.py $(BUILD)/route/$(DESIGN)_reports/congestion.rpt --def $< \
	  $(addprefix --lef ,$(SRAM_LEFS)) --out $@

# Floorplan and scan check of the placed design
check: $(BUILD)/place/$(DESIGN).odb
	IN=$< ODUSAR_VIEWS=$(VIEWS) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check.txt

# Picture of the placed design: OpenROAD's viewer draws it offscreen, and 32 colours
# keep the file small enough for the documents
PICTURE := $(BUILD)/place/$(DESIGN).png

picture: $(PICTURE)

$(PICTURE): $(BUILD)/place/$(DESIGN).def flow/picture.tcl flow/settings.tcl
	IN=$< OUT=$@ ODUSAR_VIEWS=$(VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl
	convert $@ +dither -colors 32 $@

# Lint
lint:
	$(LINT_RUN) $(addprefix --ours ,$(LINT_OURS)) --empty-blackboxes --top $(DESIGN) $(RTL)

# Bench: the simulator's runs of the testbench on the RTL
BENCH_SOURCES = $(RTL) $(SRAM_MODELS) $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v \
  $(BENCH_FILES)
BENCH_TESTS ?= $(patsubst +test=%,%,$(filter +test=%,$(BENCH_ARGS)))
SEED ?= 1

# Each run of design.json with all its plusargs, joined by @ so that a run keeps
# its own (model_cases's watchdog). A run passes only if its log says BENCH PASS,
# because the simulator exits 0 on a run that prints BENCH FAIL
BENCH_RUNS := $(call design,["@".join(a.split()) for a in d["bench"]["plusargs"]])

bench:
	@mkdir -p $(BUILD)/bench
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr @ ' '); test=$${args%% *}; test=$${test#+test=}; \
	  case " $(BENCH_TESTS) " in *" $$test "*) ;; *) continue ;; esac; \
	  echo "bench: $$test ($$args)"; \
	  $(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_SOURCES) --top $(BENCH_TOP) --seed $(SEED) $$args \
	    > $(BUILD)/bench/$$test.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BUILD)/bench/$$test.log && ! grep -q "BENCH FAIL" $(BUILD)/bench/$$test.log; then \
	    echo "bench: $$test passed"; \
	  else \
	    echo "bench: $$test FAILED (see $(BUILD)/bench/$$test.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Equivalence of the synthesized netlist and the RTL
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_ENV = ODUSAR_TOP=$(DESIGN) ODUSAR_RTL="$(RTL)" ODUSAR_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
  ODUSAR_NETLIST=$(EQUIV_NETLIST) ODUSAR_STAGES=$(SYNTH_DIR)/stages ODUSAR_OUT=$(BUILD)/equiv \
  ODUSAR_THREADS=$(THREADS) ODUSAR_WALL_S=$(EQUIV_WALL_S)

$(BUILD)/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb ;

equiv: $(EQUIV_NETLIST)
	$(EQUIV_ENV) $(EQUIV_RUN)

# The layout steps up to the first whose script is missing
ready_steps = $(if $(1),$(if $(wildcard flow/$(firstword $(1)).tcl),$(firstword $(1)) $(call ready_steps,$(wordlist 2,99,$(1)))))
READY_STEPS := $(call ready_steps,$(LAYOUT_STEPS))
LAST_STEP := $(lastword synth $(READY_STEPS))

# Early sign-off of the constraints, on the placed design, or as far as the layout goes, or the netlist
EARLY_STEP := $(lastword $(filter floorplan scan_swap pdn place,$(READY_STEPS)))
EARLY_DB ?= $(if $(EARLY_STEP),$(BUILD)/$(EARLY_STEP)/$(DESIGN).def,$(NETLIST))

early: $(EARLY_DB)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(EARLY_DB) --out build/signoff-early

$(BUILD)/%/$(DESIGN).def: $(BUILD)/%/$(DESIGN).odb ;

model:
	$(MAKE) -C model

# Sign-off of the final layout, then the project's own checks on its parasitics,
# and the hand-off views with their read-back. Each runs whatever the one before
# gave; the target fails if any of them failed. RECORD=1 writes the run's figures
# to runs/signoff.csv, and RELEASE=1 applies the release bars, each in a run of
# its own, since sign-off takes the two together as an error
RECORD ?=
RELEASE ?=

signoff: gds
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
	$(MAKE) -k own_checks PARASITICS=build/signoff/$(DESIGN)/parasitics || status=1; \
	$(MAKE) handoff_check || status=1; \
	exit $$status

# core_clk distribution budget from the ss Liberty and the kit's max extraction rules
.PHONY: clock_budget
clock_budget:
	python3 checks/clock_budget.py --liberty $(SLOW_LIB) \
	  --rules $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	  --out doc/clock_budget.inc.rst

# CI: the bench's checks, the flow as far as its scripts go, the floorplan check, early sign-off
# and equivalence
ci:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) $(LAST_STEP)
	$(if $(filter place,$(READY_STEPS)),$(MAKE) check)
	$(MAKE) early
	$(MAKE) equiv EQUIV_NETLIST=$(if $(READY_STEPS),$(BUILD)/$(LAST_STEP)/$(DESIGN).v,$(NETLIST))
	$(if $(filter final,$(READY_STEPS)),signoff run signoff/$(DESIGN).toml -j $(THREADS) --only slack --out build/signoff-slack)

clean:
	rm -rf $(BUILD) build/signoff-early

include checks/checks.mk
include flow/handoff.mk
include eco/eco.mk
