# Own checks beside sign-off: scan shift, unknown outputs after reset, clock tree, idle power, spare islands

FINAL_DIR ?= $(BUILD)/final
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
CHECKS ?= $(BUILD)/checks
CELL_MODELS := $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v
GATE_MODELS = $(SRAM_MODELS) $(CELL_MODELS)
GATE_SIM = $(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY=

# A check that can't find its input fails
need = @for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done

# Chains traced in the netlist against the stitching's plan, then shifted through
.PHONY: scan_flush
scan_flush:
	$(call need,$(FINAL_NETLIST))
	@mkdir -p $(CHECKS)/scan
	python3 checks/scan_chains.py $(FINAL_NETLIST) --out $(CHECKS)/scan/chains.txt 2>&1 | tee $(CHECKS)/scan/chains.log
	$(GATE_SIM) $(FINAL_NETLIST) $(GATE_MODELS) checks/scan_flush_tb.sv --top scan_flush_tb \
	  +chains=$(CHECKS)/scan/chains.txt 2>&1 | tee $(CHECKS)/scan/flush.log
	grep -q "^SCAN FLUSH PASS" $(CHECKS)/scan/flush.log

# Control outputs after reset, on the RTL and on the final netlist
XCHECK_RTL ?= $(RTL)

.PHONY: xcheck
xcheck:
	$(call need,$(FINAL_NETLIST))
	@mkdir -p $(CHECKS)/xcheck
	$(GATE_SIM) $(XCHECK_RTL) $(GATE_MODELS) checks/xcheck_tb.sv --top xcheck_tb 2>&1 | tee $(CHECKS)/xcheck/rtl.log
	grep -q "^XCHECK PASS" $(CHECKS)/xcheck/rtl.log
	$(GATE_SIM) $(FINAL_NETLIST) $(GATE_MODELS) checks/xcheck_tb.sv --top xcheck_tb 2>&1 | tee $(CHECKS)/xcheck/netlist.log
	grep -q "^XCHECK PASS" $(CHECKS)/xcheck/netlist.log

# Clock report: insertion, skew, trunk and clock slew of the final layout, one
# run per corner and mode, each with its own Liberty and SPEF. PARASITICS= (empty)
# takes the router's own extraction in place of the SPEF.
FINAL_DB ?= $(FINAL_DIR)/$(DESIGN).odb
PARASITICS ?= build/signoff-slack/parasitics
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES := func shift
CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner).$(mode)))
CLOCK_JOBS := 3
INSERTION_LIMITS := core_clk 4.0 otn_rx_clk 3.5 otn_tx_clk 3.5 apb_clk -
SKEW_LIMIT := 0.6
TRUNK_LIMIT := 0.25

# Sign-off limits clock pin slew at tt only; the other corners are reported
SLEW_LIMIT.tt_025C_1v80 := 0.150

RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
EXTRACT_RULES.ss_100C_1v60 := $(RULES_DIR)/rules.openrcx.sky130A.max.calibre
EXTRACT_RULES.tt_025C_1v80 := $(RULES_DIR)/rules.openrcx.sky130A.nom.calibre
EXTRACT_RULES.ff_n40C_1v95 := $(RULES_DIR)/rules.openrcx.sky130A.min.calibre

run_corner = $(word 1,$(subst ., ,$*))
run_mode = $(word 2,$(subst ., ,$*))
run_spef = $(if $(PARASITICS),$(PARASITICS)/$(run_corner).spef)
run_inputs = $(FINAL_DB) $(CELL_DIR)/lib/sky130_fd_sc_hd__$(run_corner).lib constraints/$(run_mode).sdc \
  $(or $(run_spef),$(EXTRACT_RULES.$(run_corner)))

# Every run is made, with -k, even where another is over a limit; the summary then
# fails on any run that is over a limit or left no verdict
.PHONY: clock_report
clock_report:
	$(call need,$(FINAL_DB))
	@mkdir -p $(CHECKS)/clock
	rm -f $(foreach run,$(CLOCK_RUNS),$(CHECKS)/clock/$(run).figures $(CHECKS)/clock/$(run).txt $(CHECKS)/clock/$(run).log)
	-$(MAKE) --no-print-directory -k -j $(CLOCK_JOBS) -O $(CLOCK_RUNS:%=clock_run.%)
	python3 checks/clock_summary.py --dir $(CHECKS)/clock $(CLOCK_RUNS) 2>&1 | tee $(CHECKS)/clock/summary.txt

# The router's steps here take the threads of any other job
$(CLOCK_RUNS:%=clock_run.%): LAYOUT_THREADS = $(THREADS)

.PHONY: $(CLOCK_RUNS:%=clock_run.%)
$(CLOCK_RUNS:%=clock_run.%): clock_run.%: $(SRAM_LIBS)
	$(call need,$(run_inputs))
	@mkdir -p $(CHECKS)/clock
	IN=$(FINAL_DB) CORNER=$(run_corner) MODE=$(run_mode) LIBERTY=$(CELL_DIR)/lib/sky130_fd_sc_hd__$(run_corner).lib \
	  ODUSAR_VIEWS=$(VIEWS) ODUSAR_SDC=constraints/$(run_mode).sdc ODUSAR_THREADS=$(THREADS) \
	  SPEF="$(run_spef)" EXTRACT_RULES=$(EXTRACT_RULES.$(run_corner)) \
	  REPORT=$(CHECKS)/clock/$*.txt FIGURES=$(CHECKS)/clock/$*.figures \
	  INSERTION_LIMITS="$(INSERTION_LIMITS)" SKEW_LIMIT=$(SKEW_LIMIT) TRUNK_LIMIT=$(TRUNK_LIMIT) \
	  SLEW_LIMIT=$(or $(SLEW_LIMIT.$(run_corner)),-) \
	  $(PNR_RUN) checks/clock_report.tcl 2>&1 | tee $(CHECKS)/clock/$*.log

# The clock report must fail on its edge check once an inverter of core_clk is taken
# out. It reads the changed layout with the router's own extraction, because the
# sign-off SPEF no longer matches it.
POLARITY_DIR = $(CHECKS)/clock_polarity
POLARITY_RUN := ss_100C_1v60.func

clock_polarity_test: LAYOUT_THREADS = $(THREADS)

.PHONY: clock_polarity_test
clock_polarity_test: $(SRAM_LIBS)
	$(call need,$(FINAL_DB))
	@mkdir -p $(POLARITY_DIR)
	rm -f $(POLARITY_DIR)/$(DESIGN).odb $(POLARITY_DIR)/clock/$(POLARITY_RUN).*
	IN=$(FINAL_DB) OUT=$(POLARITY_DIR)/$(DESIGN).odb ODUSAR_VIEWS=$(VIEWS) ODUSAR_THREADS=$(THREADS) $(PNR_RUN) checks/clock_polarity_test.tcl 2>&1 | tee $(POLARITY_DIR)/edit.log
	@if $(MAKE) --no-print-directory clock_run.$(POLARITY_RUN) FINAL_DB=$(POLARITY_DIR)/$(DESIGN).odb PARASITICS= \
	  CHECKS=$(POLARITY_DIR); then \
	  echo "CLOCK POLARITY TEST FAIL: the clock report passed with an inverter taken out"; exit 1; fi
	@grep "arrives inverted at" $(POLARITY_DIR)/clock/$(POLARITY_RUN).txt || \
	  { echo "CLOCK POLARITY TEST FAIL: the clock report failed, but not on the clock edge"; exit 1; }
	@echo "CLOCK POLARITY TEST PASS"

# Idle and full-load standard-cell power, both from gate-level activity of the bench
# over its last multiframe: 8 frames of 1020 words at 11.95 ns
TYPICAL_SPEF ?= $(PARASITICS)/tt_025C_1v80.spef
IDLE_POWER_LIMIT := 0.15
POWER_FRAMES := 8
FRAME_NS := 12189.0
ACTIVITY_RUN = python3 checks/activity.py --sim="$(GATE_SIM)" --activity="$(SIM_ACTIVITY)" \
  --activity-from="$(SIM_ACTIVITY_FROM)" --rtl="$(RTL)" --netlist $(FINAL_NETLIST) \
  --bench "$(GATE_MODELS) $(BENCH_FILES)" --top $(BENCH_TOP) --frames $(POWER_FRAMES) --frame-ns $(FRAME_NS) \
  --out $(CHECKS)/power

# The activity is simulated again only when the netlist, the bench or the scripts change
POWER_TESTS := idle workload
ACTIVITY_FILES := $(POWER_TESTS:%=$(CHECKS)/power/%.pins.saif)

$(CHECKS)/power/inputs.sha: FORCE
	$(call need,$(FINAL_NETLIST))
	$(call inputs_hash,$(FINAL_NETLIST) $(RTL) $(GATE_MODELS) $(BENCH_FILES) checks/activity.py checks/saif_pins.py \
	  checks/netlist.py,$(BENCH_TOP) $(POWER_TESTS) $(POWER_FRAMES) $(FRAME_NS))

$(ACTIVITY_FILES): $(CHECKS)/power/%.pins.saif: $(CHECKS)/power/inputs.sha
	$(ACTIVITY_RUN) --test $*

idle_power: LAYOUT_THREADS = $(THREADS)

.PHONY: idle_power
idle_power: $(SRAM_LIBS) $(ACTIVITY_FILES)
	$(call need,$(FINAL_DB) $(TYPICAL_SPEF) $(ACTIVITY_FILES))
	IN=$(FINAL_DB) ODUSAR_VIEWS=$(VIEWS) ODUSAR_SDC=$(SDC) ODUSAR_THREADS=$(THREADS) SPEF=$(TYPICAL_SPEF) \
	  ACTIVITY_DIR=$(CHECKS)/power REPORT=$(CHECKS)/power/power_report.txt IDLE_LIMIT=$(IDLE_POWER_LIMIT) \
	  $(PNR_RUN) checks/power.tcl 2>&1 | tee $(CHECKS)/power/log.txt

# The route step's global routes, before and after its repairs, end with no gcell
# edge short of free tracks, read from the step's log
ROUTE_LOG ?= $(BUILD)/route/log.txt

.PHONY: route_overflow
route_overflow:
	$(call need,$(ROUTE_LOG))
	@mkdir -p $(CHECKS)/route
	$(ROUTE_LOG_READ) $(ROUTE_LOG) > $(CHECKS)/route/overflow.rpt
	python3 checks/route_overflow.py $(CHECKS)/route/overflow.rpt 2>&1 | tee $(CHECKS)/route/overflow.txt

# Spare islands of the final layout: reach from every logic cell, the islands by region
# and unit, free met2 and met3 tracks around each, and every island's cells, ties,
# clocks and chain
SPARE_REACH_LIMIT := 150
SPARE_UNIT_RADIUS := 75
SPARE_TRACK_MARGIN := 10

spare_check: LAYOUT_THREADS = $(THREADS)

.PHONY: spare_check
spare_check:
	$(call need,$(FINAL_DB))
	@mkdir -p $(CHECKS)/spares
	rm -f $(CHECKS)/spares/report.txt
	IN=$(FINAL_DB) REPORT=$(CHECKS)/spares/report.txt ODUSAR_VIEWS=$(VIEWS) ODUSAR_THREADS=$(THREADS) \
	  REACH_LIMIT=$(SPARE_REACH_LIMIT) UNIT_RADIUS=$(SPARE_UNIT_RADIUS) TRACK_MARGIN=$(SPARE_TRACK_MARGIN) \
	  $(PNR_RUN) checks/spare_islands.tcl 2>&1 | tee $(CHECKS)/spares/log.txt
	grep -q "^SPARE ISLANDS PASS" $(CHECKS)/spares/report.txt

.PHONY: own_checks
own_checks: scan_flush xcheck clock_report idle_power route_overflow spare_check
