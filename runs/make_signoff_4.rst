Release 1.1 from a clean checkout
=================================

Release 1.1 is commit 2459a03. It rests on this run and on the release bars
below.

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

Release bars on the clean build
-------------------------------

``signoff run --release`` was then run on both ECO configurations in the
clean clone, on its build and each with its own ``--out`` folder, side by
side (tile at four cores, top at eight)::

  SIGNOFF PASS rxeq_lane_linkfix: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxeq_top_linkfix: 31 passed; not applicable: antenna, rebuilt, faults

Both reports are marked as release runs, and ``record`` found 17 of 17
figures of each level equal to the record file. Every figure equals that of
the clone's ``make signoff`` run (99 of the tile and 98 of the top) apart
from the wall time of the RTL simulation. The tile's run took 18 minutes
and the top's 27, most of them in ``mutants`` (27 minutes) and ``drc`` (23),
which ran side by side.

Own checks and hand-off
-----------------------

The own checks were compared file by file with those of this machine's
build:

- equal: the flat timing summary (``summary.txt``), the scan-chain table,
  the chain lists, both shift simulations and the traces of both levels,
  the four-state reset simulations of both levels, the SLVT share report,
  the routed utilization report and the per-instance IR map (``ir_map.csv``);
- the flat IR result and its listing, and both n-well tap reports: equal
  apart from the solver's run time and peak memory.

The hand-off views (``SHA256SUMS``) were compared with those of this
machine's build by a one-off Python comparison that is not kept in the
project:

- equal: 18 of the 22 files, among them both netlists, both abstracts,
  every Liberty view, every SDC file and the IR map with its pictures;
- SPEF of both levels: only the ``*DATE`` line differs;
- GDS of both levels: the same number of records (2,964,110 and
  5,470,378), all equal apart from the date records of the library and of
  each structure (198 and 252 records).

Against release 1.0's sums (run Release 1.0 from a clean checkout) the
tile's abstract and SDC files and the top's netlist, abstract and SDC files
are unchanged, as the ECO's ``frozen`` tables require. The sums of release
1.1's views::

  d2b4f9c1e8fcc4c4dfe81421e973078d76e9700a23d125bf6bce024a5d5a216f  ./rxeq_lane/rxeq_lane.gds
  11fc8f9e123f8f7a6206ebe5a05d083e91b27429dd4bd2b464dcdb3889031153  ./rxeq_lane/rxeq_lane.lef
  7aea03fcfa9749f2322ae244ae0fe695e3b4dff71277792ae96c2688dff2d006  ./rxeq_lane/rxeq_lane.sdc
  61ed67cea849f2592a929e4d83027a97193bfde50edc06b3009658b5c87c280b  ./rxeq_lane/rxeq_lane.spef
  7f5453176afa07dc2eb089eeeb7f26de794a62e1384d499f074c6fcc18a91942  ./rxeq_lane/rxeq_lane.v
  d36aeb0ad988bb0fa0c47185ac42f3d0d458d5a17a581754c3b01789556f1695  ./rxeq_lane/rxeq_lane_fast.lib
  8812c0dedb767f13a63888d4ad6d55113333bf8fd4b734290c2b65e5e7936737  ./rxeq_lane/rxeq_lane_shift.sdc
  6d4045f28c5c09e28268ff407d203a78ced01c087c6a148d5ea8cc01a139401b  ./rxeq_lane/rxeq_lane_slow.lib
  1fe5aa6036a1e778b795ba6f82ab6ed4cffd3efdd87d251d0f05d81c0f49cfc4  ./rxeq_lane/rxeq_lane_typical.lib
  86ecf37e6c39a9db9044189e19aab47f396f6e8f920ebbf72c03a051ffc36b7a  ./rxeq_top/ir_map.csv
  29cf3dcbadca83c678688c54cf28856ccfd758652e31393f027cd46a7025b2e7  ./rxeq_top/ir_map.rst
  608e35c3b87464f27abd1911dd7eb8aa6851a400c4edc6d5496de2ebc878e1e9  ./rxeq_top/ir_map_vdd.png
  a6b486229387da42a15b44ddbedb7edcc039499041b61bf1d63c2e29e325fa97  ./rxeq_top/ir_map_vss.png
  578e05794b24208e2b038f377354897d5563271345e931d2da40fad3d9028b8a  ./rxeq_top/rxeq_top.gds
  999db75cc144fd5e0ff0d8017861f3da882eab25b79e09d2a94f69835012a60d  ./rxeq_top/rxeq_top.lef
  92874bb0165f81b3f1c3fe7dd3e9833c6a5331f99935d68f86f407ae0536659d  ./rxeq_top/rxeq_top.sdc
  f3256eb965c0aeffaba5760b8472628a9db44b6c96dac4fca30fcd7467a52a08  ./rxeq_top/rxeq_top.spef
  a8b9a5eab9ee81a64090cd2ac0b9cce7facb52763ef135ca4f57e0dda286081b  ./rxeq_top/rxeq_top.v
  561dd90516429f2791d84b5cd1dd7196dda62854cf68eabc4118305c563f9d9a  ./rxeq_top/rxeq_top_fast.lib
  0776355d122a1d3b1c377283540e9eeee8938d1a6c9554eab8b348fa4a65a860  ./rxeq_top/rxeq_top_shift.sdc
  9b1408c6ee902d3d69b39ff9c447c9d8d5037b7e77424c4fbe58e892ea0dca19  ./rxeq_top/rxeq_top_slow.lib
  1cbc487fc8388988187fb86ca5ba91cae07d04dd0b55174f979bdd68c61f2ff7  ./rxeq_top/rxeq_top_typical.lib
