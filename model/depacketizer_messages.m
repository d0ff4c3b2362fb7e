-- Depacketizer sequence and reassembly rules, one path, packet by packet

-- Sequence numbers keep 4 of the header's 16 bits, so the signed difference
-- runs from -8 to 7 and stands for -32768 to 32767. Packet numbers are held
-- as the number of packets sent since, modulo 32, one bit more than the
-- header gives, so that a packet that aliases after a wrap is still told
-- apart. The buffer is counted in units of 8 words: a packet is 2 units, the
-- region 16, the start level 8 and the centre 7, and the centre state's
-- limits are 24 and -8. Time moves in ticks of half a packet time, and the
-- mapper reads one unit a tick.

const
  SEQ_SPACE: 16;
  SEQ_HALF: 8;
  AGO_SPACE: 32;
  PACKET_UNITS: 2;
  REGION: 16;
  START_LEVEL: 8;
  CENTRE_LEVEL: 7;
  CENTRE_PACKETS: 8;
  CENTRE_CEILING: 24;
  CENTRE_FLOOR: 8;
  MAX_GAP: 3;
  LATE_LIMIT: 4;

  -- rule switches
  LATE_RULE: true;
  PREFILL_GAP_RULE: true;

  -- the last packet of the centre state resynchronizes when its header fill
  -- after the move would fail the run state's fit test
  MOVE_CHECK: true;

  -- fabric and far end; without FAULTS the fabric keeps order and only its
  -- delay varies
  FAULTS: true;
  FAULT_BUDGET: 3;
  DELAY_MAX: 3;
  FABRIC_SLOTS: 2;

  -- delay variation in ticks (14 are 112 words) that an in-order fabric must
  -- pass without an underflow, overflow or ODU-AIS in the centre and run
  -- states, while a wider one is checked for ownership and data only
  TOLERANCE: 14;
  IN_ORDER_CLAIMS: !FAULTS & DELAY_MAX <= TOLERANCE;

  -- long enough for a path in the centre state to fall from its ceiling to
  -- its floor once the last packets have arrived
  RESTART_GAP: DELAY_MAX + CENTRE_CEILING + CENTRE_FLOOR + 2;

  -- packets taken outside the run state once the fabric has settled: 3 late,
  -- 4 of prefill and those of the centre state
  SETTLE_LIMIT: LATE_LIMIT - 1 + START_LEVEL / PACKET_UNITS + CENTRE_PACKETS;

type
  ago_t: 0..AGO_SPACE-1;
  age_t: 0..DELAY_MAX;
  fill_t: -2*REGION..3*REGION;
  header_fill_t: -CENTRE_FLOOR..CENTRE_CEILING;
  move_t: -2*REGION..2*REGION;
  half_t: 0..PACKET_UNITS-1;
  state_t: enum {SYNC, PREFILL, CENTRE, RUN};
  content_t: enum {AIS, DATA};

  packet_t: record
    ago: ago_t;
    start: boolean;
    generation: boolean;
    age: age_t;
    delivered: boolean;
  end;

  unit_t: record
    content: content_t;
    ago: ago_t;
    half: half_t;
    generation: boolean;
    delivered: boolean;
  end;

var
  -- far end
  sending: boolean;
  quiet: 0..RESTART_GAP;
  generation: boolean;
  first: boolean;
  phase: 0..1;

  -- fabric, oldest first
  fabric: array [0..FABRIC_SLOTS-1] of packet_t;
  in_flight: 0..FABRIC_SLOTS;
  faults_left: 0..FAULT_BUDGET;
  outage: boolean;

  -- depacketizer
  state: state_t;
  expected: ago_t;
  late: 0..LATE_LIMIT;
  fill: fill_t;
  history: array [0..REGION-1] of unit_t;
  fill_min: header_fill_t;
  fill_max: header_fill_t;
  centre_count: 0..CENTRE_PACKETS;

  -- mapper
  run_started: boolean;
  read_ago: ago_t;
  read_half: half_t;
  run_generation: boolean;

  -- observers
  settle: 0..SETTLE_LIMIT;
  last_age: age_t;
  centre_age_min: age_t;
  centre_age_max: age_t;
  run_age_min: age_t;
  run_age_max: age_t;
  beyond: boolean;

-- Sequence number of a minus that of b, as the header's width gives it
function seq_difference(a: ago_t; b: ago_t): -SEQ_HALF..SEQ_HALF-1;
var
  d: 0..SEQ_SPACE-1;
begin
  d := (b - a + AGO_SPACE) % SEQ_SPACE;
  if d >= SEQ_HALF then
    return d - SEQ_SPACE;
  endif;
  return d;
end;

-- True when a was sent after b
function sent_after(a: ago_t; b: ago_t): boolean;
var
  d: 0..AGO_SPACE-1;
begin
  d := (b - a + AGO_SPACE) % AGO_SPACE;
  return d > 0 & d < AGO_SPACE / 2;
end;

function later(a: ago_t; k: 0..AGO_SPACE-1): ago_t;
begin
  return (a - k + AGO_SPACE) % AGO_SPACE;
end;

function older(a: ago_t; k: 0..AGO_SPACE-1): ago_t;
begin
  return (a + k) % AGO_SPACE;
end;

-- Every held packet number moves one further back when the far end sends,
-- and by an unknown amount when it starts again from 0.
procedure shift_numbers(k: 0..AGO_SPACE-1);
begin
  for i := 0 to FABRIC_SLOTS-1 do
    if i < in_flight then
      fabric[i].ago := older(fabric[i].ago, k);
    endif;
  endfor;
  for i := 0 to REGION-1 do
    if !isundefined(history[i].ago) then
      history[i].ago := older(history[i].ago, k);
    endif;
  endfor;
  if !isundefined(expected) then
    expected := older(expected, k);
  endif;
  if !isundefined(read_ago) then
    read_ago := older(read_ago, k);
  endif;
end;

procedure disturb();
begin
  if faults_left = 0 then
    settle := 0;
  endif;
end;

procedure fault();
begin
  assert faults_left > 0 "fault without budget";
  faults_left := faults_left - 1;
  if faults_left = 0 then
    settle := 0;
  endif;
end;

-- Buffer

procedure clear_buffer();
begin
  fill := 0;
  for k := 0 to REGION-1 do
    undefine history[k];
  endfor;
end;

-- In the centre state nothing is read, so a write may pass a unit that the
-- read point has not reached; only the move can make such a unit wanted.
procedure push_unit(content: content_t; ago: ago_t; half: half_t);
begin
  if state = CENTRE then
    assert fill < CENTRE_CEILING "write above the centre state's ceiling";
  else
    assert fill < REGION "write over an unread unit";
  endif;
  for k := REGION-1 to 1 by -1 do
    history[k] := history[k-1];
  endfor;
  undefine history[0];
  history[0].content := content;
  history[0].ago := ago;
  history[0].half := half;
  fill := fill + 1;
end;

procedure write_packet(p: packet_t);
begin
  for h := 0 to PACKET_UNITS-1 do
    push_unit(DATA, p.ago, h);
    history[0].generation := p.generation;
    history[0].delivered := p.delivered;
  endfor;
end;

procedure write_ais(ago: ago_t);
begin
  for h := 0 to PACKET_UNITS-1 do
    push_unit(AIS, ago, h);
  endfor;
end;

-- Units behind the read point are wanted again only by the move at the end
-- of the centre state, so they are dropped once it is made.
procedure forget_read_units();
begin
  for k := 0 to REGION-1 do
    if k >= fill then
      undefine history[k];
    endif;
  endfor;
end;

procedure leave_run();
begin
  undefine run_age_min;
  undefine run_age_max;
  run_started := false;
  undefine read_ago;
  undefine read_half;
  undefine run_generation;
end;

procedure leave_centre();
begin
  undefine fill_min;
  undefine fill_max;
  undefine centre_count;
  undefine centre_age_min;
  undefine centre_age_max;
end;

procedure leave_state();
begin
  if state = CENTRE then
    leave_centre();
  endif;
  if state = RUN then
    leave_run();
  endif;
end;

-- Resynchronization

procedure take_first(p: packet_t);
begin
  leave_state();
  clear_buffer();
  write_packet(p);
  expected := later(p.ago, 1);
  late := 0;
  state := PREFILL;
  beyond := false;
end;

procedure underflow();
begin
  if IN_ORDER_CLAIMS then
    assert state != RUN | beyond "underflow within the delay variation seen in the centre state";
    assert state != CENTRE | !sending "underflow in the centre state with an in-order fabric";
  endif;
  leave_state();
  clear_buffer();
  undefine expected;
  undefine late;
  state := SYNC;
  beyond := false;
end;

procedure resync(p: packet_t);
begin
  if IN_ORDER_CLAIMS then
    assert state != RUN | beyond "resynchronization within the delay variation seen in the centre state";
    assert state != CENTRE | !sending "resynchronization in the centre state with an in-order fabric";
  endif;
  take_first(p);
end;

-- Centre and run

-- floor((low + high) / 2) - CENTRE_LEVEL, rounded down as the block's
-- arithmetic shift does
function centre_move(low: header_fill_t; high: header_fill_t): move_t;
var
  sum: -2*CENTRE_FLOOR..2*CENTRE_CEILING;
begin
  sum := low + high;
  if sum >= 0 then
    return sum / 2 - CENTRE_LEVEL;
  endif;
  return -((1 - sum) / 2) - CENTRE_LEVEL;
end;

-- The move of a last centre packet with this header fill, from the record
-- that it completes
function last_move(header_fill: header_fill_t): move_t;
var
  low: header_fill_t;
  high: header_fill_t;
begin
  low := header_fill;
  high := header_fill;
  if !isundefined(fill_min) then
    if fill_min < low then low := fill_min; endif;
    if fill_max > high then high := fill_max; endif;
  endif;
  return centre_move(low, high);
end;

-- The move is made at the packet's last word, after all its units are
-- written, and is not cut. A read point that lands ahead of the write point
-- underflows at the next read, and one that lands more than a region behind
-- it reads rewritten units.
procedure end_centre();
begin
  fill := fill - centre_move(fill_min, fill_max);
  if !FAULTS then
    run_age_min := centre_age_min;
    run_age_max := centre_age_max;
  endif;
  leave_centre();
  forget_read_units();
  state := RUN;
end;

procedure after_write(header_fill: fill_t; age: age_t);
begin
  late := 0;
  switch state
  case PREFILL:
    if fill >= START_LEVEL then
      state := CENTRE;
      centre_count := 0;
      forget_read_units();
    endif;
  case CENTRE:
    if isundefined(fill_min) then
      fill_min := header_fill;
      fill_max := header_fill;
    else
      if header_fill < fill_min then fill_min := header_fill; endif;
      if header_fill > fill_max then fill_max := header_fill; endif;
    endif;
    if !FAULTS then
      if isundefined(centre_age_min) then
        centre_age_min := age;
        centre_age_max := age;
      else
        if age < centre_age_min then centre_age_min := age; endif;
        if age > centre_age_max then centre_age_max := age; endif;
      endif;
    endif;
    centre_count := centre_count + 1;
    if centre_count = CENTRE_PACKETS then
      end_centre();
    endif;
  case RUN:
  else
    error "write in an unexpected state";
  endswitch;
end;

-- Sequence decision for one packet from the fabric

-- Room for a packet and its ODU-AIS: the centre state's ceiling there, the
-- region elsewhere, and for the last centre packet with MOVE_CHECK the region
-- after the move as well
function fits(header_fill: fill_t; units: 0..PACKET_UNITS*(MAX_GAP+1)): boolean;
begin
  if state != CENTRE then
    return header_fill + units <= REGION;
  endif;
  if header_fill + units > CENTRE_CEILING then
    return false;
  endif;
  if MOVE_CHECK & centre_count = CENTRE_PACKETS - 1 then
    return header_fill - last_move(header_fill) + units <= REGION;
  endif;
  return true;
end;

procedure accept(p: packet_t);
var
  d: -SEQ_HALF..SEQ_HALF-1;
  header_fill: fill_t;
begin
  if !FAULTS & state = RUN then
    if p.age < run_age_min | p.age > run_age_max then
      beyond := true;
    endif;
  endif;
  switch state
  case SYNC:
    take_first(p);
  case PREFILL, CENTRE, RUN:
    d := seq_difference(p.ago, expected);
    header_fill := fill;
    if p.start then
      resync(p);
    elsif d = 0 then
      if fits(fill, PACKET_UNITS) then
        write_packet(p);
        expected := later(p.ago, 1);
        after_write(header_fill, p.age);
      else
        resync(p);
      endif;
    elsif d < 0 then
      if LATE_RULE & late = LATE_LIMIT - 1 then
        resync(p);
      elsif late < LATE_LIMIT then
        late := late + 1;
      endif;
    elsif d <= MAX_GAP then
      if PREFILL_GAP_RULE & state = PREFILL then
        resync(p);
      elsif fits(fill, PACKET_UNITS * (d + 1)) then
        if IN_ORDER_CLAIMS then
          assert state != RUN | beyond "ODU-AIS within the delay variation seen in the centre state";
        endif;
        for k := 0 to MAX_GAP-1 do
          if k < d then
            write_ais(older(p.ago, d - k));
          endif;
        endfor;
        write_packet(p);
        expected := later(p.ago, 1);
        after_write(header_fill, p.age);
      else
        resync(p);
      endif;
    else
      resync(p);
    endif;
  else
    error "packet in an unexpected state";
  endswitch;

  if faults_left = 0 then
    if state = RUN then
      settle := 0;
    else
      assert settle < SETTLE_LIMIT "path kept out of the run state after the fabric settled";
      settle := settle + 1;
    endif;
  endif;
end;

-- Copies of a packet still in the fabric are marked once the client has had
-- its data, so that a later epoch that takes one up again is caught.
procedure mark_delivered(ago: ago_t; packet_generation: boolean);
begin
  for i := 0 to FABRIC_SLOTS-1 do
    if i < in_flight then
      if fabric[i].ago = ago & fabric[i].generation = packet_generation then
        fabric[i].delivered := true;
      endif;
    endif;
  endfor;
end;

-- Mapper, one unit a tick in the centre and run states. In the centre state
-- the read point moves without a read and may pass the write point.

procedure mapper_read();
var
  u: unit_t;
begin
  if state = CENTRE then
    if fill <= -CENTRE_FLOOR then
      underflow();
    else
      fill := fill - 1;
    endif;
    return;
  endif;

  if fill <= 0 then
    underflow();
    return;
  endif;
  assert fill <= REGION "read of a unit that was written over";
  u := history[fill-1];
  assert !isundefined(u.content) "read of a unit never written or cleared";
  if run_started then
    assert u.ago = read_ago & u.half = read_half "client data out of sequence";
  endif;
  if u.content = DATA then
    if !isundefined(run_generation) then
      assert u.generation = run_generation "data of another far-end start";
    endif;
    assert !u.delivered "client data sent twice";
    run_generation := u.generation;
    mark_delivered(u.ago, u.generation);
  endif;
  run_started := true;
  if u.half = PACKET_UNITS-1 then
    read_ago := later(u.ago, 1);
    read_half := 0;
  else
    read_ago := u.ago;
    read_half := u.half + 1;
  endif;
  fill := fill - 1;
  undefine history[fill];
end;

-- Fabric

procedure remove_packet(i: 0..FABRIC_SLOTS-1);
begin
  for k := 0 to FABRIC_SLOTS-2 do
    if k >= i then
      fabric[k] := fabric[k+1];
    endif;
  endfor;
  undefine fabric[FABRIC_SLOTS-1];
  in_flight := in_flight - 1;
end;

procedure note_age(age: age_t);
begin
  if isundefined(last_age) then
    disturb();
  elsif last_age != age then
    disturb();
  endif;
  last_age := age;
end;

ruleset i: 0..FABRIC_SLOTS-1 do
  rule "fabric delivers a packet"
    i < in_flight & (i = 0 | FAULTS & faults_left > 0)
  ==>
  var
    p: packet_t;
  begin
    p := fabric[i];
    remove_packet(i);
    if i != 0 then
      fault();
    endif;
    if !FAULTS then
      note_age(p.age);
    endif;
    accept(p);
  end;

  rule "fabric duplicates a packet"
    FAULTS & faults_left > 0 & i < in_flight
  ==>
  begin
    fault();
    accept(fabric[i]);
  end;

  rule "fabric loses a packet"
    FAULTS & faults_left > 0 & i < in_flight
  ==>
  begin
    fault();
    remove_packet(i);
  end;
end;

-- A fabric outage loses every packet sent while it lasts and counts as one
-- fault, so that long losses such as a sequence wrap stay within the budget.
rule "fabric outage starts"
  FAULTS & faults_left > 0 & !outage
==>
begin
  fault();
  outage := true;
end;

rule "fabric outage ends"
  outage
==>
begin
  disturb();
  outage := false;
end;

-- From here on the fabric makes no more faults, and the path must recover.
rule "fabric settles"
  faults_left > 0 & !outage
==>
begin
  faults_left := 0;
  settle := 0;
end;

-- Far end

-- In the centre and run states the restart gap always ends in an underflow
-- to sync, which outages reach as well, so the far end stops only while the
-- path is in sync or prefill.
rule "far end stops"
  sending & (state = SYNC | state = PREFILL)
==>
begin
  sending := false;
  quiet := 0;
  undefine phase;
  undefine first;
end;

-- The new stream starts again from 0, at any distance from the old one. The
-- hidden fifth bit is left out here, because the far-end start already tells
-- the two streams apart.
ruleset k: 0..SEQ_SPACE-1 do
  rule "far end starts again"
    !sending & quiet = RESTART_GAP
  ==>
  begin
    disturb();
    shift_numbers(k);
    sending := true;
    undefine quiet;
    generation := !generation;
    first := true;
    phase := 1;
  end;
end;

-- Time

rule "tick"
  forall k: 0..FABRIC_SLOTS-1 do k >= in_flight | fabric[k].age < DELAY_MAX endforall
==>
begin
  for k := 0 to FABRIC_SLOTS-1 do
    if k < in_flight then
      fabric[k].age := fabric[k].age + 1;
      if !FAULTS & state = RUN then
        if fabric[k].age > run_age_max then
          beyond := true;
        endif;
      endif;
    endif;
  endfor;

  if state = CENTRE | state = RUN then
    mapper_read();
  endif;

  if sending then
    if phase = 1 & outage then
      shift_numbers(1);
      first := false;
      phase := 0;
    elsif phase = 1 then
      assert in_flight < FABRIC_SLOTS "fabric model too small";
      fabric[in_flight].ago := 0;
      fabric[in_flight].start := first;
      fabric[in_flight].generation := generation;
      fabric[in_flight].age := 0;
      fabric[in_flight].delivered := false;
      in_flight := in_flight + 1;
      shift_numbers(1);
      first := false;
      phase := 0;
    else
      phase := 1;
    endif;
  elsif quiet < RESTART_GAP then
    quiet := quiet + 1;
  endif;

  -- Once the fabric is empty and nothing is read, the rest of the gap
  -- changes nothing, so it is skipped.
  if !sending & in_flight = 0 & (state = SYNC | state = PREFILL) then
    quiet := RESTART_GAP;
  endif;
end;

startstate "path provisioned, far end starting"
begin
  sending := true;
  undefine quiet;
  generation := false;
  first := true;
  phase := 1;
  for k := 0 to FABRIC_SLOTS-1 do
    undefine fabric[k];
  endfor;
  in_flight := 0;
  faults_left := FAULT_BUDGET;
  outage := false;
  if FAULT_BUDGET > 0 then
    undefine settle;
  else
    settle := 0;
  endif;
  state := SYNC;
  undefine expected;
  undefine late;
  clear_buffer();
  undefine fill_min;
  undefine fill_max;
  undefine centre_count;
  run_started := false;
  undefine read_ago;
  undefine read_half;
  undefine run_generation;
  undefine last_age;
  undefine centre_age_min;
  undefine centre_age_max;
  undefine run_age_min;
  undefine run_age_max;
  beyond := false;
end;
