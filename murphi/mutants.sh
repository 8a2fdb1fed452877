#!/usr/bin/env bash
# Murphi model mutants

set -u

build=${1:?build folder}
filter=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
threads=${MURPHI_MUTANT_THREADS:-1}
limit=${MURPHI_TIME_LIMIT:-300}
caught=0
missed=0

mkdir -p "$build/mutants"

# Build one mutant, run it and compare the failing check
mutant() {
  local model=$1 name=$2 expected=$3
  shift 3
  local stem="$build/mutants/${model}_${name}"
  local base="$build/mutants/${model}_${name}.base.m"
  local expression

  if [ -n "$filter" ] && [[ "$model $name" != *"$filter"* ]]; then
    return
  fi

  # Mutate the run that passes, so the planted bug is the first error found
  cp "$here/$model.m" "$base"
  if [ "$model" = aps_exchange ]; then
    sed -i -e 's/^  SIGNAL_BREAKS_TIES: false;/  SIGNAL_BREAKS_TIES: true;/' "$base"
  fi
  cp "$base" "$stem.m"
  for expression in "$@"; do
    sed -i -e "$expression" "$stem.m"
  done
  if cmp -s "$base" "$stem.m"; then
    echo "MISSED  $model $name: the edit matched nothing"
    missed=$((missed + 1))
    return
  fi

  if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off --output "$stem.c" "$stem.m" > "$stem.gen.log" 2>&1 ||
     ! cc -std=c11 -O2 -mcx16 -o "$stem" "$stem.c" -lpthread > "$stem.cc.log" 2>&1; then
    echo "MISSED  $model $name: does not build"
    missed=$((missed + 1))
    return
  fi

  timeout "$limit" "$stem" > "$stem.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    echo "MISSED  $model $name: no error found"
    missed=$((missed + 1))
  elif grep -q -- "$expected" "$stem.log"; then
    echo "CAUGHT  $model $name: $expected"
    caught=$((caught + 1))
  else
    echo "MISSED  $model $name: exit $status, not by '$expected'"
    grep -m1 -E "failed|deadlock|error" "$stem.log" | sed 's/^/        /'
    missed=$((missed + 1))
  fi
}

# APS exchange
mutant aps_exchange tie_break_on_nr \
  'settled ends agree' \
  's/SIGNAL_BREAKS_TIES & local.request = REQ_SD &/SIGNAL_BREAKS_TIES \&/'
mutant aps_exchange holdoff_waits_for_wtr \
  'hold-off runs while a defect waits' \
  's/^  if start_holdoff then/  if start_holdoff \& n.timer_kind != TIMER_WTR then/'
mutant aps_exchange wtr_never_started \
  'wait-to-restore runs while it is sent' \
  's/^    n.timer_kind := TIMER_WTR;/    n.timer_kind := TIMER_NONE;/'
mutant aps_exchange dnr_forgotten \
  'stable visit changes nothing' \
  's/ | n.tx_request = REQ_DNR |$/ |/'
mutant aps_exchange signal_change_not_sent \
  'stable far end sees the transmitted APS' \
  's/^  if n.tx_request != old_request | n.signal != old_signal then/  if n.tx_request != old_request then/'
mutant aps_exchange follower_keeps_selector \
  'same defects give the same selector' \
  's/^  n.selector := n.signal;/  n.selector := local.signal;/' \
  '/^invariant "stable ends follow the higher request"/,/^$/s/^  stable() ->/  false ->/' \
  '/^invariant "stable selector is bridged at the far end"/,/^$/s/^  stable() ->/  false ->/'
# One change and a one-deep channel settle within 6 messages without the bug
mutant aps_exchange answer_every_aps \
  'APS exchange does not settle' \
  's/^  CHANGE_BUDGET: .*/  CHANGE_BUDGET: 1;/' \
  's/^  CHANNEL_DEPTH: .*/  CHANNEL_DEPTH: 1;/' \
  's/^  SETTLE_SEND_LIMIT: .*/  SETTLE_SEND_LIMIT: 6;/' \
  's/^      n.far_bridged := n.aps.bridged;/      n.far_bridged := n.aps.bridged;\n      n.tx_pending := true;/'
mutant aps_exchange far_end_always_wins \
  'stable ends follow the higher request' \
  's/^     ((local.request > far_rank |/     ((local.request > far_rank \& false |/'
mutant aps_exchange follower_sends_rr \
  'far-end APS with an invalid request' \
  's/^      n.tx_request := REQ_NR;/      n.tx_request := REQ_RR;/'
mutant aps_exchange no_rule_after_quiescence \
  'deadlock' \
  's/^  quiescent()$/  quiescent() \& false/'
mutant aps_exchange type_mismatch \
  'far-end APS with a type mismatch' \
  's/^    n.out.type_b := one_to_one_at(n);/    n.out.type_b := true;/'
mutant aps_exchange wtr_not_restored \
  'wait-to-restore runs while it is sent' \
  's/^  if n.timer_kind = TIMER_NONE \& n.tx_request = REQ_WTR then/  if n.timer_kind = TIMER_NONE \& n.tx_request = REQ_WTR \& old_request != REQ_WTR then/'

# Change after Release 1.1, from the two-ended run that passes
eco_ends='s/^  A_RELEASE: .*/  A_RELEASE: RELEASE_ECO;/'
eco_far='s/^  B_RELEASE: .*/  B_RELEASE: RELEASE_ECO;/'
eco_clear='s/^  EXERCISE_CLEAR_KEEPS_DNR: .*/  EXERCISE_CLEAR_KEEPS_DNR: true;/'
eco_rr='s/^  RR_KEEPS_DNR: .*/  RR_KEEPS_DNR: true;/'
mutant aps_exchange eco_manual_switch_kept \
  'stored manual switch is never below a higher top request' \
  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
  's/^  if n.changed \& (n.command = CMD_MS | n.command = CMD_MS_W) \& n.request > REQ_MS then/  if false then/'
mutant aps_exchange eco_ms_w_never_yields \
  'stable selector is bridged at the far end' \
  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
  's/^      !(n.changed \& MS_W_YIELDS \& /      !(false \& /'
mutant aps_exchange eco_exercise_from_dnr_state \
  'exercise from DNR leaves both ends on protection' \
  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
  's/^      result.signal := n.selector;/      result.signal := dnr_state;/'
mutant aps_exchange eco_exercise_answered_with_nr \
  'exercise from DNR leaves both ends on protection' \
  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
  's/^      n.tx_request := REQ_RR;/      n.tx_request := REQ_NR;/'
# Cut to 1+1, non-revertive and hold-off zero, where its counterexample lies, to fit the limit
mutant aps_exchange eco_rr_ranked_by_code \
  'exercise from DNR leaves both ends on protection' \
  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
  's/^  ONE_TO_ONE: .*/  ONE_TO_ONE: false;/' \
  's/^  REVERTIVE_START: .*/  REVERTIVE_START: false;/' \
  's/^  BOTH_HOLDOFFS: .*/  BOTH_HOLDOFFS: false;/' \
  's/^  if n.changed \& RR_RANKS_AS_NR \& n.far_request = REQ_RR then/  if false then/'

# Release 2.0, from cut-down runs of two Release 2.0 ends that pass
r20_ends='s/^  A_RELEASE: .*/  A_RELEASE: RELEASE_2_0;/'
r20_far='s/^  B_RELEASE: .*/  B_RELEASE: RELEASE_2_0;/'
one_to_one='s/^  ONE_PLUS_ONE: .*/  ONE_PLUS_ONE: false;/'
non_revertive='s/^  REVERTIVE_START: .*/  REVERTIVE_START: false;/'
holdoff_zero='s/^  BOTH_HOLDOFFS: .*/  BOTH_HOLDOFFS: false;/'
bad_aps='s/^  BAD_APS: .*/  BAD_APS: true;/'
mutant aps_exchange r20_ms_clear_ends_dnr \
  'cleared switch leaves a non-revertive pair on protection' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" \
  's/^                   (n.command = CMD_FS | n.command = CMD_MS));/                   n.command = CMD_FS);/'
mutant aps_exchange r20_ms_not_in_dnr \
  'cleared switch leaves a non-revertive pair on protection' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" \
  's/^           (n.tx_request = REQ_FS | n.tx_request = REQ_MS) \& n.signal) |/           n.tx_request = REQ_FS \& n.signal) |/'
mutant aps_exchange r20_follower_judged_late \
  'cleared switch leaves a non-revertive pair on protection' \
  "$r20_ends" "$r20_far" "$non_revertive" "$holdoff_zero" \
  's/^  local := local_request(n, clear_now, wtr_done, wtr_entered, followed);/  local := local_request(n, clear_now, wtr_done, wtr_entered, follows_switch(n));/'
mutant aps_exchange r20_r_bit_not_read \
  'revertive ends rest on working after wait-to-restore' \
  "$r20_ends" "$r20_far" "$one_to_one" "$holdoff_zero" \
  's/^  MODE_WRITES: .*/  MODE_WRITES: true;/' \
  's/^  SWITCHES: .*/  SWITCHES: false;/' \
  's/^        n.far_revertive := n.aps.type_r;/        n.far_revertive := false;/'
mutant aps_exchange r20_confirm_after_one_tick \
  'flag only after three tick boundaries' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" "$bad_aps" \
  's/^      if n.ticks = CONFIRM_TICKS then/      if n.ticks = 1 then/'
mutant aps_exchange r20_marking_visit_counts \
  'flag only after three tick boundaries' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" "$bad_aps" \
  's/^    if n.mark \& !marked_now \& !n.fop_inv \& !n.fop_pm then/    if n.mark \& !n.fop_inv \& !n.fop_pm then/'
mutant aps_exchange r20_count_restarted \
  'third tick boundary raises the flag' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" "$bad_aps" \
  '/keep the far end on its last accepted APS/,/^      end;/s/^      if !n.mark then/      if true then/'
mutant aps_exchange r20_mark_kept \
  'mark follows a bad APS' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" "$bad_aps" \
  's/^      n.mark := false;/      n.mark := n.mark;/'
mutant aps_exchange r20_flags_swapped \
  'flags give the reasons of the latest bad APS' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" "$bad_aps" \
  's/^        n.fop_inv := n.reason_inv;/        n.fop_inv := n.reason_pm;/' \
  's/^        n.fop_pm := n.reason_pm;/        n.fop_pm := n.reason_inv;/'
mutant aps_exchange r20_far_dropped_at_mark \
  'marked far end stays active' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" "$bad_aps" \
  's/^        marked_now := true;/        marked_now := true;\n        n.far_active := false;/'
# The same bug with the narrower check off, so that the goal is seen to fail
mutant aps_exchange r20_bad_aps_moves_traffic \
  'bad APS moves no selector' \
  "$r20_ends" "$r20_far" "$one_to_one" "$non_revertive" "$holdoff_zero" "$bad_aps" \
  's/^        marked_now := true;/        marked_now := true;\n        n.far_active := false;/' \
  '/^invariant "marked far end stays active"/,/^$/s/^    node\[x\].mark \& .*/    true/'

# Lane pipeline
mutant lane_pipeline merge_while_searched \
  'quiet lane holds the latest message' \
  's/^             !(searching() \& search_index() = push.index) then/             true then/'
mutant lane_pipeline merge_into_in_flight \
  'quiet lane holds the latest message' \
  's/^          if entry\[e\].valid \& !entry\[e\].in_flight \& entry\[e\].index = push.index \&/          if entry[e].valid \& entry[e].index = push.index \&/'
mutant lane_pipeline rise_not_kept \
  'quiet lane holds the latest message' \
  's/next_entry\[e\].rise := entry\[e\].rise | push.level;/next_entry[e].rise := push.level;/'
mutant lane_pipeline recheck_not_set \
  'quiet lane holds the latest message' \
  's/^    w.recheck := c.rise \& !c.level;/    w.recheck := false;/'
mutant lane_pipeline count_misses_new_bits \
  'pending count matches the bank' \
  's/^          pending_count := pending_count + 1;/          pending_count := pending_count;/'
mutant lane_pipeline stop_ignores_pending \
  'stopped sweep leaves no work' \
  's/^  return pending_count > 0 | command_slot_valid | exists/  return command_slot_valid | exists/'
mutant lane_pipeline handoff_to_full_register \
  'one update in flight for the stream' \
  's/^        if new.tx_pending \& free_aps then/        if new.tx_pending then/'
mutant lane_pipeline gate_ignores_push \
  'deadlock' \
  's/^  return running() | lane_work() | push_valid | command_valid | lane_busy();/  return running() | lane_work() | command_valid | aps_busy | map_valid;/'
mutant lane_pipeline gate_ignores_output \
  'deadlock' \
  's/^  return running() | lane_work() | push_valid | command_valid | lane_busy();/  return running() | lane_work() | push_valid | command_valid;/' \
  '/^invariant "release meets a running lane clock"/,/^$/s/^  release ->/  false ->/'
mutant lane_pipeline gate_ignores_busy_stream \
  'release meets a running lane clock' \
  's/^  return lane_work() | aps_busy | map_valid;/  return lane_work() | map_valid;/'
mutant lane_pipeline release_ignored \
  'sweep stops' \
  's/^      aps_busy := send | (aps_busy \& !was_release);/      aps_busy := send | aps_busy;/'
mutant lane_pipeline early_release \
  'update in flight keeps its stream busy' \
  's/^      release := take;/      release := take | was_bus_valid;/' \
  '/^invariant "one update in flight for the stream"/,/^$/s/^  !(bus_valid.*/  true;/'
mutant lane_pipeline free_every_entry \
  'two entries in flight for one connection' \
  's/^            if entry\[e\].valid \& entry\[e\].in_flight \& entry\[e\].index = i then/            if entry[e].valid \& entry[e].index = i then/'
mutant lane_pipeline search_misses_odd \
  'search overwrites a carried entry' \
  '/^function search_index/,/^end;/s/return pair \* 2 + 1;/return pair * 2;/'
mutant lane_pipeline merge_disabled \
  'one entry in flight per connection' \
  's/^          if entry\[e\].valid \& !entry\[e\].in_flight \& entry\[e\].index = push.index \&/          if false \&/'
mutant lane_pipeline entry_kept_at_write \
  'in-flight entry belongs to the pair being evaluated' \
  '/-- free the command slot/,/assert taken/s/next_entry\[e\].valid := false;/next_entry[e].valid := true;/' \
  '/-- free the command slot/,/assert taken/s/next_entry\[e\].in_flight := false;/next_entry[e].in_flight := true;/' \
  '/-- free the command slot/,/assert taken/{/undefine next_entry/d}'
mutant lane_pipeline allocate_only_while_running \
  'push is taken' \
  's/^            if !merged \& !entry\[e\].valid then/            if !merged \& !entry[e].valid \& running() then/'
mutant lane_pipeline sweep_never_stops \
  'sweep stops' \
  '/^      case WRITE_ODD:/,/^      end;/s/^        if lane_work() then/        if true then/'
mutant lane_pipeline entry_searched_twice \
  'event evaluated out of order' \
  '/-- free the command slot/,/assert taken/s/next_entry\[e\].valid := false;/next_entry[e].valid := true;/' \
  '/-- free the command slot/,/assert taken/{/undefine next_entry/d}' \
  '/^invariant "one entry in flight per connection"/,/^$/s/^      e != f \&/      false \&/'
mutant lane_pipeline odd_read_from_even \
  'write uses the read data of another index' \
  's/(phase = READ_ODD ? 1 : 0)/0/'
mutant lane_pipeline read_wrong_word \
  'read data is stale at the write' \
  's/^        next_dout := bank\[next_dout_index\];/        next_dout := bank[(next_dout_index + 1) % INDEXES];/'
mutant lane_pipeline search_leaves_entry_waiting \
  'carried entry has no entry in flight' \
  's/^            next_entry\[e\].in_flight := true;/            next_entry[e].in_flight := false;/' \
  '/^invariant "one entry in flight per connection"/,/^$/s/^      e != f \&/      false \&/'
mutant lane_pipeline search_leaves_command_waiting \
  'carried command has no slot in flight' \
  's/^  COMMAND_BUDGET: .*/  COMMAND_BUDGET: 1;/' \
  's/^          command_slot_in_flight := true;/          command_slot_in_flight := false;/'
mutant lane_pipeline command_dropped \
  'quiet lane holds the latest message' \
  's/^  COMMAND_BUDGET: .*/  COMMAND_BUDGET: 1;/' \
  's/^    w.commands := w.commands + 1;/    w.commands := w.commands;/'

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
