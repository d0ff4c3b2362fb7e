// ODU2 receive line: eight GMP-mapped client streams with their JC bytes, and line faults on request
`timescale 1ns / 1ps
module odu2_source (
  input  logic         clk,
  output logic [127:0] data,
  output logic         valid,
  output logic         fp
);
  import odusar_model_pkg::*;
  import odusar_tb_pkg::*;

  // Faults, each applied once in the frame or multiframe it names
  typedef enum int {
    MISSING_FP,
    EXTRA_FP,
    SHORT_ROW,
    LONG_ROW,
    CM_CRC,
    CN_CRC,
    BOTH_CRC,
    CM_RANGE
  } fault_kind_e;

  typedef struct {
    fault_kind_e kind;
    longint      at;
    int          row;
    int          word;
    int          slot;
  } line_fault_t;

  // Control from the tests
  bit          enable = 0;
  int          mfas_start = 0;
  int          pause_cycles = 0;
  int          rate[SLOTS];
  line_fault_t faults[$];

  // Line position
  longint frame = 0;
  int     row = 0;
  int     cycle = 0;
  int     word = 0;
  int     row_words = 239;
  longint line_words = 0;
  longint multiframe = 0;
  bit     started = 0;
  bit     pausing = 0;
  real    pause_from = 0.0;
  real    pulse_time = 0.0;

  // Row of the wrong length: when the word that breaks the row rule goes out,
  // and the client bytes of each slot sent before it
  int     row_faults = 0;
  real    break_time = 0.0;
  longint break_index[SLOTS];

  // Per slot GMP state
  int     cm_now[SLOTS];
  int     cn_now[SLOTS];
  int     cm_next[SLOTS];
  int     cn_next[SLOTS];
  int     cn_sent[SLOTS];
  int     phase[SLOTS];
  longint index[SLOTS];
  bit     cn_kept[SLOTS];
  logic [47:0] jc_sent[SLOTS];

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      rate[s] = 1024 * NOMINAL_CM;
      cm_now[s] = NOMINAL_CM;
      cn_now[s] = 0;
      cm_next[s] = NOMINAL_CM;
      cn_next[s] = 0;
      cn_sent[s] = 0;
      phase[s] = 0;
      index[s] = 0;
      cn_kept[s] = 0;
    end
    data = '0;
    valid = 0;
    fp = 0;
  end

  function automatic int mfas_of(input longint number);
    return int'((number + longint'(mfas_start)) % 256);
  endfunction

  // Faults scheduled for this position, removed when used
  function automatic bit take_fault(input fault_kind_e kind, input longint at, input int at_row, input int at_word,
                                    input int at_slot);
    for (int i = 0; i < faults.size(); i++) begin
      if (faults[i].kind == kind && faults[i].at == at && (faults[i].row < 0 || faults[i].row == at_row)
          && (faults[i].word < 0 || faults[i].word == at_word) && (faults[i].slot < 0 || faults[i].slot == at_slot)) begin
        faults.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit fault_due(input fault_kind_e kind, input longint number, input int slot);
    foreach (faults[i]) begin
      if (faults[i].kind == kind && faults[i].at == number && faults[i].slot == slot) return 1;
    end
    return 0;
  endfunction

  localparam real FRAME_NS = 1020.0 * 11.95;

  // frames_sure and frames_late: how long the receiver is, and may be, out of frame
  function automatic void line_fault_seen(input real frames_sure, input real frames_late);
    for (int s = 0; s < SLOTS; s++) begin
      if (source_log[s].size() > 0) source_log[s][source_log[s].size() - 1].clean = 0;
    end
    disturb($realtime, $realtime + frames_sure * FRAME_NS, $realtime + frames_late * FRAME_NS);
  endfunction

  // The word that breaks the row rule goes out break_cycles after the row's
  // word 0, and the receiver is out of frame from there to the next frame pulse
  function automatic void row_fault_seen(input int break_cycles);
    real to_pulse;
    to_pulse = (real'(4 - row) * 255.0 * 11.95 - 1.0) / FRAME_NS;
    line_fault_seen(to_pulse, to_pulse);
    break_time = $realtime + 1.0 + real'(break_cycles) * 11.95;
    row_faults++;
  endfunction

  // Multiframe start: the Cm announced last multiframe takes effect and the
  // next one is chosen, held where a JC fault will hide it from the receiver.
  // A Cn with a bad CRC-5 goes out with its new value while the record keeps
  // the last good one, which is what the receiver must hold.
  function automatic void start_multiframe();
    source_mf_t record;
    rate_step_t step;
    bit cm_fault;
    bit cn_fault;
    for (int s = 0; s < SLOTS; s++) begin
      if (started) begin
        cm_now[s] = cm_next[s];
        cn_now[s] = cn_next[s];
      end
      record.cn_kept = started && cn_kept[s];
      cm_fault = fault_due(CM_CRC, multiframe, s) || fault_due(BOTH_CRC, multiframe, s)
                 || fault_due(CM_RANGE, multiframe, s);
      cn_fault = fault_due(CN_CRC, multiframe, s) || fault_due(BOTH_CRC, multiframe, s);
      if (cm_fault) begin
        cm_next[s] = cm_now[s];
        cn_next[s] = cn_now[s];
        cn_sent[s] = cn_now[s];
      end else begin
        step = rate_step(phase[s], rate[s], PSERVER);
        cm_next[s] = step.cm;
        cn_next[s] = cn_fault ? cn_now[s] : step.cn;
        cn_sent[s] = step.cn;
        phase[s] = step.phase;
      end
      cn_kept[s] = cn_fault;
      record.number = multiframe;
      record.start = $realtime;
      record.start_word = line_words;
      record.first = index[s];
      record.cm = cm_now[s];
      record.cn = cn_now[s];
      record.clean = 1;
      record.next_jc_good = 1;
      source_log[s].push_back(record);
      while (source_log[s].size() > 256) void'(source_log[s].pop_front());
    end
    started = 1;
  endfunction

  function automatic logic [127:0] overhead_word(input int frame_in_mf);
    logic [127:0] word_data;
    int slot;
    logic [47:0] jc;
    int last;
    word_data = '0;
    slot = frame_in_mf;
    jc = jc_encode(cm_next[slot], cn_sent[slot]);
    last = source_log[slot].size() - 1;
    if (row == 0) begin
      if (take_fault(CM_RANGE, multiframe, -1, -1, slot)) begin
        jc = jc_encode(PSERVER + 68, cn_sent[slot]);
        rx_jc_errors[slot]++;
        source_log[slot][last].next_jc_good = 0;
      end else if (take_fault(CM_CRC, multiframe, -1, -1, slot)) begin
        jc[31:24] = jc[31:24] ^ 8'h01;
        rx_jc_errors[slot]++;
        source_log[slot][last].next_jc_good = 0;
      end else if (take_fault(CN_CRC, multiframe, -1, -1, slot)) begin
        jc[7:0] = jc[7:0] ^ 8'h08;
        rx_jc_errors[slot]++;
      end else if (take_fault(BOTH_CRC, multiframe, -1, -1, slot)) begin
        jc[31:24] = jc[31:24] ^ 8'h40;
        jc[7:0] = jc[7:0] ^ 8'h80;
        rx_jc_errors[slot]++;
        source_log[slot][last].next_jc_good = 0;
      end
      jc_sent[slot] = jc;
    end
    jc = jc_sent[slot];
    case (row)
      0: begin
        word_data[127:80] = 48'hF6F6F6282828;
        word_data[79:72] = 8'(mfas_of(frame));
        word_data[15:8] = jc[23:16];
        word_data[7:0] = jc[47:40];
      end
      1: begin
        word_data[15:8] = jc[15:8];
        word_data[7:0] = jc[39:32];
      end
      2: begin
        word_data[15:8] = jc[7:0];
        word_data[7:0] = jc[31:24];
      end
      default: ;
    endcase
    return word_data;
  endfunction

  function automatic logic [127:0] payload_word(input int frame_in_mf, input int column);
    logic [127:0] word_data;
    int slot;
    int j;
    word_data = '0;
    for (int b = 0; b < 16; b++) begin
      slot = b % 8;
      j = gmp_byte_number(frame_in_mf, row, column, b);
      if (gmp_is_data(j, cm_now[slot])) begin
        word_data[127 - 8 * b -: 8] = client_byte(slot, index[slot]);
        index[slot]++;
      end
    end
    return word_data;
  endfunction

  always @(posedge clk) begin
    if (!enable) begin
      valid <= #1 0;
      fp <= #1 0;
      data <= #1 '0;
    end else if (pause_cycles > 0) begin
      if (!pausing) begin
        pausing = 1;
        pause_from = $realtime;
      end
      if (pause_cycles == 1) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (source_log[s].size() > 0) source_log[s][source_log[s].size() - 1].clean = 0;
        end
        disturb(pause_from, $realtime);
        pausing = 0;
      end
      pause_cycles <= pause_cycles - 1;
      valid <= #1 0;
      fp <= #1 0;
    end else begin
      int frame_in_mf;
      logic [127:0] word_data;
      bit emit;
      bit pulse;
      frame_in_mf = mfas_of(frame) % 8;
      if (row == 0 && cycle == 0) begin
        row_words = 239;
      end
      if (cycle == 0) begin
        row_words = 239;
        if (take_fault(SHORT_ROW, frame, row, -1, -1)) begin
          row_words = 238;
          row_fault_seen(255);
        end else if (take_fault(LONG_ROW, frame, row, -1, -1)) begin
          row_words = 240;
          row_fault_seen(239);
        end
      end
      emit = word < row_words;
      pulse = 0;
      word_data = '0;
      if (emit) begin
        if (word == 0) begin
          if (row == 0 && frame_in_mf == 0) start_multiframe();
          word_data = overhead_word(frame_in_mf);
          pulse = (row == 0);
          if (pulse && take_fault(MISSING_FP, frame, -1, -1, -1)) begin
            pulse = 0;
            line_fault_seen(0.0, 0.0);
          end
        end else if (word < 239) begin
          word_data = payload_word(frame_in_mf, word);
          if (take_fault(EXTRA_FP, frame, row, word, -1)) begin
            pulse = 1;
            line_fault_seen(0.0, 1.0);
          end
        end
        if (word == 237 && row_words == 238) begin
          // The row ends one word short: the last word's bytes are spent unsent
          break_index = index;
          void'(payload_word(frame_in_mf, 238));
        end
        if (word == 239) break_index = index;
        word <= word + 1;
        line_words <= line_words + 1;
      end
      valid <= #1 emit;
      fp <= #1 pulse;
      data <= #1 word_data;
      if (pulse) pulse_time = $realtime;
      if (cycle == 254) begin
        cycle <= 0;
        word <= 0;
        if (row == 3) begin
          row <= 0;
          frame <= frame + 1;
          if (mfas_of(frame + 1) % 8 == 0) multiframe <= multiframe + 1;
        end else begin
          row <= row + 1;
        end
      end else begin
        cycle <= cycle + 1;
      end
    end
  end

  // Test helpers

  task automatic schedule(input fault_kind_e kind, input longint at, input int at_row, input int at_word,
                          input int at_slot);
    line_fault_t item;
    item.kind = kind;
    item.at = at;
    item.row = at_row;
    item.word = at_word;
    item.slot = at_slot;
    faults.push_back(item);
  endtask

endmodule
