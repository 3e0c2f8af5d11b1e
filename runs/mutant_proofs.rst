Surviving mutants against the frozen RTL
========================================

The six mutants that survive the sign-off mutants check of both levels were
compared with the frozen RTL by ``make mutant-proofs`` (``flow/formal.mk``,
``formal/mutants.sby``). None of them was proven equivalent. Two of them
(``accessing`` and ``refuse``) change an output of the tile with both clocks
at the nominal frequencies of the interface chapter, and SymbiYosys gives
the sequence. The other four change an output only in sequences that run the
two clocks outside those frequencies. At the nominal frequencies no
difference was found within 32 steps, and no unbounded proof closed, so
these four stay on reasoning.

The differences at nominal frequencies break no rule of the chapter. Each
moves a register access by a lane edge, or ``link_req_ready`` by a core
edge, in timing that the chapter leaves free, so no test is proposed. With
off-nominal clocks the ``lane_awake`` mutants let the first eye result
after a lane reset be taken sooner, and the ``last_tag`` mutant offers an
eye result whose count misses its last word. That sequence needs two writes
of ``eye_run`` three lane edges apart, which it gets from a fault of the
unchanged RTL's register link with a fast core clock (described below). All six stay listed as
weaknesses of the benches, now with a known port sequence each.

Survivors
---------

The change of each mutant was read from the mutated netlist of the last
sign-off runs and applied as a patch (``formal/patches/``) to a copy of the
RTL file. The three top-level mutants sit in lanes 1, 2 and 7, which are
instances of the tile, so all six are checked in the tile.

=====================  ============  =====================================
patch                  mutant        change
=====================  ============  =====================================
``lane_awake_guard``   lane 22       ``lane_awake[1]`` read as 1 in the
                                     flush condition
``lane_awake_reset``   lane 94       ``lane_awake`` reset value 2'b01
``lane_awake_shift``   top 1         ``lane_awake[0]`` takes ``lane_reset``
                                     (bit 0 of the reset multiplexer
                                     inverted)
``last_tag_clear``     top 97        ``last_tag`` cleared neither by reset
                                     nor by ``eye_run`` low
``accessing_set``      top 106       ``accessing`` set by ``access_done``
                                     and toggling while idle
``refuse_reset``       top 107       ``refuse`` not set by ``lane_reset``
=====================  ============  =====================================

Method
------

The gold design is ``rxeq_lane`` from ``rtl/``, read with ``read_slang``,
and the gate design is the same with the one patched file. The lane
datapath (thresholds, slicers, select loop, phase detector, loop filter and
LMS) is cut out of both with ``expose -evert``: its outputs become free
inputs shared by both designs, and its inputs become outputs. The miter
compares every port of the tile and every cut input at every step, so an
equal result covers the datapath too. Both designs start from all zeros,
which the reset synchronizers turn into an internal reset of both domains
after two edges of each clock.

Both clocks are free inputs of the edge model (``formal/edge_model.v``). A
step at which a clock is 1 is one rising edge of that clock, a flip-flop
takes its input at that step, and an asynchronous reset acts at once. Any
interleaving of the two clocks is possible, including simultaneous edges and
long stretches without an edge of either. A kit clock gate reduces to an AND
of the clock and its enable (``formal/icg_cell.sv``), because its latch holds
the enable of the step of the edge. Raw resets, register requests,
``eye_ready`` and all datapath outputs are free at every step.

The assumptions, in ``formal/environment.sv``, are:

=================  ====================================================
section            assumption
=================  ====================================================
Lane tile ports    ``scan_en`` is 0 (every task)
Lane tile ports    exactly two lane edges in every core period, in any
                   phase, from 1.074 GHz and 537 MHz (tasks ``*_two``)
=================  ====================================================

The register link needs no assumption, because ``lane_link`` acts on a
request only at a transfer, so a free ``link_req_valid`` covers every
requester. The stopped lane clock of the Register link section is covered
by the free clocks and left out of the two-edge model, as are frequency
offsets that put one or three lane edges into a core period.

Results
-------

``make -f flow/formal.mk mutant-proofs`` from an empty ``build/formal``, four
jobs, ran the twelve tasks of ``formal/mutants.sby`` with ``abc bmc3`` in 189 s
(wall). Every task ended as it expects (``expect fail`` for a difference,
``expect pass`` for a bounded task). A second run from an empty folder gave
the same traces. A step holds an edge of either clock, of both or of
neither, so depth 32 of the two-edge model covers at most 32 lane edges.

=====================  ================================  ===========================
survivor               free clocks (depth 40)            two lane edges a core
                                                         period (depth 32)
=====================  ================================  ===========================
``lane_awake_guard``   differs at step 25                none within 32 steps
``lane_awake_reset``   differs at step 25                none within 32 steps
``lane_awake_shift``   differs at step 25                none within 32 steps
``last_tag_clear``     differs at step 27                none within 32 steps
``accessing_set``      differs at step 8                 differs at step 25
``refuse_reset``       differs at step 9                 differs at step 22
=====================  ================================  ===========================

The lines that SymbiYosys gave, for example::

  SBY [build/formal/mutants_accessing_set_two] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_1234 at  step 25
  SBY [build/formal/mutants_accessing_set_two] DONE (FAIL, rc=0)
  SBY [build/formal/mutants_lane_awake_reset_two] DONE (PASS, rc=0)

``rc=0`` is the match with the expected outcome. The tasks that differ are
also the failing cases of the harness, since a model that could not show a
difference would make them end in PASS and the target fail. With the
expectation of ``accessing_set`` turned to pass in a copy of the file,
SymbiYosys ended ``DONE (FAIL, rc=2)``, which stops the target.

No unbounded proof was reached. Under the two-edge model, ``abc pdr`` from
SymbiYosys on ``lane_awake_reset`` and ``last_tag_clear`` restarted 22 times
in 6.6 minutes without closing. The ``pdr`` command of ABC without a time
limit, on the same models, reached frame 35 in 194 s with growing frames
and was stopped. ``dprove`` of ABC on a model with one fixed phase (a lane
edge at every step, a core edge at every second, and only the tile's ports
compared) ended ``Networks are UNDECIDED`` after 196 to 416 s for
``lane_awake_guard``, ``lane_awake_reset``, ``lane_awake_shift`` and
``refuse_reset``. The bounded results of the two-edge model cover a lane
reset and a few register accesses, but not a whole eye dwell after a reset,
so they neither confirm nor refute the earlier reasoning for the four
survivors that differ only with off-nominal clocks.

Port sequences
--------------

The sequences below come from the traces of the run above
(``build/formal/mutants_TASK/engine_0/trace.vcd``), printed with
``python3 formal/port_trace.py``. Step 0 is the zero start, and both internal
resets follow from it.

``accessing_set``, two lane edges a core period
  The mutant's ``accessing`` toggles on every idle lane edge, so a request
  that arrives on the wrong edge waits one lane edge longer. In the trace, a
  write of 0 to ``LMS_STEP`` (0x03) is accepted at step 21 and reaches the
  lane at step 24. The gold design carries it out at once (``tap_step`` and
  ``level_step`` 0 at step 25). The mutant's ``accessing`` is 1 on that edge,
  so the access waits, and the lane reset that ``rst_lane_n`` asserted at
  step 23 then drops it. Both outcomes are allowed by rule 5 of the Register
  link section, and the reset returns ``LMS_STEP`` to 0x66 in both. Without
  the reset the access comes one lane edge later, and so does the response
  whenever the extra edge misses a core edge. The chapter gives no link
  latency.

``refuse_reset``, two lane edges a core period
  Short lane reset pulses at steps 5, 9 and 14, a core reset released at
  step 1, and both raw resets asserted again at step 20. During the lane
  reset of steps 18 and 19 the mutant's ``refuse`` falls for one edge,
  because it still follows the request and cancel lines, and rises again
  when their synchronizers have taken their reset value. The core sees the
  dip, and at step 22, when ``link_lane_reset`` falls, ``link_req_ready`` is
  1 in the mutant and 0 in the gold design::

    step                  18   19   20   21   22   23
    in rst_lane_n          1    1    0    0    0    0
    link_lane_reset gold   1    1    1    1    0    0
    link_req_ready gold    0    0    0    0    0    0
    link_req_ready gate    0    0    0    0    1    1

  A request taken at step 22 would meet the lane reset asserted at step 20
  and be dropped without a response, which rule 5 of the Register link
  section allows. The earlier differential simulation saw a related shift
  of ``link_req_ready``, one core edge later, after a stopped lane clock.

``lane_awake_*``, free clocks
  In the ``lane_awake_reset`` trace the lane clock runs at nearly every
  step and the core clock at 4 of the steps 11 to 24.
  The power-up resets end at step 4 (lane) and step 7 (core). The mutant
  ends the result flush at step 6 on the reset value of the flush
  acknowledge synchronizer, while the gold design waits for the core's
  acknowledge until step 10 and holds ``flush_release`` until step 24,
  because the slow core clock takes the acknowledge back late. ``EYE_CONFIG``
  is written to 0 at step 8 and ``CONTROL`` with ``eye_run`` set at step 13,
  and the monitor offers its result at step 24. The mutant takes it at once and
  moves to the next point (monitor offset 1 at the threshold generator at
  step 25), while the gold design still holds it. The trace ends there, and
  the result would reach ``eye_valid`` sooner, once and with the same data.
  The other two patches differ at step 25 as well. In the ``lane_awake_shift`` trace a core reset
  during the flush handshake (steps 15 to 17) sets the acknowledge in the
  gold design and holds its release instead. Each of the three traces runs
  the clocks outside the port table's frequencies in some stretch. The
  two-edge model found no difference within 32 steps, which is too short to
  rule one out at the nominal frequencies.

``last_tag_clear``, free clocks
  The core clock runs at nearly every lane edge. ``CONTROL`` is written to
  7 (``eye_run`` 1 at step 14), to 3 (``eye_run`` 0 at step 20) and to 7
  again (``eye_run`` 1 at step 23). The stale tag of the last word of the
  first sweep reaches ``last_tag[7]`` at step 25, so the mutant offers the
  second point at step 26 before its own last word is counted, where the
  gold design waits for that word. The writes are three lane edges apart only
  because of the link fault described next, and only with the core
  clock as fast as the lane clock.

Link fault of the RTL with a fast core clock
--------------------------------------------

The ``last_tag_clear`` trace also shows the unchanged RTL (gold and gate
alike) breaking rules 2 and 3 of the Register link section, with the core
clock as fast as the lane clock and the power-up resets of both domains a
few edges apart. The core drops its ``cancel`` on the refusal that the lane
raised for its own reset, and then sees the lane's refusal for the cancel
late, after the lane has cleared it again:

- request A (write of 7 to ``CONTROL``) is accepted at step 10, abandoned by
  the core at step 13 on the stale refusal, and carried out in the lane at
  step 13. It gets no response.
- ``link_req_ready`` is high at step 15 while A is still being carried out,
  and request B (write of 3 to ``CONTROL``) is accepted.
- B is answered at step 19 with the acknowledge of A, and the lane carries
  it out only at step 19. Request C, accepted at step 19, is carried out at
  step 22 and answered at step 27.

A read would return the data of the request before it. This was found with
clocks outside the port table's frequencies and was not looked for with the
two-edge model beyond its 32 steps. The RTL is frozen and was not changed.

Not checked
-----------

- No survivor was proven equivalent. The four that differ only with
  off-nominal clocks stay on reasoning at the nominal frequencies.
- The two-edge model was checked to 32 steps only. A stopped and restarted
  lane clock, and frequency offsets, were checked only as part of the free
  clocks, where every survivor differs.
- The top was not modelled. The management parser's timeout and request
  order were not modelled either, as the link needs no assumption from them.
