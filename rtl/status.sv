// Event counters, path status and the snapshot read for the APB side
//
// Line counters run on the ungated clock because their events also come while
// no path is provisioned. Per-path counters run on the status region's gate,
// which follows the units' gates one cycle late, so a unit's last event is
// still registered and counted. Each counter is two 16-bit halves with a
// registered carry between them, so a read takes the low half in the cycle
// of the request and the high half, carry included, one status edge later.
module status #(
  parameter int PATHS = 8
) (
  input  logic                   clk_free,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rx_in_frame,
  input  logic                   rx_frame_error,
  input  logic [PATHS-1:0]       rx_jc_error,
  input  logic [PATHS-1:0]       rx_running,
  input  logic [PATHS-1:0][13:0] rx_cm,
  input  logic [PATHS-1:0]       pkt_sent,
  input  logic [PATHS-1:0]       pkt_dropped,
  input  logic [PATHS-1:0]       pkt_accepted,
  input  logic [PATHS-1:0]       pkt_lost,
  input  logic [PATHS-1:0]       pkt_late,
  input  logic [PATHS-1:0]       path_resync,
  input  logic                   pkt_malformed,
  input  logic                   pkt_discarded,
  input  logic [PATHS-1:0]       tx_running,
  input  logic [PATHS-1:0][1:0]  tx_state,
  input  logic [PATHS-1:0][13:0] tx_cm,
  input  logic                   tx_underrun,
  input  logic                   read_strobe,
  input  logic [11:0]            read_addr,
  output logic                   read_done,
  output logic [31:0]            read_data,
  output logic                   read_error
);

  localparam int LINE_COUNTERS = 4;
  localparam int PATH_COUNTERS = 7;

  logic [LINE_COUNTERS-1:0]        line_event_in;
  logic [LINE_COUNTERS-1:0]        line_event;
  logic [15:0]                     line_low [LINE_COUNTERS];
  logic [15:0]                     line_high [LINE_COUNTERS];
  logic [LINE_COUNTERS-1:0]        line_carry;
  logic [PATH_COUNTERS-1:0]        path_event_in [PATHS];
  logic [PATH_COUNTERS-1:0]        path_event [PATHS];
  logic [15:0]                     path_low [PATHS][PATH_COUNTERS];
  logic [15:0]                     path_high [PATHS][PATH_COUNTERS];
  logic [PATH_COUNTERS-1:0]        path_carry [PATHS];
  logic [31:0]                     path_word [PATHS][PATH_COUNTERS+1];

  logic [31:0]                     line_word [LINE_COUNTERS+1];
  logic [LINE_COUNTERS:0]          line_hit;
  logic [PATH_COUNTERS:0]          path_hit [PATHS];
  logic [31:0]                     value;
  logic                            read_hit;
  logic                            whole_word;
  logic                            read_take;
  logic                            read_armed;
  logic                            read_second;
  logic [31:0]                     read_first;

  // Line counters: RX_FRAME_ERRORS, TX_MALFORMED, TX_UNDERRUNS, TX_DISCARDED
  assign line_event_in = {pkt_discarded, tx_underrun, pkt_malformed, rx_frame_error};

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      line_event <= '0;
    end else begin
      line_event <= line_event_in;
    end
  end

  for (genvar c = 0; c < LINE_COUNTERS; c++) begin : g_line_count
    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        line_low[c] <= '0;
        line_high[c] <= '0;
        line_carry[c] <= 1'b0;
      end else begin
        if (line_event[c]) begin
          line_low[c] <= line_low[c] + 16'd1;
        end
        line_carry[c] <= line_event[c] & (&line_low[c]);
        if (line_carry[c]) begin
          line_high[c] <= line_high[c] + 16'd1;
        end
      end
    end
  end

  // Path counters: RX_PACKETS, RX_DROPPED, RX_JC_ERRORS, TX_PACKETS, TX_LOST, TX_LATE, TX_RESYNCS
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    assign path_event_in[p] = {path_resync[p], pkt_late[p], pkt_lost[p], pkt_accepted[p],
                               rx_jc_error[p], pkt_dropped[p], pkt_sent[p]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        path_event[p] <= '0;
      end else begin
        path_event[p] <= path_event_in[p];
      end
    end

    for (genvar c = 0; c < PATH_COUNTERS; c++) begin : g_count
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          path_low[p][c] <= '0;
          path_high[p][c] <= '0;
          path_carry[p][c] <= 1'b0;
        end else begin
          if (path_event[p][c]) begin
            path_low[p][c] <= path_low[p][c] + 16'd1;
          end
          path_carry[p][c] <= path_event[p][c] & (&path_low[p][c]);
          if (path_carry[p][c]) begin
            path_high[p][c] <= path_high[p][c] + 16'd1;
          end
        end
      end

      assign path_word[p][c+1] = {path_high[p][c], path_low[p][c]};
    end

    assign path_word[p][0] = {tx_state[p], tx_cm[p], rx_running[p], tx_running[p], rx_cm[p]};
  end

  // Address decode, registered and one-hot: the address arrives from the APB
  // completer across the die together with the strobe, so the copy is taken
  // one cycle after the strobe rises, and each status word has its own select
  // beside its counters, so that no select net spans the whole unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_hit <= '0;
      read_armed <= 1'b0;
    end else begin
      for (int w = 0; w <= LINE_COUNTERS; w++) begin
        line_hit[w] <= read_addr[11:8] == 4'h0
                    && read_addr[7:5] == 3'd2
                    && read_addr[4:2] == 3'(w)
                    && read_addr[1:0] == 2'd0;
      end
      read_armed <= read_strobe;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_path_hit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        path_hit[p] <= '0;
      end else begin
        for (int w = 0; w <= PATH_COUNTERS; w++) begin
          path_hit[p][w] <= read_addr[11:8] == 4'h1
                         && read_addr[7:5] == 3'(p)
                         && read_addr[4:2] == 3'(w)
                         && read_addr[1:0] == 2'd0;
        end
      end
    end
  end

  assign line_word[0] = {31'd0, rx_in_frame};
  for (genvar c = 0; c < LINE_COUNTERS; c++) begin : g_line_word
    assign line_word[c+1] = {line_high[c], line_low[c]};
  end

  // Read select: an AND-OR over every status word. Word 0 of each group is a
  // status word and taken whole; the others are counters in two halves
  always_comb begin
    read_hit = |line_hit;
    whole_word = line_hit[0];
    for (int p = 0; p < PATHS; p++) begin
      read_hit = read_hit | (|path_hit[p]);
      whole_word = whole_word | path_hit[p][0];
    end
  end

  always_comb begin
    value = '0;
    for (int w = 0; w <= LINE_COUNTERS; w++) begin
      value = value | ({32{line_hit[w]}} & line_word[w]);
    end
    for (int p = 0; p < PATHS; p++) begin
      for (int w = 0; w <= PATH_COUNTERS; w++) begin
        value = value | ({32{path_hit[p][w]}} & path_word[p][w]);
      end
    end
  end

  // Snapshot response: the whole word on the request's edge, and a counter's
  // high half, carry included, again on the next. Status words are taken
  // whole, so that their fields always belong to one cycle.
  assign read_take = read_strobe & read_armed & ~read_second & ~read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      read_first <= '0;
      read_done <= 1'b0;
      read_error <= 1'b0;
      read_data <= '0;
    end else begin
      read_second <= read_take;
      read_done <= read_second;
      if (read_take) begin
        read_first <= value;
      end
      if (read_second) begin
        read_error <= ~read_hit;
        if (whole_word || !read_hit) begin
          read_data <= read_first;
        end else begin
          read_data <= {value[31:16], read_first[15:0]};
        end
      end
    end
  end

endmodule
