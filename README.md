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

The routed top: eight tiles in one row with 6.9 um channels, the SRAM column
east of them, the management and link wiring in the north strip (run Second
whole sign-off run of the top).

The tile is signed off: its fourth whole sign-off run gave SIGNOFF PASS
(checkout of commit 751f8bb, layout of the flow of commit 247a656). The top is
not signed off. Its whole sign-off run gave SIGNOFF OPEN, with every miss in
`signoff/pending`: the locked limits give its scan ports and shift mode no
port budget, and the command's well trace does not see the taps inside the
hardened tiles. RTL freeze is declared at commit 7073028. `make signoff`
from a clean checkout of commit 40abb2d rebuilt both levels to GDS and gave
the same figures and the same layouts (run Make signoff from a clean
checkout); it ends with exit status 2 while the top is SIGNOFF OPEN.

## Targets and results

Setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and the
specification's uncertainty. Each row names the run record in `runs/` and
the commit whose inputs it used. Placement figures use ideal clocks.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, tile | slack >= 0 | +31.6 ps at SS (`dec_data` outputs) | Third and fourth whole sign-off runs of the tile | 247a656 flow, 49932d5 benches |
| hold, tile | slack >= 0 | +7.8 ps at FF | Third and fourth whole sign-off runs of the tile | same |
| setup, top | slack >= 0 | +54.4 ps at SS (core clock; lanes +57.5 ps in the flow's final report) | Second whole sign-off run of the top | 8cb4b65, e617b99 bench |
| hold, top | slack >= 0 | +11.2 ps at FF | Second whole sign-off run of the top | same |
| flat timing, every `phy*` and `dec*` path, SS and FF, both modes | slack >= 0 | setup +52.3 ps, hold +7.8 ps; `phy*` hold +34.7 ps at FF | Flat timing of the top with the routed tiles | same |
| static IR drop, tile's own share | 0.8% at 1.0 x workload | 0.40% VDD, 0.35% VSS | Third and fourth whole sign-off runs of the tile | 247a656 |
| static IR drop, top's share | 1.6% at 1.0 x workload | 0.69% VDD, 0.57% VSS, each tile at 12.14 mW | Second whole sign-off run of the top | 8cb4b65 |
| static IR drop at every tile instance, flat | 3% at 1.25 x peak (2.4% at 1.0 x) | 0.956% at 1.0 x, 1.195% at 1.25 x (`u_lane0`, VDD); up to 1.46 x the summed map | Flat static IR drop of the top with the routed tiles | same |
| tile utilization | 58% | 61.3% routed (58% needs 36.504 x 137.16 um) | Tile outline at 58% utilization | 247a656 |
| SLVT share | at most 28% | 20.7% routed (tile, `lane_6_final.rpt` of `make lane-final`) | Third and fourth whole sign-off runs of the tile | 247a656 |
| clock insertion and skew | core port-register skew at most 93.1 ps | tile lane clock 207 ps at SS, skew 39 ps; top core clock 500 ps, port-register skew 39.9 ps | sign-off runs of both levels | 8cb4b65 |
| channels between tiles | at most 10 um | 6.9 um | Top placement | b1a4b40 |
| tile cells, `TAPS` nearest 22,000 | 22,000 | 18,989 at synthesis (`TAPS` = 2) | TAPS trial synthesis | 01c5bba |
| symbols per cycle | at least 24 | 24 (both levels) | sign-off runs of both levels | e617b99 |
| sample to phase code | at most 11 cycles | 9 (both levels) | sign-off runs of both levels | e617b99 |
| mutants | 26 of 30, 14 of 20 control | tile 29 / 19, top 29 / 17 | sign-off runs of both levels | e617b99 |
| coverage | 90% lines and branches | tile 99.3% / 94.4%, top 98.9% / 95.0% | sign-off runs of both levels | e617b99 |
| gate simulation, synthesized and final netlists | every run passes | tile 14 of 14, top 16 of 16 | sign-off runs of both levels | e617b99 |
| DRC, LVS | clean | tile 0 and pass; top 0 DRC, LVS fails only `wells` (a fault of the command) | sign-off runs of both levels | 8cb4b65 |
| signed off | SIGNOFF PASS at both levels | tile PASS; top SIGNOFF OPEN | sign-off runs of both levels | 8cb4b65 |
| `make signoff` from a clean checkout | every step passes | every step but the top's sign-off (SIGNOFF OPEN); figures and layouts equal to the runs above; 3 h 19 min | Make signoff from a clean checkout | 40abb2d |

## Status

Closed:
- Specification, interface, arithmetic, integration notes and the review
  table with the status of every finding (`doc/`).
- Reference model of the tile and the top, its studies and the model-to-RTL
  comparison of the tile, which matches on every edge.
- RTL of both levels at full size with `TAPS` = 2, frozen at commit 7073028.
- Benches of both levels, all runs passing on the RTL and on the synthesized
  and final netlists from random start states, with mutants over the bars.
- Both levels built to GDS with an ECO stage on the routed database; the
  tile signed off.
- Flat timing of the whole hierarchy (design review finding 2) and the flat
  IR run with the per-instance map (finding 11), both passing.
- Own checks: scan shift through every chain of both levels, four-state reset
  simulation of both levels, the floorplan and scan check of the placed tile,
  n-well taps of the merged layout, each with cases that must fail.
- `make signoff` from a clean checkout (commit 40abb2d, empty HOME, empty
  `build/`): both levels to GDS with their ECO stages, both sign-off runs and
  every own check, in 3 h 19 min at eight threads. All 94 figures of the
  tile's report and 95 of the top's equal those of the recorded runs (only
  the simulation's wall time differs); the netlists, abstracts and the
  tile's Liberty views are equal, and the GDS and SPEF differ only in their
  date records.

Open:
- Top sign-off: the rows of `signoff/pending`. The locked limits give the
  top's scan ports and its shift mode no port budget, and only a locked entry
  may time a port against its clock pin (four `sdc` items, reason
  `limits:`). The command's `wells` item of the top does not see the taps
  inside the hardened tiles (reason `tool:`; tried again with signoff 1.6d
  in run Make signoff from a clean checkout, with the same 2,016 n-wells
  inside the tiles); `make wells-check` stands in for it and passes on the
  merged layout. `make signoff` fails on that step for these rows alone.
- Surviving mutants, listed in the CI record: the link's `lane_awake`
  guard (tile, and lane 7 at the top), and at the top the eye monitor's
  `last_tag` clear and the link's `accessing` flag and `refuse` reset. None
  is known to change a behaviour that the interface chapter defines. That
  rests on reasoning and on a differential simulation of each against the
  unchanged tile (about 14,000 lane resets and 45,000 eye results), not on
  a proof. The `refuse` mutant raises `link_req_ready` one core edge later
  when a lane clock restarts after a reset taken while it was stopped, a
  timing the documents leave free.
- The flat IR run shows the summed map understating the drop by up to 1.46
  times, so the top's share of the IR budget should be 0.84% rather than
  the locked 1.6%. A configuration cannot tighten a bar that the locked
  limits set, so the figure waits for the locked limits; the top reads
  0.69% and the flat run 0.956% against 2.4%.
- The routed tile stands at 61.3% utilization against the specification's
  58%; the outline that gives 58% is recorded and not built.
- Acquisition at 50 ppm is slow at the reset gains (reference model: 14 of 16
  start conditions lock cleanly within 3,000 cycles).

## RTL freeze

RTL freeze is declared at commit 7073028, the last change to `rtl/` (the
phase monitor output from a register, called for by the tile's clock-tree
run). Both levels' sign-off runs and the flat runs judge that RTL. A later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message. CI measures coverage from the freeze on.

## Building and testing

The test command is `bash .ci/run`. It installs the Python packages that the
model and the checks use into `build/venv`, then runs two halves side by
side: `make ci-function` (document check, model tests, model-to-RTL
comparison, `signoff run --only lock,design,bench,coverage` and the mutants
at both levels, the four-state reset simulation) and `make ci-flow` (the tile
flow through placement with `scripts/check_floorplan.py`, `signoff run
--early` on the placed tile and on the top's synthesized netlist, the scan
shift simulation of the placed tile and the failing cases of the own checks).
On a clean clone of commit 6ea4f70 with an empty HOME it passed in 28
minutes on this machine (run CI run).

`make signoff` rebuilds both levels from a clean checkout to GDS, ECO stages
included, runs `signoff run` on the tile and then on the top, and the own
checks: `make flat-timing`, `make flat-ir`, `make wells-check`, `make
scan-shift`, `make reset-xprop` and `make lane-check`. The flat IR run needs
the Python packages that `.ci/run` installs, so after that script (or the
same `venv` and `pip install` lines) call it as `make signoff
PYTHON=build/venv/bin/python LANE_THREADS=8 TOP_THREADS=8
SIGNOFF_THREADS=8`. On a clean clone of commit 40abb2d it took 3 h 19 min on
this machine (run Make signoff from a clean checkout). It fails unless every
step passes, and only SIGNOFF PASS passes a sign-off step, so it fails today
on the top's sign-off step alone. `make handoff` collects the hand-off views in
`build/handoff/` (see the integration notes, section Hand-off views): both
levels' GDS, abstracts, Liberty views for SS, TT and FF, final netlists,
parasitics and constraints. The top's stages read the tile's views of its
repaired, routed database, so they are run through `make handoff` or `make
top-final-views`; a plain `make top-place` reads the placed tile's views,
as CI does.

Other targets: `make lane-place`, `make lane-eco`, `make top-place`, `make
top-eco top-eco-gds`, `make pictures`, `make top-route-image`, `make bench`,
`make mutants`, and the failing cases of the own checks (`make
own-checks-test`, `flat-timing-test`, `flat-ir-test`, `wells-check-test`).
The stages of each level are in `flow/rxeq_lane.mk` and `flow/rxeq_top.mk`,
and each stage reruns when the content of its inputs changes.

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS signs a level off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11 with
`venv`, and GNU make.

`build/` holds every generated file and is never committed. The layout
pictures in `runs/` are written by `flow/common/picture.tcl` (`make
pictures`) and by the top's `make top-image` and `make top-route-image`.
