// Transmit frame generator and GMP mapper
// The frame generator runs on the ungated clock and builds every ODU2 word,
// overhead and JC bytes included, as fast as the tx word FIFO has room. Each
// path reads its jitter-buffer region in a fixed slot of eight cycles into a
// three-word staging and a two-byte head, and its sigma-delta distributor
// decides per payload word whether the slot's two bytes carry data. Cm moves
// through hold, announce and force registers so that the slot data always
// follow the JC bytes sent one multiframe earlier.
module gmp_mapper
  import odusar_pkg::*;
#(
  parameter int PATHS = 8
) (
  input  logic                   clk_free,
  input  logic                   clk_unit,
  input  logic [PATHS-1:0]       clk_path,
  input  logic                   rst_n,
  input  logic [PATHS-1:0]       path_rst_n,

  input  logic [PATHS-1:0]       prov_tx,
  input  logic [13:0]            cm_nominal,

  // tx word FIFO
  output logic                   tx_word_write,
  output logic [127:0]           tx_word_data,
  output logic                   tx_word_fp,
  output logic                   tx_word_ovh,
  input  logic [4:0]             tx_fifo_free,
  input  logic                   tx_line_down,

  // Jitter-buffer port 1
  output logic                   jb_read_en,
  output logic [2:0]             jb_read_path,
  output logic [6:0]             jb_read_word,
  input  logic [127:0]           jb_read_data,

  // Depacketizer
  input  logic [PATHS-1:0][1:0]  buffer_state,
  input  logic [PATHS-1:0][8:0]  write_pointer,
  input  logic [PATHS-1:0]       read_load,
  input  logic [PATHS-1:0]       read_move,
  input  logic [8:0]             read_value,
  output logic [PATHS-1:0][8:0]  read_pointer,
  output logic [PATHS-1:0]       underflow,

  // Justification filter
  output logic                   filter_start,
  input  logic [PATHS-1:0][13:0] filter_cm,
  input  logic [PATHS-1:0][9:0]  filter_cn,
  input  logic [PATHS-1:0]       filter_valid,
  input  logic                   filter_busy,

  // Status and clock requests
  output logic [PATHS-1:0][13:0] cm_in_force,
  output logic                   clock_request,
  output logic [PATHS-1:0]       path_request
);

  localparam logic [14:0] PSERVER = 15'(GMP_PSERVER);
  localparam logic [13:0] CM_LIMIT = 14'(GMP_PSERVER);
  localparam int PROV_DELAY = 5;
  localparam int PACE_ADD = FRAME_WORDS;
  localparam int PACE_PERIOD = 1219;

  typedef struct packed {
    logic [13:0] step;
    logic [14:0] step_wrapped;
    logic [13:0] first_limit;
    logic [13:0] second_limit_data;
    logic [13:0] second_limit_stuff;
  } sigma_params_t;

  typedef struct packed {
    logic [13:0] cm;
    logic [9:0]  cn;
    logic [7:0]  crc8;
    logic [4:0]  crc5;
  } jc_value_t;

  // CRC-8 x^8+x^3+x^2+1 and CRC-5 x^5+x+1, first bit in the top position
  function automatic logic [7:0] jc_crc8(input logic [15:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h0D;
      end
    end
    return crc;
  endfunction

  function automatic logic [4:0] jc_crc5(input logic [9:0] bits);
    logic [4:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 9; i >= 0; i--) begin
      feedback = crc[4] ^ bits[i];
      crc = {crc[3:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 5'h03;
      end
    end
    return crc;
  endfunction

  // Thresholds on the accumulator for one Cm: byte 2w+1 is data when
  // acc >= P-Cm, byte 2w+2 when acc >= 2P-2Cm after a data byte and
  // acc >= P-2Cm after a stuff byte
  function automatic sigma_params_t sigma_params(input logic [13:0] cm);
    sigma_params_t params;
    logic [14:0] twice;
    logic [14:0] second_data;
    twice = {cm, 1'b0};
    params.step = (twice >= PSERVER) ? 14'(twice - PSERVER) : twice[13:0];
    params.step_wrapped = {1'b0, params.step} - PSERVER;
    params.first_limit = 14'(PSERVER - {1'b0, cm});
    second_data = {params.first_limit, 1'b0};
    params.second_limit_data = (second_data >= PSERVER) ? CM_LIMIT : second_data[13:0];
    params.second_limit_stuff = (params.first_limit < cm) ? 14'd0 : (params.first_limit - cm);
    return params;
  endfunction

  // Data decision of the next payload word's two slot bytes
  function automatic logic [1:0] sigma_decide(input logic [13:0] acc, input logic [13:0] first_limit,
                                              input logic [13:0] second_limit_data,
                                              input logic [13:0] second_limit_stuff);
    logic first;
    logic second;
    first = (acc >= first_limit);
    second = first ? (acc >= second_limit_data) : (acc >= second_limit_stuff);
    return {first, second};
  endfunction

  // ---------------------------------------------------------------------
  // Frame generator (clk_free)
  // ---------------------------------------------------------------------

  logic [7:0]  word_index;
  logic [1:0]  row_index;
  logic [7:0]  mfas;
  logic        at_ovh;
  logic        at_row_end;
  logic        at_fp;
  logic        at_boundary;
  logic        at_sample;

  logic        line_down;
  logic        writing;
  logic        room;
  logic        write_last;
  logic [10:0] pace_count;
  logic        pace_tick;
  logic        wait_for_frame;
  logic        start_hold;
  logic [10:0] start_count;
  logic        advance;
  logic        write_now;
  logic        boundary;
  logic [1:0]  written_recently;

  assign at_fp = at_ovh && (row_index == 2'd0);
  assign at_boundary = at_fp && (mfas[2:0] == 3'd0);
  assign at_sample = at_fp && (mfas[2:0] == 3'd7);

  // Paced advance while the line is down, so that paths keep draining. After
  // a reset the generator first waits up to a frame time at frame 0, so that
  // a line that comes up with the core gets its frames from MFAS 0 on.
  assign wait_for_frame = !writing && !line_down && at_fp;
  assign advance = writing ? room : (pace_tick && !wait_for_frame && !start_hold);
  assign write_now = advance && writing;
  assign boundary = advance && at_boundary;
  assign written_recently = 2'(write_now) + 2'(write_last);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      line_down <= 1'b1;
      writing <= 1'b0;
      room <= 1'b0;
      write_last <= 1'b0;
      pace_count <= '0;
      pace_tick <= 1'b0;
      start_hold <= 1'b1;
      start_count <= '0;
    end else begin
      if (!line_down || (start_count == 11'(PACE_PERIOD))) begin
        start_hold <= 1'b0;
      end
      if (start_hold) begin
        start_count <= start_count + 11'd1;
      end
      line_down <= tx_line_down;

      if (line_down) begin
        writing <= 1'b0;
      end else if (wait_for_frame) begin
        writing <= 1'b1;
      end

      // tx_fifo_free counts a word from the cycle after tx_word_write, so
      // this cycle's and the last cycle's decisions are not in it yet
      room <= (tx_fifo_free > {3'b000, written_recently});
      write_last <= write_now;

      // 956 ticks in 1,219 cycles, the line's word rate
      if (pace_count >= 11'(PACE_PERIOD - PACE_ADD)) begin
        pace_count <= pace_count - 11'(PACE_PERIOD - PACE_ADD);
        pace_tick <= 1'b1;
      end else begin
        pace_count <= pace_count + 11'(PACE_ADD);
        pace_tick <= 1'b0;
      end
    end
  end

  // Frame position of the next word
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      row_index <= '0;
      mfas <= '0;
      at_ovh <= 1'b1;
      at_row_end <= 1'b0;
    end else if (advance) begin
      at_ovh <= at_row_end;
      at_row_end <= (word_index == 8'(ROW_WORDS - 2));
      if (at_row_end) begin
        word_index <= '0;
        row_index <= row_index + 2'd1;
        if (row_index == 2'(ROWS - 1)) begin
          mfas <= mfas + 8'd1;
        end
      end else begin
        word_index <= word_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      filter_start <= 1'b0;
    end else begin
      filter_start <= advance && at_sample;
    end
  end

  // ---------------------------------------------------------------------
  // Slot control (clk_free): provisioning takes effect at boundaries
  // ---------------------------------------------------------------------

  logic [PROV_DELAY-1:0][PATHS-1:0] prov_delay;
  logic [PATHS-1:0] prov_seen;
  logic [PATHS-1:0] active_announce;
  logic [PATHS-1:0] active_force;

  // The delay lets a path's gate start and its hold registers fill before use
  assign prov_seen = prov_delay[PROV_DELAY-1];

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      prov_delay <= '0;
      active_announce <= '0;
      active_force <= '0;
    end else begin
      prov_delay <= {prov_delay[PROV_DELAY-2:0], prov_tx};
      if (boundary) begin
        active_announce <= prov_seen;
        active_force <= active_announce;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Nominal sigma-delta parameters, shared (clk_unit)
  // ---------------------------------------------------------------------

  logic [13:0]   nominal_clamped;
  sigma_params_t nominal_params;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      nominal_clamped <= 14'(CM_NOMINAL);
      nominal_params <= sigma_params(14'(CM_NOMINAL));
    end else begin
      nominal_clamped <= (cm_nominal > CM_LIMIT) ? CM_LIMIT : cm_nominal;
      nominal_params <= sigma_params(nominal_clamped);
    end
  end

  // ---------------------------------------------------------------------
  // Read scheduler (clk_unit): path p may read in cycle p of every eight.
  // In the centre state the read point moves at the line rate without a
  // read, and may pass the write point; only the run state reads the macros.
  // ---------------------------------------------------------------------

  localparam int TAG_STAGES = 4;

  logic [2:0]        slot_owner;
  logic [PATHS-1:0]  want_word;
  logic [PATHS-1:0]  fill_positive;
  logic [PATHS-1:0]  fill_far_below;
  logic [PATHS-1:0]  run_state;
  logic [PATHS-1:0]  staging_low;
  logic [PATHS-1:0]  underflow_hold;
  logic [PATHS-1:0]  flush;
  logic [7:0]        flush_any;
  logic [PATHS-1:0]  grant;
  logic [PATHS-1:0]  empty_found;
  logic [TAG_STAGES-1:0]       tag_valid;
  logic [TAG_STAGES-1:0][2:0]  tag_path;
  logic [PATHS-1:0]  arrival;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      slot_owner <= '0;
    end else begin
      slot_owner <= slot_owner + 3'd1;
    end
  end

  // No grant and no empty check while the path flushes. Its request and fill
  // flags were registered before the load or move, and a grant then would
  // step the new pointer past a word whose read the flush drops.
  for (genvar p = 0; p < PATHS; p++) begin : g_grant
    assign run_state[p] = (buffer_state[p] == 2'd3);
    assign grant[p] = (slot_owner == 3'(p)) && want_word[p] && (fill_positive[p] || !run_state[p]) && !underflow_hold[p]
                   && !flush[p];
    assign empty_found[p] = (slot_owner == 3'(p)) && want_word[p] && !underflow_hold[p] && !flush[p]
                         && (run_state[p] ? (!fill_positive[p] && staging_low[p]) : fill_far_below[p]);
  end

  assign jb_read_en = |(grant & run_state);
  assign jb_read_path = slot_owner;

  always_comb begin
    jb_read_word = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (slot_owner == 3'(p)) begin
        jb_read_word = read_pointer[p][6:0];
      end
    end
  end

  // Reads in flight, dropped when their path flushes its staging
  assign flush_any = 8'(flush);

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_path <= '0;
    end else begin
      tag_valid[0] <= |grant;
      tag_path[0] <= slot_owner;
      for (int k = 1; k < TAG_STAGES; k++) begin
        tag_valid[k] <= tag_valid[k-1] && !flush_any[tag_path[k-1]];
        tag_path[k] <= tag_path[k-1];
      end
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_arrival
    assign arrival[p] = tag_valid[TAG_STAGES-1] && (tag_path[TAG_STAGES-1] == 3'(p));
  end

  // ---------------------------------------------------------------------
  // Per-path parts (clk_path)
  // ---------------------------------------------------------------------

  logic [PATHS-1:0][7:0] slot_first;
  logic [PATHS-1:0][7:0] slot_second;
  logic [PATHS-1:0]      path_dirty;
  jc_value_t [PATHS-1:0] jc_hold;
  jc_value_t [PATHS-1:0] jc_announce;

  for (genvar p = 0; p < PATHS; p++) begin : g_path

    // Cm and Cn: hold follows the filter, announce goes out in the JC bytes,
    // force sets the slot's data bytes
    logic [13:0]   cm_candidate;
    logic [9:0]    cn_candidate;
    logic [13:0]   cm_force;
    sigma_params_t params_next;
    sigma_params_t params_force;
    sigma_params_t params_boundary;

    assign cm_candidate = filter_valid[p] ? ((filter_cm[p] > CM_LIMIT) ? CM_LIMIT : filter_cm[p]) : nominal_clamped;
    assign cn_candidate = filter_valid[p] ? filter_cn[p] : 10'd0;
    assign params_boundary = active_announce[p] ? params_next : nominal_params;

    jc_value_t     hold;
    jc_value_t     announce;

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        hold <= '0;
        announce <= '0;
        cm_force <= '0;
        params_next <= '0;
        params_force <= '0;
      end else begin
        hold.cm <= cm_candidate;
        hold.cn <= cn_candidate;
        hold.crc8 <= jc_crc8({cm_candidate, 2'b00});
        hold.crc5 <= jc_crc5(cn_candidate);
        params_next <= sigma_params(announce.cm);
        if (boundary) begin
          announce <= hold;
          cm_force <= announce.cm;
          params_force <= params_boundary;
        end else if (!active_force[p]) begin
          params_force <= nominal_params;
        end
      end
    end

    assign jc_hold[p] = hold;
    assign jc_announce[p] = announce;
    assign cm_in_force[p] = active_force[p] ? cm_force : 14'd0;

    // Sigma-delta distributor: acc is (2wCm) mod P for the word after the
    // next, decision holds the next payload word's two data flags
    logic [13:0] acc;
    logic [1:0]  decision;
    logic [13:0] acc_sum;
    logic [14:0] acc_sum_wrapped;

    // Both candidates of the modular add at once, chosen by the sign
    assign acc_sum = acc + params_force.step;
    assign acc_sum_wrapped = {1'b0, acc} + params_force.step_wrapped;

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        acc <= '0;
        decision <= '0;
      end else if (boundary) begin
        acc <= params_boundary.step;
        decision <= sigma_decide(14'd0, params_boundary.first_limit, params_boundary.second_limit_data,
                                 params_boundary.second_limit_stuff);
      end else if (advance && !at_ovh) begin
        acc <= acc_sum_wrapped[14] ? acc_sum : acc_sum_wrapped[13:0];
        decision <= sigma_decide(acc, params_force.first_limit, params_force.second_limit_data,
                                 params_force.second_limit_stuff);
      end
    end

    // Staging: three buffer words, read position in words 0 and 1, and a
    // two-byte head that the transmit word takes its bytes from
    logic          reading;
    logic [2:0][127:0] stage_word;
    logic [2:0]    stage_valid;
    logic [4:0]    position;
    logic [1:0][7:0] head;
    logic [1:0]    head_count;
    logic [8:0]    rptr;
    logic [8:0]    fill;
    logic          shift;
    logic [1:0]    needed;
    logic          head_ready;
    logic          head_filled;
    logic          head_short;
    logic          consume;
    logic [1:0]    kept;
    logic [1:0]    supply;
    logic [1:0]    moved;
    logic [7:0]    source_first;
    logic [7:0]    source_second;
    logic          source_first_valid;
    logic          source_second_valid;
    logic [4:0]    position_second;

    assign reading = buffer_state[p][1];
    // A read point command loads the pointer at once but flushes the staging a
    // cycle later, which keeps the depacketizer's packet end off the staging's
    // load enables; the stale head goes out as ODU-AIS in that cycle. The
    // staging is also flushed where the slot starts to carry data, so that
    // the first client byte sent is the first byte of a buffer word.
    logic          moved_point;
    logic          slot_starts;

    assign slot_starts = boundary && active_announce[p] && !active_force[p];

    assign flush[p] = !reading || moved_point;
    assign shift = position[4];

    assign needed = 2'(decision[1]) + 2'(decision[0]);
    assign head_ready = (head_count >= needed);
    assign consume = advance && !at_ovh && reading && head_ready;
    assign kept = consume ? (head_count - needed) : head_count;

    // Bytes at the read position and the one after it
    assign position_second = position + 5'd1;

    always_comb begin
      source_first = '0;
      source_second = '0;
      for (int i = 0; i < 19; i++) begin
        if (position == 5'(i)) begin
          source_first = (i < 16) ? stage_word[0][127-8*i -: 8] : stage_word[1][127-8*(i-16) -: 8];
        end
        if (position_second == 5'(i + 1)) begin
          source_second = (i + 1 < 16) ? stage_word[0][127-8*(i+1) -: 8] : stage_word[1][127-8*(i+1-16) -: 8];
        end
      end
    end

    assign source_first_valid = shift ? stage_valid[1] : stage_valid[0];
    assign source_second_valid = (position < 5'd15) ? stage_valid[0] : stage_valid[1];
    assign supply = source_first_valid ? (source_second_valid ? 2'd2 : 2'd1) : 2'd0;
    assign moved = ((2'd2 - kept) < supply) ? (2'd2 - kept) : supply;

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        head <= '0;
        head_count <= '0;
        head_filled <= 1'b0;
        position <= '0;
      end else if (flush[p]) begin
        head_count <= '0;
        head_filled <= 1'b0;
        position <= '0;
      end else begin
        head_count <= kept + moved;
        head_filled <= head_filled || (head_count != 2'd0);
        position <= {1'b0, position[3:0]} + 5'(moved);
        if (kept == 2'd0) begin
          head[0] <= source_first;
          head[1] <= source_second;
        end else if (kept == 2'd1) begin
          head[0] <= (head_count == 2'd2) ? head[1] : head[0];
          head[1] <= source_first;
        end
      end
    end

    // Buffer words move down when word 0 is used up; a read fills the first free one
    logic [2:0] valid_shifted;
    logic [1:0] fill_slot;

    assign valid_shifted = shift ? {1'b0, stage_valid[2:1]} : stage_valid;
    assign fill_slot = valid_shifted[1] ? 2'd2 : (valid_shifted[0] ? 2'd1 : 2'd0);

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        stage_word <= '0;
        stage_valid <= '0;
      end else if (flush[p]) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= valid_shifted;
        if (shift) begin
          stage_word[0] <= stage_word[1];
          stage_word[1] <= stage_word[2];
        end
        if (arrival[p]) begin
          stage_valid[fill_slot] <= 1'b1;
          stage_word[fill_slot] <= jb_read_data;
        end
      end
    end

    // Request for the next slot, and the empty check against the write pointer
    logic want;
    logic positive;
    logic far_below;
    logic low;
    logic hold_empty;
    logic empty_pulse;

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        want <= 1'b0;
        positive <= 1'b0;
        far_below <= 1'b0;
        low <= 1'b0;
        hold_empty <= 1'b0;
        empty_pulse <= 1'b0;
        moved_point <= 1'b0;
        rptr <= '0;
      end else begin
        moved_point <= read_load[p] || read_move[p] || slot_starts;
        want <= reading && !flush[p] && (!stage_valid[2] || shift);
        positive <= (fill != 9'd0) && !fill[8];
        far_below <= (signed'(fill) <= -9'sd64);
        low <= !stage_valid[1] || (!stage_valid[2] && shift);
        empty_pulse <= empty_found[p] || head_short;
        if (!reading) begin
          hold_empty <= 1'b0;
        end else if (empty_found[p] || head_short) begin
          hold_empty <= 1'b1;
        end
        if (read_load[p]) begin
          rptr <= read_value;
        end else if (read_move[p]) begin
          rptr <= rptr + read_value;
        end else if (grant[p]) begin
          rptr <= rptr + 9'd1;
        end
      end
    end

    // A head that runs short once client bytes have flowed is an underflow as
    // well. The slot check misses a region that is empty at one slot, with two
    // words still staged, and refilled before the next, whose word then comes
    // after the head has run out.
    assign head_short = advance && !at_ovh && run_state[p] && active_force[p] && (needed != 2'd0) && !head_ready
                     && head_filled && !flush[p] && !hold_empty;

    assign fill = write_pointer[p] - rptr;
    assign read_pointer[p] = rptr;
    assign want_word[p] = want;
    assign fill_positive[p] = positive;
    assign fill_far_below[p] = far_below;
    assign staging_low[p] = low;
    assign underflow_hold[p] = hold_empty;
    assign underflow[p] = empty_pulse;

    // Slot bytes of the next word: ODU-AIS outside the run state, before the
    // first word of a run and from an underflow on
    logic send_data;
    logic [7:0] first_data;
    logic [7:0] second_data;

    assign send_data = (buffer_state[p] == 2'd3) && head_ready && !moved_point && !hold_empty;
    assign first_data = send_data ? head[0] : 8'hFF;
    assign second_data = send_data ? (decision[1] ? head[1] : head[0]) : 8'hFF;
    assign slot_first[p] = (active_force[p] && decision[1]) ? first_data : 8'h00;
    assign slot_second[p] = (active_force[p] && decision[0]) ? second_data : 8'h00;

    assign path_dirty[p] = (|stage_valid) || (head_count != 2'd0) || want_word[p] || underflow_hold[p] || underflow[p];

  end

  // ---------------------------------------------------------------------
  // Transmit word (clk_free)
  // ---------------------------------------------------------------------

  // JC bytes of the frame's slot; the boundary word already carries the new announce
  jc_value_t  jc_now;
  logic       jc_active;
  logic [7:0] overhead_low;
  logic [7:0] overhead_high;
  logic [127:0] overhead_word;
  logic [127:0] payload_word;

  always_comb begin
    jc_now = '0;
    jc_active = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (mfas[2:0] == 3'(p)) begin
        if (at_boundary) begin
          jc_now = jc_hold[p];
          jc_active = prov_seen[p];
        end else begin
          jc_now = jc_announce[p];
          jc_active = active_announce[p];
        end
      end
    end
  end

  always_comb begin
    overhead_low = '0;
    overhead_high = '0;
    if (jc_active) begin
      case (row_index)
        2'd0: begin
          overhead_low = jc_now.cn[9:2];
          overhead_high = jc_now.cm[13:6];
        end
        2'd1: begin
          overhead_low = {jc_now.cn[1:0], 6'b000000};
          overhead_high = {jc_now.cm[5:0], 2'b00};
        end
        2'd2: begin
          overhead_low = {jc_now.crc5, 3'b000};
          overhead_high = jc_now.crc8;
        end
        default: begin
          overhead_low = '0;
          overhead_high = '0;
        end
      endcase
    end
  end

  always_comb begin
    overhead_word = '0;
    if (row_index == 2'd0) begin
      overhead_word[127:80] = FAS_PATTERN;
      overhead_word[127-8*OH_MFAS_BYTE -: 8] = mfas;
    end
    overhead_word[127-8*OH_JC_LOW_BYTE -: 8] = overhead_low;
    overhead_word[127-8*OH_JC_HIGH_BYTE -: 8] = overhead_high;
  end

  always_comb begin
    payload_word = '0;
    for (int p = 0; p < PATHS; p++) begin
      payload_word[127-8*p -: 8] = slot_first[p];
      payload_word[127-8*(p+8) -: 8] = slot_second[p];
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      tx_word_write <= 1'b0;
      tx_word_data <= '0;
      tx_word_fp <= 1'b0;
      tx_word_ovh <= 1'b0;
    end else begin
      tx_word_write <= write_now;
      if (advance) begin
        tx_word_data <= at_ovh ? overhead_word : payload_word;
        tx_word_fp <= at_fp;
        tx_word_ovh <= at_ovh;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Clock requests (clk_free)
  // ---------------------------------------------------------------------

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      path_request <= '0;
      clock_request <= 1'b0;
    end else begin
      path_request <= active_announce | active_force | path_dirty;
      clock_request <= (|path_request) || (|tag_valid) || (|grant) || filter_busy || filter_start;
    end
  end

endmodule
