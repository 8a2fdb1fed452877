--- a/murphi/README.rst
+++ b/murphi/README.rst
@@ -12,7 +12,7 @@ Running the models
 ------------------
 
 ``make model`` builds every run with rumur, compiles the C checker with
-``cc -std=c11 -O2 -mcx16 ... -lpthread`` and runs it with two threads and a
+``cc -std=c11 -O2 -mcx16 ... -lpthread`` and runs it with four threads and a
 limit of 300 s. Each run writes its log to ``build/murphi/RUN.log``, and the
 table of results goes to ``build/murphi/summary.txt``. A run that fails, hits
 the time limit or prints no result fails the target. ``make model-tools``
@@ -26,49 +26,95 @@ Until the top Makefile includes ``murphi/murphi.mk``, you can call
 
 A run is a model with some of its constants changed by ``run.sh``:
 
-======================  ==============  =========================================
-Run                     Model           Constants changed
-======================  ==============  =========================================
-aps_exchange            aps_exchange    none (the rule as specified)
-aps_exchange_old_tie    aps_exchange    ``SIGNAL_BREAKS_TIES`` false, must fail
-lane_pipeline           lane_pipeline   none
-lane_pipeline_depth3    lane_pipeline   ``EVENT_DEPTH`` 3
-lane_pipeline_push4     lane_pipeline   ``CONNECTIONS`` 2, ``PUSH_BUDGET`` 4
-lane_pipeline_command   lane_pipeline   ``PUSH_BUDGET`` 2, ``COMMAND_BUDGET`` 1
-======================  ==============  =========================================
+==========================  ==============  ==========================================
+Run                         Model           Constants changed
+==========================  ==============  ==========================================
+aps_exchange                aps_exchange    none (Release 1.1 at both ends)
+aps_exchange_old_tie        aps_exchange    ``SIGNAL_BREAKS_TIES`` false, must fail
+aps_exchange_1_1_exercise   aps_exchange    ``SPECIFIED_1_1_EXERCISE`` true, must fail
+eco_against_1_1             aps_exchange    ``A_RELEASE`` ``RELEASE_ECO``,
+                                            ``SPECIFIED_1_1_EXERCISE`` true
+eco_two_ends                aps_exchange    ``A_RELEASE`` and ``B_RELEASE``
+                                            ``RELEASE_ECO``
+eco_against_1_1_dnr_kept    aps_exchange    as ``eco_against_1_1``, with
+                                            ``EXERCISE_CLEAR_KEEPS_DNR`` and
+                                            ``RR_KEEPS_DNR`` true,
+                                            ``EXERCISE_AT_1_1_END`` false
+eco_two_ends_dnr_kept       aps_exchange    as ``eco_two_ends``, with
+                                            ``EXERCISE_CLEAR_KEEPS_DNR`` and
+                                            ``RR_KEEPS_DNR`` true
+eco_exercise_at_1_1_end     aps_exchange    as ``eco_against_1_1_dnr_kept``, with
+                                            ``EXERCISE_AT_1_1_END`` true, must fail
+eco_without_rr_rule         aps_exchange    as ``eco_two_ends_dnr_kept``, with
+                                            ``RR_RANKS_AS_NR`` false, must fail
+eco_old_exercise            aps_exchange    as ``eco_two_ends_dnr_kept``, with
+                                            ``EXERCISE_FOLLOWS_SELECTOR`` false,
+                                            must fail
+eco_ms_w_holds              aps_exchange    as ``eco_two_ends_dnr_kept``, with
+                                            ``MS_W_YIELDS`` false, must fail
+lane_pipeline               lane_pipeline   none
+lane_pipeline_depth3        lane_pipeline   ``EVENT_DEPTH`` 3
+lane_pipeline_push4         lane_pipeline   ``CONNECTIONS`` 2, ``PUSH_BUDGET`` 4
+lane_pipeline_command       lane_pipeline   ``PUSH_BUDGET`` 2, ``COMMAND_BUDGET`` 1
+==========================  ==============  ==========================================
 
 Results
 -------
 
-The figures below come from one ``make model`` run on the build machine (two
-threads), on the working copy in which the lanes' APS updates moved to one bus a
-lane with the holding registers in the inserter. The APS exchange model was
-unchanged from commit 891f564. A failing run stops at its first error, so its
-state count changes a little from run to run.
-
-======================  ======  ==========  =======  ===================================
-Run                     Result  States      Seconds  First error
-======================  ======  ==========  =======  ===================================
-aps_exchange            PASS    10,447,532  166
-aps_exchange_old_tie    FAIL    273,974     3        invariant "stable selector is
-                                                     bridged at the far end", as
-                                                     expected
-lane_pipeline           PASS    860,868     32
-lane_pipeline_depth3    PASS    910,268     39
-lane_pipeline_push4     PASS    4,250,371   191
-lane_pipeline_command   PASS    286,171     9
-======================  ======  ==========  =======  ===================================
-
-The holding register, the busy copy and the release added about 40 % to the
-lane model's states. ``lane_pipeline_push4`` now takes 191 of its 300 seconds.
+The figures below come from one run of ``run.sh`` with four threads on the
+build machine, on the working copy that adds the change after Release 1.1 to
+the APS exchange model. The lane model was unchanged. A failing run stops at
+its first error, so its state count changes a little from run to run.
+
+==========================  ======  ==========  =======  ==============================
+Run                         Result  States      Seconds  First error
+==========================  ======  ==========  =======  ==============================
+aps_exchange                PASS    10,447,532  85
+aps_exchange_old_tie        FAIL    275,506     1        "stable selector is bridged
+                                                         at the far end", as expected
+aps_exchange_1_1_exercise   FAIL    5,851,336   45       "stable selector is bridged
+                                                         at the far end", as expected
+eco_against_1_1             FAIL    6,393,194   47       "exercise from DNR leaves both
+                                                         ends on protection" (E1)
+eco_two_ends                FAIL    3,533,887   26       "exercise from DNR leaves both
+                                                         ends on protection" (E1)
+eco_against_1_1_dnr_kept    PASS    19,836,622  166
+eco_two_ends_dnr_kept       PASS    13,451,674  117
+eco_exercise_at_1_1_end     FAIL    12,844,219  105      "stable selector is bridged
+                                                         at the far end", as expected
+eco_without_rr_rule         FAIL    12,748,015  114      "exercise from DNR leaves both
+                                                         ends on protection", as
+                                                         expected
+eco_old_exercise            FAIL    2,225,950   16       "exercise from DNR leaves both
+                                                         ends on protection", as
+                                                         expected
+eco_ms_w_holds              FAIL    362,035     2        "stable selector is bridged
+                                                         at the far end", as expected
+lane_pipeline               PASS    860,868     28
+lane_pipeline_depth3        PASS    910,268     28
+lane_pipeline_push4         PASS    4,250,371   146
+lane_pipeline_command       PASS    286,171     8
+==========================  ======  ==========  =======  ==============================
+
+``eco_against_1_1`` and ``eco_two_ends`` check the change as written and fail
+on finding E1, so ``make model`` fails (2 of 15 runs) until the rules of the
+change are settled. The runs with ``_dnr_kept`` show that the change passes
+with the two candidate rules of findings E1 and E2 added. The Release 1.1 run
+has the same state count as before the change was added to the model.
 
 The failure of ``aps_exchange_old_tie`` is finding A1 below, a fault of the
 specification as it first stood: equal request codes went to the local
 request. The specification now breaks the SD tie for a far-end SD with signal
 1, and the run stays in the list to show that the model still finds the old
 fault. ``run.sh`` counts it as passed only when it fails on that invariant.
-``make model-mutants`` caught all 36 planted bugs, each with the check that
-it names (6.5 minutes on one thread, in the same working copy).
+``make model-mutants`` caught all 36 planted bugs of the earlier working copy,
+each with the check that it names (6.5 minutes on one thread). Of the five mutants
+of the change (``make model-mutants`` with the filter ``eco``, one thread), four
+were caught by the check that each names. ``eco_rr_ranked_by_code`` (R7 taken
+out of the code) is a miss: it reached the 300 s limit on one thread without an
+error, because its counterexample lies deep. The same fault is found by the run
+``eco_without_rr_rule`` with four threads in 114 s. The 36 mutants of Release
+1.1 were not run again on this working copy.
 
 APS exchange
 ------------
@@ -160,6 +206,117 @@ operator command. Testbench case: SF-W clears locally, a far-end FS arrives
 during WTR, then the far end sends NR. The block must send NR with signal 0
 without a WTR.
 
+Change after Release 1.1
+------------------------
+
+Each end runs either the rules of Release 1.1 or the change, set by
+``A_RELEASE`` and ``B_RELEASE`` (``RELEASE_1_1`` or ``RELEASE_ECO``). A changed
+end takes MS-W as operator value 5 and requests MS with signal 0 at step 7. It
+cancels a stored MS-P or MS-W at the visit whose top request is above MS, also
+when the command was written at that visit. With MS-W stored, it yields to a
+far-end MS with signal 1 and sends NR with signal 1. Its exercise requests the
+signal that its selector holds before the visit, and it answers a far-end EXER
+that is the top request with RR and the far-end signal. With
+``RR_RANKS_AS_NR`` true, a received RR ranks as NR at a changed end. A Release
+1.1 end is never given MS-W, because it ignores value 5, and it ranks a received
+RR by its code. The acceptance check takes RR only from a changed end.
+
+Three checks were added for the change:
+
+* A changed end with no work left never keeps a stored MS-P or MS-W under a top
+  request above MS ("stored manual switch is never below a higher top
+  request").
+* Opposite manual switches are caught by the existing check that a stable
+  selector is bridged at the far end.
+* When a changed end is given an exercise while both ends are stable on
+  protection in non-revertive operation, with no defect, command or timer, the
+  model sets the ghost flag ``exercise_watch``. A rise, any other command, or a
+  Clear that ends no exercise clears the flag, because such a Clear ends DNR as
+  specified. While the flag is set, both selectors must stay on protection at
+  every step, not only when the ends are stable ("exercise from DNR leaves both
+  ends on protection").
+
+Decisions
+~~~~~~~~~
+
+* The model as first written requested working for every exercise and never
+  held DNR after an exercise. The Release 1.1 run keeps that rule, so that it is
+  unchanged (10,447,532 states, as before). ``SPECIFIED_1_1_EXERCISE`` true
+  takes the rule of Release 1.1 (signal 1 in DNR, and DNR held after EXER with
+  signal 1). The runs with a Release 1.1 far end use the specified rule.
+* The cancel of a pre-empted manual switch is made after the top request is
+  picked, in the same visit. A manual switch written while a defect is effective
+  or a far-end request above MS is held is therefore never stored.
+* ``EXERCISE_CLEAR_KEEPS_DNR`` and ``RR_KEEPS_DNR`` are candidate rules that are
+  not in the change as written (findings E1 and E2). Both are false by default.
+  With the first, a Clear at a changed end whose stored command is EXER does not
+  end DNR. With the second, DNR also holds at a changed end whose last
+  transmitted request was RR with signal 1.
+* ``eco_against_1_1_dnr_kept`` leaves out exercises at the Release 1.1 end
+  (``EXERCISE_AT_1_1_END`` false). Such an exercise moves the selector by the
+  Release 1.1 rule (finding A4), and ``eco_exercise_at_1_1_end`` shows that it
+  still fails against a changed end.
+
+Findings and testbench cases
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Every trace below is 1+1 and non-revertive, with hold-off zero at the ends that
+see a defect. In each one, end A first sees SF-W rise and clear. A sends DNR with
+signal 1 and B follows with NR and signal 1, so that both ends select protection.
+This is the start state of each testbench case.
+
+A4, a fault of Release 1.1 (``aps_exchange_1_1_exercise``). Both ends are given
+an exercise. A requests EXER with signal 1 (DNR), B requests EXER with signal 0
+(no DNR). Each keeps its own request on the equal code, so A selects protection
+and B working while both exercises last. The change fixes this by R5. Testbench
+case: with ``tx_request`` NR and signal 1 in the state word, non-revertive, and
+a far-end EXER with signal 1, an exercise command must send EXER with signal 1
+and keep the selector on protection.
+
+E1, a fault of the change as written (``eco_two_ends`` and ``eco_against_1_1``).
+A is given an exercise and sends EXER with signal 1. The Clear that ends it also
+ends DNR, as the specification says for every Clear. A then sends NR with signal
+0 and selects working, and B follows. The exercise has moved both selectors, so
+R5 alone does not give ECO-3. Testbench case: exercise and Clear at the DNR end.
+Both selectors must stay on protection, which needs a rule such as
+``EXERCISE_CLEAR_KEEPS_DNR``.
+
+E2, a fault of the change as written, found with ``EXERCISE_CLEAR_KEEPS_DNR``
+true. Both ends are given an exercise, and both send EXER with signal 1. Each
+clears its exercise while the other's EXER is still in flight. Each end then
+finds the far-end EXER above its DNR and answers with RR and signal 1, which
+ends its own DNR. When the RR arrives, each end has NR as its local request and
+goes back to working. ``RR_KEEPS_DNR`` removes it. Testbench case: both ends
+exercise from DNR and clear within one APS transit time. Both must end on
+protection.
+
+E3, R7 is needed (``eco_without_rr_rule``). With both candidate rules and RR
+ranked by its code, the same exchange as E2 leaves each end in DNR after it has
+answered with RR, but the far-end RR (code 0010) is above DNR. Each end then
+sends NR with signal 1 and so leaves DNR, and the first end to receive the
+other's NR goes to working. With R7 the DNR stays above the received RR and the
+run passes.
+Testbench case: as E2, against a far end that answers with RR.
+
+E4, a limit of the mixed pair (``eco_exercise_at_1_1_end``). A runs the change
+and B runs Release 1.1. Both are given an exercise from the start state. A
+requests EXER with signal 1, and B requests EXER with signal 0 because it has no
+DNR. Both keep their own request on the equal code, as in A4, and the selectors
+differ until one exercise is cleared. The changed end cannot prevent it.
+
+The runs that remove one rule of the change fail as follows:
+
+* ``eco_old_exercise`` (exercise with the Release 1.1 signal): B, which follows
+  DNR, exercises with signal 0 and moves both ends to working.
+* ``eco_ms_w_holds`` (no yield): with MS-P at one end and MS-W at the other,
+  each keeps its own MS and the ends select different paths.
+* Without the cancel (mutant ``eco_manual_switch_kept``), an MS-P stays stored
+  under a higher request, as in Release 1.1.
+
+Left out of this model: the disabled connection and protocol failure (the far
+end is always active), operator values 6 and 7, the encoding of the state word
+and the ID register, and MS-W at a Release 1.1 end.
+
 Lane pipeline
 -------------
 
@@ -267,4 +424,5 @@ change from run to run. APS mutants start from the run that passes (``SIGNAL_BRE
 true). Where a broader check would catch a bug first, the mutant also turns
 that check off, so that the narrower one is seen to fail. The settling bound is
 checked on a model with one change and a channel of one message, which settles
-within 6 messages without the bug.
+within 6 messages without the bug. The mutants of the change start from
+``eco_two_ends_dnr_kept``, the two-ended run that passes.
--- a/murphi/aps_exchange.m
+++ b/murphi/aps_exchange.m
@@ -3,9 +3,10 @@
 -- Cut down to finish in five minutes. A round allows two rises or operator
 -- commands over both ends, while clears are free, and each direction holds at
 -- most two messages between the output register and the receiving lane. Both
--- ends start enabled, configured alike and in step. Enabling, configuration
--- changes, protocol-failure recovery, merged defect pulses and timer durations
--- are left out (a running timer may expire at any step).
+-- ends start enabled, configured alike and in step, each on its own release.
+-- Enabling, configuration changes, protocol-failure recovery, merged defect
+-- pulses and timer durations are left out (a running timer may expire at any
+-- step).
 
 const
   CHANNEL_DEPTH: 2;
@@ -18,6 +19,32 @@ const
   -- on protection after a forced switch is cleared.
   SIGNAL_BREAKS_TIES: true;
 
+  -- False keeps the first exercise rule of this model, which always requests
+  -- working. True takes the rule of Release 1.1 (signal 1 in DNR, and DNR held
+  -- after EXER with signal 1), which leaves opposite exercises at two ends in DNR
+  -- on different paths.
+  SPECIFIED_1_1_EXERCISE: false;
+
+  -- Release of each end, and the rules of the change that a run can turn off
+  RELEASE_1_1: 0;
+  RELEASE_ECO: 1;
+  A_RELEASE: RELEASE_1_1;
+  B_RELEASE: RELEASE_1_1;
+  MS_W_YIELDS: true;
+  EXERCISE_FOLLOWS_SELECTOR: true;
+  RR_RANKS_AS_NR: true;
+
+  -- False, as the change is written: the Clear that ends an exercise also ends
+  -- the do-not-revert state, so the exercising end goes back to working.
+  EXERCISE_CLEAR_KEEPS_DNR: false;
+
+  -- False, as written: an end that answers an exercise with RR leaves DNR, so
+  -- two ends that exercise and clear together both go back to working.
+  RR_KEEPS_DNR: false;
+
+  -- False leaves out exercises at a Release 1.1 end
+  EXERCISE_AT_1_1_END: true;
+
   REQ_NR: 0;
   REQ_DNR: 1;
   REQ_RR: 2;
@@ -34,7 +61,7 @@ type
   node_t: scalarset(2);
   code_t: 0..15;
   defect_t: enum {SF_W, SD_W, SF_P, SD_P};
-  operator_t: enum {CMD_NONE, CMD_LO, CMD_FS, CMD_MS, CMD_EXER};
+  operator_t: enum {CMD_NONE, CMD_LO, CMD_FS, CMD_MS, CMD_EXER, CMD_MS_W};
   timer_kind_t: enum {TIMER_NONE, TIMER_HOLDOFF, TIMER_WTR};
   defects_t: array[defect_t] of boolean;
 
@@ -59,6 +86,8 @@ type
   end;
 
   node_state_t: record
+    changed: boolean;
+    far_changed: boolean;
     holdoff: boolean;
     line: defects_t;
 
@@ -93,6 +122,7 @@ var
   settling: boolean;
   budget: 0..CHANGE_BUDGET;
   settle_sends: 0..SETTLE_SEND_LIMIT;
+  exercise_watch: boolean;
   node: array[node_t] of node_state_t;
   channel: array[node_t] of channel_t;
 
@@ -113,9 +143,10 @@ begin
   return request = REQ_SF | request = REQ_SD;
 end;
 
-function valid_request(request: code_t): boolean;
+function valid_request(request: code_t; rr_allowed: boolean): boolean;
 begin
-  return request = REQ_NR | request = REQ_DNR | request = REQ_EXER |
+  return request = REQ_NR | request = REQ_DNR | (rr_allowed & request = REQ_RR) |
+         request = REQ_EXER |
          request = REQ_WTR | request = REQ_MS | request = REQ_SD | request = REQ_SF |
          request = REQ_FS | request = REQ_SFP | request = REQ_LO;
 end;
@@ -136,7 +167,9 @@ begin
                ((is_sf_or_sd(n.tx_request) & n.signal) |
                 (n.tx_request = REQ_WTR & !wtr_done));
   dnr_state := !revertive & !clear_now &
-               ((is_sf_or_sd(n.tx_request) & n.signal) | n.tx_request = REQ_DNR);
+               ((is_sf_or_sd(n.tx_request) & n.signal) | n.tx_request = REQ_DNR |
+                ((n.changed | SPECIFIED_1_1_EXERCISE) & n.tx_request = REQ_EXER & n.signal) |
+                (n.changed & RR_KEEPS_DNR & n.tx_request = REQ_RR & n.signal));
 
   if n.command = CMD_LO then
     result.request := REQ_LO; result.signal := false;
@@ -152,10 +185,19 @@ begin
     result.request := REQ_SD; result.signal := false;
   elsif n.command = CMD_MS then
     result.request := REQ_MS; result.signal := true;
+  elsif n.command = CMD_MS_W then
+    result.request := REQ_MS; result.signal := false;
   elsif wtr_state then
     result.request := REQ_WTR; result.signal := true;
   elsif n.command = CMD_EXER then
-    result.request := REQ_EXER; result.signal := false;
+    result.request := REQ_EXER;
+    if n.changed & EXERCISE_FOLLOWS_SELECTOR then
+      result.signal := n.selector;
+    elsif n.changed | SPECIFIED_1_1_EXERCISE then
+      result.signal := dnr_state;
+    else
+      result.signal := false;
+    end;
   elsif dnr_state then
     result.request := REQ_DNR; result.signal := true;
   else
@@ -171,6 +213,7 @@ var
   wtr_done: boolean;
   start_holdoff: boolean;
   local: choice_t;
+  far_rank: code_t;
   old_request: code_t;
   old_signal: boolean;
 begin
@@ -182,7 +225,8 @@ begin
 
   -- apply the command first
   if n.command_valid then
-    clear_now := n.command_value = CMD_NONE;
+    clear_now := n.command_value = CMD_NONE &
+                 !(EXERCISE_CLEAR_KEEPS_DNR & n.changed & n.command = CMD_EXER);
     n.command := n.command_value;
     n.command_valid := false;
     undefine n.command_value;
@@ -191,7 +235,7 @@ begin
   -- accept the far-end APS
   if n.aps_valid then
     assert n.aps.type_b = one_to_one "far-end APS with a type mismatch";
-    assert valid_request(n.aps.request) & n.aps.bridged = n.aps.signal
+    assert valid_request(n.aps.request, n.far_changed) & n.aps.bridged = n.aps.signal
            "far-end APS with an invalid request";
     n.far_request := n.aps.request;
     n.far_signal := n.aps.signal;
@@ -242,20 +286,35 @@ begin
 
   -- pick the top request
   local := local_request(n, clear_now, wtr_done);
-  if local.request > n.far_request |
-     (local.request = n.far_request &
-      !(SIGNAL_BREAKS_TIES & local.request = REQ_SD & n.far_signal & !local.signal)) then
+  far_rank := n.far_request;
+  if n.changed & RR_RANKS_AS_NR & n.far_request = REQ_RR then
+    far_rank := REQ_NR;
+  end;
+  if (local.request > far_rank |
+      (local.request = far_rank &
+       !(SIGNAL_BREAKS_TIES & local.request = REQ_SD & n.far_signal & !local.signal))) &
+     !(n.changed & MS_W_YIELDS & n.command = CMD_MS_W & local.request = REQ_MS &
+       n.far_request = REQ_MS & n.far_signal) then
     n.request := local.request;
     n.signal := local.signal;
     n.tx_request := local.request;
   else
     n.request := n.far_request;
     n.signal := n.far_signal;
-    n.tx_request := REQ_NR;
+    if n.changed & n.far_request = REQ_EXER then
+      n.tx_request := REQ_RR;
+    else
+      n.tx_request := REQ_NR;
+    end;
   end;
   n.selector := n.signal;
   n.bridge := one_to_one -> n.signal;
 
+  -- cancel a pre-empted manual switch
+  if n.changed & (n.command = CMD_MS | n.command = CMD_MS_W) & n.request > REQ_MS then
+    n.command := CMD_NONE;
+  end;
+
   -- start or stop wait-to-restore
   if n.timer_kind = TIMER_NONE & n.tx_request = REQ_WTR then
     n.timer_kind := TIMER_WTR;
@@ -319,6 +378,16 @@ begin
   return local.signal;
 end;
 
+-- Both ends quiet on protection in non-revertive operation (DNR)
+function settled_on_protection(): boolean;
+begin
+  return !revertive & stable() &
+         forall x: node_t do
+           node[x].selector & node[x].command = CMD_NONE & node[x].timer_kind = TIMER_NONE &
+           forall d: defect_t do !node[x].line[d] & !node[x].level[d] end
+         end;
+end;
+
 function visit_changes(x: node_t): boolean;
 var
   copy: node_state_t;
@@ -330,6 +399,7 @@ begin
          copy.timer_kind != node[x].timer_kind |
          copy.tx_pending != node[x].tx_pending |
          copy.out_valid != node[x].out_valid |
+         copy.command != node[x].command |
          exists d: defect_t do copy.effective[d] != node[x].effective[d] end;
 end;
 
@@ -344,6 +414,7 @@ begin
   settling := false;
   budget := CHANGE_BUDGET;
   settle_sends := 0;
+  exercise_watch := false;
   for x: node_t do
     undefine node[x];
     node[x].holdoff := false;
@@ -372,13 +443,17 @@ begin
     channel[x].count := 0;
   end;
 
-  -- give the ends their own hold-off settings
+  -- give the ends their own hold-off settings and releases
   first := true;
   for x: node_t do
     if first then
       node[x].holdoff := holdoff_a;
+      node[x].changed := A_RELEASE = RELEASE_ECO;
+      node[x].far_changed := B_RELEASE = RELEASE_ECO;
     else
       node[x].holdoff := holdoff_b;
+      node[x].changed := B_RELEASE = RELEASE_ECO;
+      node[x].far_changed := A_RELEASE = RELEASE_ECO;
     end;
     first := false;
   end;
@@ -394,6 +469,7 @@ ruleset x: node_t; d: defect_t do
     node[x].line[d] := true;
     node[x].event_valid := true;
     budget := budget - 1;
+    exercise_watch := false;
   end;
 
   rule "line defect clears"
@@ -407,9 +483,18 @@ end;
 
 ruleset x: node_t; value: operator_t do
   rule "operator command"
-    !settling & budget > 0 & !node[x].command_valid
+    !settling & budget > 0 & !node[x].command_valid &
+    (value != CMD_MS_W | node[x].changed) &
+    (value != CMD_EXER | node[x].changed | EXERCISE_AT_1_1_END)
   ==>
   begin
+    -- watch an exercise made by a changed end from DNR on protection
+    if value = CMD_EXER & node[x].changed then
+      exercise_watch := exercise_watch | settled_on_protection();
+    elsif value != CMD_NONE | node[x].command != CMD_EXER then
+      exercise_watch := false;
+    end;
+
     node[x].command_valid := true;
     node[x].command_value := value;
     budget := budget - 1;
@@ -421,6 +506,11 @@ ruleset x: node_t do
     !node[x].command_valid & node[x].command != CMD_NONE
   ==>
   begin
+    -- a Clear that ends no exercise also ends DNR, as specified
+    if node[x].command != CMD_EXER then
+      exercise_watch := false;
+    end;
+
     node[x].command_valid := true;
     node[x].command_value := CMD_NONE;
   end;
@@ -552,3 +642,14 @@ invariant "settled ends agree"
       node[x].bridge = node[other(x)].bridge &
       (revertive -> !node[x].selector & node[x].request = REQ_NR)
     end;
+
+invariant "stored manual switch is never below a higher top request"
+  forall x: node_t do
+    node[x].changed & !has_work(node[x]) &
+    (node[x].command = CMD_MS | node[x].command = CMD_MS_W) ->
+      node[x].request <= REQ_MS
+  end;
+
+invariant "exercise from DNR leaves both ends on protection"
+  exercise_watch ->
+    forall x: node_t do node[x].selector end;
--- a/murphi/murphi.mk
+++ b/murphi/murphi.mk
@@ -2,7 +2,7 @@
 
 MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
 MURPHI_BUILD ?= build/murphi
-MURPHI_THREADS ?= 2
+MURPHI_THREADS ?= 4
 MURPHI_TIME_LIMIT ?= 300
 
 .PHONY: model model-mutants model-tools
--- a/murphi/mutants.sh
+++ b/murphi/mutants.sh
@@ -106,6 +106,32 @@ mutant aps_exchange wtr_not_restored \
   'wait-to-restore runs while it is sent' \
   's/^  if n.timer_kind = TIMER_NONE \& n.tx_request = REQ_WTR then/  if n.timer_kind = TIMER_NONE \& n.tx_request = REQ_WTR \& old_request != REQ_WTR then/'
 
+# Change after Release 1.1, from the two-ended run that passes
+eco_ends='s/^  A_RELEASE: .*/  A_RELEASE: RELEASE_ECO;/'
+eco_far='s/^  B_RELEASE: .*/  B_RELEASE: RELEASE_ECO;/'
+eco_clear='s/^  EXERCISE_CLEAR_KEEPS_DNR: .*/  EXERCISE_CLEAR_KEEPS_DNR: true;/'
+eco_rr='s/^  RR_KEEPS_DNR: .*/  RR_KEEPS_DNR: true;/'
+mutant aps_exchange eco_manual_switch_kept \
+  'stored manual switch is never below a higher top request' \
+  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
+  's/^  if n.changed \& (n.command = CMD_MS | n.command = CMD_MS_W) \& n.request > REQ_MS then/  if false then/'
+mutant aps_exchange eco_ms_w_never_yields \
+  'stable selector is bridged at the far end' \
+  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
+  's/^     !(n.changed \& MS_W_YIELDS \& /     !(false \& /'
+mutant aps_exchange eco_exercise_from_dnr_state \
+  'exercise from DNR leaves both ends on protection' \
+  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
+  's/^      result.signal := n.selector;/      result.signal := dnr_state;/'
+mutant aps_exchange eco_exercise_answered_with_nr \
+  'exercise from DNR leaves both ends on protection' \
+  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
+  's/^      n.tx_request := REQ_RR;/      n.tx_request := REQ_NR;/'
+mutant aps_exchange eco_rr_ranked_by_code \
+  'exercise from DNR leaves both ends on protection' \
+  "$eco_ends" "$eco_far" "$eco_clear" "$eco_rr" \
+  's/^  if n.changed \& RR_RANKS_AS_NR \& n.far_request = REQ_RR then/  if false then/'
+
 # Lane pipeline
 mutant lane_pipeline merge_while_searched \
   'quiet lane holds the latest message' \
--- a/murphi/run.sh
+++ b/murphi/run.sh
@@ -5,7 +5,7 @@ set -u
 
 build=${1:?build folder}
 here=$(cd "$(dirname "$0")" && pwd)
-threads=${MURPHI_THREADS:-2}
+threads=${MURPHI_THREADS:-4}
 limit=${MURPHI_TIME_LIMIT:-300}
 summary="$build/summary.txt"
 runs=0
@@ -13,7 +13,7 @@ failed=0
 
 mkdir -p "$build"
 command -v rumur > /dev/null || { echo "[model] rumur not found (apt-get install -y rumur)"; exit 1; }
-printf '%-22s %-6s %12s %8s  %s\n' run result states seconds "first error" > "$summary"
+printf '%-26s %-6s %12s %8s  %s\n' run result states seconds "first error" > "$summary"
 
 # Build and check one run, with constants set as NAME=VALUE
 check() {
@@ -31,7 +31,7 @@ check() {
     value=${setting#*=}
     if ! grep -q "^  $name: " "$stem.m"; then
       echo "[model] $run: no constant $name in $model.m"
-      printf '%-22s %-6s %12s %8s  %s\n' "$run" FAIL - - "no constant $name" >> "$summary"
+      printf '%-26s %-6s %12s %8s  %s\n' "$run" FAIL - - "no constant $name" >> "$summary"
       failed=$((failed + 1))
       return
     fi
@@ -44,7 +44,7 @@ check() {
          --output "$stem.c" "$stem.m" > "$stem.rumur.log" 2>&1 ||
      ! cc -std=c11 -O2 -mcx16 -o "$stem" "$stem.c" -lpthread > "$stem.cc.log" 2>&1; then
     echo "[model] $run: build failed, see $stem.rumur.log and $stem.cc.log"
-    printf '%-22s %-6s %12s %8s  %s\n' "$run" FAIL - - "build failed" >> "$summary"
+    printf '%-26s %-6s %12s %8s  %s\n' "$run" FAIL - - "build failed" >> "$summary"
     failed=$((failed + 1))
     return
   fi
@@ -75,13 +75,13 @@ check() {
   fi
 
   echo "[model] $run: $result, ${states:--} states in ${seconds} s, ${first}"
-  printf '%-22s %-6s %12s %8s  %s\n' "$run" "$result" "${states:--}" "$seconds" "$first" >> "$summary"
+  printf '%-26s %-6s %12s %8s  %s\n' "$run" "$result" "${states:--}" "$seconds" "$first" >> "$summary"
   if [ "$result" != PASS ]; then
     failed=$((failed + 1))
   fi
 }
 
-# Check one run that must fail: the tie rule that the specification had before this model
+# Check one run that must fail on the named check
 counterexample() {
   local run=$1 expect=$2
   shift 2
@@ -90,7 +90,7 @@ counterexample() {
   if [ "$failed" -gt "$before" ] && grep -q "$expect" "$build/$run.log"; then
     failed=$before
     echo "[model] $run: failed as expected ($expect)"
-    printf '%-22s %-6s %12s %8s  %s\n' "$run" "FAILED" - - "as expected" >> "$summary"
+    printf '%-26s %-6s %12s %8s  %s\n' "$run" "FAILED" - - "as expected" >> "$summary"
   else
     failed=$((before + 1))
     echo "[model] $run: expected the failure '$expect', which did not come"
@@ -100,6 +100,27 @@ counterexample() {
 # APS exchange as specified, and the old equal-code tie that it disproved
 check aps_exchange aps_exchange
 counterexample aps_exchange_old_tie "stable selector is bridged at the far end" aps_exchange SIGNAL_BREAKS_TIES=false
+counterexample aps_exchange_1_1_exercise "stable selector is bridged at the far end" aps_exchange SPECIFIED_1_1_EXERCISE=true
+
+# Change after Release 1.1 as written, against a Release 1.1 end and at both ends
+check eco_against_1_1 aps_exchange A_RELEASE=RELEASE_ECO SPECIFIED_1_1_EXERCISE=true
+check eco_two_ends aps_exchange A_RELEASE=RELEASE_ECO B_RELEASE=RELEASE_ECO
+
+# Change with DNR kept after an exercise and after an RR answer
+dnr_kept="EXERCISE_CLEAR_KEEPS_DNR=true RR_KEEPS_DNR=true"
+check eco_against_1_1_dnr_kept aps_exchange A_RELEASE=RELEASE_ECO SPECIFIED_1_1_EXERCISE=true \
+  EXERCISE_AT_1_1_END=false $dnr_kept
+check eco_two_ends_dnr_kept aps_exchange A_RELEASE=RELEASE_ECO B_RELEASE=RELEASE_ECO $dnr_kept
+
+# Rules of the change taken out one at a time, each of which must fail
+counterexample eco_exercise_at_1_1_end "stable selector is bridged at the far end" \
+  aps_exchange A_RELEASE=RELEASE_ECO SPECIFIED_1_1_EXERCISE=true $dnr_kept
+counterexample eco_without_rr_rule "exercise from DNR leaves both ends on protection" \
+  aps_exchange A_RELEASE=RELEASE_ECO B_RELEASE=RELEASE_ECO $dnr_kept RR_RANKS_AS_NR=false
+counterexample eco_old_exercise "exercise from DNR leaves both ends on protection" \
+  aps_exchange A_RELEASE=RELEASE_ECO B_RELEASE=RELEASE_ECO $dnr_kept EXERCISE_FOLLOWS_SELECTOR=false
+counterexample eco_ms_w_holds "stable selector is bridged at the far end" \
+  aps_exchange A_RELEASE=RELEASE_ECO B_RELEASE=RELEASE_ECO $dnr_kept MS_W_YIELDS=false
 
 # Lane pipeline at the sizes that fit the time limit
 check lane_pipeline lane_pipeline
