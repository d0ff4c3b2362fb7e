// Shared state of the testbench: failures, client patterns, line records and expectations
`timescale 1ns / 1ps
package odusar_tb_pkg;
  import odusar_model_pkg::*;

  localparam int PATHS = 8;
  localparam int SLOTS = 8;
  localparam int NOMINAL_CM = 15168;
  localparam int PACKET_WORDS = 17;
  localparam int MAX_RECORD_WORDS = 20;
  localparam logic [127:0] AIS_WORD = {128{1'b1}};

  // Failures

  int failures = 0;
  string fault_name = "";
  bit fault_spent = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish;
    end
  endfunction

  // A +fault=NAME run turns one expectation of the named check wrong, once,
  // to show that the check can fail
  function automatic bit fault(input string name);
    if (fault_spent || fault_name != name) return 0;
    fault_spent = 1;
    $display("bench: fault %s injected at %0.1f ns", name, $realtime);
    return 1;
  endfunction

  // Client bytes: a hash of stream and index, 00 to FE, so that a client
  // byte is never the ODU-AIS FF

  function automatic logic [7:0] client_byte(input int stream, input longint index);
    logic [63:0] mix;
    mix = 64'(index) * 64'h9E3779B97F4A7C15 + 64'(stream + 1) * 64'hC2B2AE3D27D4EB4F;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    return 8'(mix % 64'd255);
  endfunction

  function automatic logic [127:0] client_word(input int stream, input longint index);
    logic [127:0] word;
    for (int b = 0; b < 16; b++) word[127 - 8 * b -: 8] = client_byte(stream, index + b);
    return word;
  endfunction

  function automatic logic [7:0] word_byte(input logic [127:0] word, input int b);
    return word[127 - 8 * b -: 8];
  endfunction

  // Clock and reset state, kept by the top

  bit  core_in_reset = 1;
  real core_release_time = 0.0;
  real last_core_reset = -1.0e9;
  int  tx_nominal = NOMINAL_CM;

  // Receive line records: one per multiframe and slot, from the source

  typedef struct {
    longint number;
    real    start;
    longint start_word;
    longint first;
    int     cm;
    int     cn;
    bit     cn_kept;
    bit     clean;
    bit     next_jc_good;
  } source_mf_t;

  source_mf_t source_log[SLOTS][$];

  // Line disturbances (faults and resets): the receive side is out of frame
  // from the start to the sure end, and may stay so up to the late end
  real disturb_from[$];
  real disturb_to[$];
  real disturb_late[$];

  function automatic void disturb(input real from, input real to, input real late = -1.0);
    disturb_from.push_back(from);
    disturb_to.push_back(to);
    disturb_late.push_back(late > to ? late : to);
  endfunction

  function automatic bit disturbed(input real from, input real to, input bit late);
    for (int i = 0; i < disturb_from.size(); i++) begin
      if (disturb_from[i] < to && (late ? disturb_late[i] : disturb_to[i]) >= from) return 1;
    end
    return 0;
  endfunction

  function automatic int mf_holding(input int slot, input longint index);
    for (int k = source_log[slot].size() - 1; k >= 0; k--) begin
      if (source_log[slot][k].first <= index) begin
        if (index < source_log[slot][k].first + source_log[slot][k].cm) return k;
        return -1;
      end
    end
    return -1;
  endfunction

  // Line word that carried client byte index of a slot
  function automatic longint line_word_of(input int slot, input longint index);
    int k;
    int count;
    int j;
    k = mf_holding(slot, index);
    if (k < 0) return -1;
    count = int'(index - source_log[slot][k].first) + 1;
    j = int'((longint'(count) * PSERVER + source_log[slot][k].cm - 1) / source_log[slot][k].cm);
    j = j - 1;
    return source_log[slot][k].start_word + (j / FRAME_BYTES) * 956 + ((j % FRAME_BYTES) / ROW_BYTES) * 239
           + (j % ROW_BYTES) / 2 + 1;
  endfunction

  // Line time at which client byte index of a slot was sent
  function automatic real line_time_of(input int slot, input longint index);
    int k;
    int count;
    int j;
    k = mf_holding(slot, index);
    if (k < 0) return -1.0;
    count = int'(index - source_log[slot][k].first) + 1;
    j = int'((longint'(count) * PSERVER + source_log[slot][k].cm - 1) / source_log[slot][k].cm) - 1;
    return source_log[slot][k].start + 11.95 * real'((j / FRAME_BYTES) * 1020 + ((j % FRAME_BYTES) / ROW_BYTES) * 255
                                                    + (j % ROW_BYTES) / 2 + 1);
  endfunction

  // Receive expectations

  bit     rx_prov[PATHS];
  real    rx_gate_lo[PATHS];
  real    rx_gate_hi[PATHS];
  real    rx_stop_after[PATHS];
  int     rx_stop_kind[PATHS];
  bit     rx_restart_allowed[PATHS];
  bit     rx_running[PATHS];
  longint rx_base[PATHS];
  longint rx_next[PATHS];
  int     rx_start_mf[PATHS];
  int     rx_drops_allowed[PATHS];
  int     rx_gaps[PATHS];
  int     rx_packets[PATHS];
  int     rx_starts[PATHS];
  longint rx_verified_to[PATHS];
  longint rx_last_word = -1;
  int     rx_last_path = -1;
  int     rx_jc_errors[PATHS];
  int     rx_start_cn[PATHS];

  function automatic bit mf_eligible(input int slot, input int k, input real after, input bit late);
    source_mf_t record;
    if (k < 1 || k >= source_log[slot].size()) return 0;
    record = source_log[slot][k - 1];
    if (record.start < after) return 0;
    if (!record.clean || !record.next_jc_good) return 0;
    if (disturbed(record.start, source_log[slot][k].start, late)) return 0;
    return 1;
  endfunction

  function automatic int first_eligible(input int slot, input real after, input bit late);
    for (int k = 1; k < source_log[slot].size(); k++) begin
      if (mf_eligible(slot, k, after, late)) return k;
    end
    return source_log[slot].size();
  endfunction

  function automatic void rx_check_start(input int path, input logic [127:0] first_word);
    int found;
    int earliest;
    int latest;
    real gate_lo;
    real gate_hi;
    found = -1;
    for (int k = source_log[path].size() - 1; k >= 0; k--) begin
      if (client_word(path, source_log[path][k].first) == first_word) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("path %0d: start packet does not begin with the first data byte of a multiframe", path));
      return;
    end
    gate_lo = rx_gate_lo[path] - 500.0;
    gate_hi = rx_gate_hi[path];
    if (rx_stop_kind[path] != 0 && rx_stop_after[path] > gate_hi) begin
      gate_lo = rx_stop_after[path];
      gate_hi = rx_stop_after[path];
    end
    earliest = first_eligible(path, gate_lo, 0);
    latest = first_eligible(path, gate_hi, 1);
    if (fault("rx_start")) earliest = latest + 1;
    if (found < earliest || found > latest) begin
      fail($sformatf("path %0d: receive started at multiframe %0d, the start rule gives %0d to %0d",
                     path, source_log[path][found].number,
                     earliest < source_log[path].size() ? source_log[path][earliest].number : -1,
                     latest < source_log[path].size() ? source_log[path][latest].number : -1));
    end
    rx_start_mf[path] = found;
    rx_base[path] = source_log[path][found].first;
  endfunction

  // Check a whole packet taken from fab_tx
  function automatic void rx_check_packet(input logic [MAX_RECORD_WORDS-1:0][127:0] words);
    header_t header;
    int path;
    longint number;
    longint index;
    longint completion;
    int k;
    logic [127:0] expected;
    header = header_parse(words[0]);
    path = int'(header.path);
    if (header.format != 8'h01 || !header.reserved_zero) begin
      fail($sformatf("fab_tx header format %02x or reserved bits wrong: %032x", header.format, words[0]));
      return;
    end
    if (path >= PATHS) begin
      fail($sformatf("fab_tx header path %0d out of range", path));
      return;
    end
    if (header.start && !rx_prov[path]) begin
      fail($sformatf("path %0d: start packet while the receive path is not provisioned", path));
    end
    if (header.start) begin
      if (rx_running[path] && !rx_restart_allowed[path]) begin
        fail($sformatf("path %0d: start bit while running, with no cause to restart", path));
      end
      if (header.sequence_number != 0) fail($sformatf("path %0d: start packet with sequence %0d", path, header.sequence_number));
      rx_check_start(path, words[1]);
      rx_start_cn[path] = int'(header.cn);
      rx_running[path] = 1;
      rx_restart_allowed[path] = 0;
      rx_stop_kind[path] = 0;
      rx_next[path] = 0;
      rx_starts[path]++;
    end else if (!rx_running[path]) begin
      fail($sformatf("path %0d: packet with sequence %0d before a start packet", path, header.sequence_number));
      return;
    end
    number = rx_next[path];
    while (16'(number) != header.sequence_number) begin
      number++;
      if (number - rx_next[path] > rx_drops_allowed[path]) begin
        fail($sformatf("path %0d: sequence %0d where %0d was due", path, header.sequence_number, 16'(rx_next[path])));
        rx_next[path] = number;
        return;
      end
    end
    rx_drops_allowed[path] -= int'(number - rx_next[path]);
    rx_gaps[path] += int'(number - rx_next[path]);
    rx_next[path] = number + 1;
    rx_packets[path]++;
    index = rx_base[path] + 256 * number;

    // A stopped path sends no byte received after its stop
    if (rx_stop_kind[path] != 0) begin
      real limit;
      real last;
      limit = -1.0;
      if (rx_stop_kind[path] == 2) limit = rx_stop_after[path] + 300.0;
      for (int m = 0; m < source_log[path].size() && rx_stop_kind[path] == 1; m++) begin
        if (source_log[path][m].start > rx_stop_after[path] + 300.0) begin
          limit = source_log[path][m].start;
          break;
        end
      end
      last = line_time_of(path, index + 255);
      if (limit >= 0.0 && fault("rx_stop")) limit = last - 1.0;
      if (limit >= 0.0 && last > limit) begin
        fail($sformatf("path %0d sequence %0d: bytes received at %0.1f ns, after the path had to stop at %0.1f ns",
                       path, header.sequence_number, last, limit));
      end
    end

    // Payload against the source stream
    for (int w = 0; w < 16; w++) begin
      expected = client_word(path, index + 16 * w);
      if (w == 5 && fault("rx_payload")) expected[7:0] = ~expected[7:0];
      if (words[w + 1] != expected) begin
        fail($sformatf("path %0d sequence %0d word %0d: %032x where %032x was sent", path, header.sequence_number,
                       w, words[w + 1], expected));
        break;
      end
    end
    rx_verified_to[path] = index + 256;

    // Cm and Cn in force for the first payload byte
    k = mf_holding(path, index);
    if (k >= 0) begin
      int cm_expected;
      cm_expected = source_log[path][k].cm;
      if (fault("rx_header_cm")) cm_expected++;
      if (int'(header.cm) == cm_expected && int'(header.cn) != source_log[path][k].cn && source_log[path][k].cn_kept) begin
        fail($sformatf("path %0d sequence %0d: header Cn %0d, where the Cn sent with Cm %0d failed its CRC-5, so the slot's last good Cn %0d was due",
                       path, header.sequence_number, header.cn, cm_expected, source_log[path][k].cn));
      end else if (int'(header.cm) != cm_expected || int'(header.cn) != source_log[path][k].cn) begin
        fail($sformatf("path %0d sequence %0d: header Cm %0d Cn %0d, the line gave Cm %0d Cn %0d", path,
                       header.sequence_number, header.cm, header.cn, cm_expected, source_log[path][k].cn));
      end
    end

    // Order of completion across paths
    completion = line_word_of(path, index + 255);
    if (rx_last_word >= 0 && fault("rx_order")) completion = rx_last_word - 1;
    if (completion >= 0) begin
      if (completion < rx_last_word || (completion == rx_last_word && path < rx_last_path)) begin
        fail($sformatf("path %0d sequence %0d completed at line word %0d but left after path %0d of word %0d",
                       path, header.sequence_number, completion, rx_last_path, rx_last_word));
      end
      rx_last_word = completion;
      rx_last_path = path;
    end
  endfunction

  // Transmit expectations: the far end's words as the jitter buffer should hold them

  logic [127:0] far_words[PATHS][$];
  longint    far_base[PATHS];
  longint    far_decided[PATHS];
  int        far_accepted[PATHS];
  jb_model_t far_model[PATHS];
  int        far_sent[PATHS];
  bit        tx_prov_core[PATHS];
  int        exp_tx_packets[PATHS];
  int        exp_tx_lost[PATHS];
  int        exp_tx_late[PATHS];
  int        exp_tx_resyncs[PATHS];
  int        tx_resync_extra[PATHS];
  int        exp_tx_malformed = 0;
  int        exp_tx_discarded = 0;
  int        exp_tx_either = 0;
  bit        tx_prov_unsure[PATHS];

  // Realign requests to the transmit data checker
  bit        tx_realign[PATHS];
  longint    tx_realign_floor[PATHS];
  bit        tx_realign_any_offset[PATHS];

  function automatic longint far_total(input int path);
    return far_base[path] + longint'(far_words[path].size());
  endfunction

  function automatic void tx_allow_realign(input int path, input longint floor, input bit any_offset);
    tx_realign[path] = 1;
    if (floor > tx_realign_floor[path]) tx_realign_floor[path] = floor;
    tx_realign_any_offset[path] = any_offset;
  endfunction

  // Fabric word: bytes in 134:130, sop in 129, eop in 128, data in 127:0
  typedef logic [134:0] fabric_word_t;
  typedef logic [MAX_RECORD_WORDS-1:0][134:0] fabric_record_t;

  function automatic fabric_word_t fabric_word(input logic [127:0] data, input bit sop, input bit eop, input int bytes);
    return {5'(bytes), sop, eop, data};
  endfunction

  // A record delivered on fab_rx is one packet as the sender meant it
  function automatic bit record_well_formed(input fabric_record_t record, input int length);
    header_t header;
    if (length != PACKET_WORDS) return 0;
    for (int w = 0; w < length; w++) begin
      if (record[w][134:130] != 5'd16) return 0;
      if (record[w][129] != (w == 0)) return 0;
      if (record[w][128] != (w == length - 1)) return 0;
    end
    header = header_parse(record[0][127:0]);
    if (header.format != 8'h01) return 0;
    if (int'(header.path) >= PATHS) return 0;
    return 1;
  endfunction

  // The read point as the bench follows it. It stands still in sync and
  // prefill and moves with the path's slot words on otn_tx in the centre and
  // run states, so a fill is the far end's words decided less read_base less
  // the line's words since read_line. The words in the mapper's staging and
  // the tx FIFO were fetched before the centre state began and moved nothing,
  // so the estimate needs no lead; it is good to about two words.
  longint tx_line_bytes[PATHS];
  longint header_line_bytes[PATHS];
  longint read_base[PATHS];
  longint read_line[PATHS];
  bit     read_moving[PATHS];
  bit     centre_check[PATHS];
  bit     centre_sure[PATHS];
  longint centre_min[PATHS];
  longint centre_max[PATHS];
  int     centre_count[PATHS];
  longint move_expected[PATHS];
  int     tx_lost_less[PATHS];
  bit     filter_restart[PATHS];
  longint accepted_fill[PATHS];
  bit     line_gap[PATHS];
  int     unsure_decisions[PATHS];
  int     moves_checked[PATHS];
  int     fill_band[PATHS] = '{default: 4};

  function automatic longint read_estimate(input int path, input longint line_bytes);
    if (!read_moving[path]) return read_base[path];
    return read_base[path] + (line_bytes - read_line[path]) / 16;
  endfunction

  function automatic void far_header_seen(input int path);
    header_line_bytes[path] = tx_line_bytes[path];
  endfunction

  // The bench no longer knows the block's buffer state for sure: allow one
  // more resynchronization, the ODU-AIS fill or not, and data from any later word
  function automatic void far_unsure(input int path, input int lost, input string why);
    unsure_decisions[path]++;
    filter_restart[path] = 1;
    tx_resync_extra[path]++;
    tx_lost_less[path] += lost;
    centre_sure[path] = 0;
    move_expected[path] = -1;
    tx_allow_realign(path, far_total(path), 0);
    $display("bench: path %0d: %s, either outcome allowed", path, why);
  endfunction

  // Resynchronization: the read point goes to the write point, which counts
  // every word decided, the ODU-AIS of this packet's gap included
  function automatic void far_restart(input int path, input longint first_word);
    filter_restart[path] = 1;
    read_base[path] = first_word;
    read_moving[path] = 0;
    move_expected[path] = -1;
  endfunction

  // Sequence decision as the interface gives it, on the bench's fill estimate
  function automatic jb_decision_t far_decide(input int path, input header_t header, output bit move_due,
                                              output bit move_resync);
    jb_decision_t decision;
    longint fill;
    longint words;
    longint middle;
    jb_state_e state;
    move_due = 0;
    move_resync = 0;
    state = far_model[path].state;
    fill = far_total(path) - read_estimate(path, header_line_bytes[path]);

    // With slot words that the monitor could not count, the bench takes every packet as fitting
    if (read_moving[path] && line_gap[path]) begin
      move_expected[path] = -1;
      return jb_decide(far_model[path], header.start, header.sequence_number, 1000);
    end

    // An underflow before the header puts the path in sync
    if (state == JB_RUN || state == JB_CENTRE) begin
      longint floor_fill;
      floor_fill = (state == JB_RUN) ? 0 : -64;
      if (fill <= floor_fill - fill_band[path]) begin
        $display("bench: path %0d: fill %0d at the header of %0d, so the buffer ran empty before it", path, fill,
                 header.sequence_number);
        exp_tx_resyncs[path]++;
        far_model[path] = jb_reset();
        state = JB_SYNC;
        tx_allow_realign(path, far_total(path), 0);
      end else if (fill <= floor_fill + fill_band[path]) begin
        far_unsure(path, 0, $sformatf("fill near %0d at the header of %0d, an underflow may come first", fill,
                                      header.sequence_number));
      end
    end

    decision = jb_decide(far_model[path], header.start, header.sequence_number, 1000);

    // Room: 128 words in the run state, 192 in the centre state
    if (decision.action == JB_WRITE || decision.action == JB_FILL) begin
      longint limit;
      words = 16 * (decision.lost + 1);
      limit = (state == JB_CENTRE) ? 192 : 128;
      if (state != JB_PREFILL && fill + words > limit + fill_band[path]) begin
        decision.action = JB_RESYNC;
        decision.lost = 0;
      end else if (state != JB_PREFILL && fill + words > limit - fill_band[path]) begin
        far_unsure(path, decision.lost, $sformatf("fill %0d and %0d words near the limit of %0d", fill, words, limit));
      end
    end

    if (decision.action != JB_LATE) accepted_fill[path] = fill;

    // Centre record and the move at the 32nd packet
    if (state == JB_CENTRE && decision.action != JB_LATE && decision.action != JB_RESYNC) begin
      if (fill < centre_min[path]) centre_min[path] = fill;
      if (fill > centre_max[path]) centre_max[path] = fill;
      centre_count[path]++;
      if (centre_count[path] == CENTRE_PACKETS) begin
        middle = centre_min[path] + centre_max[path];
        middle = (middle >= 0) ? middle / 2 : -((-middle + 1) / 2);
        words = fill - (middle - CENTRE_WORDS) - (112 - 16 * decision.lost);
        if (words > fill_band[path]) move_resync = 1;
        else if (words > -fill_band[path]) far_unsure(path, 0, $sformatf("fit after the move %0d words from its limit", words));
        else move_due = 1;
      end
    end
    return decision;
  endfunction

  // Decision at a header, without changing the bench's state: 1 for a
  // resynchronization in the centre or run state, or for a packet near the
  // room limit that may be one
  function automatic bit far_header_resync(input int path, input header_t header);
    jb_decision_t decision;
    longint fill;
    longint limit;
    if (tx_prov_unsure[path] || !tx_prov_core[path]) return 0;
    if (far_model[path].state != JB_CENTRE && far_model[path].state != JB_RUN) return 0;
    decision = jb_decide(far_model[path], header.start, header.sequence_number, 1000);
    if (decision.action == JB_RESYNC) return 1;
    if (decision.action != JB_WRITE && decision.action != JB_FILL) return 0;
    if (read_moving[path] && line_gap[path]) return 0;
    fill = far_total(path) - read_estimate(path, header_line_bytes[path]);
    limit = (far_model[path].state == JB_CENTRE) ? 192 : 128;
    return fill + 16 * (decision.lost + 1) > limit - fill_band[path];
  endfunction

  // A malformed packet whose header the block took still has its header's
  // decision carried out where that decision does not wait for the packet's
  // end: the ODU-AIS fill of its gap is written, and a packet that does not
  // fit resynchronizes the path to sync
  function automatic void far_malformed_gap(input fabric_record_t record, input int length);
    header_t header;
    int path;
    jb_decision_t decision;
    longint fill;
    longint limit;
    longint words;
    if (length < 1 || record[0][134:130] != 5'd16 || !record[0][129] || record[0][128]) return;
    header = header_parse(record[0][127:0]);
    if (header.format != 8'h01 || int'(header.path) >= PATHS) return;
    path = int'(header.path);
    if (tx_prov_unsure[path] || !tx_prov_core[path]) return;
    decision = jb_decide(far_model[path], header.start, header.sequence_number, 1000);
    if (decision.action != JB_FILL && decision.action != JB_WRITE) return;
    if (far_model[path].state == JB_PREFILL) return;

    // Room as for a whole packet, whose words count though they are discarded
    fill = far_total(path) - read_estimate(path, header_line_bytes[path]);
    limit = (far_model[path].state == JB_CENTRE) ? 192 : 128;
    words = 16 * (decision.lost + 1);
    if (!(read_moving[path] && line_gap[path])) begin
      if (fill <= ((far_model[path].state == JB_RUN) ? 0 : -64) + fill_band[path]) begin
        far_unsure(path, decision.lost, $sformatf("malformed packet at fill %0d, an underflow may come first", fill));
        return;
      end
      if (fill + words > limit + fill_band[path]) begin
        $display("bench: path %0d: malformed packet %0d at fill %0d does not fit, so the path goes to sync", path,
                 header.sequence_number, fill);
        exp_tx_resyncs[path]++;
        far_model[path] = jb_reset();
        far_restart(path, far_total(path));
        tx_allow_realign(path, far_total(path), 0);
        return;
      end
      if (fill + words > limit - fill_band[path]) begin
        far_unsure(path, decision.lost, $sformatf("malformed packet at fill %0d near the limit of %0d", fill, limit));
      end
    end
    if (decision.action != JB_FILL) return;

    $display("bench: path %0d: malformed packet %0d after a gap of %0d, its ODU-AIS fill is written", path,
             header.sequence_number, decision.lost);
    far_model[path] = jb_discard(far_model[path], decision);
    exp_tx_lost[path] += decision.lost;
    for (int i = 0; i < 16 * decision.lost; i++) far_words[path].push_back(AIS_WORD);
  endfunction

  function automatic void far_end_delivered(input fabric_record_t record, input int length);
    header_t header;
    int path;
    jb_decision_t decision;
    bit move_due;
    bit move_resync;
    jb_state_e state_before;
    if (!record_well_formed(record, length)) begin
      exp_tx_malformed++;
      far_malformed_gap(record, length);
      return;
    end
    header = header_parse(record[0][127:0]);
    path = int'(header.path);
    if (tx_prov_unsure[path]) begin
      exp_tx_either++;
      return;
    end
    if (!tx_prov_core[path]) begin
      exp_tx_discarded++;
      return;
    end
    state_before = far_model[path].state;
    decision = far_decide(path, header, move_due, move_resync);
    far_model[path] = jb_next(far_model[path], decision, header.sequence_number);

    // The fill of an accepted packet's decision leaves out its own ODU-AIS fill
    if (decision.action != JB_LATE) begin
      far_decided[path] = far_total(path);
      far_accepted[path]++;
    end

    case (decision.action)
      JB_LATE: begin
        exp_tx_late[path]++;
      end
      JB_FILL: begin
        exp_tx_lost[path] += decision.lost;
        exp_tx_packets[path]++;
        for (int i = 0; i < 16 * decision.lost; i++) far_words[path].push_back(AIS_WORD);
      end
      JB_RESYNC: begin
        exp_tx_resyncs[path]++;
        exp_tx_packets[path]++;
        tx_allow_realign(path, far_total(path), 0);
      end
      default: begin
        exp_tx_packets[path]++;
      end
    endcase
    if (decision.action == JB_FIRST || decision.action == JB_RESYNC) begin
      far_restart(path, far_total(path));
      if (decision.action == JB_FIRST) centre_sure[path] = 1;
    end
    if (decision.action != JB_LATE) begin
      for (int w = 1; w <= 16; w++) far_words[path].push_back(record[w][127:0]);
    end

    // The centre state starts at the last word of the packet that ends prefill
    if (state_before != JB_CENTRE && far_model[path].state == JB_CENTRE) begin
      read_moving[path] = 1;
      line_gap[path] = 0;
      read_line[path] = tx_line_bytes[path];
      centre_min[path] = 1000;
      centre_max[path] = -1000;
      centre_count[path] = 0;
    end

    // The last centre packet moves the read point, or starts a new prefill
    if (move_resync) begin
      exp_tx_resyncs[path]++;
      far_model[path].state = JB_PREFILL;
      far_model[path].fill_words = 16;
      far_model[path].centre_packets = 0;
      far_restart(path, far_total(path) - 16);
      tx_allow_realign(path, far_total(path) - 16, 0);
    end else if (move_due) begin
      longint middle;
      middle = centre_min[path] + centre_max[path];
      middle = (middle >= 0) ? middle / 2 : -((-middle + 1) / 2);
      read_base[path] = read_estimate(path, tx_line_bytes[path]) + middle - CENTRE_WORDS;
      read_line[path] = tx_line_bytes[path];
      if (centre_check[path] && centre_sure[path]) move_expected[path] = read_base[path];
    end

    // Keep the lists short; the data checker never looks far back
    while (far_words[path].size() > 6000) begin
      void'(far_words[path].pop_front());
      far_base[path]++;
    end
  endfunction

  // Transmit provisioning as the core holds it, for the JC check: each
  // change is known to land within a window

  real tx_change_lo[PATHS][$];
  real tx_change_hi[PATHS][$];
  bit  tx_change_value[PATHS][$];

  function automatic void tx_change(input int path, input real lo, input real hi, input bit value);
    tx_change_lo[path].push_back(lo);
    tx_change_hi[path].push_back(hi);
    tx_change_value[path].push_back(value);
  endfunction

  // 0 or 1 when the core's value over [from, to] is known, 2 when a change may fall inside
  function automatic int tx_prov_during(input int path, input real from, input real to);
    int value;
    value = 0;
    for (int i = 0; i < tx_change_lo[path].size(); i++) begin
      if (tx_change_lo[path][i] <= to && tx_change_hi[path][i] >= from) return 2;
      if (tx_change_hi[path][i] < from) value = tx_change_value[path][i];
    end
    return value;
  endfunction

  // Throughput sums
  real tx_measure_from = 1.0e12;
  real tx_bytes[PATHS];
  real tx_span_ns[PATHS];
  real rx_measure_from = 1.0e12;

  function automatic real rx_rate_mbps(input int path, input real to_time);
    real bytes;
    real span;
    bytes = 0.0;
    span = 0.0;
    if (!rx_running[path]) return 0.0;
    for (int k = rx_start_mf[path]; k + 1 < source_log[path].size(); k++) begin
      if (source_log[path][k].start >= rx_measure_from && source_log[path][k + 1].start <= to_time
          && source_log[path][k + 1].first <= rx_verified_to[path] && source_log[path][k].clean) begin
        bytes += real'(source_log[path][k].cm);
        span += source_log[path][k + 1].start - source_log[path][k].start;
      end
    end
    if (span <= 0.0) return 0.0;
    return bytes * 8.0 / span * 1000.0;
  endfunction

endpackage
