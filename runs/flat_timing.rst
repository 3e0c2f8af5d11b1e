Flat timing of the top with the routed tiles
============================================

The top was timed in OpenSTA with each of the eight tiles as the tile's own
routed netlist and parasitics, at SS and FF in the modes ``func`` and
``shift``, by ``make flat-timing`` (``scripts/flat_timing.py``, 4.4 minutes
for the four sessions side by side, four jobs). The run closes the check
that design review finding 2 asks for on the ``phy*`` and ``dec*`` ports:
every one of them is timed, and all meet setup and hold. The whole run
passes, with the least setup slack 46.2 ps (``dec*`` outputs at SS) and the
least hold slack 6.7 ps (inside the tiles at FF).

The figures below are those of the rebuild around the tile at the 58%
outline (flow of commit 18bcd14, run Top around the tile at the 58%
outline). The first flat run, on the narrower tile (commit 8cb4b65), gave
setup +52.3 ps and hold +7.8 ps; its figures are kept in the git history of
this file.

Inputs
------

The sign-off output folders of the whole sign-off runs of both levels on
the rebuilt databases (flow variant ``eco``):

==========  =============================  ==========================
level       sign-off folder                database
==========  =============================  ==========================
tile        ``build/signoff/rxeq_lane``    ``eco/6_final``, flow of
                                           commit 18da5d1
top         ``build/signoff/rxeq_top``     ``eco/6_final``, flow of
                                           commit 18bcd14
==========  =============================  ==========================

The session reads ``layout/final.v`` of both levels, links ``rxeq_top``,
reads the top's ``parasitics/CORNER.spef`` and the tile's once for each
instance with ``-path``, and then the mode's SDC with clocks propagated. The
Liberty is the platform's NLDM list of the corner for RVT, LVT and SLVT, and
the SRAM's typical view. The flat view holds 170,437 cells and 175,558 nets
with parasitics. The 1,373 drivers without parasitics all drive no load
(``clkload*`` cells and one dangling delay buffer in each tile).

Two settings differ from the top's SDC as read by sign-off:

- The tile's crossing bounds between its lane and core clocks (one lane
  period without clock latency, no hold) are applied, because the top's SDC
  sees no path inside a tile. Without them, the link's handshake registers
  fail hold by up to 275 ps. No crossing ends outside a tile.
- The clock inputs of the tiles and SRAMs are cut while the SDC is read, so
  that the management ports count from the mean arrival at the top's own
  registers, as at sign-off. The mean came out at 514.8 ps at SS, as at
  sign-off (514.7 ps).

Results
-------

Worst slack in ps (``build/flat_timing/summary.txt``), with the two levels'
own sign-off runs (the top reads the tile's Liberty view, and the tile its
port budgets):

==============================  ========  ========  =========  =========
check                           flat SS   flat FF   sign-off   sign-off
                                                    top        tile
==============================  ========  ========  =========  =========
setup, func                     46.2      219.3     49.7       17.8
hold, func                      23.0      6.7       17.3       6.7
setup, ``phy*`` inputs          68.4      362.7
hold, ``phy*`` inputs           172.6     40.5
setup, phase outputs            65.8      246.4
hold, phase outputs             332.7     198.7
setup, ``dec*`` outputs         46.2      219.3
hold, ``dec*`` outputs          299.8     180.7
setup, link and eye pins        590.6     1,138.0
hold, link and eye pins         110.1     48.3
setup, top's own endpoints      46.2      219.3
hold, top's own endpoints       34.9      17.3
setup, endpoints in tiles       56.5      362.7
hold, endpoints in tiles        23.0      6.7
==============================  ========  ========  =========  =========

In shift mode every figure is at least as large: setup 393.3 ps at SS
inside the tiles (the crossing bound of one lane period) and 6.88 ns on the
top's own paths, hold the same as in ``func``.

All 2,304 ``phy*`` inputs, 112 ``phy*_phase`` and ``phy*_mon_phase`` outputs
and 200 ``dec*`` outputs have a setup and a hold path, and each session timed
50,513 endpoints with none unconstrained and all loaded nets annotated. The
24,114 endpoints that case analysis holds constant (the scan enables) are
counted apart.

The least setup slack, 46.2 ps on the decision outputs, is 3.5 ps below the
top's sign-off (49.7 ps on ``dec6_data[16]``), which reads the tile's
Liberty view at its output pin. The tile's budgets cover the top's paths
with 46.2 ps left on the decisions and 68.4 ps on the samples.

The hold figures inside the tiles equal the tile's own sign-off (6.7 ps at
FF). The closing notes for ASAP7 warn that hold inside a block can read 4 to
6 ps worse flat than alone. Here the worst hold endpoints inside the tile are
register-to-register paths that the top's tree does not reach, so they read
the same. The top's own hold at FF reads 17.3 ps flat, as at sign-off
(``mgmt_in_data[29]`` to ``u_parser/link_req_wdata[29]``).

What was not checked
--------------------

The typical corner was not timed. Recovery and removal are counted in the
setup and hold figures, and pulse width, slew and capacitance were not
checked (sign-off checks them at each level). The clock-gate cells' Liberty is
read from run-time copies in ``build/flat_timing/liberty`` whose clock-to-GCLK
condition is removed, so that registers behind a gate held open are timed,
as sign-off times them. The register taken as the mean arrival can differ
from sign-off's while the means agree.

A tightened period (``FLAT_PERIOD_SCALE`` = 0.7) and a missing SPEF make the
script fail, among the 11 cases of ``tests/test_flat_timing.py``, which pass
(run on the inputs of the first flat run).
