Flat static IR drop of the top with the routed tiles
====================================================

The top's power grid was solved flat, with every tile's cells, rails, straps
and vias in place of the tile abstracts, by ``make flat-ir``
(``scripts/flat_ir.py``, which runs ``scripts/flat_ir_build.py`` in
``openroad -python``), and ``scripts/flat_ir_map.py`` wrote the per-instance
map of the hand-off (``ir_map.csv``, ``ir_map.rst`` and a picture per rail).
This is the map that design review finding 11 asks for. On the databases of
the tile at the 58% outline and the top around it (flow of commit 18bcd14,
run Top around the tile at the 58% outline), the worst drop at any tile
instance is 0.991% on VDD at 1.0 times the peak workload's power and 1.238%
at 1.25 times (``u_lane2``), against the specification's 2.4% and 3.0%
(section Power grid and IR drop). The run passes.

The summed map, the top's sign-off drop at each tile plus the tile's own,
reads 0.656 to 1.130%. The flat map reads 0.78 to 1.31 times it, the most on
VSS at ``u_lane3`` (0.860% against 0.656%), so the summed map understates
the drop at six of the sixteen rails. The first flat run, on the narrower
tile (commit 8cb4b65), read 0.956% and up to 1.46 times; the figures of that
run are kept in the git history of this file.

Inputs
------

The repaired databases of both levels (flow variant ``eco``) and the power
and voltages of their whole sign-off runs on them
(``build/signoff/rxeq_lane`` and ``build/signoff/rxeq_top``), both SIGNOFF
PASS. The top's sign-off counts each tile at the 12.14 mW of the tile's own
run through its pins.

Method
------

Each tile instance (all eight are R0) contributes the tile's 42,891 cells,
placed by the instance's transform, with their VDD and VSS pins on the top's
nets, and the tile's 4,611 rail and strap shapes and 11,474 vias on those
nets. The tile instances are then removed, so that only drawn metal carries
current. The script stops if a copied cell or via lands anywhere other than
where the instance's transform puts it, if any M6 pin shape of the tile's
abstract is not covered by a copied strap, or if no via of the top lands on a
tile's pins. At every instance, 390 of the top's M6 to M7 vias land on the
copied M6 straps, and ``check_power_grid`` and every solve report all shapes
of both nets connected.

The sources are the 162 feed points of each rail in
``flow/rxeq_top/bump_sources.toml``, each a 1.6 um square on its M9 strap,
held at 0.63 V or 0 V. A feed point that is not on a strap of its own net
stops the run.

Layer resistance is the platform's, as stored in the databases (M1 1.268,
M7 0.401 ohm a square, V1 17.2, V8 6.3 ohm a cut). The platform leaves M8
and M9 without resistance. They get the extraction rules' 8.45 and
8.89 ohm/um at their 40 nm minimum width, 0.338 and 0.356 ohm a square.
Sign-off takes 0.40 ohm a square for both, and the run at that value is
listed below.

Power
-----

========================  ==========  ===============================================================
part                      mW at 1.0   source
========================  ==========  ===============================================================
8 tiles                   8 x 12.14   each cell at its figure in the tile's sign-off power run
                                      (``test=workload``, SS), whose sum is the tile's ``power_mw``
top's own cells           2.01        each cell at its figure in the top's sign-off power run
4 SRAMs                   4 x 3.07    Liberty's 1.57 mW plus the 1.5 mW of ``power.macro_mw``, as in
                                      the top's sign-off
total                     111.47      the solver is given 0.1115 W on both rails
========================  ==========  ===============================================================

These are estimates in three ways. Every tile carries the single tile's
workload, since the top's power run has no activity inside the tiles. The
specification counts each SRAM at 1.5 mW; this run keeps the sign-off's
3.07 mW, which adds 6 mW east of ``u_lane7``. The top's cells and the
tiles' cells take their power from activity without cell delays, so glitch
power is left out, as in both sign-off runs. In the tile, 63.0% of the power
is drawn by cells in the south half, less than the 70 to 75% of the finding.

Results
-------

Drop in % of 0.63 V at 1.0 times the power (``build/flat_ir/map.txt``).
Flat is the worst cell of the instance in the flat run. Summed is the top's
sign-off drop at the instance plus the tile's own worst drop (0.437% on VDD,
0.361% on VSS). Top is the flat drop less the tile's own, an estimate of the
top's part, since the worst cells of the two runs need not be the same.

========  =====  =====  =====  ======  =====  ===================
instance  rail   flat   top    summed  ratio  worst cell, y in tile
========  =====  =====  =====  ======  =====  ===================
u_lane0   VDD    0.958  0.521  1.059   0.90   37.5 um (south)
u_lane0   VSS    0.819  0.457  0.843   0.97   31.3 um (south)
u_lane1   VDD    0.855  0.419  0.988   0.87    5.7 um (south)
u_lane1   VSS    0.858  0.497  0.751   1.14   36.7 um (south)
u_lane2   VDD    0.991  0.554  0.962   1.03   37.5 um (south)
u_lane2   VSS    0.809  0.448  0.667   1.21    9.7 um (south)
u_lane3   VDD    0.854  0.417  0.972   0.88    9.5 um (south)
u_lane3   VSS    0.860  0.499  0.656   1.31   36.7 um (south)
u_lane4   VDD    0.978  0.541  1.060   0.92   37.5 um (south)
u_lane4   VSS    0.813  0.452  0.750   1.08    9.7 um (south)
u_lane5   VDD    0.870  0.433  1.117   0.78   37.5 um (south)
u_lane5   VSS    0.865  0.504  0.851   1.02   42.7 um (south)
u_lane6   VDD    0.884  0.447  1.130   0.78   42.4 um (south)
u_lane6   VSS    0.824  0.462  0.900   0.92   36.7 um (south)
u_lane7   VDD    0.938  0.502  1.072   0.88   37.5 um (south)
u_lane7   VSS    0.763  0.401  0.863   0.88   17.8 um (south)
========  =====  =====  =====  ======  =====  ===================

The drop is linear in the current, and the solve at 1.25 times reads 1.25
times these figures (worst 1.238% at ``u_lane2``, VDD). The top's own cells
drop at most 0.630% on VDD and 0.546% on VSS at 1.0 times, both at the die's
south edge. The pictures ``runs/ir_map_vdd.png`` and ``runs/ir_map_vss.png``
(the hand-off's, written by ``scripts/flat_ir_map.py``) show the drop of
every cell at 1.0 times, blue at 0 to red at 0.991%, with each tile's worst
cell marked. The worst cell of every tile lies 5 to 43 um from its south
edge, most often a clock buffer of the lane tree.

The top's share
---------------

Design review finding 11 asked for the top's share to be split again from
the flat run's ratio. The locked limits now give the tile 0.60% and the top
1.04%, from 2.4% / 1.46 = 1.64%. On the rebuilt databases the ratio is at
most 1.31, so 1.31 x (0.60 + 1.04) = 2.15% stays within 2.4%, and the
measured figures (tile 0.437%, top 0.694%, flat 0.991%) are inside all
three.

Run
---

=======================  =================================================
item                     figure
=======================  =================================================
instances                429,127 (the top less its 8 tiles, and
                         8 x 42,891)
flat database built      38 s
solves                   67 to 107 s each, four solves
whole run                817 s wall clock, eight threads given
peak memory              3.7 GB
=======================  =================================================

Checks of the script
--------------------

``make flat-ir-test`` (``tests/test_flat_ir.py`` and
``tests/test_flat_ir_map.py``, 18 cases, 78 s on the rebuilt databases). The
finished solve passes its own map. The run fails, as it must, with the limit
set below the result (``FLAT_IR_LIMIT_PCT=0.5``), with a feed-point file that
has no VDD points, with a VDD feed point moved onto a VSS strap, with a tile
database missing one M6 strap, with the top's sign-off VSS voltages missing,
with an unreadable power row, without the solver, and on a solver log that
shows an unconnected instance or a total power short of what was given. The
tests read the last ``make flat-ir`` and fail, without skipping, if it is
missing. On the first final run the short-power case first passed wrongly,
because it replaced a fixed total of the earlier run's log, and it now
lowers whatever total the log holds by 10%. A case added with the rebuild
gives the tile a configured power of twice its own run's figure, and the
run must fail (design review, floorplan finding 2). On the rebuilt
databases the unreadable-power case first failed for the wrong reason: it
read the tile's sign-off folder from an old path (``build/rxeq_lane/signoff``)
that an empty ``build/`` does not have. It now reads
``build/signoff/rxeq_lane``, as the script does.

Not checked
-----------

- The tiles' activity inside the top's workload is not known, so all eight
  carry the tile's figure.
- A via's orientation is checked only by its outline, which is enough for
  the R0 tiles of this floorplan.
- Current density was not judged; ASAP7 gives no limits.
