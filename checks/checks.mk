# Own checks beside sign-off: scan shift, unknown outputs after reset, clock tree, idle power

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
