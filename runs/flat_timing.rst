Flat timing of the top with the routed tiles
============================================

The top was timed in OpenSTA with each of the eight tiles as the tile's own
routed netlist and parasitics, at SS and FF in the modes ``func`` and
``shift``, by ``make flat-timing`` (``scripts/flat_timing.py``, 4.4 minutes
for the four sessions side by side). The run closes the check that design
review finding 2 asks for on the ``phy*`` and ``dec*`` ports: every one of
them is timed, and all meet setup and hold. The whole run passes, with the
least setup slack 52.3 ps (``dec7_data`` at SS) and the least hold slack
7.8 ps (inside the tiles at FF).

Inputs
------

The sign-off output folders of the tile's fourth whole run and the top's
second (commit 8cb4b65 with the top's testbench of commit e617b99), both on
the repaired databases (flow variant ``eco``):

==========  =============================  ==========================
level       sign-off folder                database
==========  =============================  ==========================
tile        ``build/signoff/rxeq_lane``    ``eco/6_final``, flow of
                                           commit 247a656
top         ``build/signoff/rxeq_top``     ``eco/6_final``, flow of
                                           commit 8cb4b65
==========  =============================  ==========================

The session reads ``layout/final.v`` of both levels, links ``rxeq_top``,
reads the top's ``parasitics/CORNER.spef`` and the tile's once for each
instance with ``-path``, and then the mode's SDC with clocks propagated. The
Liberty is the platform's NLDM list of the corner for RVT, LVT and SLVT, and
the SRAM's typical view. The flat view holds 170,210 cells and 175,334 nets
with parasitics. The 1,370 drivers without parasitics all drive no load
(``clkload*`` cells and one dangling delay buffer in each tile).

Two settings differ from the top's SDC as read by sign-off:

- The tile's crossing bounds between its lane and core clocks (one lane
  period without clock latency, no hold) are applied, because the top's SDC
  sees no path inside a tile. Without them, the link's handshake registers
  fail hold by up to 275 ps. No crossing ends outside a tile.
- The clock inputs of the tiles and SRAMs are cut while the SDC is read, so
  that the management ports count from the mean arrival at the top's own
  registers, as at sign-off. The mean came out at 500.5 ps at SS, as at sign-off.

Results
-------

Worst slack in ps (``build/flat_timing/summary.txt``), with the two levels'
own sign-off runs (the top reads the tile's Liberty view, and the tile its
port budgets):

==============================  ========  ========  =========  =========
check                           flat SS   flat FF   sign-off   sign-off
                                                    top        tile
==============================  ========  ========  =========  =========
setup, func                     52.3      223.5     54.4       31.6
hold, func                      25.8      7.8       11.2       7.8
setup, ``phy*`` inputs          64.5      364.1
hold, ``phy*`` inputs           161.7     34.7
setup, phase outputs            59.2      248.1
hold, phase outputs             348.5     207.4
setup, ``dec*`` outputs         52.3      223.5
hold, ``dec*`` outputs          330.0     197.0
setup, link and eye pins        610.3     1,131.5
hold, link and eye pins         120.0     50.6
setup, top's own endpoints      52.3      223.5
hold, top's own endpoints       43.9      11.2
setup, endpoints in tiles       64.5      364.1
hold, endpoints in tiles        25.8      7.8
==============================  ========  ========  =========  =========

In shift mode every figure is at least as large: setup 406.3 ps at SS
inside the tiles (the crossing bound of one lane period) and 6.88 ns on the
top's own paths, hold the same as in ``func``.

All 2,304 ``phy*`` inputs, 112 ``phy*_phase`` and ``phy*_mon_phase`` outputs
and 200 ``dec*`` outputs have a setup and a hold path, and each session timed
50,513 endpoints with none unconstrained and all 175,487 loaded nets
annotated. The 24,114 endpoints that case analysis holds constant (the scan
enables) are counted apart.

The top's own paths came out longer than the estimates of the section Port
budgets of the specification. At SS the lane clock reaches the tile's first
clock buffer 70 ps (early) to 80 ps (late) after the edge at the port, and a
sample input reaches the tile's first cell 44 ps after the port. The tile's
budgets still cover them, with 52.3 ps left on the decisions and 64.5 ps on
the samples.

The hold figures inside the tiles equal the tile's own sign-off (7.8 ps at
FF). The closing notes for ASAP7 warn that hold inside a block can read 4 to
6 ps worse flat than alone. Here the worst hold endpoints inside the tile are
register-to-register paths that the top's tree does not reach, so they read
the same.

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
