Precursor ECO of the tile
=========================

Release 1.2 takes h1 off the LMS error for d[n+1] as well, as a second
functional ECO of the tile (section Clock recovery ECO of the
specification). The patch ``eco/precursor/rtl.patch`` gives the eight
error thresholds in ``u_thresholds`` the value ``L*d[n] + 2*h1*d[n-1] +
h2*d[n-2]``; in ``u_error_slicer`` each error bit takes that compare where
``d[n+1]`` equals ``d[n-1]`` and the phase compare where they differ; and
``u_lms`` leaves the last symbol of a word out of its sums. The ECO was run
as the register link ECO was (run Register link ECO of the tile), from
release 1.1's routed tile
(``build/linkfix/rxeq_lane/results/asap7/rxeq_lane/linkfix/6_final.odb``),
with release 1.1's patched synthesis as the old netlist, at eight threads,
on commit 0d6f81e.

The error bits of this form are those of the first form, which doubled the
thresholds (section First trial: sixteen thresholds): where ``d[n+1] =
-d[n-1]`` the ``h1`` terms cancel and the threshold is the phase threshold.
``make precursor-error-proof`` proves each of the 24 error bits equal to
``x[n] >= L*d[n] + h1*(d[n-1] + d[n+1]) + h2*d[n-2]`` with the taps and
level of two cycles before, by k-induction over four steps, one symbol a
task (``formal/precursor_error.sby``), in about 12 minutes at four jobs;
release 1.1's units fail it at symbols 5 and 23, as they must. The tile
bench's runs of ``tests/precursor/run.sh`` give 1,024 of 1,024 cases and 3
of 3 tracking runs on this form, as on the first, and
``tests/model_compare`` with the patched file list matches the lane model
with ``--lms-precursor`` on 6,000 edges in both reset orders (without the
option: 649 wrong decision words).

Edit
----

``make precursor-edits`` applied the link patches and then the precursor
patch to a copy of ``rtl/`` and ``tb/`` in ``build/precursor/src``,
synthesized the tile with the release's settings, and ran the cone copy
over the three units (``--scope u_thresholds/ u_error_slicer/ u_lms/``)
with the error bits left out (``--skip``). Synthesis merges each error
bit's select into its compare logic, so a copy of those cones would
replace the slicer's compares (section First trial: sixteen thresholds).
``flow/rxeq_lane/precursor_pair.py`` instead gives each error bit an XNOR
of the resolve unit's QN outputs of ``d[n+1]`` and ``d[n-1]``, an inverter,
and an AO22 of the routed tile's own D inputs of ``error[i]`` and
``phase_error[i]`` (the last symbol: an inverter of ``d[22]``). Before it
writes, it compares each new D by signature (256 random values of every
register and port through the Liberty functions) with the D of the same
register in the patched synthesis, and stops on a difference; ``make
precursor-pair-check`` shows it refusing release 1.1's synthesis. The
tools' own lines::

  precursor: 9 registers added, 8 removed, 143 changed, 0 boundary nets changed, 749 cone cells
  precursor: 24 changed registers left to another edit
  precursor: 24 error bits take the select of their old D and the phase D, 71 cells added
  precursor: 458 dead cells removed
  precursor: 829 cells added
  precursor: 1756 nets changed

Of the 458 dead cells, 252 were in ``u_thresholds``, 203 in ``u_lms``, one
in ``u_error_slicer`` and two were placement buffers. The 8 removed and 4
of the 9 added registers are threshold bits that the patched synthesis
holds once where their values are equal (the lowest bit of every error
threshold is ``h2 xor L`` in both forms) or holds apart where they now
differ; the copies beside the slicers that read them are among the changed
registers. The other 5 added registers are LMS accumulator and word-step
bits that the odd word sums need.

An earlier run of this form, before commit 0d6f81e, cut a threshold's cone
at a compare net of the error slicer, because that net, a wide OR of
compares, read all ones under every random value and so matched a constant
of the patched synthesis. Its worst setup path ran from
``u_resolve/decision[9]`` through the error slicer into
``u_thresholds/error_threshold[17]``, -20.4 ps after one repair round. The
cone copy now never cuts at a net that reads all zeros or all ones; the
constants of the patched netlist keep their own tie cells. With the
register link ECO's arguments it still writes release 1.1's edits and
summary byte for byte (``make precursor-cones-check``).

An earlier form of the thresholds, which added ``h1`` to ``tap_term`` as a
fourth operand instead of doubling ``h1`` in the sum, gave four adders in
series from the LMS accumulators and -438.3 ps before repair
(``u_lms/g_coefficient[2].accumulator[18]`` to
``u_thresholds/error_threshold[15]``); with ``2*h1`` in the sum it gave
-95.1 ps with the wrong cut above, and with the cut corrected the edit
starts at +13.9 ps.

Placement and routing
---------------------

New cells went into free sites beside their logic with every start cell
locked, as in the first trial, and the edit and its route run in one stage
(``flow/rxeq_lane/precursor.tcl``) with ``global_route -start_incremental``
before the edits and ``-end_incremental`` after the wires of the 1,756
changed nets are removed. Nets that the sweep leaves without pins are
destroyed only after the incremental global route, since OpenROAD 26Q2
crashed in ``-end_incremental`` (signal 11 in ``updateDirtyRoutes``) when
they were destroyed during it; 466 such nets were destroyed after it. The
detailed router needed seven passes, about ten minutes at eight threads::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 1723 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 100% with 288 violations.
  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 100% with 249 violations.
  [INFO DRT-0195] Start 3rd optimization iteration.
      Completing 100% with 26 violations.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 116396 um.

Repair and names
----------------

The release's repair round (``flow/rxeq_lane/eco.tcl``) then ran twice, as
in the register link ECO, each on the previous round's routed database with
its parasitics::

  edit       eco: worst setup 13.9 ps, worst hold 7.3 ps, 172 slew and 0 capacitance violations
  round 1    eco: worst setup 13.1 ps, worst hold 9.9 ps, 0 slew and 0 capacitance violations
  round 2    eco: nothing to repair, the routed database is kept

Round 1 resized 8 cells, inserted 16 buffers on 13 nets for slew and 47
hold buffers, and routed 131 nets again. The names stage renames no
register, since none has a new synthesis name. The tile's own report
(``lane_6_final.rpt``)::

  6_final: 20618 cells, 2841.0 um2, utilization 58.2%, SLVT 21.1%
  taps: 36.8 um2, utilization with taps 59.0%

against release 1.1's 20,192 cells, 2,793.7 um2, 57.3% (58.0% with taps) and
20.6% SLVT. No path fails at either corner in the flow's own timing.

First trial: sixteen thresholds
-------------------------------

The first form of the patch doubled the error thresholds from 8 to 16 and
gave the error select a fourth index bit. Its trial, at commit 06eb7fe, is
kept here as run.


``make precursor-edits`` applied the link patches and then the precursor
patch to a copy of ``rtl/`` and ``tb/`` in ``build/precursor/src``,
synthesized the tile with the release's settings, and ran the cone copy
over the three units at once (``--scope u_thresholds/ u_error_slicer/
u_lms/``). The tool's own lines::

  precursor: 149 registers added, 0 removed, 160 changed, 0 boundary nets changed, 5515 cone cells
  precursor: 1928 dead cells removed
  precursor: 5664 cells added
  precursor: 6947 nets changed

.. list-table:: Cells of the first trial's edit by unit
   :header-rows: 1

   * - unit
     - registers added
     - logic added
     - dead cells removed
   * - ``u_thresholds``
     - 72
     - 545
     - 100
   * - ``u_error_slicer``
     - 72
     - 4,540
     - 1,625
   * - ``u_lms``
     - 5
     - 430
     - 203

The new thresholds for d[n+1] and their copies are the 144 new registers
of the first two units. Of the 160 changed registers, 64 are thresholds
that now take h1 off or add it, 23 are error bits, whose select has the
fourth bit, 69 are LMS group counts, word steps and accumulators, and 4
are threshold copies whose inputs changed. The
error bit of the last symbol keeps its cone. Synthesis maps the 16-way
select and the compare of each error bit as one block of logic, so the cone
copy finds no net of the old 8-way select to cut at, and most of the error
slicer's compare logic is new. New nets and cells are named under the unit
of the register whose cone they belong to, ``u_error_slicer/precursor_12``
for instance. No changed register has a new synthesis name, so the names
stage renames none.

The cone copy of this ECO, ``flow/rxeq_lane/precursor_cones.py``, is
release 1.1's with several instance paths. With the register link ECO's
arguments it writes release 1.1's edits and summary byte for byte (``make
precursor-cones-check``, which compares both with ``cmp``). Release 1.1's
own script stays as released, so that its content-keyed stages are not run
again.

Placement and routing of the first trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

New cells went into free sites beside their logic with every start cell
locked. Two changes to the register link ECO's placement were needed at
this size. Nets of more than 16 pins, scan enable and resets among them,
pulled new cells towards the middle of the tile, and new registers were
placed from their one input before the logic that they feed. Without them
the global route of the changed nets needed 231,536 um of wire and kept an
overflow of 82,199. With them, 159,089 um and 9,828.

The register link ECO routes only the changed nets, incrementally. On this
ECO OpenROAD crashed in ``global_route -end_incremental`` (signal 11 in
``updateDirtyRoutes``) after the sweep had destroyed some two thousand
nets, and stopped on an edge usage of 65535 (``GRT-0228``) when those nets
were kept to the end. A global route of the changed nets alone, with the
unchanged wires as obstacles, kept the overflow above, and the detailed
router's first pass reached 44,258 violations at 80% after ten minutes, so
that run was stopped. The edit is therefore split into a placement stage
(``flow/rxeq_lane/precursor.tcl``) and a stage that routes every signal net
again (``flow/rxeq_lane/precursor_route.tcl``). Its global route of all
23,869 signal nets still overflows::

  M3               167594        132048           78.79%             1 / 11 / 2904
  M5               125671         60196           47.90%             1 / 10 / 2238
  Total            616125        340473           55.26%            16 / 24 / 6263
  [INFO GRT-0018] Total wirelength: 259057 um

The release's full route of the tile needed 139,944 um. The detailed
router's first pass ended with 53,929 violations, against 3,782 in the
release's full route.

The router's own lines for the first three passes::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 53929 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 100% with 36841 violations.
  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 100% with 32472 violations.

Each pass took about 15 minutes at four threads, and the third took off
only 12% of the violations, so the run was stopped in its fourth pass. The
tile has no routed database of the ECO, and the repair rounds, the names
stage, the report, the GDS, the views, the abstract comparison and the top
were not run.

The cause is the size of the change in the slicer's part of the tile. The
edit raises the tile's cell area from 2,793.7 to 3,209.0 um2 (utilization
57.3% to 65.8%), and the rows across the middle of the tile, which held 43%
to 54% of their area in cells, now hold 65% to 69%. The global route of the
whole tile needs 259,057 um of wire, against 139,944 um for the released
one. The likely fixes are a cone copy that keeps the old 8-way
compare of each error bit, whose value it still computes for d[n+1] at 0,
and adds only the compare of the new thresholds and a select, which would
keep most of the 1,625 dead cells of the error slicer in place and halve
its new logic, or a core of more rows (the abstract would then change).

Timing
------

No timing of the ECO exists yet. The figures of release 1.1 that the ECO
will be judged against, from its tile and top sign-off runs
(``scripts/timing_excerpt.py``)::

  level  mode   corner  setup      hold
  tile   func   SS       17.1 ps   23.0 ps
  tile   func   TT      123.6 ps   15.7 ps
  tile   func   FF      173.5 ps    6.7 ps
  tile   shift  SS      393.5 ps   23.0 ps
  tile   shift  TT      564.5 ps   15.7 ps
  tile   shift  FF      645.9 ps    6.7 ps
  top    func   SS       49.0 ps   34.9 ps
  top    func   TT      166.7 ps   22.4 ps
  top    func   FF      225.4 ps   17.3 ps
  top    shift  SS     6880.9 ps   34.9 ps
  top    shift  TT     7104.6 ps   22.4 ps
  top    shift  FF     7231.0 ps   17.3 ps

The tile's worst setup path, ``u_error_slicer/data[16]`` to the port
``dec_data[16]`` at SS, starts in a unit that the ECO changes, but not in
one of its cones, since the decisions pass the error slicer unchanged. The
worst hold path, ``u_slicer/monitor_delay[453]`` to
``u_slicer/sample_monitor[21]`` at FF, is outside the three units. Both
should be read again once the ECO is routed, because every signal net was
routed again.

Sign-off
--------

``signoff run signoff/rxeq_lane_precursor.toml --out
build/checks/rxeq_lane_precursor -j 4`` ran without a routed tile and
ended::

  PASS  bench        16 of 16 items passed, 576 s
  PASS  coverage     3 of 3 items passed, 580 s
  ERROR gatesim      12 of 13 items passed, 584 s
  PASS  mutants      2 of 2 items passed, 681 s
  SIGNOFF FAIL rxeq_lane_precursor (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record; not applicable: rebuilt, levels, faults

Every failure but one is the missing final database
(``files.odb: there is no file ...precursor/6_final.odb``). In ``gatesim``
every run on the patched synthesis passed and the final netlist's build
failed for that reason. ``goals`` has no ``die_area_um2``, ``cells_added``,
``cells_removed`` or ``nets_rerouted`` without a layout, and ``record``
has no row for the ECO yet. The checks at RTL pass: ``lock``, ``size``,
``design``, the bench's 16 runs, coverage (99.3% of lines, 95.0% of
branches) and mutants (93.3%, and 85.0% of control mutants, against 96.7% and 85.0% in
release 1.1). The new survivor is in ``u_lms``::

  survivor 9 (all): lms_adapt.sv:126: u_lms.g_coefficient[1].accumulator_sum[15] stuck at 0 in 'accumulator_sum > 23'sd2097151'

The top's sign-off run was not started, since the tile did not pass.

Commands
--------

Each at four threads (``PRECURSOR_THREADS``), from the project's root::

  make precursor-cones-check
  make precursor-edits
  make precursor-lane
  make precursor-synth-named
  rsync -rl --exclude pending ../shared/lock/ .
  signoff run signoff/rxeq_lane_precursor.toml --out build/checks/rxeq_lane_precursor -j 4

``make precursor-lane`` was stopped in the route stage, as above. The stages
after it are ``precursor-lane-gds``, ``precursor-lane-views``,
``precursor-abstract``, ``precursor-top``, ``precursor-top-views`` and
``precursor-top-report``, and each stage reruns only when the content of
its inputs changes.

What was not run
----------------

- The ECO's routing, both repair rounds, the names stage, the final report,
  the GDS, the tile's views and the abstract comparison with release 1.1.
- The top with the patched tile, its GDS, views and timing report, and its
  sign-off run.
- The figures of the ECO's own lines for resized cells and for the repair
  rounds, and the slack of the ECO in any mode or corner.
