Interface of lpc_top
====================

This page gives what is seen at the ports and registers of the linear-protection
coordinator in Release 2.1, fully enough to build a testbench from. Times are in
cycles of the port's own clock. A cycle ``n`` is the cycle whose closing rising
edge samples the inputs. All ports except ``ring_*`` belong to ``clk``.

Ports
-----

==================  ====  =====  =====  ==============================================
Port                Dir   Width  Edge   Function
==================  ====  =====  =====  ==============================================
``clk``             in    1      south  Core clock, 125 MHz
``rst_n``           in    1      south  Core reset, active low, asynchronous assertion
``fr_rx_valid``     in    4      west   Receive stream ``k`` beat valid
``fr_rx_last``      in    4      west   Last beat of a receive message
``fr_rx_data``      in    128    west   Stream ``k`` on bits ``32k+31:32k``
``fr_rx_ready``     out   4      west   Receive stream ``k`` ready
``fr_tx_valid``     out   4      west   Transmit stream ``k`` beat valid
``fr_tx_last``      out   4      west   Last beat of a transmit message
``fr_tx_data``      out   128    west   Stream ``k`` on bits ``32k+31:32k``
``fr_tx_ready``     in    4      west   Transmit stream ``k`` ready
``fab_rd_en``       in    1      east   Fabric map read request
``fab_rd_addr``     in    9      east   Map word address
``fab_rd_valid``    out   1      east   Read data valid
``fab_rd_data``     out   128    east   Map word, eight 16-bit entries
``fab_swap_req``    out   1      east   Shadow bank holds updates, swap wanted
``fab_swap_ack``    in    1      east   Swap at this sub-frame boundary
``ring_clk``        in    1      south  Register-ring clock, 25 MHz, asynchronous
``ring_rst_n``      in    1      south  Ring reset, active low, asynchronous assertion
``ring_in_valid``   in    1      south  Ring byte valid
``ring_in_data``    in    8      south  Ring byte
``ring_out_valid``  out   1      south  Forwarded ring byte valid
``ring_out_data``   out   8      south  Forwarded ring byte
``scan_mode``       in    1      south  Test mode, 0 in operation
``scan_en``         in    1      south  Scan shift enable, 0 in operation
``scan_in``         in    16     south  Scan chain inputs
``scan_out``        out   16     south  Scan chain outputs
==================  ====  =====  =====  ==============================================

Every stream and fabric port is registered at the pin. In operation ``scan_mode``
and ``scan_en`` must be held at 0.

Connections
-----------

The block serves 4,096 connections ``c`` (12 bits). Connection ``c`` is handled by
lane ``c mod 8`` at index ``c / 8`` and belongs to framer stream ``c[11:10]`` in both
directions. Each connection has a 64-bit state word, a timer entry and one 16-bit
entry in each map bank.

Receive streams
---------------

Each stream carries messages of exactly two 32-bit beats. A beat is transferred in
a cycle where ``fr_rx_valid[k]`` and ``fr_rx_ready[k]`` are both high.
``fr_rx_last[k]`` is 0 on beat 0 and 1 on beat 1.

Beat 0:

=======  ===========  ===============================================
Bits     Field        Meaning
=======  ===========  ===============================================
31:28    code         ``4'hA``
27:17    reserved     0
16       aps_valid    Beat 1 holds newly received APS bytes
15       sd_p         Signal degrade on the protection path
14       sf_p         Signal fail on the protection path
13       sd_w         Signal degrade on the working path
12       sf_w         Signal fail on the working path
11:0     connection   Connection number ``c``
=======  ===========  ===============================================

Beat 1 (the received APS/PCC bytes 1 to 4):

=======  ===================================================================
Bits     Meaning
=======  ===================================================================
31:28    Request/state code
27:24    Protection type, bits A, B, D, R from bit 27 down
23:16    Requested signal
15:8     Bridged signal
7:0      Reserved byte, ignored
=======  ===================================================================

A message is dropped and counted as malformed when beat 0 has a wrong code,
a reserved bit set, or ``fr_rx_last`` high. In the last case only that beat is
dropped. When beat 1 arrives with ``fr_rx_last`` low, the message and every
following beat up to and including the next beat with ``fr_rx_last`` high are
dropped, and one malformed message is counted. A message on stream ``k`` whose
``c[11:10]`` is not ``k`` is dropped and counted as misrouted. Counts are in the
``RX_DROP`` registers.

The flags are levels. Each message carries the current flags of the connection,
whether or not they changed. Messages of one connection are taken in arrival
order. A message is queued to the event buffer of its lane. When a buffer has no
free entry and no waiting entry of the same connection that the message can
merge into (an entry whose connection is being searched in that cycle cannot
take it), the message waits at the head of its stream, and the stream stalls
(``fr_rx_ready[k]`` low) until the lane takes the message. A message that waits
holds up only its own stream. A lane takes at most one message every other
cycle, and it is offered the waiting messages of the streams in turn. The first
stream whose message the lane refuses is owed the next free entry. Until a
message of that stream goes in, the other streams' messages for that lane go in
only by merging into a waiting entry of the same connection, unless two or more
entries are free, so entries that free at a fixed point of the turns cannot pass
the owed stream by. The four streams share nothing but the lanes' buffers.

Transmit streams
----------------

Transmitted APS updates leave on stream ``c[11:10]`` as two-beat messages, with
``fr_tx_valid[k]`` held high and the data unchanged until ``fr_tx_ready[k]`` is
high. ``fr_tx_last[k]`` marks beat 1. The framer repeats the last APS of each
connection until a new message arrives for it.

=====  =======  =============================================================
Beat   Bits     Meaning
=====  =======  =============================================================
0      31:28    ``4'hB``
0      27:12    0
0      11:0     Connection number
1      31:28    Transmitted request/state code
1      27:24    Protection type: A = 1, B = 1 for 1:1, D = 1, R = revertive
1      23:16    Requested signal (0 null, 1 normal traffic)
1      15:8     Bridged signal (0 null, 1 normal traffic)
1      7:0      0
=====  =======  =============================================================

A message is sent when an enabled connection's transmitted APS changes, and once
when a connection is enabled. Updates of one connection leave in the order they
were made. Between connections the order is free. A disabled connection sends
nothing. When ``fr_tx_ready[k]`` stays low, updates of stream ``k`` wait in the
lanes, and the other streams are not delayed. While an update waits in its
lane, a later change of the same connection replaces it, so only the latest
APS leaves. A disable drops an update that still waits in the lane. One that the
lane has handed to the inserter is sent.

Each lane hands its APS updates to the inserter through one holding register
for each stream, and the inserter empties the holding registers of a stream in
round-robin order over the lanes. An update that is not handed over at the visit
that makes it waits in its state word (``tx_pending``) for the connection's next
visit. The rule that decides the hand-over is given under Lane output
registers.

Protection logic
----------------

Each visit of a connection evaluates its state word once, after applying the
event and command that were waiting for it. The request codes, in rising
priority, are: NR ``0000``, DNR ``0001``, RR ``0010``, EXER ``0100``, WTR ``0101``,
MS ``0111``, SD ``1001``, SF ``1011``, FS ``1101``, SF-P ``1110``, LO ``1111``. A
larger code wins.

Defects
~~~~~~~

The message's four flags set the defect levels. With a hold-off of 0, a defect
is effective while its level is high. A level that is high in any message merged
into one event-buffer entry counts as a rise, also for a defect that is already
effective. A rise that was merged with a later fall in the event buffer is
effective for one evaluation, and the connection is then visited again with the
latest level (``recheck``). With a hold-off above 0, a defect that rises starts
the hold-off timer. It becomes effective when the hold-off expires with its
level still high. A defect whose level falls is no longer effective. A fall and
a rise merged into one entry leave an effective defect effective. When every
defect that waited for the hold-off has fallen, the hold-off timer stops. Rises
merged away are ignored with a hold-off above 0. A config write that changes the
hold-off keeps every effective defect effective until its level falls. The new
setting applies to the next rise, and a setting of 0 makes a defect whose level
is high effective at that visit and stops a running hold-off there.

Local request
~~~~~~~~~~~~~

The local request is the first that holds, with its requested signal:

====  ==================================================  =======  ======
Step  Condition                                           Request  Signal
====  ==================================================  =======  ======
1     operator lockout                                    LO       0
2     SF-P effective                                      SF-P     0
3     operator forced switch                              FS       1
4     SF-W effective                                      SF       1
5     SD-W effective                                      SD       1
6     SD-P effective                                      SD       0
7     operator manual switch to protection (MS-P)         MS       1
7     operator manual switch to working (MS-W)            MS       0
8     wait-to-restore state                               WTR      1
9     operator exercise, with an active far end           EXER     note
10    do-not-revert state                                 DNR      1
11    otherwise                                           NR       0
====  ==================================================  =======  ======

Exercise requests the signal of the request that it stands in for: 1 when the
connection's own do-not-revert state holds, or an active far end requests DNR, or
an active far end requests EXER with signal 1, or an active non-revertive far
end (R = 0 in its accepted type) requests RR with signal 1, or the end last
transmitted EXER with signal 1 and the active far end is non-revertive, and 0
otherwise. The last term keeps an exercise at 1 while the far end's state
changes under it, for example when a Clear at the far end ends its DNR while
the exercise's EXER/1 is on the way. A
far RR with signal 1 answers an exercise on protection, and a non-revertive end
sends it only from its do-not-revert state, so it stands for that state. A
revertive far end's RR with signal 1 does not count. The local state
wins a tie, so a revertive end whose own request below EXER is NR exercises with
0 even where the far end sends NR with signal 1. An end therefore joins a far
exercise that stands for a do-not-revert state, and two ends that exercise at
once request the same signal. Step 9 holds only while the far end is active.
Without an active far end (no APS accepted, or a protocol-failure flag set) the
end transmits the request below EXER, and the exercise stays stored until the
far end becomes active or the exercise is cleared. Release 1.3 did not take a
far RR into account. Release 1.2 requested the signal that the connection
selected before the visit, and Release 1.1 requested 1 in the do-not-revert
state and 0 otherwise, in both cases with or without an active far end.

Both states are judged from the request and signal that the end last
transmitted (state word fields ``tx_request`` and ``signal``) and from
``switch_kept`` (below), not from the top request, which holds the far-end code
when the far end wins. The wait-to-restore
state holds in revertive operation when the last transmitted request was SF or
SD with signal 1 (so the defect on working has just cleared), or was WTR and the
wait-to-restore timer has not expired. A config write that makes a connection
revertive while its do-not-revert state holds (judged with the old,
non-revertive setting) also puts it in the wait-to-restore state at that visit,
as step 8. A higher request at that visit still wins, and WTR is then not
transmitted and no timer starts. Otherwise the end transmits WTR with signal 1,
and the timer starts once no defect waits for its hold-off (Timers), so traffic
returns to working only when it expires.

The do-not-revert state holds in non-revertive operation when the last
transmitted request was SF or SD with signal 1, DNR, EXER with signal 1, RR with
signal 1, WTR, FS with signal 1, or MS with signal 1. It also holds at a visit
when, before the visit's own APS is applied, the end last transmitted NR with
signal 1 while an active far end requested FS or MS with signal 1, so an end
that follows a far forced or manual switch to protection holds it too, and a
Clear at the far end, or Clears at both ends close together, find both ends in
it. RR with signal 1 is the
answer to a far exercise on protection, and WTR covers a config write that makes
a connection non-revertive while its wait-to-restore timer runs, which then
rests in DNR. FS and MS-P put a non-revertive pair on protection, and it stays
there in DNR when the command is cleared. MS-W, sent with signal 0, is not in
the list. Releases 1.1 to 1.3 left FS and MS out, so such a pair returned to
working at the Clear.

A Clear command that removes a stored exercise, FS or MS-P leaves both states as
they were. Any other Clear (with nothing stored, or with LO or MS-W stored) ends
both states at the visit that applies it, and a message applied in the same
visit does not bring them back at that visit. A non-revertive end whose Clear
removes an FS or MS-P therefore sends DNR with signal 1, and the far end follows
it on protection. In revertive operation a Clear of FS or MS-P returns to working
at once, because neither command leads to the wait-to-restore state. Release 1.3
kept the states only at a Clear of an exercise, and Release 1.2 ended them at
every Clear. A command written over a stored LO, FS or
MS replaces it, so an exercise written over a forced or manual switch to
protection ends that switch, and traffic returns to what the requests below EXER
give.

Defects on working that clear at both ends close together leave each end
answering the other's stale SF or SD with NR and signal 1, which neither state
contains. The state word field ``switch_kept`` keeps the state through that
crossing. Every visit writes it, and it is 1 when the end

* transmits SF or SD with signal 1 (steps 4 and 5), or
* had it set and transmits WTR, DNR or EXER with signal 1 (steps 8 to 10), or
  follows a far SF, SD, WTR, DNR or NR with signal 1.

It is 0 otherwise: after any request with signal 0, after a local LO, FS, MS or
SF-P, when the end follows a far FS, MS, EXER or other request, and while the
connection is disabled. A visit
that applies a Clear which ends the states, or at which the wait-to-restore
timer expires, writes it 0 unless that visit transmits SF or SD with signal 1.

Judged from the word before the visit, an end whose ``switch_kept`` is 1, whose
last transmitted request was NR with signal 1 and whose active far end
requested NR with signal 1 counts as if its last transmitted request had been
SF or SD with signal 1, in both states and where a write to revertive judges the
do-not-revert state. It then transmits WTR with signal 1 (revertive, with the
timer as given under Timers) or DNR with signal 1, unless a higher request wins.
The two ends follow each other by NR with signal 1 only after their answers
crossed on the line.

When the far NR with signal 1 first arrives at such an end (``switch_kept`` 1,
last transmitted NR with signal 1, and a far request before the visit that is
not NR with signal 1), the far request wins over a local NR or a stored
exercise at that visit, so the end goes on sending NR with signal 1, and the
connection is visited again at the next sweep (``recheck``), where the rule
above judges it from the word.

Far-end request
~~~~~~~~~~~~~~~

A received APS is accepted when its request code is one of the eleven above, its
requested and bridged signals are 0 or 1, and its type has A = 1, D = 1 and B
equal to the connection's architecture. An accepted APS becomes the far-end
request. The R bit is not compared. The far end is active while the connection
is enabled, an APS has been accepted (``far_valid``) and neither
protocol-failure flag is set. Only an active far end takes part in the
comparison below.

A received APS that fails acceptance does not act at once, because a far end
sends an APS only when it changes and the event buffer keeps only the latest
APS of a connection, so one bad APS can stand for a long time and a good one can
follow it within microseconds. The failure is confirmed in time:

* The first failing APS after an accepted one, or after reset, sets the
  connection's failure mark (state word field ``mark``) and stores its reasons,
  a bad code or signal (``mark_inv``) and a type mismatch (``mark_pm``). An APS
  can fail for both. The far end stays active on its last accepted request.
* Each later failing APS replaces the stored reasons. It does not restart the
  time.
* While the mark is set, the connection keeps the sweep running for one full
  sweep after every tick, as a running timer does. Each visit in such a sweep
  counts one tick (``mark_ticks``). The visit that sets the mark counts none.
* At the visit that counts the third tick, the protocol-failure flags of the
  stored reasons are set (``fop_inv`` for a bad code or signal, ``fop_pm`` for a
  type mismatch), the mark is cleared, and the far end drops out. With the reset
  ``TICK_PERIOD`` this is 200 to 300 ms after the first failing APS reaches the
  lane, plus at most two sweeps (16 µs). With a
  ``TICK_PERIOD`` below 1,024 cycles the sweeps after ticks overlap, fewer visits
  count, and the flags come later, never earlier.
* Once a flag is set, each further failing APS sets the flags of its own reasons
  at once and clears the other one, so the flags always show the reasons of the
  latest failing APS. No mark is set while a flag is, so ``mark``,
  ``mark_inv``, ``mark_pm`` and ``mark_ticks`` read 0 from the visit that sets a
  flag until the next mark.
* An accepted APS clears the mark, its count, its reasons and both flags.

When you change the architecture of a protection group, the end written first
sends its APS of the new type at once, and the other end marks it until its own
write. That end's APS is then accepted at the first end, but the first end sends
nothing new, so the mark at the other end stays and sets ``fop_pm`` three ticks
later. After writing both ends, disable and enable the end written first, so
that it sends its APS again, or write both ends while they are disabled.

Acceptance, the mark and its count run whether the connection is enabled or not.
The time adds nothing to the protection latency below, because the path from a
signal-fail flag to the map does not pass the mark. It only delays the moment at
which a far end that keeps sending failing APS drops out. Release 1.3 set the
flag of the failing APS at its visit and dropped the far end at once.

A received RR is stored with its own code, but it ranks as NR in the comparison
with the local request, so the local request always wins over it. RR only
answers an exercise, so it never pre-empts the exercising end's own DNR or NR.
An RR with signal 1 from a non-revertive far end (R = 0) ranks as DNR instead,
because that end sends it only from its do-not-revert state: an end whose
exercise is cleared, or whose own DNR a Clear has ended, then follows it on
protection rather than selecting working until the far end's DNR arrives.
Release 1.3 ranked every received RR as NR, and Release 1.1 ranked it by its
code.

Exercises and the do-not-revert state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between two ends that run Release 2.1, in 1+1 and 1:1, revertive,
non-revertive or one of each, an exercise never moves traffic while it runs or after it ends by
Clear, by another command or by a higher request, and each end selects and
bridges what the requests below EXER give it. A change of mode alone never moves
traffic, and revertive operation returns to working when the wait-to-restore
timer expires, whatever command is stored below WTR.

* An exercise in a non-revertive pair that rests in DNR on protection is sent
  as EXER with signal 1 and answered with RR with signal 1, and both ends stay
  on protection. When it is cleared, both ends hold DNR, one from its EXER and
  the other from its RR.
* A Clear at one end of such a pair then ends that end's DNR. Its NR with
  signal 0 is below the far end's DNR, so it follows the far end and nothing
  moves. Once every exercise is removed, the pair leaves DNR by a Clear at both
  ends, or by MS-W at either end. A Clear at the end that answers a far exercise
  does not last while that exercise runs, because its next RR with signal 1
  holds DNR again.
* A Clear at the DNR end and an exercise at the other end that cross on the
  line still send the Clear end to working for one round trip (Where requests
  meet).
* A Clear during WTR with an exercise stored only removes the exercise, and the
  timer runs on.
* When one end is revertive and the other is not, and the non-revertive end
  rests in DNR on protection, an exercise at the revertive end takes signal 1
  from the far DNR and keeps it through the far RR with signal 1 and through
  its own EXER with signal 1. When it is cleared, the end follows the far RR
  with signal 1, which ranks as DNR, so neither end leaves protection. Release
  1.3 needed an operating rule here (write exercises only while both ends have
  the same setting), and Release 2.0 and 2.1 ends need none.
* FS or MS-P cleared at one end of a non-revertive pair leaves both ends in DNR
  on protection, the one that held the command from its FS or MS with signal 1
  and the other from following it. The same holds for Clears at both ends
  close together.
* A defect on working (SF-W or SD-W) that clears at both ends close together
  leaves the pair in its state. An end whose far request at the visit that
  applies its own clear is still the other end's SF or SD with signal 1 sends NR
  with signal 1, and ``switch_kept`` stays 1. When the other end's NR with
  signal 1 arrives, the end goes on sending NR with signal 1 for one more sweep
  and then sends WTR with signal 1 (revertive, the timer starting at that visit)
  or DNR with signal 1 (non-revertive). When this holds at both ends, a
  non-revertive pair rests in DNR on protection and a revertive pair returns to
  working when wait-to-restore expires. The selectors stay on protection
  throughout. An end whose far request at its clearing visit is already the
  other end's NR with signal 1 sends WTR or DNR with signal 1 from its last
  transmitted SF or SD, and the other end follows it with NR with signal 1. The
  other end's NR with signal 1 takes one line delay from the other end's
  clearing visit, and each clearing visit comes up to one sweep after the clear
  reaches the block, so the boundary between the two outcomes lies at one line
  delay plus up to one sweep. Either outcome is correct. A second defect at one
  end, or a stale far DNR or WTR with signal 1 in between, does not change the
  outcome, because ``switch_kept`` stays 1 while the end sends signal 1 to those
  far requests. With a far end on Release 2.0, that end goes to working for one
  round trip before it follows this end's WTR or DNR.

Ends of older releases behave as their releases specify. None of them has
``switch_kept``, so in the last case above a far end on Release 1.3, 1.2 or 1.1
behaves as a Release 2.0 end does, and a far end on Release 2.0 differs from one
on Release 2.1 in nothing else. A far end on Release 1.3, 1.2 or 1.1 can still
move traffic on exercises, on Clears of FS or MS-P and on mode writes as well,
in the cases that *Specification of lpc_top* lists for a Release 2.0 end
(Release 2.0, Pairs of different releases). The model's runs of those pairs have
not yet given a result. Change both ends of a protection group together.

Top request and outputs
~~~~~~~~~~~~~~~~~~~~~~~

When the local request's code is at least the far-end request's, the local
request is the top request and is transmitted. Otherwise the far-end request is
the top request, and the state word's ``request`` field holds its code. The end
then transmits RR with the far-end requested signal when the far-end request is
EXER, and NR with that signal for any other far-end request. A received RR takes
part with the rank given under Far-end request, and at an end with
``switch_kept`` a far NR with signal 1 can win where its code alone would not
(Local request). Release 1.1 answered a far-end EXER with NR.

The selector, the requested signal and the bridged signal all take the top
request's signal. The bridge follows it in 1:1 and is permanent (1) in 1+1.

Two ties are broken in favour of the far end, so that both ends select
protection:

* A far-end SD with signal 1 (working degraded at the far end) beats a local SD
  with signal 0 (protection degraded here). Without this rule an end that sees
  SD-W and an end that sees SD-P would each keep its own request, and in 1:1
  each would bridge where the other does not select.
* A far-end MS with signal 1 beats a local MS-W, so the MS-W end transmits NR
  with signal 1 (Where requests meet gives the outcome). Only the MS-W end
  yields. If the MS-P end yielded as well, both ends could yield at once, each
  would then see NR and take its own MS again, and the pair could alternate
  without settling. Release 1.1 keeps its own MS on this tie, so the one-sided
  rule also settles a pair in which the far end runs Release 1.1.

A far-end MS with signal 0 against a local MS-W is a plain tie. Each end keeps
its own, and both select working.

A manual switch of either kind is cancelled (``command`` becomes 0) at a visit at
which a request above MS is the top request. Such a request is a local SF-P,
SF-W, SD-W or SD-P that is effective, or a far-end SD, SF, FS, SF-P or LO from an
active far end. The rule applies to the command as it stands after the visit's
own command write, which covers a manual switch written at that visit (Where
requests meet). The switch does not return when the higher request clears. Left
stored, it would move traffic to the chosen path long after the command was
overridden, and an MS-W, which ranks above WTR, would return traffic to a
working path that has just recovered without the wait-to-restore time. Release
1.1 kept a pre-empted manual switch stored and resumed it when the higher
request cleared.

Disable and enable
~~~~~~~~~~~~~~~~~~

A config write that clears enable takes effect at the visit that applies it:

* The selector and the bridge go to working (0), and the map entry is written
  where that changes it.
* No APS is sent, at that visit or later while the connection stays disabled.
  The framer repeats the last APS of the connection, so the far end keeps
  receiving the APS that was sent before the disable. Disable both ends of a
  protection group, or disable an end only while it sends NR, so that the far
  end does not act on a request that no longer holds.
* The fields ``request``, ``tx_request`` and ``signal`` are written as NR with
  signal 0, although nothing is sent, and the effective defects and
  ``switch_kept`` are cleared.
* A running hold-off or wait-to-restore timer stops (``timer_kind`` 0).
* The stored operator command stays stored, and a manual switch is not
  cancelled while the connection is disabled.
* Defect levels, received APS, the failure mark and its count go on being
  recorded, so a far end can be flagged while the connection is disabled.

A config write that sets enable is evaluated at its visit like any other
visit, from the fields above. Because ``tx_request`` reads NR with signal 0,
neither the wait-to-restore nor the do-not-revert state holds at that visit. A
defect whose level is high is effective at once with a hold-off of 0 and starts
the hold-off otherwise. The far end is active again if an APS has been accepted
and no protocol-failure flag is set, and a stored command acts again. The visit
sends one APS with the request that it gives, even where it equals the last one
sent before the disable, and writes the map entry.

Timers
~~~~~~

One timer runs per connection. Hold-off counts in 100 ms ticks (settings 0 to
100, and larger values must not be written, although the field holds up to 127)
and wait-to-restore in minutes (settings 1 to 15, where 0 is taken as 1). The
hold-off starts when a defect rises and no hold-off runs. A later rise while it
runs does not restart it. At expiry every defect whose level is high becomes
effective, also one that rises at that visit. The wait-to-restore timer starts
when WTR becomes the transmitted request while no defect waits for its hold-off,
and stops at the first visit at which WTR is no longer transmitted (a higher
request, a Clear that ends the state, or a write to non-revertive). A timer
started with a setting of ``N`` expires on the ``N+1``-th tick boundary after
the start, so it never expires early and is at most one step late. The hold-off
replaces a running wait-to-restore timer. When the hold-off then stops with the
request still WTR, the wait-to-restore timer restarts with its full time. The
tick is ``TICK_PERIOD`` cycles of ``clk`` and the minute is 600 ticks.

Visit timing
~~~~~~~~~~~~

A sweep visits each connection once every 1,024 cycles while it runs. The sweep
runs while an event, a command or an output update waits, while a connection
needs another visit, and for one full sweep after every tick while a timer runs
or a connection holds a failure mark.
Otherwise it stops, and no state changes.

Fabric map port
---------------

Map word ``a`` (``fab_rd_addr``) holds the entries of connections ``8a`` to
``8a+7``. The entry of connection ``c`` is at ``fab_rd_data[16s+15:16s]`` of word
``c[11:3]``, with ``s = c[2:0]``.

=======  ===========  ===================================================
Bits     Field        Owner
=======  ===========  ===================================================
15:2     provision    ring (``CONN_COMMAND`` op 4)
1        bridge       lanes (1 bridged to protection)
0        selector     lanes (1 selects protection)
=======  ===========  ===================================================

A read presented in cycle ``n`` (``fab_rd_en`` high) returns the word of the
active bank in cycle ``n+4`` with ``fab_rd_valid`` high. Reads may be presented
in every cycle. Reads continue while the sweep is stopped.

Every map update (a lane's selector and bridge, or a provisioning write) goes to
the shadow bank and into a log of 64 entries. The first update after a swap
raises ``fab_swap_req``. The fabric answers with ``fab_swap_ack`` high for one
cycle at a sub-frame boundary. An acknowledge counts only while ``fab_swap_req``
is high, and ``fab_swap_req`` falls in the cycle after it. A read presented in
the cycle after the acknowledge or later returns the new active bank. A read
presented in the acknowledge cycle or earlier returns the old one. After the
swap the log is copied into the new shadow bank, and updates wait until the copy
ends (one cycle an entry). ``fab_swap_req`` can rise again only after that. While
the log is full, updates wait in the lanes.

A lane hands its map updates to the map unit through one map output register,
which all its connections share. An update that is not handed over at the visit
that makes it waits in its state word (``map_pending``) for the connection's
next visit (Lane output registers).

Lane output registers
---------------------

A lane hands its updates over through its output registers, the holding
register of each stream (APS) and the map output register. At a visit, each
pending update of the connection is handed over when its register is empty,
unless the visit lies in another connection's armed window (below). An
update that is not handed over waits for the connection's next visit, a sweep
later. An update that meets no other is handed over at its visit.

So that a register kept busy by other connections cannot pass one connection
by at every sweep, each lane has one reservation, which covers the map output
register and the holding register of the owner's stream and is held by one
connection whose update waits. The lane's indexes are grouped in blocks
of 16 (block ``index / 16``, 32 blocks at 8 lanes), counted modulo the number of
blocks.

* A connection whose APS or map update waits after its visit takes the
  reservation when no connection of the lane holds it (state word field
  ``reservation``).
* The reservation is armed at the first visit of index ``16 x (b - 1)`` after it
  was taken, where ``b`` is the owner's block. That is the next sweep, or the
  same sweep when ``b`` is 0.
* While it is armed, the visits of block ``b - 1`` after the arming visit and
  those of block ``b`` up to the owner's visit (the armed window) hand over no
  update of another connection to the map output register, and none to the
  holding register of the owner's stream. These updates wait for their next
  visit, although the register may be empty.
* At the owner's next visit its updates are handed over where the registers are
  empty, and the reservation ends, also when an update of the owner still waits
  (for example while ``fr_tx_ready[k]`` is low). The owner cannot take it again
  at that visit, and the next connection of the lane that is visited with an
  update waiting takes it, so a stalled stream cannot keep the reservation.

After the arming visit, neither the map output register nor the holding
register of the owner's stream takes another connection's update, which leaves
them 16 to 31 visits (32 to 61 cycles) to empty before the owner's visit. While
``fr_tx_ready[k]`` is high, every visit 25 cycles or more after the visit that
loads a holding register finds it empty. The inserter sees the update two cycles
after that visit and takes it at most 21 cycles later, which is when the holding
registers of all seven other lanes of the stream go first at one message every
3 cycles. The lane sees the take two cycles after it. The map output
register also empties within the window while no swap's log copy runs. With
``fr_tx_ready[k]`` high, swaps acknowledged and no log copy in the window, the
owner's updates are therefore handed over at its next visit.

The reservation passes in visit order to the next connection of the lane whose
update waits, so no connection takes it a second time ahead of one whose update
waits. Under the same conditions an update that is not handed over at the visit
that makes it is handed over at most ``n + 1`` sweeps after that visit, where
``n`` is the number of connections of its lane that hold the reservation before
its own connection takes it, the one that holds it at that visit included. Each
of them keeps it from one of its visits to the next, which spans exactly one
visit of the waiting connection, and the connection that takes it is served one
sweep later. A later change that replaces the update does not restart the
count. A lane has 511 other connections, so no update waits more than 512 sweeps
(524,288 cycles), however many updates wait. An update whose visit lies in
another connection's armed window waits for its next visit although the register
may be empty. That sweep is part of the bound, because the window's owner holds
the reservation and is counted in ``n``. In a burst of updates in one lane, such
as hold-offs that expire at one tick, some updates therefore wait two sweeps.

Register ring
-------------

The ring carries frames of eight bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. At least one cycle with ``ring_in_valid`` low separates
two frames, and ``ring_clk`` may stop between frames. The block forwards every
byte after exactly 16 cycles of ``ring_clk`` on ``ring_out_*``, unchanged except
in a frame that it serves.

====  ========  =================================================================
Byte  Bits      Meaning
====  ========  =================================================================
0     7:6       Status: 0 not served, 1 done, 2 not ready, 3 error
0     5:2       0
0     1:0       Operation: 0 none, 1 read, 2 write, 3 none
1     7:0       Hop count
2     7:0       Register address bits 15:8
3     7:0       Register address bits 7:0
4-7   7:0       Data, most significant byte first
====  ========  =================================================================

The block serves a frame whose hop count is 0, whose status is 0 and whose
operation is read or write. Every frame leaves with its hop count less one
(modulo 256). A served frame leaves with status done, and a read with the
register's value in bytes 4 to 7. While the core is in reset or in its initial
sweep, a served frame leaves with status not ready and its data unchanged, and
no register changes. An access to an undefined address, and a write to
``CONN_COMMAND`` while a command is busy, leave with status error and change
nothing.

Registers
---------

Addresses are byte addresses of 32-bit registers. Unused bits read 0. A write to
a read-only register changes nothing and leaves with status done.

==========  ================  ====  ============  ==========================================
Address     Name              Type  Reset         Contents
==========  ================  ====  ============  ==========================================
0x0000      ``ID``            RO    0x4C50_4305   Block identity and release;
                                                  the low byte counts releases
                                                  (0x01 to 0x03 for Releases
                                                  1.1 to 1.3, 0x04 for Release
                                                  2.0, 0x05 for Release 2.1)
0x0004      ``STATUS``        RO    0             [0] ready, [1] sweep clock running,
                                                  [2] swap request, [3] log copy running,
                                                  [14:8] log entries
0x0008      ``TICK_PERIOD``   RW    12,500,000    [23:0] cycles of ``clk`` per 100 ms tick
                                                  (values below 64 read back as
                                                  written and act as 64)
0x000C      ``WHEEL``         RO    0             [12:0] tick position, [28:16] minute
                                                  position
0x0010      ``RX_DROP_0``     RW    0             [15:0] malformed, [31:16] misrouted on
                                                  stream 0, saturating; any write clears
0x0014      ``RX_DROP_1``     RW    0             stream 1
0x0018      ``RX_DROP_2``     RW    0             stream 2
0x001C      ``RX_DROP_3``     RW    0             stream 3
0x0020      ``CONN_SELECT``   RW    0             [11:0] connection
0x0024      ``CONN_DATA_LO``  RW    0             Command data, or state word bits 31:0
0x0028      ``CONN_DATA_HI``  RW    0             State word bits 63:32
0x002C      ``CONN_COMMAND``  RW    0             Write [2:0] starts an operation; read
                                                  [31] done, [30] busy, [2:0] last operation
==========  ================  ====  ============  ==========================================

``STATUS`` bit 1 is high while the sweep clock runs. The sweep clock runs while
the block has any of the following left to do:

* a message taken at ``fr_rx_*`` whose event has not yet been applied at its
  connection's visit,
* a config write, operator command or status read (ops 1 to 3) written to
  ``CONN_COMMAND`` and not yet done,
* a tick while any timer runs or any connection holds a failure mark, and the
  full sweep that follows it,
* a connection whose state word holds ``tx_pending``, ``map_pending`` or
  ``recheck``,
* an APS update that a visit has made and that has not yet reached the transmit
  pins, or a map update that the map unit has not yet taken.

An APS update keeps bit 1 high for at most 3 cycles of ``clk`` after the first
cycle in which its beat 0 is at the transmit pins (``fr_tx_valid[k]`` high), so
when it was the last work, bit 1 reads 0 from the fourth cycle on. The message
that a stream's transmit pins hold does not count, because the
inserter that sends it has a clock gate of its own. When you hold
``fr_tx_ready[k]`` low, bit 1 can read 0 while that one message waits at the
pins of stream ``k`` with ``fr_tx_valid[k]`` high. A further update for the same
stream keeps bit 1 high until the stream takes the first message.

Per-connection access is posted. Write ``CONN_SELECT`` and ``CONN_DATA_LO``,
then write the operation to ``CONN_COMMAND``. The operation takes
``CONN_SELECT`` and ``CONN_DATA_LO`` as they stand when ``CONN_COMMAND`` is
written. ``busy`` is then set and ``done`` cleared. The operation is applied at
the connection's next visit (op 4 at the map unit), and ``done`` is set when it
completes. Poll ``CONN_COMMAND`` for ``done``.

==  ================  =================================================================
Op  Name              Action
==  ================  =================================================================
1   config write      ``CONN_DATA_LO`` [0] enable, [1] architecture (0 1+1, 1 1:1),
                      [2] revertive, [9:3] hold-off in 100 ms, [13:10] wait-to-restore
                      in minutes
2   operator command  ``CONN_DATA_LO`` [2:0]: 0 clear, 1 lockout, 2 forced switch,
                      3 manual switch to protection, 4 exercise, 5 manual switch
                      to working. Values 6 and 7 are ignored
3   status read       The state word after the visit appears in ``CONN_DATA_HI`` and
                      ``CONN_DATA_LO``
4   map provision     ``CONN_DATA_LO`` [13:0] into the entry's provision field
==  ================  =================================================================

A config write that sets enable on a disabled connection makes it send its APS
and write its map entry at that visit. Other op values are ignored and leave
status error. An operator command replaces the stored one, and clear removes it.
Release 1.1 has no MS-W and ignores value 5.

State word
----------

=======  ===============  ==========================================================
Bits     Field            Meaning
=======  ===============  ==========================================================
0        enable           Connection in service
2:1      spare            0
3        reservation      The connection holds its lane's reservation (Lane
                          output registers). A status read returns 0
4        arch             0 1+1, 1 1:1
5        revertive        1 revertive
12:6     holdoff          Hold-off in 100 ms ticks
16:13    wtr_minutes      Wait-to-restore in minutes
20:17    level            Defect levels {SD-P, SF-P, SD-W, SF-W}
24:21    effective        Effective defects, same order
28:25    request          Top request code
29       signal           Requested and bridged signal of the top request
30       selector         1 selects protection
31       bridge           1 bridges to protection
35:32    tx_request       Transmitted request code
39:36    far_request      Accepted far-end request code
43:40    far_type         Accepted far-end protection type
44       far_signal       Accepted far-end requested signal
45       far_bridged      Accepted far-end bridged signal
46       far_valid        A far-end APS has been accepted
49:47    command          0 none, 1 LO, 2 FS, 3 MS, 4 EXER, 5 MS-W
50       fop_pm           Protocol failure: type mismatch
51       fop_inv          Protocol failure: invalid request or signal
52       timer_gen        Flips on every timer start
54:53    timer_kind       0 none, 1 hold-off, 2 wait-to-restore
55       tx_pending       APS update not yet handed to the inserter
56       map_pending      Map update not yet handed to the map unit
57       recheck          Another visit is needed
59:58    mark_ticks       Ticks counted since the failure mark was set (0 to 2)
60       mark_pm          Reason of the latest failing APS: type mismatch
61       mark_inv         Reason of the latest failing APS: invalid request or
                          signal
62       mark             Failure mark: an APS has failed acceptance since the
                          last accepted one, and no flag is set yet
63       switch_kept      Signal 1 sent since an own SF or SD with signal 1
                          (Local request). A status read returns 0
=======  ===============  ==========================================================

Where requests meet
-------------------

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
Two messages of one connection before its visit        Merged: levels take the latest, a rise is kept
                                                       for one evaluation, and the latest APS is
                                                       evaluated, accepted or not. An accepted APS
                                                       that a failing one follows before the visit
                                                       is lost, and the far end stays on the request
                                                       before it until the next APS or the flag
A message for a connection in the cycle its index is   Goes to a new entry and is evaluated at the next
searched, or while its entry is being evaluated        visit. With no free entry the stream stalls
                                                       until the lane takes the message. When no
                                                       other stream is owed an entry of that lane,
                                                       that is at most 10 cycles after the entry is
                                                       freed at its write (the stream's next offer
                                                       after up to three others, then one cycle until
                                                       its head moves and ``fr_rx_ready[k]`` rises)
A ring command and a message for one connection in     Both apply in that evaluation. The command is
one visit                                              applied first, then the message
An operator command and a request above MS in one      Both apply. A manual switch of either kind is
visit                                                  cancelled at that visit (``command`` reads 0) and
                                                       does not return. Any other command stays stored
MS-P at one end and MS-W at the other                  The MS-W end yields, in either order of the
                                                       commands. Both ends select protection, and the
                                                       MS-W stays stored
Exercises at both ends, in any order or at once        Both request the same signal, the one of the
                                                       requests below EXER, and nothing moves
A Clear at the DNR end of a pair and an exercise at    The order in which the APS arrive decides. If the
the other end close together                           exercising end applies its exercise before the
                                                       Clear's NR/0 reaches it, it takes 1 from the
                                                       stale DNR and keeps DNR through its EXER/1, the
                                                       Clear end selects working until that EXER/1
                                                       reaches it, answers RR/1, and the pair rests in
                                                       DNR on protection. If the NR/0 arrives first,
                                                       the exercise takes 0 and the pair returns to
                                                       working, as the Clear alone would
A write to revertive with an exercise stored in DNR    WTR, which ranks above the exercise, until the
                                                       timer expires. The exercise then takes 0, and
                                                       both ends return to working
An exercise while the far end is not active            The request below EXER is sent, and the exercise
                                                       waits, stored, for an active far end
A lane update and a provisioning write to one map      Both apply. They own different bits, and their
entry                                                  order is free
A map update in the cycle of ``fab_swap_ack``          It is in the shadow bank before the swap, or waits
                                                       for the copy to end. It is never lost
A fabric read in the cycle of the role change          Returns the bank given under Fabric map port
Messages of several streams for one lane in one cycle  Taken one every other cycle, in round-robin order
                                                       of streams
Messages of several streams for a lane whose buffer    Offered to the lane in turn, round-robin over
is full                                                streams. The first stream refused is owed the
                                                       next free entry. A message of another stream
                                                       goes in only by merging into a waiting entry,
                                                       at its turn, until the owed stream's message is
                                                       in. The others wait at their streams' heads,
                                                       and those streams stall (Receive streams)
APS updates of several lanes for one stream            Sent one message at a time, round-robin over lanes
APS or map updates of two connections of one lane      The earlier is handed over at its visit. When the
made a few cycles apart                                later one's visit finds the register (the holding
                                                       register of its stream, or the lane's map output
                                                       register) still busy, it waits for its
                                                       connection's next visit, one sweep (1,024 cycles)
                                                       later. It takes the lane's reservation if no
                                                       connection holds it, and is then handed over at
                                                       that visit (Lane output registers)
An update at a visit in another connection's armed     Waits for its connection's next visit, a sweep
window                                                 later, also when the register is empty
Map updates of several lanes and the ring              One a cycle, the ring first, then round-robin over
                                                       lanes
=====================================================  ====================================================

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage synchroniser of its
own clock (bypassed while ``scan_mode`` is high). Each must be held low for at
least 4 cycles of its own clock, and ``rst_n`` also for at least 2 cycles of
``ring_clk`` (80 ns).

After ``rst_n`` rises, the block runs its initial sweep of 512 cycles. It writes
every state word to its reset value (all fields 0: disabled, NR, working), clears
every timer entry, and writes zero to every entry of both map banks. Bank A is
then active. Until the sweep ends, ``fr_rx_ready`` is low, ``fr_tx_valid``,
``fab_rd_valid`` and ``fab_swap_req`` are low, fabric reads and acknowledges
are ignored, and ring accesses get status not ready. ``STATUS.ready`` then rises, at most 520 cycles after the first rising edge of ``clk``
with ``rst_n`` high (two synchroniser cycles, the 512-cycle sweep, and two
registers).
Connections must be configured again after a core reset.

With only the core in reset, the ring keeps forwarding frames and answers with
status not ready. With only the ring in reset, ``ring_out_valid`` is low, frames
are lost, the core keeps running, and an access that the core has not taken is
dropped. A frame whose byte 0 arrives in the cycle in which ``ring_rst_n``
rises, or in one of the three cycles after it, may be lost as well. An access
that the core took before the ring reset completes in the core. Register values
do not change on a ring reset.

Latency and throughput
----------------------

A full sweep takes 1,024 cycles, so every waiting event is evaluated within
1,024 cycles of its arrival at the lane. From a signal-fail flag at
``fr_rx_*`` to the swapped map at ``fab_rd_data``, with hold-off 0, an
immediate acknowledge and no other traffic, the latency is at most 1,600 cycles.
This bound is for one update alone, with no contention. An update that waits
for its lane's output registers adds the sweeps that it waits (Lane output
registers).
