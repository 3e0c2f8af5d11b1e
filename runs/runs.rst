Runs
====

One row for each run that decided something. Setup figures are at SS and
hold figures at FF, both with 5% OCV derates and the specification's
uncertainty; before the clock tree they use ideal clocks and placement
parasitics. WNS and TNS are in ps, per clock (lane / core), and area is the
cell area in um2 with taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - TAPS trial synthesis (1, 2, 3)
     - 01c5bba
     - synthesis
     -
     -
     -
     -
     -
     - 1,705 / 2,364 / 4,007
   * - Tile placement at TAPS 3
     - 01c5bba
     - placement
     - -2.0 / 0.0
     - -2.0 / 0.0
     - -20.3 / 0.0
     - 0.19 (placer)
     -
     - 4,222.5
   * - Tile placement
     - da9f6ef
     - placement
     - 0.0 / 0.0
     - 0.0 / 0.0
     - -20.1 / 0.0
     -
     -
     - 2,560.5
   * - Top placement
     - 584c2fb + fixes
     - placement
     - +180.3 / +233.3
     - 0.0 / 0.0
     - +70.2 / +12.4
     - 0.099 (placer)
     -
     - 915.6 (top's own cells)
   * - First whole sign-off run of the tile
     - 7073028
     - GDS, one ECO round
     - +5.3 (SS, both clocks)
     - 0.0
     - +10.0 (FF)
     - 0
     - 0
     - 2,773.5
   * - Tile after the clock-tree rework
     - 247a656
     - GDS, ECO stage
     - 0.0 / 0.0 (worst +31.6)
     - 0.0 / 0.0
     - +7.8
     - 0
     - 0 (router)
     - 2,773.9
   * - Top to GDS
     - 247a656
     - GDS
     - +38.5 / +66.8
     - 0.0 / 0.0
     - +35.4 / -0.5
     - 0
     - 0 (router)
     - 1,028.4 (top's own cells)
   * - Second whole sign-off run of the tile
     - 247a656
     - sign-off, SIGNOFF OPEN
     - +31.6 (SS, outputs)
     - 0.0
     - +7.8 (FF)
     - 0
     - 0
     - 2,774.7
   * - Third and fourth whole sign-off runs of the tile
     - 247a656 flow, 49932d5 benches
     - sign-off, SIGNOFF PASS
     - +31.6 (SS, outputs)
     - 0.0
     - +7.8 (FF)
     - 0
     - 0
     - 2,774.7
   * - Top routed with the tile's repaired layout
     - 751f8bb
     - GDS, ECO stage (nothing to repair)
     - +57.5 / +54.0
     - 0.0 / 0.0
     - +32.9 / +4.3
     - 0
     - 0 (router)
     - 1,042.0 (top's own cells)
   * - First whole sign-off run of the top
     - 751f8bb
     - sign-off, SIGNOFF FAIL (clock slew, levels, goals, wells)
     - +57.5 / +54.0
     - 0.0 / 0.0
     - +32.9 / +4.3
     - 0
     - 0
     - 1,042.0
   * - Top repair round with a split clock leaf
     - 8cb4b65
     - GDS, ECO stage
     - +57.5 / +54.4
     - 0.0 / 0.0
     - +32.9 / +11.2
     - 0
     - 0 (router)
     - 1,042.4
   * - Second whole sign-off run of the top
     - 8cb4b65, e617b99 bench
     - sign-off, SIGNOFF OPEN (sdc and lvs pending)
     - +57.5 / +54.4
     - 0.0 / 0.0
     - +32.9 / +11.2
     - 0
     - 0
     - 1,042.5
   * - Flat timing of the top with the routed tiles
     - 8cb4b65
     - flat sta, SS and FF, both modes
     - +52.3 (lanes, SS)
     - 0.0
     - +7.8 (in the tiles, FF)
     -
     -
     -
   * - Flat static IR drop of the top with the routed tiles
     - 8cb4b65
     - flat IR, 1.0 and 1.25 times the power
     -
     -
     -
     -
     -
     - 0.956% at 1.0 times
   * - Make signoff from a clean checkout
     - 40abb2d
     - both levels to GDS and sign-off, own checks; tile SIGNOFF PASS,
       top SIGNOFF OPEN (sdc and lvs pending); 3 h 19 min
     - tile +31.6; top +57.5 / +54.4
     - 0.0 / 0.0
     - tile +7.8; top +32.9 / +11.2
     - 0
     - 0
     - 2,774.7 (tile); 1,042.5 (top's own cells)
   * - Tile at the 58% outline: placement (first, old pin rule; stopped at global route)
     - 18da5d1 (before the pin fix)
     - placement, clock tree
     - -104.0 (ideal clock, sample inputs) / 0.0
     - -24,440.8 / 0.0
     - 0.0 / 0.0
     -
     -
     - 2,700.4
   * - Tile at the 58% outline
     - 18da5d1
     - GDS and ECO stage; whole sign-off run SIGNOFF PASS (benches of 17c95c6)
     - +17.8 / met
     - 0.0 / 0.0
     - +6.7 / met
     - 0
     - 0
     - 2,821.1 (57.8%)
   * - Acquisition study, reference model
     - 17c95c6
     - 16 start phases, +/-50 and +/-100 ppm, two noise levels
     -
     -
     -
     -
     -
     - 128 of 128 acquire (reset values 15)
   * - Surviving mutants, formal comparison
     - 0f0a24f
     - ``make mutant-proofs``, 12 tasks
     -
     -
     -
     -
     -
     - none proven; 2 differ at nominal clocks
   * - Tile rebuilt from an empty build folder (record Top around the tile at the 58% outline)
     - 02b07b8
     - GDS and ECO stage; whole sign-off run SIGNOFF PASS, every recorded
       figure equal
     - +17.8 / met
     - 0.0 / 0.0
     - +6.7 / met
     - 0
     - 0
     - 2,821.1 (57.8%)
   * - Top ECO stage, nearby nets routed again
     - 02b07b8
     - stopped in detailed routing (DRT-1231 on an unchanged pin)
     - +43.3 (before the repair)
     -
     - +8.0
     -
     -
     -
   * - Top around the tile at the 58% outline
     - 18bcd14
     - GDS, ECO stage (every signal net routed again); whole sign-off run
       SIGNOFF PASS
     - +49.7 (lanes) / +56.9 (core); sign-off +49.7
     - 0.0 / 0.0
     - +52.4 / +15.1; sign-off +17.3
     - 0
     - 0
     - 1,042.8 (top's own cells)
   * - Flat timing on the rebuilt databases
     - 18bcd14
     - flat sta, SS and FF, both modes
     - +46.2 (``dec*``, SS)
     - 0.0
     - +6.7 (in the tiles, FF)
     -
     -
     -
   * - Flat static IR drop on the rebuilt databases
     - 18bcd14
     - flat IR, 1.0 and 1.25 times the power, per-instance map
     -
     -
     -
     -
     -
     - 0.991% at 1.0 times (limit 2.4%)
   * - Release 1.0 from a clean checkout
     - 8fe3373
     - both levels to GDS with ECO stages, both whole sign-off runs SIGNOFF
       PASS, own checks pass, release bars PASS at both levels; 4 h 15 min
     - tile +17.8; top +49.7
     - 0.0 / 0.0
     - tile +6.7; top +17.3
     - 0
     - 0
     - 2,821.1 (tile, 57.8%); 1,042.8 (top's own cells)
   * - Register link ECO of the tile
     - 8a80f2f, 2f97a12
     - functional ECO of the released tile (linkfix) with the round number
       of the link reset, tile sign-off SIGNOFF PASS, own checks on 1.1;
       the top's run SIGNOFF FAIL on gatesim alone (finding 33), tile
       release bars PASS
     - tile +17.1
     - 0.0 / 0.0
     - tile +6.7
     - 0
     - 0
     - 2,794.5 (tile, 58.0%)
   * - Make signoff of release 1.1 from a clean checkout
     - 2f97a12
     - release 1.0 rebuilt, the ECO, both sign-off runs, own checks and
       hand-off in 1 h 56 min; every step passes but the top's sign-off
       run (gatesim, finding 33; record)
     - tile +17.1; top +49.0
     - 0.0 / 0.0
     - tile +6.7; top +17.3
     - 0
     - 0
     - 2,794.5 (tile, 58.0%); 1,042.8 (top's own cells)
   * - Release 1.1 from a clean checkout
     - 2459a03
     - release 1.0 rebuilt, the ECO, both sign-off runs SIGNOFF PASS with
       every record figure equal; own checks and hand-off pass, exit 0;
       release bars PASS at both levels on that build; 2 h 0 min
     - tile +17.1; top +49.0
     - 0.0 / 0.0
     - tile +6.7; top +17.3
     - 0
     - 0
     - 2,794.5 (tile, 58.0%); 1,042.8 (top's own cells)
   * - Precursor ECO of the tile (first trial, sixteen thresholds)
     - 06eb7fe
     - edit and global route; detailed route stopped in its fourth pass
       (32,472 violations)
     -
     -
     -
     -
     - 32,472
     - 3,209.0 (tile, 65.8%)
   * - Precursor ECO of the tile
     - 7fd958b
     - edit, route, two repair rounds, views; tile sign-off SIGNOFF PASS
       with ``--record`` (commit 9f2165a); abstract differs (finding 40)
     - tile +7.7
     - 0.0
     - tile +10.0
     - 0
     - 0
     - 2,837.7 (tile, 58.9%)
   * - Precursor ECO of the tile (edge blockages), the top with it
     - bf58a12, 7337da2, 2460d0a
     - edit, route, two repair rounds, views, abstract equal to release
       1.1's; top merged; both sign-off runs SIGNOFF PASS with
       ``--record``; own checks on 1.2 and ``make handoff`` pass
     - tile +7.8; top +25.3
     - 0.0 / 0.0
     - tile +10.0; top +17.3
     - 0
     - 0
     - 2,837.6 (tile, 58.9%); 1,042.8 (top's own cells)
   * - Release 1.2 from a clean checkout
     - 2460d0a
     - releases 1.0 and 1.1 rebuilt, the precursor ECO, both sign-off runs
       SIGNOFF PASS (tile 29 checks, top 31) with every record figure
       equal; own checks on 1.2 and hand-off pass, exit 0; release bars
       PASS at both levels on that build; 2 h 30 min
     - tile +7.8; top +25.3
     - 0.0 / 0.0
     - tile +10.0; top +17.3
     - 0
     - 0
     - 2,837.6 (tile, 58.9%); 1,042.8 (top's own cells)
