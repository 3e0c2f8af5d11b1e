Make signoff of release 1.1 at 2459a03 from a clean checkout
============================================================

``make signoff`` was run on a fresh clone of commit 2459a03 (the top
bench's controller keeping the LMS start of the integration notes, the
top's record rows committed), with an empty HOME, the locked sign-off
limits available to ``signoff lock`` and ``build/`` as a link to an empty
folder, called as in run Make signoff of release 1.1 from a clean
checkout::

  make signoff PYTHON=build/venv/bin/python LANE_THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=8 THREADS=8

For its first hour CI (at a lower priority) and two ``signoff run
--release`` runs shared the machine.

Both ECO sign-off runs ended with SIGNOFF PASS::

  SIGNOFF PASS rxeq_lane_linkfix: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxeq_top_linkfix: 31 passed; not applicable: antenna, rebuilt, faults

The own checks on 1.1 (flat timing, flat IR with the per-instance map,
n-well taps, scan shift, four-state reset, routed utilization, SLVT share)
and ``make handoff`` passed. The run took 2:00:18 (``/usr/bin/time``, 534%
CPU) and ended with exit status 0::

  signoff: every step passed

Steps and times
---------------

Times are read from the files that each step wrote; the run started at
02:28.

==============================================  ==============  ==============================
step                                            ended at        result
==============================================  ==============  ==============================
release 1.0 tile: flow to GDS, ECO, views       02:51           router 0 violations
register link ECO of the tile, GDS, views       03:05           beside the next step
release 1.0 top: flow, ECO, GDS, views          03:32           router 0 violations
merge of the patched tiles into the top, views  03:33           no cell added or removed
``signoff run`` of the tile's ECO               03:43           SIGNOFF PASS, 29 checks,
configuration                                                   ``record`` 17 of 17 equal
``signoff run`` of the top's ECO configuration  04:13           SIGNOFF PASS, 31 checks,
                                                                ``record`` 17 of 17 equal
own checks on 1.1, ``make handoff``             04:28           all pass  
==============================================  ==============  ==============================

Comparison with the recorded build
----------------------------------

- Both runs passed ``record``: 17 of 17 figures of each level equal to the
  record file.
- The top's run has the same 98 figures as its recorded run (commit
  b3e935c) apart from the wall time of the RTL simulation, and the same
  276 items with the same verdicts, five of them with other folder names
  in their texts; ``record`` adds its 17 items.
- The patched tile's final database (``6_final.odb``), the patched tile's
  and the merged top's netlists, the patched tile's LEF and its slow
  Liberty view are equal byte for byte to this machine's build. The
  patched tile's GDS (2,964,110 records) and the merged top's (5,470,378)
  differ only in the date records at the start of the library and of each
  structure.
