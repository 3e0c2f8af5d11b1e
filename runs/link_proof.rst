Register link proof
===================

``make link-proof`` checks the register link of the lane tile against the
rules of the Register link section (Interface and registers) with
SymbiYosys. The released RTL fails, as expected, with the fault already
described in Surviving mutants against the frozen RTL (section Link fault
of the RTL with a fast core clock). The linkfix copy, with the link reset
handshake of the specification (Resets and the link) and its round number,
proves every safety property unbounded at any clock ratio, with and without
metastable synchronizers, answers every request within 16 core cycles (6
at the nominal ratio) when no reset comes after power-up, and after resets
until a quiet point answers every later request and raises ready again in
time, with the ratio model and at the nominal ratio. The first form of the
patch failed that last task (section Liveness after late resets), and the
candidates before it failed the safety tasks (section Candidate designs).

Model
-----

The harness (``formal/link_harness.sv``) instantiates ``lane_link`` with
the two reset synchronizers of the tile (``u_lane_reset`` on ``clk_lane``
and ``u_core_reset`` on ``clk_core``, both the RTL ``reset_sync``), wired as
in ``rxeq_lane``. The synchronizer of ``link_lane_reset`` is the one inside
``lane_link``. The rest of the tile is not instantiated. The linkfix tasks
read every RTL file from the patched copy in ``build/linkfix/src/rtl``, and
the release task reads ``rtl/``.

Both clocks are free inputs of the edge model of the mutant proofs
(``formal/edge_model.v``, ``formal/icg_cell.sv``). A step at which a clock
is 1 is one rising edge of that clock, so any ratio, simultaneous edges and
a clock stopped for any number of steps are all possible. The raw resets
act at once through the asynchronous stage of ``reset_sync``. Every flop of
the design starts at any value, including the plain stages of the reset
synchronizers.

``lane_regs`` is replaced by an abstract register file in the harness. An
access ends on the lane edge after ``access_valid``, as in ``lane_regs``, or
on any later lane edge while the free input ``access_wait`` is high. It ends
once, and ``lane_reset`` clears it. Its ``access_rdata`` is the
``access_wdata`` and its ``access_error`` the ``access_write`` that were
held when the access started, and both are free while ``access_done`` is
low. Because no control path of the link depends on data, a proof for every
value of ``link_req_wdata`` also shows that a response comes from the
request's own access.

The metastable tasks read ``formal/link_sync_bit_metastable.sv`` in place of
``rtl/sync_bit.sv``. Its first stage may keep the old value for one more edge
of its clock when the input differs from it, and must take the input on the
next edge.

.. list-table:: Assumptions
   :header-rows: 1

   * - tasks
     - assumption
   * - all
     - ``scan_en`` is 0
   * - all
     - both raw resets are low at step 0 and stay low until each clock has
       made three edges
   * - ``quiet_patch``, ``response_*``, ``cover_patch``
     - no raw reset after it was first released
   * - ``response_*``, ``cover_patch``
     - the register file ends every access on the next lane edge
   * - ``response_patch``, ``cover_patch``
     - each clock ticks at least once in every K = 3 steps
   * - ``nominal_*``, ``response_nominal_patch``
     - exactly two lane edges in every core period, in any phase
       (1.074 GHz and 537 MHz)

The power-up assumption is needed. The plain stages of ``reset_sync`` have
no reset, so a domain runs on its power-up state for the first two edges of
its clock. A run of the ``quiet_patch`` model with both raw resets low at
step 0 only answered a request at step 10 with the acknowledge of the
lane's power-up state. Holding each raw reset for three edges of its own
clock only was not enough either (an access without a request at step 11).
The interface chapter does not state how long the raw resets must last at
power-up.

Properties
----------

The checker (``formal/link_checker.sv``) starts once each domain has had an
edge of its clock with its internal reset high. It keeps the latest
accepted request with its ``link_req_wdata`` and ``link_req_write``. An
access belongs to the request accepted last before its lane edge, because
the held request data that the lane reads changes only on an accept.

A request is forgotten (may no longer be answered) at a core edge with
``core_reset`` or ``link_lane_reset`` high. A lane edge with ``lane_reset``
high closes it to further accesses. Accepting a new
request replaces the old one, so a late response of an abandoned request
shows up as a response with the wrong data.

.. list-table::
   :header-rows: 1

   * - assertion
     - checks, at
     - rule
   * - ``response_requested``
     - a response has an accepted request that was not forgotten, at every
       core edge with ``link_rsp_valid``
     - 2
   * - ``response_single``
     - that request was not answered before
     - 2
   * - ``response_data``
     - ``link_rsp_rdata`` and ``link_rsp_error`` are those of the request's
       own access
     - 2
   * - ``response_not_reset``
     - the request was not accepted while ``lane_reset`` was high
     - 6
   * - ``access_requested``
     - an access has an accepted request, at every lane edge with
       ``access_valid``
     - 4
   * - ``access_single``
     - the request has had no access before
     - 4
   * - ``access_not_reset``
     - the request was not accepted while ``lane_reset`` was high
     - 6
   * - ``access_before_lane``
     - no lane reset came between the accept and the access
     - 6
   * - ``access_alone``
     - the register file has no other access open
     - 4
   * - ``response_lane_up``
     - no response while ``link_lane_reset`` is high
     - 6
   * - ``ready_in_reset``
     - ``link_req_ready`` is low while ``core_reset`` or
       ``link_lane_reset`` is high, at every step
     - 5
   * - ``probe_ready_lane_reset``
     - once ``link_lane_reset`` has been high after the raw lane reset
       fell, ``link_req_ready`` does not rise while ``lane_reset`` is
       high (``probe_patch`` only)
     - 5
   * - ``response_in_time``
     - an accepted request is answered at one of the first N core edges
       after its accept (response tasks only)
     - 3

No fairness is assumed by the safety tasks. The bounded response uses
N = 16 core cycles with K = 3 steps and N = 6 core cycles at the nominal
ratio. N = 15 and N = 5 fail with a trace each, so both are the smallest
that prove, and rule 3 of the Register link section gives these figures.

Tasks and results
-----------------

``formal/link_proof.sby`` has eighteen tasks. The unbounded tasks use ``abc
pdr``. k-induction with ``smtbmc`` cannot close here, because a step
without a clock edge repeats any state, and on ``quiet_patch`` it returned
an induction trace at depth 30 where ``pdr`` proves. The release task is a
bounded run (``smtbmc yices``, depth 40), which gives the shortest trace.
``cover_patch`` reaches an access, a response and a second response within
its depth of 60, so the response assumptions leave whole handshakes
possible.

``response_ratio3_patch`` and the ``ratio3`` live tasks replace the K = 3
clock model with an edge count (no step without an edge, at most three
edges of either clock between two edges of the other), which is a ratio of
up to three at any phase. The K = 3 model covers a ratio of three only with
coincident edges. The two metastable response tasks prove N = 20 (K = 3)
and N = 7 (nominal), which rule 3 of the Register link section gives.

=====================================  =========  =========
task                                   expected   outcome
=====================================  =========  =========
``safety_patch``                       pass       PASS
``metastable_patch``                   pass       PASS
``response_patch``                     pass       PASS
``response_nominal_patch``             pass       PASS
``response_ratio3_patch``              pass       PASS
``response_metastable_patch``          pass       PASS
``response_nominal_metastable_patch``  pass       PASS
``live_nominal_patch``                 pass       PASS
``live_ratio3_patch``                  pass       PASS
``cover_patch``                        pass       PASS
``nominal_patch``                      pass       PASS
``nominal_metastable_patch``           pass       PASS
``quiet_patch``                        pass       PASS
``probe_patch``                        pass       PASS
``safety_release``                     fail       FAIL
``safety_release_data``                fail       FAIL
``live_ratio3_entered_before_low``     fail       FAIL
``live_ratio3_metastable_patch``       pass       PASS
=====================================  =========  =========

The last task runs by ``make link-proof-long``, since it took about 20
minutes alone, and the others by ``make link-proof``. The target runs
SymbiYosys with ``-j $(FORMAL_JOBS)``, and its exit status is the verdict,
since SymbiYosys compares each task with its ``expect`` line. A time-out
(3,600 s a task, 5,400 s for the long one), an error or an unexpected
result stops the target. For every task it prints the status, the failed
assertion and the trace, as a table of the handshake signals and a list of
the checker's events. At four jobs, beside a sign-off run and a flow, the
fifteen tasks took 18 min 42 s (wall), ``live_ratio3_patch`` 1,402 s of it.
The target's last lines on commit 4cbc137 (time-out then 1,800 s)::

  link-proof: safety_patch PASS 0 32
  link-proof: metastable_patch PASS 0 86
  link-proof: response_patch PASS 0 21
  link-proof: response_nominal_patch PASS 0 13
  link-proof: response_ratio3_patch PASS 0 57
  link-proof: response_metastable_patch PASS 0 147
  link-proof: response_nominal_metastable_patch PASS 0 38
  link-proof: live_nominal_patch PASS 0 308
  link-proof: live_ratio3_patch PASS 0 1402
  link-proof: cover_patch PASS 0 115
  link-proof: nominal_patch PASS 0 175
  link-proof: nominal_metastable_patch PASS 0 159
  link-proof: quiet_patch PASS 0 183
  link-proof: probe_patch PASS 0 204
  link-proof: safety_release FAIL 0 118
  ... summary:   failed assertion link_harness.\u_checker.response_data at link_checker.sv:116.7-116.103 step 24
  link-proof: every task ended as expected

The bounded response proves with N = 16 at K = 3 and N = 6 at the nominal
ratio. On the first form of the patch a run with N = 15 and N = 5 failed
``response_in_time`` on both; that run was not repeated on the final form.
``pdr`` traces are not the shortest and change from run to run.

The probes of the third review (``make link-review``,
``formal/link_review.sby``, with ``formal/link_review_harness.sv`` in place
of the harness) are listed in the design review (section Third review of
the link handshake). Each of their mutants is a patch in
``formal/link_mutants``.

Liveness after late resets
--------------------------

The ``live`` tasks let both raw resets move freely until a free quiet
point, after which there is no reset and each clock is fair. Once each
clock has had five edges after the quiet point, every request accepted
from then on must be answered within N core cycles (``live_response``),
and ``link_req_ready`` must never stay low for G core edges in a row
(``live_ready``), with G = 48 at the nominal ratio and G = 128 with the
ratio model. The handshake of the specification proves both in both
models.

The first form of the patch had no ``episode`` and failed
``live_ratio3_patch`` at step 48 (finding 25 of the review). Steps 10 to 40
of its trace::

  step               10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40
  rst_core_n          .  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1
  rst_lane_n          1  1  .  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1
  lane_reset          .  .  .  .  .  .  .  .  1  1  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
  cancel              1  1  1  1  1  1  1  1  1  1  1  1  1  .  1  1  1  1  1  1  .  .  .  .  .  .  .  .  .  1  1
  cancel_seen         .  1  1  1  1  1  1  1  1  .  .  .  1  1  1  1  1  .  .  .  1  1  1  1  1  1  .  .  .  .  .
  refuse              1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  .  .  .  .  .  .  1  1  1  1  1
  noted               .  .  .  .  .  1  1  1  1  .  .  .  .  .  1  1  1  1  1  1  1  1  1  .  .  .  .  .  .  .  .
  noted_seen          .  .  .  .  .  .  .  1  1  1  1  1  1  .  .  .  1  1  1  1  1  1  1  1  1  .  .  .  .  .  .
  core_awake          .  .  .  .  .  .  .  .  1  2  3  3  3  3  .  .  .  1  2  3  3  3  3  3  3  3  3  3  3  .  .
  request             .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  1  1  1  1  1  1  .  .
  link_req_ready      .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  1  .  .  .  .  .  .  .  .
  step  32  accept    data 0x00000000

A raw core reset at step 10 and a raw lane reset at step 12 come during the
power-up round. The lane's own reset (``lane_reset`` at steps 18 and 19)
clears its noted state after the core has seen it, so the core drops
``cancel`` at step 23 on that old state, then sees the lane's reset state
and raises ``cancel`` again at step 24. The lane notes the new round at
step 24, but the one-cycle low of ``cancel`` reaches its synchronizer late
(``cancel_seen`` low at steps 27 to 29). The lane takes it for the end of
the round and leaves at step 30. The core, which has seen the lane's noted
state since step 26, drops ``cancel`` at step 30, sees the lane left at step
32 and accepts a request. The lane then sees the high of ``cancel`` from
steps 24 to 29 (``cancel_seen`` at steps 30 to 35), takes it for a new
round and enters link reset at step 36. The request is never carried out or
answered.

The core could not tell from the lane's two lines whether a noted state
answered its own ``cancel``, and a one-cycle low of ``cancel`` could reach
the lane after the core had raised it again. The round number answers
both: a core that enters after leaving takes the other ``episode``, the
lane leaves only on a low of ``cancel`` with the ``episode`` that it noted,
and the core leaves only on a noted state with its own ``episode``.

Four forms of the round number were run through the tasks before the one
in the specification. The probe of ready against the lane's reset was
narrowed twice meanwhile (section Properties), and each step below is that
of the probe of the time:

.. list-table::
   :header-rows: 1

   * - form
     - failed
     - cause
   * - on every entry, ``episode`` set to the complement of the lane's
       ``echo``, with the ``echo`` synchronizer cleared by
       ``link_lane_reset``
     - ``probe_patch`` at step 32
     - the core saw ``link_lane_reset`` and cleared the synchronizer before
       the lane's own reset had acted, so it took ``echo`` as 0 while the
       lane still held 1, chose the same ``episode`` again and left on the
       lane's noted state of the earlier round
   * - as above, with no reset on the ``echo`` synchronizer
     - ``probe_patch`` at step 33, ``live_ratio3_patch`` at step 48
     - a lane that was about to note the old ``episode`` still showed the
       ``echo`` from before, so the complement was the old ``episode``
   * - toggled on entry after a release, set to 0 while both resets are
       high
     - ``probe_patch`` at step 35, ``live_ratio3_metastable_patch`` at
       step 59
     - both resets together undid the toggle while the release of the
       round numbered 0 was still on its way to the lane
   * - toggled on entry after a release, no reset (a register without a
       reset, against the plan's reset rule and the four-state reset
       simulation)
     - ``live_ratio3_metastable_patch`` at step 83 (``live_ready``)
     - with a late synchronizer, the core read the lane's step from noted to
       left (``refuse`` falls, then ``noted``) as a lane in link reset, and
       entered again on every round
   * - the specification's form: toggled on entry after a release, set to 0
       by a core reset, chosen again after a core reset from a noted state
       of the lane, and every lane state read at two core edges in a row
     - none
     - (see Tasks and results)

Released RTL
------------

Since the checker gained ``response_lane_up`` (commit 8a80f2f),
``safety_release`` fails that assertion first, at step 23: the released
link raises ``link_rsp_valid`` while ``link_lane_reset`` is high, which
finding 29 of the design review removed. ``safety_release_data`` leaves
that one assertion out (``LINK_DATA_ONLY``) and fails ``response_data`` at
step 24 with the trace below, the fault of the run Surviving mutants
against the frozen RTL (section Link fault of the RTL with a fast core
clock)::

  step  16  accept    data 0x3ffffffc
  step  19  access    data 0x3ffffffc
  step  20  done      data 0x3ffffffc
  step  22  accept    data 0x1ffffffc
  step  24  response  data 0x3ffffffc

Both raw resets are low until step 2 (core) and step 3 (lane). A raw core
reset pulse at step 8 gives ``core_reset`` at steps 10 to 12, which
re-raises ``cancel`` one core cycle after the core had dropped it. The
lane takes that dip for the end of the round, opens at step 14 and refuses
again at steps 17 and 18 when it sees the cancel once more.

=====  ================================================================
step   event
=====  ================================================================
16     request A (data 0x3ffffffc) is accepted, the core having dropped
       ``cancel`` on the lane's refusal
19     the lane carries out A
20     A's access ends (``access_done``), acknowledge from step 21
21     the core abandons A on the late refusal of steps 17 and 18
22     ``link_req_ready`` is high and request B (data 0x1ffffffc) is
       accepted
24     B is answered with A's acknowledge and data 0x3ffffffc
       (``response_data``)
=====  ================================================================

Candidate designs
-----------------

Each candidate was run through the same tasks before any layout work. The
first one (a cancel round: the core raises ``cancel`` on a blocked lane and
drops it on a noted one) failed ``response_data`` at step 27 of a bounded
run:

=====  ================================================================
step   event
=====  ================================================================
10     the lane notes the power-up cancel (round state 11)
13     the core sees the noted state and drops ``cancel``
14     the core reset re-raises ``cancel``, so it was low for one core
       cycle, and the lane samples it low
16     the lane takes the low for the fall of the cancel and releases
       (01, then open at 18), and blocks again at 19 on the raised cancel
18     the core, out of reset, sees the lane's noted state of the
       earlier round and drops ``cancel``
19     request A (data 0xbfffffb7) is accepted on the lane's brief open
       state
22     the core abandons A on the new refusal, and the lane, releasing
       again, carries out A
25     request B (data 0xbfffffbf) is accepted
27     B is answered with A's acknowledge and data 0xbfffffb7
=====  ================================================================

With metastable synchronizers the same candidate also opened while an
abandoned request was still in the lane's request synchronizer, and carried
it out with the next request's data (``access_single``).

Later candidates kept the round going through a core reset, waited for a
blocked lane after ``link_lane_reset``, or numbered the rounds with a toggle
answered by the lane. Each failed a safety task, for one of three reasons:
the core read a lane state from before the lane's own reset once
``link_lane_reset`` had come and gone with the lane clock stopped; a reset
of one side's round register or of the lane's answer made a value that the
other side took for an answer; or a request synchronizer still held a pulse
of an abandoned request when the lane opened. The handshake that proves
answers all three. Both sides go through a link reset together, each side
reads the other's lines only from its fourth edge in link reset, and the
request and acknowledge synchronizers are held clear while their side is in
link reset.

In the first form of the patch a response could follow a lane reset by a
core edge when the core had decided it before ``link_lane_reset`` rose
(finding 29). ``link_rsp_valid`` is now gated by ``link_lane_reset``, and
``response_lane_up`` failed on that first form (``safety_patch``, step 46)
and proves on the final one.

Not modelled
------------

- The rest of the tile, and the eye result stream of ``lane_link`` beyond
  free inputs. No assertion covers the eye result stream.
- ``lane_regs`` itself. Its write side effects, address decode and read
  values are replaced by the abstract register file.
- Metastability in ``reset_sync``. A release that settles an edge late is
  covered only as a later raw release. That moves both synchronizers of
  ``rst_lane_n`` together, so a release that one of them takes an edge
  later than the other is not covered.
- The held request data (``access_addr``, ``access_wdata``) is read by the
  lane without a synchronizer. The model has no setup window, so a change of
  the held data on a lane edge is seen whole or not at all.
- The metastable stand-in replaces ``sync_bit`` as it is now. A later
  change of ``sync_bit`` in the patch is not followed by it.
- The bounded response was run with K = 3 and at the nominal ratio only,
  and with no reset after power-up.

Survivors of the top's mutants
------------------------------

The ``mutants`` check of the top's sign-off run of release 1.1, with the
top bench, left four mutants of the patched link alive. Line numbers are
those of the patched ``lane_link.sv``::

  93,control,survived: lane_link.sv:199: u_lane3.u_link.lane_entered_before stuck at 0
  95,control,survived: lane_link.sv:211: u_lane6.u_link.core_enter stuck at 1 in 'core_enter && !cancel', in the logic of u_lane6.u_link.chosen
  111,control,survived: lane_link.sv:344: the value after 'accessing <= 1'b0;' inverted in 'accessing <= 1'b1;', in the logic of u_lane1.u_link.accessing
  1,all,survived: lane_link.sv:407: bit 0 of the value after 'if (lane_reset) begin' inverted, in the logic of u_lane7.u_link.lane_awake

The three control mutants are now patches in ``formal/link_mutants``, each
with a task of ``make link-review`` that runs the probes with the RTL
synchronizers, as for the earlier mutants. Survivor 93 drives
``lane_entered_before`` with a constant 0, so the core enters link reset
only on its own reset or on ``link_lane_reset``, never on seeing the lane
enter. Survivor 95 changes the condition in the logic of ``chosen`` alone,
so its copy splits the block and keeps the logic of ``episode``. ``chosen``
can then be set only while ``cancel`` is high. Survivor 111 writes 0 where
the start of an access writes 1, so ``accessing`` is never set.

.. list-table::
   :header-rows: 1

   * - survivor
     - task
     - expected
     - outcome
     - time
   * - 93
     - ``mutant_entered_before_low``
     - pass
     - proved
     - 10 s
   * - 95
     - ``mutant_chosen_enter_high``
     - pass
     - proved
     - 12 s
   * - 111
     - ``mutant_accessing_never_set``
     - fail
     - ``access_alone`` and ``access_single`` at step 56
     - 3 s
   * - 1
     - none
     - none
     - not judged (finding 30)
     - none

The times are those of each task run alone at nice 10, at a load average
of 11 to 17. In the trace of survivor 111 a request is accepted at step 52
and carried out at step 55. With ``accessing`` low, ``access_valid`` stays high and the lane
starts the same request again at step 56, as the first access ends. The
target's run below failed the same two assertions at step 74.

Survivor 93 proves every safety property and probe, but it is not
harmless. The liveness task with the ratio model (``live_ratio3_patch``),
run once on the mutant copy from a copy of ``formal/link_proof.sby``, fails
``live_ready`` at step 169 after 214 s. A raw lane reset at step 25 ends ``link_lane_reset`` after
step 29, while the lane's own reset lasts until step 33, so the core leaves
at step 34 on the round that the lane noted before it (finding 31 of the
design review). The lane then waits in link reset for a ``cancel`` that the
core no longer raises, and ready stays low. ``live_nominal_patch`` proves
with it (70 s). ``make link-proof`` therefore has the task
``live_ratio3_entered_before_low``, the ratio model's liveness task on the
mutant copy, which must fail. In two runs of the target it failed
``live_ready`` at step 165 after 311 s and 521 s, beside the other tasks,
so the link proof kills survivor 93 and the bench does not. The whole
target, with this task and ``safety_release_data``, took 14 min 8 s and
17 min 24 s (wall) at four jobs, ``live_ratio3_patch`` being the longest
task in both.

Survivor 95 also proves both liveness tasks in single runs
(``live_nominal_patch`` 69 s, ``live_ratio3_patch`` 938 s). The core sets
``chosen`` only in link reset, while ``cancel`` is high, which would explain
why the mutant changes nothing.

Survivor 1 resets ``lane_awake`` to 01, so the lane can end its flush one
lane edge early, on the reset value of the flush acknowledge synchronizer.
It is the eye result stream's flush guard, like the tile's survivors 23 and
97 (run Register link ECO of the tile, section Sign-off of the tile), and
no task can judge it. ``eye``, ``eye_open`` and ``data`` fail on the patch
itself (finding 30 of the design review), so a failure on the mutant says
nothing. ``eye_quiet`` proves on the patch but has no reset after power-up,
when the core's flush acknowledge is high anyway. A single run of it on a
copy with the mutation proved in 6 s, which shows only that. No task was
added for it, and it stays listed.

``make link-review`` on the RTL of release 1.1 with these changes ran its 21 tasks
in 61 s (wall) at four jobs and nice 10, at a load average of 3. Each new
task took 47 to 51 s there, of which ``abc pdr`` took 10 s, 14 s and 2 s.
The new lines::

  link-proof: mutant_entered_before_low PASS 0 180
  link-proof: mutant_chosen_enter_high PASS 0 170
  link-proof: mutant_accessing_never_set FAIL 0 195
  ... summary:   failed assertion link_harness.\u_checker.access_alone at link_checker.sv:130.7-130.49 step 74
  ... summary:   failed assertion link_harness.\u_checker.access_single at link_checker.sv:127.7-127.61 step 74
  link-proof: every task ended as expected

The new mutants were run with the RTL synchronizers only, not with the
metastable stand-in or the late lane reset. The top's ``mutants`` check
was not run again.
