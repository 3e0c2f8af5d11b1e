Clock recovery on any data
==========================

Release 1.1 falls into a false lock on some data (design review, finding
33). This record measures release 1.1 against the requirement of the
specification (section Clock recovery on any data), compares candidate
fixes on the lane model, and judges the chosen one. The chosen fix changes
the LMS error slicer: it also takes ``h1`` off for the next decision
``d[n+1]``, so that the error is that of the fully equalized sample at the
loop's lock point, where the first pre-cursor equals ``h1``. It is the
patch ``eco/precursor/rtl.patch``.

Cause
-----

At the Mueller-Muller lock point the first pre-cursor of every named pulse
is as large as ``h1`` (6.70 against a main cursor of 13.91 on the study
pulse). The DFE cannot cancel it, and release 1.1's LMS error leaves it in.
The sign of the error is then set mostly by ``h(-1)*d[n+1]``, and the
sign-sign correlations with ``d[n-1]`` and ``d[n-2]`` are nearly flat over
a wide range of taps. On the study pulse LMS settles at ``TAP1`` 3 or 4
instead of 7. The eye left by such taps is small enough that a
release 1.1 lane makes occasional wrong decisions long after lock, and at a
late sampling point ``TAP2`` wanders negative, which moves the phase
detector's zero later and starts the runaway of finding 33.

With ``h1*d[n+1]`` also taken off, the error is the residue of the whole
pulse at the lock point, LMS settles at the pulse's cursors (``TAP1``
7, ``TAP2`` 2, ``LEVEL`` 14 on the study pulse, 6, 4, 16 on the skewed pulse
and 5, -4, 15 on the negative post-cursor pulse), and ``TAP2`` keeps its
sign at late sampling points up to about 16 codes. The phase detector is
unchanged. The last symbol of a word is left out of the LMS sums, because
its ``d[n+1]`` is the next word's first decision, so each word sum is
``2 * agreements - 23``.

Lane model and RTL
------------------

``model/lane.py`` takes the change as its option ``lms_precursor``. It now
also shifts a word's sums by the LMS step of the edge before they are added,
as the RTL does at S7, which removes the one difference that the run Start-up
with a late LMS start had recorded after an ``LMS_STEP`` write.

- The traced case of that record (+50 ppm, start phase 16, LMS writes at
  cycle 1,185, ``tests/startup_late/trace.sh`` on the patched RTL) gives
  ``same as the RTL to cycle 3999`` in open and closed loop with
  ``model/startup_trace.py compare --lms-precursor``. Without the option
  the model falls into the false lock at 31.55 codes, and ``compare``
  reports that the model and the RTL disagree.
- ``tests/model_compare`` with the patched RTL and ``compare.py
  --lms-precursor`` matches on 6,000 edges of random words with LMS, loop
  and eye monitor running, and on 6,000 edges with ``LMS_STEP`` 0xBB and
  taps 13, -3 and 11. Without the option it reports 646 wrong decision
  words.

``model/lock.py`` runs the lane model in closed loop with a copy of the tile
bench's channel on each named pulse, with Gaussian noise before rounding
as in the reference model, and a PRBS31 start state of its own. A start is
judged to the specification's rule: phase within 6 codes of the lock point
and every decision word equal to what was sent, from a cycle no later than
10,000 to the end of a 12,000-cycle run. The writes are those of the
integration notes at the landing cycles of the 1.1 tile.

Release 1.1 against the requirement
-----------------------------------

These runs must fail on release 1.1, and they do (exit status 3 of
``model/lock.py``).

.. list-table::
   :header-rows: 1

   * - run
     - study
     - skewed
     - negative post-cursor
   * - comparison set, 1,000 starts a pulse (``make lock-compare-1.1``)
     - 915
     - 974
     - 998
   * - tracking, 20,000 cycles from cycle 4,000, 16 starts a pulse
       (``make lock-track-1.1``)
     - 11
     - 15
     - 16
   * - phase step of 16 codes at cycle 4,000, then 20,000 cycles
     - 12
     - 15
     - 16

Of the 85 failing study starts, 8 end at the false lock 25 to 32 codes late
with ``TAP2`` -5 or -6. The others are near the lock point and make wrong
decisions after cycle 3,000, some as late as cycle 9,960, with ``TAP1`` at
3 or 4. The 26 skewed failures stay 6.1 to 6.4 codes from the lock point
with right decisions, a drift through the detector's dead zone on the
noise-free pulse, and the 2 negative ones are alike.

On the tile bench's own channel (study pulse, no noise, the 64 cases of
``make startup-late``) over 21 alignments of its data (``make
lock-shifts``), release 1.1 acquires 1,251 of 1,344 cases. The fewest are
at data moved by 2,500 cycles (25 of 64), 250 (34) and 3,000 (43).

Candidates
----------

Candidates were screened on 200 starts a pulse (seed 2), smallest change
first, with the same rule. The start-up sequences use release 1.1's lane.

.. list-table::
   :header-rows: 1

   * - candidate
     - study
     - skewed
     - negative
     - note
   * - release 1.1
     - 185
     - 194
     - 200
     - wrong decisions near lock, drift, false locks
   * - ``LMS_STEP`` 0x44 for tracking
     - 187
     - 196
     - 200
     - as release 1.1
   * - ``LMS_STEP`` 0x55 for tracking
     - 186
     - 196
     - 200
     - as release 1.1
   * - ``TAP1`` 5 and ``TAP2`` 2 written with the LMS writes
     - 198
     - 129
     - 187
     - taps of the study pulse
   * - phase detector without ``TAP2``
     - 74
     - 84
     - 56
     - wider dead zone, wanders 6 to 10 codes
   * - phase detector with ``TAP2`` floored at 0
     - 185
     - 189
     - 56
     - misjudges a negative TAP2
   * - ``TAP2`` floored at -4
     - 185
     - 194
     - 200
     - the same starts fail as on release 1.1
   * - ``TAP2`` adapting 16 times slower
     - 59
     - 74
     - 133
     - TAP2 not settled by cycle 10,000
   * - ``TAP2`` not adapted
     - 138
     - 55
     - 42
     - h2 left in the eye
   * - LMS error with ``h1*d[n+1]`` (release 1.2)
     - 200
     - 200
     - 200
     - latest 1,147, 1,524 and 1,088

The sequences change the taps or the step but not where LMS settles, and
the written taps suit one pulse. The phase detector changes widen its dead
zone, and the ``TAP2`` changes leave the large pre-cursor in the error. The
LMS error with the pre-cursor taken off removes the cause, and was chosen
for that and for its figures. It needs no retry, so the retry states of
finding 37 do not arise.

The chosen fix
--------------

.. list-table::
   :header-rows: 1

   * - run
     - study
     - skewed
     - negative post-cursor
   * - comparison set, seed 1, 1,000 starts a pulse (``make lock-compare``)
     - 1,000, latest 1,155
     - 1,000, latest 1,524
     - 1,000, latest 1,439
   * - held-out set, seed 20261223, 3,000 starts a pulse (``make
       lock-heldout``)
     - 3,000, latest 1,164
     - 3,000, latest 1,524
     - 3,000, latest 1,511
   * - comparison set with every write 1,100 cycles late (``make
       lock-late``)
     - 1,000, latest 2,522
     - 1,000, latest 2,623
     - 1,000, latest 2,485
   * - tracking, 20,000 cycles, 16 starts (``make lock-track``)
     - 16, worst 3.2 codes
     - 16, worst 2.3 codes
     - 16, worst 2.8 codes
   * - phase step of 16 codes, then 20,000 cycles
     - 16, worst 3.3 codes
     - 16, worst 2.2 codes
     - 16, worst 2.6 codes

Latest figures are the cycle from which the start met the rule. The
held-out seed was recorded after the choice, and no candidate was tuned on
it. No held-out start failed, so the fix meets the failure rate of at most
one in 1,000 on every pulse at the specification's confidence. The tile
bench's 21 alignments acquire 1,344 of 1,344 cases.

Adapt sweep
-----------

``make lock-sweep`` holds the loop at each offset from -64 to 62 codes in
steps of 2, runs LMS from ``TAP1`` 0, ``TAP2`` 0 and ``LEVEL`` 12 or 16 for
3,000 cycles, and takes the phase detector's mean word sum over the last
1,000. A stable point is an offset where the sum falls through zero.

Stable points away from the lock point (more than 8 codes from it), in
codes late, over the four runs of each pulse (two start levels, noise 0
and 0.5):

.. list-table::
   :header-rows: 1

   * - pulse
     - release 1.1
     - release 1.2
   * - study
     - 26 to 30 in all four runs
     - none
   * - skewed
     - 14 to 24 and 42 to 46 in all four runs
     - 32 to 34 in two runs, 42 to 46 in three
   * - negative post-cursor
     - 26 to 28 in one run
     - 26 to 28 in one run (start ``LEVEL`` 16, no noise)

Release 1.2 removes the false lock of finding 33 and every point within
24 codes of the lock point, but the sweep does not show that no second
stable point remains. On the skewed pulse, 32 to 46 codes late (0.25 to
0.36 UI), LMS from zero taps settles at ``TAP2`` -4 to -10 and the mean
word sum is within about 1 of zero, so weak stable points remain there.
They are far outside the 16-code phase step, and no start of the
comparison or held-out sets, and no tracking run, came near them. This
item of the plan is not met and stays open.

Adapt sweep in closed loop
--------------------------

The sweep holds the loop, so it cannot tell a weak stable point from one
that the closed loop keeps. Two further runs of ``model/lock.py escape``
close the loop. They were run with the lane model and ``model/lock.py``
of the commit that adds this section, whose lane model is that of the runs
above, at ten and four processes:

- ``make lock-escape`` takes each end state of the four sweep runs of each
  pulse (the offset and the ``TAP1``, ``TAP2`` and ``LEVEL`` that LMS ended
  with there) into closed loop. A start drawn from seed 36 acquires with
  the writes of the integration notes; at cycle 4,000 the sweep's taps and
  level are written and ``PHASE`` is moved by the offset. The lane must be
  within 6 codes of its lock point with every decision right within
  10,000 cycles of the step, and stay so for 2,000 more.
- ``make lock-escape-settled`` moves the lane by each even offset from -64
  to 62 codes with the taps as LMS settled them at the lock point, two
  starts an offset, with the same rule: a phase step over the whole range.

.. list-table::
   :header-rows: 1

   * - run
     - study
     - skewed
     - negative post-cursor
   * - sweep end states in closed loop, 256 a pulse (``make lock-escape``)
     - 256, latest 9,113 cycles after the step
     - 213
     - 256, latest 690
   * - the same end states, then the start-up sequence again with
       ``TAP1`` and ``TAP2`` written to 0 after ``CONTROL`` 0x1, judged as
       a start from the retry (``make lock-escape-retry``)
     - 256, latest 1,131 cycles after the retry
     - 256, latest 1,518
     - 256, latest 1,064
   * - phase steps over the whole range, 128 a pulse (``make
       lock-escape-settled``)
     - 128, latest 302
     - 128, latest 257
     - 128, latest 384
   * - the same steps on release 1.1, a run that must fail (``make
       lock-escape-settled-1.1``)
     - 126
     - 125
     - 128

The 43 skewed end states that stay come from offsets +28 to +50. 41 of them
end 43.6 to 46.6 codes late with ``TAP1`` 2 or 3, ``TAP2`` -8 to -10 and
``LEVEL`` 13 or 14; the two from +28 were still 29.6 and 33.6 codes late at
the end of the run, with ``TAP2`` -3 and -4. In the case traced by hand
(offset +40, state 0x14950126, -50 ppm, start phase 40, no noise) 3,999 of
the last 4,000 decision words are wrong. Over its last 2,000 words, 25.0%
of the decision bits differ from the symbols sent, and 25.0% from the
symbols one position later (37% to 50% at other shifts), so the lane is not
locked one symbol away (a one-off comparison script, not kept). The skewed pulse's weak stable
points are therefore a second stable point of the closed loop, a false lock
of release 1.2 (design review, finding 41). The lane reaches it only with
taps that adapted while the phase sat 28 or more codes late: no start of
the comparison, held-out or late-write sets, no tracking run and no phase
step over the whole range with settled taps ended there. On the study and
negative pulses every end state comes back, the negative pulse's weak
point of the sweep included. A retry leaves the false lock: the start-up
sequence of the integration notes run again from wherever the lane stands,
with ``TAP1`` and ``TAP2`` written to 0 after ``CONTROL`` 0x1, brings
every end state of every pulse back within 1,518 cycles, the 43 skewed
false locks among them. It needs no lane reset. No rule on the registers
that tells the false lock from a true one with margin on all three pulses
is known (``TAP2`` -8 to -10 there, -4 at the negative pulse's true
lock), so a controller would retry when the host finds the lane's data
wrong. The retry was run on the lane model only. ``model/test_lock.py``
runs one settled step, one held end state of the skewed pulse and its
retry in CI.

Release 1.1 fails the settled steps with wrong decisions near its lock
point (study pulse, offsets -6 and +6) and with three skewed starts that
were not within 6 codes before the step, as in its tracking runs.

Three candidates on release 1.2's LMS were screened by the sweep and the
escape runs on the lane model (``--variant`` of ``model/lock.py``). None
removes the point, and none is built:

.. list-table::
   :header-rows: 1

   * - candidate
     - sweep: stable points more than 8 codes from the lock point
     - skewed end states back, of 256
   * - release 1.2
     - skewed 32 to 34 (two runs) and 42 to 46 (three); negative 26 to 28
       (one)
     - 213; the rest 44 to 46 codes late
   * - phase detector without ``TAP2`` (``1.2_phase_without_tap2``)
     - negative: -14 to -10 in all four runs, where its lock now sits, and
       26 to 28 in one; the skewed pulse's only crossing 6 to 10 codes late
     - not run: the lock point of the negative pulse moves 12 codes
   * - ``TAP2`` held at -4 or above in LMS (``1.2_tap2_floor``)
     - skewed 28 to 30 (one run); negative 26 to 28 (one)
     - 238; the rest 30 to 34 codes late at ``TAP2`` -4
   * - the phase detector's copy of ``TAP2`` held at -4 or above
       (``1.2_phase_tap2_floor``)
     - negative 26 to 28 (one run); none on the skewed pulse
     - 214; the rest 25 to 34 codes late

The last candidate passes the skewed sweep but not its escape run, so the
sweep alone does not show that no second stable point remains; the escape
run is the stricter test. On the study and negative pulses all 256 end
states of both ``TAP2`` candidates come back. A fix that removes the point
is not known; a lock detector in the tile or a phase detector whose zero
does not follow the adapted taps are the directions that the screen leaves
open.

Long tracking runs
------------------

``make lock-track-long`` runs eight starts a pulse (seed 20, the first
eight of ``make lock-track``) for 200,000 cycles from cycle 4,000, with and
without the 16-code phase step, at noise 0 and 0.5; ``make
lock-track-noise`` runs the same starts at noise 1.0, twice the
specification's larger level.

.. list-table::
   :header-rows: 1

   * - run
     - study
     - skewed
     - negative post-cursor
   * - noise 0 and 0.5, 200,000 cycles, 32 runs a pulse (``make
       lock-track-long``)
     - 32, worst 4.1 codes
     - 32, worst 2.5 codes
     - 32, worst 2.7 codes
   * - noise 1.0, 200,000 cycles, 16 runs a pulse (``make
       lock-track-noise``)
     - 13, worst 3.1 codes
     - 16, worst 2.3 codes
     - 16, worst 2.7 codes

No run left 6 codes of the lock point, and none came near the skewed
pulse's second stable point. At noise 1.0 three study runs (two starts)
each make one wrong decision word in 200,000 cycles with the phase within
3.1 codes, which is noise in the study pulse's eye and not a loss of lock;
``make lock-track-noise`` fails on them and stays as a listed miss beyond
the specification.

Tile bench at RTL
-----------------

``tests/precursor/run.sh`` (``make precursor-acquire``) builds release
1.2's tile bench with Verilator and runs ``+test=acquire
+acquire_requirement`` on the study pulse over the 64 cases (+/-50 and
+/-100 ppm, start phases 0 to 120 in steps of 8, no noise) at eight
alignments of the bench's data, with the writes on time and every write
1,100 cycles late, and ``+test=track`` on each named pulse. The alignments
are the three where release 1.1 does worst on the lane model (data moved
250, 2,500 and 3,000 cycles) and five others. Cases acquiring, of 64, and
the latest cycle from which a case met the rule:

.. list-table::
   :header-rows: 1

   * - data moved, cycles
     - 1.2 on time
     - 1.2, writes 1,100 late
     - 1.1 on time
     - 1.1, writes 1,100 late
   * - 250
     - 64, 1,112
     - 64, 2,315
     - 34
     - 61
   * - 2,500
     - 64, 1,145
     - 64, 2,144
     - 0
     - 1
   * - 3,000
     - 64, 1,112
     - 64, 2,147
     - 0
     - 3
   * - 1,750
     - 64, 1,144
     - 64, 2,145
     - 63
     - 0
   * - 3,500
     - 64, 1,340
     - 64, 2,147
     - 0
     - 10
   * - 4,000
     - 64, 1,299
     - 64, 2,313
     - 46
     - 8
   * - 0
     - 64, 1,130
     - 64, 2,232
     - 64
     - 52
   * - 1,250
     - 64, 1,118
     - 64, 2,139
     - 64
     - 5

``+test=track`` writes ``PHASE`` 16 codes late at cycle 4,000 with LMS
running and checks cycles 6,000 to 26,000. On release 1.2 it passes on the
study, skewed and negative pulses with at most 2.38, 2.08 and 2.14 codes.
On release 1.1 it fails on all three (4.27 codes with wrong decisions,
8.00 and 7.87 codes). The script exits 0 on release 1.2 and 3 on release
1.1 (``make precursor-acquire-1.1``).

The tile's whole bench of the ECO configuration (``make
precursor-bench-lane``, 16 runs with ``+test=track`` and ``+test=acquire
+acquire_requirement +acquire_data_shift=2500``) and the top's (``make
precursor-bench-top``, 23 runs with ``+test=lanestart``) pass at RTL with
coverage. ``+test=lanestart`` starts the eight lanes from power-up, each
with its own data alignment, lane clock start, pulse, noise and write
timing (up to 1,024 cycles late), writes the start-up sequence to each
lane through the management stream, resets lane 5 while the others take
their writes, and checks every lane to the specification's rule. It fails
on release 1.1 (lanes 3, 5, 6 and 7).

Release 1.2 changes the LMS arithmetic, so the benches' own LMS models
changed with it. A word's sums are never zero with 23 symbols, and the
idle words before LMS starts move the taps, so the models now run once for
each word at which LMS can start (64 in the tile, 48 in the top) and drop
those that mispredict a word. ``+test=latency`` with this model fails on
release 1.1's RTL. The eye tests' check that LMS alone settles at the
pulse's cursors became the condition of the Equalizer arithmetic chapter
for a pulse without a first pre-cursor (``TAP1`` 7, ``TAP2`` 4, ``LEVEL``
14 in the tile bench).

Not run
-------

- The tile has not been changed yet. The ECO of release 1.1's routed tile
  with this patch, its sign-off runs and the own checks on it are in the
  run Precursor ECO of the tile; release 1.2 is not built or
  signed off.
- Gate-level runs of the new bench runs, which the sign-off runs'
  ``gatesim`` will make on the ECO's netlists.
- The 3,000-start judgment at RTL. The held-out set ran on the lane model,
  which follows the RTL edge for edge on the traced cases and on random
  words, and the RTL ran 1,024 cases and three tracking runs.
- The acquisition sweep at RTL on the skewed and negative pulses (the
  tracking runs use them), and noise at RTL outside the top bench's two
  noisy lanes.
- ``TAPS`` = 3.
- The screening figures of the candidates are from 200 starts a pulse.
  Earlier screening on 96 and 300 starts, before the model's S7 step fix,
  ranked them the same way.
- The tile mutants of the ECO configuration (``signoff run
  signoff/rxeq_lane_precursor.toml --only mutants``) catch 28 of 30 (one
  more proved equivalent) and 17 of 20 control mutants at RTL. Besides the
  survivors of release 1.1 in the link, one is new:
  ``accumulator_sum[15]`` held at 0 in the saturation compare of ``TAP1``.
  Clearing bit 15 of a 23-bit sum cannot move it across 2^21 - 1, so the
  mutant is equivalent by this reasoning, which the command did not prove.
