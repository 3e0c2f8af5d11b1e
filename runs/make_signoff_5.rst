Release 1.2 from a clean checkout
=================================

Release 1.2 is commit 2460d0a. It rests on this run and on the release
bars below.

``make signoff`` was run on a fresh clone of commit 7337da2, with an empty
HOME, the locked sign-off limits available to ``signoff lock`` and
``build/`` as a link to an empty folder, called as in run Release 1.1 from
a clean checkout::

  make signoff PYTHON=build/venv/bin/python LANE_THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=8 THREADS=8

The top's record rows were not yet committed when the run started. At
00:25, while release 1.0's top flow ran and before the first sign-off
step, the clone was moved to commit 2460d0a, which changes only
``runs/signoff.csv`` (the top's ECO record rows) against 7337da2; every
file that a build step reads is the same in both commits. An earlier clean
clone of commit bf58a12 was stopped 53 minutes in, when a process pattern
meant for another run also matched its ``make signoff`` shell; its build
was removed and is not part of this run.

CI (at a lower priority) and this machine's own checks shared the machine
for the first hour.

Both ECO sign-off runs ended with SIGNOFF PASS::

  SIGNOFF PASS rxeq_lane_precursor: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxeq_top_precursor: 31 passed; not applicable: antenna, rebuilt, faults

The own checks on 1.2 (flat timing, flat IR with the per-instance map,
n-well taps, scan shift, four-state reset, routed utilization, SLVT share)
and ``make handoff`` passed. The run took 2:30:12 (``/usr/bin/time``, 495%
CPU) and ended with exit status 0::

  signoff: every step passed

Steps and times
---------------

Times are read from the files that each step wrote; the run started at
23:54:55.

==============================================  ==============  ==============================
step                                            ended at        result
==============================================  ==============  ==============================
release 1.0 tile: flow to GDS, ECO, views       00:20           router 0 violations
register link ECO of the tile, GDS, views       00:34           beside the next step
release 1.0 top: flow, ECO, GDS, views          01:02           router 0 violations
release 1.1 top (merge of the 1.1 tiles)        01:02           no cell added or removed
precursor ECO of the tile, GDS, views,          01:26           router 0 violations, abstract
abstract comparison                                             equal to release 1.1's
merge of the patched tiles into the top         01:27           no cell added or removed
``signoff run`` of the tile's ECO               01:40           SIGNOFF PASS, 29 checks,
configuration                                                   ``record`` 17 of 17
``signoff run`` of the top's ECO configuration  02:08           SIGNOFF PASS, 31 checks,
                                                                ``record`` 17 of 17
own checks on 1.2, ``make handoff``             02:25           all pass
==============================================  ==============  ==============================

Comparison with the recorded build
----------------------------------

The clone's build was compared file by file with this machine's build, on
which the record rows were written (tile: commit bf58a12's build, rows of
7337da2; top: rows of 2460d0a), by a one-off Python comparison that is not
kept in the project:

- Both sign-off runs passed ``record``: 17 of 17 figures of each level
  within the record file's bounds. Every figure of both reports equals
  that of the recorded run (98 of the tile, 97 of the top) apart from the
  wall time of the RTL simulation, and every item has the same verdict;
  five items of each level name other folders in their texts, and
  ``record`` adds its 17 items.
- Equal byte for byte: the patched tile's final database, its netlist, its
  LEF and its Liberty views at SS, TT and FF, release 1.1's tile database,
  release 1.0's top database, the ECO's edit script, the merged top's
  database and every hand-off view but the GDS and SPEF files.
- GDS of both levels: the same number of records (3,101,199 and
  5,609,700), all equal apart from the date records of the library and of
  each structure (206 and 258 records). SPEF of both levels: only the
  ``*DATE`` line differs.
- The renamed synthesis netlist (``build/precursor/rxeq_lane_synth.v``)
  differs only in the source paths of its ``src`` attributes, which name
  the build folder.
- Own checks: the flat timing summary, the scan table, the per-instance IR
  map and the routed utilization report are equal byte for byte.

Release bars on the clean build
-------------------------------

``signoff run --release`` was then run on both ECO configurations in the
clean clone, on its build and each with its own ``--out`` folder (tile at
four cores beside the clone's top sign-off run, top at eight beside its own
checks)::

  SIGNOFF PASS rxeq_lane_precursor: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxeq_top_precursor: 31 passed; not applicable: antenna, rebuilt, faults

Both reports are marked as release runs, and ``record`` found 17 of 17
figures of each level within bounds. Every figure equals that of the
clone's ``make signoff`` run apart from the wall time of the RTL
simulation. The tile's run took 24 minutes; the top's 23 minutes.

Hand-off views
--------------

``make handoff`` collects release 1.2's views in ``build/handoff/``, the
same files as release 1.1's. Against release 1.1's sums (run Release 1.1
from a clean checkout) the tile's abstract and SDC files and the top's
netlist, abstract and SDC files are unchanged, as the ECO's ``[frozen]``
tables and ``make precursor-abstract`` require. The sums of release 1.2's
views, from the clone's build::

  7c874798e2d59baa35aff944981103d28f1425a3a28a63ee61d2984caea0f00a  ./rxeq_lane/rxeq_lane.gds
  11fc8f9e123f8f7a6206ebe5a05d083e91b27429dd4bd2b464dcdb3889031153  ./rxeq_lane/rxeq_lane.lef
  7aea03fcfa9749f2322ae244ae0fe695e3b4dff71277792ae96c2688dff2d006  ./rxeq_lane/rxeq_lane.sdc
  52515758a9059d6b810b9e53364dfa484865c519a974ac939ca6e5441add026e  ./rxeq_lane/rxeq_lane.spef
  e079d231c2e92831d1c57dd2d34e1720a42670084db094a002b82657eea45dbb  ./rxeq_lane/rxeq_lane.v
  619088d8f91aa18c31d8a9da9ff3b236763340a373de107b20219447a0493188  ./rxeq_lane/rxeq_lane_fast.lib
  8812c0dedb767f13a63888d4ad6d55113333bf8fd4b734290c2b65e5e7936737  ./rxeq_lane/rxeq_lane_shift.sdc
  9aa75ad31c528561247270068829aec083bb1b78ce37dee58c70b017120ec240  ./rxeq_lane/rxeq_lane_slow.lib
  f598fcb78c5f48c48ab2c8bdcf60a97c4d8c066ba0a2f2af268cc2cd60529302  ./rxeq_lane/rxeq_lane_typical.lib
  66b44b4a6ef64c4f81b345bcf9f58cd8fe17b2f48f7bdd30d3601eadea874316  ./rxeq_top/ir_map.csv
  a6e94bbeebc422a4c426bd3e66308fa88c2b879c8a3f4a87e922def3164cf279  ./rxeq_top/ir_map.rst
  c7dc508662f7729de828325d04d0dd725d09cfab90b32655165523f900ea60d9  ./rxeq_top/ir_map_vdd.png
  e0a03388f789c79fdb2cf5bc937008dcf3e771dfc8addd36627abaa01bde291d  ./rxeq_top/ir_map_vss.png
  bd7a4fe182e4bcd1a47abdd59a09ed360b339a57592c0e41b1c369271f62e444  ./rxeq_top/rxeq_top.gds
  999db75cc144fd5e0ff0d8017861f3da882eab25b79e09d2a94f69835012a60d  ./rxeq_top/rxeq_top.lef
  92874bb0165f81b3f1c3fe7dd3e9833c6a5331f99935d68f86f407ae0536659d  ./rxeq_top/rxeq_top.sdc
  720d7fddbd64b6826773949a80d1ceed919aa01738452e5eaf18fc52e25ee96c  ./rxeq_top/rxeq_top.spef
  a8b9a5eab9ee81a64090cd2ac0b9cce7facb52763ef135ca4f57e0dda286081b  ./rxeq_top/rxeq_top.v
  2933956ebb190e3ef8f9d8867557e14031feb4e5992d28a371af953ce12d95ec  ./rxeq_top/rxeq_top_fast.lib
  0776355d122a1d3b1c377283540e9eeee8938d1a6c9554eab8b348fa4a65a860  ./rxeq_top/rxeq_top_shift.sdc
  de3b584f731e834faf2162b8db5c6bfcda69e0bf2b5488b27be22f8b44bb9695  ./rxeq_top/rxeq_top_slow.lib
  b46f7d5f631bd989dc8a06ee68d156963230a6f56b6b0c7e51cbc8b6db763a91  ./rxeq_top/rxeq_top_typical.lib

The GDS and SPEF sums of this machine's build differ only by the dates
above.
