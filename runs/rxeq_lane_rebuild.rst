Tile at the 58% outline
=======================

The tile was rebuilt at the outline that the specification's 58% gives for
the routed tile at RTL freeze (2,810.9 um2 of cells and taps): a core of
35.856 x 136.08 um and a die of 36.720 x 137.16 um (5,036.5 um2), against
33.696 x 136.08 um and 61.3% before. The RTL is that of commit 7073028, the
flow that of commit 18da5d1 (outline, M5 straps, pins, one tap master),
and the whole sign-off run used the benches of commit 17c95c6, which add
``+test=acquire``. Eight threads throughout.

What the wider core moved
-------------------------

- Outline: ``outline.tcl`` takes the core from ``LANE_OUTLINE_AREA`` (the
  freeze figure) at 58% and the kept height, rounded up to the 0.432 um grid,
  instead of from the synthesized netlist.
- M5 straps: seven pairs at the 5.4 um pitch, offset 1.642 um, centred on
  the core. The outer pairs leave 1.58 um and 1.56 um of rail to the core's
  edges and the pairs 2.54 um between them, so no cell is farther from a
  strap than before.
- Pins: each layer's pins are spread evenly over that layer's free tracks,
  0.084 um clear of the straps (wide-metal spacing), with at least five M3 and
  three M5 free tracks between neighbouring pins on the south edge and 11 and
  7 on the north edge. The first placement of this outline used the old
  nearest-track rule, and the floorplan review's finding 4 stopped it at
  global route; it was placed again with the new rule.
- Round-trip fence: 100.44 um tall (73.8% of the core), 55.0% full at
  placement, no member outside.
- Taps: ``TAPCELL_ASAP7_75t_R``, as the top uses, 1,261 of them.

Stages
------

==================  ========================================================
stage               figures (``lane_*.rpt`` of each stage)
==================  ========================================================
placement           55.3% with taps, 19,374 cells; ``check_floorplan``
                    passes; ideal-clock setup -104.0 ps on the 288 sample
                    inputs behind their five hold cells (-128.1 ps on the old
                    outline), met after the tree
clock tree          setup and hold met at SS and FF; 57.3% with taps
global route        overflow 0; setup and hold met; 57.8% with taps; M3
                    55%, M2 37%, M5 30% of the resources used
detailed route      23 minutes; 6 violations after the third pass, 0 after
                    the fourth
ECO stage           worst setup 17.8 ps, hold 6.7 ps, no slew or
                    capacitance violation: nothing to repair, the routed
                    database is kept
==================  ========================================================

Whole sign-off run
------------------

``signoff run signoff/rxeq_lane.toml --record`` (about 18 minutes, five
threads) gave SIGNOFF PASS: 27 checks pass, and ``record`` wrote the new
figures to ``runs/signoff.csv``. A run before it, identical but without
``--record``, failed only ``record``, because core and die area had moved
from the recorded 4,585.4 and 4,740.2 um2 as intended.

=============================  =========================================
check or figure                result
=============================  =========================================
outline goal                   5,036.5 um2 (4,960 to 5,060)
utilization                    57.8% (``utilisation_pct``)
setup                          +17.8 ps at SS (``dec_data`` outputs)
hold                           +6.7 ps at FF, +23.0 ps at SS
clocks                         lane latency 185 ps at SS, core 84 ps,
                               skew 31 ps, slew 53.7 ps at TT (limit 60)
gatesim                        16 of 16 runs pass, synthesized and final
coverage                       99.3% of lines, 94.4% of branches
mutants                        29 of 30 (control 19 of 20)
drc, lvs                       0 violations, LVS passes
ir                             0.437% on VDD, 0.361% on VSS (limit 0.60%)
power                          12.14 mW at SS over the workload
SLVT                           20.6% of 20,126 cells (``lane_6_final.rpt``)
=============================  =========================================

Worst path of each mode and corner (``scripts/timing_excerpt.py`` on the
run's reports)::

  func   FF  setup    169.4 ps  u_lane_reset/stage[1]$_DFF_P_ -> dec_valid
  func   FF  hold       6.7 ps  u_slicer/monitor_delay[453]$_DFF_P_ -> u_slicer/sample_monitor[21]$_DFF_P_
  func   SS  setup     17.8 ps  u_error_slicer/data[16]$_SDFF_PP0_ -> dec_data[16]
  func   SS  hold      23.0 ps  u_error_slicer/data[21]$_SDFF_PP0_ -> u_loop/proportional[2]$_SDFF_PP0_
  func   TT  setup    121.2 ps  u_lane_reset/stage[1]$_DFF_P_ -> dec_valid
  func   TT  hold      15.7 ps  u_slicer/speculative[77]$_DFF_P_ -> u_resolve/local_decision[81]$_DFF_P_
  shift  FF  setup    646.6 ps  u_link/access_addr[5]$_DFFE_PP_ -> u_regs/u_gate_control/u_icg_near
  shift  FF  hold       6.7 ps  u_slicer/monitor_delay[453]$_DFF_P_ -> u_slicer/sample_monitor[21]$_DFF_P_
  shift  SS  setup    393.3 ps  u_link/access_addr[0]$_DFFE_PP_ -> u_regs/access_rdata[4]$_SDFF_PP0_
  shift  SS  hold      23.0 ps  u_error_slicer/data[21]$_SDFF_PP0_ -> u_loop/proportional[2]$_SDFF_PP0_
  shift  TT  setup    564.3 ps  u_link/access_addr[0]$_DFFE_PP_ -> u_regs/access_rdata[4]$_SDFF_PP0_
  shift  TT  hold      15.7 ps  u_slicer/speculative[77]$_DFF_P_ -> u_resolve/local_decision[81]$_DFF_P_

The IR check's worst points::

  ir drop/VDD pass 0.43667 % (at most 0.6), 2.75 mV at clkbuf_2_0_0_clk_lane_regs (16.416, 37.53)
  ir drop/VSS pass 0.36127 % (at most 0.6), 2.28 mV at clkbuf_leaf_31_clk_lane_regs (5.4, 91.8)

The tile was built again from an empty ``build/`` on the checkout of commit
02b07b8 (same flow inputs, eight threads): its ECO stage read the same
figures (``eco: worst setup 17.8 ps, worst hold 6.7 ps, 0 slew and 0
capacitance violations``, 20,126 cells), and a whole sign-off run without
``--record`` gave::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Against the tile of the earlier sign-off runs:

=======================  ==================  ==================
figure                   33.696 um core      35.856 um core
=======================  ==================  ==================
die                      4,740.2 um2         5,036.5 um2
utilization              61.3%               57.8%
setup at SS              +31.6 ps            +17.8 ps
hold at FF               +7.8 ps             +6.7 ps
IR, VDD                  0.396%              0.437%
clock slew at TT         49.4 ps             53.7 ps
=======================  ==================  ==================

The worst setup path is the same decision output path, now 2.2 um longer
across the wider strip, and the drop grows with the wider rails between the
outer straps and the core's edges. Both stay within their limits.

Not run here: the survivors of the mutants are those of the earlier runs
(``lane_awake``); they are answered in the mutant proof record.

.. image:: rxeq_lane_route.png
   :width: 200px

The routed tile (``make lane-picture``), PHY edge at the bottom.
