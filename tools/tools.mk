# Tool command lines for the Makefile

THREADS ?= 4

# Synthesis: gatesyn runs tools/synth.tcl with the settings in ODUSAR_* variables
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(BUILD)/synth/run.json $(SYNTH_SCRIPT)

# Lint: gatesyn's rules for hand-written RTL, with the kit's cells and the SRAM models as trusted files
LINT_RUN = $(SYNTH) lint --rules chip --threads $(THREADS)
LINT_OURS = $(CELL_DIR)/verilog/sky130_fd_sc_hd__blackbox.v $(SRAM_MODELS)

# Place and route: laypnr takes OpenROAD's command line and Tcl
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# laypnr's own commands for a layout step, sourced by the step as STEP_NAME.tcl
PNR_HOOKS = tools/hooks

# The route step's overflow and dropped rules, from laypnr's messages in its log
ROUTE_LOG_READ = python3 tools/route_log.py

# Simulation: poppy compiles and runs in one call, four-state
SIM = poppy
SIM_RUN = $(SIM) sim --threads $(THREADS)

# Equivalence: gatesyn writes the reference, eqcheck proves the netlist against it
EQUIV = eqcheck
EQUIV_RUN = tools/equiv.sh
EQUIV_WALL_S = 3600

# Versions, for tools/README.rst
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# Simulation activity as SAIF: the bench's design scope, the file, and the window's start in ps
SIM_ACTIVITY = --activity-scope odusar_tb.dut --activity
SIM_ACTIVITY_FROM = --activity-from

# ECO: gatesyn maps an ECO's changed cones onto the spare islands' kinds of cells
ECO_SYNTH_SCRIPT = tools/eco_synth.tcl
ECO_SYNTH_RUN = $(SYNTH) $(ECO_SYNTH_SCRIPT)
ECO_SPARE_CELLS = $(addprefix sky130_fd_sc_hd__,nand2_2 nor2_2 inv_2 mux2_2 a21oi_2 o21ai_2 xor2_1 buf_4 conb_1)
