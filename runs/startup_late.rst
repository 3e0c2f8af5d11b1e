Start-up with a late LMS start
==============================

Finding 33 of the design review is a false lock at the end of the start-up
sequence of the Integration notes (section Clock recovery start-up) when the
writes of cycle 1000 land about 214 cycles late, while the reference model
acquires every case. The false lock is a dynamic of the phase loop and LMS
together. A lower ``TAP2`` moves the phase detector's zero later, and LMS
lowers ``TAP2`` when it adapts at a late sampling point, so the two can run
away together to a second stable point 31 codes late. The lane model shows
this too once it gets the tile bench's channel, following the RTL edge for
edge to cycle 2505 and ending at the same false lock. Whether a start-up
falls into it depends on the data that follows the LMS start, and with
other stretches of PRBS31 an LMS start on time falls into it as well. The
reference model's sweep acquires because its channel sends another stretch
of PRBS31, not because its lane differs from the RTL.

Runs
----

``tests/startup_late/trace.sh OUT RTL_DIR PPM START LMS_CYCLE`` builds the
bench of ``make startup-late`` and writes the lane's loop, tap and register
state, its register accesses, decisions, sampling position and port words on
every lane edge. ``python model/startup_trace.py`` runs the lane model in
closed loop with a copy of the bench's channel on the study pulse. Its
``compare`` replays a trace, ``grid`` judges the 64 cases of ``make
startup-late`` on the phase error alone, ``scan`` moves the start of LMS,
and ``detector`` gives the phase detector's mean output with the taps held.
A grid takes 14 s and a scan of 32 start cycles 7.5 minutes on three
processes.

The traced case is +50 ppm from start phase 16 with the writes of cycle
1000 issued at cycle 1185. It fails on the patched tile and acquires on the
released one. Start phase 24 on the patched tile is the passing neighbour,
and -100 ppm from phase 0 a second failing case.

A write takes effect at the lane edge after its register access, seven
cycles before the bench prints it as answered. Cycles count from the
bench's lane cycle 0, and the lane's first edge out of reset is that of
cycle 4:

.. list-table::
   :header-rows: 1

   * - write
     - patched tile
     - released tile
     - model sweep, LMS d cycles late
   * - ``CONTROL`` 0x1
     - 40
     - 20
     - 50
   * - ``LEVEL`` 12
     - 57
     - 37
     - 74
   * - ``CDR_GAIN`` 0x77
     - 72
     - 52
     - 98
   * - ``LMS_STEP`` 0x88
     - 1191
     - 1191
     - 1004 + d
   * - ``CONTROL`` 0x3
     - 1207
     - 1207
     - 1028 + d
   * - ``CDR_GAIN`` 0x36
     - 1506
     - 1506
     - 1720
   * - ``LMS_STEP`` 0x66
     - 2505
     - 2505
     - 2611

A write of the model at index i acts at its edge i+1, which is the bench's
cycle i+4. The model's ``LEVEL`` lands with the other registers, one edge
before the RTL's.

Model against RTL
-----------------

``compare`` feeds the lane model the RTL's words and accesses (open loop),
then the bench channel and the same accesses (closed loop). Every lane
register agrees to cycle 2505 in both, and the closed loop also gives the
same port words and sampling positions. For the failing case::

  open loop on the RTL's words: same as the RTL to cycle 2505, then tap1_acc model 264832 RTL 263680, tap2_acc model -326144 RTL -325760, level_acc model 789888 RTL 789504
  closed loop on the bench channel: same as the RTL to cycle 2505, then tap1_acc model 264832 RTL 263680, tap2_acc model -326144 RTL -325760, level_acc model 789888 RTL 789504
  RTL:   fails, lock at cycle 4000, worst phase error after cycle 3000 31.53 codes, TAP1 3, TAP2 -5, LEVEL 11, freq -150784
  model: fails, lock at cycle 4000, worst phase error after cycle 3000 31.55 codes, TAP1 3, TAP2 -5, LEVEL 11, freq -151168

The other three traces part at cycle 2506 too and end with the RTL's
verdict. That difference is the one arithmetic difference seen. The RTL
shifts a word's sums by the LMS step at S7 (``word_step`` in ``lms_adapt``)
and the model at S8, so ``LMS_STEP`` 0x66 reaches the accumulators one word
later in the RTL. By then the failing run is already 30 codes late. Over the 64 cases the model on the bench channel gives 21
(patched) and 44 (released), and the verdict of every case is the RTL's.

Cause
-----

Until LMS starts, the loop runs with the taps at 0, ``LEVEL`` 12 and
``CDR_GAIN`` 0x77. It settles by cycle 550 a few codes early, with the phase
error between -1 and -7 codes and ``freq`` within about 20,000 of the
-161,061 that 50 ppm needs. Nothing builds up in that state, so the extra
200 cycles do not change what LMS starts from.

The taps set where the phase detector balances. ``detector`` gives the mean
word sum ``P`` at offsets from the lock point, in codes, with the loop and
LMS stopped and the taps held::

  TAP1  0 TAP2  0 LEVEL 12: -16:+10.3 -12:+9.6 -8:+6.1 -4:-2.0 +0:-2.0 +4:-5.3 +8:-2.4 +12:-3.1 +16:-9.6 +20:-9.6 +24:-9.6 +28:-12.5
  TAP1  3 TAP2  1 LEVEL 13: -16:+12.5 -12:+12.5 -8:+9.7 -4:+3.7 +0:+0.7 +4:-7.5 +8:-9.3 +12:-10.7 +16:-12.4 +20:-9.6 +24:-6.7 +28:-5.5
  TAP1  3 TAP2  0 LEVEL 13: -16:+11.7 -12:+9.7 -8:+5.5 -4:+3.9 +0:+2.5 +4:+0.8 +8:-2.6 +12:-7.9 +16:-9.3 +20:-6.5 +24:-6.5 +28:-5.3
  TAP1  3 TAP2 -1 LEVEL 13: -16:+9.0 -12:+3.9 -8:+4.3 -4:+4.5 +0:+4.3 +4:+4.1 +8:+4.1 +12:-1.1 +16:-3.2 +20:-6.5 +24:-5.8 +28:-5.3
  TAP1  3 TAP2 -3 LEVEL 12: -16:+5.0 -12:+4.3 -8:+4.3 -4:+2.6 +0:+2.6 +4:+1.9 +8:+3.4 +12:+5.6 +16:+5.7 +20:+0.7 +24:-5.3 +28:-5.3
  TAP1  3 TAP2 -5 LEVEL 11: -16:+7.6 -12:+4.8 -8:+4.1 -4:+3.4 +0:+4.2 +4:+5.1 +8:+5.7 +12:+6.8 +16:+7.6 +20:+6.2 +24:+2.9 +28:-0.6

A positive ``P`` moves the sampling point later. The zero lies near -5
codes with the taps at 0 and near 0 with ``TAP2`` at 1. Each step of
``TAP2`` below that moves it about five codes later, to about +5 at 0, +11
at -1, +20 at -3 and +27 at -5. With ``TAP2`` at -5 the lock point is no
zero of the detector at all.

When LMS starts at cycle 1207, ``TAP1`` rises to 3, ``TAP2`` to 1 and
``LEVEL`` to 13 within 100 cycles. The loop, still 5 codes early, then sees
a positive ``P``, and at ``ki`` 7 the integrator takes ``freq`` from
-167,904 to -138,720 by cycle 1300. The phase runs a few codes late until
the detector pulls ``freq`` back. Both RTL runs of the traced case are alike
to cycle 1400, where the phase is 2.2 codes late in each. There the patched
run's ``TAP2`` accumulator is 64,896, 640 below the step to 1, and the
released run's 74,240. Lines of the two traces from then on (phase error in
codes)::

  patched   1505 error 6.4 freq -140000 TAP1 3 TAP2 0 LEVEL 13
  released  1505 error -0.6 freq -160880 TAP1 4 TAP2 1 LEVEL 14
  patched   1600 error 11.0 freq -138768 TAP1 3 TAP2 -1 LEVEL 13
  patched   2000 error 22.4 freq -137184 TAP1 4 TAP2 -3 LEVEL 11
  patched   3000 error 31.0 freq -143440 TAP1 4 TAP2 -6 LEVEL 11

In the released run ``TAP2`` stays at 1, the detector brings ``freq`` back
to the offset by cycle 1505, and the phase returns to the lock point. In
the patched run ``TAP2`` at 0 puts the zero some 5 codes late, and the
phase, pushed by ``freq`` 21,000 short, follows it. LMS lowers ``TAP2``
again at the later phase, which moves the zero later still, until the run
reaches the zero left at ``TAP2`` -5.

There the first pre-cursor of the study pulse is as large as the main
cursor (10.7 against 11.3 at 28 codes late, 11.5 against 10.8 at 34). The
sampler sits halfway between two symbols, every decision word is wrong, and
LMS keeps ``TAP2`` near -5, which keeps the detector's zero there. The state
is stable. Run for 20,000 cycles (``run --cycles 20000``), the traced case
still sits 27.6 codes late with ``TAP2`` -5 at cycle 19,000, while ``freq``
has reached -160,816.

LMS in turn finds a negative ``TAP2`` at a late sampling point when it
starts from small taps. With the loop stopped at a fixed offset and LMS
running at ``LMS_STEP`` 0x88 for 2,000 cycles (``detector --adapt``), the
taps end as ``TAP1/TAP2/LEVEL``::

  LMS from TAP1  3 TAP2  1 LEVEL 13: -16:7/3/18 -12:7/3/18 -8:7/3/18 -4:7/3/18 +0:6/3/18 +4:7/3/18 +8:7/-4/13 +12:4/-2/12 +16:6/-5/12 +20:4/-4/11
  LMS from TAP1  5 TAP2  2 LEVEL 15: -16:7/3/18 -12:7/3/18 -8:7/3/18 -4:7/3/18 +0:7/3/18 +4:7/3/18 +8:7/2/18 +12:6/2/18 +16:6/-5/12 +20:4/-4/11

From the taps that the LMS start reaches, 8 codes late is enough for
``TAP2`` to go negative, while the taps of a settled lock hold to 12 codes.
Why sign-sign LMS settles there was not worked out.

Start of LMS and the data
-------------------------

The outcome depends on the data that the few hundred cycles after the LMS
start carry. All 64 cases of a grid see the same PRBS31 at the same cycle,
so they tend to fail together. ``scan`` moves the two writes of cycle 1000
and counts the cases that acquire (cycle of the edge that takes ``CONTROL``
0x3):

.. list-table::
   :header-rows: 1

   * - ``CONTROL`` 0x3 at
     - patched
     - released
     - patched, random data, seed 1
   * - 1001 to 1177
     - 62 to 64
     - 64
     - 50 to 64
   * - 1193 to 1289
     - 23 to 60
     - 0 to 62
     - 49 to 64
   * - 1305 to 1401
     - 6 to 61
     - 9 to 56
     - 32 to 63
   * - 1417 to 1497
     - 64
     - 64
     - 48 to 64

The make target's LMS cycles 1100 and 1185 land at 1121 and 1207. With
random symbols in place of PRBS31, seed 2 acquires every case at every
start cycle and seed 3 fails 4 cases in all. Holding ``CDR_GAIN`` 0x36 back
to cycle 3700 leaves the patched counts from 1193 to 1289 as they are, but
from 1321 to 1401 all but four of 384 cases then acquire. A ``CDR_GAIN``
drop that follows the LMS start by 100 to 200 cycles thus fails cases of
its own, since at ``ki`` 3 the ``freq`` error of the LMS start lasts far
longer.

The start on time fails too on other data. Moving the bench's cycle 0 over
PRBS31 (``grid --origin``, lane edges 26 to 5026 in steps of 250) with the
patched writes of cycle 0:

.. list-table::
   :header-rows: 1

   * - ``CONTROL`` 0x3 at
     - alignments with 64 of 64
     - others
   * - 1021, on time
     - 17 of 21
     - 34 of 64 at lane edge 276, 63 of 64 at 1776, 3526 and 4026
   * - 1207, late
     - 17 of 21
     - 21 of 64 at lane edges 26 and 1526, 63 of 64 at 3526 and 4026

The 30 cases that fail on time at lane edge 276 all end 31.3 to 32.3 codes late
with ``TAP2`` -5 or -6. The bound of 128 cycles in the Integration notes
therefore holds for the bench's alignment only and does not keep the false
lock away in general.

The tile bench at RTL shows the same. ``tests/startup_late/run.sh`` takes
a fifth argument that moves the channel's PRBS31 on by a number of lane
cycles, and ``make startup-late`` runs the writes on time with the data
moved by 250 cycles, which puts cycle 0 at lane edge 276::

  startup-late: first writes at cycle 0, LMS writes at cycle 1000, data moved 0 cycles on build/linkfix/src/rtl: 64 of 64 cases acquire
  startup-late: first writes at cycle 0, LMS writes at cycle 1000, data moved 250 cycles on build/linkfix/src/rtl: 34 of 64 cases acquire
  startup-late: first writes at cycle 0, LMS writes at cycle 1000, data moved 250 cycles on rtl: 35 of 64 cases acquire

The patched tile gives the model's 34 of 64, and a failing case ends as
the others do::

  note: lock at lane cycle 4000, worst phase error after cycle 3000 32.13 codes, mean 29.83
  BENCH FAIL: 1000 decision words differ from PRBS31 after lane cycle 3000 (at 3814.282 ns)

The patched tile fails more cases because of the taps LMS leaves behind
before it is frozen. ``CONTROL`` resets to 0x3, so LMS adapts at the reset
step from the lane reset until ``CONTROL`` 0x1 lands, 20 cycles longer on
the patched tile. In the traced case this leaves the ``TAP1`` and ``TAP2``
accumulators at 37,888 and 23,424 against 9,984 and 5,632, and they stay
frozen until LMS starts. With each case's accumulators swapped at cycle
1200 (``grid --accumulators-from``), the released writes give 25 of 64 and
the patched writes 43 of 64.

Why the model sweep acquires
----------------------------

The bench takes the sample of lane cycle c from PRBS31 symbol 24c + 624,
because its cycle 0 is its lane edge 26, and the model's channel takes it
from symbol 24c - 72 at +/-50 ppm. The model thus sends the same data 29
cycles later than the bench. On the bench channel with the patched writes,
cycle 0 moved to lane edge 0 gives 64 of 64 and lane edge 126 gives 46 of
64. The model's channel also rounds the sampling position per symbol, and
its sweep lands the writes at other cycles (table above).

The reference model with its own channel, its writes at the patched tile's
edges (``scan --model-channel``), acquires every case with ``CONTROL`` 0x3
from cycle 1001 to 1241 and fails up to 14 of 64 from 1257 to 1305 and from
1385 to 1401. The 8 cases that fail at cycle 1269 all end about 31 codes
late with ``TAP2`` -5. The model thus shows the false lock at other start
cycles than the RTL bench, and its sweep did not sample them.

Not run
-------

- The gate-level netlists, the top bench and noise were not run. The
  scripts judge the phase error alone. The bench also checks the decisions,
  and every case compared gave the bench's verdict.
- Four RTL cases were traced, two failing and two acquiring. The other RTL
  cases were compared by verdict only, and all 128 were alike.
- 21 alignments of PRBS31 and three random seeds were run. How often a
  start-up fails over data in general is not known.
- No fix was tried, such as holding ``CDR_GAIN`` at 0x77 longer, starting
  LMS at the reset step, or a floor on ``TAP2``.

Candidate start-up sequences
----------------------------

``grid --origins 26:5026:250`` runs the 64 cases at each of the 21
alignments, 1,344 cases in all. It prints the count at each alignment, the
failing cases, and the latest lock and worst phase error after cycle 3000
of the cases that acquire. ``--late-lms D`` moves the writes from cycle 500
up to the ``CONTROL`` write that starts LMS by D cycles, and
``--late-first D`` moves the writes before cycle 500. The writes are given
at the landing cycles of the patched tile, and each write a candidate adds
lands 16 cycles after the one before it, as on the tile. The rule is that of
``grid``. The phase error stays within 12 codes of the lock point from cycle
1,000 or earlier and within 6 codes after cycle 3,000. The model does not
check the decisions, which the Integration notes also require to be right
after cycle 3,000.

No register freezes one tap. ``CONTROL`` has one ``lms_run`` and
``LMS_STEP`` one ``tap_step`` for all taps. A write of ``TAP1`` or ``TAP2``
sets the tap's accumulator, so a controller can start LMS from taps of its
choice. With the loop stopped (``detector --adapt``), LMS started from
``TAP1`` 5, ``TAP2`` 2 and ``LEVEL`` 12 keeps ``TAP2`` at 2 up to 12 codes
late, while from the taps the LMS start has now it takes ``TAP2`` to -4 at
8 codes late::

  LMS from TAP1  5 TAP2  2 LEVEL 12: +4:7/3/18 +8:7/2/18 +12:6/2/18 +16:6/-5/12
  LMS from TAP1  0 TAP2  0 LEVEL 12: +4:10/0/13 +8:7/-4/13 +12:4/-2/12 +16:6/-5/12

Each candidate changes the sequence of the Integration notes as the table
says. The counts are of 1,344 cases, with the writes on time, with the LMS
writes 128 cycles late, and with both the first writes and the LMS writes
128 cycles late.

.. list-table::
   :header-rows: 1

   * - change
     - why it should help
     - on time
     - LMS late
     - both late
     - worst alignment on time
   * - none
     -
     - 1,311
     - 1,273
     - 1,262
     - lane edge 276, 34 of 64
   * - ``CDR_GAIN`` 0x36 at cycle 2,500
     - ``ki`` 7 pulls ``freq`` back after the LMS start before ``TAP2`` falls
     - 1,311
     - 1,271
     - 1,248
     - 276, 34 of 64
   * - ``CDR_GAIN`` 0x36 just before ``CONTROL`` 0x3
     - at ``ki`` 3 the LMS start cannot kick ``freq`` by 30,000
     - 1,332
     - 1,261
     - 1,217
     - 1776, 54 of 64
   * - ``LMS_STEP`` left at 0x66
     - the taps, and with them the detector's zero, move four times slower
     - 1,294
     - 1,101
     - 1,188
     - 1276, 51 of 64
   * - LMS writes at cycle 700
     - the loop keeps ``ki`` 7 for 800 cycles after the LMS start
     - 1,301
     - 1,316
     - 1,233
     - 2026, 44 of 64
   * - ``LEVEL`` 13
     - with the taps at 0 the detector's zero lies near +2 codes, not -5,
       so the LMS start moves it little
     - 1,258
     - 1,191
     - 996
     - 276, 48 of 64
   * - ``TAP1`` 0 and ``TAP2`` 0 after ``CDR_GAIN`` 0x77
     - clears what LMS adapted before ``CONTROL`` 0x1, which leaves ``TAP2``
       at -1 at cycle 1000 in 6 to 24 of 64 cases (lane edges 26, 276 and
       1776)
     - 1,284
     - 1,280
     - 1,280
     - 276, 4 of 64
   * - ``TAP1`` 5 and ``TAP2`` 2 after ``CDR_GAIN`` 0x77
     - LMS starts from taps that keep ``TAP2`` positive to 12 codes late
     - 1,344
     - 1,344
     - 1,344
     - none
   * - ``TAP1`` 5 and ``TAP2`` 2 between ``LMS_STEP`` 0x88 and ``CONTROL``
       0x3
     - the same, with acquisition on the taps at 0
     - 1,342
     - 1,342
     - 1,343
     - 3526 and 4026, 63 of 64

The first five changes leave the false lock in place. With the gain held,
the gain lowered early or LMS at cycle 700, all but 6 of the 606 failures
end 25 codes or more late with ``TAP2`` at -4 or below. At ``LMS_STEP``
0x66 the runaway is slower, and most failing cases are 15 to 25 codes late
with ``TAP2`` at -2 to -4 at cycle 4,000. Holding ``CDR_GAIN`` at 0x77
changes nothing on time, because the traced case at lane edge 276 (+50 ppm
from phase 16) is already 12 codes late at cycle 1400. Lowering the gain
before the LMS start takes the kick away, and lane edge 276 then acquires
every case. It also keeps at ``ki`` 3 whatever ``freq`` error acquisition
leaves. At lane edge 1776, -50 ppm from phase 80, ``freq`` is 28,000 above
the offset at cycle 1000 and the phase 6.6 codes late, and the run ends at
the false lock. With ``LEVEL`` 13 on time, 58 of the 86 failures end at the
false lock, 25 lock after cycle 1,000 and 3 end about 64 codes off.
Clearing the taps makes lane edge 276 worse, so the small accumulators the
patched tile leaves are not what starts the runaway there.

With either tap write no case ends at the false lock. Written after
``CDR_GAIN`` 0x77, the taps acquire every case also with the LMS writes
32, 64 and 96 cycles late (1,344 each, against 1,291, 1,312 and 1,334 for
the sequence of the notes) and with the first writes alone 128 late (1,344
against 1,251). Acquisition then runs on the detector of these taps, which
is steeper on the study pulse, and the latest lock moves from cycle 886 to
451. The worst phase error after cycle 3000 is 4.8 codes over all these
runs. Written with the LMS writes, they leave acquisition as it is, and
give 1,342 with the LMS writes 32, 64 and 96 cycles late and 1,343 with the
first writes alone 128 late. The cases that acquire lock by cycle 886, or
984 with the first writes late, as with the current sequence, and stay
within 3.6 codes after cycle 3,000. Every failure in these runs is one of
two cases, +100 ppm from phase 80 at lane edge 3526 and from phase 72 at
4026, which fail the current sequence on time too. On time both are still slipping at
cycle 1,000, about 24 codes late with ``freq`` at -103,920 and -146,512
against the -322,123 that the offset needs. The first then runs to the
``freq`` rail and the second locks at cycle 1,099. With the writes late
they either lock at cycles 1,102 to 1,192 or run to the rail. These taps
keep the false lock away, but not the failures of an acquisition that has
not finished by the LMS start.

The taps written are those of the study pulse. The reference model with
its own channel checks another pulse and the decisions, at 4,000 cycles
with noise 0 and 0.5, every write 40 cycles late and at least 16 cycles
after the one before
(``python model/acquisition.py --pulse skew --cycles 4000 --delay 40
--spacing 16`` with ``--write`` for each write):

.. list-table::
   :header-rows: 1

   * - sequence
     - study pulse
     - skewed pulse
   * - Integration notes
     - 128 of 128
     - 120 of 128
   * - taps written after ``CDR_GAIN`` 0x77
     - 128 of 128
     - 96 of 128
   * - taps written with the LMS writes
     - 128 of 128
     - 128 of 128

The 8 failures of the current sequence on the skewed pulse are the drift
after cycle 3,000 that the Integration notes describe, 6.5 to 11.5 codes.
With the taps written early, 30 noise-free cases at -50 and -100 ppm are
last more than 12 codes from that pulse's lock point at cycles 1,088 to
1,091, after LMS has started at cycle 1,056. Taps written before
acquisition thus depend on the channel more than those written with the
LMS start.

Both tap writes were also run at RTL on the tile bench of
``tests/startup_late/run.sh``, a copy with the writes changed, on the
patched RTL at the bench's own alignment (lane edge 26) alone. Every case
acquires, with no wrong decision after cycle 3,000:

.. list-table::
   :header-rows: 1

   * - sequence
     - LMS writes at cycle 1,000
     - LMS writes at cycle 1,185
     - latest lock
     - worst phase error after cycle 3,000
   * - Integration notes (runs above)
     - 64 of 64
     - 21 of 64
     -
     -
   * - taps written after ``CDR_GAIN`` 0x77
     - 64 of 64
     - 64 of 64
     - 354
     - 3.14 codes
   * - taps written with the LMS writes
     - 64 of 64
     - 64 of 64
     - 681
     - 2.91 codes

The commands, with ``W`` the writes of a row below, in the order of the
table::

  python model/startup_trace.py grid --origins 26:5026:250 --writes W
  python model/startup_trace.py grid --origins 26:5026:250 --writes W --late-lms 128
  python model/startup_trace.py grid --origins 26:5026:250 --writes W --late-first 128 --late-lms 128
  python model/startup_trace.py detector --adapt --taps 5,2,12 0,0,12 --low -16 --high 28

  39:CONTROL:0x1,55:LEVEL:12,71:CDR_GAIN:0x77,1004:LMS_STEP:0x88,1020:CONTROL:0x3,1505:CDR_GAIN:0x36,2504:LMS_STEP:0x66
  39:CONTROL:0x1,55:LEVEL:12,71:CDR_GAIN:0x77,1004:LMS_STEP:0x88,1020:CONTROL:0x3,2504:LMS_STEP:0x66,2520:CDR_GAIN:0x36
  39:CONTROL:0x1,55:LEVEL:12,71:CDR_GAIN:0x77,1004:LMS_STEP:0x88,1020:CDR_GAIN:0x36,1036:CONTROL:0x3,2504:LMS_STEP:0x66
  39:CONTROL:0x1,55:LEVEL:12,71:CDR_GAIN:0x77,1004:CONTROL:0x3,1505:CDR_GAIN:0x36
  39:CONTROL:0x1,55:LEVEL:12,71:CDR_GAIN:0x77,704:LMS_STEP:0x88,720:CONTROL:0x3,1505:CDR_GAIN:0x36,2504:LMS_STEP:0x66
  39:CONTROL:0x1,55:LEVEL:13,71:CDR_GAIN:0x77,1004:LMS_STEP:0x88,1020:CONTROL:0x3,1505:CDR_GAIN:0x36,2504:LMS_STEP:0x66
  39:CONTROL:0x1,55:LEVEL:12,71:CDR_GAIN:0x77,87:TAP1:0,103:TAP2:0,1004:LMS_STEP:0x88,1020:CONTROL:0x3,1505:CDR_GAIN:0x36,2504:LMS_STEP:0x66
  39:CONTROL:0x1,55:LEVEL:12,71:CDR_GAIN:0x77,87:TAP1:5,103:TAP2:2,1004:LMS_STEP:0x88,1020:CONTROL:0x3,1505:CDR_GAIN:0x36,2504:LMS_STEP:0x66
  39:CONTROL:0x1,55:LEVEL:12,71:CDR_GAIN:0x77,1004:LMS_STEP:0x88,1020:TAP1:5,1036:TAP2:2,1052:CONTROL:0x3,1505:CDR_GAIN:0x36,2504:LMS_STEP:0x66

No sequence was adopted, and the Integration notes are unchanged. Not run
or not known:

- Alignments other than lane edge 26 at RTL, the top bench, gate level and
  noise on the lane model.
- Pulses other than the study pulse on the lane model, and any pulse but
  the study and skewed ones. Whether ``TAP1`` 5 and ``TAP2`` 2 suit a
  channel far from these was not studied, nor other tap values.
- LMS writes later than 128 cycles on the model. At RTL, LMS writes at
  cycle 1,185 land about 240 cycles late with the two tap writes.
- The decisions on the lane model, and ``TAPS`` = 3.
