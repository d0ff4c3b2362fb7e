// Packet fabric: takes fab_tx packets, loops them back or makes its own, and delivers them on fab_rx
`timescale 1ns / 1ps
module fabric_model (
  input  logic         clk,

  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic [4:0]   tx_bytes,

  output logic [127:0] rx_data,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [4:0]   rx_bytes
);
  import odusar_model_pkg::*;
  import odusar_tb_pkg::*;

  typedef enum int {
    NORMAL,
    DROP,
    DUPLICATE,
    HOLD,
    START,
    REPLAY_OLD,
    NO_SOP,
    BAD_FORMAT,
    BAD_PATH,
    SHORT,
    LONG,
    BAD_BYTES,
    SKIP,
    TRUNCATE,
    PAUSE_END
  } action_e;

  typedef struct {
    int      path;
    longint  count;
    action_e action;
    int      argument;
  } action_t;

  // chain: the record follows the last word of its path's record before at once;
  // urgent: the record goes ahead of every other path's once it is due;
  // pause_end: the last word waits until the test sets end_release;
  // next_path: 1 + the path whose queue head follows at once, due or held or not;
  // hold_after: its path is held once the record is out
  typedef struct {
    fabric_record_t words;
    int             length;
    real            ready;
    bit             chain;
    bit             urgent;
    bit             pause_end;
    int             next_path;
    bit             hold_after;
  } record_t;

  // Control from the tests
  bit      loopback = 0;
  int      ready_mode = 0;
  int      ready_low_cycles = 25;
  int      ready_period = 163;
  real     delay_ns[PATHS];
  int      jitter_ns = 0;
  real     profile_count[PATHS][$];
  real     profile_delay[PATHS][$];
  bit      slow_path[PATHS];
  bit      hold[PATHS];
  action_t actions[$];
  bit      check_rx_ready = 1;

  // Generator of far-end packets
  bit          generate_on[PATHS];
  real         generate_period = 256.0 * 8.0 * 1020.0 * 11.95 / real'(NOMINAL_CM);
  real         generate_next[PATHS];
  longint      generate_count[PATHS];
  logic [15:0] generate_sequence[PATHS];
  bit          generate_start[PATHS];
  longint      generate_index[PATHS];
  int          generate_stream[PATHS];
  record_t     history[PATHS][$];

  // Queues toward fab_rx
  record_t queue[PATHS][$];
  record_t held[PATHS][$];
  int      held_release[PATHS][$];
  real     last_ready[PATHS];

  // Capture state
  fabric_record_t capture;
  int             capture_length = 0;
  bit             capture_open = 0;
  bit             stalled = 0;
  fabric_word_t   stalled_word;
  longint         cycle = 0;
  longint         captured = 0;
  longint         burst_start = -1000;

  // Sender state
  record_t current;
  bit      sending = 0;
  int      send_index = 0;
  int      send_path = 0;
  int      chain_path = -1;
  longint  ais_window_until = 0;
  int      ready_low_run = 0;
  int      ready_low_longest = 0;
  int      follow_path = -1;
  real     header_time = 0.0;
  longint  delivered = 0;
  longint  delivered_path[PATHS];
  bit      end_waiting = 0;
  bit      end_release = 0;

  initial begin
    for (int p = 0; p < PATHS; p++) begin
      delay_ns[p] = 2000.0;
      slow_path[p] = 0;
      hold[p] = 0;
      delivered_path[p] = 0;
      generate_on[p] = 0;
      generate_next[p] = 0.0;
      generate_count[p] = 0;
      generate_sequence[p] = 0;
      generate_start[p] = 1;
      generate_index[p] = 0;
      generate_stream[p] = 16 + p;
      last_ready[p] = 0.0;
    end
    tx_ready = 0;
    rx_valid = 0;
    rx_data = '0;
    rx_sop = 0;
    rx_eop = 0;
    rx_bytes = '0;
  end

  function automatic real delay_of(input int path, input longint count);
    real delay;
    if (profile_count[path].size() == 0) begin
      delay = delay_ns[path];
      if (jitter_ns > 0) delay += real'($urandom_range(jitter_ns, 0));
      return delay;
    end
    delay = profile_delay[path][profile_delay[path].size() - 1];
    for (int i = 0; i + 1 < profile_count[path].size(); i++) begin
      if (real'(count) >= profile_count[path][i] && real'(count) < profile_count[path][i + 1]) begin
        delay = profile_delay[path][i] + (profile_delay[path][i + 1] - profile_delay[path][i])
                * (real'(count) - profile_count[path][i]) / (profile_count[path][i + 1] - profile_count[path][i]);
      end
    end
    if (real'(count) < profile_count[path][0]) delay = profile_delay[path][0];
    return delay;
  endfunction

  function automatic void enqueue(input int path, input record_t record);
    if (record.ready < last_ready[path]) record.ready = last_ready[path];
    last_ready[path] = record.ready;
    queue[path].push_back(record);
  endfunction

  // Action of the tests on one packet of a path, by its count
  function automatic action_t action_for(input int path, input longint count);
    action_t item;
    item.path = path;
    item.count = count;
    item.action = NORMAL;
    item.argument = 0;
    for (int i = 0; i < actions.size(); i++) begin
      if (actions[i].path == path && actions[i].count == count) begin
        item = actions[i];
        actions.delete(i);
        break;
      end
    end
    return item;
  endfunction

  function automatic record_t malformed(input record_t record, input action_e action);
    record_t bad;
    bad = record;
    case (action)
      NO_SOP: bad.words[0][129] = 0;
      BAD_FORMAT: bad.words[0][127:120] = 8'h02;
      BAD_PATH: bad.words[0][111:104] = 8'(PATHS + 3);
      SHORT: begin
        bad.length = 16;
        bad.words[15][128] = 1;
      end
      LONG: begin
        bad.length = 18;
        bad.words[16][128] = 0;
        bad.words[17] = fabric_word(record.words[16][127:0] ^ 128'h1, 0, 1, 16);
      end
      BAD_BYTES: bad.words[7][134:130] = 5'd15;
      default: ;
    endcase
    return bad;
  endfunction

  // Far-end packets of one path, with the tests' actions on them
  function automatic void offer(input int path, input record_t record, input longint count);
    action_t item;
    record_t copy;
    item = action_for(path, count);
    record.ready = $realtime + delay_of(path, count);
    case (item.action)
      DROP: ;
      DUPLICATE: begin
        enqueue(path, record);
        enqueue(path, record);
      end
      HOLD: begin
        held[path].push_back(record);
        held_release[path].push_back(item.argument);
      end
      REPLAY_OLD: begin
        enqueue(path, record);
        for (int i = 0; i < item.argument && i < history[path].size(); i++) begin
          copy = history[path][i];
          copy.ready = record.ready;
          copy.chain = 0;
          copy.pause_end = 0;
          enqueue(path, copy);
        end
      end
      NO_SOP, BAD_FORMAT, BAD_PATH, SHORT, LONG, BAD_BYTES: begin
        enqueue(path, malformed(record, item.action));
      end
      PAUSE_END: begin
        record.pause_end = 1;
        enqueue(path, record);
      end
      // Header and two words, then the whole packet behind it, so that its
      // header waits in the port while the cut one's ODU-AIS fill runs
      TRUNCATE: begin
        copy = record;
        copy.length = 3;
        copy.words[2][128] = 1;
        enqueue(path, copy);
        record.chain = 1;
        enqueue(path, record);
      end
      default: enqueue(path, record);
    endcase
    for (int i = held[path].size() - 1; i >= 0; i--) begin
      if (held_release[path][i] <= 0) begin
        copy = held[path][i];
        copy.ready = record.ready;
        copy.chain = 0;
        copy.pause_end = 0;
        enqueue(path, copy);
        held[path].delete(i);
        held_release[path].delete(i);
      end else begin
        held_release[path][i]--;
      end
    end
    history[path].push_back(record);
    if (history[path].size() > 16) void'(history[path].pop_front());
  endfunction

  function automatic void make_packet(input int path);
    record_t record;
    action_t item;
    bit start;
    start = generate_start[path];
    for (int i = actions.size() - 1; i >= 0; i--) begin
      if (actions[i].path == path && actions[i].count == generate_count[path] && actions[i].action == START) begin
        start = 1;
        actions.delete(i);
      end else if (actions[i].path == path && actions[i].count == generate_count[path] && actions[i].action == SKIP) begin
        generate_sequence[path] += 16'(actions[i].argument);
        generate_index[path] += 256 * actions[i].argument;
        actions.delete(i);
      end
    end
    record.words = '0;
    record.length = PACKET_WORDS;
    record.words[0] = fabric_word(header_build(start, path, int'(generate_sequence[path]), NOMINAL_CM, 0), 1, 0, 16);
    for (int w = 1; w <= 16; w++) begin
      record.words[w] = fabric_word(client_word(generate_stream[path], generate_index[path] + 16 * (w - 1)), 0,
                                    w == 16, 16);
    end
    generate_start[path] = 0;
    generate_index[path] += 256;
    generate_sequence[path]++;
    offer(path, record, generate_count[path]);
    generate_count[path]++;
  endfunction

  // fab_tx side

  always @(posedge clk) begin
    fabric_word_t word;
    cycle++;
    word = fabric_word(tx_data, tx_sop, tx_eop, int'(tx_bytes));
    if (stalled) begin
      if (tx_valid !== 1'b1 || word !== stalled_word) begin
        fail($sformatf("fab_tx_valid or the word changed while fab_tx_ready was low: %b %035x", tx_valid, word));
      end
    end
    if (core_in_reset && tx_valid !== 1'b0) fail("fab_tx_valid high while the core is in reset");
    stalled = (tx_valid === 1'b1) && (tx_ready !== 1'b1);
    stalled_word = word;
    if (tx_valid === 1'b1 && tx_ready === 1'b1) take_word(word);

    // Ready modes: 1 low for ready_low_cycles in every ready_period, 2 low,
    // 3 low for ready_low_cycles from the first word of a burst, at most once a ready_period
    if (tx_valid === 1'b1 && tx_sop === 1'b1 && cycle - burst_start >= ready_period) burst_start = cycle;
    case (ready_mode)
      1: tx_ready <= #1 ((cycle % ready_period) >= ready_low_cycles);
      2: tx_ready <= #1 0;
      3: tx_ready <= #1 (cycle - burst_start >= ready_low_cycles);
      default: tx_ready <= #1 1;
    endcase
  end

  function automatic void take_word(input fabric_word_t word);
    header_t header;
    logic [MAX_RECORD_WORDS-1:0][127:0] packet;
    record_t record;
    if (word[134:130] != 5'd16) fail($sformatf("fab_tx_bytes %0d", word[134:130]));
    if (word[129]) begin
      if (capture_open) fail($sformatf("fab_tx sop after %0d words of a packet", capture_length));
      capture_open = 1;
      capture_length = 0;
    end else if (!capture_open) begin
      fail("fab_tx word outside a packet");
      return;
    end
    capture[capture_length] = word;
    capture_length++;
    if (word[128] && capture_length != PACKET_WORDS) begin
      fail($sformatf("fab_tx eop on word %0d of a packet", capture_length));
      capture_open = 0;
      return;
    end
    if (capture_length == PACKET_WORDS) begin
      if (!word[128]) fail("fab_tx packet without eop on word 17");
      if (fault("fab_tx_protocol")) fail("fab_tx packet check forced to fail");
      capture_open = 0;
      captured++;
      for (int w = 0; w < MAX_RECORD_WORDS; w++) packet[w] = capture[w][127:0];
      rx_check_packet(packet);
      if (loopback) begin
        header = header_parse(capture[0][127:0]);
        record.words = capture;
        record.length = PACKET_WORDS;
        if (int'(header.path) < PATHS) offer(int'(header.path), record, longint'(header.sequence_number));
      end
    end
  endfunction

  // fab_rx side

  function automatic int pick();
    int chosen;
    real earliest;
    if (follow_path >= 0 && queue[follow_path].size() > 0) return follow_path;
    if (chain_path >= 0 && queue[chain_path].size() > 0 && queue[chain_path][0].chain) return chain_path;
    for (int p = 0; p < PATHS; p++) begin
      if (queue[p].size() > 0 && queue[p][0].urgent && queue[p][0].ready <= $realtime && !hold[p]) return p;
    end
    chosen = -1;
    earliest = 1.0e18;
    for (int p = 0; p < PATHS; p++) begin
      if (queue[p].size() > 0 && queue[p][0].ready <= $realtime && queue[p][0].ready < earliest && !hold[p]) begin
        chosen = p;
        earliest = queue[p][0].ready;
      end
    end
    return chosen;
  endfunction

  function automatic void header_taken(input fabric_record_t words);
    header_t header;
    jb_decision_t decision;
    header = header_parse(words[0][127:0]);
    if (header.format != 8'h01 || int'(header.path) >= PATHS) return;
    far_header_seen(int'(header.path));
    decision = jb_decide(far_model[header.path], header.start, header.sequence_number, 1000);
    if (decision.action == JB_FILL) ais_window_until = cycle + 64 + PACKET_WORDS + 8;

    // Reading stops at a resynchronization's decision, so ODU-AIS may follow from here
    if (words[0][129] && far_header_resync(int'(header.path), header)) begin
      tx_allow_realign(int'(header.path), far_total(int'(header.path)), 0);
    end
  endfunction

  always @(posedge clk) begin
    bit gap;

    // Far-end packets due now
    for (int p = 0; p < PATHS; p++) begin
      while (generate_on[p] && $realtime >= generate_next[p]) begin
        make_packet(p);
        generate_next[p] += generate_period;
      end
    end

    // fab_rx_ready stays high but for ODU-AIS fill and reset. The reset may
    // fall just before this edge, ahead of core_in_reset.
    if (!core_in_reset && last_core_reset < core_release_time && $realtime > core_release_time + 400.0
        && check_rx_ready) begin
      if (rx_ready !== 1'b1 || (cycle % 1000 == 0 && fault("fab_rx_ready"))) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
        if (cycle > ais_window_until && ready_low_run == 1) begin
          fail("fab_rx_ready low with no ODU-AIS fill in progress");
        end
        if (ready_low_run == 65) fail("fab_rx_ready low for more than 64 cycles");
      end else begin
        ready_low_run = 0;
      end
    end else begin
      ready_low_run = 0;
    end

    // Word accepted
    if (rx_valid === 1'b1 && rx_ready === 1'b1 && sending) begin
      if (send_index == 0) begin
        header_time = $realtime;
        header_taken(current.words);
      end
      send_index++;
      if (send_index == current.length) begin
        sending = 0;
        if (current.pause_end) end_release = 0;
        if (current.hold_after) hold[send_path] = 1;
        chain_path = send_path;
        follow_path = current.next_path - 1;
        delivered++;
        delivered_path[send_path]++;
        far_end_delivered(current.words, current.length);
      end
    end
    if (core_in_reset && sending && send_index > 0) begin
      sending = 0;
    end

    if (!sending) begin
      send_path = pick();
      chain_path = -1;
      follow_path = -1;
      if (send_path >= 0) begin
        current = queue[send_path].pop_front();
        sending = 1;
        send_index = 0;
      end
    end

    end_waiting = sending && current.pause_end && send_index == current.length - 1 && !end_release;
    gap = sending && ((slow_path[send_path] && (cycle % 4 != 0)) || end_waiting);
    if (sending && !gap) begin
      rx_valid <= #1 1;
      rx_data <= #1 current.words[send_index][127:0];
      rx_sop <= #1 current.words[send_index][129];
      rx_eop <= #1 current.words[send_index][128];
      rx_bytes <= #1 current.words[send_index][134:130];
    end else begin
      rx_valid <= #1 0;
      rx_sop <= #1 0;
      rx_eop <= #1 0;
    end
  end

  // Test helpers

  function automatic void add_action(input int path, input longint count, input action_e action, input int argument);
    action_t item;
    item.path = path;
    item.count = count;
    item.action = action;
    item.argument = argument;
    actions.push_back(item);
  endfunction

  function automatic void start_generator(input int path, input logic [15:0] sequence_number, input real first_time);
    generate_on[path] = 1;
    generate_sequence[path] = sequence_number;
    generate_start[path] = 1;
    generate_next[path] = first_time;
    generate_count[path] = 0;
  endfunction

  function automatic void send_record(input fabric_record_t words, input int length, input int path);
    record_t record;
    record.words = words;
    record.length = length;
    record.ready = $realtime;
    enqueue(path, record);
  endfunction

  function automatic void send_at(input fabric_record_t words, input int length, input int path, input real ready,
                                  input bit chain);
    record_t record;
    record.words = words;
    record.length = length;
    record.ready = ready;
    record.chain = chain;
    enqueue(path, record);
  endfunction

  // A queued record of a path is cut after its first kept words, with no
  // eop, so that the sop of the record that follows it ends it: its own whole
  // copy when next_path is the path, else the head of next_path's queue
  function automatic void cut_at(input int path, input int index, input int kept, input int next_path);
    record_t whole;
    whole = queue[path][index];
    whole.chain = 0;
    whole.next_path = 0;
    queue[path][index].length = kept;
    queue[path][index].next_path = next_path + 1;
    if (next_path == path) queue[path].insert(index + 1, whole);
  endfunction

  // A queued record made malformed, with its whole copy behind it at once,
  // or held until the test lets it go
  function automatic void spoil_at(input int path, input int index, input action_e action, input bit copy_follows);
    record_t whole;
    whole = queue[path][index];
    whole.chain = 0;
    whole.next_path = 0;
    queue[path][index] = malformed(queue[path][index], action);
    if (copy_follows) queue[path][index].next_path = path + 1;
    else queue[path][index].hold_after = 1;
    queue[path].insert(index + 1, whole);
  endfunction

  function automatic void flush();
    for (int p = 0; p < PATHS; p++) begin
      queue[p].delete();
      held[p].delete();
      held_release[p].delete();
    end
  endfunction

endmodule
