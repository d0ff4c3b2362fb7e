// Packetizer and egress for the receive paths.
// Each path counts its client words into 16-word packets, numbers them and writes
// them into its two halves of the assembly buffer, one path a cycle in turn. A
// packet whose half still holds an unsent packet is dropped. Completed packets
// queue in completion order and egress sends each as a header word and 16 payload
// words read back through port 1, with a small FIFO in front of the fab_tx registers.
module packetizer
  import odusar_pkg::*;
#(
  parameter int PATHS = 8
) (
  input  logic                          clk_free,
  input  logic                          clk_unit,
  input  logic [PATHS-1:0]              clk_path,
  input  logic                          rst_n,

  // Client words from the demapper
  input  logic [PATHS-1:0]              client_valid,
  input  logic [PATHS-1:0][127:0]       client_data,
  input  logic [PATHS-1:0][13:0]        client_cm,
  input  logic [PATHS-1:0][9:0]         client_cn,
  input  logic [PATHS-1:0]              client_running,

  // Packet fabric
  output logic [127:0]                  fab_tx_data,
  output logic                          fab_tx_valid,
  input  logic                          fab_tx_ready,
  output logic                          fab_tx_sop,
  output logic                          fab_tx_eop,
  output logic [4:0]                    fab_tx_bytes,

  // Clock requests beyond provisioning
  output logic                          clock_request,
  output logic [PATHS-1:0]              path_request,

  // Status
  output logic [PATHS-1:0]              pkt_sent,
  output logic [PATHS-1:0]              pkt_dropped
);

  localparam int PATH_BITS   = 3;
  localparam int WORD_BITS   = $clog2(PACKET_WORDS);
  localparam int SEQ_BITS    = HDR_SEQ_MSB - HDR_CM_MSB;
  localparam int FIELD_BITS  = 1 + SEQ_BITS + GMP_CM_BITS + GMP_CN_BITS;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int FIFO_DEPTH  = 7;
  localparam int ENTRY_BITS  = 128 + 2 + PATH_BITS;

  function automatic logic [PATHS-1:0] lowest(input logic [PATHS-1:0] bits);
    return bits & (~bits + PATHS'(1));
  endfunction

  function automatic logic [PATH_BITS-1:0] encode(input logic [PATHS-1:0] one_hot);
    logic [PATH_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (one_hot[i]) begin
        index = index | PATH_BITS'(i);
      end
    end
    return index;
  endfunction

  // Signals between the path parts, the write port and egress
  logic [PATHS-1:0]                     accept_word;
  logic [PATHS-1:0]                     complete;
  logic [PATHS-1:0][WORD_BITS:0]        word_address;
  logic [PATHS-1:0][1:0]                unsent;
  logic [PATHS-1:0]                     release_packet;
  logic [PATHS-1:0]                     read_half;
  logic [PATHS-1:0][1:0][FIELD_BITS-1:0] header_fields;
  logic [PATHS-1:0]                     pending;
  logic [PATHS-1:0][WORD_BITS:0]        pending_address;
  logic [PATH_BITS-1:0]                 slot_index_q;
  logic [PATHS-1:0]                     slot;

  // Per-path packet counting. Registers behind the gates reset to 0: a two-state
  // simulator sees no reset edge at time zero and no clock reaches them in reset.
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic [WORD_BITS-1:0]   word_index_q;
    logic                   write_half_q;
    logic                   dropping_q;
    logic [SEQ_BITS-1:0]    sequence_q;
    logic                   advance_q;
    logic                   closing_q;
    logic                   later_packet_q;
    logic                   dropped_q;
    logic [FIELD_BITS-1:0]  header_q [2];
    logic                   first_word;
    logic                   last_word;
    logic                   half_busy;
    logic                   drop_word;

    assign first_word = word_index_q == '0;
    assign last_word = word_index_q == WORD_BITS'(PACKET_WORDS - 1);
    assign half_busy = unsent[p][write_half_q];
    assign drop_word = first_word ? half_busy : dropping_q;
    assign accept_word[p] = client_valid[p] && !drop_word;
    assign complete[p] = client_valid[p] && closing_q;
    assign word_address[p] = {write_half_q, word_index_q};

    always_ff @(posedge clk_path[p] or negedge rst_n) begin
      if (!rst_n) begin
        word_index_q <= '0;
        write_half_q <= 1'b0;
        dropping_q <= 1'b0;
        sequence_q <= '0;
        advance_q <= 1'b0;
        closing_q <= 1'b0;
        later_packet_q <= 1'b0;
        dropped_q <= 1'b0;
        header_q[0] <= '0;
        header_q[1] <= '0;
      end else if (!client_running[p]) begin
        word_index_q <= '0;
        dropping_q <= 1'b0;
        sequence_q <= '0;
        advance_q <= 1'b0;
        closing_q <= 1'b0;
        later_packet_q <= 1'b0;
        dropped_q <= 1'b0;
      end else begin
        dropped_q <= client_valid[p] && last_word && dropping_q;

        // The next packet's first word is 8 cycles away, so the count steps a cycle late.
        // The completion is flagged a word ahead, which keeps the queue's bypass short.
        advance_q <= client_valid[p] && last_word;
        if (advance_q) begin
          sequence_q <= sequence_q + 1'b1;
        end

        if (client_valid[p]) begin
          word_index_q <= word_index_q + 1'b1;
          closing_q <= (word_index_q == WORD_BITS'(PACKET_WORDS - 2)) && !dropping_q;
          if (first_word) begin
            dropping_q <= half_busy;
            if (!half_busy) begin
              header_q[write_half_q] <= {!later_packet_q, sequence_q, client_cm[p], client_cn[p]};
            end
          end
          if (last_word) begin
            later_packet_q <= 1'b1;
            if (!dropping_q) begin
              write_half_q <= !write_half_q;
            end
          end
        end
      end
    end

    assign header_fields[p][0] = header_q[0];
    assign header_fields[p][1] = header_q[1];
    assign pkt_dropped[p] = dropped_q;

    // Sent flags and the pending write, on the unit clock that egress shares
    logic [1:0]             unsent_q;
    logic                   pending_q;
    logic [WORD_BITS:0]     pending_address_q;
    logic                   read_half_q;

    always_ff @(posedge clk_unit or negedge rst_n) begin
      if (!rst_n) begin
        unsent_q <= '0;
        pending_q <= 1'b0;
        pending_address_q <= '0;
        read_half_q <= 1'b0;
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (complete[p] && (write_half_q == half[0])) begin
            unsent_q[half] <= 1'b1;
          end else if (release_packet[p] && (read_half_q == half[0])) begin
            unsent_q[half] <= 1'b0;
          end
        end
        if (release_packet[p]) begin
          read_half_q <= !read_half_q;
        end
        pending_q <= (pending_q || accept_word[p]) && !slot[p];
        if (accept_word[p]) begin
          pending_address_q <= word_address[p];
        end
      end
    end

    assign unsent[p] = unsent_q;
    assign read_half[p] = read_half_q;
    assign pending[p] = pending_q;
    assign pending_address[p] = pending_address_q;
  end

  // Write port: one slot a cycle for each path in turn; a path completes a word
  // at most every 8 cycles, so its word is still held when its slot comes
  logic                   write_en_q;
  logic [7:0]             write_address_q;
  logic [127:0]           write_data_q;
  logic [PATHS-1:0]       write_request;
  logic                   write_grant;
  logic [WORD_BITS:0]     slot_address;
  logic [127:0]           slot_data;

  always_comb begin
    slot_address = '0;
    slot_data = '0;
    for (int p = 0; p < PATHS; p++) begin
      slot[p] = slot_index_q == PATH_BITS'(p);
      write_request[p] = pending[p] || accept_word[p];
      if (slot[p]) begin
        slot_address = pending[p] ? pending_address[p] : word_address[p];
        slot_data = client_data[p];
      end
    end
  end

  assign write_grant = |(slot & write_request);

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_q <= '0;
      write_en_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
    end else begin
      slot_index_q <= (slot_index_q == PATH_BITS'(PATHS - 1)) ? '0 : slot_index_q + 1'b1;
      write_en_q <= write_grant;
      if (write_grant) begin
        write_address_q <= {slot_index_q, slot_address};
        write_data_q <= slot_data;
      end
    end
  end

  // Completion queue: one entry per cycle with completions, a bit per path
  logic [PATHS-1:0]       queue_q [QUEUE_DEPTH];
  logic [QUEUE_BITS:0]    queue_write_q;
  logic [QUEUE_BITS:0]    queue_read_q;
  logic [PATHS-1:0]       served_q;
  logic                   next_valid_q;
  logic [PATH_BITS-1:0]   next_path_q;
  logic                   queue_empty;
  logic                   push;
  logic [PATHS-1:0]       head;
  logic [PATHS-1:0]       available;
  logic [PATHS-1:0]       take;
  logic [PATHS-1:0]       remaining;
  logic                   take_next;
  logic                   select;

  assign queue_empty = queue_write_q == queue_read_q;
  assign push = |complete;
  assign head = queue_empty ? complete : queue_q[queue_read_q[QUEUE_BITS-1:0]];
  assign available = head & ~served_q;
  assign take = lowest(available);
  assign remaining = available & ~take;
  assign select = (!next_valid_q || take_next) && (available != '0);

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_q[i] <= '0;
      end
      queue_write_q <= '0;
      queue_read_q <= '0;
      served_q <= '0;
      next_valid_q <= 1'b0;
      next_path_q <= '0;
    end else begin
      if (push) begin
        queue_q[queue_write_q[QUEUE_BITS-1:0]] <= complete;
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (select) begin
        next_valid_q <= 1'b1;
        next_path_q <= encode(take);
        if (remaining == '0) begin
          served_q <= '0;
          queue_read_q <= queue_read_q + 1'b1;
        end else begin
          served_q <= served_q | take;
        end
      end else if (take_next) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  // Egress issue: the header item, then the 16 payload reads, while credits last
  logic                   sending_q;
  logic [PATH_BITS-1:0]   current_path_q;
  logic [WORD_BITS-1:0]   read_word_q;
  logic [2:0]             credit_q;
  logic                   can_issue;
  logic                   start;
  logic                   issue_word;
  logic                   final_word;
  logic [PATH_BITS-1:0]   issue_path;
  logic                   issue_half;
  logic                   pop;

  assign can_issue = credit_q < 3'(FIFO_DEPTH);
  assign start = !sending_q && next_valid_q && can_issue;
  assign issue_word = sending_q && can_issue;
  assign final_word = read_word_q == WORD_BITS'(PACKET_WORDS - 1);
  assign take_next = start;
  assign issue_path = sending_q ? current_path_q : next_path_q;

  always_comb begin
    issue_half = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (issue_path == PATH_BITS'(p)) begin
        issue_half = read_half[p];
      end
      release_packet[p] = issue_word && final_word && (current_path_q == PATH_BITS'(p));
    end
  end

  // Item pipeline: issue, macro address, lane registers
  logic                   issue_valid_q;
  logic                   issue_header_q;
  logic                   issue_last_q;
  logic [PATH_BITS-1:0]   issue_path_q;
  logic                   issue_half_q;
  logic                   read_en_q;
  logic [7:0]             read_address_q;
  logic                   macro_valid_q;
  logic                   macro_header_q;
  logic                   macro_last_q;
  logic [PATH_BITS-1:0]   macro_path_q;
  logic                   lane_valid_q;
  logic                   lane_header_q;
  logic                   lane_last_q;
  logic [PATH_BITS-1:0]   lane_path_q;
  logic [FIELD_BITS-1:0]  lane_fields_q;
  logic [FIELD_BITS-1:0]  macro_fields;
  logic [127:0]           lane_data;

  always_comb begin
    macro_fields = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (issue_path_q == PATH_BITS'(p)) begin
        macro_fields = header_fields[p][issue_half_q];
      end
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      current_path_q <= '0;
      read_word_q <= '0;
      credit_q <= '0;
      issue_valid_q <= 1'b0;
      issue_header_q <= 1'b0;
      issue_last_q <= 1'b0;
      issue_path_q <= '0;
      issue_half_q <= 1'b0;
      read_en_q <= 1'b0;
      read_address_q <= '0;
      macro_valid_q <= 1'b0;
      macro_header_q <= 1'b0;
      macro_last_q <= 1'b0;
      macro_path_q <= '0;
      lane_valid_q <= 1'b0;
      lane_header_q <= 1'b0;
      lane_last_q <= 1'b0;
      lane_path_q <= '0;
      lane_fields_q <= '0;
    end else begin
      if (start) begin
        sending_q <= 1'b1;
        current_path_q <= next_path_q;
        read_word_q <= '0;
      end else if (issue_word) begin
        read_word_q <= read_word_q + 1'b1;
        if (final_word) begin
          sending_q <= 1'b0;
        end
      end

      credit_q <= credit_q + 3'(start || issue_word) - 3'(pop);

      issue_valid_q <= start || issue_word;
      issue_header_q <= start;
      issue_last_q <= issue_word && final_word;
      issue_path_q <= issue_path;
      issue_half_q <= issue_half;
      read_en_q <= issue_word;
      if (issue_word) begin
        read_address_q <= {issue_path, issue_half, read_word_q};
      end

      macro_valid_q <= issue_valid_q;
      macro_header_q <= issue_header_q;
      macro_last_q <= issue_last_q;
      macro_path_q <= issue_path_q;

      lane_valid_q <= macro_valid_q;
      lane_header_q <= macro_header_q;
      lane_last_q <= macro_last_q;
      lane_path_q <= macro_path_q;
      if (issue_header_q) begin
        lane_fields_q <= macro_fields;
      end
    end
  end

  assembly_buffer u_buffer (
    .clk        (clk_unit),
    .rst_n      (rst_n),
    .write_en   (write_en_q),
    .write_addr (write_address_q),
    .write_data (write_data_q),
    .read_en    (read_en_q),
    .read_addr  (read_address_q),
    .read_data  (lane_data)
  );

  // Egress FIFO; its depth covers the four cycles from issue to the output register
  logic [ENTRY_BITS-1:0]  fifo_q [FIFO_DEPTH];
  logic [2:0]             fifo_write_q;
  logic [2:0]             fifo_read_q;
  logic [2:0]             fifo_count_q;
  logic [2:0]             fifo_count_next;
  logic                   fifo_filled_q;
  logic [127:0]           header_word;
  logic [ENTRY_BITS-1:0]  fifo_entry;
  logic [ENTRY_BITS-1:0]  fifo_head;

  assign header_word = {PACKET_FORMAT, 7'd0, lane_fields_q[FIELD_BITS-1], 5'd0, lane_path_q, lane_fields_q[FIELD_BITS-2:0], 64'd0};
  assign fifo_count_next = fifo_count_q + 3'(lane_valid_q) - 3'(pop);
  assign fifo_entry = {lane_path_q, lane_last_q, lane_header_q, lane_header_q ? header_word : lane_data};

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (fifo_read_q == 3'(i)) begin
        fifo_head = fifo_q[i];
      end
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_q[i] <= '0;
      end
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
      fifo_filled_q <= 1'b0;
    end else begin
      if (lane_valid_q) begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
          if (fifo_write_q == 3'(i)) begin
            fifo_q[i] <= fifo_entry;
          end
        end
        fifo_write_q <= (fifo_write_q == 3'(FIFO_DEPTH - 1)) ? '0 : fifo_write_q + 3'd1;
      end
      if (pop) begin
        fifo_read_q <= (fifo_read_q == 3'(FIFO_DEPTH - 1)) ? '0 : fifo_read_q + 3'd1;
      end
      fifo_count_q <= fifo_count_next;
      fifo_filled_q <= fifo_count_next != 3'd0;
    end
  end

  // fab_tx registers, never gated; fab_tx_ready arrives late, so it only gates the load
  logic                   out_valid_q;
  logic [127:0]           out_data_q;
  logic                   out_sop_q;
  logic                   out_eop_q;
  logic [PATH_BITS-1:0]   out_path_q;
  logic [PATHS-1:0]       sent_q;

  assign pop = fifo_filled_q && (!out_valid_q || fab_tx_ready);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_sop_q <= 1'b0;
      out_eop_q <= 1'b0;
      out_path_q <= '0;
      sent_q <= '0;
    end else begin
      if (pop) begin
        out_valid_q <= 1'b1;
        out_data_q <= fifo_head[127:0];
        out_sop_q <= fifo_head[128];
        out_eop_q <= fifo_head[129];
        out_path_q <= fifo_head[ENTRY_BITS-1 -: PATH_BITS];
      end else if (fab_tx_ready) begin
        out_valid_q <= 1'b0;
      end
      for (int p = 0; p < PATHS; p++) begin
        sent_q[p] <= out_valid_q && fab_tx_ready && out_eop_q && (out_path_q == PATH_BITS'(p));
      end
    end
  end

  assign fab_tx_data = out_data_q;
  assign fab_tx_valid = out_valid_q;
  assign fab_tx_sop = out_sop_q;
  assign fab_tx_eop = out_eop_q;
  assign fab_tx_bytes = {out_valid_q, 4'd0};
  assign pkt_sent = sent_q;

  // Clock requests
  logic                   unit_busy;
  logic                   clock_request_q;
  logic [PATHS-1:0]       running_seen_q;
  logic [PATHS-1:0]       path_request_q;

  assign unit_busy = (client_running != '0) || (pending != '0) || !queue_empty || next_valid_q || sending_q || (credit_q != 3'd0) || fifo_filled_q || write_en_q || out_valid_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      clock_request_q <= 1'b0;
      running_seen_q <= '0;
      path_request_q <= '0;
    end else begin
      clock_request_q <= unit_busy;
      running_seen_q <= client_running;
      path_request_q <= client_running | running_seen_q;
    end
  end

  assign clock_request = clock_request_q;
  assign path_request = path_request_q;

endmodule
