// Four-state check that no control output is unknown once its domain is out of reset
`timescale 1ns / 1ps
module xcheck_tb;
  localparam real RUN_NS = 8000.0;

  // Clocks at their functional periods, each on its own phase
  logic core_clk = 0;
  logic otn_rx_clk = 0;
  logic otn_tx_clk = 0;
  logic apb_clk = 0;
  initial begin
    #2.3;
    forever #5.0 core_clk = ~core_clk;
  end
  initial begin
    #5.1;
    forever #5.975 otn_rx_clk = ~otn_rx_clk;
  end
  initial begin
    #1.7;
    forever #5.975 otn_tx_clk = ~otn_tx_clk;
  end
  initial begin
    #7.9;
    forever #10.0 apb_clk = ~apb_clk;
  end

  // Resets fall just after time 0, so that every asynchronous reset sees an edge, and
  // stay low for longer than each minimum; the domains are released one at a time
  logic core_rst_n = 1;
  logic otn_rx_rst_n = 1;
  logic otn_tx_rst_n = 1;
  logic apb_presetn = 1;
  bit core_up = 0;
  bit rx_up = 0;
  bit tx_up = 0;
  bit apb_up = 0;
  initial begin
    #0.1;
    core_rst_n = 0;
    otn_rx_rst_n = 0;
    otn_tx_rst_n = 0;
    apb_presetn = 0;
    #499.9;
    otn_rx_rst_n = 1;
    rx_up = 1;
    #13.3;
    otn_tx_rst_n = 1;
    tx_up = 1;
    #13.3;
    apb_presetn = 1;
    apb_up = 1;
    #7.1;
    core_rst_n = 1;
    core_up = 1;
  end

  // Idle inputs: no words, no packets, the fabric ready
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [127:0] otn_tx_data;
  logic         otn_tx_valid;
  logic         otn_tx_fp;
  logic [127:0] fab_tx_data;
  logic         fab_tx_valid;
  logic         fab_tx_sop;
  logic         fab_tx_eop;
  logic [4:0]   fab_tx_bytes;
  logic         fab_rx_ready;
  logic [15:0]  scan_out;

  odusar dut (
    .otn_rx_clk   (otn_rx_clk),
    .otn_rx_rst_n (otn_rx_rst_n),
    .otn_rx_data  ('0),
    .otn_rx_valid (1'b0),
    .otn_rx_fp    (1'b0),
    .otn_tx_clk   (otn_tx_clk),
    .otn_tx_rst_n (otn_tx_rst_n),
    .otn_tx_data  (otn_tx_data),
    .otn_tx_valid (otn_tx_valid),
    .otn_tx_fp    (otn_tx_fp),
    .fab_tx_data  (fab_tx_data),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (1'b1),
    .fab_tx_sop   (fab_tx_sop),
    .fab_tx_eop   (fab_tx_eop),
    .fab_tx_bytes (fab_tx_bytes),
    .fab_rx_data  ('0),
    .fab_rx_valid (1'b0),
    .fab_rx_ready (fab_rx_ready),
    .fab_rx_sop   (1'b0),
    .fab_rx_eop   (1'b0),
    .fab_rx_bytes ('0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_presetn  (apb_presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   ('0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Unknown control outputs, sampled on each rising edge of their domain's clock
  int unknown = 0;
  int cycles [4];
  task automatic note(input string name, input logic [4:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("xcheck: %s is %b at %0.1f ns", name, value, $realtime);
      unknown++;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_up) begin
      cycles[0]++;
      note("fab_tx_valid", fab_tx_valid);
      note("fab_tx_sop", fab_tx_sop);
      note("fab_tx_eop", fab_tx_eop);
      note("fab_tx_bytes", fab_tx_bytes);
      note("fab_rx_ready", fab_rx_ready);
    end
  end
  always @(posedge otn_tx_clk) begin
    if (tx_up) begin
      cycles[2]++;
      note("otn_tx_valid", otn_tx_valid);
      note("otn_tx_fp", otn_tx_fp);
    end
  end
  always @(posedge otn_rx_clk) begin
    if (rx_up) cycles[1]++;
  end
  always @(posedge apb_clk) begin
    if (apb_up) begin
      cycles[3]++;
      note("apb_pready", apb_pready);
      note("apb_pslverr", apb_pslverr);
    end
  end

  // A few APB reads: identity, provisioning, line and path status
  task automatic read(input logic [11:0] address);
    int waits;
    @(posedge apb_clk);
    apb_paddr <= #1 address;
    apb_psel <= #1 1;
    apb_penable <= #1 0;
    @(posedge apb_clk);
    apb_penable <= #1 1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    $display("xcheck: read %03x: %h after %0d waits%s", address, apb_prdata, waits, apb_pslverr === 1'b1 ? ", error" : "");
    apb_psel <= #1 0;
    apb_penable <= #1 0;
  endtask

  initial begin
    wait (core_up);
    #1000.0;
    read(12'h000);
    read(12'h010);
    read(12'h01C);
    read(12'h040);
    read(12'h100);
    read(12'h1E0);
  end

  initial begin
    #RUN_NS;
    $display("xcheck: %0d core, %0d otn_rx, %0d otn_tx, %0d apb cycles after reset", cycles[0], cycles[1], cycles[2],
             cycles[3]);
    if ($isunknown({otn_tx_data, fab_tx_data})) $display("xcheck: note: data outputs hold unknown bits at the end");
    if (unknown == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d unknown control outputs", unknown);
    $finish;
  end
endmodule
