Own checks on the final databases
=================================

The project's own checks were run on the repaired, routed databases of both
levels (flow variant ``eco``; tile of the flow of commit 247a656, top of
commit 8cb4b65), after the top's second whole sign-off run.

=================================  ==========================================
check                              result
=================================  ==========================================
``make scan-shift``                tile: 5 chains, 2,920 scan flops, all
                                   shift intact (32 s); top: 36 chains
                                   through the tiles, all intact (134 s)
``make flat-timing``               passes (run Flat timing of the top with
                                   the routed tiles)
``make flat-ir``                   passes (run Flat static IR drop of the top
                                   with the routed tiles)
``make wells-check``               tile 252 and top 2,744 n-well regions,
                                   every one tapped (run N-well taps of the
                                   merged top layout)
``make flat-timing-test``          11 cases pass (228 s)
``make flat-ir-test``              10 cases pass (43 s)
``make wells-check-test``          8 cases pass (44 s)
=================================  ==========================================

The four-state reset simulation and the failing cases of the scan shift
and reset checks run in CI (run CI run). The tile's utilization, SLVT share
and clock figures come from the flow's stage reports (``lane_6_final.rpt``:
60.5% of the core in cells, SLVT 20.7% of 20,128 cells) and from the sign-off
runs. Those reports print figures and judge nothing, so they have no failing
cases.
