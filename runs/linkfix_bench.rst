Bench runs for the register link ECO
====================================

The register link ECO adds one run to the tile bench and two to the top
bench, as the bench patch of the ECO (``eco/linkfix/tb.patch``). The runs
are listed in the bench plusargs of both ECO design files. Each run was
built with Verilator from the bench and the RTL of two sources, the
released RTL (``rtl/``) and the RTL with the ECO's RTL patch applied, both
with the patched bench. Expected values come from the chapter Interface and
registers (sections Lane tile ports, Register link, Resets, Management
packets and the register tables) and from the Integration notes (section
Clock recovery start-up).

Tile run ``+test=fastcore``
---------------------------

The run drives the port sequence of the run Surviving mutants against the
frozen RTL, section Link fault of the RTL with a fast core clock. The lane
clock runs at 0.931 ns from 0.2 ns. The core clock runs at the same period
and starts on the lane's fifth edge (3.924 ns), so that both clocks rise at
the same instants from there on, as in most steps of the recorded trace.
Both raw resets fall at 0.05 ns, before any clock edge, so that the reset
synchronizers clear. The lane reset is released at 1.5 ns and the core
reset at 3.0 ns, and the internal resets therefore end a few edges apart.

Three requests are presented back to back, each as soon as the link takes
the one before it: a write of 0x5a to ``LMS_STEP``, a read of ``LMS_STEP``
and a read of ``CDR_GAIN``. The first is presented while the core reset is
still in effect. Because the link takes no request while another is
outstanding, a response belongs to the request taken last. The run checks
that ``link_req_ready`` is low while a request is outstanding or returning,
that every request gets exactly one response (counted until 128 core cycles
after the last transfer), and that each response carries the data of its
own access (0 for the write, 0x5a, and the reset value 0x36). It then reads both registers and ``ID``
again through the link.

.. list-table::
   :header-rows: 1

   * - RTL
     - clocks
     - outcome
   * - released
     - core 0.931 ns
     - BENCH FAIL, 6 failures
   * - patched
     - core 0.931 ns
     - BENCH PASS
   * - released
     - core 1.862 ns (``+core_period_ns=1.862``)
     - BENCH PASS
   * - patched
     - core 1.862 ns
     - BENCH PASS

On the released RTL the run shows the recorded fault. The write is taken,
never answered, and the two reads each get the response of the request
before them::

  note: request 0 (write of 03) taken at core edge 8
  BENCH FAIL: link_req_ready high while a request is outstanding or returning (at 15.096 ns)
  note: request 1 (read of 03) taken at core edge 13
  BENCH FAIL: link_req_ready high while a request is outstanding or returning (at 17.889 ns)
  note: response at core edge 16 to request 1, error 0, data 00000000
  BENCH FAIL: read of 03 answered with error 0 and 00000000, its own access gives 0 and 0000005a (at 17.890 ns)
  note: request 2 (read of 02) taken at core edge 16
  BENCH FAIL: link_req_ready high while a request is outstanding or returning (at 22.544 ns)
  note: response at core edge 21 to request 2, error 0, data 0000005a
  BENCH FAIL: read of 02 answered with error 0 and 0000005a, its own access gives 0 and 00000036 (at 22.545 ns)
  BENCH FAIL: write of 03 got 0 responses (at 137.058 ns)
  BENCH FAIL: 6 failures in test fastcore

On the patched RTL with the round number (the tile's bench run on commit
f86f65f)::

  note: request 0 (write of 03) taken at core edge 27
  note: response at core edge 35 to request 0, error 0, data 00000000
  note: request 1 (read of 03) taken at core edge 40
  note: response at core edge 48 to request 1, error 0, data 0000005a
  note: request 2 (read of 02) taken at core edge 53
  note: response at core edge 61 to request 2, error 0, data 00000036
  BENCH PASS

The first request is taken nine core edges later than with the first form
of the patch, since the core now waits for the lane to note its round at
two edges in a row. The sweeps below were first run on the first form of
the patch, and ``make fastcore-sweep`` (``tests/fastcore_sweep/run.sh``)
repeats them on the final bench, that of release 1.1 (commit 2459a03).

The start of the core clock, its period and both release times are
plusargs of the run (``+core_shift_ns``, ``+core_period_ns``,
``+lane_release_ns``, ``+core_release_ns``), and the spacing and phase of
the run were chosen from the sweeps below. Every combination that failed,
failed on ``link_req_ready`` first. On the first form of the patch the
sweeps gave:

.. list-table::
   :header-rows: 1

   * - core period
     - core clock start
     - raw releases
     - released RTL fails
     - patched RTL fails
   * - 0.931 ns
     - every 0.05 ns from 0.537 to 6.537 ns, and on each of the lane's
       second to eighth edges
     - lane 0.1 to 6 ns, core 0.1 to 6 ns
     - 33 of 7,680
     - 0 of 7,680
   * - 1.862 ns
     - as above
     - as above
     - 0 of 7,680
     - 0 of 7,680
   * - 0.80 to 1.00 ns
     - every 0.05 ns from 0.537 to 3.537 ns
     - lane 0.1 or 1.0 ns, core 0.1 ns
     - 22 of 854
     - 0 of 854

At 0.931 ns every failing case has the core clock starting on a lane edge
(from the third to the eighth), with the lane reset released 1.9 to 2.8 ns
before the first core edge. The run's own case moved 0.001 ns off the lane
edge passed. The failing cases without coinciding edges have a core period
of 0.80 to 0.90 ns, and a finer sweep in steps of 0.01 ns also failed at
0.91 and 0.92 ns. At the nominal
core period of 1.862 ns no case failed, so the run does not fail on the
released RTL at the nominal frequencies.

The script builds the final tile bench with Verilator against the RTL
directory it is given and runs every case of the three sweeps. The record
of the first form does not give its grid of release times and core periods,
so the script has a grid of its own with the same counts. In the first two
sweeps the core clock starts at 121 instants every 0.05 ns and on the
lane's second to eighth edges, and for each start the raw lane reset is
released at 0.1 to 5.5 ns in steps of 0.6 ns and the raw core reset at 0.1
to 5.1 ns in steps of 1 ns. The third sweep takes seven core periods in
equal steps from 0.800 to 1.000 ns, with 61 starts and two lane releases
for each. On the final bench it gives::

  fastcore-sweep: core 0.931 ns on rtl: 36 of 7680 cases fail
  fastcore-sweep: core 1.862 ns on rtl: 0 of 7680 cases fail
  fastcore-sweep: core 0.80 to 1.00 ns on rtl: 24 of 854 cases fail
  fastcore-sweep: core 0.931 ns on build/linkfix/src/rtl: 0 of 7680 cases fail
  fastcore-sweep: core 1.862 ns on build/linkfix/src/rtl: 0 of 7680 cases fail
  fastcore-sweep: core 0.80 to 1.00 ns on build/linkfix/src/rtl: 0 of 854 cases fail

.. list-table::
   :header-rows: 1

   * - core period
     - released RTL fails, first form
     - released RTL fails, final bench
     - patched RTL fails, final bench
   * - 0.931 ns
     - 33 of 7,680
     - 36 of 7,680
     - 0 of 7,680
   * - 1.862 ns
     - 0 of 7,680
     - 0 of 7,680
     - 0 of 7,680
   * - 0.80 to 1.00 ns
     - 22 of 854
     - 24 of 854
     - 0 of 854

The counts on the released RTL differ from those of the first form. The
grids may differ as well, so the two were not compared case by case, but
the failures fall in the same places. Every failing case fails on
``link_req_ready`` first, as in this line of the script's list of failing
cases (sweep, core start shift, core period, lane and core release)::

  1 3.387 0.931 1.3 0.1 fail BENCH FAIL: link_req_ready high while a request is outstanding or returning (at 15.096 ns)

At 0.931 ns all 36 cases start the core clock on a lane edge, the third to
the eighth, with the lane reset released 1.96 to 2.69 ns before the first
core edge. In the third sweep the failing cases have core periods of 0.800
to 0.900 ns, and none fails from 0.933 ns up. The patched RTL passes every
case of the three sweeps.

The script exits 1, with no count lines, when the RTL directory or one of
its files is missing, when the build fails and when a case ends without a
``BENCH PASS`` or ``BENCH FAIL`` line. It was seen to stop on each of these
with copies of the released RTL, one without ``lane_link.sv``, one with a
syntax error in it and one whose ``sync_bit`` ends the simulation at
5 ns::

  fastcore-sweep: no verdict in build/sweep/bad_finish_out/logs/1_0.000_0.931_0.1_1.1.log
  xargs: bash: exited with status 255; aborting
  fastcore-sweep: not every case gave a verdict

The failure depends on the start state. From random start states
(``+verilator+rand+reset+2``) the released RTL failed with 1 of 5 seeds.
The patched RTL passed with 10 seeds and from all ones. Neither these runs
nor the finer sweep in steps of 0.01 ns were repeated on the final bench.

Top run ``+test=powerup``
-------------------------

The run starts from power-up with no lane clock running. The core and all
eight lane resets fall at 0.05 ns and are released together at 20 ns,
while only the core clock runs. The lane clocks start one by one, 230 ns
apart from 500 ns, in the order of lanes 5, 2, 7, 0, 3, 6, 1 and 4. Every
lane's channel is the study pulse with one of the offsets and start phases
of the top's ``+test=acquire``, in another order, and lane 3 has noise of
0.5 sample units. The controller follows the bring-up of the Integration notes,
section Management stream. It sends the opening no-op, reads ``TOP_ID``
and reads ``LANE_RESET`` until it is 0. It also reads lane 4's ``ID``
before its clock starts, which must fail with a timeout and set bit 4 of
``LANE_TIMEOUT``, and then clears that bit.

Each lane's cycles count from its fourth clock edge, where its reset
synchronizer releases. The controller writes the start-up sequence to each
lane's own target at that lane's cycles, the most overdue write first.
After each group of writes it reads back every register of the group:
``CONTROL``, ``CDR_GAIN`` and ``LMS_STEP`` against the bench's register
model, and ``LEVEL`` at exactly 12 while LMS is still frozen. Each written
value differs from the one before it, so a write that was lost, landed
twice or went to another lane or register shows. A read-back waits while
any write falls due within 150 lane cycles, and goes before the next write
to its own lane at the latest. No read-back goes within 150 ns of a lane
clock's start. Since commit b3e935c a lane's read-back falls due 150 cycles
before its next write, the two writes that start LMS go before any other
once due, and the run fails if a lane's LMS starts more than 128 cycles
after cycle 1000, the bound of the integration notes (section Top run
``+test=powerup`` from random start states). After the last lane's cycle
4,000 the run
reads all twelve registers of every lane and judges each lane's
acquisition as the top's ``+test=acquire`` does.

.. list-table::
   :header-rows: 1

   * - RTL
     - clocks
     - outcome
   * - released
     - nominal
     - BENCH PASS
   * - patched
     - nominal
     - BENCH PASS

Lines of the run on the patched RTL::

  note: LANE_RESET reads 0 at 140.3 ns, before any lane clock has started
  note: read of lane 4 before its clock starts answered after 69 core cycles
  note: lane 5: 0x01 to 01 for lane cycle 0, presented at 1, answered at 29
  note: lane 3: 0x88 to 03 for lane cycle 1000, presented at 1001, answered at 1025
  note: lane 0: -50 ppm, sampling phase 119.54 at cycle 0, lock at lane cycle 178, worst phase error after cycle 3000 1.58 codes
  note: lane 4: 100 ppm, sampling phase 80.92 at cycle 0, lock at lane cycle 509, worst phase error after cycle 3000 1.94 codes
  BENCH PASS

The writes were presented up to 119 lane cycles after their cycles and
answered up to 143 cycles after. Every lane locked by cycle 509 and stayed
within 2.02 codes after cycle 3,000, with no wrong decision word.
``LANE_RESET`` reads 0 as soon as the raw resets are released, whether or
not the lane clocks run, so the bring-up step that polls it does not show a
lane whose clock has not started.

The runs above were made with the bench of the first form of the patch.
The final bench, that of release 1.1 (commit 2459a03), was
built with the Verilator and compile commands of ``make linkfix-bench-top``,
with ``rtl/`` in place of the patched copy, by a one-off script that is not
kept in the project, and run from the reset state,
from all ones and from the random start states of seeds 1 to 3
(``+verilator+rand+reset+2``). The patched RTL was built and run the same
way for comparison.

.. list-table::
   :header-rows: 1

   * - RTL
     - start state
     - ``+test=powerup``
     - ``+test=lateresponse``
   * - released
     - reset state
     - BENCH PASS
     - BENCH PASS
   * - released
     - all ones, seeds 1 to 3
     - BENCH PASS in each
     - not run
   * - patched
     - reset state
     - BENCH PASS
     - BENCH PASS
   * - patched
     - all ones, seeds 1 to 3
     - BENCH PASS in each
     - not run

Lines of the final bench on the released RTL from the reset state::

  note: LANE_RESET reads 0 at 140.3 ns, before any lane clock has started
  note: read of lane 4 before its clock starts answered after 69 core cycles
  note: lane 5: 0x01 to 01 for lane cycle 0, presented at 0, answered at 26
  note: lane 3: 0x88 to 03 for lane cycle 1000, presented at 1014, answered at 1038
  note: lane 0: -50 ppm, sampling phase 119.54 at cycle 0, lock at lane cycle 172, worst phase error after cycle 3000 1.87 codes
  note: lane 4: 100 ppm, sampling phase 80.92 at cycle 0, lock at lane cycle 506, worst phase error after cycle 3000 1.05 codes
  BENCH PASS

In that run the writes were presented up to 107 lane cycles after their
cycles and answered up to 131 cycles after. ``CONTROL`` 0x3 of cycle 1000,
which starts LMS, was answered 49 to 63 cycles late. Every lane locked by
cycle 506 and stayed within 2.03 codes after cycle 3,000, with no wrong
decision word. From seed 2 lane 0 starts at 14.54 codes and locks at lane
cycle 171. On the patched RTL from the reset state the writes were answered
up to 183 cycles late and LMS started 55 to 89 cycles late, and in every run
of the patched RTL each lane locked by cycle 506. ``+test=lateresponse``
gives the same lines on both RTLs apart from the simulator's times, with 25
accesses timed out and 19 trials answering a later word of the stopped
lane.

Top run ``+test=lateresponse``
------------------------------

The run stops one lane clock under a request until the parser's timeout
fires, then starts it again, so that the late response arrives while a
later request waits. Every lane's registers ``CDR_GAIN`` to ``TAP2`` first
get values that differ between registers and between the lanes compared. In
each of 24 trials three packets go in back to back: a three-word read of
the lane from ``CDR_GAIN`` (every fourth trial a two-word write instead), a
read of ``LMS_STEP`` of the lane three places on, and a read of ``TAP2`` of
the stopped lane. The lane clock stops 0.3 to 14 ns after the transfer of
the first header and starts again 110 to 300 ns after it. The restarts
fall before the first word's timeout, around it, inside the wait of the
second word and inside that of the third. Lanes 5, 2 and 7 take turns.

Every data word must hold its own register's value or 0, with the status
counting the zero words as failed accesses. The read of the other lane must
return its own value without a failure, and the second read of the stopped
lane its own value or a timeout. ``LANE_TIMEOUT`` must show the stopped lane
alone, and only after a timeout. After a write, each register must hold the
written value, or its old value when an access failed. Both lanes are then
read back against the model. The run fails unless at least 16 accesses time
out and at least 12 trials see a later word of the stopped lane answered
after a timeout.

The existing ``+test=lanedown`` stops the clock 0 to 2 core cycles after a
header, lets a second read time out in full, and restarts during a third
packet. This run moves the stop across the whole path of the request in
steps of about one lane cycle, moves the restart across the timeout and
into the wait of the next word of the same packet, and includes writes
whose late acknowledge comes while a read waits.

.. list-table::
   :header-rows: 1

   * - RTL
     - clocks
     - outcome
   * - released
     - nominal
     - BENCH PASS
   * - patched
     - nominal
     - BENCH PASS
   * - released, parser taking a response for a request that the link has
       not yet taken
     - nominal
     - BENCH FAIL, 13 failures

Both RTLs give the same trials, for example::

  note: trial 6: lane 5 read, clock stopped 5.7 ns after the header and started at 210.0 ns, 1 timeouts, later word answered 1
  note: trial 8: lane 7 read, clock stopped 7.5 ns after the header and started at 250.0 ns, 2 timeouts, later word answered 1
  note: 25 accesses timed out, 19 trials answered a later word of the stopped lane
  BENCH PASS

The check was seen to fail on a copy of the released RTL whose parser also
takes ``link_rsp_valid`` for a request that the link has not yet taken
(``lane_answer`` and ``lane_request_next`` in ``mgmt_parser.sv``)::

  BENCH FAIL: trial 1: word 1 of the read of lane 2 is 00000022, its register holds 00000023 (at 4323.154 ns)
  BENCH FAIL: trial 6: word 1 of the read of lane 5 is 00000012, its register holds 00000053 (at 6535.722 ns)

``+test=lanedown`` also fails on that copy (three failures of its read C).

Existing runs on the patched RTL
--------------------------------

This section was run on the first form of the patch (commit 665897e). On
the final handshake (code of commit 8a80f2f) every run of both benches
passes at RTL in the sign-off runs: the tile's ten runs (``resets``
included) in its run of commit 8a80f2f, the top's eleven in its run of
commit 2f97a12 (run Register link ECO of the tile).

Every existing run of both benches was run with the patched bench on the
patched RTL. On the released RTL the existing runs give the same lines with
the patched bench as without it.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - outcome on the patched RTL
   * - tile
     - ``workload``, ``latency``, ``lock``, ``registers``, ``eye``,
       ``link``, ``acquire``, ``acquire +acquire_start=80``
     - BENCH PASS
   * - tile
     - ``resets``
     - BENCH FAIL, 1 wrong decision word
   * - top
     - ``workload``, ``packets``, ``lanedown``, ``hist``,
       ``backpressure``, ``resets``, ``registers``, ``datapath``,
       ``acquire``
     - BENCH PASS

The tile's ``+test=resets`` fails on the patched RTL with the unpatched
bench too, with the same lines::

  note: decision word 29bc79, sent 45fb19, captured at lane edge 39274
  note: 2090 responses, 1152 eye results, 37380 decision words checked, 1 wrong
  note: longest access 20 core cycles from presentation to response
  BENCH FAIL: decisions differ from the sent symbols (at 37600.498 ns)

On the released RTL the same run checks 34,984 words with none wrong, and
its longest access is 15 core cycles. The wrong word is captured 86 lane
edges after the release of the lane reset in iteration 202 of the run's
reset sweep, while the lane runs at its reset values (loop and LMS on) and
before the next iteration writes ``CONTROL``. ``phy_phase`` stayed at 0
through that stretch. With the patched link
every iteration of the sweep takes 5 to 17 lane edges longer, so each lane
reset meets the channel and the sweep at other points. The cause was not
found, and the run stays a listed miss.

Run times
---------

The simulator's wall time of each run in the sign-off runs of the final
handshake, on this machine beside other runs: the tile's runs (commit
8a80f2f) took 0.003 s (``fastcore``) to 1.4 s (``lock``); the top's runs
(commit 2f97a12) took 0.8 s (``lanedown``) to 4.6 s (``workload``),
``powerup`` 2.4 s and ``lateresponse`` 1.2 s.

Not checked
-----------

- ``+test=fastcore`` fails on the released RTL only with the two clocks
  rising at the same instants, where the simulator lets each synchronizer
  take the value from before the edge, or with a core clock of 0.80 to
  0.92 ns. It depends on the start state, as above.
- The two top runs use the nominal clocks only, so neither fails on the
  released RTL. The top bench has no run with a fast core clock.
- No design fault was found that ``+test=powerup`` alone catches. Its
  checks were seen to fail only while the run was written, when the bench
  did not yet read ``TAPS`` and compared the read-backs and decisions with
  the wrong tap count.
- The sign-off runs judge these runs on the netlists too. The top's run of
  commit 2f97a12 fails ``gatesim`` with ``+test=powerup`` (section Top run
  ``+test=powerup`` from random start states).

Top run ``+test=powerup`` from random start states
--------------------------------------------------

The top's sign-off run of commit 2f97a12 fails ``gatesim``: ``+test=powerup``
from the start state of seed 1 fails on both the synthesized and the final
netlist, and passes from all ones and from seeds 2 and 3. Lane 0 does not
lock::

  note: lane 0: -50 ppm, sampling phase 35.54 at cycle 0, lock at lane cycle 4000, worst phase error after cycle 3000 31.79 codes
  note: lane 0: 1000 decision words after cycle 3000, 1000 wrong, last wrong word at cycle 3999
  note: lane 0: FREQ 166368 (offset alone needs 161061), TAP1 4, TAP2 -5, LEVEL 11
  BENCH FAIL: lane 0: phase error beyond 12 codes until lane cycle 4000 (at 6127.506 ns)

Every other lane locks by lane cycle 509. The bench's channel moves its
sampling phase with every step of ``phy_phase``, so the code from before
the reset, which is random here, shifts each lane's start phase: lane 0
starts at 35.54 codes instead of 119.54.

The same failure shows at RTL. The split bench of commit 2f97a12, built as
the sign-off run builds it and run with ``+verilator+rand+reset+2``, was
run from seeds 1 to 33 on the patched RTL and, with ``rtl/`` in place of
the patched copy, on the released RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - seeds
     - outcome
   * - patched
     - 1 to 33
     - 32 pass; seed 2 fails as above on lane 0, which starts at 14.54 codes
       and ends with the same figures
   * - released
     - 1 to 33
     - 33 pass; from seed 2 lane 0 also starts at 14.54 codes and locks at
       lane cycle 171

The patched link takes 22 more lane cycles over the first access after a
reset (the write of cycle 0 answered at cycle 46 instead of 24), and the
controller's whole schedule moves with it. To see where the runs part, a
copy of the bench holds back lane 0's first write until its cycle 22, so
that on the released RTL too the writes of cycle 0 are answered at 46, 70
and 94, and prints lane 0's registers, loop state and decisions on every
edge. From seed 2 that released run locks at lane cycle 182. It and the
patched run go through the same 1,070 lane edges and part when the writes
of cycle 1000 (``LMS_STEP`` 0x88 and ``CONTROL`` 0x3, which starts LMS)
land: at lane cycles 1161 and 1185 on the released RTL and 1209 and 1233
on the patched (1085 and 1109 in the released run without the hold-back).
After LMS starts, the patched run's ``TAP2`` turns negative by lane cycle
1570 and the loop settles at a false lock, 31.8 codes from the lock point.

The released RTL reaches the same false lock. With a further copy of the
bench that also holds back lane 0's writes of cycle 1000 until its cycle
1185, they land at 1285 and 1309, and from seed 2 the released RTL ends
with lane 0 31.79 codes off, ``TAP2`` -6 and ``LEVEL`` 11. The fault is
therefore one of the release's loop and start-up sequence from this state,
which the patched link's slower first access brings out. The integration
notes (section Clock recovery start-up) show the sequence with the first
write up to 128 cycles late and 32 cycles between writes; in the failing
run the writes of cycle 1000 land 209 and 233 cycles late, behind the
start-up writes and read-backs of the other seven lanes.

The reference model, with the writes landing at the patched run's cycles
(46, 70, 94, 1209, 1233, 1716, 2607) and start phases of 13.5 to 15 and
35.54 codes at -50 ppm, locks by cycle 142 in every case. The model starts
from the reset state, while the RTL's pipelines without reset hold random
data for the first edges after a lane reset that lasts three edges,
since the lane clock starts after the raw reset has ended.

The same model, with the writes of cycle 0 landing at 46, 70 and 94, those
of cycle 1000 landing 0, 100, 233 or 400 cycles late and the later ones at
1716 and 2607, acquires all 256 cases of +/-50 and +/-100 ppm and start
phases 0 to 120 in steps of 8 with no noise (``model/lms_start_sweep.py``:
"256 of 256 cases acquire"), so it does not show the false lock from the
reset state.

The start state is not needed. The same bench with lane 0's start phase
set to 15 (14.54 codes at cycle 0) fails the same way from the reset
state (no ``+verilator+rand+reset``). The tile bench shows it alone:
``make startup-late`` (``tests/startup_late/run.sh``) copies the patched
tile bench with the two writes of cycle 1000 moved to a later cycle, builds
it against either RTL and runs ``+test=acquire`` at +/-50 and +/-100 ppm
from start phases 0 to 120 in steps of 8:

.. list-table::
   :header-rows: 1

   * - writes of cycle 1000 issued at
     - ``CONTROL`` 0x3 answered at
     - patched RTL
     - released RTL
   * - 1000
     - 1028
     - 64 of 64 acquire
     - 64 of 64 acquire
   * - 1100
     - 1128
     - 64 of 64 acquire
     - 64 of 64 acquire
   * - 1185
     - 1214
     - 21 of 64 acquire
     - 44 of 64 acquire

Every failing case ends at a false lock about 31 codes from the lock point
with ``TAP2`` negative, as lane 0 of the top run does. The patched tile
fails more cases; its writes of cycle 0 land 20 cycles later (answered at
47, 63 and 79 instead of 27, 43 and 59), which moves the loop's state at
the LMS start.

What is known: on both releases the start-up sequence ends in a false lock
from many start phases when LMS starts about 200 cycles late, which the
reference model does not show; with LMS 128 cycles late every case of the
grid acquires. In the top's power-up run the start of lane 3 falls on lane
5's cycle 1000 and so on (the lanes start 247 cycles apart, four of them
988 cycles), and with the patched link's slower first access the
controller cannot land all five colliding writes within 128 cycles. What is
not known: the mechanism of the false lock and why the model misses it, and
how a controller should order the writes of lanes that start together.

The integration notes now ask for LMS to start within 128 cycles of cycle
1000, and since commit b3e935c the run's controller keeps that bound and
checks it: a lane's read-back falls due 150 cycles before its next write,
and the two writes that start LMS go before any other write once due. The
writes of cycle 0 then wait for them and land up to 174 cycles late. The
tile bench tolerates that on the grid of ``make startup-late``: with the
writes of cycle 0 issued at cycle 80, 120 or 200 (answered up to 245
cycles late) and LMS at cycle 1000, 64 of 64 cases acquire on the patched
tile each time (a copy of the bench built by hand, as the script builds
it; not a make target). On the patched RTL the split bench with this controller
passes from the reset state, with LMS starting 55 to 89 cycles late, and
from the random states of seeds 1 to 9, seed 2 included. The same bench
with the old schedule fails the new check::

  BENCH FAIL: lane 5: LMS started at lane cycle 1228, over 128 cycles after cycle 1000 (at 1648.314 ns)

The top's sign-off runs of commit 2f97a12, before this change, were
SIGNOFF FAIL on ``gatesim`` alone. The run of commit b3e935c passes
``gatesim`` (22 of 22 items, every run from seeds 1 to 3 and all ones on
both netlists) and every other check (run Register link ECO of the tile,
section Sign-off of the top).

Build time of the top bench
---------------------------

The simulator builds each initial block of a bench, with every task that it
calls inlined, as one C++ coroutine. The top bench's test block, with all
its runs, gave one function of about 1.15 million lines in one 91 MB file.
With the two new runs moved into initial blocks of their own it was still
1.04 million lines, since the released runs (``+test=acquire`` included,
which came after release 1.0) stayed in it.

The compile time of that one function was erratic. With the sign-off run's
own command (``-O1``, four jobs) on this machine beside other runs, the
released bench's file compiled in 220 s, while the file of the patched bench
of commit 8a80f2f, with the same 24,832 local variables and 39 more
suspension points, had not compiled after 1,500 s and was stopped. The
patched bench's whole build took 37 minutes in ``make linkfix-bench-top``
and 63 minutes in the top's sign-off run. A stack sample of the compiler
showed it in SSA renaming after a control-flow clean-up, which grows faster
than the function's size. The fork in ``+test=powerup`` outlived its task,
so the simulator kept the task's variables in a class and built the bench's
module apart from the root; with that fork moved out alone, the module was
built into the root again, and the file had still not compiled after 30
minutes.

Since commit 2f97a12 each test of the top bench runs from an initial block
of its own, started by a bit that the test's name sets:

- the coroutines total 115,000 lines and the largest is 41,000;
- the whole bench builds in 179 s with the sign-off run's command and four
  jobs, beside other runs;
- the lane clocks of ``+test=powerup`` start from a block of their own,
  where a fork had outlived its task;
- the stall of ``+test=backpressure`` ends from a block of its own, where a
  fork had run inside the task. Once the simulator split the test's
  coroutine into functions of at most 1,000 statements, the fork's join
  named a variable of another function and the build failed.

Every one of the eleven runs (``workload``, ``packets``, ``lanedown``,
``backpressure``, ``registers``, ``powerup``, ``lateresponse``,
``acquire``, ``datapath``, ``hist``, ``resets``) was run with the sign-off
run's plusargs on the bench of 8a80f2f and on the split bench. The output
of each is the same line for line, ``SIGNOFF`` lines of clock edges and
resets included, apart from the simulator's wall time. CI now runs the
top's ECO bench (``make linkfix-bench-top`` in ``make ci-function``).
