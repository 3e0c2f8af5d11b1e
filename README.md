# Carnation-DFE receive equalizer

Carnation-DFE is the receive equalizer of an eight-lane 25G NRZ optical
retimer, in ASAP7. Each lane is one hardened tile, `rxeq_lane`, with a
speculative DFE that unrolls two taps over 24 symbols a cycle, baud-rate
Mueller-Muller clock recovery driving the PHY's 7-bit interpolator code,
sign-sign LMS and an eye monitor. The top, `rxeq_top`, places the tile eight
times and adds the management packet parser, the register link to each lane
and an eye histogram of 64 x 64 32-bit counts in four `fakeram_256x128` SRAMs
with BIST. The lane clocks run at 1.074 GHz (931 ps), the core clock at
537 MHz (1.862 ns).

![routed top](runs/rxeq_top_route.png)

The routed top: eight tiles of 36.720 x 137.16 um in one row with 6.48 um
channels, the SRAM column east of them, the management and link wiring in
the north strip; die 421.632 x 180.9 um (run Top around the tile at the 58%
outline).

Both levels are signed off on the tile's 58% outline. The tile's whole
sign-off run gives SIGNOFF PASS (28 checks, every recorded figure equal; run
Tile at the 58% outline, built again from an empty `build/` at commit
02b07b8 with the flow of commit 18da5d1). The top's whole sign-off run gives
SIGNOFF PASS (29 checks, nothing pending; run Top around the tile at the 58%
outline, flow of commit 18bcd14). The figures below come from those two
builds and from the own checks run on them. RTL freeze is declared at commit
7073028. Release 1.0 is not made: `make signoff` has not yet been run from a
clean clone at a release commit with these inputs (see Release).

## Targets and results

Setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and the
specification's uncertainty. Each row names the run record in `runs/` and
the commit whose inputs it used.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, tile | slack >= 0 | +17.8 ps at SS (`dec_data` outputs) | Tile at the 58% outline | 18da5d1 flow, 17c95c6 benches |
| hold, tile | slack >= 0 | +6.7 ps at FF | Tile at the 58% outline | same |
| setup, top | slack >= 0 | +49.7 ps at SS (`dec6_data[16]`) | Top around the tile at the 58% outline | 18bcd14 |
| hold, top | slack >= 0 | +17.3 ps at FF (`mgmt_in_data[29]` into the parser) | Top around the tile at the 58% outline | 18bcd14 |
| flat timing, whole hierarchy, SS and FF, both modes | slack >= 0 on every path | setup +46.2 ps (`dec*`, SS), hold +6.7 ps (inside the tiles, FF); `phy*` inputs hold +40.5 ps at FF | Flat timing of the top with the routed tiles | 18bcd14 |
| static IR drop, tile's own share | 0.60% at 1.0 x workload | 0.437% VDD, 0.361% VSS | Tile at the 58% outline | 18da5d1 |
| static IR drop, top's share | 1.04% at 1.0 x workload | 0.694% VDD, 0.539% VSS (each tile at 12.14 mW) | Top around the tile at the 58% outline | 18bcd14 |
| static IR drop at every tile instance, flat | 2.4% at 1.0 x, 3% at 1.25 x | 0.991% at 1.0 x, 1.238% at 1.25 x (`u_lane2`, VDD); flat up to 1.31 x the summed map; every tile at the single tile's workload | Flat static IR drop of the top with the routed tiles | 18bcd14 |
| tile outline and utilization | 58%; die 4,960 to 5,060 um2 | die 5,036.5 um2; 57.8% routed with taps, 55.3% placed | Tile at the 58% outline | 18da5d1 |
| SLVT share | at most 28% of cells | tile 20.6%, top's own cells 0%, flat hierarchy 19.5% of 170,278 cells (`make slvt-share`) | Own checks on the final databases | 18bcd14 |
| clocks | clock pin slew 60 ps at TT; core port-register skew 93.1 ps | tile: lane latency 185 ps at SS, skew 31 ps, slew 53.7 ps; top: core mean arrival 514.7 ps at SS, port skew 20.4 ps, slew 39.6 ps; lane clock port to tile pin 40.1 to 41.0 ps at SS (budget 10 to 50 ps) | both sign-off runs | 18da5d1, 18bcd14 |
| channels between tiles | at most 10 um | 6.48 um (6.91 um at the west end) | Top around the tile at the 58% outline | 18bcd14 |
| tile cells, `TAPS` nearest 22,000 | 22,000 | 18,989 at synthesis (`TAPS` = 2) | TAPS trial synthesis | 01c5bba |
| symbols per cycle | at least 24 | 24 (both levels) | both sign-off runs | 17c95c6 benches |
| sample to phase code | at most 11 cycles | 9 (both levels) | both sign-off runs | same |
| clock recovery start-up | acquire from every start phase over the tracking range | model: 128 of 128 cases at +/-50 and +/-100 ppm, both noise levels, with the start-up sequence; tile bench `+test=acquire`: lock at cycle 479, 1.05 codes after cycle 3,000, no decision errors; from start phase 80, lock at cycle 776 | Clock recovery acquisition at start-up | 17c95c6; phase 80: fbe13f8 |
| mutants | 85% and 70% control | tile 29 of 30 / 19 of 20, top 29 of 30 / 17 of 20 | both sign-off runs | same |
| coverage | 90% lines and branches | tile 99.3% / 94.4%, top 98.9% / 95.0% | both sign-off runs | same |
| gate simulation, synthesized and final netlists | every run passes | tile 16 of 16, top 16 of 16 | both sign-off runs | same |
| DRC, LVS | clean | 0 and pass at both levels, `wells` included | both sign-off runs | 18da5d1, 18bcd14 |
| signed off | SIGNOFF PASS at both levels | tile PASS, top PASS, nothing pending | both sign-off runs | same |
| own checks on the final databases | every check passes | scan shift (5 tile and 36 top chains), four-state reset, n-well taps, flat timing, flat IR, tile utilization, SLVT share: all pass | Own checks on the final databases | 18bcd14 |
| CI | about 20 minutes | 22.5 minutes (`bash .ci/run` on a clean clone); 20.9 minutes on 02b07b8 | CI run | fbe13f8 |

## Status

Closed:
- Specification, interface, arithmetic, integration notes and the review
  table with the status of every finding (`doc/`).
- Reference model of the tile and the top, its studies and the model-to-RTL
  comparison of the tile, which matches on every edge.
- RTL of both levels at full size with `TAPS` = 2, frozen at commit 7073028.
- Benches of both levels, all runs passing on the RTL and on the synthesized
  and final netlists from random start states, with mutants over the bars.
- The tile at the specification's 58% outline and the top around it, both
  built to GDS with their ECO stages and both signed off (SIGNOFF PASS).
- Own checks on the final databases of both levels, each with cases that
  must fail: flat timing of the whole hierarchy, flat static IR drop with
  the per-instance map, scan shift through every chain, four-state reset
  simulation, n-well taps of the merged layout, tile floorplan and routed
  utilization, SLVT share.
- Clock recovery start-up: a sequence of register writes that acquires
  every case of the study, in the integration notes, with a tile bench run.
- Hand-off views (`make handoff`), with the per-instance IR map.

Open:
- Release 1.0. `make signoff` (about 3 h 20 min at eight threads) has not
  been run from a clean clone at a release commit with the rebuilt inputs,
  so no release commit is named and `signoff run --release` has not been
  run. The last such run was on commit 40abb2d, before the tile's rebuild
  (run Make signoff from a clean checkout).
- Surviving mutants: `lane_awake` in the tile (two) and in lane 7 of the
  top, `last_tag`, `accessing` and `refuse` at the top. `make
  mutant-proofs` proves none of them equivalent. `accessing` and `refuse`
  change a port at nominal clock frequencies, in timing that the interface
  chapter leaves free, so no test is written for them; the other four
  differ only with the clocks outside the port table's frequencies, and at
  nominal frequencies no difference was found within 32 steps (run
  Surviving mutants against the frozen RTL). They stay listed as bench
  weaknesses.
- A fault of the RTL's register link, seen by the formal comparison with the
  core clock as fast as the lane clock (outside the port table's
  frequencies) and the power-up resets of both domains a few edges apart:
  the core abandons an accepted request on a stale refusal while the lane
  carries it out, so the request gets no response (rules 2 and 3 of the
  Register link section). It is listed, not fixed.
- The tile bench follows the start-up sequence from the study's worst start
  phase (`+test=acquire`, lock at cycle 479) and from the bench's own latest
  lock (`+test=acquire +acquire_start=80`, lock at cycle 776), and the top
  bench follows it on all eight lanes over the management stream
  (`+test=acquire`, latest lock at cycle 509, no decision errors after cycle
  3,000). Both sign-off runs came before the tile's second run and the top's
  run, so their `bench`, `gatesim` and `mutants` checks ran without them.
  CI runs them at RTL, and the `gatesim` check, run alone on the signed-off
  databases, passes 18 of 18 at both levels with them; the top's `mutants`
  check, run alone with it, gives the same survivors (run Clock recovery
  acquisition at start-up, sections Tile testbench run and Top testbench
  run).
- Estimates in the IR and power figures: every tile instance is taken at the
  single tile's workload power, the SRAMs at their Liberty power plus 1.5 mW,
  and the SRAM's timing and power view is typical only.

## RTL freeze

RTL freeze is declared at commit 7073028, the last change to `rtl/` (the
phase monitor output from a register, called for by the tile's clock-tree
run). Both levels' sign-off runs and the flat runs judge that RTL. A later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message.

## Release

No release is made yet. Release 1.0 needs, at one commit: `make signoff`
from a clean clone with an empty HOME and an empty `build/`, every figure of
both reports compared with this README and the records, and `signoff run
--release` on both levels. The hand-off views it would deliver are those of
`make handoff` (integration notes, section Hand-off views).

## Building and testing

The test command is `bash .ci/run`. It installs the Python packages that the
model and the checks use into `build/venv`, then runs three parts side by
side, each at a fixed thread count: `make ci-function` (document check,
model tests, model-to-RTL comparison, `signoff run --only
lock,design,bench,coverage` at both levels, the four-state reset simulation
and `make mutant-proofs`), `make ci-mutants` (the mutants at both levels)
and `make ci-flow` (the tile flow through placement with
`scripts/check_floorplan.py`, `signoff run --early` on the placed tile and
on the top's synthesized netlist, the scan shift simulation of the placed
tile and the failing cases of the own checks). On a clean clone of commit
fbe13f8 with an empty HOME it passed in 22.5 minutes on this machine (run CI
run); the commit after it changes only documents.

`make signoff` rebuilds both levels from a clean checkout to GDS, ECO stages
included, runs `signoff run` on the tile and then on the top, and the own
checks: `make flat-timing`, `make handoff` (which runs `make flat-ir`),
`make wells-check`, `make scan-shift`, `make reset-xprop`, `make
lane-check-routed` and `make slvt-share`. After `.ci/run` has made the
`venv`, call it as `make signoff PYTHON=build/venv/bin/python LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_THREADS=8 THREADS=8`. It fails unless every step
passes, and only SIGNOFF PASS passes a sign-off step. `make handoff` collects
the hand-off views in `build/handoff/`: both levels' GDS, abstracts, Liberty
views for SS, TT and FF, final netlists, parasitics and constraints, and the
per-instance IR map (`ir_map.csv`, `ir_map.rst` and a picture per rail). The
top's stages read the tile's views of its repaired, routed database
(`build/rxeq_lane/views_final`); CI and `make top-early-synth` read the
placed tile's (`build/rxeq_lane/views_placed`).

Other targets: `make lane-place`, `make lane-eco`, `make top-place`, `make
top-final-views`, `make pictures`, `make top-route-image`, `make bench`,
`make mutants`, `make mutant-proofs`, `make top-bumps-check`, and the
failing cases of the own checks (`make own-checks-test`,
`flat-timing-test`, `flat-ir-test`, `wells-check-test`). The stages of each
level are in `flow/rxeq_lane.mk` and `flow/rxeq_top.mk`, and each stage
reruns when the content of its inputs changes.

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS signs a level off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
SymbiYosys, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3.11 with `venv`, and GNU make.

`build/` holds every generated file and is never committed. The layout
pictures in `runs/` are written by `flow/common/picture.tcl` (`make
pictures`) and by the top's `make top-image` and `make top-route-image`.
