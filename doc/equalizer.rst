Equalizer arithmetic
====================

This chapter defines what the lane tile computes, bit for bit, so that the
reference model, the RTL and the testbench can be held to one definition. The
design is built with ``TAPS`` = 2, the count that trial synthesis chose. The
formulas below are written for that value. With ``TAPS`` = 1 or 3 the sums
over taps run from 1 to ``TAPS`` instead.

Symbols and samples
-------------------

A word is 24 symbols. Symbol ``i`` of word ``k`` has the global index
``n = 24k + i``, and symbol 0 is the oldest. Sample ``x[n]`` is bits
``6i+5:6i`` of ``phy_data`` and monitor sample ``y[n]`` is the same bits of
``phy_mon``. Both are two's complement integers from -32 to 31.

A decision ``d[n]`` is +1 or -1. In ``dec_data`` and in every register it is
one bit, 1 for +1 and 0 for -1. Bit ``i`` of ``dec_data`` is symbol ``i``.
Decisions before the first word after a lane reset are taken as -1, and so
are error signs.

Taps and thresholds
-------------------

The taps ``h1`` and ``h2`` and the data level ``L`` are six-bit two's
complement integers (-32 to 31). Each is the integer part of a 22-bit
accumulator, ``h = acc >>> 16``, and the accumulator saturates at
``-32 * 2^16`` and ``32 * 2^16 - 1``. A register write of a tap or the level
sets its accumulator to ``value * 2^16``.

All thresholds are nine-bit two's complement integers and every comparison is
``sample >= threshold`` with the sample sign-extended. No threshold can
overflow, because the largest sum is 32 times four.

.. list-table:: Slicers of symbol n
   :header-rows: 1

   * - slicer
     - count per symbol
     - result is +1 when
   * - data (speculative)
     - 2^TAPS
     - ``x[n] >= a1*h1 + a2*h2`` for each state ``(a1, a2)``
   * - LMS error ``e[n]``
     - 1
     - ``x[n] >= L*d[n] + h1*d[n-1] + h2*d[n-2]``
   * - phase error ``p[n]``
     - 1
     - ``x[n] >= L*d[n] + h2*d[n-2]``
   * - monitor ``m[n]``
     - 1
     - ``y[n] >= v + h1*d[n-1] + h2*d[n-2]``

The data decision is the speculative result for the state that the real
previous decisions give, ``d[n] = +1`` exactly when
``x[n] >= h1*d[n-1] + h2*d[n-2]``. This recurrence is the whole function of
the DFE. The look-ahead merge only computes it faster.

The phase error leaves ``h1`` in its threshold. With ``h1`` subtracted, the
first Mueller-Muller term would be the LMS correlation of ``h1`` and would
average zero once the taps converge, and the phase loop would lose its lock
point.

The monitor offset is ``v = eye_offset - 32``, so the 64 offsets cover -32 to
31 sample units.

Phase detector and loop filter
------------------------------

Each symbol gives the sign-sign Mueller-Muller term

``q[n] = p[n]*d[n-1] - p[n-1]*d[n]``

which is -2, 0 or 2. The word sum ``P`` of the 24 terms lies from -48 to 48.
A positive ``P`` means that the post-cursor exceeds the pre-cursor, which is
the case when the sampling point is early, and it moves the code up. A larger
code samples later. The loop settles where the first pre-cursor and
post-cursor of the pulse are equal.

The loop filter has a proportional path and a frequency integrator. With
``kp`` and ``ki`` from register ``CDR_GAIN`` and ``P`` the word sum of the
cycle:

.. list-table:: Loop filter, once per lane clock cycle while ``cdr_run`` is 1
   :header-rows: 1

   * - stage
     - register
     - next value
   * - S8
     - ``freq`` (20 bits, signed)
     - ``freq + (P << ki)``, saturated at -2^19 and 2^19 - 1
   * - S8
     - ``proportional`` (16 bits, signed)
     - ``P << kp``
   * - S9
     - ``residue`` (14 bits, signed) and ``code`` (7 bits)
     - see below

At S9 the sum ``s = residue + proportional + (freq >>> 8)`` is formed with the
values that S8 has just registered. If ``s >= 4096``, the code steps up by one
(modulo 128) and ``s`` drops by 4096. If ``s < -4096``, the code steps down by
one and ``s`` rises by 4096. The residue then takes ``s`` saturated to -4096
and 4095. The code therefore moves at most one step a cycle. ``phy_phase`` is
the code register.

While ``cdr_run`` is 0, ``freq``, ``residue`` and ``code`` hold, and
``proportional`` still takes ``P << kp`` every cycle. A write of register
``PHASE`` sets the code and clears the residue.

With 128 codes a unit interval and 24 unit intervals a cycle, the code can
follow a frequency offset of at most 1 / (128 * 24), about 325 ppm.

LMS adaptation
--------------

For each word, the sign products are summed over the 24 symbols:

``S_j = sum of e[n]*d[n-j]`` for each tap ``j``, and ``S_L = sum of e[n]*d[n]``.

Each lies from -24 to 24. At S8, while ``lms_run`` is 1, each tap accumulator
adds ``S_j << tap_step`` and the level accumulator adds ``S_L << level_step``,
with both steps from register ``LMS_STEP``. An accumulator written by the
management link in the same cycle takes the written value.

In release 1.2 (patch ``eco/precursor/rtl.patch``) the LMS error of symbol
n also takes ``h1`` off for the next decision,

``e[n] = +1`` exactly when ``x[n] >= L*d[n] + h1*d[n-1] + h2*d[n-2] + h1*d[n+1]``,

because at the loop's lock point the first pre-cursor equals ``h1``. The
sums leave out the last symbol of each word, whose ``d[n+1]`` is the next
word's first decision, so each lies from -23 to 23 and is odd. The error
slicer keeps its eight error thresholds, now
``L*d[n] + 2*h1*d[n-1] + h2*d[n-2]``, and uses them where ``d[n+1]`` equals
``d[n-1]``. Where the two differ, the ``h1`` terms cancel and the threshold
is ``L*d[n] + h2*d[n-2]``, the phase threshold, so the error bit is the
phase detector's bit of that symbol. The last symbol takes ``d[n+1]`` as
-1. ``make precursor-error-proof`` proves the tile's error bits equal to
the sum above, with the taps and level of two cycles before, and fails on
release 1.1's units. At a fixed
sampling point whose first pre-cursor differs from ``h1`` the taps no
longer settle at the pulse's cursors. On a pulse without a first
pre-cursor (main cursor 16, ``h1`` 10, ``h2`` 5) they settle where the
sign of the error follows ``d[n+1]`` alone,
``|16 - L| + |10 - h1| + |5 - h2| <= h1``.

A tap or level value that changes at S8 on edge ``t`` is in the threshold
registers at edge ``t+1``, in their copies beside the slicers at ``t+2``, and
first decides a slicer result registered at edge ``t+3``. The reference model
keeps this delay.

Eye monitor
-----------

The monitor sweeps a grid of 64 phases by 64 offsets, the offset in the
inner loop. The monitor phase is ``phy_mon_phase = code + 2*(eye_phase - 32)``
modulo 128, so the 64 phases cover one unit interval around the data phase.
While ``eye_run`` is 0, ``phy_mon_phase`` equals ``phy_phase``.

At each point the monitor counts the symbols whose monitor result differs
from the data decision, ``m[n] != d[n]``. The point registers load at a lane
edge P, and ``phy_mon_phase`` follows them one edge later, at P+1. The monitor
skips the ``settle`` words captured at edges P+1 to P+settle and counts the
``2^dwell`` words captured after them, where ``settle`` and ``dwell`` come
from register ``EYE_CONFIG``. ``settle`` must be at least the PHY's latency,
counted in lane edges from a change of ``phy_mon_phase`` to the capture of
the first word sampled at the new phase.

When the dwell ends, the result (phase, offset, count) is handed to the
register link. The monitor then steps to the next point and starts its
settling time. If the link still holds the previous result, the monitor waits
at the finished point until the link takes the new one. After point
(63, 63) the sweep starts again at (0, 0).

A change of ``eye_run`` from 0 to 1 starts the sweep at (0, 0); a write that
keeps it at 1 leaves the sweep running. Setting it to 0 stops the sweep at
once, and the dwell in progress is dropped. A write of ``EYE_CONFIG`` during
a sweep applies from the next point.

Pipeline
--------

Stage numbers count lane clock edges after the edge that captures a word at
the port registers. Word ``k`` is captured at edge ``E``. With ``TAPS`` = 3
the merge would take three stages, so every stage from the final select on
would be one edge later.

.. list-table::
   :header-rows: 1

   * - edge (``TAPS`` = 1 or 2)
     - edge (``TAPS`` = 3)
     - registered result
   * - E (S0)
     - E
     - ``x`` and ``y`` of word k
   * - E+1 (S1)
     - E+1
     - the speculative data slicers of word k
   * - E+2, E+3 (S2, S3)
     - E+2 to E+4
     - look-ahead merge: for each symbol, its decision for each possible
       state of the decisions before the word
   * - E+4 (S4)
     - E+5
     - decisions of word k, selected by the last two decisions of word k-1
   * - E+5 (S5)
     - E+6
     - ``e``, ``p`` and ``m`` of word k, and ``dec_data`` with ``dec_valid``
   * - E+6 (S6)
     - E+7
     - sums of ``q``, the LMS sign products and the mismatches over each
       group of six symbols
   * - E+7 (S7)
     - E+8
     - the same sums over the word
   * - E+8 (S8)
     - E+9
     - ``freq``, ``proportional``, tap and level accumulators, eye count
   * - E+9 (S9)
     - E+10
     - ``residue`` and ``code``, that is ``phy_phase``

The sample-to-phase-code latency is therefore 9 cycles (figure
``cdr_latency_cycles``): a word captured at edge E first moves ``phy_phase``
at edge E+9. With three taps it would be 10 cycles.

``dec_valid`` rises with the decisions of the first word captured after the
lane's internal reset is released, and stays high until the next lane reset.
