// GMP demapper for the ODTU2.1 slots of the receive ODU2.
// The ungated part tracks rows, frames and the multiframe from the overhead-flagged
// words of the rx word FIFO, decodes the JC bytes of one slot a frame and decides
// when each path starts and stops. Each path then runs its own pipeline: a
// sigma-delta accumulator marks which of the slot's two bytes in a word are data,
// and a shift register compacts the data bytes into 128-bit client words.
module gmp_demapper
  import odusar_pkg::*;
#(
  parameter int PATHS = 8
) (
  input  logic                          clk_free,
  input  logic                          clk_unit,
  input  logic [PATHS-1:0]              clk_path,
  input  logic                          rst_n,
  input  logic [PATHS-1:0]              path_rst_n,
  input  logic [PATHS-1:0]              prov_rx,

  // rx word FIFO, core side
  input  logic                          word_valid,
  input  logic [127:0]                  word_data,
  input  logic                          word_fp,
  input  logic                          word_ovh,
  output logic                          word_pop,
  input  logic                          line_down,
  output logic                          data_enable,

  // Client words to the packetizer
  output logic [PATHS-1:0]              client_valid,
  output logic [PATHS-1:0][127:0]       client_data,
  output logic [PATHS-1:0][13:0]        client_cm,
  output logic [PATHS-1:0][9:0]         client_cn,
  output logic [PATHS-1:0]              client_running,

  // Clock requests beyond provisioning
  output logic                          clock_request,
  output logic [PATHS-1:0]              path_request,

  // Status
  output logic                          in_frame,
  output logic                          frame_error,
  output logic [PATHS-1:0]              jc_error,
  output logic [PATHS-1:0]              running,
  output logic [PATHS-1:0][13:0]        cm_in_force
);

  localparam int PAYLOAD_WORDS = ROW_WORDS - 1;
  localparam int FP_TIMEOUT    = 1300;
  localparam int TAIL_CYCLES   = 8;
  localparam int CM_BITS       = GMP_CM_BITS;
  localparam int CN_BITS       = GMP_CN_BITS;
  localparam int SUM_BITS      = GMP_ACC_BITS;
  localparam int ACC_BITS      = GMP_ACC_BITS - 1;
  localparam logic [CM_BITS-1:0]  SERVER      = CM_BITS'(GMP_PSERVER);
  localparam logic [SUM_BITS:0]   SERVER_WIDE = (SUM_BITS + 1)'(GMP_PSERVER);

  // The FIFO is never stalled: the core reads faster than the line writes
  assign word_pop = word_valid;

  // Input register
  logic                 in_valid;
  logic                 in_ovh;
  logic                 in_fp;
  logic [2:0]           in_mfas;
  logic [7:0]           in_jc_low;
  logic [7:0]           in_jc_high;
  logic [PATHS-1:0][15:0] in_slot_bytes;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ovh <= 1'b0;
      in_fp <= 1'b0;
      in_mfas <= '0;
      in_jc_low <= '0;
      in_jc_high <= '0;
    end else begin
      in_valid <= word_valid;
      in_ovh <= word_ovh;
      in_fp <= word_fp;
      if (word_valid && word_ovh) begin
        in_mfas <= word_data[127-8*OH_MFAS_BYTE-5 -: 3];
        in_jc_low <= word_data[127-8*OH_JC_LOW_BYTE -: 8];
        in_jc_high <= word_data[127-8*OH_JC_HIGH_BYTE -: 8];
      end
    end
  end

  // Slot k+1 holds bytes k and k+8 of each payload word
  for (genvar p = 0; p < PATHS; p++) begin : g_slot
    always_ff @(posedge clk_unit or negedge rst_n) begin
      if (!rst_n) begin
        in_slot_bytes[p] <= '0;
      end else if (word_valid && !word_ovh) begin
        in_slot_bytes[p] <= {word_data[127-8*p -: 8], word_data[63-8*p -: 8]};
      end
    end
  end

  // Row and frame tracking
  logic                 in_frame_q;
  logic [1:0]           row_q;
  logic [7:0]           payload_count_q;
  logic                 row_full_q;
  logic                 row_empty_q;
  logic [10:0]          fp_timer_q;
  logic                 timeout_q;
  logic                 mf_whole_q;
  logic [2:0]           last_mfas_q;
  logic                 frame_error_q;

  logic                 ovh_word;
  logic                 payload_word;
  logic [1:0]           row_next;
  logic                 row_ok;
  logic                 lose;
  logic                 lock;
  logic                 row_accept;
  logic                 payload_accept;
  logic                 row_start;
  logic                 frame_start;
  logic                 mfas_in_step;
  logic                 boundary;
  logic                 previous_whole;

  assign ovh_word = in_valid && in_ovh;
  assign payload_word = in_valid && !in_ovh;
  assign row_next = row_q + 2'd1;
  assign row_ok = (row_full_q || row_empty_q) && (in_fp == (row_next == 2'd0));
  assign lose = in_frame_q && (line_down || timeout_q || (ovh_word && !row_ok) || (payload_word && row_full_q));
  assign lock = !in_frame_q && ovh_word && in_fp && !line_down;
  assign row_accept = in_frame_q && !lose && ovh_word;
  assign payload_accept = in_frame_q && !lose && payload_word;
  assign row_start = row_accept || lock;
  assign frame_start = row_start && in_fp;
  assign mfas_in_step = in_mfas == last_mfas_q + 3'd1;
  assign boundary = frame_start && (in_mfas == 3'd0);
  assign previous_whole = mf_whole_q && row_accept && row_full_q && mfas_in_step;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      row_q <= '0;
      payload_count_q <= '0;
      row_full_q <= 1'b0;
      row_empty_q <= 1'b1;
      fp_timer_q <= '0;
      timeout_q <= 1'b0;
      mf_whole_q <= 1'b0;
      last_mfas_q <= '0;
      frame_error_q <= 1'b0;
    end else begin
      frame_error_q <= lose;

      if (lose) begin
        in_frame_q <= 1'b0;
      end else if (lock) begin
        in_frame_q <= 1'b1;
      end

      if (lock) begin
        row_q <= '0;
      end else if (row_accept) begin
        row_q <= row_next;
      end

      // Row counts with their end states registered beside them, off the frame checks
      if (row_start || lose) begin
        payload_count_q <= '0;
        row_full_q <= 1'b0;
        row_empty_q <= 1'b1;
      end else if (payload_accept) begin
        payload_count_q <= payload_count_q + 8'd1;
        row_full_q <= payload_count_q == 8'(PAYLOAD_WORDS - 1);
        row_empty_q <= 1'b0;
      end

      if (!in_frame_q || (in_valid && in_fp)) begin
        fp_timer_q <= '0;
        timeout_q <= 1'b0;
      end else if (!timeout_q) begin
        fp_timer_q <= fp_timer_q + 11'd1;
        timeout_q <= fp_timer_q == 11'(FP_TIMEOUT - 2);
      end

      if (lose) begin
        mf_whole_q <= 1'b0;
      end else if (boundary) begin
        mf_whole_q <= 1'b1;
      end else if (frame_start) begin
        mf_whole_q <= previous_whole;
      end else if (row_accept) begin
        mf_whole_q <= mf_whole_q && row_full_q;
      end

      if (frame_start) begin
        last_mfas_q <= in_mfas;
      end
    end
  end

  assign in_frame = in_frame_q;
  assign frame_error = frame_error_q;

  // Word flags for the path pipelines
  logic                 step_q;
  logic                 boundary_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 1'b0;
      boundary_q <= 1'b0;
    end else begin
      step_q <= payload_accept;
      boundary_q <= boundary;
    end
  end

  // JC bytes of the frame's slot, rows 1 to 3
  logic [7:0]           jc1_q;
  logic [7:0]           jc2_q;
  logic [7:0]           jc3_q;
  logic [7:0]           jc4_q;
  logic [1:0]           jc5_q;
  logic [4:0]           jc6_q;
  logic [2:0]           jc_slot_q;
  logic                 jc_ready_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      jc1_q <= '0;
      jc2_q <= '0;
      jc3_q <= '0;
      jc4_q <= '0;
      jc5_q <= '0;
      jc6_q <= '0;
      jc_slot_q <= '0;
      jc_ready_q <= 1'b0;
    end else begin
      jc_ready_q <= row_accept && (row_next == 2'd2);
      if (frame_start) begin
        jc1_q <= in_jc_high;
        jc4_q <= in_jc_low;
        jc_slot_q <= in_mfas;
      end
      if (row_accept && (row_next == 2'd1)) begin
        jc2_q <= in_jc_high;
        jc5_q <= in_jc_low[7:6];
      end
      if (row_accept && (row_next == 2'd2)) begin
        jc3_q <= in_jc_high;
        jc6_q <= in_jc_low[7:3];
      end
    end
  end

  // JC decode, first stage: CRCs and range
  function automatic logic [7:0] crc8(input logic [15:0] bits);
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

  function automatic logic [4:0] crc5(input logic [9:0] bits);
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

  logic                 decode_q;
  logic [2:0]           decode_slot_q;
  logic [CM_BITS-1:0]   decode_cm_q;
  logic [CN_BITS-1:0]   decode_cn_q;
  logic                 decode_cm_crc_q;
  logic                 decode_cn_crc_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      decode_q <= 1'b0;
      decode_slot_q <= '0;
      decode_cm_q <= '0;
      decode_cn_q <= '0;
      decode_cm_crc_q <= 1'b0;
      decode_cn_crc_q <= 1'b0;
    end else begin
      decode_q <= jc_ready_q && !lose;
      if (jc_ready_q) begin
        decode_slot_q <= jc_slot_q;
        decode_cm_q <= {jc1_q, jc2_q[7:2]};
        decode_cn_q <= {jc4_q, jc5_q};
        decode_cm_crc_q <= crc8({jc1_q, jc2_q}) == jc3_q;
        decode_cn_crc_q <= crc5({jc4_q, jc5_q}) == jc6_q;
      end
    end
  end

  // JC decode, second stage: range check and the sums the accumulator needs
  logic                 derive_q;
  logic [2:0]           derive_slot_q;
  logic [CM_BITS-1:0]   derive_cm_q;
  logic [CN_BITS-1:0]   derive_cn_q;
  logic                 derive_cm_good_q;
  logic                 derive_cn_good_q;
  logic [ACC_BITS-1:0]  derive_twice_q;
  logic [SUM_BITS:0]    derive_once_less_q;
  logic [SUM_BITS-1:0]  derive_twice_less_q;
  logic [CM_BITS-1:0]   derive_remainder_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      derive_q <= 1'b0;
      derive_slot_q <= '0;
      derive_cm_q <= '0;
      derive_cn_q <= '0;
      derive_cm_good_q <= 1'b0;
      derive_cn_good_q <= 1'b0;
      derive_twice_q <= '0;
      derive_once_less_q <= '0;
      derive_twice_less_q <= '0;
      derive_remainder_q <= '0;
    end else begin
      derive_q <= decode_q && !lose;
      if (decode_q) begin
        derive_slot_q <= decode_slot_q;
        derive_cm_q <= decode_cm_q;
        derive_cn_q <= decode_cn_q;
        derive_cm_good_q <= decode_cm_crc_q && (decode_cm_q <= SERVER);
        derive_cn_good_q <= decode_cn_crc_q;
        derive_twice_q <= {decode_cm_q[CM_BITS-2:0], 1'b0};
        derive_once_less_q <= {1'b0, decode_cm_q, 1'b0} - SERVER_WIDE;
        derive_twice_less_q <= SUM_BITS'({1'b0, decode_cm_q, 1'b0} - (SERVER_WIDE << 1));
        derive_remainder_q <= SERVER - decode_cm_q;
      end
    end
  end

  // JC decode, third stage: 2Cm mod 15232 and that less 15232
  logic [ACC_BITS-1:0]  derive_step;
  logic [SUM_BITS-1:0]  derive_step_less;

  assign derive_step = derive_once_less_q[SUM_BITS] ? derive_twice_q : derive_once_less_q[ACC_BITS-1:0];
  assign derive_step_less = derive_once_less_q[SUM_BITS] ? derive_once_less_q[SUM_BITS-1:0] : derive_twice_less_q;

  // Path start and stop
  logic [PATHS-1:0]     watching_q;
  logic [PATHS-1:0]     jc_good_q;
  logic [PATHS-1:0]     running_q;
  logic [PATHS-1:0]     jc_error_q;
  logic [PATHS-1:0]     path_request_q;
  logic                 clock_request_q;
  logic                 data_enable_q;
  logic [PATHS-1:0]     decode_here;

  for (genvar p = 0; p < PATHS; p++) begin : g_control
    logic [2:0] tail_q;

    assign decode_here[p] = derive_q && (derive_slot_q == 3'(p));

    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        watching_q[p] <= 1'b0;
        jc_good_q[p] <= 1'b0;
        running_q[p] <= 1'b0;
        jc_error_q[p] <= 1'b0;
        path_request_q[p] <= 1'b0;
        tail_q <= '0;
      end else begin
        jc_error_q[p] <= decode_here[p] && !(derive_cm_good_q && derive_cn_good_q) && (prov_rx[p] || running_q[p]);

        if (lose) begin
          watching_q[p] <= 1'b0;
          jc_good_q[p] <= 1'b0;
          running_q[p] <= 1'b0;
        end else if (boundary) begin
          watching_q[p] <= prov_rx[p];
          jc_good_q[p] <= 1'b0;
          running_q[p] <= prov_rx[p] && (running_q[p] || (watching_q[p] && previous_whole && jc_good_q[p]));
        end else begin
          watching_q[p] <= watching_q[p] && prov_rx[p];
          if (decode_here[p] && derive_cm_good_q && watching_q[p]) begin
            jc_good_q[p] <= 1'b1;
          end
        end

        // Keep the path clock for the pipeline to clear after a stop
        if (running_q[p]) begin
          tail_q <= 3'(TAIL_CYCLES - 1);
        end else if (tail_q != 3'd0) begin
          tail_q <= tail_q - 3'd1;
        end
        path_request_q[p] <= running_q[p] || (tail_q != 3'd0);
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      clock_request_q <= 1'b0;
      data_enable_q <= 1'b0;
    end else begin
      clock_request_q <= |path_request_q;
      data_enable_q <= |(prov_rx | running_q);
    end
  end

  assign jc_error = jc_error_q;
  assign running = running_q;
  assign path_request = path_request_q;
  assign clock_request = clock_request_q;
  assign data_enable = data_enable_q;

  // Per-path pipelines
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    // Cm and Cn for the next multiframe, with the sums derived from Cm
    logic [CM_BITS-1:0]   next_cm_q;
    logic [CN_BITS-1:0]   next_cn_q;
    logic [ACC_BITS-1:0]  next_step_q;
    logic [SUM_BITS-1:0]  next_step_less_q;
    logic [ACC_BITS-1:0]  next_remainder_q;

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        next_cm_q <= '0;
        next_step_q <= '0;
        next_step_less_q <= '0;
        next_remainder_q <= '0;
      end else if (decode_here[p] && derive_cm_good_q) begin
        next_cm_q <= derive_cm_q;
        next_step_q <= derive_step;
        next_step_less_q <= derive_step_less;
        next_remainder_q <= derive_remainder_q;
      end
    end

    // Cn is kept on the ungated clock, because the slot's JC bytes also come while
    // the path's clock is stopped, and a run whose first Cn fails its CRC starts
    // with the slot's last good one. A starting run's Cm is always decoded while
    // the path is provisioned.
    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        next_cn_q <= '0;
      end else if (decode_here[p] && derive_cn_good_q) begin
        next_cn_q <= derive_cn_q;
      end
    end

    // Slot bytes of the word
    logic [7:0] byte_first_q;
    logic [7:0] byte_second_q;

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        byte_first_q <= '0;
        byte_second_q <= '0;
      end else if (payload_word) begin
        byte_first_q <= in_slot_bytes[p][15:8];
        byte_second_q <= in_slot_bytes[p][7:0];
      end
    end

    // Sigma-delta: the accumulator holds (j * Cm) mod 15232 after the word's second byte
    logic [CM_BITS-1:0]   force_cm_q;
    logic [CN_BITS-1:0]   force_cn_q;
    logic [ACC_BITS-1:0]  force_step_q;
    logic [SUM_BITS-1:0]  force_step_less_q;
    logic [ACC_BITS-1:0]  force_remainder_q;
    logic [ACC_BITS-1:0]  acc_q;
    logic [ACC_BITS-1:0]  sum_plain;
    logic [SUM_BITS-1:0]  sum_wrapped;
    logic [ACC_BITS-1:0]  acc_next;
    logic                 path_running;

    assign path_running = running_q[p];
    assign sum_plain = acc_q + force_step_q;
    assign sum_wrapped = {1'b0, acc_q} + force_step_less_q;
    assign acc_next = sum_wrapped[SUM_BITS-1] ? sum_plain : sum_wrapped[ACC_BITS-1:0];

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        force_cm_q <= '0;
        force_cn_q <= '0;
        force_step_q <= '0;
        force_step_less_q <= '0;
        force_remainder_q <= '0;
        acc_q <= '0;
      end else begin
        if (!path_running) begin
          force_cm_q <= '0;
          force_cn_q <= '0;
        end else if (boundary_q) begin
          force_cm_q <= next_cm_q;
          force_cn_q <= next_cn_q;
          force_step_q <= next_step_q;
          force_step_less_q <= next_step_less_q;
          force_remainder_q <= next_remainder_q;
        end

        if (boundary_q) begin
          acc_q <= '0;
        end else if (step_q) begin
          acc_q <= acc_next;
        end
      end
    end

    assign cm_in_force[p] = force_cm_q;

    // Data decisions: the first byte from the accumulator before the word, the second after it
    logic                 step3_q;
    logic                 run3_q;
    logic                 first3_q;
    logic [7:0]           byte_first3_q;
    logic [7:0]           byte_second3_q;
    logic                 step4_q;
    logic                 run4_q;
    logic                 first4_q;
    logic                 second4_q;
    logic [7:0]           byte_first4_q;
    logic [7:0]           byte_second4_q;
    logic [CM_BITS-1:0]   tag_cm4_q;
    logic [CN_BITS-1:0]   tag_cn4_q;

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        step3_q <= 1'b0;
        run3_q <= 1'b0;
        first3_q <= 1'b0;
        byte_first3_q <= '0;
        byte_second3_q <= '0;
        step4_q <= 1'b0;
        run4_q <= 1'b0;
        first4_q <= 1'b0;
        second4_q <= 1'b0;
        byte_first4_q <= '0;
        byte_second4_q <= '0;
        tag_cm4_q <= '0;
        tag_cn4_q <= '0;
      end else begin
        step3_q <= step_q && path_running;
        run3_q <= path_running;
        first3_q <= acc_q >= force_remainder_q;
        byte_first3_q <= byte_first_q;
        byte_second3_q <= byte_second_q;

        step4_q <= step3_q;
        run4_q <= run3_q;
        first4_q <= first3_q;
        second4_q <= acc_q < force_cm_q[ACC_BITS-1:0];
        byte_first4_q <= byte_first3_q;
        byte_second4_q <= byte_second3_q;
        tag_cm4_q <= force_cm_q;
        tag_cn4_q <= force_cn_q;
      end
    end

    // Compaction: data bytes shift in at the bottom, the first byte of a word ends in bits 127:120
    logic [119:0]         shift_q;
    logic [3:0]           fill_q;
    logic [7:0]           byte_lead;
    logic                 take_one;
    logic                 take_two;
    logic [127:0]         shift_one;
    logic [127:0]         shift_two;
    logic                 complete;
    logic                 word_begins;
    logic [CM_BITS-1:0]   word_cm_q;
    logic [CN_BITS-1:0]   word_cn_q;
    logic                 out_valid_q;
    logic [127:0]         out_data_q;
    logic [CM_BITS-1:0]   out_cm_q;
    logic [CN_BITS-1:0]   out_cn_q;
    logic                 run5_q;

    assign byte_lead = first4_q ? byte_first4_q : byte_second4_q;
    assign take_one = step4_q && (first4_q != second4_q);
    assign take_two = step4_q && first4_q && second4_q;
    assign shift_one = {shift_q[119:0], byte_lead};
    assign shift_two = {shift_q[111:0], byte_first4_q, byte_second4_q};
    assign complete = ((take_one || take_two) && (fill_q == 4'd15)) || (take_two && (fill_q == 4'd14));
    assign word_begins = ((take_one || take_two) && (fill_q == 4'd0)) || (take_two && (fill_q == 4'd15));

    always_ff @(posedge clk_path[p] or negedge path_rst_n[p]) begin
      if (!path_rst_n[p]) begin
        shift_q <= '0;
        fill_q <= '0;
        word_cm_q <= '0;
        word_cn_q <= '0;
        out_valid_q <= 1'b0;
        out_data_q <= '0;
        out_cm_q <= '0;
        out_cn_q <= '0;
        run5_q <= 1'b0;
      end else begin
        run5_q <= run4_q;
        out_valid_q <= complete && run4_q;

        if (take_two) begin
          shift_q <= shift_two[119:0];
        end else if (take_one) begin
          shift_q <= shift_one[119:0];
        end

        if (!run4_q) begin
          fill_q <= '0;
        end else if (take_two) begin
          fill_q <= fill_q + 4'd2;
        end else if (take_one) begin
          fill_q <= fill_q + 4'd1;
        end

        if (word_begins) begin
          word_cm_q <= tag_cm4_q;
          word_cn_q <= tag_cn4_q;
        end

        if (complete) begin
          out_data_q <= (fill_q == 4'd15) ? shift_one : shift_two;
          out_cm_q <= word_cm_q;
          out_cn_q <= word_cn_q;
        end
      end
    end

    assign client_valid[p] = out_valid_q;
    assign client_data[p] = out_data_q;
    assign client_cm[p] = out_cm_q;
    assign client_cn[p] = out_cn_q;
    assign client_running[p] = run5_q;
  end

endmodule
