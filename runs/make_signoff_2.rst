Release 1.0 from a clean checkout
=================================

Release 1.0 is commit 8fe3373. ``make signoff`` was run once on a fresh
clone of that commit, with an empty HOME, the locked sign-off limits
available to ``signoff lock`` and ``build/`` as a link to an empty folder.
The Python packages were installed as ``.ci/run`` installs them (``python3 -m venv build/venv``, then
``numpy``, ``pytest`` and ``docutils``), and the target was called as::

  make signoff PYTHON=build/venv/bin/python LANE_THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=8 THREADS=8

It took 4 h 15 min on this machine (``/usr/bin/time``: 4:14:52 elapsed,
518% CPU, 12.2 GB peak resident in one process) and ended with exit status
0, every step passing::

  signoff: every step passed

The machine was not otherwise idle. CI ran at a lower priority beside the
top's ECO stage for 29 minutes, and the release bars below ran beside the
own checks for their last 22 minutes, so the times are longer than on an
idle machine (3 h 19 min for the earlier run on commit 40abb2d, run Make
signoff from a clean checkout).

Steps and times
---------------

Times are read from the files that each step wrote.

=================================  ========  ================================
step                               minutes   result
=================================  ========  ================================
tile flow to GDS, ECO stage        53        router 0 violations
tile views, ``signoff run`` tile   13        SIGNOFF PASS, 28 checks
top flow to routing                54        router 0 violations
top ECO stage (every signal net    54        router 0 violations
rerouted), GDS, views, hand-off
views
``signoff run`` top                58        SIGNOFF PASS, 30 checks
``make flat-timing``               4         PASS
``make handoff``, flat IR           13        PASS, per-instance map PASS
``make wells-check``               < 1       PASS, 252 and 2,744 n-well
                                             regions
``make scan-shift``                3         PASS, 5 tile and 36 top chains
``make reset-xprop``               2         PASS, both levels
``make lane-check-routed``         < 1       passed, 55.3% placed, 57.8%
                                             routed
``make slvt-share``                < 1       PASS, 20.60% tile, 0% top's
                                             own cells, 19.48% flat
=================================  ========  ================================

The tool's own lines::

  SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top has one check more than in its recorded run, ``record``, which
was not applicable there because that run wrote the record. Its 17 items
pass here.

Figures
-------

Every figure and every item of both report files was compared key by key
with the reports of the recorded runs (run Tile at the 58% outline and run
Top around the tile at the 58% outline), by a one-off Python comparison
that is not kept in the project. The figures are equal, 93 of 94 for the
tile and 94 of 95 for the top, the exception being the wall time of the RTL
simulation (tile 3.5 s to 4.7 s, top 26.3 s to 32.1 s). The items are equal
except for folder names in their texts and these:

- the tile's bench has 9 runs instead of 8. The run ``+test=acquire
  +acquire_start=80`` was committed after the tile's recorded run (commit
  fbe13f8), and it passes in ``bench`` and in ``gatesim`` on both netlists.
- the top's ``record`` check, as above.

Among the equal figures: tile setup +17.8 ps at SS, hold +6.7 ps at FF, IR
drop 0.437% VDD and 0.361% VSS, die 5,036.5 um2, power 12.145 mW; top setup
+49.7 ps at SS (``dec6_data[16]``), hold +17.3 ps at FF, IR drop 0.694% VDD
and 0.539% VSS, power 111.47 mW; DRC 0 and router 0 at both levels;
coverage 99.3% / 94.4% (tile) and 98.9% / 95.0% (top); mutants 29 of 30 at
both levels, control 19 of 20 (tile) and 17 of 20 (top), with the same
survivors as before.

The own checks give the figures of their records. Flat timing: setup
+46.2 ps (``dec*``, SS), hold +6.7 ps (inside the tiles, FF), ``phy*``
inputs hold +40.5 ps at FF, 50,513 endpoints timed and none unconstrained in
each of the four sessions. Flat IR: 0.991% at 1.0 times and 1.238% at 1.25
times (``u_lane2``, VDD), and ``ir_map.csv`` equal byte for byte. SLVT
share and the tile's utilization as in the table above.

Release bars
------------

With both levels at SIGNOFF PASS and nothing pending, ``signoff run
--release`` was run on both levels of the same build, each with its own
``--out`` folder and four cores, the first 22 minutes beside the own
checks. Both reports are marked as release runs, and every figure and item
equals that of the same level's run in ``make signoff``, apart from the
wall time of the RTL simulation and folder names. The tile's run took 24
minutes and the
top's 1 h 47 min, of which ``drc`` (164 windows at three at a time) took
most::

  SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
--------------

``make handoff`` collected the views in ``build/handoff/``. Their
``SHA256SUMS`` was compared with that of the build on which the recorded
runs were made, by a one-off Python comparison that is not kept in the
project:

- equal: both levels' netlists, LEF abstracts, SDC files, the tile's three
  Liberty views and the per-instance IR map (table, listing and both
  pictures);
- SPEF of both levels: only the ``*DATE`` line differs;
- GDS of both levels: the same number of records (2,952,387 and
  5,458,601), all equal apart from the date records of the library and of
  each structure;
- the top's three Liberty views: the same lines in another order, so the
  sorted files are equal.

The flow therefore repeats its layout exactly at eight threads from a
clean checkout. The sums of the release's views::

  2fdfd624e6604fed5850f90c16cd6ea9d7269b8dc88354dbd8d85e7ea2c3c9ef  ./rxeq_lane/rxeq_lane.gds
  11fc8f9e123f8f7a6206ebe5a05d083e91b27429dd4bd2b464dcdb3889031153  ./rxeq_lane/rxeq_lane.lef
  7aea03fcfa9749f2322ae244ae0fe695e3b4dff71277792ae96c2688dff2d006  ./rxeq_lane/rxeq_lane.sdc
  02a65d77078376686f27d604baad95ae41837339d7806871881fbf3604d80c51  ./rxeq_lane/rxeq_lane.spef
  69d04b4b0c6b328f01f87afa4cf11236e2886ed9f17d40be7aed85cb9121282e  ./rxeq_lane/rxeq_lane.v
  36556f8d8f3ee8419f28fc12263ebfe74bdcff99ea07104038ac2fddcb99893b  ./rxeq_lane/rxeq_lane_fast.lib
  8812c0dedb767f13a63888d4ad6d55113333bf8fd4b734290c2b65e5e7936737  ./rxeq_lane/rxeq_lane_shift.sdc
  73846b3f4ec86253e05b2dd22a5d1556eccb522ca4bddf8c92d283dd3d55f09c  ./rxeq_lane/rxeq_lane_slow.lib
  a03cb19828386d8759574d8b8d72ca6874f98955a7f12cf8448e57cb159c5931  ./rxeq_lane/rxeq_lane_typical.lib
  6785a94f7365f6ee7d0758bfee755c12b6eaad3320698d8a23c3899c75ef879d  ./rxeq_top/ir_map.csv
  5df2c0c71be211708b8deae6572aad91eb91088dbf233a8be6102aa8e9144afd  ./rxeq_top/ir_map.rst
  0ac0d1e2b996754fe0bd45cec98249db2966045a476f7b0b02309a1def249362  ./rxeq_top/ir_map_vdd.png
  2a3f739bcf19af558c3c4aca998a7dd7dcd4aa1ef7f0eae84a12da716f99c87b  ./rxeq_top/ir_map_vss.png
  be1c9f7037fa9a1526f1e0b8af16cd2036dd5037f6f5db26c8c78b87d68de5bb  ./rxeq_top/rxeq_top.gds
  999db75cc144fd5e0ff0d8017861f3da882eab25b79e09d2a94f69835012a60d  ./rxeq_top/rxeq_top.lef
  92874bb0165f81b3f1c3fe7dd3e9833c6a5331f99935d68f86f407ae0536659d  ./rxeq_top/rxeq_top.sdc
  6879a46c38f731f5d9ae597914054c774d456910e5cfb52322af66ed5c20eae8  ./rxeq_top/rxeq_top.spef
  a8b9a5eab9ee81a64090cd2ac0b9cce7facb52763ef135ca4f57e0dda286081b  ./rxeq_top/rxeq_top.v
  0bf4da76327483d29ba63a4cd176c05bd947b421b5cad37f79e6f9bb1a6d4e3a  ./rxeq_top/rxeq_top_fast.lib
  0776355d122a1d3b1c377283540e9eeee8938d1a6c9554eab8b348fa4a65a860  ./rxeq_top/rxeq_top_shift.sdc
  7612fcce0ade0a5d7d44bed81c6b549eb1470ac88ad528f4bc9551c16297a2d8  ./rxeq_top/rxeq_top_slow.lib
  9a4fba7f85b073f0ba1573ddee8bc46e075ce01e942b97edf2025b7e00de85b2  ./rxeq_top/rxeq_top_typical.lib

A GDS, SPEF or top Liberty view rebuilt later has another sum for the
reasons above.

Not covered by the release
--------------------------

- The top bench's start-up run (``+test=acquire``) came after the release
  commit (commit f73cc47), so the release's top ``bench``, ``gatesim`` and
  ``mutants`` checks ran the first eight top runs. Its own record is in run
  Clock recovery acquisition at start-up, section Top testbench run.
- The open items of the README stand for the release as well: the
  surviving mutants, the register link fault outside the port table's
  frequencies, and the estimates behind the IR and power figures.
