// Reference model of the block's line, packet and buffer rules
`timescale 1ns / 1ps
package odusar_model_pkg;

  localparam int PSERVER       = 15232;
  localparam int FRAME_BYTES   = 1904;
  localparam int ROW_BYTES     = 476;
  localparam int CENTRE_WORDS  = 56;
  localparam int START_WORDS   = 64;
  localparam int REGION_WORDS  = 128;
  localparam int CENTRE_PACKETS = 32;
  localparam int LATE_LIMIT    = 4;
  localparam int MAX_GAP       = 3;
  localparam int CM_SWING      = 64;

  // CRCs over the bits in transmission order, zero start, no inversion

  function automatic logic [7:0] crc8(input logic [15:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h0D;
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
      if (feedback) crc = crc ^ 5'h03;
    end
    return crc;
  endfunction

  // Justification control bytes, JC1 in bits 47:40 down to JC6 in bits 7:0

  function automatic logic [47:0] jc_encode(input int cm, input int cn);
    logic [13:0] cm_bits;
    logic [9:0] cn_bits;
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc4;
    logic [7:0] jc5;
    cm_bits = cm[13:0];
    cn_bits = cn[9:0];
    jc1 = cm_bits[13:6];
    jc2 = {cm_bits[5:0], 2'b00};
    jc4 = cn_bits[9:2];
    jc5 = {cn_bits[1:0], 6'b000000};
    return {jc1, jc2, crc8({jc1, jc2}), jc4, jc5, crc5(cn_bits), 3'b000};
  endfunction

  typedef struct packed {
    logic [13:0] cm;
    logic [9:0]  cn;
    logic        cm_crc_good;
    logic        cm_taken;
    logic        cn_taken;
    logic        spare_zero;
  } jc_fields_t;

  function automatic jc_fields_t jc_decode(input logic [47:0] jc);
    jc_fields_t fields;
    fields.cm = {jc[47:40], jc[39:34]};
    fields.cn = {jc[23:16], jc[15:14]};
    fields.cm_crc_good = (crc8(jc[47:32]) == jc[31:24]);
    fields.cm_taken = fields.cm_crc_good && (int'(fields.cm) <= PSERVER);
    fields.cn_taken = (crc5(fields.cn) == jc[7:3]);
    fields.spare_zero = (jc[33:32] == 2'b00) && (jc[13:8] == 6'd0) && (jc[2:0] == 3'd0);
    return fields;
  endfunction

  // GMP: byte j (1 to PSERVER) of a slot's multiframe carries data when
  // (j * Cm) mod PSERVER < Cm, so bytes 1 to j hold floor(j * Cm / PSERVER)

  function automatic bit gmp_is_data(input int j, input int cm);
    longint product;
    product = longint'(j) * longint'(cm);
    return (product % PSERVER) < cm;
  endfunction

  function automatic int gmp_data_count(input int j, input int cm);
    longint product;
    product = longint'(j) * longint'(cm);
    return int'(product / PSERVER);
  endfunction

  // Slot byte number of byte b of payload word w (1 to 238) in a row of a frame

  function automatic int gmp_byte_number(input int frame, input int row, input int word, input int byte_index);
    return frame * FRAME_BYTES + row * ROW_BYTES + (word - 1) * 2 + (byte_index >= 8 ? 2 : 1);
  endfunction

  // Rate in 1/1024 byte to Cm and Cn, carrying the residual phase

  typedef struct {
    int cm;
    int cn;
    int phase;
  } rate_step_t;

  function automatic int floor_div(input int a, input int b);
    int q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic int floor_mod(input int a, input int b);
    return a - b * floor_div(a, b);
  endfunction

  function automatic rate_step_t rate_step(input int phase, input int rate, input int cm_max);
    rate_step_t step;
    int sum;
    sum = phase + floor_mod(rate, 1024);
    step.cm = floor_div(rate, 1024) + sum / 1024;
    if (step.cm > cm_max) step.cm = cm_max;
    step.phase = sum % 1024;
    step.cn = step.phase;
    return step;
  endfunction

  // Justification filter, one step a multiframe for a path in the run state

  typedef struct {
    int acc;
    int phase;
  } filter_state_t;

  typedef struct {
    filter_state_t next;
    int cm;
    int cn;
    int rate;
  } filter_result_t;

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic filter_result_t filter_step(input filter_state_t state, input int fill, input int nominal);
    filter_result_t result;
    rate_step_t step;
    int error;
    error = fill - CENTRE_WORDS;
    result.next.acc = clamp(state.acc + error, -32768, 32767);
    result.rate = 1024 * nominal + 256 * error + result.next.acc;
    result.rate = clamp(result.rate, 1024 * (nominal - CM_SWING), 1024 * (nominal + CM_SWING));
    step = rate_step(state.phase, result.rate, nominal + CM_SWING);
    result.cm = step.cm;
    result.cn = step.cn;
    result.next.phase = step.phase;
    return result;
  endfunction

  // Packet header

  typedef struct packed {
    logic [7:0]  format;
    logic        reserved_zero;
    logic        start;
    logic [7:0]  path;
    logic [15:0] sequence_number;
    logic [13:0] cm;
    logic [9:0]  cn;
  } header_t;

  function automatic logic [127:0] header_build(input logic start, input int path, input int sequence_number, input int cm, input int cn);
    logic [127:0] word;
    word = '0;
    word[127:120] = 8'h01;
    word[112] = start;
    word[111:104] = path[7:0];
    word[103:88] = sequence_number[15:0];
    word[87:74] = cm[13:0];
    word[73:64] = cn[9:0];
    return word;
  endfunction

  function automatic header_t header_parse(input logic [127:0] word);
    header_t header;
    header.format = word[127:120];
    header.reserved_zero = (word[119:113] == '0) && (word[63:0] == '0);
    header.start = word[112];
    header.path = word[111:104];
    header.sequence_number = word[103:88];
    header.cm = word[87:74];
    header.cn = word[73:64];
    return header;
  endfunction

  // Jitter buffer: the sequence decision for a well-formed packet of a
  // provisioned path, and the state that follows it

  typedef enum logic [1:0] {
    JB_SYNC    = 2'd0,
    JB_PREFILL = 2'd1,
    JB_CENTRE  = 2'd2,
    JB_RUN     = 2'd3
  } jb_state_e;

  typedef enum logic [2:0] {
    JB_FIRST,
    JB_WRITE,
    JB_FILL,
    JB_LATE,
    JB_RESYNC
  } jb_action_e;

  typedef struct {
    jb_state_e   state;
    logic [15:0] expected;
    int          late_run;
    int          fill_words;
    int          centre_packets;
  } jb_model_t;

  typedef struct {
    jb_action_e action;
    int         lost;
  } jb_decision_t;

  function automatic jb_model_t jb_reset();
    jb_model_t model;
    model.state = JB_SYNC;
    model.expected = '0;
    model.late_run = 0;
    model.fill_words = 0;
    model.centre_packets = 0;
    return model;
  endfunction

  // room: free words in the region, as far as the caller knows it
  function automatic jb_decision_t jb_decide(input jb_model_t model, input logic start, input logic [15:0] sequence_number, input int room);
    jb_decision_t decision;
    logic signed [15:0] distance;
    decision.lost = 0;
    distance = signed'(sequence_number - model.expected);
    if (model.state == JB_SYNC) begin
      decision.action = JB_FIRST;
    end else if (start) begin
      decision.action = JB_RESYNC;
    end else if (distance == 0) begin
      decision.action = (room >= 16) ? JB_WRITE : JB_RESYNC;
    end else if (distance < 0) begin
      decision.action = (model.late_run + 1 >= LATE_LIMIT) ? JB_RESYNC : JB_LATE;
    end else if (distance <= MAX_GAP && model.state != JB_PREFILL) begin
      decision.lost = int'(distance);
      decision.action = (room >= 16 * (decision.lost + 1)) ? JB_FILL : JB_RESYNC;
      if (decision.action == JB_RESYNC) decision.lost = 0;
    end else begin
      decision.action = JB_RESYNC;
    end
    return decision;
  endfunction

  function automatic jb_model_t jb_next(input jb_model_t model, input jb_decision_t decision, input logic [15:0] sequence_number);
    jb_model_t next;
    int words;
    next = model;
    if (decision.action == JB_LATE) begin
      next.late_run = model.late_run + 1;
      return next;
    end
    next.late_run = 0;
    next.expected = sequence_number + 16'd1;
    words = 16 * (decision.lost + 1);
    if (decision.action == JB_FIRST || decision.action == JB_RESYNC) begin
      next.state = JB_PREFILL;
      next.fill_words = 0;
      next.centre_packets = 0;
    end
    case (next.state)
      JB_PREFILL: begin
        next.fill_words = next.fill_words + words;
        if (next.fill_words >= START_WORDS) next.state = JB_CENTRE;
      end
      JB_CENTRE: begin
        next.centre_packets = next.centre_packets + 1;
        if (next.centre_packets >= CENTRE_PACKETS) next.state = JB_RUN;
      end
      default: ;
    endcase
    return next;
  endfunction

  // A packet found malformed after its header: the ODU-AIS fill of its gap
  // stands, and so does a resynchronization, which leaves the path in sync
  function automatic jb_model_t jb_discard(input jb_model_t model, input jb_decision_t decision);
    jb_model_t next;
    next = model;
    if (decision.action == JB_FILL) next.expected = model.expected + 16'(decision.lost);
    if (decision.action == JB_RESYNC) next = jb_reset();
    return next;
  endfunction

  // Read point move at the end of the centre state
  function automatic int centre_move(input int fill_min, input int fill_max);
    return floor_div(fill_min + fill_max, 2) - CENTRE_WORDS;
  endfunction

endpackage
