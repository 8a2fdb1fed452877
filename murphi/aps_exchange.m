-- Two-ended APS exchange
--
-- Cut down to finish in five minutes. A round allows two rises or operator
-- commands over both ends, while clears are free, and each direction holds at
-- most two messages between the output register and the receiving lane. Both
-- ends start enabled, configured alike and in step. Enabling, configuration
-- changes, protocol-failure recovery, merged defect pulses and timer durations
-- are left out (a running timer may expire at any step).

const
  CHANNEL_DEPTH: 2;
  CHANGE_BUDGET: 2;
  SETTLE_SEND_LIMIT: 16;

  -- True, as specified: a far-end SD with signal 1 beats a local SD with signal 0.
  -- The earlier rule (false) leaves SD-W at one end and SD-P at the other
  -- selecting different paths. Applying the same tie break to NR locks both ends
  -- on protection after a forced switch is cleared.
  SIGNAL_BREAKS_TIES: true;

  REQ_NR: 0;
  REQ_DNR: 1;
  REQ_RR: 2;
  REQ_EXER: 4;
  REQ_WTR: 5;
  REQ_MS: 7;
  REQ_SD: 9;
  REQ_SF: 11;
  REQ_FS: 13;
  REQ_SFP: 14;
  REQ_LO: 15;

type
  node_t: scalarset(2);
  code_t: 0..15;
  defect_t: enum {SF_W, SD_W, SF_P, SD_P};
  operator_t: enum {CMD_NONE, CMD_LO, CMD_FS, CMD_MS, CMD_EXER};
  timer_kind_t: enum {TIMER_NONE, TIMER_HOLDOFF, TIMER_WTR};
  defects_t: array[defect_t] of boolean;

  choice_t: record
    request: code_t;
    signal: boolean;
  end;

  aps_t: record
    request: code_t;
    type_b: boolean;
    signal: boolean;
    bridged: boolean;
  end;

  slot_t: 0..CHANNEL_DEPTH - 1;
  count_t: 0..CHANNEL_DEPTH;

  channel_t: record
    count: count_t;
    slot: array[slot_t] of aps_t;
  end;

  node_state_t: record
    holdoff: boolean;
    line: defects_t;

    event_valid: boolean;
    aps_valid: boolean;
    aps: aps_t;
    command_valid: boolean;
    command_value: operator_t;
    expired: boolean;

    level: defects_t;
    effective: defects_t;
    request: code_t;
    signal: boolean;
    selector: boolean;
    bridge: boolean;
    tx_request: code_t;
    far_request: code_t;
    far_signal: boolean;
    far_bridged: boolean;
    command: operator_t;
    timer_kind: timer_kind_t;
    tx_pending: boolean;

    out_valid: boolean;
    out: aps_t;
  end;

var
  one_to_one: boolean;
  revertive: boolean;
  settling: boolean;
  budget: 0..CHANGE_BUDGET;
  settle_sends: 0..SETTLE_SEND_LIMIT;
  node: array[node_t] of node_state_t;
  channel: array[node_t] of channel_t;

function other(x: node_t): node_t;
var
  result: node_t;
begin
  for n: node_t do
    if n != x then
      result := n;
    end;
  end;
  return result;
end;

function is_sf_or_sd(request: code_t): boolean;
begin
  return request = REQ_SF | request = REQ_SD;
end;

function valid_request(request: code_t): boolean;
begin
  return request = REQ_NR | request = REQ_DNR | request = REQ_EXER |
         request = REQ_WTR | request = REQ_MS | request = REQ_SD | request = REQ_SF |
         request = REQ_FS | request = REQ_SFP | request = REQ_LO;
end;

function waiting_defect(n: node_state_t): boolean;
begin
  return exists d: defect_t do n.level[d] & !n.effective[d] end;
end;

-- Local request table, first match wins
function local_request(n: node_state_t; clear_now: boolean; wtr_done: boolean): choice_t;
var
  result: choice_t;
  wtr_state: boolean;
  dnr_state: boolean;
begin
  wtr_state := revertive & !clear_now &
               ((is_sf_or_sd(n.tx_request) & n.signal) |
                (n.tx_request = REQ_WTR & !wtr_done));
  dnr_state := !revertive & !clear_now &
               ((is_sf_or_sd(n.tx_request) & n.signal) | n.tx_request = REQ_DNR);

  if n.command = CMD_LO then
    result.request := REQ_LO; result.signal := false;
  elsif n.effective[SF_P] then
    result.request := REQ_SFP; result.signal := false;
  elsif n.command = CMD_FS then
    result.request := REQ_FS; result.signal := true;
  elsif n.effective[SF_W] then
    result.request := REQ_SF; result.signal := true;
  elsif n.effective[SD_W] then
    result.request := REQ_SD; result.signal := true;
  elsif n.effective[SD_P] then
    result.request := REQ_SD; result.signal := false;
  elsif n.command = CMD_MS then
    result.request := REQ_MS; result.signal := true;
  elsif wtr_state then
    result.request := REQ_WTR; result.signal := true;
  elsif n.command = CMD_EXER then
    result.request := REQ_EXER; result.signal := false;
  elsif dnr_state then
    result.request := REQ_DNR; result.signal := true;
  else
    result.request := REQ_NR; result.signal := false;
  end;
  return result;
end;

-- One visit of the connection
procedure evaluate(var n: node_state_t);
var
  clear_now: boolean;
  wtr_done: boolean;
  start_holdoff: boolean;
  local: choice_t;
  old_request: code_t;
  old_signal: boolean;
begin
  clear_now := false;
  wtr_done := false;
  start_holdoff := false;
  old_request := n.tx_request;
  old_signal := n.signal;

  -- apply the command first
  if n.command_valid then
    clear_now := n.command_value = CMD_NONE;
    n.command := n.command_value;
    n.command_valid := false;
    undefine n.command_value;
  end;

  -- accept the far-end APS
  if n.aps_valid then
    assert n.aps.type_b = one_to_one "far-end APS with a type mismatch";
    assert valid_request(n.aps.request) & n.aps.bridged = n.aps.signal
           "far-end APS with an invalid request";
    n.far_request := n.aps.request;
    n.far_signal := n.aps.signal;
    n.far_bridged := n.aps.bridged;
    n.aps_valid := false;
    undefine n.aps;
  end;

  -- take a timer expiry
  if n.expired then
    if n.timer_kind = TIMER_HOLDOFF then
      for d: defect_t do
        if n.level[d] then
          n.effective[d] := true;
        end;
      end;
    else
      wtr_done := true;
    end;
    n.timer_kind := TIMER_NONE;
    n.expired := false;
  end;

  -- apply the defect levels
  if n.event_valid then
    for d: defect_t do
      if n.line[d] & !n.level[d] then
        if n.holdoff then
          start_holdoff := true;
        else
          n.effective[d] := true;
        end;
      end;
      if !n.line[d] then
        n.effective[d] := false;
      end;
      n.level[d] := n.line[d];
    end;
    n.event_valid := false;
  end;

  -- start or stop the hold-off
  if start_holdoff then
    n.timer_kind := TIMER_HOLDOFF;
  elsif n.timer_kind = TIMER_HOLDOFF & !waiting_defect(n) then
    n.timer_kind := TIMER_NONE;
  end;

  -- pick the top request
  local := local_request(n, clear_now, wtr_done);
  if local.request > n.far_request |
     (local.request = n.far_request &
      !(SIGNAL_BREAKS_TIES & local.request = REQ_SD & n.far_signal & !local.signal)) then
    n.request := local.request;
    n.signal := local.signal;
    n.tx_request := local.request;
  else
    n.request := n.far_request;
    n.signal := n.far_signal;
    n.tx_request := REQ_NR;
  end;
  n.selector := n.signal;
  n.bridge := one_to_one -> n.signal;

  -- start or stop wait-to-restore
  if n.timer_kind = TIMER_NONE & n.tx_request = REQ_WTR then
    n.timer_kind := TIMER_WTR;
  elsif n.timer_kind = TIMER_WTR & n.tx_request != REQ_WTR then
    n.timer_kind := TIMER_NONE;
  end;

  -- hand the APS to the output register
  if n.tx_request != old_request | n.signal != old_signal then
    n.tx_pending := true;
  end;
  if n.tx_pending & !n.out_valid then
    n.out.request := n.tx_request;
    n.out.type_b := one_to_one;
    n.out.signal := n.signal;
    n.out.bridged := n.signal;
    n.out_valid := true;
    n.tx_pending := false;
  end;
end;

function has_work(n: node_state_t): boolean;
begin
  return n.event_valid | n.aps_valid | n.command_valid | n.expired |
         (n.tx_pending & !n.out_valid);
end;

function node_stable(x: node_t): boolean;
begin
  return !has_work(node[x]) & !node[x].tx_pending & !node[x].out_valid &
         channel[x].count = 0;
end;

function stable(): boolean;
begin
  return forall x: node_t do node_stable(x) end;
end;

function quiescent(): boolean;
begin
  return settling & stable() &
         forall x: node_t do
           node[x].command = CMD_NONE & node[x].timer_kind = TIMER_NONE &
           forall d: defect_t do !node[x].line[d] end
         end;
end;

function resting_code(x: node_t): code_t;
var
  local: choice_t;
begin
  local := local_request(node[x], false, false);
  return local.request;
end;

function resting_signal(x: node_t): boolean;
var
  local: choice_t;
begin
  local := local_request(node[x], false, false);
  return local.signal;
end;

function visit_changes(x: node_t): boolean;
var
  copy: node_state_t;
begin
  copy := node[x];
  evaluate(copy);
  return copy.request != node[x].request | copy.signal != node[x].signal |
         copy.tx_request != node[x].tx_request |
         copy.timer_kind != node[x].timer_kind |
         copy.tx_pending != node[x].tx_pending |
         copy.out_valid != node[x].out_valid |
         exists d: defect_t do copy.effective[d] != node[x].effective[d] end;
end;

-- Start with both ends idle on working
ruleset arch: boolean; mode: boolean; holdoff_a: boolean; holdoff_b: boolean do
startstate "idle"
var
  first: boolean;
begin
  one_to_one := arch;
  revertive := mode;
  settling := false;
  budget := CHANGE_BUDGET;
  settle_sends := 0;
  for x: node_t do
    undefine node[x];
    node[x].holdoff := false;
    for d: defect_t do
      node[x].line[d] := false;
      node[x].level[d] := false;
      node[x].effective[d] := false;
    end;
    node[x].event_valid := false;
    node[x].aps_valid := false;
    node[x].command_valid := false;
    node[x].expired := false;
    node[x].request := REQ_NR;
    node[x].signal := false;
    node[x].selector := false;
    node[x].bridge := !arch;
    node[x].tx_request := REQ_NR;
    node[x].far_request := REQ_NR;
    node[x].far_signal := false;
    node[x].far_bridged := false;
    node[x].command := CMD_NONE;
    node[x].timer_kind := TIMER_NONE;
    node[x].tx_pending := false;
    node[x].out_valid := false;
    undefine channel[x];
    channel[x].count := 0;
  end;

  -- give the ends their own hold-off settings
  first := true;
  for x: node_t do
    if first then
      node[x].holdoff := holdoff_a;
    else
      node[x].holdoff := holdoff_b;
    end;
    first := false;
  end;
end;
end;

-- Line conditions and operator
ruleset x: node_t; d: defect_t do
  rule "line defect rises"
    !settling & budget > 0 & !node[x].line[d]
  ==>
  begin
    node[x].line[d] := true;
    node[x].event_valid := true;
    budget := budget - 1;
  end;

  rule "line defect clears"
    node[x].line[d]
  ==>
  begin
    node[x].line[d] := false;
    node[x].event_valid := true;
  end;
end;

ruleset x: node_t; value: operator_t do
  rule "operator command"
    !settling & budget > 0 & !node[x].command_valid
  ==>
  begin
    node[x].command_valid := true;
    node[x].command_value := value;
    budget := budget - 1;
  end;
end;

ruleset x: node_t do
  rule "operator clears the command"
    !node[x].command_valid & node[x].command != CMD_NONE
  ==>
  begin
    node[x].command_valid := true;
    node[x].command_value := CMD_NONE;
  end;
end;

rule "settle"
  !settling
==>
begin
  settling := true;
  budget := 0;
end;

rule "start again"
  quiescent()
==>
begin
  settling := false;
  budget := CHANGE_BUDGET;
  settle_sends := 0;
end;

-- Timers and visits
ruleset x: node_t do
  rule "timer expires"
    node[x].timer_kind != TIMER_NONE & !node[x].expired
  ==>
  begin
    node[x].expired := true;
  end;

  rule "visit"
    has_work(node[x])
  ==>
  begin
    evaluate(node[x]);
  end;
end;

-- APS channel
ruleset x: node_t do
  rule "send APS"
    node[x].out_valid & channel[x].count < CHANNEL_DEPTH
  ==>
  begin
    channel[x].slot[channel[x].count] := node[x].out;
    channel[x].count := channel[x].count + 1;
    node[x].out_valid := false;
    undefine node[x].out;
    if settling then
      assert settle_sends < SETTLE_SEND_LIMIT "APS exchange does not settle";
      settle_sends := settle_sends + 1;
    end;
  end;

  rule "deliver APS"
    channel[x].count > 0
  ==>
  var
    y: node_t;
  begin
    y := other(x);
    node[y].aps := channel[x].slot[0];
    node[y].aps_valid := true;
    for i: slot_t do
      if i + 1 < channel[x].count then
        channel[x].slot[i] := channel[x].slot[i + 1];
      end;
    end;
    channel[x].count := channel[x].count - 1;
    undefine channel[x].slot[channel[x].count];
  end;
end;

-- Checks
invariant "hold-off runs while a defect waits"
  forall x: node_t do
    !has_work(node[x]) & waiting_defect(node[x]) -> node[x].timer_kind = TIMER_HOLDOFF
  end;

invariant "wait-to-restore runs while it is sent"
  forall x: node_t do
    !has_work(node[x]) & node[x].tx_request = REQ_WTR ->
      node[x].timer_kind != TIMER_NONE
  end;

invariant "stable visit changes nothing"
  forall x: node_t do
    node_stable(x) -> !visit_changes(x)
  end;

invariant "stable far end sees the transmitted APS"
  stable() ->
    forall x: node_t do
      node[other(x)].far_request = node[x].tx_request &
      node[other(x)].far_signal = node[x].signal
    end;

invariant "same defects give the same selector"
  stable() &
  (forall x: node_t do node[x].command = CMD_NONE end) &
  (forall x: node_t do
     forall d: defect_t do
       node[x].effective[d] = node[other(x)].effective[d] &
       node[x].level[d] = node[other(x)].level[d]
     end
   end) ->
    forall x: node_t do node[x].selector = node[other(x)].selector end;

invariant "stable ends follow the higher request"
  stable() ->
    forall x: node_t do
      resting_code(x) > resting_code(other(x)) ->
        node[x].selector = resting_signal(x) & node[other(x)].selector = resting_signal(x)
    end;

invariant "stable selector is bridged at the far end"
  stable() ->
    forall x: node_t do
      node[x].selector = node[other(x)].selector &
      (node[x].selector -> node[other(x)].bridge) &
      (one_to_one & !node[x].selector -> !node[other(x)].bridge)
    end;

invariant "settled ends agree"
  quiescent() ->
    forall x: node_t do
      node[x].selector = node[other(x)].selector &
      node[x].bridge = node[other(x)].bridge &
      (revertive -> !node[x].selector & node[x].request = REQ_NR)
    end;
