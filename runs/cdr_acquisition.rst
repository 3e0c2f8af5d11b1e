Clock recovery acquisition at start-up
======================================

At the reset value of ``CDR_GAIN`` (0x36) the reference model does not
acquire every start phase at a positive frequency offset. The management
controller can fix this with the existing lane registers alone: it acquires
with LMS frozen, ``LEVEL`` lowered to 12 and ``CDR_GAIN`` at 0x77, then
starts LMS with a larger step and returns both registers to their reset
values. With this sequence, every one of the 128 cases of the study
acquires. No RTL change is needed.

The figures are from ``python3 model/acquisition.py`` (the script, with its
test ``model/test_acquisition.py``, is new, and the model files it imports
are those of commit 18da5d1). The lane model runs at ``TAPS`` = 2 in closed
loop with the model's channel: PRBS31 through the study pulse of Reference
model studies (cursors 3, 16, 8 and 4, raised-cosine interpolated), PHY
latency 3, 12,000 lane cycles per run. The study covers +50, -50, +100 and
-100 ppm, sixteen start phases from 0 to 120 codes in steps of 8, and noise
of 0 and 0.5 sample units (seed 1000 plus the start phase). The full study
took 210 s on four processes, and ``--quick`` (4,000 cycles, four start
phases) takes about 18 s.

Method
------

The loop is judged by its phase error, the sampling offset of each word's
first symbol against the pulse's lock point, wrapped to one UI. The offset
is the channel's true sampling phase, that is the start phase, the drift of
the frequency offset and the unwrapped code together. The lock point is the
offset at which h(1) equals h(-1), 43.80 codes for the study pulse. All
phases are in codes of 1/128 UI, and all times are in lane cycles from the
first sample word.

A run acquires when all of the following hold:

- the phase error stays within 12 codes from the lock cycle to the end of
  the run, and the lock cycle is 1,000 or earlier,
- the phase error stays within 6 codes after cycle 3,000,
- no decision differs from the transmitted PRBS31 after cycle 3,000, with a
  single symbol alignment over those cycles.

Cause
-----

The phase detector's output is lopsided at the reset level. With the loop
and LMS stopped, taps at 0 and noise 0.5, the mean word sum ``P`` against a
fixed sampling offset is (``--detector --noise 0.5 --levels 16 14 12 10``)::

  LEVEL | offset     0     8    16    24    32    40    48    56    64    72    80    88    96   104   112   120
     16 |         20.8  17.9  12.6   8.1   6.2   4.0  -3.1  -0.3  -0.6  -4.5  -7.0  -3.2   9.8  12.7  16.7  20.7
     14 |         13.4  12.9  12.7  10.3   5.4   4.0   0.9  -3.5  -6.7  -7.6  -9.1  -3.9  11.3  14.2  16.0  15.0
     12 |         12.6  12.8  12.6  12.1   9.8   2.1  -2.4  -5.7 -10.2 -12.4 -12.4  -4.4  11.2  10.8  10.2  11.9
     10 |         12.7  12.8  12.1   8.7   3.3  -1.3  -7.1  -5.2 -12.4 -13.0 -12.4  -4.8   7.5   8.9  10.5  12.1

At ``LEVEL`` 16 the detector gives up to +21 on the early side but at most
-7 on the late side. A positive offset moves the sampling point later, and
the loop must then hold a negative ``P``. At 50 ppm the code has to fall by
0.154 codes a cycle, which needs ``P`` = -9.8 at ``kp`` 6, more than the
late side gives. The phase then slips, ``P`` averages positive over a slip,
and ``freq`` integrates the wrong way. In some runs it reaches its rail of
2^19 - 1, which moves the code up by 0.5 codes a cycle. To come back at
50 ppm the loop would need ``P`` = -21 at ``kp`` 7, three times what the
late side gives. At the reset values the run from start phase 88 at
+100 ppm ends this way::

    ppm  noise start |  lock  worst   mean  rms |    freq   target | h1 h2  L | errors error-free
   +100    0.0    88 | 12000   63.8   -0.1 36.0 |  524287  -322123 |  9  5 14 | 105061      12000

Raising the gain alone does not help. At 0x77 with LMS running, the phase
overshoots into the late side, ``h2`` adapts negative there, and the loop
and LMS settle together 17 to 29 codes late on average, with ``h2`` at -4
or -5 and ``LEVEL`` at 11. A ``LEVEL`` below the main cursor (13.9 at the
lock point) makes the detector symmetric, with about +/-12 on both sides and
its zero close to the lock point. At ``kp`` 7 it
then holds a drift of 12.4 x 128 / 4096 = 0.39 codes a cycle, or 126 ppm,
with the proportional path alone, and the integrator sees no bias.

Start-up sequence
-----------------

The controller writes, in this order, after the lane reset:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - value
     - purpose
   * - 0
     - ``CONTROL``
     - 0x1
     - loop runs, LMS frozen at the reset taps
   * - 0
     - ``LEVEL``
     - 12
     - symmetric phase detector
   * - 0
     - ``CDR_GAIN``
     - 0x77
     - ``kp`` 7, ``ki`` 7 to acquire
   * - 1,000
     - ``LMS_STEP``
     - 0x88
     - four times the reset step
   * - 1,000
     - ``CONTROL``
     - 0x3
     - LMS starts
   * - 1,500
     - ``CDR_GAIN``
     - 0x36
     - reset value for tracking
   * - 2,500
     - ``LMS_STEP``
     - 0x66
     - reset value

In the model, writes given for the same cycle take effect on consecutive
edges. The writes of cycle 0 therefore take effect at cycles 0 to 2, and
``CONTROL`` takes effect at cycle 1,001. Decisions are wrong until LMS has
opened the eye, which takes 100 to 700 cycles after LMS starts in the study
and up to 1,200 cycles in the finer grid below.

Results
-------

.. list-table:: Start-up sequence, 16 start phases each, 12,000 cycles
   :header-rows: 1

   * - offset
     - noise
     - acquire
     - latest lock (start phase)
     - worst phase error after 3,000
     - error-free from
   * - +50 ppm
     - 0
     - 16 of 16
     - 357 (112)
     - 4.2
     - 1,100
   * - +50 ppm
     - 0.5
     - 16 of 16
     - 357 (96)
     - 4.2
     - 1,692
   * - -50 ppm
     - 0
     - 16 of 16
     - 203 (96)
     - 4.2
     - 1,100
   * - -50 ppm
     - 0.5
     - 16 of 16
     - 220 (96)
     - 4.2
     - 1,692
   * - +100 ppm
     - 0
     - 16 of 16
     - 508 (88)
     - 4.2
     - 1,097
   * - +100 ppm
     - 0.5
     - 16 of 16
     - 472 (88)
     - 3.2
     - 1,513
   * - -100 ppm
     - 0
     - 16 of 16
     - 221 (104)
     - 4.2
     - 1,100
   * - -100 ppm
     - 0.5
     - 16 of 16
     - 218 (104)
     - 4.2
     - 1,651

The latest lock is at +100 ppm, start phase 88, without noise::

    ppm  noise start |  lock  worst   mean  rms |    freq   target | h1 h2  L | errors error-free
   +100    0.0    88 |   508    4.2   +0.9  0.9 | -320912  -322123 |  7  5 16 |      0       1094

Over the last 2,000 cycles of every run the mean phase error lies within
1.6 codes and its rms is 1.6 codes or less. The worst phase error after cycle
3,000 is 1.8 codes in the runs of 4,000 cycles and 4.2 codes in those of
12,000, while the taps keep growing at the reset step (about 5 and 2 at
cycle 4,000, 7 and 5 at cycle 12,000).

Sequences tried
---------------

The other sequences were run with ``--write CYCLE:REGISTER:VALUE`` options
in place of the sequence, and the reset values with ``--sequence reset``.

.. list-table:: Every sequence against the same cases (128 runs)
   :header-rows: 1

   * - sequence
     - cycles
     - acquire
     - how the others fail
   * - reset values alone
     - 12,000
     - 15
     - ``freq`` at +2^19 - 1 in all 32 runs at +100 ppm and in 2 at +50 ppm,
       one false lock 27 codes late with ``h2`` negative. The other 78 stray
       6.2 to 19.8 codes from the lock point after cycle 3,000, and 54 of
       them lock after cycle 1,000 (as late as 11,007).
   * - 0x77 with LMS on, 0x36 at cycle 1,500
     - 4,000
     - 64
     - ``freq`` at the rail in 27 runs, a false lock with ``h2`` negative in
       35, decision errors after cycle 3,000 in 2
   * - LMS frozen at ``LEVEL`` 16, otherwise the sequence above
     - 4,000
     - 62
     - ``freq`` near or at the rail in 24 runs, a false lock with ``h2``
       negative after LMS starts in 21, lock only after LMS starts (by cycle
       1,104) in 21
   * - the sequence with ``LEVEL`` 14
     - 4,000
     - 126
     - start phase 96 at +100 ppm, both noise levels
   * - the sequence with ``LEVEL`` 10
     - 4,000
     - 128
     -
   * - the sequence (``LEVEL`` 12)
     - 12,000
     - 128
     -

The runs of the reset values agree with Reference model studies where they
overlap: at +50 ppm, start phase 0 and noise 0.5 the last decision error is
at cycle 3,141.

``LEVEL`` 10 and 12 both acquire every case, and 14, just above the main
cursor of 13.9 at the lock point, fails one start phase. 12 was kept because
its detector zero (about 43.7 codes) lies closer to the lock point than that
of 10 (about 37.7 codes), so the phase moves less when LMS starts.

Late writes and finer start phases
----------------------------------

The controller's writes cross the register link and reach the lane later
than in the model. With the first write 128 cycles late (64 core cycles, the
parser's timeout) and 32 cycles between writes (``--cycles 4000 --delay 128
--spacing 32``), all 128 cases acquire, with the latest lock at cycle 674
(+100 ppm, start phase 32, no noise). With 64 start phases every 2 codes at
+100 and -100 ppm (``--cycles 4000 --ppm 100 -100 --starts 0 2 ... 126``),
all 256 runs acquire, with the latest lock at cycle 508 (+100 ppm, start
phase 88, no noise), and every run is error-free from cycle 2,198 or
earlier (+100 ppm, start phase 62, noise 0.5).

Test
----

``model/test_acquisition.py`` runs the sequence on the case of the latest
lock (+100 ppm, start phase 88, no noise) for 4,000 cycles and checks the
lock cycle, the phase error after cycle 3,000 and the decisions. Its second
test requires the reset values to fail on the same case, and the third
checks the lock point and that a pulse without a zero of h(1) - h(-1) is
refused. The three tests take about 4 s. With the reset values in place of
the sequence, the first test fails::

  >       assert result["lock"] <= LOCK_LIMIT
  E       assert 4000 <= 1000
  FAILED test_reset_values.py::test_start_up_acquires_the_latest_case - assert ...
  1 failed, 2 deselected in 1.64s

Testbench pulse
---------------

The tile testbench uses a skewed gaussian pulse with an echo (``--pulse
skew``, lock point 43.47 codes, main cursor 16.4). In runs of 3,000 cycles
(``--pulse skew --cycles 3000``, decisions and the 6-code bound checked from
cycle 2,000) the sequence acquires all 128 cases, with the latest lock at
cycle 320 and at most 4.5 codes after cycle 2,000.

Over 12,000 cycles only 72 of 128 runs stay within the bounds, against 15
for the reset values alone. No run of the sequence has a decision error
after cycle 3,000 or ``freq`` at a rail. Without noise, 53 runs drift
slowly, up to 18.5 codes late, with ``freq`` still 0.4% to 2.8% from its
target at the end. In a trace of one of them (+50 ppm, start phase 0),
``freq`` changed by less than 0.2% from cycle 4,500 to 6,500 while the phase
moved 8 codes later. This points to a dead zone of the sign-sign detector on
noise-free samples, inside which ``P`` is 0 and nothing corrects ``freq``.
With noise 0.5, 61 of 64 runs acquire and the other three reach 6.5 to 7.5
codes after cycle 3,000. The reset values alone reach 18.5 codes after cycle
3,000 without noise and 14.5 codes with noise on this pulse.

Not run
-------

- The RTL was not simulated with the sequence. Neither the tile testbench
  nor the top testbench has a test that follows it.
- Only the two pulses above, ``TAPS`` = 2 and noise up to 0.5 were studied.
  The choice of ``LEVEL`` 12 depends on the main cursor, and a channel with
  a main cursor near 12 needs a lower value.
- Offsets beyond +/-100 ppm were not run. ``freq`` saturates at a drift of
  2^19 / 2^8 / 4096 = 0.5 codes a cycle (163 ppm), so above that the
  proportional path must carry the rest at a standing phase error.
- The noise-free drift on the testbench pulse, which the tracking gains
  show with or without the sequence, was not studied further.

Tile testbench run
------------------

The tile testbench follows the sequence in its run ``+test=acquire``. The
channel model has the study pulse as a pulse kind of its own (cursors 3, 16,
8 and 4 at -1 to 2, raised cosine with a roll-off of 1). Like the other
pulses it is tabulated over cursors -2 to 4 only, and the tails left out
add up to at most 0.25 sample units at any phase. Its lock point, found on
the table, is 43.80 codes as in the model. The run takes the case of the
latest lock in the study: +100 ppm, start phase 88 and no noise.

The offset starts when the lane reset is released, and lane cycle 0 is the
first lane edge after the release. The writes go over the register link,
each presented once its cycle has passed, and ``ID`` is read after the
writes of cycle 0. The phase error of every word captured in cycles 0 to
3,999 is taken from the channel's record of its sampling phase, against the
lock point and wrapped to one UI. Each decision word is compared with the
symbols that the channel sent for it. The criteria are those of Method.

The run passed in ``signoff run signoff/rxeq_lane.toml --only
lock,design,bench -j 3`` (signoff 1.6d, Verilator 5.046, on commit 18da5d1
with this run's testbench changes)::

  note: CONTROL 0x01 for lane cycle 0, presented at 15, answered at 27
  note: LEVEL 0x0c for lane cycle 0, presented at 27, answered at 43
  note: CDR_GAIN 0x77 for lane cycle 0, presented at 43, answered at 59
  note: LMS_STEP 0x88 for lane cycle 1000, presented at 1000, answered at 1012
  note: CONTROL 0x03 for lane cycle 1000, presented at 1012, answered at 1028
  note: CDR_GAIN 0x36 for lane cycle 1500, presented at 1500, answered at 1513
  note: LMS_STEP 0x66 for lane cycle 2500, presented at 2500, answered at 2512
  note: sampling phase 88.00 codes at lane cycle 0
  note: lock at lane cycle 479, worst phase error after cycle 3000 1.05 codes, mean -0.16
  note: 1000 decision words after cycle 3000, 0 wrong, last wrong word at cycle 1112
  note: freq -321104 (offset alone needs -322123), h1 5, h2 3, L 16 at cycle 4071
  BENCH PASS

The first write is presented at cycle 15, once the link is out of reset,
and each write is answered 12 to 16 cycles after it is presented. The run takes 0.11 s. All eight runs of the tile
bench passed, with 3.7 s of simulation in all, and the three groups took
85 s at three threads. The gate-level group (``--only gatesim``) also passed
every run, the new one included, on the synthesis and final netlists from
all four starts, with the same lock cycle and 1.01 to 1.05 codes after
cycle 3,000.

With ``+acquire_reset_values`` the run makes no writes and fails, on the
binary of the same build::

  note: lock at lane cycle 4000, worst phase error after cycle 3000 63.97 codes, mean 0.15
  note: 1000 decision words after cycle 3000, 223 wrong, last wrong word at cycle 3997
  note: freq 506560 (offset alone needs -322123), h1 10, h2 4, L 14 at cycle 4071
  BENCH FAIL: phase error beyond 12 codes until lane cycle 4000 (at 3814.282 ns)
  BENCH FAIL: phase error 63.97 codes after lane cycle 3000 (at 3814.282 ns)
  BENCH FAIL: 223 decision words differ from PRBS31 after lane cycle 3000 (at 3814.282 ns)
  BENCH FAIL: 3 failures in test acquire

.. list-table:: +100 ppm, start phase 88, no noise
   :header-rows: 1

   * - figure
     - model, 12,000 cycles
     - testbench
     - testbench, reset values
   * - lock cycle
     - 508
     - 479
     - none by 4,000
   * - worst phase error after cycle 3,000 (codes)
     - 4.2
     - 1.05
     - 63.97
   * - wrong decision words after cycle 3,000
     - 0
     - 0 of 1,000
     - 223 of 1,000
   * - error-free from cycle
     - 1,094
     - 1,113
     - not error-free
   * - ``freq`` at the end
     - -320,912
     - -321,104
     - 506,560

The plusargs ``+acquire_ppm``, ``+acquire_start`` and ``+acquire_noise``
select another case. The bench binary of the same build was run once for
each of the 128 cases of the study, 4,000 cycles each. Every case
acquires:

.. list-table:: Testbench, start-up sequence, 16 start phases each, 4,000 cycles
   :header-rows: 1

   * - offset
     - noise
     - acquire
     - latest lock (start phase)
     - worst phase error after 3,000
     - error-free from
   * - +50 ppm
     - 0
     - 16 of 16
     - 436 (72)
     - 2.0
     - 1,145
   * - +50 ppm
     - 0.5
     - 16 of 16
     - 436 (96)
     - 1.4
     - 1,391
   * - -50 ppm
     - 0
     - 16 of 16
     - 206 (104)
     - 1.8
     - 1,137
   * - -50 ppm
     - 0.5
     - 16 of 16
     - 263 (96)
     - 1.5
     - 1,429
   * - +100 ppm
     - 0
     - 16 of 16
     - 776 (80)
     - 1.8
     - 1,140
   * - +100 ppm
     - 0.5
     - 16 of 16
     - 776 (80)
     - 1.4
     - 1,429
   * - -100 ppm
     - 0
     - 16 of 16
     - 334 (88)
     - 1.9
     - 1,138
   * - -100 ppm
     - 0.5
     - 16 of 16
     - 331 (88)
     - 1.2
     - 1,391

The latest lock on the testbench is at start phase 80, not 88, at cycle
776, which leaves 224 cycles to the limit. The writes are answered up to
59 cycles after their cycle, and the lock cycle depends on where the phase
slips through, so the worst start phase moves. The bench keeps the
study's worst case as ``+test=acquire`` and has a second run,
``+test=acquire +acquire_start=80``, from the bench's own latest lock. On
the RTL (``signoff run signoff/rxeq_lane.toml --only
lock,design,bench,coverage``, on the commit that adds the run) it
printed::

  note: lock at lane cycle 776, worst phase error after cycle 3000 1.44 codes, mean -0.84
  note: 1000 decision words after cycle 3000, 0 wrong, last wrong word at cycle 1139
  BENCH PASS

The second run was added after both levels' whole sign-off runs, so their
``bench``, ``gatesim`` and ``mutants`` checks ran the first eight runs
only. CI runs it in ``bench``, ``coverage`` and ``mutants``, and ``signoff
run signoff/rxeq_lane.toml --only gatesim`` on the signed-off tile ran all
nine runs on its synthesized and final netlists: ``PASS  gatesim  18 of 18
items passed``. With the reset values alone, 18 of the 128 cases acquire (8 and
10 of 16 at -50 ppm, none elsewhere), and at +100 ppm ``freq`` is above
440,000 in every run at the end, on its way to the rail.

The testbench differs from the model in these ways: the writes are late as
given above, the channel moves its phase once a word rather than once a
symbol, its noise is the sum of four uniform draws scaled to the same
sigma, and the pulse tails beyond cursors -2 and 4 are left out.

Not run with the testbench:

- The top testbench had no run that follows the sequence when this section
  was written. Section Top testbench run gives the one added since.
- Coverage and mutants of the sign-off command were not run with the new
  bench run.
- Runs longer than 4,000 cycles, the skew pulse with the sequence, noise
  above 0.5 and offsets beyond +/-100 ppm. The 128 cases above are a hand
  run of the bench binary, and the bench itself runs the one case.

Top testbench run
-----------------

The top testbench's ``+test=acquire`` runs the sequence on all eight lanes
at once, over the management stream. After the usual start, every lane is
held in reset while its channel turns to the study pulse with its own
offset and start phase, and all lanes are released together. The bench
reads ``LANE_RESET`` until it is 0 and then sends each write of the
sequence to every lane (target 8). A write is presented once its cycle has
passed on the slowest lane clock, so the cycle counts below are that lane's
(lane 0 at the start, lane 7 from cycle 1,000). Each lane is judged on its
own cycle count by the criteria of section Method, and the run also fails
unless every lane gave 4,000 phase samples and 1,000 compared words.

==========  ============  ==============
write       presented at  answered at
==========  ============  ==============
CONTROL 1   21            45
LEVEL 12    45            69
GAIN 0x77   69            93
STEP 0x88   1,001         1,025
CONTROL 3   1,025         1,049
GAIN 0x36   1,501         1,525
STEP 0x66   2,501         2,525
==========  ============  ==============

On the RTL (``signoff run signoff/rxeq_top.toml --only
lock,design,bench,coverage``, all nine top runs passing, coverage
unchanged at 98.9% lines and 95.0% branches) and on the top's synthesized
and final netlists of the signed-off build from four start states each
(``signoff run signoff/rxeq_top.toml --only gatesim``: ``PASS  gatesim  18
of 18 items passed``), every lane acquired:

====  =======  ===========  =====  ======================  ===========
lane  offset   start phase  lock   worst after 3,000       wrong words
====  =======  ===========  =====  ======================  ===========
0     +100     88           506    1.25 codes              0 of 1,000
1     +100     80           509    1.75 codes              0 of 1,000
2     -100     24           202    1.85 codes              0 of 1,000
3     -100     104          157    1.43 codes              0 of 1,000
4     +50      0            345    1.78 codes              0 of 1,000
5     +50      56           177    1.62 codes              0 of 1,000
6     -50      112          224    1.31 codes              0 of 1,000
7     -50      120          198    1.31 codes              0 of 1,000
====  =======  ===========  =====  ======================  ===========

Lane 7 runs with noise of 0.5 sample units, the others without. The
netlist runs from random start states gave the same figures within one
cycle of lock and 0.5 codes of error. The run takes about 2 s in Verilator
on the RTL and 3 s on a netlist.

With ``+acquire_reset_values`` (no writes, a run by hand from the bench's
command line) the run fails on lanes 0 to 6 and passes on lane 7::

  BENCH FAIL: lane 0: phase error beyond 12 codes until lane cycle 4000
  BENCH FAIL: lane 0: phase error 63.92 codes after lane cycle 3000
  BENCH FAIL: lane 0: 210 decision words differ from PRBS31 after lane cycle 3000

The run was added after the release run and both levels' whole sign-off
runs, so their ``bench``, ``gatesim`` and ``mutants`` checks ran the first
eight top runs only. Its limits:

- The lanes start from a second lane reset, after about 150 cycles on the
  ideal pulse, not straight from power-up.
- A write reaches the lanes one after another, so it takes effect a few
  cycles apart on each lane. A controller that resets one lane alone and
  writes that lane's own target was not run.
- The checks of the sample and word counts were not seen to fail, since
  the run at the reset values does not break them.
- Lane 7, the only lane with noise, also acquires at the reset values, so
  it is not a hard case.

