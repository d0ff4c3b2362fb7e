# Metal-only ECO on the routed base: the RTL patch on a copy, its synthesis, the
# changed cones on spare cells, the route of the changed nets, GDS and sign-off.
# Rehearsals a and b run with `make eco_rehearsals`; `make signoff` applies none.

ECO_REHEARSALS := a b
ECO_ROOT := build/eco

# The routed base: the final folder of this build, or one given (ECO_BASE=...)
ECO_BASE ?= $(BUILD)/final
ECO_BASE_DB = $(ECO_BASE)/$(DESIGN).odb
ECO_BASE_DEF = $(ECO_BASE)/$(DESIGN).def
ECO_BASE_NETLIST = $(ECO_BASE)/$(DESIGN).v

# Patched copy of the sources, with a design file that names the copy
ECO_SOURCES := $(RTL) $(BENCH_FILES) $(call design,d["bench"]["data"]) $(SRAM_MODELS) design.json
eco_src = $(ECO_ROOT)/$(1)/src
eco_rtl = $(addprefix $(call eco_src,$(1))/,$(RTL))

$(ECO_ROOT)/%/src/design.json: eco/%.patch $(ECO_SOURCES) doc/interface.rst
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(ECO_SOURCES) doc/interface.rst $(@D)
	patch -p1 -d $(@D) --no-backup-if-mismatch < $<
	python3 -c 'import json, sys; prefix = sys.argv[1] + "/"; d = json.load(open("design.json")); \
	  d["files"] = [prefix + f for f in d["files"]]; \
	  d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [prefix + f for f in d["bench"]["data"]]; \
	  d["model"] = prefix + d["model"]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(@D)

# Synthesis of the whole patched RTL, as the base's: sign-off's reference for equivalence
$(ECO_ROOT)/%/synth/inputs.sha: FORCE $(ECO_ROOT)/%/src/design.json | $(SRAM_LIBS) $(SRAM_LEFS)
	$(call inputs_hash,$(call eco_rtl,$*) $(SYNTH_SCRIPT) $(SDC) $(SLOW_LIB) $(SRAM_LIBS),$(SYNTH_RUN))

$(ECO_ROOT)/%/synth/$(DESIGN).v: $(ECO_ROOT)/%/synth/inputs.sha
	rm -rf $(@D)/stages
	ODUSAR_TOP=$(DESIGN) ODUSAR_OUT=$(@D) ODUSAR_THREADS=$(THREADS) ODUSAR_RTL="$(call eco_rtl,$*)" \
	  ODUSAR_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" ODUSAR_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  ODUSAR_SDC=$(SDC) ODUSAR_SDC_DIR=/opt/signoff \
	  $(SYNTH) --run-record $(@D)/run.json $(SYNTH_SCRIPT) 2>&1 | tee $(@D)/log.txt

# The bench on the patched copy
.PHONY: $(ECO_REHEARSALS:%=eco_bench_%)
$(ECO_REHEARSALS:%=eco_bench_%): eco_bench_%: $(ECO_ROOT)/%/src/design.json
	@mkdir -p $(ECO_ROOT)/$*/bench
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_ROOT)/$*/src/design.json | while read -r plusargs; do \
	  test=$${plusargs%% *}; test=$${test#+test=}; \
	  $(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= $(call eco_rtl,$*) $(SRAM_MODELS) $(CELL_DIR)/verilog/primitives.v \
	    $(CELL_DIR)/verilog/sky130_fd_sc_hd.v $(addprefix $(call eco_src,$*)/,$(BENCH_FILES)) \
	    --top $(BENCH_TOP) --seed $(SEED) $$plusargs > $(ECO_ROOT)/$*/bench/$$test.log 2>&1; \
	  grep -q "^BENCH PASS" $(ECO_ROOT)/$*/bench/$$test.log || { echo "$$test: BENCH FAIL"; exit 1; }; \
	  echo "$$test: BENCH PASS"; \
	done

# The patched bench must fail on the base's RTL in the test that checks the change
ECO_BENCH_TEST.a := line_errors
ECO_BENCH_TEST.b := idle

.PHONY: $(ECO_REHEARSALS:%=eco_bench_base_%)
$(ECO_REHEARSALS:%=eco_bench_base_%): eco_bench_base_%: $(ECO_ROOT)/%/src/design.json
	@mkdir -p $(ECO_ROOT)/$*/bench
	-$(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= $(RTL) $(SRAM_MODELS) $(CELL_DIR)/verilog/primitives.v \
	  $(CELL_DIR)/verilog/sky130_fd_sc_hd.v $(addprefix $(call eco_src,$*)/,$(BENCH_FILES)) \
	  --top $(BENCH_TOP) --seed $(SEED) +test=$(ECO_BENCH_TEST.$*) > $(ECO_ROOT)/$*/bench/base_rtl.log 2>&1
	@if ! grep -q "^BENCH FAIL" $(ECO_ROOT)/$*/bench/base_rtl.log; then \
	  echo "ECO BENCH CHECK FAIL: the patched bench passed $(ECO_BENCH_TEST.$*) on the base RTL"; exit 1; fi
	grep "BENCH FAIL" $(ECO_ROOT)/$*/bench/base_rtl.log
	@echo "ECO BENCH CHECK PASS: the patched bench fails $(ECO_BENCH_TEST.$*) on the base RTL"

# Changed cones against the base netlist, cut at the nets that the base already has
ECO_LIBERTY := $(SLOW_LIB) $(SRAM_LIBS)

# Each step below is redone when the content of what it reads changes, the base
# included, as the layout steps are
$(ECO_ROOT)/%/cones/inputs.sha: FORCE | $(ECO_ROOT)/%/synth/$(DESIGN).v
	$(call inputs_hash,$(ECO_ROOT)/$*/synth/$(DESIGN).v $(ECO_BASE_NETLIST) flow/eco_cones.py $(ECO_SYNTH_SCRIPT) \
	  $(ECO_LIBERTY),$(ECO_SYNTH_RUN) $(ECO_SPARE_CELLS))

$(ECO_ROOT)/%/cones/cone.v: $(ECO_ROOT)/%/cones/inputs.sha
	@mkdir -p $(@D)
	python3 flow/eco_cones.py diff --liberty $(ECO_LIBERTY) --base $(ECO_BASE_NETLIST) \
	  --new $(ECO_ROOT)/$*/synth/$(DESIGN).v --out $(@D) \
	  2>&1 | tee $(@D)/log.txt

# The cones on the spare kinds only
$(ECO_ROOT)/%/cones/cells.txt: $(ECO_ROOT)/%/cones/cone.v
	ECO_OUT=$(@D) ECO_CONE=$< ECO_LIBERTY=$(SLOW_LIB) ECO_SPARE_CELLS="$(ECO_SPARE_CELLS)" \
	  $(ECO_SYNTH_RUN) 2>&1 | tee $(@D)/synth.log
	python3 flow/eco_cones.py cells --liberty $(SLOW_LIB) --netlist $(@D)/cone_mapped.v --out $@

# Spares of the base with a pin mostly under other nets' met1, which the route
# step may find no access to (DRT-0073). ECO_SHUT_IN_FILTER=1 keeps them out of
# the mapping: on rehearsal (a) it kept out 485 of 1,920 spares, among them
# some that route, and sent gates 1 mm away, so it is off by default
ECO_SHUT_IN_FILTER ?=

$(ECO_ROOT)/%/shut_in.txt: $(ECO_BASE_DEF) flow/eco_shut_in.py
	@mkdir -p $(@D)
	python3 flow/eco_shut_in.py --def $(ECO_BASE_DEF) --lef $(CELL_LEF) --cover 0.3 --out $@

# Mapping onto the base's spares: the patched database and its changed nets.
# ECO_AVOID_SPARES names more spares that the route step found shut in
ECO_AVOID_SPARES ?=
$(ECO_ROOT)/%/spares.sha: FORCE $(ECO_ROOT)/%/shut_in.txt | $(ECO_ROOT)/%/cones/cells.txt $(SRAM_LIBS)
	$(call inputs_hash,$(ECO_ROOT)/$*/cones/cells.txt $(ECO_ROOT)/$*/cones/cone.map $(ECO_ROOT)/$*/shut_in.txt flow/eco_spares.tcl \
	  flow/settings.tcl $(FLOW_SDC) $(SRAM_LIBS) $(ECO_BASE_DB),$(PNR_RUN) $(ECO_AVOID_SPARES) $(ECO_SHUT_IN_FILTER))

$(ECO_ROOT)/%/patched.odb: $(ECO_ROOT)/%/spares.sha
	IN=$(ECO_BASE_DB) OUT=$@ ECO_NAME=$* ECO_MAP=$(ECO_ROOT)/$*/cones/cone.map ECO_CELLS=$(ECO_ROOT)/$*/cones/cells.txt \
	  ECO_AVOID_SPARES="$(ECO_AVOID_SPARES)" ECO_SHUT_IN=$(if $(ECO_SHUT_IN_FILTER),$(ECO_ROOT)/$*/shut_in.txt) \
	  ODUSAR_VIEWS=$(VIEWS) ODUSAR_SDC=$(FLOW_SDC) ODUSAR_THREADS=$(LAYOUT_THREADS) \
	  $(PNR_RUN) flow/eco_spares.tcl 2>&1 | tee $(ECO_ROOT)/$*/spares.log
	python3 flow/eco_cones.py diff --expect-none --liberty $(ECO_LIBERTY) --base $(ECO_ROOT)/$*/patched.v \
	  --registers $(ECO_ROOT)/$*/registers.txt \
	  --new $(ECO_ROOT)/$*/synth/$(DESIGN).v --out $(@D) 2>&1 | tee $(ECO_ROOT)/$*/patched_check.txt

$(ECO_ROOT)/%/changed_nets.txt: $(ECO_ROOT)/%/patched.odb ;

# Route of the changed nets alone, every other net held, and the GDS
include eco/route.mk

# Routed length of the changed nets, in the base and after the ECO, longest first
$(ECO_ROOT)/%/wires.txt: $(ECO_ROOT)/%/final/$(DESIGN).odb flow/eco_wires.tcl
	IN=$(ECO_BASE_DB) OUT=$@.base ECO_NETS=$(ECO_ROOT)/$*/changed_nets.txt $(PNR_RUN) flow/eco_wires.tcl
	IN=$< OUT=$@.eco ECO_NETS=$(ECO_ROOT)/$*/changed_nets.txt $(PNR_RUN) flow/eco_wires.tcl
	{ echo "net base_um eco_um"; join <(sort $@.base) <(sort $@.eco) | sort -k3 -g -r; } > $@
	rm $@.base $@.eco
	head -4 $@

ECO_STEPS = $(ECO_ROOT)/%/src/design.json $(ECO_ROOT)/%/synth/inputs.sha $(ECO_ROOT)/%/synth/$(DESIGN).v \
  $(ECO_ROOT)/%/cones/inputs.sha $(ECO_ROOT)/%/cones/cone.v $(ECO_ROOT)/%/cones/cells.txt $(ECO_ROOT)/%/spares.sha \
  $(ECO_ROOT)/%/shut_in.txt \
  $(ECO_ROOT)/%/patched.odb $(ECO_ROOT)/%/changed_nets.txt
.NOTINTERMEDIATE: $(ECO_STEPS)
.PRECIOUS: $(ECO_STEPS)

# A rehearsal: the layout, sign-off's frozen, equivalence, structure, timing
# and DRC groups, and the clock report. The goals group needs the bench's and
# the layout's figures, so it runs only in a whole sign-off
ECO_SIGNOFF_GROUPS ?= frozen,equiv,structure,slack,drc

.PHONY: $(ECO_REHEARSALS:%=eco_%) $(ECO_REHEARSALS:%=eco_signoff_%) $(ECO_REHEARSALS:%=eco_clock_report_%) eco_rehearsals
$(ECO_REHEARSALS:%=eco_%): eco_%: $(ECO_ROOT)/%/final/$(DESIGN).gds $(ECO_ROOT)/%/wires.txt

$(ECO_REHEARSALS:%=eco_signoff_%): eco_signoff_%: $(ECO_ROOT)/%/final/$(DESIGN).gds
	signoff run signoff/$(DESIGN)-eco.toml -D variant=$* -D base=$(ECO_BASE) --only $(ECO_SIGNOFF_GROUPS) \
	  -j $(THREADS) --out build/signoff-eco-$*

# Setup and hold of the new endpoints on sign-off's parasitics, at ss and ff in the functional mode
.PHONY: $(ECO_REHEARSALS:%=eco_timing_%)
$(ECO_REHEARSALS:%=eco_timing_%): eco_timing_%: | $(SRAM_LIBS)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  IN=$(ECO_ROOT)/$*/final/$(DESIGN).odb LIBERTY=$(CELL_DIR)/lib/sky130_fd_sc_hd__$$corner.lib \
	    ODUSAR_VIEWS=$(VIEWS) ODUSAR_SDC=constraints/func.sdc SPEF=build/signoff-eco-$*/parasitics/$$corner.spef \
	    ECO_ENDPOINTS=$(ECO_ROOT)/$*/endpoints.txt OUT=$(ECO_ROOT)/$*/timing_$$corner.txt \
	    $(PNR_RUN) flow/eco_timing.tcl > $(ECO_ROOT)/$*/timing_$$corner.log 2>&1 || exit 1; \
	  echo $$corner; cat $(ECO_ROOT)/$*/timing_$$corner.txt; \
	done

$(ECO_REHEARSALS:%=eco_clock_report_%): eco_clock_report_%:
	$(MAKE) clock_report FINAL_DB=$(ECO_ROOT)/$*/final/$(DESIGN).odb CHECKS=$(ECO_ROOT)/$*/checks \
	  PARASITICS=build/signoff-eco-$*/parasitics

eco_rehearsals:
	status=0; \
	for rehearsal in $(ECO_REHEARSALS); do \
	  $(MAKE) eco_bench_$$rehearsal eco_$$rehearsal eco_signoff_$$rehearsal || status=1; \
	  $(MAKE) eco_clock_report_$$rehearsal eco_timing_$$rehearsal || status=1; \
	done; \
	exit $$status
