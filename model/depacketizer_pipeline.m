-- Depacketizer pipeline of one path, cycle by cycle

-- A packet has 4 payload words for the 16 of the block, and the buffer is cut
-- down in proportion: region 32, start level 16, centre 14, centre state
-- limits 48 and -16, and 4 packets in the centre state, so that prefill and
-- centre still write a whole region.
-- The sequence decision sees only the class of d that the header gives, since
-- the message model covers the numbers themselves. The late count is left
-- out too: the fourth late packet resynchronizes exactly as a start packet
-- does, and the fabric may send one of those at any time.
--
-- Stages: the port register (in_word) holds each accepted word, and the
-- sequence decision is made while it holds a header. A write goes through
-- WRITE_STAGES registers to the macro, which has it at the end of the last.
-- fab_rx_ready is a register, low while ODU-AIS words are being issued. In
-- the centre state the mapper moves the read point without reading, and the
-- fill is signed.

const
  PAYLOAD_WORDS: 4;
  REGION: 32;
  START_LEVEL: 16;
  CENTRE_LEVEL: 14;
  CENTRE_PACKETS: 4;
  CENTRE_CEILING: 48;
  CENTRE_FLOOR: 16;
  MAX_GAP: 3;
  WRITE_STAGES: 2;

  -- the fill that the sequence decision and the mapper use: true for words
  -- issued to the write stages, false for words the macro has
  DECISION_COUNTS_ISSUED: true;
  MAPPER_COUNTS_ISSUED: false;

  -- the last packet of the centre state starts a new prefill at its last
  -- word, instead of the move, when its header fill after the move would
  -- fail the run state's fit test
  MOVE_CHECK: true;

  READY_LOW_LIMIT: PAYLOAD_WORDS * MAX_GAP;

-- Every range stays within -128..127. With a wider one the verifier's scalar
-- type grows while its raw type does not, and a ruleset parameter with a
-- negative lower bound then stops after its first value.
type
  fill_t: -CENTRE_FLOOR-WRITE_STAGES..CENTRE_CEILING;
  count_t: -3*REGION..3*REGION;
  move_t: -2*REGION..2*REGION;
  state_t: enum {SYNC, PREFILL, CENTRE, RUN};
  word_t: enum {HEADER, PAYLOAD};
  class_t: -1..MAX_GAP+1;

  write_t: record
    valid: boolean;
    ahead: boolean;
  end;

var
  -- fabric side of the port
  offer: boolean;
  offer_kind: word_t;
  offer_class: class_t;
  offer_start: boolean;
  payload_to_send: 0..PAYLOAD_WORDS;

  -- port register and fab_rx_ready
  ready: boolean;
  in_word: boolean;
  in_kind: word_t;
  in_class: class_t;
  in_start: boolean;
  ready_low: 0..READY_LOW_LIMIT;

  -- depacketizer path state
  state: state_t;
  fill_min: fill_t;
  fill_max: fill_t;
  centre_count: 0..CENTRE_PACKETS;
  move: move_t;
  move_fits: boolean;
  writing: boolean;
  ais_left: 0..PAYLOAD_WORDS * MAX_GAP;
  payload_left: 0..PAYLOAD_WORDS;
  packet_words: 0..PAYLOAD_WORDS * (MAX_GAP + 1);
  packet_expect: 0..PAYLOAD_WORDS * (MAX_GAP + 1);

  -- write stages, oldest last; ahead is false for a word of a cleared stream
  stage: array [1..WRITE_STAGES] of write_t;

  -- words the macro has, counted from the read point
  written: count_t;

  -- mapper
  underflow_seen: boolean;

function in_flight(): 0..WRITE_STAGES;
var
  n: 0..WRITE_STAGES;
begin
  n := 0;
  for k := 1 to WRITE_STAGES do
    if stage[k].valid & stage[k].ahead then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function issued(): count_t;
begin
  return written + in_flight();
end;

function decision_fill(): count_t;
begin
  if DECISION_COUNTS_ISSUED then
    return issued();
  endif;
  return written;
end;

function mapper_fill(): count_t;
begin
  if MAPPER_COUNTS_ISSUED then
    return issued();
  endif;
  return written;
end;

-- Buffer

procedure issue_write();
begin
  assert !stage[1].valid "two writes issued in one cycle";
  stage[1].valid := true;
  stage[1].ahead := true;
  packet_words := packet_words + 1;
end;

procedure clear_buffer();
begin
  for k := 1 to WRITE_STAGES do
    if stage[k].valid then
      stage[k].ahead := false;
    endif;
  endfor;
  written := 0;
end;

procedure leave_centre();
begin
  undefine fill_min;
  undefine fill_max;
  undefine centre_count;
  undefine move;
  undefine move_fits;
end;

procedure start_packet(expect: 0..PAYLOAD_WORDS * (MAX_GAP + 1));
begin
  writing := true;
  packet_words := 0;
  packet_expect := expect;
end;

procedure drop_packet();
begin
  writing := false;
  undefine packet_words;
  undefine packet_expect;
end;

procedure take_first();
begin
  if state = CENTRE then
    leave_centre();
  endif;
  clear_buffer();
  ais_left := 0;
  state := PREFILL;
  start_packet(PAYLOAD_WORDS);
end;

procedure go_sync();
begin
  if state = CENTRE then
    leave_centre();
  endif;
  clear_buffer();
  ais_left := 0;
  state := SYNC;
  drop_packet();
end;

-- floor((low + high) / 2) - CENTRE_LEVEL, rounded down as the block's
-- arithmetic shift does
function centre_move(low: fill_t; high: fill_t): move_t;
var
  sum: -2*(CENTRE_FLOOR+WRITE_STAGES)..2*CENTRE_CEILING;
begin
  sum := low + high;
  if sum >= 0 then
    return sum / 2 - CENTRE_LEVEL;
  endif;
  return -((1 - sum) / 2) - CENTRE_LEVEL;
end;

-- Sequence decision, in the cycle the port register holds a header. The
-- last packet of the centre state takes its move with it, to be made at its
-- last word, and whether its header fill after the move would fit.
procedure decide(class: class_t; start: boolean; fill: count_t; var cleared: boolean);
var
  needed: 0..PAYLOAD_WORDS * (MAX_GAP + 1);
  limit: 0..CENTRE_CEILING;
begin
  switch state
  case SYNC:
    take_first();
    cleared := true;
  case PREFILL, CENTRE, RUN:
    if class > 0 & class <= MAX_GAP then
      needed := PAYLOAD_WORDS * (class + 1);
    else
      needed := PAYLOAD_WORDS;
    endif;
    if state = CENTRE then
      limit := CENTRE_CEILING;
    else
      limit := REGION;
    endif;

    if start | class > MAX_GAP | (class > 0 & state = PREFILL) then
      take_first();
      cleared := true;
    elsif class < 0 then
      drop_packet();
    elsif fill + needed > limit then
      take_first();
      cleared := true;
    else
      start_packet(needed);
      ais_left := needed - PAYLOAD_WORDS;
      switch state
      case PREFILL:
        if fill + needed >= START_LEVEL then
          state := CENTRE;
          centre_count := 0;
        endif;
      case CENTRE:
        if isundefined(fill_min) then
          fill_min := fill;
          fill_max := fill;
        else
          if fill < fill_min then fill_min := fill; endif;
          if fill > fill_max then fill_max := fill; endif;
        endif;
        centre_count := centre_count + 1;
        if centre_count = CENTRE_PACKETS then
          move := centre_move(fill_min, fill_max);
          move_fits := !MOVE_CHECK | fill - move + needed <= REGION;
          undefine fill_min;
          undefine fill_max;
        endif;
      case RUN:
      else
        error "decision in an unexpected state";
      endswitch;
    endif;
  else
    error "header in an unexpected state";
  endswitch;
end;

-- One core cycle: the fabric offers a word or not, the mapper reads or not

ruleset send: boolean; class: class_t; start: boolean; read: boolean do
  rule "cycle"
    (send | (class = 0 & !start)) &
    (offer -> send) &
    (send & offer -> class = 0 & !start) &
    (send & !offer & payload_to_send > 0 -> class = 0 & !start) &
    (read -> (state = CENTRE | state = RUN) & !underflow_seen)
  ==>
  var
    accepted: boolean;
    consumed: boolean;
    read_now: boolean;
    complete: boolean;
    underflow_found: boolean;
    cleared: boolean;
    restart: boolean;
    moved: boolean;
    shift: move_t;
    fill_before: count_t;
    next_written: count_t;
  begin
    -- fabric offer, held until taken
    if send & !offer then
      offer := true;
      if payload_to_send = 0 then
        offer_kind := HEADER;
        offer_class := class;
        offer_start := start;
      else
        offer_kind := PAYLOAD;
      endif;
    endif;
    accepted := offer & ready;

    -- mapper read, from the words the macro has at the start of the cycle;
    -- in the centre state only the read point moves, down to the floor
    read_now := false;
    underflow_found := false;
    if read & state = CENTRE then
      if issued() <= -CENTRE_FLOOR then
        underflow_found := true;
      else
        read_now := true;
      endif;
    elsif read then
      if mapper_fill() <= 0 then
        underflow_found := true;
      else
        assert written > 0 "read of a word the macro does not have yet";
        assert written <= REGION "read of a word that was written over";
        read_now := true;
      endif;
    endif;

    -- the macro takes the write of the last stage at the end of the cycle;
    -- in the centre state nothing is read, so a write may pass words that
    -- the read point has not reached
    complete := stage[WRITE_STAGES].valid & stage[WRITE_STAGES].ahead;
    if complete & state != CENTRE then
      assert written < REGION "write over an unread word";
    endif;
    fill_before := decision_fill();
    for k := WRITE_STAGES to 2 by -1 do
      stage[k] := stage[k-1];
    endfor;
    stage[1].valid := false;
    undefine stage[1].ahead;

    -- an underflow found in the last cycle takes effect first. A packet
    -- being written goes on to its end, which starts a new prefill.
    cleared := false;
    restart := false;
    moved := false;
    shift := 0;
    if underflow_seen then
      if writing then
        if state = CENTRE then
          leave_centre();
        endif;
        state := SYNC;
      else
        go_sync();
        cleared := true;
      endif;
      underflow_seen := false;
    endif;
    if underflow_found then
      underflow_seen := true;
    endif;

    -- port register: ODU-AIS words first, then the word it holds
    consumed := false;
    if ais_left > 0 then
      issue_write();
      ais_left := ais_left - 1;
    elsif in_word then
      consumed := true;
      if in_kind = HEADER then
        assert payload_left = 0 "header inside a packet";
        payload_left := PAYLOAD_WORDS;
        decide(in_class, in_start, fill_before, cleared);
      else
        assert payload_left > 0 "payload word outside a packet";
        payload_left := payload_left - 1;
        if writing then
          issue_write();
          if payload_left = 0 then
            assert packet_words = packet_expect "packet written with the wrong number of words";
            drop_packet();
            if state = SYNC then
              restart := true;
              state := PREFILL;
            elsif state = CENTRE & !isundefined(move) then
              if move_fits then
                shift := move;
                moved := true;
                state := RUN;
              else
                restart := true;
                state := PREFILL;
              endif;
              leave_centre();
            endif;
          endif;
        endif;
      endif;
    endif;

    -- words the macro has, counted from the read point; the move is not
    -- cut, and a new prefill starts at the first payload word of the packet
    if cleared then
      written := 0;
    else
      next_written := written;
      if complete then
        next_written := next_written + 1;
      endif;
      if read_now then
        next_written := next_written - 1;
      endif;
      if restart then
        shift := next_written + in_flight() - PAYLOAD_WORDS;
      endif;
      written := next_written - shift;

      -- Prefill and centre decide at least a region, so a read point within
      -- a region of the words decided is within the current stream too.
      if moved then
        assert issued() <= REGION "read point moved back over more than a region";
      endif;
    endif;

    -- port register takes the offered word
    if accepted then
      assert !(in_word & !consumed) "word taken while the port register is full";
      in_word := true;
      in_kind := offer_kind;
      if offer_kind = HEADER then
        in_class := offer_class;
        in_start := offer_start;
        payload_to_send := PAYLOAD_WORDS;
      else
        undefine in_class;
        undefine in_start;
        payload_to_send := payload_to_send - 1;
      endif;
      offer := false;
      undefine offer_kind;
      undefine offer_class;
      undefine offer_start;
    elsif consumed | !in_word then
      in_word := false;
      undefine in_kind;
      undefine in_class;
      undefine in_start;
    endif;

    -- fab_rx_ready for the next cycle
    ready := ais_left = 0 | !in_word;
    if ready then
      ready_low := 0;
    else
      assert ready_low < READY_LOW_LIMIT "fab_rx_ready low too long";
      ready_low := ready_low + 1;
    endif;
  end;
end;

startstate "path provisioned"
begin
  offer := false;
  undefine offer_kind;
  undefine offer_class;
  undefine offer_start;
  payload_to_send := 0;
  ready := true;
  in_word := false;
  undefine in_kind;
  undefine in_class;
  undefine in_start;
  ready_low := 0;
  state := SYNC;
  undefine fill_min;
  undefine fill_max;
  undefine centre_count;
  writing := false;
  ais_left := 0;
  payload_left := 0;
  undefine packet_words;
  undefine packet_expect;
  for k := 1 to WRITE_STAGES do
    undefine stage[k];
    stage[k].valid := false;
  endfor;
  written := 0;
  undefine move;
  undefine move_fits;
  underflow_seen := false;
end;
