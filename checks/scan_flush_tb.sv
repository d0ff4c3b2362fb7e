// Scan shift through every chain of the netlist, at 25 MHz on every clock
`timescale 1ns / 1ps
module scan_flush_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 40.0;
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int CHECKED = 64;

  // Chain table: index, clock (0 core, 1 otn_rx, 2 otn_tx, 3 apb), length, inverted
  int clock_of [CHAINS];
  int length_of [CHAINS];
  bit inverted [CHAINS];
  int failures = 0;
  int done = 0;

  initial begin
    string path;
    int file;
    int index;
    int clock;
    int length;
    int invert;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan flush: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan flush: cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", index, clock, length, invert) == 4) begin
      clock_of[index] = clock;
      length_of[index] = length;
      inverted[index] = invert[0];
    end
    $fclose(file);
  end

  // Every clock at the shift period, each on its own phase
  logic [3:0] clocks = '0;
  for (genvar c = 0; c < 4; c++) begin : g_clock
    initial begin
      #(5.0 + 7.0 * c);
      forever #(PERIOD_NS / 2.0) clocks[c] = ~clocks[c];
    end
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [7:0] scan_sample [CHAINS];

  // Resets stay released: in test mode they come straight from the ports
  odusar dut (
    .otn_rx_clk   (clocks[1]),
    .otn_rx_rst_n (1'b1),
    .otn_rx_data  ('0),
    .otn_rx_valid (1'b0),
    .otn_rx_fp    (1'b0),
    .otn_tx_clk   (clocks[2]),
    .otn_tx_rst_n (1'b1),
    .otn_tx_data  (),
    .otn_tx_valid (),
    .otn_tx_fp    (),
    .fab_tx_data  (),
    .fab_tx_valid (),
    .fab_tx_ready (1'b0),
    .fab_tx_sop   (),
    .fab_tx_eop   (),
    .fab_tx_bytes (),
    .fab_rx_data  ('0),
    .fab_rx_valid (1'b0),
    .fab_rx_ready (),
    .fab_rx_sop   (1'b0),
    .fab_rx_eop   (1'b0),
    .fab_rx_bytes ('0),
    .core_clk     (clocks[0]),
    .core_rst_n   (1'b1),
    .apb_clk      (clocks[3]),
    .apb_presetn  (1'b1),
    .apb_paddr    ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Stream of a chain: the marker, then 0011 repeated
  function automatic logic stream_bit(input int position);
    if (position < 8) return MARKER[7 - position];
    return ((position - 8) % 4) >= 2;
  endfunction

  // Bit n enters before rising edge n and leaves the last flop after rising
  // edge n + length - 1, so it is read at the falling edge that follows
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    wire clock = clocks[clock_of[i]];
    initial begin
      int cycles;
      int errors;
      int first_marker;
      logic expected;
      #1;
      cycles = length_of[i] + 8 + CHECKED;
      errors = 0;
      first_marker = -1;
      for (int n = 0; n < cycles; n++) begin
        @(negedge clock);
        scan_in[i] = stream_bit(n);
        if (n >= length_of[i]) begin
          expected = stream_bit(n - length_of[i]) ^ inverted[i];
          if (scan_out[i] !== expected) begin
            if (errors < 4) begin
              $display("scan flush: chain %0d, bit %0d out: %b where %b was due", i, n - length_of[i], scan_out[i],
                       expected);
            end
            errors++;
          end
        end
        for (int k = 7; k > 0; k--) scan_sample[i][k] = scan_sample[i][k - 1];
        scan_sample[i][0] = scan_out[i];
        if (first_marker < 0 && n >= 7 && scan_sample[i] === (MARKER ^ {8{inverted[i]}})) first_marker = n - 7;
      end
      $display("scan flush: chain %0d on clock %0d, %0d flops, marker out after %0d shifts, %0d errors", i,
               clock_of[i], length_of[i], first_marker, errors);
      if (errors > 0 || first_marker != length_of[i]) failures++;
      done++;
    end
  end

  initial begin
    wait (done == CHAINS);
    if (failures == 0) $display("SCAN FLUSH PASS");
    else $error("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
