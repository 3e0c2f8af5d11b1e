Make signoff of release 1.1 from a clean checkout
=================================================

``make signoff`` was run once on a fresh clone of commit 2f97a12 (the top
bench split into one initial block per test), with an empty HOME, the
locked sign-off limits available to ``signoff lock`` and ``build/`` as a
link to an empty folder. The Python packages were installed as ``.ci/run``
installs them, and the target was called as::

  make signoff PYTHON=build/venv/bin/python LANE_THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=8 THREADS=8

It took 1 h 56 min on this machine (``/usr/bin/time``: 1:56:03 elapsed,
527% CPU, 12.4 GB peak resident in one process). For most of it other
runs shared the machine: CI, a sign-off run of the top at six threads and
bench builds. It ended with exit status 2::

  SIGNOFF FAIL rxeq_top_linkfix (not signed off): 29 passed; failed: gatesim, record; not applicable: antenna, rebuilt, faults
  signoff: failed: signoff-top-linkfix

Every other step passed. Release 1.1 is therefore not made, and ``signoff
run --release`` was not run on the top's configuration. ``gatesim`` fails
with ``+test=powerup`` from seed 1 on both netlists, as in the top's
recorded run (finding 33 of the design review). ``record`` failed because
the project's record file had no row for ``rxeq_top_linkfix`` yet; the
rows of the top's ``--record`` run were committed after this run.

Steps and times
---------------

Times are read from the files that each step wrote.

==============================================  ========  ==============================
step                                            minutes   result
==============================================  ========  ==============================
release 1.0 tile: flow to GDS, ECO, views       24        router 0 violations
register link ECO of the tile, GDS, views       15        beside the next step
release 1.0 top: flow, ECO, GDS, views          40        router 0 violations
``signoff run`` of the tile's ECO               10        SIGNOFF PASS, 29 checks
configuration (beside the top's merge)
merge of the patched tiles into the top,         1        no cell added or removed
views
``signoff run`` of the top's ECO configuration  26        SIGNOFF FAIL (gatesim, record)
own checks on 1.1 and ``make handoff``          16        all pass
==============================================  ========  ==============================

The tool's own lines::

  SIGNOFF PASS rxeq_lane_linkfix: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL rxeq_top_linkfix (not signed off): 29 passed; failed: gatesim, record; not applicable: antenna, rebuilt, faults

Own checks, each ``PASS``: flat timing (least setup +45.5 ps at the top,
hold +6.7 ps in the tiles, every path timed), flat IR with the
per-instance map, n-well taps (252 and 2,744 regions), scan shift (5 tile
and 36 top chains), four-state reset at both levels, routed utilization
(55.3% placed, 58.0% routed) and SLVT share.

Comparison with the recorded build
----------------------------------

- The tile's run passed ``record``, 17 of 17 figures equal to those of its
  recorded run (commit 8a80f2f).
- The top's run has the same 98 figures as its run on this machine's build
  at commit 2f97a12 apart from the wall time of the RTL simulation, and the
  same 276 items apart from folder names in their texts.
- The final databases of the patched tile (``6_final.odb``) are equal byte
  for byte. The netlists of release 1.0's tile and top, the patched tile
  and the merged top, the patched tile's LEF and its slow Liberty view are
  equal byte for byte. The patched tile's GDS (2,964,110 records) and the
  merged top's (5,470,378) differ only in the date records at the start of
  the library and of each structure.
- ``make handoff`` wrote the 1.1 views and their SHA256 sums (22 files).
  They are not a release, since the top is not signed off.
