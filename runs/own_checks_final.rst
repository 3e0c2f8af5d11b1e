Own checks on the final databases
=================================

The project's own checks were run on the repaired, routed databases of both
levels (flow variant ``eco``): the tile at the 58% outline (flow of commit
18da5d1) and the top around it (flow of commit 18bcd14), after both levels'
whole sign-off runs had given SIGNOFF PASS (run Top around the tile at the
58% outline). The checks that read a sign-off folder read those two runs.

=================================  ==========================================
check                              result
=================================  ==========================================
``make wells-check``               tile 252 and top 2,744 n-well regions,
                                   every one tapped (3.2 s and 25.5 s; run
                                   N-well taps of the merged top layout)
``make scan-shift``                tile: 5 chains, 2,920 scan flops, all
                                   shift intact (33 s); top: 36 chains
                                   through the tiles, 671 scan flops of its
                                   own, all intact (144 s)
``make reset-xprop``               both levels pass (8 s and 54 s)
``make lane-check-routed``         passes: placed 55.3%, routed 57.8% with
                                   taps, 518 pins, 5 chains of 2,920 flops
``make slvt-share``                tile 20.6% of 20,126 cells, top's own
                                   cells 0% of 9,270, flat hierarchy
                                   19.5% of 170,278, against at most 28%
``make flat-timing``               passes: setup +46.2 ps, hold +6.7 ps
                                   (run Flat timing of the top with the
                                   routed tiles)
``make flat-ir``                   passes: worst tile instance 0.991% at
                                   1.0 times, 1.238% at 1.25 times
                                   (run Flat static IR drop of the top
                                   with the routed tiles)
``make flat-timing-test``          11 cases pass (341 s)
``make wells-check-test``          8 cases pass (74 s)
``make own-checks-test``           18 cases pass (184 s)
``make flat-ir-test``              18 cases pass (77 s), after a path
                                   fix in one case
=================================  ==========================================

The SLVT share counts logic cells; the tie cells (9 + 9 in the tile, 3 at the
top) are left out, and the flat count takes each of the eight tiles at its
final netlist. The script's lines::

  level                           cells    SLVT   share
  rxeq_lane                       20126    4146  20.60%  pass
  rxeq_top own cells               9270       0   0.00%  pass
  rxeq_top flat, 8 tiles         170278   33168  19.48%  pass
  PASS: SLVT share at most 28% of logic cells at every level

Clock skew and insertion are the sign-off runs' figures: tile lane latency
185 ps at SS and skew 31 ps; top core mean arrival 514.7 ps at SS and port
skew 20.4 ps, lane clock port to tile pin 40.1 to 41.0 ps at SS (the flow's
final report of the top's ECO stage).

The four-state reset simulation, ``make own-checks-test`` and the failing
cases of ``check_floorplan`` also run in CI (run CI run).
