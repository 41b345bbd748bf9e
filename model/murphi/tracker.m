-- Hazard tracker pipeline

-- CONTEXT_MODULUS wraps the per-connection header count that stands for
-- the 384-bit context. FREE_RULE_COUNTS_HIT false is the free rule without
-- the lookup hit, which the make target runs and expects to fail.
const
  CONNECTIONS: 3;
  BANKS: 2;
  SLOTS: 3;
  SKID_DEPTH: 2;
  SKID_WAIT_LIMIT: 2;
  CONTEXT_MODULUS: 4;
  FREE_RULE_COUNTS_HIT: true;

type
  conn_t: 0..CONNECTIONS - 1;
  bank_t: 0..BANKS - 1;
  slot_t: 0..SLOTS - 1;
  context_t: 0..CONTEXT_MODULUS - 1;
  use_count_t: 0..5;
  skid_index_t: 0..SKID_DEPTH - 1;
  skid_count_t: 0..SKID_DEPTH;
  slot_count_t: 0..SLOTS;
  offer_t: 0..CONNECTIONS;
  command_kind_t: enum { IDLE, READ, WRITE };

  skid_entry_t: record
    conn: conn_t;
    sequence: context_t;
    wait: 0..SKID_WAIT_LIMIT;
  end;

  header_t: record
    conn: conn_t;
    slot: slot_t;
    hit: boolean;
    sequence: context_t;
    data: context_t;
  end;

  slot_entry_t: record
    valid: boolean;
    conn: conn_t;
    data: context_t;
    count: use_count_t;
    dirty: boolean;
  end;

  command_t: record
    kind: command_kind_t;
    conn: conn_t;
    data: context_t;
  end;

var
  filling: boolean;
  bist_seen: boolean;
  bist_registered: boolean;
  hdr_ready: boolean;

  skid: array [skid_index_t] of skid_entry_t;
  access: header_t;
  read: header_t;
  select: header_t;
  merge_a: header_t;
  merge_b: header_t;

  slots: array [slot_t] of slot_entry_t;
  command: array [bank_t] of command_t;
  macro_out: array [bank_t] of context_t;
  bank_register: array [bank_t] of context_t;
  sram: array [conn_t] of context_t;

  -- reference count of headers accepted for each connection
  issued: array [conn_t] of context_t;

function bank_of(conn: conn_t): bank_t;
begin
  return conn % BANKS;
end;

function next_context(value: context_t): context_t;
begin
  return (value + 1) % CONTEXT_MODULUS;
end;

function occupied(header: header_t): boolean;
begin
  return !isundefined(header.conn);
end;

function skid_count(): skid_count_t;
var count: skid_count_t;
begin
  count := 0;
  for i: skid_index_t do
    if !isundefined(skid[i].conn) then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_slots(): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for s: slot_t do
    if !slots[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Lookup decisions of the current cycle

-- The head waits one cycle behind a header of its connection.
function lookup_active(): boolean;
begin
  if isundefined(skid[0].conn) then
    return false;
  end;
  if occupied(access) then
    return access.conn != skid[0].conn;
  end;
  return true;
end;

function lookup_hits(s: slot_t): boolean;
begin
  return lookup_active() & slots[s].valid & slots[s].conn = skid[0].conn;
end;

function lookup_misses(): boolean;
begin
  return lookup_active() & !(exists s: slot_t do lookup_hits(s) end);
end;

function lookup_reads(b: bank_t): boolean;
begin
  return lookup_misses() & bank_of(skid[0].conn) = b;
end;

function dirty_waiting(d: slot_t): boolean;
begin
  return slots[d].valid & slots[d].dirty
         & !lookup_reads(bank_of(slots[d].conn))
         & !(occupied(merge_b) & merge_b.slot = d);
end;

function merge_b_bypass(): boolean;
begin
  return occupied(merge_b) & !lookup_reads(bank_of(merge_b.conn))
         & !(exists d: slot_t do dirty_waiting(d) end);
end;

function writeback_eligible(s: slot_t): boolean;
begin
  return slots[s].valid & slots[s].dirty
         & !lookup_reads(bank_of(slots[s].conn))
         & !(occupied(merge_b) & merge_b.slot = s);
end;

function frees(s: slot_t): boolean;
begin
  if FREE_RULE_COUNTS_HIT & lookup_hits(s) then
    return false;
  end;
  return slots[s].valid & !slots[s].dirty & slots[s].count = 0;
end;

function in_flight(conn: conn_t): boolean;
begin
  return (exists i: skid_index_t do
            !isundefined(skid[i].conn) & skid[i].conn = conn end)
       | (occupied(access) & access.conn = conn)
       | (occupied(read) & read.conn = conn)
       | (occupied(select) & select.conn = conn)
       | (occupied(merge_a) & merge_a.conn = conn)
       | (occupied(merge_b) & merge_b.conn = conn);
end;

function uses(header: header_t; s: slot_t): boolean;
begin
  return occupied(header) & header.slot = s;
end;

function users(s: slot_t): use_count_t;
var count: use_count_t;
begin
  count := 0;
  if uses(access, s) then count := count + 1; end;
  if uses(read, s) then count := count + 1; end;
  if uses(select, s) then count := count + 1; end;
  if uses(merge_a, s) then count := count + 1; end;
  if uses(merge_b, s) then count := count + 1; end;
  return count;
end;

-- The SRAM row as a read would see it once the registered command is done.
function sram_view(conn: conn_t): context_t;
var b: bank_t;
begin
  b := bank_of(conn);
  if command[b].kind = WRITE & command[b].conn = conn then
    return command[b].data;
  end;
  return sram[conn];
end;

procedure clear_functional_state();
begin
  hdr_ready := false;
  undefine skid;
  undefine access;
  undefine read;
  undefine select;
  undefine merge_a;
  undefine merge_b;
  for s: slot_t do
    slots[s].valid := false;
    undefine slots[s].conn;
    undefine slots[s].data;
    undefine slots[s].count;
    undefine slots[s].dirty;
  end;
  for b: bank_t do
    command[b].kind := IDLE;
    undefine command[b].conn;
    undefine command[b].data;
  end;
  undefine macro_out;
  undefine bank_register;
end;

startstate "reset"
  filling := true;
  bist_seen := false;
  bist_registered := false;
  clear_functional_state();
  undefine sram;
  undefine issued;
end;

-- Zero fill after reset and after BIST, 256 cycles taken as one step

rule "zero fill"
  filling
==>
begin
  for c: conn_t do
    sram[c] := 0;
    issued[c] := 0;
  end;
  filling := false;
  hdr_ready := true;
end;

-- BIST holds the engine in a functional reset and destroys the context

ruleset bist_request: boolean do
  rule "cycle in BIST"
    !filling & bist_registered
  ==>
  begin
    assert !hdr_ready "header port ready while the engine is held in reset";
    clear_functional_state();
    undefine sram;
    undefine issued;
    bist_registered := bist_request;
    filling := !bist_request;
  end;
end;

-- One functional clock cycle, ending with a rising edge of clk. Every
-- decision reads the registered state, and the state is written at the end.

ruleset offer: offer_t; bist_request: boolean; pick: slot_t do
  rule "cycle"
    !filling & !bist_registered
    & (offer = CONNECTIONS | hdr_ready)
    & (!bist_request | !bist_seen)
    & (writeback_eligible(pick)
       | (pick = 0 & !(exists s: slot_t do writeback_eligible(s) end)))
  ==>
  var
    took_head: boolean;
    bypass: boolean;
    looked_up: header_t;
    merged: header_t;
    next_merge_a: header_t;
    next_slots: array [slot_t] of slot_entry_t;
    next_command: array [bank_t] of command_t;
    next_macro_out: array [bank_t] of context_t;
    next_bank_register: array [bank_t] of context_t;
    next_sram: array [conn_t] of context_t;
    next_skid: array [skid_index_t] of skid_entry_t;
    next_issued: array [conn_t] of context_t;
    consumed: array [bank_t] of boolean;
    allocated: boolean;
    kept: skid_count_t;
  begin
    took_head := lookup_active();
    bypass := merge_b_bypass();
    next_slots := slots;
    next_sram := sram;
    next_issued := issued;
    for b: bank_t do
      next_command[b].kind := IDLE;
      consumed[b] := false;
    end;
    undefine next_macro_out;
    undefine next_bank_register;

    -- apply the registered commands at the macros
    for b: bank_t do
      if command[b].kind = READ then
        next_macro_out[b] := sram[command[b].conn];
      end;
      if command[b].kind = WRITE then
        next_sram[command[b].conn] := command[b].data;
      end;
    end;

    -- look up the skid buffer head
    undefine looked_up;
    if took_head then
      looked_up.conn := skid[0].conn;
      looked_up.sequence := skid[0].sequence;
      looked_up.hit := false;
      for s: slot_t do
        if lookup_hits(s) then
          looked_up.hit := true;
          looked_up.slot := s;
        end;
      end;
      if !looked_up.hit then
        assert free_slots() > 0 "miss with no free slot";
        allocated := false;
        for s: slot_t do
          if !allocated & !slots[s].valid then
            allocated := true;
            looked_up.slot := s;
          end;
        end;
        next_command[bank_of(looked_up.conn)].kind := READ;
        next_command[bank_of(looked_up.conn)].conn := looked_up.conn;
      end;
    end;

    -- merge B writes the slot, and the write command when its bank is not read
    if occupied(merge_b) then
      alias entry: next_slots[merge_b.slot] do
        assert entry.valid & entry.conn = merge_b.conn
          "merge B into a slot of another connection";
        entry.data := next_context(merge_b.data);
        entry.count := entry.count - 1;
        entry.dirty := !bypass;
        if bypass then
          alias write: next_command[bank_of(merge_b.conn)] do
            assert write.kind = IDLE "merge B write on a busy bank";
            write.kind := WRITE;
            write.conn := merge_b.conn;
            write.data := entry.data;
          end;
        end;
      end;
    end;

    -- write back one dirty slot to a bank that is not read
    if writeback_eligible(pick) then
      next_slots[pick].dirty := false;
      alias write: next_command[bank_of(slots[pick].conn)] do
        assert write.kind = IDLE "write-back on a busy bank";
        write.kind := WRITE;
        write.conn := slots[pick].conn;
        write.data := slots[pick].data;
      end;
    end;

    -- free slots, then count or allocate for the lookup
    for s: slot_t do
      if frees(s) then
        next_slots[s].valid := false;
        undefine next_slots[s].conn;
        undefine next_slots[s].data;
        undefine next_slots[s].count;
        undefine next_slots[s].dirty;
      end;
    end;
    if took_head then
      alias entry: next_slots[looked_up.slot] do
        if looked_up.hit then
          if entry.valid then
            entry.count := entry.count + 1;
          end;
        else
          entry.valid := true;
          entry.conn := looked_up.conn;
          entry.count := 1;
          entry.dirty := false;
          undefine entry.data;
        end;
      end;
    end;

    -- merge A takes the slot on a hit and the SRAM data on a miss
    undefine merged;
    if occupied(merge_a) then
      merged := merge_a;
      if merge_a.hit then
        merged.data := slots[merge_a.slot].data;
      end;
      assert merged.data = merged.sequence "header missed an earlier update";
    end;

    -- select the bank register into the merge input register
    next_merge_a := select;
    if occupied(select) & !select.hit then
      next_merge_a.data := bank_register[bank_of(select.conn)];
      consumed[bank_of(select.conn)] := true;
    end;

    -- load a bank register only the cycle after its bank was read
    for b: bank_t do
      if !isundefined(macro_out[b]) then
        next_bank_register[b] := macro_out[b];
      elsif !consumed[b] & !isundefined(bank_register[b]) then
        next_bank_register[b] := bank_register[b];
      end;
    end;

    -- advance the skid buffer and accept the offered header
    undefine next_skid;
    kept := 0;
    for i: skid_index_t do
      if !isundefined(skid[i].conn) & !(i = 0 & took_head) then
        assert skid[i].wait < SKID_WAIT_LIMIT "header waits too long in the skid buffer";
        next_skid[kept] := skid[i];
        next_skid[kept].wait := skid[i].wait + 1;
        kept := kept + 1;
      end;
    end;
    if offer < CONNECTIONS then
      assert kept < SKID_DEPTH "skid buffer overflow";
      next_skid[kept].conn := offer;
      next_skid[kept].sequence := issued[offer];
      next_skid[kept].wait := 0;
      next_issued[offer] := next_context(issued[offer]);
    end;

    -- register the new state
    merge_b := merged;
    merge_a := next_merge_a;
    select := read;
    read := access;
    access := looked_up;
    skid := next_skid;
    slots := next_slots;
    command := next_command;
    macro_out := next_macro_out;
    bank_register := next_bank_register;
    sram := next_sram;
    issued := next_issued;

    -- rule 5, and low while the registered bist_en holds the engine
    hdr_ready := !bist_request & free_slots() >= skid_count() + 1;
    bist_registered := bist_request;
    bist_seen := bist_seen | bist_request;
  end;
end;

-- Properties

invariant "at most one slot per connection"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].valid & slots[t].valid) -> slots[s].conn != slots[t].conn
  end end;

invariant "every header in flight owns its slot"
  forall s: slot_t do
    ((uses(access, s) -> slots[s].valid & slots[s].conn = access.conn)
     & (uses(read, s) -> slots[s].valid & slots[s].conn = read.conn)
     & (uses(select, s) -> slots[s].valid & slots[s].conn = select.conn)
     & (uses(merge_a, s) -> slots[s].valid & slots[s].conn = merge_a.conn)
     & (uses(merge_b, s) -> slots[s].valid & slots[s].conn = merge_b.conn))
  end;

invariant "slot count equals the headers that use it"
  forall s: slot_t do slots[s].valid -> slots[s].count = users(s) end;

invariant "one write per cycle"
  forall b: bank_t do forall d: bank_t do
    (b != d & command[b].kind = WRITE) -> command[d].kind != WRITE
  end end;

invariant "a clean slot matches the SRAM"
  filling | bist_registered
  | forall s: slot_t do
      (slots[s].valid & !isundefined(slots[s].data) & !slots[s].dirty)
        -> sram_view(slots[s].conn) = slots[s].data
    end;

invariant "no lost write"
  filling | bist_registered
  | forall c: conn_t do
      in_flight(c)
      | ((exists s: slot_t do slots[s].valid & slots[s].conn = c end)
           -> (exists s: slot_t do
                 slots[s].valid & slots[s].conn = c & slots[s].data = issued[c] end))
        & (!(exists s: slot_t do slots[s].valid & slots[s].conn = c end)
           -> sram_view(c) = issued[c])
    end;

liveness "ingress reopens with every slot free"
  hdr_ready & forall s: slot_t do !slots[s].valid end;
