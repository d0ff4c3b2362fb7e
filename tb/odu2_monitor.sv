// otn_tx checker: frame format, JC bytes, slot bytes against the far end's words, and the justification filter
`timescale 1ns / 1ps
module odu2_monitor (
  input logic         clk,
  input logic [127:0] data,
  input logic         valid,
  input logic         fp
);
  import odusar_model_pkg::*;
  import odusar_tb_pkg::*;

  localparam int WAIT = 0;
  localparam int STRICT = 1;

  // Control from the tests
  bit relock_allowed = 0;
  bit trace_filter = 0;
  bit ignore = 0;

  initial trace_filter = $test$plusargs("trace_filter");
  bit pulse_first = 0;

  // Frame position
  bit     locked = 0;
  int     row = 0;
  int     cycle = 0;
  int     mfas = 0;
  bit     mfas_known = 0;
  int     frame_in_mf = 0;
  longint frames = 0;
  longint multiframes = 0;
  real    mf_start = 0.0;
  real    frame_time = 0.0;
  logic [47:0] jc = '0;
  int     jc_rows = 0;

  // Slot state
  bit cm_known[SLOTS];
  int cm_now[SLOTS];
  bit next_known[SLOTS];
  int cm_next[SLOTS];
  int announced[SLOTS];
  bit announced_ever[SLOTS];
  longint ais_bytes[PATHS];

  // Filter tracking
  filter_state_t filter[PATHS];
  bit            filter_known[PATHS];
  int            filter_steps[PATHS];

  // Data checker
  int           mode[PATHS];
  longint       position[PATHS];
  int           offset[PATHS];
  logic [7:0]   collect[PATHS][$];
  longint       search_floor[PATHS];
  bit           search_any_offset[PATHS];
  bit           force_wait[PATHS];
  longint       matched_words[PATHS];
  longint       client_bytes[PATHS];
  longint       waiting_bytes[PATHS];
  int           mismatches[PATHS];
  int           breaks[PATHS];

  // Per multiframe accounting
  bit     mf_whole[PATHS];
  int     mf_bytes[PATHS];
  bit     strict_since_mf[PATHS];
  longint fill_estimate[PATHS];
  longint header_estimate[PATHS];
  bit     estimate_known[PATHS];
  bit     sample_strict[PATHS];
  longint sample_fill[PATHS];
  longint sample_header[PATHS];
  bit     sample_known[PATHS];

  // Fill at the last accepted packet's decision
  longint decision_fill[PATHS];
  bit     decision_known[PATHS];
  int     decisions_seen[PATHS];

  initial begin
    for (int p = 0; p < PATHS; p++) begin
      mode[p] = WAIT;
      position[p] = 0;
      offset[p] = 0;
      search_floor[p] = 0;
      search_any_offset[p] = 0;
      force_wait[p] = 0;
      matched_words[p] = 0;
      client_bytes[p] = 0;
      mismatches[p] = 0;
      breaks[p] = 0;
      ais_bytes[p] = 0;
      filter_known[p] = 1;
      filter[p].acc = 0;
      filter[p].phase = 0;
      filter_steps[p] = 0;
      mf_whole[p] = 0;
      mf_bytes[p] = 0;
      strict_since_mf[p] = 0;
      sample_strict[p] = 0;
      estimate_known[p] = 0;
      decision_fill[p] = 0;
      decision_known[p] = 0;
      decisions_seen[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      cm_known[s] = 0;
      next_known[s] = 0;
      cm_now[s] = 0;
      cm_next[s] = 0;
      announced[s] = -1;
      announced_ever[s] = 0;
    end
  end

  function automatic logic [127:0] far_word(input int path, input longint index);
    int offset;
    offset = int'(index - far_base[path]);
    if (offset < 0 || offset >= far_words[path].size()) return 'x;
    return far_words[path][offset];
  endfunction

  // Slot bytes against the far end's words

  function automatic void enter_wait(input int path, input longint floor, input bit any_offset);
    mode[path] = WAIT;
    collect[path].delete();
    search_floor[path] = floor;
    search_any_offset[path] = any_offset;
    strict_since_mf[path] = 0;
    sample_strict[path] = 0;
  endfunction

  function automatic bit search(input int path);
    longint from;
    logic [127:0] first;
    logic [127:0] second;
    bit match;
    from = search_floor[path];
    if (from < far_base[path]) from = far_base[path];
    for (longint index = from; index < far_total(path); index++) begin
      first = far_word(path, index);
      second = (index + 1 < far_total(path)) ? far_word(path, index + 1) : AIS_WORD;
      for (int start = 0; start < (search_any_offset[path] ? 16 : 1); start++) begin
        match = 1;
        for (int b = 0; b < 16 && match; b++) begin
          if (start + b < 16) match = (word_byte(first, start + b) == collect[path][b]);
          else if (index + 1 < far_total(path)) match = (word_byte(second, start + b - 16) == collect[path][b]);
          else match = 0;
        end
        if (match) begin
          position[path] = index + 1;
          offset[path] = start;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void slot_byte(input int path, input logic [7:0] value);
    logic [7:0] expected;
    if (force_wait[path]) begin
      force_wait[path] = 0;
      tx_realign[path] = 0;
      enter_wait(path, tx_realign_floor[path], tx_realign_any_offset[path]);
    end
    if (mode[path] == STRICT) begin
      expected = word_byte(far_word(path, position[path]), offset[path]);
      if (fault("tx_data")) expected = ~expected;
      if (value === expected) begin
        if (value != 8'hFF) begin
          mf_bytes[path]++;
          client_bytes[path]++;
        end else begin
          mf_whole[path] = 0;
        end
        offset[path]++;
        if (offset[path] == 16) begin
          offset[path] = 0;
          position[path]++;
          matched_words[path]++;
        end
        return;
      end
      breaks[path]++;
      if (tx_realign[path]) begin
        tx_realign[path] = 0;
        enter_wait(path, tx_realign_floor[path], tx_realign_any_offset[path]);
      end else begin
        mismatches[path]++;
        if (mismatches[path] <= 3) begin
          fail($sformatf("path %0d: otn_tx slot byte %02x where the far end's word %0d byte %0d is %02x",
                         path, value, position[path], offset[path], expected));
        end
        enter_wait(path, position[path], 1);
      end
    end

    // Waiting for client data: ODU-AIS passes, 16 client bytes place the stream
    mf_whole[path] = 0;
    if (tx_realign[path]) begin
      tx_realign[path] = 0;
      if (tx_realign_floor[path] > search_floor[path]) search_floor[path] = tx_realign_floor[path];
      search_any_offset[path] = search_any_offset[path] | tx_realign_any_offset[path];
    end
    if (value == 8'hFF) begin
      ais_bytes[path]++;
      collect[path].delete();
      return;
    end
    collect[path].push_back(value);
    waiting_bytes[path]++;
    if (collect[path].size() == 16) begin
      if (search(path)) begin
        mode[path] = STRICT;
        client_bytes[path] += 16;

        // Client data after the centre state starts at the moved read point
        if (move_expected[path] >= 0) begin
          moves_checked[path]++;
          $display("bench: path %0d: client data from far-end word %0d, the move gave %0d", path, position[path] - 1,
                   move_expected[path]);
          if (offset[path] != 0 || position[path] - 1 > move_expected[path] + 3 || position[path] - 1 < move_expected[path] - 3) begin
            fail($sformatf("path %0d: client data after the centre state from far-end word %0d byte %0d, the move gives word %0d",
                           path, position[path] - 1, offset[path], move_expected[path]));
          end
          move_expected[path] = -1;
        end
      end else begin
        mismatches[path]++;
        if (mismatches[path] <= 3) begin
          fail($sformatf("path %0d: 16 client bytes on otn_tx are not in the far end's stream from word %0d",
                         path, search_floor[path]));
        end
        search_any_offset[path] = 1;
      end
      collect[path].delete();
    end
  endfunction

  // Justification filter: rebuild the fill from Cm and Cn and step the model with it

  function automatic bit filter_inverts(input filter_state_t state, input int cm, input int cn, input int nominal);
    int remainder;
    int fill;
    filter_result_t result;
    remainder = 1024 * cm + cn - state.phase - 1024 * nominal - state.acc;
    if (floor_mod(remainder, 257) != 0) return 0;
    fill = CENTRE_WORDS + floor_div(remainder, 257);
    if (fill < 0 || fill > REGION_WORDS) return 0;
    result = filter_step(state, fill, nominal);
    return result.cm == cm && result.cn == cn;
  endfunction

  function automatic void filter_check(input int path, input int cm, input int cn);
    int nominal;
    int rate;
    int remainder;
    int fill;
    bit strict;
    filter_result_t result;
    nominal = tx_nominal;
    strict = strict_since_mf[path];
    if (fault("tx_filter")) cm = cm + 1;
    if (!strict && cm == nominal && cn == 0) begin
      filter[path].acc = 0;
      filter[path].phase = 0;
      filter_known[path] = 1;
      return;
    end
    if (!filter_known[path]) begin
      if (cm == nominal && cn == 0) begin
        filter[path].acc = 0;
        filter[path].phase = 0;
        filter_known[path] = 1;
      end
      return;
    end
    // A resynchronization since the last step may have gone through prefill
    // and the centre state within one multiframe, so that the filter starts again from 0
    if (filter_restart[path]) begin
      filter_state_t zero;
      zero.acc = 0;
      zero.phase = 0;
      if (!filter_inverts(filter[path], cm, cn, nominal) && filter_inverts(zero, cm, cn, nominal)) filter[path] = zero;
      filter_restart[path] = 0;
    end
    rate = 1024 * cm + cn - filter[path].phase;
    remainder = rate - 1024 * nominal - filter[path].acc;
    if (floor_mod(remainder, 257) == 0) begin
      fill = CENTRE_WORDS + floor_div(remainder, 257);
      if (fill >= 0 && fill <= REGION_WORDS) begin
        result = filter_step(filter[path], fill, nominal);
        if (trace_filter) begin
          $display("bench: path %0d Cm %0d Cn %0d fill %0d, bench sees %0d at the end, %0d at the header (%0s)", path,
                   cm, cn, fill, fill_estimate[path], header_estimate[path], strict ? "run" : "waiting");
        end
        if (result.cm == cm && result.cn == cn) begin
          if (strict && estimate_known[path] && (longint'(fill) > fill_estimate[path] + 32 || longint'(fill) < fill_estimate[path] - 32)) begin
            fail($sformatf("path %0d: the filter's Cm %0d Cn %0d stand for a fill of %0d words, the bench sees %0d",
                           path, cm, cn, fill, fill_estimate[path]));
          end
          filter[path] = result.next;
          filter_steps[path]++;
          return;
        end
      end
    end
    if (cm == nominal && cn == 0) begin
      filter[path].acc = 0;
      filter[path].phase = 0;
      return;
    end
    if (rate >= 1024 * (nominal + CM_SWING) || rate <= 1024 * (nominal - CM_SWING)) begin
      filter_known[path] = 0;
      return;
    end
    fail($sformatf("path %0d: Cm %0d Cn %0d is no step of the justification filter from acc %0d phase %0d",
                   path, cm, cn, filter[path].acc, filter[path].phase));
    filter_known[path] = 0;
  endfunction

  // JC bytes of one slot, complete at row 3 of its frame

  function automatic void jc_check(input int slot);
    jc_fields_t fields;
    int provisioned;
    int nominal;
    logic [47:0] bytes;
    bytes = jc;
    if (fault("tx_jc_crc")) bytes[31:24] = ~bytes[31:24];
    fields = jc_decode(bytes);
    if (!fields.cm_crc_good || !fields.cn_taken || !fields.spare_zero) begin
      fail($sformatf("slot %0d: otn_tx JC bytes %012x have a wrong CRC or spare bits", slot + 1, bytes));
    end
    next_known[slot] = 1;
    cm_next[slot] = int'(fields.cm);
    if (slot >= PATHS) begin
      if (fields.cm != 0) fail($sformatf("slot %0d beyond the paths announces Cm %0d", slot + 1, fields.cm));
      return;
    end
    nominal = tx_nominal;
    provisioned = tx_prov_during(slot, mf_start - 1000.0, mf_start);
    if (provisioned != 2 && fault("tx_prov")) provisioned = 1 - provisioned;
    if (trace_filter && announced[slot] != int'(fields.cm)) begin
      $display("bench: slot %0d announces Cm %0d in the multiframe from %0.1f ns, provisioned %0d", slot + 1,
               fields.cm, mf_start, provisioned);
    end
    announced[slot] = int'(fields.cm);
    if (fields.cm != 0) announced_ever[slot] = 1;
    if (fields.cm == 0) begin
      if (fields.cn != 0) fail($sformatf("path %0d: empty slot announces Cn %0d", slot, fields.cn));
      if (provisioned == 1) fail($sformatf("path %0d: JC announce Cm 0 while the path is provisioned", slot));
      filter[slot].acc = 0;
      filter[slot].phase = 0;
      filter_known[slot] = 1;
    end else begin
      if (provisioned == 0) fail($sformatf("path %0d: JC announce Cm %0d while the path is not provisioned", slot,
                                            fields.cm));
      if (int'(fields.cm) < nominal - CM_SWING || int'(fields.cm) > nominal + CM_SWING) begin
        fail($sformatf("path %0d: Cm %0d outside TX_CM_NOMINAL %0d +/- 64", slot, fields.cm, nominal));
      end
      filter_check(slot, int'(fields.cm), int'(fields.cn));
    end
  endfunction

  // The filter's fill is taken at the first word of frame 7, a frame ahead of
  // the multiframe whose JC bytes carry its result, because slot 1's JC1 is in
  // the multiframe's first word. It is the fill at the last accepted packet's
  // decision, which we only know when the read position was tracked then.
  // The sample is held until the next multiframe starts, because slot 7's JC
  // bytes in this frame 7 still carry the sample of the multiframe before.
  function automatic void filter_sample();
    for (int p = 0; p < PATHS; p++) begin
      sample_strict[p] = (mode[p] == STRICT);
      sample_fill[p] = decision_fill[p];
      sample_header[p] = accepted_fill[p];
      sample_known[p] = decision_known[p];
    end
  endfunction

  function automatic void filter_sample_take();
    for (int p = 0; p < PATHS; p++) begin
      strict_since_mf[p] = sample_strict[p] && (mode[p] == STRICT);
      fill_estimate[p] = sample_fill[p];
      header_estimate[p] = sample_header[p];
      estimate_known[p] = sample_known[p];
    end
  endfunction

  function automatic void decision_track();
    for (int p = 0; p < PATHS; p++) begin
      if (far_accepted[p] != decisions_seen[p]) begin
        decisions_seen[p] = far_accepted[p];
        decision_fill[p] = far_decided[p] - position[p] - 1;
        decision_known[p] = (mode[p] == STRICT);
      end
    end
  endfunction

  // Multiframe boundary on the line

  function automatic void multiframe_start();
    real now;
    now = $realtime;
    for (int p = 0; p < PATHS; p++) begin
      if (multiframes > 0 && mf_start >= tx_measure_from && mf_whole[p] && cm_known[p] && mf_bytes[p] == cm_now[p]
          && cm_now[p] > 0) begin
        tx_bytes[p] += real'(mf_bytes[p]);
        tx_span_ns[p] += now - mf_start;
      end
      mf_whole[p] = (mode[p] == STRICT);
      mf_bytes[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      cm_known[s] = next_known[s];
      cm_now[s] = cm_next[s];
      next_known[s] = 0;
    end
    mf_start = now;
    multiframes++;
  endfunction

  function automatic void overhead(input logic [127:0] word);
    int received;
    case (row)
      0: begin
        logic [47:0] fas;
        fas = word[127:80];
        if (fault("tx_fas")) fas[0] = ~fas[0];
        if (fas != 48'hF6F6F6282828) fail($sformatf("otn_tx FAS %012x", fas));
        received = int'(word[79:72]);
        if (mfas_known && received != (mfas + 1) % 256) fail($sformatf("otn_tx MFAS %0d after %0d", received, mfas));
        mfas = received;
        mfas_known = 1;
        frame_time = $realtime;
        frame_in_mf = mfas % 8;
        frames++;
        if (word[71:16] != '0) fail($sformatf("otn_tx row 1 overhead bytes 7 to 13 not zero: %032x", word));
        if (frame_in_mf == 0) begin
          multiframe_start();
          filter_sample_take();
        end
        if (frame_in_mf == 7) filter_sample();
        jc[47:40] = word[7:0];
        jc[23:16] = word[15:8];
        jc_rows = 1;
      end
      1: begin
        if (word[127:16] != '0) fail($sformatf("otn_tx row 2 overhead not zero: %032x", word));
        jc[39:32] = word[7:0];
        jc[15:8] = word[15:8];
        jc_rows++;
      end
      2: begin
        if (word[127:16] != '0) fail($sformatf("otn_tx row 3 overhead not zero: %032x", word));
        jc[31:24] = word[7:0];
        jc[7:0] = word[15:8];
        jc_rows++;
        if (jc_rows == 3) jc_check(frame_in_mf);
      end
      default: begin
        if (word != '0) fail($sformatf("otn_tx row 4 overhead not zero: %032x", word));
      end
    endcase
  endfunction

  function automatic void payload(input logic [127:0] word, input int column);
    int slot;
    int j;
    logic [7:0] value;
    for (int b = 0; b < 16; b++) begin
      slot = b % 8;
      if (slot < PATHS && (!cm_known[slot] || cm_now[slot] == 0)) line_gap[slot] = 1;
      if (!cm_known[slot]) continue;
      value = word_byte(word, b);
      j = gmp_byte_number(frame_in_mf, row, column, b);
      if (gmp_is_data(j, cm_now[slot])) begin
        if (slot < PATHS) tx_line_bytes[slot]++;
        if (slot < PATHS) slot_byte(slot, value);
      end else begin
        if (value != 8'h00 || (b == 3 && column == 100 && fault("tx_stuff"))) begin
          fail($sformatf("slot %0d: stuff byte %02x at byte %0d of the multiframe", slot + 1, value, j));
        end
      end
    end
  endfunction

  function automatic void forget_slots();
    for (int s = 0; s < SLOTS; s++) begin
      cm_known[s] = 0;
      next_known[s] = 0;
    end
    for (int p = 0; p < PATHS; p++) begin
      mf_whole[p] = 0;
      strict_since_mf[p] = 0;
      sample_strict[p] = 0;
    end
  endfunction

  // Frames lost in a line break: the slots' Cm stays known across at most
  // one multiframe boundary, from the JC bytes read before the break
  function automatic void lock_again(input int received);
    int distance;
    distance = (received - mfas + 256) % 256;
    for (int p = 0; p < PATHS; p++) begin
      mf_whole[p] = 0;
      strict_since_mf[p] = 0;
      sample_strict[p] = 0;
    end
    if (!mfas_known || distance == 0 || (mfas % 8) + distance > 8 + (received % 8 == 0 ? 0 : 7)) begin
      forget_slots();
    end else if ((mfas % 8) + distance >= 8 && received % 8 != 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        cm_known[s] = next_known[s];
        cm_now[s] = cm_next[s];
        next_known[s] = 0;
      end
      multiframes++;
    end
    mfas_known = 0;
  endfunction

  // After a core reset the frame generator starts again from its own state
  function automatic void forget();
    forget_slots();
    mfas_known = 0;
    locked = 0;
    for (int p = 0; p < PATHS; p++) filter_known[p] = 0;
  endfunction

  always @(posedge clk) begin
    bit expected_valid;
    bit expected_fp;
    decision_track();

    // Frames broken on purpose pass unchecked, and the monitor locks again after them
    if (ignore) locked = 0;
    if (!locked) for (int p = 0; p < PATHS; p++) line_gap[p] = 1;
    if (locked) begin
      expected_valid = (cycle < 239);
      if (cycle == 100 && fault("tx_frame")) expected_valid = 0;
      expected_fp = (row == 0 && cycle == 0);
      if (valid !== expected_valid || (valid && fp !== expected_fp)) begin
        if (!relock_allowed) begin
          fail($sformatf("otn_tx frame timing: valid %b fp %b at row %0d cycle %0d", valid, fp, row + 1, cycle));
        end
        locked = 0;
      end
    end
    if (!locked && !ignore && valid === 1'b1) begin
      if (fp === 1'b1) begin
        locked = 1;
        row = 0;
        cycle = 0;
        pulse_first = 0;
        if (frames > 0) lock_again(int'(data[79:72]));
      end else if (pulse_first) begin
        fail("otn_tx valid before word 0 of row 1 after the transmit line reset");
        pulse_first = 0;
      end
    end
    if (locked) begin
      if (valid) begin
        if (cycle == 0) overhead(data);
        else payload(data, cycle);
      end
      if (cycle == 254) begin
        cycle = 0;
        row = (row + 1) % 4;
      end else begin
        cycle++;
      end
    end
  end

  // Test helpers

  function automatic void restart_paths(input bit any_offset, input bit now);
    for (int p = 0; p < PATHS; p++) begin
      tx_allow_realign(p, now ? far_total(p) : position[p], any_offset);
      if (now) force_wait[p] = 1;
    end
  endfunction

endmodule
