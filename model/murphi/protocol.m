-- Sprayed transport protocol

-- PSN_MODULUS stands for 2^24, WINDOW for the 128-packet window, and
-- HALF_SPACE for 2^23. Every transfer is at most HALF_SPACE packets long, so
-- an old packet is never taken for one ahead of the window.
const
  PSN_MODULUS: 8;
  HALF_SPACE: 4;
  WINDOW: 2;
  PACKETS: 4;
  MESSAGE_PACKETS: 2;
  FIRST_PSN: 6;
  SEND_WINDOW: 3;
  PLANES: 2;
  PLANE_DEPTH: 2;
  RETURN_DEPTH: 2;
  COALESCE_THRESHOLD: 2;
  REORDER_DISTANCE: 1;
  REGION_STEP: 2;

type
  psn_t: 0..PSN_MODULUS - 1;
  packet_t: 0..PACKETS - 1;
  progress_t: 0..PACKETS;
  bit_t: 0..WINDOW - 1;
  plane_t: 0..PLANES - 1;
  plane_slot_t: 0..PLANE_DEPTH - 1;
  return_slot_t: 0..RETURN_DEPTH - 1;
  key_t: 0..1023;
  kind_t: enum { WRITE, READ };

  bitmap_t: array [bit_t] of boolean;

  ack_t: record
    expected: psn_t;
    highest: psn_t;
    bitmap: bitmap_t;
  end;

  rerequest_t: record
    expected: psn_t;
    missing: 1..WINDOW - 1;
    highest: psn_t;
  end;

  plane_content_t: array [plane_slot_t] of packet_t;

var
  kind: kind_t;

  -- receiver sequence and message words
  expected: psn_t;
  highest: psn_t;
  rerequested: psn_t;
  coalesce_count: 0..COALESCE_THRESHOLD;
  bitmap: bitmap_t;
  region_first: psn_t;
  region_length: progress_t;
  ack_queue: ack_t;

  -- sender
  sender_una: progress_t;
  sender_next: progress_t;
  sacked: array [packet_t] of boolean;
  resend: array [packet_t] of boolean;

  -- links
  planes: array [plane_t] of plane_content_t;
  ack_link: array [return_slot_t] of ack_t;
  rrq_link: array [return_slot_t] of rerequest_t;

  -- reference state, not part of the engine
  placed: array [packet_t] of boolean;
  in_order: progress_t;
  region_start: progress_t;
  owner: array [packet_t] of progress_t;

function psn_of(number: progress_t): psn_t;
begin
  return (FIRST_PSN + number) % PSN_MODULUS;
end;

function distance(target: psn_t; origin: psn_t): psn_t;
begin
  return (target - origin + PSN_MODULUS) % PSN_MODULUS;
end;

function is_old(psn: psn_t; reference: psn_t): boolean;
var behind: psn_t;
begin
  behind := distance(reference, psn);
  return behind >= 1 & behind <= HALF_SPACE;
end;

function is_last(number: packet_t): boolean;
begin
  return number % MESSAGE_PACKETS = MESSAGE_PACKETS - 1;
end;

function ack_key(entry: ack_t): key_t;
var key: key_t;
begin
  key := (entry.expected * PSN_MODULUS + entry.highest) * 4;
  for j: bit_t do
    if entry.bitmap[j] then
      key := key + (j + 1);
    end;
  end;
  return key;
end;

function rrq_key(entry: rerequest_t): key_t;
begin
  return (entry.expected * PSN_MODULUS + entry.highest) * WINDOW + entry.missing;
end;

-- Link contents are bags. Keep defined entries first and in ascending
-- order, so that one bag has one representation.
procedure sort_plane(var content: plane_content_t);
var held: packet_t;
begin
  for pass: plane_slot_t do
    for i := 0 to PLANE_DEPTH - 2 do
      if isundefined(content[i]) & !isundefined(content[i + 1]) then
        content[i] := content[i + 1];
        undefine content[i + 1];
      elsif !isundefined(content[i]) & !isundefined(content[i + 1]) then
        if content[i] > content[i + 1] then
          held := content[i];
          content[i] := content[i + 1];
          content[i + 1] := held;
        end;
      end;
    end;
  end;
end;

procedure sort_acks();
var held: ack_t;
begin
  for pass: return_slot_t do
    for i := 0 to RETURN_DEPTH - 2 do
      if isundefined(ack_link[i].expected) & !isundefined(ack_link[i + 1].expected) then
        ack_link[i] := ack_link[i + 1];
        undefine ack_link[i + 1];
      elsif !isundefined(ack_link[i].expected) & !isundefined(ack_link[i + 1].expected) then
        if ack_key(ack_link[i]) > ack_key(ack_link[i + 1]) then
          held := ack_link[i];
          ack_link[i] := ack_link[i + 1];
          ack_link[i + 1] := held;
        end;
      end;
    end;
  end;
end;

procedure sort_rerequests();
var held: rerequest_t;
begin
  for pass: return_slot_t do
    for i := 0 to RETURN_DEPTH - 2 do
      if isundefined(rrq_link[i].expected) & !isundefined(rrq_link[i + 1].expected) then
        rrq_link[i] := rrq_link[i + 1];
        undefine rrq_link[i + 1];
      elsif !isundefined(rrq_link[i].expected) & !isundefined(rrq_link[i + 1].expected) then
        if rrq_key(rrq_link[i]) > rrq_key(rrq_link[i + 1]) then
          held := rrq_link[i];
          rrq_link[i] := rrq_link[i + 1];
          rrq_link[i + 1] := held;
        end;
      end;
    end;
  end;
end;

function plane_has_room(p: plane_t): boolean;
begin
  return isundefined(planes[p][PLANE_DEPTH - 1]);
end;

procedure put_on_plane(p: plane_t; number: packet_t);
begin
  assert plane_has_room(p) "plane overflow";
  planes[p][PLANE_DEPTH - 1] := number;
  sort_plane(planes[p]);
end;

function network_empty(): boolean;
begin
  return forall p: plane_t do isundefined(planes[p][0]) end
       & isundefined(rrq_link[0].expected)
       & isundefined(ack_link[0].expected)
       & isundefined(ack_queue.expected);
end;

-- Receiver

-- A newer selective ack replaces a queued one of the same connection.
procedure queue_ack();
begin
  ack_queue.expected := expected;
  ack_queue.highest := highest;
  ack_queue.bitmap := bitmap;
end;

-- The re-request queue has no flow control in this model. An entry that
-- finds the link full is lost like any other.
procedure send_rerequest();
var missing: 0..WINDOW;
begin
  missing := 0;
  while missing < WINDOW & !bitmap[(expected + missing) % WINDOW] do
    missing := missing + 1;
  end;
  assert missing >= 1 & missing < WINDOW "re-request names no hole";
  if isundefined(rrq_link[RETURN_DEPTH - 1].expected) then
    rrq_link[RETURN_DEPTH - 1].expected := expected;
    rrq_link[RETURN_DEPTH - 1].missing := missing;
    rrq_link[RETURN_DEPTH - 1].highest := highest;
    sort_rerequests();
  end;
end;

procedure receive(number: packet_t);
var
  psn: psn_t;
  index: psn_t;
  had_hole: boolean;
begin
  psn := psn_of(number);

  -- classify as the data header table does, top row first
  if is_old(psn, expected) then
    assert number < in_order "in-window packet taken as old";
    if kind = WRITE then
      queue_ack();
    end;

  elsif distance(psn, expected) >= WINDOW then
    assert number >= in_order + WINDOW "in-window packet taken as ahead";

  elsif bitmap[psn % WINDOW] then
    assert placed[number] "unplaced packet taken as duplicate";
    if kind = WRITE then
      queue_ack();
    end;

  else
    index := distance(psn, region_first);
    if index >= region_length then
      assert !placed[number] "placed packet beyond the region";
    else
      -- place and set the bit
      assert !placed[number] "packet placed twice";
      assert owner[number] = region_start & region_start + index = number
        "packet placed at the wrong index";
      placed[number] := true;
      bitmap[psn % WINDOW] := true;

      -- update highest and advance the window
      had_hole := highest != expected;
      if distance((psn + 1) % PSN_MODULUS, expected) > distance(highest, expected) then
        highest := (psn + 1) % PSN_MODULUS;
      end;
      if psn = expected then
        while bitmap[expected % WINDOW] do
          bitmap[expected % WINDOW] := false;
          expected := (expected + 1) % PSN_MODULUS;
          in_order := in_order + 1;
        end;
      end;

      -- decide the ack or re-request
      if kind = WRITE then
        if coalesce_count < COALESCE_THRESHOLD then
          coalesce_count := coalesce_count + 1;
        end;
        if coalesce_count >= COALESCE_THRESHOLD | is_last(number)
           | (had_hole & expected = highest) then
          coalesce_count := 0;
          queue_ack();
        end;
      else
        if highest != expected & distance(highest, expected) > REORDER_DISTANCE
           & rerequested != expected then
          rerequested := expected;
          send_rerequest();
        end;
      end;
    end;
  end;
end;

-- Sender

procedure take_ack(entry: ack_t);
var
  advance: psn_t;
  span: psn_t;
  number: progress_t;
begin
  assert kind = WRITE "acknowledgment of a read response";

  -- ignore an ack older than one already taken
  if !is_old(entry.expected, psn_of(sender_una)) then
    advance := distance(entry.expected, psn_of(sender_una));
    assert sender_una + advance <= sender_next "ack of a packet never sent";
    sender_una := sender_una + advance;

    span := distance(entry.highest, entry.expected);
    assert span <= WINDOW & sender_una + span <= sender_next "ack beyond the packets sent";
    assert !entry.bitmap[entry.expected % WINDOW] "ack with the expected packet's bit set";

    -- mark the packets received beyond the first hole
    for j: bit_t do
      if entry.bitmap[(entry.expected + j) % WINDOW] then
        assert j < span "ack bit beyond highest";
        number := sender_una + j;
        sacked[number] := true;
      end;
    end;

    for k: packet_t do
      if k < sender_una then
        sacked[k] := false;
      end;
    end;
  end;
end;

procedure take_rerequest(entry: rerequest_t);
var
  back: psn_t;
  first: progress_t;
begin
  assert kind = READ "re-request of a write";
  back := distance(psn_of(sender_next), entry.expected);
  assert back >= 1 & back <= sender_next "re-request of a response never sent";
  first := sender_next - back;
  assert entry.missing <= back "re-request beyond the responses sent";
  for j := 0 to entry.missing - 1 do
    resend[first + j] := true;
  end;
end;

-- The reference region of a packet is the first region posted that
-- covers it.
procedure claim(length: progress_t);
begin
  for k: packet_t do
    if k >= region_start & k < region_start + length & isundefined(owner[k]) then
      owner[k] := region_start;
    end;
  end;
end;

-- Start: the host opens the connection at FIRST_PSN and posts a region

ruleset start_kind: kind_t; first_length: 1..REGION_STEP do
  startstate "open"
    kind := start_kind;

    expected := FIRST_PSN;
    highest := FIRST_PSN;
    rerequested := (FIRST_PSN + PSN_MODULUS - 1) % PSN_MODULUS;
    coalesce_count := 0;
    for j: bit_t do
      bitmap[j] := false;
    end;
    region_first := FIRST_PSN;
    region_length := first_length;
    undefine ack_queue;

    sender_una := 0;
    sender_next := 0;
    for k: packet_t do
      sacked[k] := false;
      resend[k] := false;
      placed[k] := false;
    end;

    undefine planes;
    undefine ack_link;
    undefine rrq_link;

    in_order := 0;
    region_start := 0;
    undefine owner;
    claim(first_length);
  end;
end;

-- Sender rules

ruleset p: plane_t do
  rule "send write"
    kind = WRITE & sender_next < PACKETS
    & sender_next - sender_una < SEND_WINDOW & plane_has_room(p)
  ==>
  begin
    put_on_plane(p, sender_next);
    sender_next := sender_next + 1;
  end;

  -- the requester asks for no more than the window holds
  rule "send read response"
    kind = READ & sender_next < PACKETS
    & sender_next - in_order < WINDOW & plane_has_room(p)
  ==>
  begin
    put_on_plane(p, sender_next);
    sender_next := sender_next + 1;
  end;
end;

ruleset p: plane_t; k: packet_t do
  rule "retransmit write"
    kind = WRITE & k >= sender_una & k < sender_next & !sacked[k]
    & plane_has_room(p)
  ==>
  begin
    put_on_plane(p, k);
  end;

  rule "resend read response"
    kind = READ & resend[k] & plane_has_room(p)
  ==>
  begin
    put_on_plane(p, k);
    resend[k] := false;
  end;
end;

-- The requester's read timeout is longer than the network's lifetime. It
-- asks again for everything from the first missing response.
rule "read timeout"
  kind = READ & in_order < PACKETS & network_empty()
  & !(exists k: packet_t do resend[k] end)
==>
begin
  sender_next := in_order;
end;

-- Link rules

ruleset p: plane_t; i: plane_slot_t do
  rule "deliver packet"
    !isundefined(planes[p][i])
  ==>
  begin
    receive(planes[p][i]);
    undefine planes[p][i];
    sort_plane(planes[p]);
  end;

  rule "lose packet"
    !isundefined(planes[p][i])
  ==>
  begin
    undefine planes[p][i];
    sort_plane(planes[p]);
  end;
end;

rule "send queued ack"
  !isundefined(ack_queue.expected) & isundefined(ack_link[RETURN_DEPTH - 1].expected)
==>
begin
  ack_link[RETURN_DEPTH - 1] := ack_queue;
  undefine ack_queue;
  sort_acks();
end;

ruleset i: return_slot_t do
  rule "deliver ack"
    !isundefined(ack_link[i].expected)
  ==>
  begin
    take_ack(ack_link[i]);
    undefine ack_link[i];
    sort_acks();
  end;

  rule "lose ack"
    !isundefined(ack_link[i].expected)
  ==>
  begin
    undefine ack_link[i];
    sort_acks();
  end;

  rule "deliver re-request"
    !isundefined(rrq_link[i].expected)
  ==>
  begin
    take_rerequest(rrq_link[i]);
    undefine rrq_link[i];
    sort_rerequests();
  end;

  rule "lose re-request"
    !isundefined(rrq_link[i].expected)
  ==>
  begin
    undefine rrq_link[i];
    sort_rerequests();
  end;
end;

-- Host rules: configuration headers travel in band, so each post takes
-- effect between two data headers

rule "post extension"
  region_start + region_length < PACKETS
==>
begin
  region_length := region_length + 1;
  claim(region_length);
end;

ruleset next_length: 1..REGION_STEP do
  rule "post next region"
    in_order < PACKETS & distance(expected, region_first) >= region_length
  ==>
  begin
    region_first := expected;
    region_length := next_length;
    region_start := in_order;
    claim(next_length);
  end;
end;

-- Properties

invariant "expected follows the packets received in order"
  expected = psn_of(in_order);

invariant "packets before expected are placed, none beyond the window"
  forall k: packet_t do
    (k < in_order -> placed[k]) & (k >= in_order + WINDOW -> !placed[k])
  end;

invariant "a window bit is set exactly when its packet is placed"
  forall j: bit_t do
    in_order + j < PACKETS
      -> (bitmap[(expected + j) % WINDOW] = placed[in_order + j])
  end
  & forall j: bit_t do
    in_order + j >= PACKETS -> !bitmap[(expected + j) % WINDOW]
  end;

invariant "highest is one past the last bit set"
  distance(highest, expected) <= WINDOW
  & forall j: bit_t do
      j >= distance(highest, expected) -> !bitmap[(expected + j) % WINDOW]
    end
  & (highest != expected -> bitmap[(highest + PSN_MODULUS - 1) % WINDOW]);

invariant "the sender never runs ahead of the receiver"
  sender_una <= in_order
  & forall k: packet_t do sacked[k] -> placed[k] end;

invariant "the region covers the packets after it starts"
  region_start <= in_order & region_first = psn_of(region_start);

liveness "transfer completes"
  (kind = WRITE & sender_una = PACKETS) | (kind = READ & in_order = PACKETS);
