-- Lane pipeline and event buffer
--
-- Cut down to finish in five minutes. One lane has four indexes (two slot
-- pairs), three connections, a two-entry event buffer, three pushes and no
-- command in a run, and run.sh checks the other sizes it lists. Timers and the
-- post-tick sweep, the initial sweep, status reads, hold-off, and all but one
-- stream's APS holding register are left out. A visit stands in for the
-- request logic by taking the latest level and APS and publishing them.

const
  INDEXES: 4;
  CONNECTIONS: 3;
  EVENT_DEPTH: 2;
  PUSH_BUDGET: 3;
  COMMAND_BUDGET: 0;

type
  index_t: 0..INDEXES - 1;
  connection_t: 0..CONNECTIONS - 1;
  pair_t: 0..INDEXES / 2 - 1;
  entry_t: 0..EVENT_DEPTH - 1;
  seq_t: 0..PUSH_BUDGET;
  phase_t: enum {STOPPED, START, READ_EVEN, READ_ODD, WRITE_EVEN, WRITE_ODD};

  event_t: record
    index: index_t;
    level: boolean;
    aps_valid: boolean;
    seq: seq_t;
  end;

  entry_state_t: record
    valid: boolean;
    in_flight: boolean;
    index: index_t;
    level: boolean;
    rise: boolean;
    aps_valid: boolean;
    aps: seq_t;
    seq: seq_t;
  end;

  carry_t: record
    valid: boolean;
    command: boolean;
    level: boolean;
    rise: boolean;
    aps_valid: boolean;
    aps: seq_t;
    seq: seq_t;
  end;

  word_t: record
    level: boolean;
    effective: boolean;
    far: seq_t;
    tx_pending: boolean;
    map_pending: boolean;
    recheck: boolean;
    last_seq: seq_t;
    commands: 0..COMMAND_BUDGET;
  end;

  aps_update_t: record
    index: index_t;
    effective: boolean;
    far: seq_t;
  end;

  map_update_t: record
    index: index_t;
    selector: boolean;
  end;

var
  -- sweep sequencer
  phase: phase_t;
  pair: pair_t;

  -- bank, macro output and read register
  bank: array[index_t] of word_t;
  dout_index: index_t;
  dout: word_t;
  rd_index: index_t;
  rd_data: word_t;

  -- event buffer and search results
  entry: array[entry_t] of entry_state_t;
  carry: array[0..1] of carry_t;

  pending_count: 0..INDEXES;

  -- APS update bus, the lane's busy copy, and the inserter's holding register
  -- and release pulse
  aps_busy: boolean;
  bus_valid: boolean;
  bus: aps_update_t;
  hold_valid: boolean;
  hold: aps_update_t;
  release: boolean;

  map_valid: boolean;
  map_out: map_update_t;

  -- command slot and the register block holding a command
  command_slot_valid: boolean;
  command_slot_in_flight: boolean;
  command_slot_index: index_t;
  command_valid: boolean;
  command_index: index_t;
  command_busy: boolean;
  command_budget: 0..COMMAND_BUDGET;
  command_sent: array[connection_t] of 0..COMMAND_BUDGET;

  -- extractor holding a push
  push_valid: boolean;
  push: event_t;
  budget: 0..PUSH_BUDGET;

  -- scoreboard
  pushed_seq: array[connection_t] of seq_t;
  pushed_level: array[connection_t] of boolean;
  pushed_aps: array[connection_t] of seq_t;
  rise_owed: array[connection_t] of seq_t;
  aps_seen: array[index_t] of aps_update_t;
  map_seen: array[index_t] of boolean;

function has_bits(w: word_t): boolean;
begin
  return w.tx_pending | w.map_pending | w.recheck;
end;

function lane_work(): boolean;
begin
  return pending_count > 0 | command_slot_valid | exists e: entry_t do entry[e].valid end;
end;

function lane_busy(): boolean;
begin
  return lane_work() | aps_busy | map_valid;
end;

-- The inserter's own clock gate. Its message buffer, which the model leaves
-- out, keeps the gate open in the cycle of a release.
function inserter_enable(): boolean;
begin
  return bus_valid | hold_valid | release;
end;

function running(): boolean;
begin
  return phase != STOPPED;
end;

function gate_enable(): boolean;
begin
  return running() | lane_work() | push_valid | command_valid | lane_busy();
end;

-- Indexes stepped in the current phase
function searching(): boolean;
begin
  return phase = START | phase = READ_EVEN | phase = WRITE_ODD;
end;

function search_index(): index_t;
begin
  switch phase
  case START:
    return pair * 2;
  case READ_EVEN:
    return pair * 2 + 1;
  else
    return (pair * 2 + 2) % INDEXES;
  end;
end;

function writing(): boolean;
begin
  return phase = WRITE_EVEN | phase = WRITE_ODD;
end;

function write_index(): index_t;
begin
  if phase = WRITE_EVEN then
    return pair * 2;
  else
    return pair * 2 + 1;
  end;
end;

function carry_slot(i: index_t): 0..1;
begin
  return i % 2;
end;

function count_bits(): 0..INDEXES;
var
  total: 0..INDEXES;
begin
  total := 0;
  for i: index_t do
    if has_bits(bank[i]) then
      total := total + 1;
    end;
  end;
  return total;
end;

function quiet(): boolean;
begin
  return !push_valid & !command_valid & !command_busy & phase = STOPPED & !lane_busy() &
         !inserter_enable();
end;

-- Evaluate one visit, the way the lane loop does in its write cycle
procedure evaluate(i: index_t; c: carry_t; var w: word_t);
var
  old_effective: boolean;
  old_far: seq_t;
begin
  old_effective := w.effective;
  old_far := w.far;

  if c.command then
    w.commands := w.commands + 1;
  end;

  if c.valid then
    assert c.seq > w.last_seq "event evaluated out of order";
    w.last_seq := c.seq;
    w.level := c.level;
    w.effective := c.level | c.rise;
    w.recheck := c.rise & !c.level;
    if c.aps_valid then
      w.far := c.aps;
    end;
    if w.effective & i < CONNECTIONS then
      if rise_owed[i] <= c.seq then
        rise_owed[i] := 0;
      end;
    end;
  elsif w.recheck then
    w.effective := w.level;
    w.recheck := false;
  end;

  if w.effective != old_effective | w.far != old_far then
    w.tx_pending := true;
  end;
  if w.effective != old_effective then
    w.map_pending := true;
  end;
end;

startstate "after the initial sweep"
begin
  phase := STOPPED;
  pair := 0;
  for i: index_t do
    bank[i].level := false;
    bank[i].effective := false;
    bank[i].far := 0;
    bank[i].tx_pending := false;
    bank[i].map_pending := false;
    bank[i].recheck := false;
    bank[i].last_seq := 0;
    bank[i].commands := 0;
    aps_seen[i].index := i;
    aps_seen[i].effective := false;
    aps_seen[i].far := 0;
    map_seen[i] := false;
  end;
  dout_index := INDEXES - 1;
  dout := bank[INDEXES - 1];
  rd_index := INDEXES - 1;
  rd_data := bank[INDEXES - 1];
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
    entry[e].in_flight := false;
  end;
  for k: 0..1 do
    undefine carry[k];
    carry[k].valid := false;
    carry[k].command := false;
  end;
  command_slot_valid := false;
  command_slot_in_flight := false;
  undefine command_slot_index;
  command_valid := false;
  undefine command_index;
  command_busy := false;
  command_budget := COMMAND_BUDGET;
  pending_count := 0;
  aps_busy := false;
  bus_valid := false;
  undefine bus;
  hold_valid := false;
  undefine hold;
  release := false;
  map_valid := false;
  undefine map_out;
  push_valid := false;
  undefine push;
  budget := PUSH_BUDGET;
  for c: connection_t do
    pushed_seq[c] := 0;
    pushed_level[c] := false;
    pushed_aps[c] := 0;
    rise_owed[c] := 0;
    command_sent[c] := 0;
  end;
end;

-- Register block posts one command at a time
ruleset c: connection_t do
  rule "register block offers a command"
    !command_valid & !command_busy & command_budget > 0
  ==>
  begin
    command_budget := command_budget - 1;
    command_sent[c] := command_sent[c] + 1;
    command_valid := true;
    command_busy := true;
    command_index := c;
  end;
end;

-- Extractor offers a push and holds it until taken
ruleset c: connection_t; level: boolean; aps: boolean do
  rule "extractor offers a push"
    !push_valid & budget > 0
  ==>
  begin
    budget := budget - 1;
    pushed_seq[c] := pushed_seq[c] + 1;
    pushed_level[c] := level;
    if level then
      rise_owed[c] := pushed_seq[c];
    end;
    push_valid := true;
    push.index := c;
    push.level := level;
    push.aps_valid := aps;
    if aps then
      pushed_aps[c] := pushed_seq[c];
    end;
    push.seq := pushed_seq[c];
  end;
end;

-- One clock cycle. The lane steps when the sweep gate is open and the
-- inserter's side when its own gate is, each from the registers as they were at
-- the start of the cycle.
ruleset aps_ready: boolean; map_ready: boolean do
  rule "clock"
    gate_enable() | inserter_enable()
  ==>
  var
    lane_clock: boolean;
    inserter_clock: boolean;
    was_bus_valid: boolean;
    was_bus: aps_update_t;
    was_release: boolean;
    take: boolean;
    send: boolean;
    free_aps: boolean;
    free_map: boolean;
    taken: boolean;
    merged: boolean;
    i: index_t;
    k: 0..1;
    old: word_t;
    new: word_t;
    next_phase: phase_t;
    next_pair: pair_t;
    next_entry: array[entry_t] of entry_state_t;
    next_dout_index: index_t;
    next_dout: word_t;
  begin
    lane_clock := gate_enable();
    inserter_clock := inserter_enable();
    was_bus_valid := bus_valid;
    was_bus := bus;
    was_release := release;
    take := hold_valid & aps_ready;
    send := false;
    free_aps := !aps_busy;
    free_map := !map_valid;

    if lane_clock then
      next_entry := entry;
      next_dout_index := dout_index;
      next_dout := dout;

      -- search the buffer for the connection about to be read
      if searching() then
        i := search_index();
        assert !carry[carry_slot(i)].valid & !carry[carry_slot(i)].command
               "search overwrites a carried entry";
        if command_slot_valid & !command_slot_in_flight & command_slot_index = i then
          command_slot_in_flight := true;
          carry[carry_slot(i)].command := true;
        end;
        for e: entry_t do
          if entry[e].valid & !entry[e].in_flight & entry[e].index = i then
            next_entry[e].in_flight := true;
            carry[carry_slot(i)].valid := true;
            carry[carry_slot(i)].level := entry[e].level;
            carry[carry_slot(i)].rise := entry[e].rise;
            carry[carry_slot(i)].aps_valid := entry[e].aps_valid;
            if entry[e].aps_valid then
              carry[carry_slot(i)].aps := entry[e].aps;
            end;
            carry[carry_slot(i)].seq := entry[e].seq;
          end;
        end;
      end;

      -- read the even or odd index of the pair
      if phase = READ_EVEN | phase = READ_ODD then
        next_dout_index := pair * 2 + (phase = READ_ODD ? 1 : 0);
        next_dout := bank[next_dout_index];
      end;

      -- evaluate and write back
      if writing() then
        i := write_index();
        k := carry_slot(i);
        assert rd_index = i "write uses the read data of another index";
        old := rd_data;
        assert old = bank[i] "read data is stale at the write";
        new := old;
        evaluate(i, carry[k], new);

        if new.tx_pending & free_aps then
          send := true;
          bus.index := i;
          bus.effective := new.effective;
          bus.far := new.far;
          new.tx_pending := false;
        end;
        if new.map_pending & free_map then
          map_valid := true;
          map_out.index := i;
          map_out.selector := new.effective;
          new.map_pending := false;
        end;

        bank[i] := new;
        next_dout_index := i;
        next_dout := new;
        if has_bits(new) & !has_bits(old) then
          pending_count := pending_count + 1;
        elsif has_bits(old) & !has_bits(new) then
          pending_count := pending_count - 1;
        end;

        -- free the command slot and the entry that were in flight
        if carry[k].command then
          assert command_slot_valid & command_slot_in_flight & command_slot_index = i
                 "carried command has no slot in flight";
          command_slot_valid := false;
          command_slot_in_flight := false;
          undefine command_slot_index;
          command_busy := false;
        end;
        if carry[k].valid then
          taken := false;
          for e: entry_t do
            if entry[e].valid & entry[e].in_flight & entry[e].index = i then
              assert !taken "two entries in flight for one connection";
              taken := true;
              next_entry[e].valid := false;
              next_entry[e].in_flight := false;
              undefine next_entry[e].index;
              undefine next_entry[e].level;
              undefine next_entry[e].rise;
              undefine next_entry[e].aps_valid;
              undefine next_entry[e].aps;
              undefine next_entry[e].seq;
            end;
          end;
          assert taken "carried entry has no entry in flight";
        end;
        undefine carry[k];
        carry[k].valid := false;
        carry[k].command := false;
      end;

      -- take a command into the empty slot
      if command_valid & !command_slot_valid then
        command_slot_valid := true;
        command_slot_in_flight := false;
        command_slot_index := command_index;
        command_valid := false;
        undefine command_index;
      end;

      -- take the push by merge or into a free entry
      if push_valid then
        merged := false;
        for e: entry_t do
          if entry[e].valid & !entry[e].in_flight & entry[e].index = push.index &
             !(searching() & search_index() = push.index) then
            merged := true;
            next_entry[e].level := push.level;
            next_entry[e].rise := entry[e].rise | push.level;
            if push.aps_valid then
              next_entry[e].aps_valid := true;
              next_entry[e].aps := push.seq;
            end;
            next_entry[e].seq := push.seq;
          end;
        end;
        if !merged then
          for e: entry_t do
            if !merged & !entry[e].valid then
              merged := true;
              next_entry[e].valid := true;
              next_entry[e].in_flight := false;
              next_entry[e].index := push.index;
              next_entry[e].level := push.level;
              next_entry[e].rise := push.level;
              next_entry[e].aps_valid := push.aps_valid;
              if push.aps_valid then
                next_entry[e].aps := push.seq;
              else
                undefine next_entry[e].aps;
              end;
              next_entry[e].seq := push.seq;
            end;
          end;
        end;
        if merged then
          push_valid := false;
          undefine push;
        end;
      end;

      -- the bus carries a send for one cycle, and the busy copy waits for the release
      bus_valid := send;
      if !send then
        undefine bus;
      end;
      aps_busy := send | (aps_busy & !was_release);

      -- map unit takes the output register
      if !free_map & map_ready then
        map_seen[map_out.index] := map_out.selector;
        map_valid := false;
        undefine map_out;
      end;

      -- step the sweep
      next_phase := phase;
      next_pair := pair;
      switch phase
      case STOPPED:
        if lane_work() then
          next_phase := START;
        end;
      case START:
        next_phase := READ_EVEN;
      case READ_EVEN:
        next_phase := READ_ODD;
      case READ_ODD:
        next_phase := WRITE_EVEN;
      case WRITE_EVEN:
        next_phase := WRITE_ODD;
      case WRITE_ODD:
        next_pair := (pair + 1) % (INDEXES / 2);
        if lane_work() then
          next_phase := READ_EVEN;
        else
          next_phase := STOPPED;
        end;
      end;

      -- capture the macro output
      rd_index := dout_index;
      rd_data := dout;
      dout_index := next_dout_index;
      dout := next_dout;

      entry := next_entry;
      phase := next_phase;
      pair := next_pair;
    end;

    -- inserter: take the holding register, release it to the lane one cycle
    -- later, and land the bus
    if inserter_clock then
      if take then
        aps_seen[hold.index] := hold;
      end;
      release := take;
      if was_bus_valid then
        hold_valid := true;
        hold := was_bus;
      elsif take then
        hold_valid := false;
        undefine hold;
      end;
    end;
  end;
end;

-- Let the model idle once everything has drained
rule "idle"
  quiet()
==>
begin
end;

-- Ownership
invariant "one entry in flight per connection"
  forall e: entry_t do
    forall f: entry_t do
      e != f & entry[e].valid & entry[f].valid & entry[e].index = entry[f].index ->
        !(entry[e].in_flight & entry[f].in_flight) &
        (entry[e].in_flight | entry[f].in_flight)
    end
  end;

invariant "in-flight entry belongs to the pair being evaluated"
  forall e: entry_t do
    entry[e].valid & entry[e].in_flight ->
      running() & carry[carry_slot(entry[e].index)].valid & entry[e].index / 2 = pair
  end;

-- APS handoff
invariant "one update in flight for the stream"
  !(bus_valid & hold_valid) & !(bus_valid & release) & !(hold_valid & release);

invariant "update in flight keeps its stream busy"
  bus_valid | hold_valid | release -> aps_busy;

invariant "release meets a running lane clock"
  release -> gate_enable();

-- Data
invariant "pending count matches the bank"
  pending_count = count_bits();

invariant "stopped sweep leaves no work"
  phase = STOPPED & !lane_work() ->
    forall i: index_t do !has_bits(bank[i]) end;

invariant "quiet lane holds the latest message"
  quiet() ->
    forall c: connection_t do
      bank[c].last_seq = pushed_seq[c] &
      bank[c].level = pushed_level[c] &
      bank[c].effective = pushed_level[c] &
      bank[c].far = pushed_aps[c] &
      bank[c].commands = command_sent[c] &
      rise_owed[c] = 0 &
      aps_seen[c].effective = bank[c].effective &
      aps_seen[c].far = bank[c].far &
      map_seen[c] = bank[c].effective
    end;

-- Progress
liveness "push is taken"
  !push_valid;

liveness "sweep stops"
  phase = STOPPED & !lane_work();
