// Top-level testbench of odusar
`timescale 1ns / 1ps
module odusar_tb;
  import odusar_model_pkg::*;
  import odusar_tb_pkg::*;

  // Register map
  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CONFIG          = 12'h004;
  localparam logic [11:0] PROV_RX         = 12'h010;
  localparam logic [11:0] PROV_TX         = 12'h014;
  localparam logic [11:0] TX_CM_NOMINAL   = 12'h018;
  localparam logic [11:0] APPLY           = 12'h01C;
  localparam logic [11:0] LINE_STATUS     = 12'h040;
  localparam logic [11:0] RX_FRAME_ERRORS = 12'h044;
  localparam logic [11:0] TX_MALFORMED    = 12'h048;
  localparam logic [11:0] TX_UNDERRUNS    = 12'h04C;
  localparam logic [11:0] TX_DISCARDED    = 12'h050;
  localparam logic [11:0] PATH_STATUS     = 12'h100;
  localparam logic [11:0] RX_PACKETS      = 12'h104;
  localparam logic [11:0] RX_DROPPED      = 12'h108;
  localparam logic [11:0] RX_JC_ERRORS    = 12'h10C;
  localparam logic [11:0] TX_PACKETS      = 12'h110;
  localparam logic [11:0] TX_LOST         = 12'h114;
  localparam logic [11:0] TX_LATE         = 12'h118;
  localparam logic [11:0] TX_RESYNCS      = 12'h11C;

  localparam real FRAME_NS = 1020.0 * 11.95;
  localparam real MULTIFRAME_NS = 8.0 * FRAME_NS;
  localparam real TX_PERIOD_NS = 11.9503;
  localparam real APB_PERIOD_NS = 19.99;

  function automatic logic [11:0] path_register(input logic [11:0] base, input int path);
    return base + 12'(32 * path);
  endfunction

  // Clocks, each on its own phase

  real core_period = 10.0;
  logic core_clk = 0;
  logic otn_rx_clk = 0;
  logic otn_tx_clk = 0;
  logic apb_clk = 0;
  longint core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #2.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #5.1;
    forever #(11.95 / 2.0) otn_rx_clk = ~otn_rx_clk;
  end

  // The transmit line runs 25 ppm slow, so its edges are placed from the
  // start time to keep the period exact on the 1 ps grid
  initial begin
    real edge_time;
    edge_time = 1.7;
    forever begin
      #(edge_time - $realtime);
      otn_tx_clk = ~otn_tx_clk;
      edge_time += TX_PERIOD_NS / 2.0;
    end
  end

  initial begin
    #7.9;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) core_cycles++;

  // Resets and the block

  logic core_rst_n = 1;
  logic otn_rx_rst_n = 1;
  logic otn_tx_rst_n = 1;
  logic apb_presetn = 1;

  logic [127:0] otn_rx_data;
  logic         otn_rx_valid;
  logic         otn_rx_fp;
  logic [127:0] otn_tx_data;
  logic         otn_tx_valid;
  logic         otn_tx_fp;
  logic [127:0] fab_tx_data;
  logic         fab_tx_valid;
  logic         fab_tx_ready;
  logic         fab_tx_sop;
  logic         fab_tx_eop;
  logic [4:0]   fab_tx_bytes;
  logic [127:0] fab_rx_data;
  logic         fab_rx_valid;
  logic         fab_rx_ready;
  logic         fab_rx_sop;
  logic         fab_rx_eop;
  logic [4:0]   fab_rx_bytes;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  odusar dut (
    .otn_rx_clk   (otn_rx_clk),
    .otn_rx_rst_n (otn_rx_rst_n),
    .otn_rx_data  (otn_rx_data),
    .otn_rx_valid (otn_rx_valid),
    .otn_rx_fp    (otn_rx_fp),
    .otn_tx_clk   (otn_tx_clk),
    .otn_tx_rst_n (otn_tx_rst_n),
    .otn_tx_data  (otn_tx_data),
    .otn_tx_valid (otn_tx_valid),
    .otn_tx_fp    (otn_tx_fp),
    .fab_tx_data  (fab_tx_data),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_ready (fab_tx_ready),
    .fab_tx_sop   (fab_tx_sop),
    .fab_tx_eop   (fab_tx_eop),
    .fab_tx_bytes (fab_tx_bytes),
    .fab_rx_data  (fab_rx_data),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_ready (fab_rx_ready),
    .fab_rx_sop   (fab_rx_sop),
    .fab_rx_eop   (fab_rx_eop),
    .fab_rx_bytes (fab_rx_bytes),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_presetn  (apb_presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  odu2_source u_source (
    .clk   (otn_rx_clk),
    .data  (otn_rx_data),
    .valid (otn_rx_valid),
    .fp    (otn_rx_fp)
  );

  odu2_monitor u_monitor (
    .clk   (otn_tx_clk),
    .data  (otn_tx_data),
    .valid (otn_tx_valid),
    .fp    (otn_tx_fp)
  );

  fabric_model u_fabric (
    .clk      (core_clk),
    .tx_data  (fab_tx_data),
    .tx_valid (fab_tx_valid),
    .tx_ready (fab_tx_ready),
    .tx_sop   (fab_tx_sop),
    .tx_eop   (fab_tx_eop),
    .tx_bytes (fab_tx_bytes),
    .rx_data  (fab_rx_data),
    .rx_valid (fab_rx_valid),
    .rx_ready (fab_rx_ready),
    .rx_sop   (fab_rx_sop),
    .rx_eop   (fab_rx_eop),
    .rx_bytes (fab_rx_bytes)
  );

  apb_master u_apb (
    .clk     (apb_clk),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Outputs while their domain is in reset, and known once it is out

  bit  tx_line_in_reset = 1;
  bit  apb_in_reset = 1;
  real apb_release_time = 0.0;
  bit  outputs_settled = 0;

  always @(posedge otn_tx_clk) begin
    if ((tx_line_in_reset || (otn_tx_fp === 1'b1 && fault("reset_outputs"))) && (otn_tx_valid !== 1'b0 || otn_tx_fp !== 1'b0)) begin
      fail("otn_tx_valid or otn_tx_fp high while the transmit line is in reset");
    end
    if (outputs_settled && !tx_line_in_reset && !core_in_reset && (^{otn_tx_valid, otn_tx_fp} === 1'bx)) begin
      fail("otn_tx_valid or otn_tx_fp unknown after reset");
    end
  end

  always @(posedge core_clk) begin
    if (core_in_reset && fab_rx_ready !== 1'b0) fail("fab_rx_ready high while the core is in reset");
    if (outputs_settled && !core_in_reset && (^{fab_tx_valid, fab_rx_ready} === 1'bx)) begin
      fail("fab_tx_valid or fab_rx_ready unknown after reset");
    end
  end

  always @(posedge apb_clk) begin
    if (apb_in_reset && apb_pready !== 1'b0) fail("apb_pready high while the APB logic is in reset");
    if (outputs_settled && !apb_in_reset && $realtime > apb_release_time + 3.0 * APB_PERIOD_NS
        && ^{apb_pready, apb_pslverr} === 1'bx) begin
      fail("apb_pready or apb_pslverr unknown after reset");
    end
  end

  // apb_prdata changes only in the cycle in which apb_pready rises, and holds between transfers
  logic [31:0] prdata_before;
  bit          pready_before = 0;
  bit          prdata_known = 0;

  always @(negedge apb_clk) begin
    if (apb_presetn !== 1'b1) begin
      prdata_known = 0;
    end else begin
      if (prdata_known && apb_prdata !== prdata_before && !(apb_pready === 1'b1 && !pready_before)) begin
        fail($sformatf("apb_prdata changed from %08x to %08x with no response starting", prdata_before, apb_prdata));
      end
      prdata_before = apb_prdata;
      pready_before = (apb_pready === 1'b1);
      prdata_known = 1;
    end
  end

  // Watchdog

  real watchdog_us = 3000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    $finish;
  end

  // APB helpers

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    u_apb.write_ok(address, value);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    u_apb.read_ok(address, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] value;
    u_apb.read_ok(address, value);
    if (fault("apb_read")) expected = ~expected;
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %08x where %08x was due", name, value & mask, expected & mask));
    end
  endtask

  task automatic expect_range(input logic [11:0] address, input longint low, input longint high, input string name);
    logic [31:0] value;
    u_apb.read_ok(address, value);
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s reads %0d where %0d to %0d was due", name, value, low, high));
    end
  endtask

  // Provisioning: registers, apply, and the bench's expectations of both directions

  logic [PATHS-1:0] prov_rx_register = '0;
  logic [PATHS-1:0] prov_tx_register = '0;
  int applies_since_reset = 0;

  task automatic wait_apply_done(output real done);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(APPLY, value);
      polls++;
    end while (value[0] && polls < 200);
    if (value[0]) fail("APPLY stays busy");
    done = $realtime;
  endtask

  task automatic apply(input logic [PATHS-1:0] rx, input logic [PATHS-1:0] tx);
    write_provisioning(rx, tx);
    send_apply(rx, tx);
  endtask

  task automatic write_provisioning(input logic [PATHS-1:0] rx, input logic [PATHS-1:0] tx);
    write_register(PROV_RX, 32'(rx));
    write_register(PROV_TX, 32'(tx));
    write_register(TX_CM_NOMINAL, 32'(tx_nominal));
  endtask

  task automatic send_apply(input logic [PATHS-1:0] rx, input logic [PATHS-1:0] tx);
    real sent;
    real done;
    bit error;
    for (int p = 0; p < PATHS; p++) begin
      if (tx[p] != tx_prov_core[p]) tx_prov_unsure[p] = 1;
    end
    sent = $realtime;
    u_apb.write(APPLY, 32'h1, error);
    if (error) fail("APPLY write ended with PSLVERR");
    applies_since_reset++;
    wait_apply_done(done);
    note_apply(rx, tx, sent, done);
  endtask

  function automatic void note_apply(input logic [PATHS-1:0] rx, input logic [PATHS-1:0] tx, input real sent,
                                     input real done);
    prov_rx_register = rx;
    prov_tx_register = tx;
    for (int p = 0; p < PATHS; p++) begin
      if (rx[p] && !rx_prov[p]) begin
        rx_prov[p] = 1;
        rx_gate_lo[p] = sent;
        rx_gate_hi[p] = done;
      end else if (!rx[p] && rx_prov[p]) begin
        rx_prov[p] = 0;
        rx_stop_kind[p] = 1;
        rx_stop_after[p] = done;
        rx_restart_allowed[p] = 1;
      end
      if (tx[p] != tx_prov_core[p]) begin
        tx_change(p, sent, done, tx[p]);
        tx_prov_core[p] = tx[p];
        far_model[p] = jb_reset();
        if (!tx[p]) tx_allow_realign(p, 0, 0);
      end
      tx_prov_unsure[p] = 0;
    end
  endfunction

  // Source timing: the first multiframe boundary of the receive line at a chosen time

  task automatic start_source(input real boundary);
    int frames_ahead;
    real start;
    frames_ahead = 0;
    while (frames_ahead < 7 && boundary - real'(frames_ahead + 1) * FRAME_NS > $realtime + 100.0) frames_ahead++;
    start = boundary - real'(frames_ahead) * FRAME_NS;
    wait_until(start);
    u_source.mfas_start = (8 - frames_ahead) % 8;
    u_source.enable = 1;
  endtask

  // Transmit line boundary ahead, from the monitor's frames
  task automatic next_tx_boundary(output real boundary);
    wait (u_monitor.frames > 0);
    boundary = u_monitor.frame_time + real'(8 - u_monitor.mfas % 8) * FRAME_NS * TX_PERIOD_NS / 11.95;
    if (boundary < $realtime + 3000.0) boundary += MULTIFRAME_NS * TX_PERIOD_NS / 11.95;
  endtask

  // Provision both directions so that the transmit slot carries data before
  // the first packet reaches the jitter buffer
  task automatic provision_both(input logic [PATHS-1:0] paths, output real rx_boundary);
    real tx_boundary;
    next_tx_boundary(tx_boundary);
    apply(paths, paths);
    rx_boundary = tx_boundary - 5000.0;
    if (rx_boundary < $realtime + 1500.0) rx_boundary = $realtime + 1500.0;
    start_source(rx_boundary);
  endtask

  task automatic wait_rx_running(input logic [PATHS-1:0] paths, input real limit_us);
    real limit;
    bit all;
    limit = $realtime + limit_us * 1000.0;
    do begin
      @(posedge core_clk);
      all = 1;
      for (int p = 0; p < PATHS; p++) if (paths[p] && (!rx_running[p] || rx_packets[p] < 1)) all = 0;
    end while (!all && $realtime < limit);
    if (!all) fail($sformatf("receive paths %08b did not start within %0.0f us", paths, limit_us));
  endtask

  task automatic wait_tx_data(input logic [PATHS-1:0] paths, input real limit_us);
    real limit;
    bit all;
    limit = $realtime + limit_us * 1000.0;
    do begin
      @(posedge otn_tx_clk);
      all = 1;
      for (int p = 0; p < PATHS; p++) if (paths[p] && u_monitor.mode[p] != 1) all = 0;
    end while (!all && $realtime < limit);
    if (!all) fail($sformatf("transmit paths %08b sent no client data within %0.0f us", paths, limit_us));
  endtask

  task automatic wait_tx_multiframes(input int count);
    longint target;
    target = u_monitor.multiframes + count;
    wait (u_monitor.multiframes >= target);
  endtask

  // Counters against the bench's own counts

  task automatic check_counters(input logic [PATHS-1:0] paths, input int rx_slack, input int tx_slack);
    logic [31:0] value;
    int seen;
    expect_register(TX_UNDERRUNS, 0, 32'hFFFFFFFF, "TX_UNDERRUNS");
    expect_register(TX_MALFORMED, exp_tx_malformed, 32'hFFFFFFFF, "TX_MALFORMED");
    expect_range(TX_DISCARDED, exp_tx_discarded, exp_tx_discarded + exp_tx_either, "TX_DISCARDED");
    for (int p = 0; p < PATHS; p++) begin
      if (!paths[p]) continue;
      seen = rx_packets[p];
      read_register(path_register(RX_PACKETS, p), value);
      if (int'(value) < seen - rx_slack || int'(value) > rx_packets[p] + rx_slack) begin
        fail($sformatf("path %0d: RX_PACKETS %0d, the fabric took %0d", p, value, seen));
      end
      expect_register(path_register(RX_DROPPED, p), rx_gaps[p], 32'hFFFFFFFF, $sformatf("path %0d RX_DROPPED", p));
      expect_register(path_register(RX_JC_ERRORS, p), rx_jc_errors[p], 32'hFFFFFFFF,
                      $sformatf("path %0d RX_JC_ERRORS", p));
      seen = exp_tx_packets[p];
      read_register(path_register(TX_PACKETS, p), value);
      if (int'(value) < seen - tx_slack || int'(value) > exp_tx_packets[p] + tx_slack) begin
        fail($sformatf("path %0d: TX_PACKETS %0d, the bench wrote %0d", p, value, seen));
      end
      expect_range(path_register(TX_LOST, p), exp_tx_lost[p] - tx_lost_less[p], exp_tx_lost[p],
                   $sformatf("path %0d TX_LOST", p));
      expect_register(path_register(TX_LATE, p), exp_tx_late[p], 32'hFFFFFFFF, $sformatf("path %0d TX_LATE", p));
      expect_range(path_register(TX_RESYNCS, p), exp_tx_resyncs[p], exp_tx_resyncs[p] + tx_resync_extra[p],
                   $sformatf("path %0d TX_RESYNCS", p));
    end
  endtask

  // PATH_STATUS is taken in one cycle, so bit 14 always agrees with the state in bits 31:30
  function automatic void check_status_word(input int path, input logic [31:0] value);
    if (value[14] !== (value[31:30] == 2'd3) || fault("status_word")) begin
      fail($sformatf("path %0d: PATH_STATUS %08x shows transmit state %0d with run bit %b", path, value,
                     value[31:30], value[14]));
    end
  endfunction

  task automatic check_path_status(input int path, input bit rx_on, input bit tx_run);
    logic [31:0] value;
    read_register(path_register(PATH_STATUS, path), value);
    check_status_word(path, value);
    if (value[15] !== rx_on) fail($sformatf("path %0d: PATH_STATUS receive running %b", path, value[15]));
    if (rx_on && (int'(value[13:0]) < NOMINAL_CM - 1 || int'(value[13:0]) > NOMINAL_CM + 1)) begin
      fail($sformatf("path %0d: PATH_STATUS receive Cm %0d", path, value[13:0]));
    end
    if (tx_run) begin
      if (value[31:30] !== 2'd3 || value[14] !== 1'b1) begin
        fail($sformatf("path %0d: PATH_STATUS transmit state %0d run %b", path, value[31:30], value[14]));
      end
      if (int'(value[29:16]) < tx_nominal - CM_SWING || int'(value[29:16]) > tx_nominal + CM_SWING) begin
        fail($sformatf("path %0d: PATH_STATUS transmit Cm %0d", path, value[29:16]));
      end
    end
  endtask

  // With every regional gate off, a core-register read starts the status gate
  // first and waits one APB cycle longer than while any gate runs. The frame
  // generator's filter start turns the mapper and status gates on for an edge
  // at frame 7 of each multiframe, so the reads keep to line frames 1 to 5.
  localparam int GATES_OFF_WAITS = 8;

  task automatic expect_gates_off(input string where);
    logic [31:0] value;
    bit error;
    int taken;
    int shortest;
    taken = 0;
    shortest = 1000;
    while (taken < 24) begin
      if (!u_monitor.locked || !(u_monitor.mfas % 8 inside {[1:5]})) begin
        @(u_monitor.frames);
        continue;
      end
      u_apb.read(LINE_STATUS, value, error);
      if (error) fail($sformatf("LINE_STATUS read %s ended with PSLVERR", where));
      if (u_apb.last_waits < shortest) shortest = u_apb.last_waits;
      taken++;
      #(1.37 * (taken % 13));
    end
    $display("bench: %0d reads %s, the shortest waited %0d cycles", taken, where, shortest);
    if (fault("gates_off")) shortest--;
    if (shortest < GATES_OFF_WAITS) begin
      fail($sformatf("a read %s waited %0d cycles, so a regional clock gate was on", where, shortest));
    end
  endtask

  // Throughput over the whole multiframes measured, summed over paths, in the slower direction
  task automatic report_throughput(input logic [PATHS-1:0] paths);
    real receive;
    real transmit;
    receive = 0.0;
    transmit = 0.0;
    for (int p = 0; p < PATHS; p++) begin
      if (!paths[p]) continue;
      receive += rx_rate_mbps(p, $realtime);
      if (tx_span_ns[p] > 0.0) transmit += tx_bytes[p] * 8.0 / tx_span_ns[p] * 1000.0;
    end
    if (fault("throughput")) transmit = 0.99 * transmit;
    $display("bench: receive %0.1f Mb/s, transmit %0.1f Mb/s", receive, transmit);
    $display("FIGURE throughput_mbps %0d", int'(receive < transmit ? receive : transmit));
    if ((receive < transmit ? receive : transmit) < 9950.0 && paths == '1) begin
      fail("throughput below 9950 Mb/s at 8 paths");
    end
  endtask

  // Resets

  // The resets fall just after time 0, so that every asynchronous reset sees an edge
  task automatic reset_all();
    #0.1;
    core_rst_n = 0;
    otn_rx_rst_n = 0;
    otn_tx_rst_n = 0;
    apb_presetn = 0;
    core_in_reset = 1;
    tx_line_in_reset = 1;
    apb_in_reset = 1;
    #499.9;
    otn_rx_rst_n = 1;
    otn_tx_rst_n = 1;
    tx_line_in_reset = 0;
    #13.3;
    apb_presetn = 1;
    apb_in_reset = 0;
    apb_release_time = $realtime;
    #7.1;
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_time = $realtime;
    outputs_settled = 1;
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(APPLY, value);
      polls++;
    end while (!value[1] && polls < 100);
    if (!value[1]) fail("APPLY never shows the core ready");
  endtask

  // End of a run

  task automatic finish_run();
    $display("bench: %0d packets taken from fab_tx, %0d records delivered on fab_rx, %0d malformed, %0d discarded",
             u_fabric.captured, u_fabric.delivered, exp_tx_malformed, exp_tx_discarded);
    for (int p = 0; p < PATHS; p++) begin
      $display("bench: path %0d: %0d packets in, %0d dropped, started %0d times; out %0d words matched, %0d ODU-AIS bytes; far end %0d written, %0d lost, %0d late, %0d resyncs",
               p, rx_packets[p], rx_gaps[p], rx_starts[p], u_monitor.matched_words[p], u_monitor.ais_bytes[p],
               exp_tx_packets[p], exp_tx_lost[p], exp_tx_late[p], exp_tx_resyncs[p]);
    end
    $display("FIGURE cycles %0d", core_cycles);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // Tests

  task automatic test_workload();
    real rx_boundary;
    u_fabric.loopback = 1;
    u_fabric.jitter_ns = 400;
    for (int p = 0; p < PATHS; p++) begin
      u_source.rate[p] = 1024 * NOMINAL_CM + 150 * (p - 3);
      u_fabric.delay_ns[p] = 1500.0 + 100.0 * p;
    end
    provision_both('1, rx_boundary);
    wait_rx_running('1, 220.0);
    wait_tx_data('1, 120.0);

    // Measure over whole multiframes of both lines from here
    wait_tx_multiframes(1);
    tx_measure_from = $realtime - 1.0;
    rx_measure_from = $realtime;
    wait_tx_multiframes(2);
    #1000.0;
    report_throughput('1);
    for (int p = 0; p < PATHS; p++) check_path_status(p, 1, 1);
    check_counters('1, 1, 1);
    expect_register(RX_FRAME_ERRORS, 0, 32'hFFFFFFFF, "RX_FRAME_ERRORS");
    expect_register(LINE_STATUS, 1, 32'h1, "LINE_STATUS");
  endtask

  task automatic test_idle();
    u_fabric.loopback = 1;
    start_source($realtime + 1000.0);
    expect_gates_off("with no path provisioned");
    wait_tx_multiframes(2);
    for (int s = 0; s < SLOTS; s++) begin
      if (u_monitor.announced[s] != 0) fail($sformatf("slot %0d announces Cm %0d with no path provisioned", s + 1,
                                                      u_monitor.announced[s]));
    end
    if (u_fabric.captured != 0) fail("fab_tx sent packets with no path provisioned");
    check_counters('1, 0, 0);
    expect_register(LINE_STATUS, 1, 32'h1, "LINE_STATUS");
    expect_register(RX_FRAME_ERRORS, 0, 32'hFFFFFFFF, "RX_FRAME_ERRORS");
  endtask

  function automatic bit mapped(input logic [11:0] address);
    if (address inside {ID, CONFIG, PROV_RX, PROV_TX, TX_CM_NOMINAL, APPLY}) return 1;
    if (address inside {LINE_STATUS, RX_FRAME_ERRORS, TX_MALFORMED, TX_UNDERRUNS, TX_DISCARDED}) return 1;
    if (address >= 12'h100 && address < 12'h100 + 12'(32 * PATHS)) return 1;
    return 0;
  endfunction

  function automatic bit core_side(input logic [11:0] address);
    return address >= 12'h040;
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    bit error;
    real sent;
    real done;
    start_source($realtime + 500.0);

    // Reset values
    expect_register(ID, 32'h4F445530, 32'hFFFFFFFF, "ID");
    expect_register(CONFIG, PATHS, 32'hFFFFFFFF, "CONFIG");
    expect_register(PROV_RX, 0, 32'hFFFFFFFF, "PROV_RX");
    expect_register(PROV_TX, 0, 32'hFFFFFFFF, "PROV_TX");
    expect_register(TX_CM_NOMINAL, NOMINAL_CM, 32'hFFFFFFFF, "TX_CM_NOMINAL");
    expect_register(APPLY, 32'h2, 32'hFFFFFFFF, "APPLY");

    // Read and write, unused bits read 0
    write_register(PROV_RX, 32'hFFFFFFFF);
    expect_register(PROV_RX, 32'h000000FF, 32'hFFFFFFFF, "PROV_RX all ones");
    write_register(PROV_TX, 32'hFFFFFFFF);
    expect_register(PROV_TX, 32'h000000FF, 32'hFFFFFFFF, "PROV_TX all ones");
    write_register(TX_CM_NOMINAL, 32'hFFFFFFFF);
    expect_register(TX_CM_NOMINAL, 32'h00003FFF, 32'hFFFFFFFF, "TX_CM_NOMINAL all ones");
    write_register(PROV_RX, 32'h0000005A);
    expect_register(PROV_RX, 32'h0000005A, 32'hFFFFFFFF, "PROV_RX");
    write_register(PROV_TX, 32'h000000A5);
    expect_register(PROV_TX, 32'h000000A5, 32'hFFFFFFFF, "PROV_TX");

    // Written but not applied: the core keeps its defaults
    write_register(PROV_RX, 32'h0);
    write_register(PROV_TX, 32'h1);
    write_register(TX_CM_NOMINAL, 32'd15100);

    // Every word address: mapped ones answer, the rest end with PSLVERR
    for (int a = 0; a < 4096; a += 4) begin
      u_apb.read(12'(a), value, error);
      if (error == mapped(12'(a))) begin
        fail($sformatf("read of %03x: PSLVERR %b", a, error));
      end
      if (!error && core_side(12'(a)) && u_apb.last_waits > 16) begin
        fail($sformatf("read of %03x took %0d wait cycles", a, u_apb.last_waits));
      end
      if (!error && core_side(12'(a)) && a != LINE_STATUS && a < 12'h100 && value != 0) begin
        fail($sformatf("counter %03x reads %0d with no traffic", a, value));
      end
    end

    // Writes to read-only and unmapped addresses, misaligned accesses
    for (int a = 0; a < 4096; a += 4) begin
      if (a inside {PROV_RX, PROV_TX, TX_CM_NOMINAL, APPLY}) continue;
      if (!mapped(12'(a)) && (a % 64) != 8) continue;
      u_apb.write(12'(a), 32'hFFFFFFFF, error);
      if (!error) fail($sformatf("write to %03x did not end with PSLVERR", a));
    end
    expect_register(ID, 32'h4F445530, 32'hFFFFFFFF, "ID after writes");
    expect_register(CONFIG, PATHS, 32'hFFFFFFFF, "CONFIG after writes");
    for (int a = 0; a < 32; a++) begin
      if (a % 4 == 0) continue;
      u_apb.write(12'(a), 32'hFFFFFFFF, error);
      if (!error) fail($sformatf("misaligned write to %03x did not end with PSLVERR", a));
      u_apb.read(12'(a), value, error);
      if (!error) fail($sformatf("misaligned read of %03x did not end with PSLVERR", a));
    end
    u_apb.read(12'h041, value, error);
    if (!error) fail("misaligned read of 041 did not end with PSLVERR");
    expect_register(PROV_RX, 32'h0, 32'hFFFFFFFF, "PROV_RX after misaligned writes");
    expect_register(PROV_TX, 32'h1, 32'hFFFFFFFF, "PROV_TX after misaligned writes");
    expect_register(TX_CM_NOMINAL, 15100, 32'hFFFFFFFF, "TX_CM_NOMINAL after misaligned writes");

    // Apply, busy, and an apply while busy
    write_register(APPLY, 32'h0);
    expect_register(APPLY, 32'h2, 32'hFFFFFFFF, "APPLY after writing 0");
    tx_nominal = 15100;
    sent = $realtime;
    write_register(APPLY, 32'h1);
    u_apb.read(APPLY, value, error);
    if (error || value[0] !== 1'b1) fail($sformatf("APPLY reads %08x just after an apply", value));
    wait_apply_done(done);
    note_apply('0, 8'h01, sent, done);
    sent = $realtime;
    write_register(APPLY, 32'h1);
    u_apb.write(APPLY, 32'h1, error);
    if (!error) fail("APPLY while busy did not end with PSLVERR");
    write_register(PROV_TX, 32'h3);
    wait_apply_done(done);
    note_apply('0, 8'h01, sent, done);
    expect_register(APPLY, 32'h2, 32'hFFFFFFFF, "APPLY when done");
    expect_register(PROV_TX, 32'h3, 32'hFFFFFFFF, "PROV_TX after the refused apply");

    // The slot of path 0 starts at the next boundary with the applied Cm;
    // path 1 stays empty
    wait_tx_multiframes(2);
    if (u_monitor.announced[0] != 15100) fail($sformatf("path 0 announces Cm %0d after the apply",
                                                        u_monitor.announced[0]));
    if (u_monitor.announced[1] != 0) fail("path 1 announces a Cm from a refused apply");
    read_register(path_register(PATH_STATUS, 0), value);
    if (int'(value[29:16]) != 15100 || value[31:30] != 2'd0) begin
      fail($sformatf("path 0: PATH_STATUS %08x, transmit Cm 15100 in the sync state was due", value));
    end
    expect_register(LINE_STATUS, 1, 32'h1, "LINE_STATUS");

    // TX_CM_NOMINAL changed while paths 0 and 1 carry ODU-AIS: the multiframe
    // after the change must still follow the Cm of 15100 that its JC bytes
    // announced. The bench takes the new nominal once slot 2's JC bytes of
    // the current multiframe are out, since they still carry the old one.
    apply('0, 8'h03);
    wait_tx_multiframes(2);
    write_register(TX_CM_NOMINAL, 32'(NOMINAL_CM));
    send_apply('0, 8'h03);
    do @(u_monitor.frames); while (u_monitor.mfas % 8 != 2);
    tx_nominal = NOMINAL_CM;
    wait_tx_multiframes(2);
    if (u_monitor.announced[1] != NOMINAL_CM) fail($sformatf("path 1 announces Cm %0d after TX_CM_NOMINAL changed",
                                                            u_monitor.announced[1]));
    apply('0, 8'h01);
    test_underruns();
  endtask

  // A core clock of 14 ns gives the frame generator 71 Mwords/s against the
  // line's 78, so the tx FIFO runs dry and otn_tx lacks words
  task automatic test_underruns();
    logic [31:0] value;
    real slow_ns;
    expect_register(TX_UNDERRUNS, 0, 32'hFFFFFFFF, "TX_UNDERRUNS before the slow core clock");
    slow_ns = 10000.0;
    u_monitor.relock_allowed = 1;
    u_monitor.ignore = 1;
    core_period = 14.0;
    #(slow_ns);
    core_period = 10.0;
    #(2.0 * FRAME_NS);
    u_monitor.restart_paths(1, 0);
    u_monitor.ignore = 0;
    #(2.5 * FRAME_NS);
    if (!u_monitor.locked) fail("otn_tx did not send frames again after the underruns");
    u_monitor.relock_allowed = 0;
    read_register(TX_UNDERRUNS, value);
    $display("bench: %0d underruns with the core clock at 14 ns for %0.0f ns", value, slow_ns);
    if (value == 0 || value > 32'(int'(slow_ns / 11.95))) begin
      fail($sformatf("TX_UNDERRUNS reads %0d after %0.0f ns of a core clock too slow for the line", value, slow_ns));
    end
    #(2.0 * FRAME_NS);
    expect_register(TX_UNDERRUNS, value, 32'hFFFFFFFF, "TX_UNDERRUNS two frames after the core clock is back");
  endtask

  // Resets and what the bench expects of each

  int frame_errors_low = 0;
  int frame_errors_high = 0;

  task automatic pulse_core_reset(input real length);
    real start;
    start = $realtime;
    last_core_reset = start;
    core_rst_n = 0;
    #0.5;
    core_in_reset = 1;
    for (int p = 0; p < PATHS; p++) begin
      if (rx_running[p] || rx_prov[p]) begin
        rx_restart_allowed[p] = 1;
        rx_stop_kind[p] = 2;
        rx_stop_after[p] = start;
      end
      rx_packets[p] = 0;
      rx_gaps[p] = 0;
      rx_jc_errors[p] = 0;
      if (tx_prov_core[p]) tx_change(p, start, start, 0);
      tx_prov_core[p] = 0;
      tx_prov_unsure[p] = prov_tx_register[p];
      far_model[p] = jb_reset();
      exp_tx_packets[p] = 0;
      exp_tx_lost[p] = 0;
      tx_lost_less[p] = 0;
      exp_tx_late[p] = 0;
      exp_tx_resyncs[p] = 0;
      tx_resync_extra[p] = 0;
    end
    exp_tx_malformed = 0;
    exp_tx_discarded = 0;
    exp_tx_either = 0;
    frame_errors_low = 0;
    frame_errors_high = 0;
    rx_last_word = -1;
    u_monitor.forget();
    u_monitor.relock_allowed = 1;
    u_monitor.restart_paths(0, 1);
    #(length - 0.5);
    core_rst_n = 1;
    core_in_reset = 0;
    core_release_time = $realtime;
    disturb(start, $realtime + 100.0);
    for (int p = 0; p < PATHS; p++) begin
      if (rx_prov[p]) begin
        rx_gate_lo[p] = $realtime;
        rx_gate_hi[p] = $realtime + 10000.0;
      end
      if (prov_tx_register[p]) tx_change(p, $realtime, $realtime + 10000.0, 1);
    end
    fork
      begin
        #10000.0;
        for (int p = 0; p < PATHS; p++) begin
          tx_prov_core[p] = prov_tx_register[p];
          tx_prov_unsure[p] = 0;
        end
      end
    join_none
  endtask

  task automatic pulse_apb_reset(input real length);
    real start;
    start = $realtime;
    apb_presetn = 0;
    #0.5;
    apb_in_reset = 1;
    for (int p = 0; p < PATHS; p++) begin
      if (rx_prov[p]) begin
        rx_prov[p] = 0;
        rx_stop_kind[p] = 1;
        rx_stop_after[p] = start + length + 2000.0;
        rx_restart_allowed[p] = 1;
      end
      if (tx_prov_core[p]) begin
        tx_change(p, start, start + length + 2000.0, 0);
        tx_allow_realign(p, 0, 0);
      end
      tx_prov_core[p] = 0;
    end
    prov_rx_register = '0;
    prov_tx_register = '0;
    tx_nominal = NOMINAL_CM;
    applies_since_reset = 0;
    #(length - 0.5);
    apb_presetn = 1;
    apb_release_time = $realtime;
    fork
      begin
        repeat (2) @(posedge apb_clk);
        apb_in_reset = 0;
      end
    join_none
  endtask

  task automatic pulse_rx_reset(input real length);
    real start;
    start = $realtime;
    otn_rx_rst_n = 0;
    for (int p = 0; p < PATHS; p++) begin
      if (rx_running[p]) begin
        rx_restart_allowed[p] = 1;
        rx_stop_kind[p] = 2;
        rx_stop_after[p] = start;
      end
    end
    #(length);
    otn_rx_rst_n = 1;
    disturb(start, $realtime + 3.0 * 11.95);
    frame_errors_high++;
  endtask

  task automatic pulse_tx_reset(input real length);
    otn_tx_rst_n = 0;
    u_monitor.relock_allowed = 1;
    u_monitor.pulse_first = 1;
    u_monitor.restart_paths(1, 0);
    #0.5;
    tx_line_in_reset = 1;
    #(length - 0.5);
    otn_tx_rst_n = 1;
    tx_line_in_reset = 0;
  endtask

  task automatic wait_restart(input logic [PATHS-1:0] paths, input int starts[PATHS], input real limit_us);
    real limit;
    bit all;
    limit = $realtime + limit_us * 1000.0;
    do begin
      @(posedge core_clk);
      all = 1;
      for (int p = 0; p < PATHS; p++) if (paths[p] && rx_starts[p] <= starts[p]) all = 0;
    end while (!all && $realtime < limit);
    if (!all) fail($sformatf("receive paths %08b did not start again within %0.0f us", paths, limit_us));
  endtask

  task automatic expect_frame_errors();
    expect_range(RX_FRAME_ERRORS, frame_errors_low, frame_errors_high, "RX_FRAME_ERRORS");
  endtask

  // Wait for both lines to pass a multiframe boundary
  task automatic wait_boundaries();
    longint tx_target;
    int rx_target;
    tx_target = u_monitor.multiframes + 1;
    rx_target = source_log[0].size() + 1;
    wait (u_monitor.multiframes >= tx_target && source_log[0].size() >= rx_target);
    #(2.0 * FRAME_NS);
  endtask

  task automatic test_resets();
    real rx_boundary;
    real edge_time;
    int starts[PATHS];
    logic [31:0] value;
    bit error;
    u_fabric.loopback = 1;
    for (int p = 0; p < PATHS; p++) u_fabric.delay_ns[p] = 1200.0;
    provision_both(8'h03, rx_boundary);
    wait_rx_running(8'h03, 220.0);
    wait_tx_data(8'h03, 120.0);

    // Transmit line reset: valid low until word 0 of row 1, then the frames and data go on
    pulse_tx_reset(200.0);
    u_apb.read(ID, value, error);
    if (error || value != 32'h4F445530) fail("ID read in the first cycle after the transmit line reset");
    #(2.5 * FRAME_NS);
    u_monitor.relock_allowed = 0;
    if (!u_monitor.locked) fail("otn_tx did not send frames again after the transmit line reset");

    // Core reset: ports closed, counters cleared, provisioning sent again, traffic back
    for (int p = 0; p < PATHS; p++) starts[p] = rx_starts[p];
    fork
      pulse_core_reset(400.0);
      begin
        #100.0;
        u_apb.read(path_register(RX_PACKETS, 0), value, error);
        if (!error || u_apb.last_waits > 1) fail("core register read during a core reset did not end at once with PSLVERR");
        u_apb.read(APPLY, value, error);
        if (error || value[1] !== 1'b0) fail($sformatf("APPLY reads %08x during a core reset", value));
        u_fabric.send_record(far_packet(0, 16'd7, 1), PACKET_WORDS, 0);
      end
    join
    u_apb.read(path_register(RX_PACKETS, 0), value, error);
    if (!error && value > 1) fail($sformatf("RX_PACKETS reads %0d just after the core reset", value));
    wait_core_ready();
    expect_register(PROV_RX, 32'h3, 32'hFFFFFFFF, "PROV_RX after the core reset");
    expect_register(PROV_TX, 32'h3, 32'hFFFFFFFF, "PROV_TX after the core reset");
    #(3.0 * FRAME_NS);
    u_monitor.relock_allowed = 0;
    wait_restart(8'h03, starts, 220.0);
    for (int p = 0; p < 2; p++) begin
      tx_resync_extra[p] += 1;
      tx_allow_realign(p, far_total(p), 0);
    end

    // Receive line reset, released so that the next frame pulse falls in the
    // first otn_rx_clk cycle after it, where it must be ignored
    for (int p = 0; p < PATHS; p++) starts[p] = rx_starts[p];
    @(posedge otn_rx_fp);
    edge_time = $realtime - 1.0 + 1021.0 * 11.95;
    wait_until(edge_time - 5.0 - 200.0);
    pulse_rx_reset(200.0);
    u_apb.read(LINE_STATUS, value, error);
    if (error || value[0] !== 1'b0) fail($sformatf("LINE_STATUS %08x in the first cycle after the receive reset", value));
    #4000.0;
    expect_register(LINE_STATUS, 0, 32'h1, "LINE_STATUS with the first frame pulse after the reset ignored");
    #(FRAME_NS);
    expect_register(LINE_STATUS, 1, 32'h1, "LINE_STATUS one frame after the receive reset");
    for (int p = 0; p < 2; p++) begin
      tx_resync_extra[p] += 1;
      tx_allow_realign(p, 0, 0);
    end
    wait_restart(8'h03, starts, 220.0);

    // APB reset after an odd number of applies, then after an even number
    for (int round = 0; round < 2; round++) begin
      if (applies_since_reset % 2 != (round == 0 ? 1 : 0)) fail("bench: apply count out of step");
      fork
        pulse_apb_reset(400.0);
        begin
          #405.0;
          u_apb.read(ID, value, error);
          if (error || value != 32'h4F445530) begin
            fail($sformatf("ID read in the first cycle after the APB reset: %08x after %0d waits", value,
                           u_apb.last_waits));
          end
        end
      join
      expect_register(PROV_RX, 0, 32'hFFFFFFFF, "PROV_RX after the APB reset");
      expect_register(PROV_TX, 0, 32'hFFFFFFFF, "PROV_TX after the APB reset");
      expect_register(TX_CM_NOMINAL, NOMINAL_CM, 32'hFFFFFFFF, "TX_CM_NOMINAL after the APB reset");
      wait_core_ready();
      wait_boundaries();
      for (int p = 0; p < 2; p++) begin
        if (u_monitor.announced[p] != 0) fail($sformatf("path %0d still announced after the APB reset", p));
        check_path_status(p, 0, 0);
      end
      for (int p = 0; p < 2; p++) tx_resync_extra[p] += 1;
      apply(8'h03, 8'h03);
      if (round == 0) begin
        apply(8'h03, 8'h03);
        wait_tx_multiframes(2);
        for (int p = 0; p < 2; p++) begin
          if (u_monitor.announced[p] == 0) fail($sformatf("path %0d not announced after provisioning again", p));
        end
      end
    end
    for (int p = 0; p < PATHS; p++) starts[p] = rx_starts[p];
    wait_restart(8'h03, starts, 220.0);
    wait_tx_data(8'h03, 120.0);
    #5000.0;
    check_counters(8'h03, 1, 1);
    expect_frame_errors();
    // The header in each of the two core cycles after the core's copy can change
    provide_again_at_header(0, 1, 3);
    wait_tx_data(8'h03, 150.0);
    provide_again_at_header(0, 1, 4);
    packet_after_core_reset(1);
  endtask

  // Both running transmit paths are removed, so that the depacketizer's
  // clock stops, and provided again 1 us later, with the first path's next
  // header taken in the given core cycle after the apply's first core edge.
  // That packet must be written as the first of a new prefill or discarded,
  // the other path's counts must not move, and nothing that either buffer
  // held before may reach the line.
  task automatic provide_again_at_header(input int path, input int other, input int cycles);
    logic [31:0] packets_first[2];
    logic [31:0] packets_last[2];
    logic [31:0] discarded_first;
    logic [31:0] discarded_last;
    logic [31:0] value;
    longint delivered;
    real setup;
    real done;
    real first_edge;
    real header;
    int written;
    int discarded;
    hold_quiet(path, other);
    read_register(path_register(TX_PACKETS, path), packets_first[0]);
    read_register(path_register(TX_PACKETS, other), packets_first[1]);
    read_register(TX_DISCARDED, discarded_first);
    tx_allow_realign(path, far_total(path), 0);
    tx_allow_realign(other, far_total(other), 0);
    apply(8'h03, 8'h00);
    #1000.0;

    write_register(PROV_TX, 32'h3);
    apply_edge(20, setup, first_edge);
    header = first_edge + core_period * real'(cycles);
    wait (u_fabric.queue[path].size() > 0);
    u_fabric.queue[path][0].ready = header - 1.5 * core_period;
    u_fabric.queue[path][0].hold_after = 1;
    delivered = u_fabric.delivered_path[path];
    fork
      timed_apply(8'h03, setup, done);
      begin
        wait_until(header - 2.0 * core_period);
        u_fabric.hold[path] = 0;
        wait (u_fabric.delivered_path[path] > delivered);
      end
    join
    note_apply(8'h03, 8'h03, setup, done);
    #1500.0;
    read_register(path_register(TX_PACKETS, path), packets_last[0]);
    read_register(path_register(TX_PACKETS, other), packets_last[1]);
    read_register(TX_DISCARDED, discarded_last);
    read_register(path_register(PATH_STATUS, path), value);
    written = int'(packets_last[0] - packets_first[0]);
    discarded = int'(discarded_last - discarded_first);
    $display("bench: path %0d provided again, header %0d core cycles after the apply's first core edge: %0d written, %0d discarded",
             path, cycles, written, discarded);
    if (written + discarded != 1 || written < 0 || discarded < 0) begin
      fail($sformatf("path %0d: a well-formed packet met its provisioning and was written %0d times and discarded %0d times, once in all was due",
                     path, written, discarded));
    end
    if (written == 1 && value[31:30] != 2'd1) begin
      fail($sformatf("path %0d: transmit state %0d after its first packet was written, prefill was due", path,
                     value[31:30]));
    end
    if (packets_last[1] != packets_first[1]) begin
      fail($sformatf("path %0d: TX_PACKETS +%0d with none of its packets delivered, while path %0d was provided again",
                     other, packets_last[1] - packets_first[1], path));
    end
    u_fabric.hold[path] = 0;
    u_fabric.hold[other] = 0;
    #3000.0;
    for (int p = 0; p < 2; p++) begin
      if (u_monitor.mode[p] == 1) begin
        fail($sformatf("path %0d: client data on the line after the path was removed and provided again", p));
      end
    end
  endtask

  // Core resets with a packet of a provisioned path right behind the release,
  // while the provisioning is sent again, in a different core cycle each time
  task automatic packet_after_core_reset(input int path);
    logic [31:0] packets[2];
    logic [31:0] discarded;
    logic [31:0] value;
    longint delivered;
    real release_time;
    u_fabric.loopback = 0;
    u_fabric.flush();
    #2000.0;
    for (int step = 0; step < 16; step++) begin
      delivered = u_fabric.delivered_path[path];
      @(posedge core_clk);
      #(0.5 + 0.6 * real'(step));
      release_time = $realtime + 400.0;
      u_fabric.send_at(far_packet(path, 16'(step), 1), PACKET_WORDS, path,
                       release_time + 70.0 + 3.3 * real'(step), 0);
      pulse_core_reset(400.0);
      wait (u_fabric.delivered_path[path] > delivered);
      wait_core_ready();
      #500.0;
      read_register(path_register(TX_PACKETS, path), packets[0]);
      read_register(path_register(TX_PACKETS, 1 - path), packets[1]);
      read_register(TX_DISCARDED, discarded);
      read_register(path_register(PATH_STATUS, path), value);
      $display("bench: path %0d: header %0.0f ns after a core reset: %0d written, %0d discarded", path,
               u_fabric.header_time - release_time, packets[0], discarded);
      if (packets[0] + discarded != 1) begin
        fail($sformatf("path %0d: a well-formed packet right after a core reset was written %0d times and discarded %0d times, once in all was due",
                       path, packets[0], discarded));
      end
      if (packets[0] == 1 && value[31:30] != 2'd1) begin
        fail($sformatf("path %0d: transmit state %0d after its first packet was written, prefill was due", path,
                       value[31:30]));
      end
      if (packets[1] != 0) fail($sformatf("path %0d: TX_PACKETS %0d from a packet of path %0d", 1 - path, packets[1], path));
      #1000.0;
    end
  endtask

  // A well-formed far-end packet for the bench's own use
  function automatic fabric_record_t far_packet(input int path, input logic [15:0] number, input bit start);
    fabric_record_t record;
    record = '0;
    record[0] = fabric_word(header_build(start, path, int'(number), NOMINAL_CM, 0), 1, 0, 16);
    for (int w = 1; w <= 16; w++) begin
      record[w] = fabric_word(client_word(40 + path, 256 * longint'(number) + 16 * (w - 1)), 0, w == 16, 16);
    end
    return record;
  endfunction

  task automatic test_reset_cycles();
    real rx_boundary;
    real base;
    int starts[PATHS];
    logic [31:0] value;
    bit error;
    u_fabric.loopback = 1;
    for (int p = 0; p < PATHS; p++) u_fabric.delay_ns[p] = 1200.0;
    provision_both(8'h03, rx_boundary);
    wait_rx_running(8'h03, 220.0);
    wait_tx_data(8'h03, 120.0);
    for (int p = 0; p < 2; p++) begin
      tx_resync_extra[p] = 100;
      tx_allow_realign(p, 0, 0);
    end

    // Receive line resets over the phases of the rx word FIFO's transfers
    for (int step = 0; step < 17; step++) begin
      @(posedge otn_rx_clk);
      #(0.7 * step);
      pulse_rx_reset(200.0);
      #2500.0;
    end
    #(1.5 * FRAME_NS);
    expect_register(LINE_STATUS, 1, 32'h1, "LINE_STATUS after the receive reset sweep");
    read_register(RX_FRAME_ERRORS, value);
    #(2.0 * FRAME_NS);
    expect_register(RX_FRAME_ERRORS, value, 32'hFFFFFFFF, "RX_FRAME_ERRORS two frames after the sweep");

    // Transmit line resets over the phases of the tx word FIFO
    for (int step = 0; step < 8; step++) begin
      @(posedge otn_tx_clk);
      #(1.45 * step);
      pulse_tx_reset(200.0);
      #(1.1 * FRAME_NS);
      if (!u_monitor.locked) fail("otn_tx did not lock again after a transmit line reset");
    end
    u_monitor.relock_allowed = 0;

    // Core resets over the phases of both FIFOs and of a snapshot read in flight
    for (int step = 0; step < 8; step++) begin
      fork
        begin
          u_apb.read(RX_FRAME_ERRORS, value, error);
          if (!error && value > 32'd100) fail($sformatf("RX_FRAME_ERRORS read across a core reset gave %0d", value));
        end
        begin
          @(posedge core_clk);
          #(30.0 + 7.3 * step);
          pulse_core_reset(400.0);
        end
      join
      wait_core_ready();
      expect_register(RX_FRAME_ERRORS, 0, 32'hFFFFFFFF, "RX_FRAME_ERRORS after a core reset");
      expect_register(PROV_TX, 32'h3, 32'hFFFFFFFF, "PROV_TX after a core reset");
      #3000.0;
    end

    // APB resets over the phases of an apply in flight; the apply provisions
    // paths 2 and 3, which must not appear once the reset is over
    for (int step = 0; step < 10; step++) begin
      write_register(PROV_TX, 32'hC);
      base = $realtime;
      u_apb.write(APPLY, 32'h1, error);
      #(3.3 * step);
      for (int p = 2; p < 4; p++) tx_change(p, base, $realtime + 400.0 + 3000.0, 0);
      pulse_apb_reset(400.0);
      wait (!apb_in_reset);
      wait_core_ready();
      #2000.0;
    end

    // Written but never applied after the last APB reset
    write_register(PROV_TX, 32'h4);

    // All four resets together
    for (int step = 0; step < 6; step++) begin
      @(posedge core_clk);
      #(1.7 * step);
      fork
        pulse_core_reset(400.0);
        pulse_apb_reset(400.0);
        pulse_rx_reset(200.0);
        pulse_tx_reset(200.0);
      join
      #4000.0;
    end
    wait_core_ready();
    #(3.0 * FRAME_NS);
    u_monitor.relock_allowed = 0;
    wait_tx_multiframes(2);
    for (int s = 0; s < SLOTS; s++) begin
      if (u_monitor.announced[s] != 0) fail($sformatf("slot %0d announced after the reset sweeps", s + 1));
    end

    // Traffic after the sweeps
    for (int p = 0; p < PATHS; p++) starts[p] = rx_starts[p];
    apply(8'h03, 8'h03);
    wait_restart(8'h03, starts, 220.0);
    wait_tx_data(8'h03, 120.0);
    expect_register(TX_UNDERRUNS, 0, 32'hFFFFFFFF, "TX_UNDERRUNS");
  endtask

  task automatic wait_until(input real target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // Transmit line boundary after its frame 7, for an apply just before it
  task automatic wait_tx_frame_seven(output real boundary);
    do @(u_monitor.frames); while (u_monitor.mfas % 8 != 7);
    boundary = u_monitor.frame_time + FRAME_NS * TX_PERIOD_NS / 11.95;
  endtask

  // First whole multiframe of the source once it runs
  function automatic longint first_source_multiframe();
    return u_source.multiframe + ((u_source.mfas_start % 8 == 0) ? 0 : 1);
  endfunction

  task automatic wait_source_multiframe(input longint number, input real offset);
    int last;
    do begin
      @(posedge otn_rx_clk);
      last = source_log[0].size() - 1;
    end while (last < 0 || source_log[0][last].number < number);
    if (source_log[0][last].start + offset > $realtime) #(source_log[0][last].start + offset - $realtime);
  endtask

  // An apply whose write starts on the next apb_clk edge after a wait of
  // whole cycles, and the core_clk edge at which the core can first have
  // taken it: the first one after the write's access edge
  task automatic apply_edge(input int cycles_ahead, output real setup, output real first_core_edge);
    real access;
    @(posedge apb_clk);
    setup = $realtime + real'(cycles_ahead) * APB_PERIOD_NS;
    access = setup + APB_PERIOD_NS;
    first_core_edge = 2.3 + core_period * $ceil((access - 2.3) / core_period + 0.001);
  endtask

  // The bench notes the apply only once the packet that meets it is in,
  // since that packet may find either provisioning
  task automatic timed_apply(input logic [PATHS-1:0] tx, input real setup, output real done);
    bit error;
    for (int p = 0; p < PATHS; p++) if (tx[p] != tx_prov_core[p]) tx_prov_unsure[p] = 1;
    wait_until(setup - 5.0);
    u_apb.write(APPLY, 32'h1, error);
    if (error) fail("APPLY write ended with PSLVERR");
    applies_since_reset++;
    wait_apply_done(done);
  endtask

  // With no path provisioned for transmit, a packet of path 7 and 17 cycles
  // later one of path 1 or 2, while an apply provisions that path. The
  // header meets the apply in a different core cycle each time. Every packet
  // must be written or discarded, and no other path may count it.
  task automatic provision_at_header();
    logic [31:0] packets_before[3];
    logic [31:0] packets_after[3];
    logic [31:0] discarded_before;
    logic [31:0] discarded_after;
    logic [31:0] value;
    real setup;
    real done;
    real first_edge;
    real header;
    int path;
    int written;
    int discarded;
    longint delivered;
    for (int step = 0; step < 8; step++) begin
      path = 1 + step % 2;
      delivered = u_fabric.delivered_path[path];
      write_register(PROV_TX, 32'(1 << path));
      for (int p = 0; p < 3; p++) read_register(path_register(TX_PACKETS, p), packets_before[p]);
      read_register(TX_DISCARDED, discarded_before);

      // Path 1's or 2's packet follows path 7's at once
      apply_edge(12, setup, first_edge);
      header = first_edge + core_period * real'(step - 2);
      u_fabric.send_at(far_packet(path, 16'(step), 1), PACKET_WORDS, path, header + 1.0e6, 0);
      u_fabric.send_at(far_packet(7, 16'(step), 1), PACKET_WORDS, 7, header - 18.5 * core_period, 0);
      u_fabric.queue[7][u_fabric.queue[7].size() - 1].next_path = path + 1;
      timed_apply(PATHS'(1 << path), setup, done);
      wait (u_fabric.delivered_path[path] > delivered);
      note_apply('0, PATHS'(1 << path), setup, done);
      #500.0;

      for (int p = 0; p < 3; p++) read_register(path_register(TX_PACKETS, p), packets_after[p]);
      read_register(TX_DISCARDED, discarded_after);
      read_register(path_register(PATH_STATUS, path), value);
      written = int'(packets_after[path] - packets_before[path]);
      discarded = int'(discarded_after - discarded_before) - 1;
      $display("bench: path %0d: header %0d core cycles after the apply's first core edge: %0d written, %0d discarded",
               path, step - 2, written, discarded);
      if (written + discarded != 1 || written < 0 || discarded < 0) begin
        fail($sformatf("path %0d: a well-formed packet met its provisioning and was written %0d times and discarded %0d times, once in all was due",
                       path, written, discarded));
      end
      if (written == 1 && value[31:30] != 2'd1) begin
        fail($sformatf("path %0d: transmit state %0d after its first packet was written, prefill was due", path,
                       value[31:30]));
      end
      for (int p = 0; p < 3; p++) begin
        if (p != path && packets_after[p] != packets_before[p]) begin
          fail($sformatf("path %0d: TX_PACKETS +%0d from a packet of path %0d", p, packets_after[p] - packets_before[p],
                         path));
        end
      end
      apply('0, '0);
      #1000.0;
    end
  endtask

  task automatic test_provisioning();
    real boundary;
    longint first;
    int starts[PATHS];
    u_fabric.loopback = 1;
    for (int p = 0; p < PATHS; p++) u_fabric.delay_ns[p] = 1500.0;
    provision_at_header();

    // With no receive frames: path 6 transmits for one multiframe and stops
    wait_tx_frame_seven(boundary);
    apply(8'h07, 8'h47);
    wait_until(boundary + 2000.0);
    apply(8'h07, 8'h07);

    // Frames arrive; slot 1's first Cm fails its CRC-8, so path 1 starts a
    // multiframe after paths 0 and 2. Slot 4's Cn changes every multiframe.
    u_source.rate[3] = 1024 * NOMINAL_CM + 300;
    start_source($realtime + 1500.0);
    first = first_source_multiframe();
    u_source.schedule(u_source.CM_CRC, first, -1, -1, 1);
    fork
      kept_cn_at_start(3, first + 1);
    join_none

    // Paths 3 and 4 added together just before the next boundary
    wait_source_multiframe(first, MULTIFRAME_NS - 3000.0);
    apply(8'h1F, 8'h1F);
    wait_rx_running(8'h05, 30.0);

    // Path 0 removed while one of its packets crawls in on fab_rx and while
    // fab_tx is slowed across the boundary where its receive side stops
    write_provisioning(8'h1E, 8'h1E);
    u_fabric.slow_path[0] = 1;
    u_fabric.ready_mode = 1;
    u_fabric.ready_low_cycles = 50;
    wait (u_fabric.sending && u_fabric.send_path == 0 && u_fabric.send_index == 1);
    fork
      send_apply(8'h1E, 8'h1E);
      begin
        #200.0;
        if (!(u_fabric.sending && u_fabric.send_path == 0)) fail("bench: the apply did not meet a path 0 packet on fab_rx");
      end
    join
    wait_source_multiframe(first + 2, 5000.0);
    u_fabric.ready_mode = 0;
    u_fabric.slow_path[0] = 0;
    wait_rx_running(8'h1A, 30.0);

    // Paths 1 and 2 removed together, 5 added for receive and 7 for transmit
    wait_source_multiframe(first + 2, MULTIFRAME_NS - 3000.0);
    apply(8'h38, 8'h98);
    for (int p = 0; p < PATHS; p++) starts[p] = rx_starts[p];
    wait_restart(8'h20, starts, 220.0);
    wait_tx_multiframes(2);

    if (!u_monitor.announced_ever[6] || u_monitor.ais_bytes[6] == 0) begin
      fail("path 6 did not transmit with no receive frames");
    end
    for (int p = 0; p < PATHS; p++) begin
      check_path_status(p, p inside {3, 4, 5}, 0);
      if ((u_monitor.announced[p] != 0) != (p inside {3, 4, 7})) begin
        fail($sformatf("path %0d announces Cm %0d at the end", p, u_monitor.announced[p]));
      end
    end
    check_counters('1, 1, 1);

    // Every path removed just after a line boundary: the receive paths stop
    // at their next boundary and the transmit paths at the frame generator's
    // second, so every gate is off two line multiframes later
    do @(u_monitor.frames); while (u_monitor.mfas % 8 != 1);
    apply('0, '0);
    wait_tx_multiframes(2);
    expect_gates_off("after every path was removed");
  endtask

  // Path 3 is added just before the multiframe that it watches, whose JC
  // bytes for its slot carry a good Cm and a new Cn with a bad CRC-5. The
  // run's first packet must carry the slot's last good Cn, which came in the
  // multiframe before, while the path was not provisioned.
  task automatic kept_cn_at_start(input int path, input longint watched);
    int starts;
    int kept;
    starts = rx_starts[path];
    u_source.schedule(u_source.CN_CRC, watched, -1, -1, path);
    wait_source_multiframe(watched, 0.0);
    kept = u_source.cn_now[path];
    wait (rx_starts[path] > starts);
    if (rx_start_cn[path] != kept) begin
      fail($sformatf("path %0d: the run starts with header Cn %0d, but its Cm came with a Cn that failed its CRC-5, so the slot's last good Cn %0d was due",
                     path, rx_start_cn[path], kept));
    end
  endtask

  task automatic test_fabric_errors();
    int low_fill_paths[2] = '{3, 1};
    real boundary;
    real start;
    real last;
    int late_k;
    longint fill;

    // Packets for a path that is not provisioned
    for (int i = 0; i < 3; i++) u_fabric.send_record(far_packet(7, 16'(i), i == 0), PACKET_WORDS, 7);

    wait_tx_frame_seven(boundary);
    apply('0, '1);
    start = boundary + 92000.0;

    // All paths send at once, so that headers wait behind each other's ODU-AIS fill
    for (int p = 0; p < PATHS; p++) begin
      u_fabric.delay_ns[p] = (p == 0 || p == 5) ? 6000.0 : 2000.0;
      u_fabric.start_generator(p, p == 4 ? 16'd65490 : 16'(100 * p), start);
    end

    // On every path: a late packet in the centre state, a loss, a duplicate, a swap
    for (int p = 0; p < PATHS; p++) begin
      u_fabric.add_action(p, 20, u_fabric.HOLD, 1);
      u_fabric.add_action(p, 38, u_fabric.DROP, 0);
      u_fabric.add_action(p, 41, u_fabric.DUPLICATE, 0);
      u_fabric.add_action(p, 43, u_fabric.HOLD, 1);
    end

    // A packet late by two
    u_fabric.add_action(1, 46, u_fabric.HOLD, 2);

    // Gaps of 4 and 20 sequence numbers, and four late packets in a row
    u_fabric.add_action(1, 50, u_fabric.SKIP, 4);
    u_fabric.add_action(2, 50, u_fabric.SKIP, 20);
    u_fabric.add_action(3, 50, u_fabric.REPLAY_OLD, 4);

    // Sequence wrap through 65535 with 65535 lost, then a late packet
    u_fabric.add_action(4, 45, u_fabric.DROP, 0);
    u_fabric.add_action(4, 50, u_fabric.HOLD, 1);

    // Far-end restart in prefill; later a loss while the buffer sits above its start level
    u_fabric.add_action(5, 2, u_fabric.START, 0);
    u_fabric.profile_count[5] = '{0.0, 48.0, 49.0};
    u_fabric.profile_delay[5] = '{6500.0, 6500.0, 2000.0};
    u_fabric.add_action(5, 53, u_fabric.DROP, 0);

    // Malformed packets in place of some of path 6's and path 7's
    u_fabric.add_action(6, 46, u_fabric.NO_SOP, 0);
    u_fabric.add_action(6, 50, u_fabric.BAD_FORMAT, 0);
    u_fabric.add_action(6, 54, u_fabric.BAD_PATH, 0);
    u_fabric.add_action(7, 46, u_fabric.SHORT, 0);
    u_fabric.add_action(7, 50, u_fabric.LONG, 0);
    u_fabric.add_action(7, 54, u_fabric.BAD_BYTES, 0);

    // A loss, then the next packet cut after two words and sent again whole
    // right behind; the cut one is malformed, the whole one fills the loss
    u_fabric.add_action(6, 59, u_fabric.DROP, 0);
    u_fabric.add_action(6, 60, u_fabric.TRUNCATE, 0);

    // Path 0 runs 2 us early from packet 44 on, so that its buffer covers three
    // lost packets. The packet after them lands next to the filter's sample,
    // which must still step on the fill of the last packet before the loss.
    last = boundary + 2.0 * MULTIFRAME_NS * TX_PERIOD_NS / 11.95 - FRAME_NS - 3000.0;
    late_k = int'((last - start - 4000.0) / u_fabric.generate_period);
    for (int k = late_k - 3; k < late_k; k++) u_fabric.add_action(0, k, u_fabric.DROP, 0);
    u_fabric.profile_count[0] = '{0.0, 44.0, 45.0};
    u_fabric.profile_delay[0] = '{6000.0, 6000.0, 4000.0};

    wait_tx_data('1, 200.0);

    // The packet after path 5's loss must find the buffer above its start level
    wait_until(start + 54.0 * u_fabric.generate_period + 1500.0);
    fill = 0;
    repeat (250) begin
      @(posedge core_clk);
      if (far_total(5) - u_monitor.position[5] - 1 > fill) fill = far_total(5) - u_monitor.position[5] - 1;
    end
    $display("bench: path 5 holds about %0d words after its loss", fill);
    if (fill - 32 <= START_WORDS) fail("bench: path 5 was not above its start level at its loss");
    wait_until(start + 72.0 * u_fabric.generate_period + 8000.0);

    // On paths 3 and 1 in turn, the far end pauses until the buffer is down
    // to about 6 words, then a packet with a gap of three arrives at once.
    // Each lost packet's words count as held once written, so the line must
    // not run empty during the 48 words of ODU-AIS.
    wait_tx_data('1, 60.0);
    foreach (low_fill_paths[i]) begin
      longint fill_now;
      real delay;
      int p;
      p = low_fill_paths[i];
      u_fabric.generate_on[p] = 0;
      delay = u_fabric.delay_of(p, u_fabric.generate_count[p]);
      wait (u_fabric.queue[p].size() == 0);
      do begin
        @(posedge core_clk);
        fill_now = far_total(p) - read_estimate(p, tx_line_bytes[p]);
      end while (fill_now > 6);
      $display("bench: path %0d: gap of three at a fill of %0d words at %0.1f ns, far-end word %0d next", p, fill_now,
               $realtime, far_total(p));
      u_fabric.add_action(p, u_fabric.generate_count[p], u_fabric.SKIP, 3);
      u_fabric.profile_count[p].delete();
      u_fabric.delay_ns[p] = 0.0;
      u_fabric.make_packet(p);
      u_fabric.queue[p][0].urgent = 1;
      u_fabric.delay_ns[p] = delay;
      u_fabric.generate_next[p] = $realtime + u_fabric.generate_period;
      u_fabric.generate_on[p] = 1;
      #(3.0 * u_fabric.generate_period);
    end

    // Run on through the JC bytes of the next frame 7, which carry path 7's
    // filter step on the fill after its malformed packets
    wait_tx_frame_seven(boundary);
    #(2.0 * FRAME_NS * TX_PERIOD_NS / 11.95);
    for (int p = 0; p < PATHS; p++) begin
      if (u_monitor.mode[p] != 1) fail($sformatf("path %0d not sending client data at the end", p));
      if (u_monitor.ais_bytes[p] == 0) fail($sformatf("path %0d sent no ODU-AIS", p));
    end
    gap_packet_cut(6, 7);
    full_packet_malformed(4, 0);
    full_packet_malformed(5, 1);
    full_packet_malformed(3, 13);
    check_counters('1, 0, 1);
  endtask

  // Counters of two transmit paths, read while the fabric holds both, and the
  // bench's own counts at the same moment

  typedef struct {
    logic [31:0] packets[2];
    logic [31:0] lost[2];
    logic [31:0] resyncs[2];
    int          model_packets[2];
    int          model_lost[2];
    int          model_resyncs[2];
  } pair_counts_t;

  task automatic hold_quiet(input int first, input int second);
    u_fabric.hold[first] = 1;
    u_fabric.hold[second] = 1;
    while (u_fabric.sending && (u_fabric.send_path == first || u_fabric.send_path == second)) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic read_pair(input int paths[2], output pair_counts_t counts);
    for (int i = 0; i < 2; i++) begin
      read_register(path_register(TX_PACKETS, paths[i]), counts.packets[i]);
      read_register(path_register(TX_LOST, paths[i]), counts.lost[i]);
      read_register(path_register(TX_RESYNCS, paths[i]), counts.resyncs[i]);
      counts.model_packets[i] = exp_tx_packets[paths[i]];
      counts.model_lost[i] = exp_tx_lost[paths[i]];
      counts.model_resyncs[i] = exp_tx_resyncs[paths[i]];
    end
  endtask

  // A packet after a loss of one is cut by a sop in the first or second cycle
  // after its header, by the next packet of another path or by its own whole
  // copy. Its 16 words of ODU-AIS go to its own path, its own number becomes
  // the expected one, and the next header is decided on its own path's state.
  task automatic gap_packet_cut(input int path, input int other);
    int paths[2];
    pair_counts_t earlier;
    pair_counts_t later;
    int next_path;
    int kept;
    int low;
    paths = '{path, other};
    for (int round = 0; round < 4; round++) begin
      kept = 1 + round % 2;
      next_path = (round < 2) ? other : path;
      hold_quiet(path, other);
      wait (u_fabric.queue[path].size() >= 2 && u_fabric.queue[other].size() >= 1);
      read_pair(paths, earlier);

      void'(u_fabric.queue[path].pop_front());
      u_fabric.cut_at(path, 0, kept, next_path);
      $display("bench: path %0d: packet after a loss cut %0d cycles after its header by path %0d", path, kept, next_path);
      u_fabric.ready_low_longest = 0;
      u_fabric.hold[path] = 0;
      wait (u_fabric.sending && u_fabric.send_path == next_path && u_fabric.send_index > 0);
      u_fabric.hold[other] = 0;
      repeat (40) @(posedge core_clk);
      low = u_fabric.ready_low_longest;
      if (low > 17) begin
        fail($sformatf("fab_rx_ready low for %0d cycles after a cut packet with a gap of one, at most 17 are allowed",
                       low));
      end

      // Past the next packet of the cut one's path, which fills its own number when the copy does not follow
      #(2.0 * u_fabric.generate_period);
      hold_quiet(path, other);
      read_pair(paths, later);
      u_fabric.hold[path] = 0;
      u_fabric.hold[other] = 0;
      for (int i = 0; i < 2; i++) begin
        if (later.lost[i] - earlier.lost[i] != 32'(later.model_lost[i] - earlier.model_lost[i])) begin
          fail($sformatf("path %0d: TX_LOST +%0d where +%0d was due: a lost packet's ODU-AIS belongs to its own path, and the expected number moves to the cut packet's own",
                         paths[i], later.lost[i] - earlier.lost[i], later.model_lost[i] - earlier.model_lost[i]));
        end
        if (later.packets[i] - earlier.packets[i] != 32'(later.model_packets[i] - earlier.model_packets[i])) begin
          fail($sformatf("path %0d: TX_PACKETS +%0d where +%0d was due after a cut packet with a gap",
                         paths[i], later.packets[i] - earlier.packets[i], later.model_packets[i] - earlier.model_packets[i]));
        end
        if (later.resyncs[i] != earlier.resyncs[i] || later.model_resyncs[i] != earlier.model_resyncs[i]) begin
          fail($sformatf("path %0d: TX_RESYNCS +%0d after a cut packet with a gap, the model gave +%0d", paths[i],
                         later.resyncs[i] - earlier.resyncs[i], later.model_resyncs[i] - earlier.model_resyncs[i]));
        end
      end
      if (later.model_lost[0] - earlier.model_lost[0] != (next_path == path ? 1 : 2)) begin
        fail("bench: the cut packet's loss was not taken as planned");
      end
    end
  endtask

  // Early packets raise a run-state path's header fill until a header finds
  // no room and resynchronizes. That packet turns out malformed by a bad
  // byte count in its eighth word (way 0) or by an 18th word (way 1), and its
  // copy is held back for 1.5 us, or it is cut by the sop of its copy after
  // that many words (way 13 or so). The path must go to sync, and none of
  // its words may reach the line.
  task automatic full_packet_malformed(input int path, input int way);
    logic [31:0] resyncs;
    logic [31:0] value;
    int packets;
    int total;
    int early;
    int mismatches;
    longint fill;
    longint floor;
    bit copy_follows;
    copy_follows = (way > 1);
    hold_quiet(path, path);
    read_register(path_register(TX_RESYNCS, path), resyncs);
    read_register(path_register(PATH_STATUS, path), value);
    if (value[31:30] != 2'd3) fail($sformatf("bench: path %0d is not in the run state before its early packets", path));

    // Whole packets ahead of time, then the malformed one at a header fill
    // of about 120 words, clear of the bench's estimate on both sides. Each
    // packet adds 16 words less the 1.65 that the line reads in its 17 cycles.
    do begin
      @(posedge core_clk);
      fill = far_total(path) - read_estimate(path, tx_line_bytes[path]);
      early = int'((11850 - 100 * fill + 1434) / 1435);
    end while (fill > 60 || 100 * fill + 1435 * early > 12100);
    while (u_fabric.queue[path].size() < early + 1) begin
      u_fabric.make_packet(path);
      u_fabric.generate_next[path] += u_fabric.generate_period;
    end
    for (int i = 0; i <= early; i++) u_fabric.queue[path][i].ready = $realtime;
    for (int i = 0; i <= early; i++) u_fabric.queue[path][i].urgent = 1;
    if (way == 0) u_fabric.spoil_at(path, early, u_fabric.BAD_BYTES, 0);
    else if (way == 1) u_fabric.spoil_at(path, early, u_fabric.LONG, 0);
    else u_fabric.cut_at(path, early, way, path);
    floor = far_total(path) + 16 * (early + 1);
    tx_allow_realign(path, floor, 0);
    packets = exp_tx_packets[path];
    total = exp_tx_resyncs[path];
    mismatches = u_monitor.mismatches[path];
    $display("bench: path %0d: %0d early packets from a fill of %0d words, then a malformed one", path, early, fill);
    u_fabric.hold[path] = 0;

    // With no copy behind it, the path waits in sync
    if (!copy_follows) begin
      wait (u_fabric.hold[path]);
      #1500.0;
      read_register(path_register(PATH_STATUS, path), value);
      if (value[31:30] != 2'd0) begin
        fail($sformatf("path %0d: transmit state %0d after a malformed packet whose header found no room, sync was due",
                       path, value[31:30]));
      end
      u_fabric.hold[path] = 0;
    end
    wait (exp_tx_packets[path] >= packets + early + 1);
    #1000.0;
    read_register(path_register(TX_RESYNCS, path), value);
    if (value - resyncs != 1 || exp_tx_resyncs[path] - total != 1) begin
      fail($sformatf("path %0d: TX_RESYNCS +%0d, the model +%0d, where the malformed packet's header found no room and its copy was the first of a new prefill",
                     path, value - resyncs, exp_tx_resyncs[path] - total));
    end
    read_register(path_register(PATH_STATUS, path), value);
    if (value[31:30] != 2'd1) begin
      fail($sformatf("path %0d: transmit state %0d after the copy of a malformed packet that resynchronized, prefill was due",
                     path, value[31:30]));
    end
    #1000.0;
    if (u_monitor.mode[path] == 1) begin
      fail($sformatf("path %0d: the slot still carries client data after a resynchronization", path));
    end
    if (u_monitor.mismatches[path] != mismatches) begin
      fail($sformatf("path %0d: the slot carried other bytes than the client's in order or ODU-AIS after a malformed packet that found no room",
                     path));
    end
  endtask

  // PATH_STATUS reads across the cycle in which a path enters or leaves the
  // run state. The packet that makes the change waits before its last word,
  // which is let go 2 to 9 core cycles after the read's address is put out,
  // so that in some read the state changes between the word's two halves.
  task automatic test_status_reads();
    real boundary;
    real start;
    int path;
    int offset;
    int seen_before;
    int seen_after;
    jb_state_e state_old;
    jb_state_e state_new;
    logic [31:0] value;
    bit error;
    wait_tx_frame_seven(boundary);
    apply('0, '1);
    start = boundary + 92000.0;

    // Run at packet 35, a new start at 40, run again at 75; paths two packets
    // apart. Packet 1 comes twice, and the late copy in prefill must not end it.
    for (int p = 0; p < PATHS; p++) begin
      u_fabric.delay_ns[p] = 2000.0;
      u_fabric.start_generator(p, 16'(1000 * p), start + 2.0 * p * u_fabric.generate_period);
      u_fabric.add_action(p, 1, u_fabric.DUPLICATE, 0);
      u_fabric.add_action(p, 35, u_fabric.PAUSE_END, 0);
      u_fabric.add_action(p, 40, u_fabric.START, 0);
      u_fabric.add_action(p, 40, u_fabric.PAUSE_END, 0);
      u_fabric.add_action(p, 75, u_fabric.PAUSE_END, 0);
    end

    seen_before = 0;
    seen_after = 0;
    for (int i = 0; i < 3 * PATHS; i++) begin
      wait (u_fabric.end_waiting);
      path = u_fabric.send_path;
      offset = 2 + i % 8;
      state_old = far_model[path].state;
      state_new = (state_old == JB_CENTRE) ? JB_RUN : JB_PREFILL;
      read_register(path_register(PATH_STATUS, path), value);
      if (value[31:30] != 2'(state_old)) begin
        fail($sformatf("path %0d: transmit state %0d before the packet that ends state %0d", path, value[31:30],
                       state_old));
      end
      fork
        u_apb.read(path_register(PATH_STATUS, path), value, error);
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge core_clk);
          #1.0;
          u_fabric.end_release = 1;
        end
      join
      if (error) fail($sformatf("path %0d: PATH_STATUS read ended with PSLVERR", path));
      check_status_word(path, value);
      if (value[31:30] == 2'(state_old)) begin
        seen_before++;
      end else if (value[31:30] == 2'(state_new)) begin
        seen_after++;
      end else begin
        fail($sformatf("path %0d: PATH_STATUS %08x across the change from state %0d to %0d", path, value, state_old,
                       state_new));
      end
    end
    $display("bench: %0d reads across a change of state, %0d saw the state before and %0d after", 3 * PATHS,
             seen_before, seen_after);
    if (seen_before == 0 || seen_after == 0) fail("bench: the reads did not straddle the changes of state");

    wait_tx_data('1, 60.0);
    #5000.0;
    for (int p = 0; p < PATHS; p++) check_path_status(p, 0, 1);
    check_counters('1, 0, 1);
    for (int p = 0; p < PATHS; p++) resync_with_pause(p, (p % 2 == 0) ? 60 : 40);

    // No traffic and no path for the core resets
    for (int p = 0; p < PATHS; p++) u_fabric.generate_on[p] = 0;
    u_fabric.flush();
    wait (!u_fabric.sending);
    apply('0, '0);
    core_reset_across_read();
  endtask

  // TX_MALFORMED holds 1, and a core reset falls during a read of it, from
  // just before the setup edge to past the end of the read in 3 ns steps.
  // Each read must end with PSLVERR or give 1.
  task automatic core_reset_across_read();
    fabric_record_t record;
    longint delivered;
    logic [31:0] value;
    bit error;
    real offset;
    int errors_seen;
    int counts_seen;
    errors_seen = 0;
    counts_seen = 0;
    record = far_packet(0, 16'd0, 1);
    record[0][127:120] = 8'h02;
    for (int step = 0; step < 74; step++) begin
      delivered = u_fabric.delivered;
      u_fabric.send_record(record, PACKET_WORDS, 0);
      wait (u_fabric.delivered > delivered);
      #100.0;
      expect_register(TX_MALFORMED, 1, 32'hFFFFFFFF, "TX_MALFORMED before a core reset");

      // psel rises 1 ns after an edge, so the setup edge comes one APB period less 1 ns later
      offset = 3.0 * step - (APB_PERIOD_NS - 1.0);
      fork
        u_apb.read(TX_MALFORMED, value, error);
        begin
          @(posedge apb_psel);
          #(3.0 * step);
          pulse_core_reset(400.0);
        end
      join
      if (error) begin
        errors_seen++;
      end else if (value == 1) begin
        counts_seen++;
      end else begin
        fail($sformatf("TX_MALFORMED read with a core reset %0.2f ns after its setup edge gave %0d and no PSLVERR, where the count 1 or PSLVERR was due",
                       offset, value));
      end
      wait_core_ready();
    end
    $display("bench: %0d TX_MALFORMED reads across a core reset, %0d ended with PSLVERR and %0d gave the count",
             errors_seen + counts_seen, errors_seen, counts_seen);
    if (errors_seen == 0 || counts_seen == 0) fail("bench: the core resets did not fall across the reads");
  endtask

  // Far-end packet of a path sent at once, ahead of other paths' packets
  task automatic send_early(input int path);
    real delay;
    int accepted;
    accepted = far_accepted[path];
    delay = u_fabric.delay_ns[path];
    u_fabric.delay_ns[path] = 0.0;
    u_fabric.make_packet(path);
    u_fabric.delay_ns[path] = delay;
    u_fabric.queue[path][0].urgent = 1;
    wait (far_accepted[path] > accepted);
  endtask

  // A running path's far end sends early until a header finds the buffer too
  // full. That packet resynchronizes and its words go over the oldest unread
  // ones, so its last word is held for some cycles: the slot must carry the
  // client's bytes in order, then only ODU-AIS, and the path ends in prefill.
  // The paths still generating keep their client bytes in order throughout,
  // with no break, because reading stops for the resynchronizing path alone.
  task automatic resync_with_pause(input int path, input int pause);
    logic [31:0] resyncs;
    logic [31:0] value;
    longint fill;
    longint waiting;
    int mismatches;
    bit running[PATHS];
    int breaks[PATHS];
    read_register(path_register(TX_RESYNCS, path), resyncs);
    u_fabric.generate_on[path] = 0;
    wait (u_fabric.queue[path].size() == 0 && !(u_fabric.sending && u_fabric.send_path == path));

    // Other running paths
    for (int p = 0; p < PATHS; p++) begin
      running[p] = (p != path) && u_fabric.generate_on[p];
      breaks[p] = u_monitor.breaks[p];
      if (running[p] && u_monitor.mode[p] != 1) begin
        fail($sformatf("path %0d: no client data before the resynchronization of path %0d", p, path));
      end
    end

    // Packets that fit with the bench's margin, until the next header finds 119 words or more
    forever begin
      @(posedge core_clk);
      fill = far_total(path) - read_estimate(path, tx_line_bytes[path]);
      if (fill >= 119) break;
      if (fill <= 106) send_early(path);
    end
    if (u_monitor.mode[path] != 1) fail($sformatf("path %0d: no client data before the early packets", path));
    mismatches = u_monitor.mismatches[path];
    waiting = u_monitor.waiting_bytes[path];
    $display("bench: path %0d: header fill about %0d words, last word held %0d cycles", path, fill, pause);

    u_fabric.add_action(path, u_fabric.generate_count[path], u_fabric.PAUSE_END, 0);
    fork
      send_early(path);
      begin
        wait (u_fabric.end_waiting && u_fabric.send_path == path);
        repeat (pause) @(posedge core_clk);

        // ODU-AIS reaches the line within about 0.4 us of the header
        if (pause >= 60 && u_monitor.mode[path] != 0) begin
          fail($sformatf("path %0d: client data on the slot while a resynchronizing packet's last word is held %0d cycles", path,
                         pause));
        end
        u_fabric.end_release = 1;
      end
    join
    #3000.0;

    if (u_monitor.mismatches[path] != mismatches || u_monitor.waiting_bytes[path] != waiting) begin
      fail($sformatf("path %0d: %0d slot bytes out of order and %0d client bytes after ODU-AIS around a resynchronization whose last word was held %0d cycles",
                     path, u_monitor.mismatches[path] - mismatches, u_monitor.waiting_bytes[path] - waiting, pause));
    end
    if (u_monitor.mode[path] != 0) fail($sformatf("path %0d: no ODU-AIS after a resynchronization", path));
    read_register(path_register(TX_RESYNCS, path), value);
    if (value != resyncs + 1) begin
      fail($sformatf("path %0d: TX_RESYNCS went from %0d to %0d over one resynchronization", path, resyncs, value));
    end
    read_register(path_register(PATH_STATUS, path), value);
    if (value[31:30] != 2'd1) fail($sformatf("path %0d: transmit state %0d after a resynchronization, prefill was due",
                                             path, value[31:30]));

    for (int p = 0; p < PATHS; p++) begin
      if (running[p] && (u_monitor.mode[p] != 1 || u_monitor.breaks[p] != breaks[p])) begin
        fail($sformatf("path %0d: %0d breaks in the slot's client bytes during the resynchronization of path %0d", p,
                       u_monitor.breaks[p] - breaks[p], path));
      end
    end
  endtask

  task automatic test_line_errors();
    longint first;
    longint frame;
    int starts[PATHS];

    // A constant Cn with bit 8 set, so that the header of a packet that waits
    // in egress across its path's stop shows its Cn field whole
    for (int p = 0; p < PATHS; p++) u_source.phase[p] = 300 + 16 * p;
    apply('1, '0);
    start_source($realtime + 1500.0);
    first = first_source_multiframe();

    // JC faults: in the multiframe that decides the start, then on running paths
    u_source.schedule(u_source.CM_CRC, first, -1, -1, 2);
    u_source.schedule(u_source.CN_CRC, first, -1, -1, 3);
    u_source.schedule(u_source.CM_RANGE, first + 1, -1, -1, 4);
    u_source.schedule(u_source.CM_CRC, first + 1, -1, -1, 5);
    u_source.schedule(u_source.BOTH_CRC, first + 1, -1, -1, 6);
    u_source.schedule(u_source.CN_CRC, first + 1, -1, -1, 7);
    wait_rx_running(8'hFB, 220.0);
    wait_rx_running(8'h04, 110.0);
    wait_source_multiframe(first + 2, 2.5 * FRAME_NS);

    // Loss of frame by a missing pulse, a pulse out of place, short and long
    // rows, and no pulse
    frame = u_source.frame + 1;
    u_source.schedule(u_source.MISSING_FP, frame, -1, -1, -1);
    u_source.schedule(u_source.EXTRA_FP, frame + 2, 1, 100, -1);
    for (int p = 0; p < PATHS; p++) begin
      rx_restart_allowed[p] = 1;
    end
    // fab_tx stalls across the first loss, so that packets completed before it
    // still wait in egress when their paths stop
    wait (u_source.frame == frame - 1);
    wait_until(u_source.pulse_time + FRAME_NS - 1500.0);
    u_fabric.ready_mode = 2;
    wait (u_source.frame == frame);
    for (int p = 0; p < PATHS; p++) begin
      rx_stop_kind[p] = 2;
      rx_stop_after[p] = $realtime;
    end
    #1500.0;
    u_fabric.ready_mode = 0;
    #2500.0;
    expect_register(LINE_STATUS, 0, 32'h1, "LINE_STATUS after a missing frame pulse");
    wait (u_source.frame == frame + 1);
    #4000.0;
    expect_register(LINE_STATUS, 1, 32'h1, "LINE_STATUS one frame after a missing frame pulse");
    wait (u_source.frame == frame + 2);
    #(FRAME_NS * 0.5);
    expect_register(LINE_STATUS, 0, 32'h1, "LINE_STATUS after a frame pulse out of place");
    wrong_length_row(frame + 4, 1, 0, '0);
    wrong_length_row(frame + 5, 2, 0, '0);
    wrong_length_row(frame + 6, 2, 1, '0);
    wrong_length_row(frame + 7, 1, 1, '0);
    wait (u_source.frame == frame + 9);
    u_source.pause_cycles = 1300;
    #(1300.0 * 11.95 + 1000.0);
    frame_errors_low += 3;
    frame_errors_high += 3;
    expect_frame_errors();

    // Every path starts again by the start rule
    for (int p = 0; p < PATHS; p++) starts[p] = rx_starts[p];
    wait_restart('1, starts, 230.0);
    #(2.0 * FRAME_NS);
    check_counters('1, 1, 0);
    expect_frame_errors();

    // Short and long first rows with every path running
    wrong_length_row(u_source.frame + 1, 0, 0, '1);
    for (int p = 0; p < PATHS; p++) starts[p] = rx_starts[p];
    wait_restart('1, starts, 230.0);
    wrong_length_row(u_source.frame + 1, 0, 1, '1);
    check_counters('1, 1, 0);
    expect_frame_errors();
  endtask

  // One row of the wrong length in a frame ahead. The receive side must be in
  // frame up to the word that breaks the row rule, out of frame with one more
  // frame error just after it, and in frame again after the next frame pulse.
  // The paths that run must send no packet with bytes from that word on.
  task automatic wrong_length_row(input longint frame, input int row, input bit long_row, input logic [PATHS-1:0] paths);
    string name;
    string word;
    logic [31:0] errors;
    logic [31:0] value;
    int faults;
    real broken;
    if (long_row) begin
      name = $sformatf("long row %0d", row + 1);
      word = "its 239th payload word";
    end else begin
      name = $sformatf("short row %0d", row + 1);
      word = "the next row's word 0";
    end
    read_register(RX_FRAME_ERRORS, errors);
    faults = u_source.row_faults;
    u_source.schedule(long_row ? u_source.LONG_ROW : u_source.SHORT_ROW, frame, row, -1, -1);
    wait (u_source.row_faults > faults);
    broken = u_source.break_time;
    for (int p = 0; p < PATHS; p++) begin
      if (!paths[p]) continue;
      rx_restart_allowed[p] = 1;
      rx_stop_kind[p] = 2;
      rx_stop_after[p] = broken;
    end

    wait_until(broken - 450.0);
    read_register(LINE_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("%s: LINE_STATUS reads out of frame 450 ns before %s, with every row so far of the right length", name, word));
    end

    // The snapshot comes at least 190 ns after the word, which reaches the
    // demapper through the rx FIFO in about 80 ns
    wait_until(broken + 150.0);
    read_register(LINE_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("%s: LINE_STATUS reads in frame 150 ns after %s, but the receive side is out of frame from the word that breaks the row rule",
                     name, word));
    end
    read_register(RX_FRAME_ERRORS, value);
    if (value != errors + 1) begin
      fail($sformatf("%s: RX_FRAME_ERRORS reads %0d 150 ns after %s, %0d was due", name, value, word, errors + 1));
    end
    frame_errors_low++;
    frame_errors_high++;

    #3000.0;
    for (int p = 0; p < PATHS; p++) begin
      if (paths[p] && rx_verified_to[p] > u_source.break_index[p]) begin
        fail($sformatf("%s: path %0d sent client bytes up to %0d, but must stop before byte %0d, the first not received before %s",
                       name, p, rx_verified_to[p] - 1, u_source.break_index[p], word));
      end
    end

    wait (u_source.frame > frame);
    #1000.0;
    read_register(LINE_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("%s: LINE_STATUS reads out of frame 1 us after the next frame pulse", name));
    read_register(RX_FRAME_ERRORS, value);
    if (value != errors + 1) begin
      fail($sformatf("%s: RX_FRAME_ERRORS reads %0d after the next frame pulse, %0d was due", name, value, errors + 1));
    end
    $display("bench: %s in frame %0d, %s at %0.1f ns", name, frame, word, broken);
  endtask


  task automatic test_backpressure();
    real rx_boundary;
    int dropped;
    u_fabric.loopback = 1;
    for (int p = 0; p < PATHS; p++) begin
      u_source.rate[p] = 1024 * NOMINAL_CM;
      u_fabric.delay_ns[p] = 1000.0;
    end
    provision_both('1, rx_boundary);
    wait_rx_running('1, 220.0);

    // At the stated tolerance: 0.25 us low from the first word of each burst, once in 1.63 us
    u_fabric.ready_low_cycles = 25;
    u_fabric.ready_period = 163;
    u_fabric.ready_mode = 3;
    #(30.0 * u_fabric.generate_period);
    u_fabric.ready_mode = 0;
    for (int p = 0; p < PATHS; p++) begin
      if (rx_gaps[p] != 0) fail($sformatf("path %0d dropped packets within the stated tolerance", p));
    end

    // Beyond it: 3 us low, packets dropped, filled with ODU-AIS at the far end
    wait_tx_data('1, 120.0);
    for (int p = 0; p < PATHS; p++) rx_drops_allowed[p] = 3;
    u_fabric.ready_mode = 2;
    #3000.0;
    u_fabric.ready_mode = 0;
    #30000.0;
    dropped = 0;
    for (int p = 0; p < PATHS; p++) dropped += rx_gaps[p];
    if (dropped == 0) fail("no packet dropped with fab_tx_ready low for 3 us");
    for (int p = 0; p < PATHS; p++) begin
      if (rx_gaps[p] > 0 && u_monitor.ais_bytes[p] == 0) fail($sformatf("path %0d sent no ODU-AIS for its drops", p));
    end
    check_counters('1, 1, 1);

    // Every path written out but not applied, then a core reset: the core
    // sends the registers as written, so no path runs again. Their clocks
    // stay off, and the receive Cm each path held must not show.
    write_provisioning('0, '0);
    prov_rx_register = '0;
    prov_tx_register = '0;
    for (int p = 0; p < PATHS; p++) rx_prov[p] = 0;
    pulse_core_reset(400.0);
    wait_core_ready();
    for (int p = 0; p < PATHS; p++) begin
      expect_register(path_register(PATH_STATUS, p), 0, 32'hFFFFFFFF,
                      $sformatf("path %0d PATH_STATUS after a core reset that removed it", p));
    end
    expect_gates_off("after a core reset with no path provisioned");
  endtask

  // Path 1 is provisioned at half the ODU0 rate just before a boundary, and
  // TX_CM_NOMINAL goes back to NOMINAL_CM just after it, with far-end packets
  // at NOMINAL_CM from then on. Until the slot carries data its read point must
  // move at the new nominal, so the fill holds and the path reaches the centre
  // state once only. The bench takes the new nominal once slot 2's JC bytes of
  // this multiframe, which still announce the old one, are out.
  task automatic nominal_change_before_slot();
    logic [31:0] value;
    real boundary;
    real first;
    tx_nominal = NOMINAL_CM / 2;
    wait_tx_frame_seven(boundary);
    apply('0, 8'h02);
    do @(u_monitor.frames); while (u_monitor.mfas % 8 != 0);
    write_register(TX_CM_NOMINAL, 32'(NOMINAL_CM));
    send_apply('0, 8'h02);
    first = $realtime + 200.0;
    u_fabric.start_generator(1, 16'd500, first);
    do @(u_monitor.frames); while (u_monitor.mfas % 8 != 2);
    tx_nominal = NOMINAL_CM;

    // Prefill takes 4 packets and the centre state 32, so packet 28 is well inside it
    wait_until(first + 28.0 * u_fabric.generate_period + u_fabric.delay_ns[1] + 500.0);
    read_register(path_register(TX_RESYNCS, 1), value);
    if (value != 0) fail($sformatf("path 1: %0d resynchronizations after TX_CM_NOMINAL changed", value));
    read_register(path_register(PATH_STATUS, 1), value);
    check_status_word(1, value);
    if (value[31:30] != 2'd2) begin
      fail($sformatf("path 1: transmit state %0d at packet 28 after the change, the centre state was due",
                     value[31:30]));
    end

    // Removed before its slot starts; the slot carries its one multiframe of ODU-AIS
    u_fabric.generate_on[1] = 0;
    #(u_fabric.delay_ns[1] + 2000.0);
    apply('0, '0);
    do @(u_monitor.frames); while (u_monitor.mfas % 8 != 0);
  endtask

  task automatic test_delay_variation();
    real boundary;
    real start;
    nominal_change_before_slot();
    wait_tx_frame_seven(boundary);
    apply('0, 8'h0F);
    start = boundary + 85000.0;

    // 10 us peak to peak with both extremes in the centre state, then again in
    // the run state; paths 2 and 3 then go 4 us beyond either extreme. The
    // centre state reads from 64 words, so the delay at its start must sit
    // 4.5 us below the maximum for the buffer to survive the later packets.
    for (int p = 0; p < 4; p++) begin
      u_fabric.profile_count[p] = '{0.0, 6.0, 14.0, 22.0, 30.0, 40.0, 48.0, 56.0, 64.0};
      u_fabric.profile_delay[p] = '{10000.0, 10000.0, 14500.0, 4500.0, 10000.0, 10000.0, 14500.0, 4500.0, 10000.0};
      u_fabric.start_generator(p, 16'(1000 * p), start + 250.0 * p);
    end
    u_fabric.profile_delay[2] = '{10000.0, 10000.0, 14500.0, 4500.0, 10000.0, 10000.0, 18500.0, 10000.0, 10000.0};
    u_fabric.profile_delay[3] = '{10000.0, 10000.0, 14500.0, 4500.0, 10000.0, 10000.0, 500.0, 10000.0, 10000.0};

    // Paths 0 and 1 stay within the stated tolerance, so their packets fit
    // wherever the bench's fill estimate puts them
    fill_band[0] = 0;
    fill_band[1] = 0;
    wait_tx_data(8'h0F, 200.0);
    wait_until(start + 40.0 * u_fabric.generate_period);
    for (int p = 2; p < 4; p++) begin
      tx_resync_extra[p] = 2;
      tx_allow_realign(p, u_monitor.position[p], 0);
    end
    wait_until(start + 70.0 * u_fabric.generate_period + 10000.0);
    for (int p = 0; p < 2; p++) begin
      if (u_monitor.mode[p] != 1 || u_monitor.mismatches[p] != 0) fail($sformatf("path %0d lost client data", p));
    end
    for (int p = 2; p < 4; p++) begin
      logic [31:0] value;
      read_register(path_register(TX_RESYNCS, p), value);
      if (value == 0) fail($sformatf("path %0d did not resynchronize beyond the stated variation", p));
    end
    late_packet_sweep(0);
    check_counters(8'h0F, 0, 1);
  endtask

  // A run-state path's far end falls silent until its buffer is nearly
  // empty, then two packets come at once, each time 10 ns later than the
  // last, until the buffer runs empty first. The far end stays two packets
  // behind during the sweep, so that each step drains from about 36 words.
  // The slot must carry the client stream unbroken, or ODU-AIS after a
  // resynchronization to sync.
  task automatic late_packet_sweep(input int path);
    logic [31:0] resyncs_start;
    logic [31:0] resyncs_end;
    logic [31:0] value;
    longint fill;
    real resume;
    bit broken;
    int breaks;
    int step;
    broken = 0;
    u_fabric.hold[path] = 1;
    for (step = 0; step < 80 && !broken; step++) begin
      read_register(path_register(TX_RESYNCS, path), resyncs_start);
      breaks = u_monitor.breaks[path];
      do begin
        @(posedge core_clk);
        fill = far_total(path) - read_estimate(path, tx_line_bytes[path]);
      end while (fill > 4);
      resume = $realtime + 10.0 * step;
      tx_allow_realign(path, far_total(path) + 1, 0);
      wait (u_fabric.queue[path].size() >= 3);
      u_fabric.queue[path][1].hold_after = 1;

      // Nothing else on fab_rx around the resume time
      for (int p = 0; p < PATHS; p++) if (p != path) u_fabric.hold[p] = 1;
      wait_until(resume);
      u_fabric.hold[path] = 0;
      #100.0;
      for (int p = 0; p < PATHS; p++) if (p != path) u_fabric.hold[p] = 0;

      wait (u_fabric.hold[path]);
      #1500.0;
      read_register(path_register(TX_RESYNCS, path), resyncs_end);
      broken = (u_monitor.breaks[path] != breaks);
      if (broken) begin
        read_register(path_register(PATH_STATUS, path), value);
        $display("bench: path %0d: the buffer ran empty with the packets %0.0f ns after a fill of 4 words", path,
                 10.0 * step);
        if (resyncs_end - resyncs_start != 1) begin
          fail($sformatf("path %0d: the slot left the client stream with TX_RESYNCS +%0d, a run-state buffer that runs empty must resynchronize once",
                         path, resyncs_end - resyncs_start));
        end
        if (value[31:30] == 2'd3) fail($sformatf("path %0d: still in the run state after its buffer ran empty", path));
        exp_tx_resyncs[path]++;
      end else begin
        tx_realign[path] = 0;
        if (resyncs_end != resyncs_start) begin
          fail($sformatf("path %0d: TX_RESYNCS +%0d while the slot carried the client stream unbroken", path,
                         resyncs_end - resyncs_start));
        end
      end
    end
    u_fabric.hold[path] = 0;
    if (!broken) fail($sformatf("bench: path %0d never ran empty in the sweep", path));
  endtask

  // Protocol model counterexamples, one after another, each on a path of its own

  localparam int CASE_EVENTS = 2048;
  localparam real PACKET_NS = 256.0 * 8.0 * 1020.0 * 11.95 / real'(NOMINAL_CM);

  typedef struct {
    int          record;
    logic [15:0] check;
  } case_expect_t;

  function automatic fabric_record_t case_packet(input int stream, input int path, input logic [15:0] number,
                                                 input bit start);
    fabric_record_t record;
    record = '0;
    record[0] = fabric_word(header_build(start, path, int'(number), NOMINAL_CM, 0), 1, 0, 16);
    for (int w = 1; w <= 16; w++) begin
      record[w] = fabric_word(client_word(stream, 256 * longint'(number) + 16 * (w - 1)), 0, w == 16, 16);
    end
    return record;
  endfunction

  task automatic replay_case(input string name, input int index, input int path);
    logic [31:0] events [CASE_EVENTS];
    fabric_record_t sent [logic [15:0]];
    fabric_record_t held [logic [15:0]];
    case_expect_t expects[$];
    case_expect_t item;
    fabric_record_t record;
    logic [31:0] value;
    logic [31:0] resyncs_before;
    longint delivered_before;
    int records;
    int stream;
    int checked;
    bit first;
    real at;

    for (int i = 0; i < CASE_EVENTS; i++) events[i] = '0;
    $readmemh({"tests/cases/", name, ".txt"}, events);
    read_register(path_register(TX_RESYNCS, path), resyncs_before);
    delivered_before = u_fabric.delivered;
    $display("bench: case %s on path %0d from %0.1f ns", name, path, $realtime);

    // Every packet goes to the fabric model at once, with the time it is due
    at = $realtime + 1000.0;
    first = 1;
    records = 0;
    for (int i = 0; i < CASE_EVENTS && events[i] != 0; i++) begin
      logic [3:0] kind;
      logic [15:0] number;
      kind = events[i][31:28];
      number = events[i][15:0];
      stream = 64 + 4 * index + int'(events[i][23:16]);
      case (kind)
        4'd1, 4'd2, 4'd3: begin
          if (!first && !events[i][27]) at += PACKET_NS;
          first = 0;
          record = case_packet(stream, path, number, events[i][24]);
          if (kind == 4'd1) begin
            u_fabric.send_at(record, PACKET_WORDS, path, at, events[i][27]);
            sent[number] = record;
            records++;
          end else if (kind == 4'd3) begin
            held[number] = record;
          end
        end
        4'd4: begin
          if (!held.exists(number)) fail($sformatf("case %s: release of %0d, which is not held", name, number));
          u_fabric.send_at(held[number], PACKET_WORDS, path, at, 0);
          sent[number] = held[number];
          held.delete(number);
          records++;
        end
        4'd5: begin
          if (!sent.exists(number)) fail($sformatf("case %s: repeat of %0d, which was never delivered", name, number));
          u_fabric.send_at(sent[number], PACKET_WORDS, path, at, 0);
          records++;
        end
        4'd6: at += 10.0 * real'(number);
        4'd7: begin
          item.record = records;
          item.check = number;
          expects.push_back(item);
        end
        default: fail($sformatf("case %s: event %08x", name, events[i]));
      endcase
    end

    // Each expectation once the packets before it are in, with time for an ODU-AIS fill
    checked = 0;
    foreach (expects[k]) begin
      wait (u_fabric.delivered >= delivered_before + expects[k].record);
      #700.0;
      if (expects[k].check[15]) continue;
      checked++;
      read_register(path_register(PATH_STATUS, path), value);
      if (value[31:30] !== expects[k].check[1:0]) begin
        fail($sformatf("case %s, expectation %0d: path %0d in transmit state %0d, %0d was due", name, k, path,
                       value[31:30], expects[k].check[1:0]));
      end
      read_register(path_register(TX_RESYNCS, path), value);
      if (value - resyncs_before !== 32'(expects[k].check[11:8])) begin
        fail($sformatf("case %s, expectation %0d: %0d resynchronizations, %0d were due", name, k,
                       value - resyncs_before, expects[k].check[11:8]));
      end
    end
    wait (u_fabric.delivered >= delivered_before + records);
    $display("bench: case %s: %0d packets, %0d of %0d expectations read", name, records, checked, expects.size());

    // The path then runs dry and falls back to sync
    tx_resync_extra[path]++;
    tx_allow_realign(path, far_total(path), 0);
    #14000.0;
    far_model[path] = jb_reset();
  endtask

  task automatic test_model_cases();
    real boundary;
    string names[9];
    names = '{"depacketizer_restart_in_prefill", "depacketizer_splice_in_prefill", "depacketizer_gap_in_prefill",
              "depacketizer_variation_from_lowest", "depacketizer_wide_variation", "depacketizer_move_overrun",
              "depacketizer_centre_end_gap", "depacketizer_gap_behind_packet", "depacketizer_read_behind_write"};
    wait_tx_frame_seven(boundary);
    apply('0, '1);
    wait_until(boundary + 2.0 * MULTIFRAME_NS);
    for (int c = 0; c < 9; c++) replay_case(names[c], c, c % PATHS);
    check_counters('1, 0, 1);
  endtask

  // Run selection

  initial begin
    string test;
    if ($value$plusargs("fault=%s", fault_name)) $display("bench: fault %s armed", fault_name);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("bench: test %s", test);
    for (int p = 0; p < PATHS; p++) begin
      far_model[p] = jb_reset();
      rx_stop_after[p] = -1.0;
      move_expected[p] = -1;
      centre_check[p] = test inside {"fabric_errors", "delay_variation", "model_cases"};
    end
    reset_all();
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "registers": test_registers();
      "resets": test_resets();
      "reset_cycles": test_reset_cycles();
      "provisioning": test_provisioning();
      "fabric_errors": test_fabric_errors();
      "status_reads": test_status_reads();
      "line_errors": test_line_errors();
      "backpressure": test_backpressure();
      "delay_variation": test_delay_variation();
      "model_cases": test_model_cases();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
