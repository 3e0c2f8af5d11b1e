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

Release 1.0 is commit 8fe3373. On a clean clone of it, with an empty HOME
and an empty `build/`, `make signoff` rebuilt both levels from their
sources to GDS and passed every step in 4 h 15 min at eight threads. Its
whole sign-off runs give SIGNOFF PASS at both levels (tile 28 checks, top
30, nothing pending), every figure equal to the recorded runs', and
`signoff run --release` gives SIGNOFF PASS at both levels (run Release 1.0
from a clean checkout). The layout and the hand-off views came out the same as in the
recorded builds, apart from dates and the order of lines in the top's
Liberty views.

## Targets and results

Setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and the
specification's uncertainty. Each row names the run record in `runs/` and
the commit whose inputs it used. "Release run" is run Release 1.0 from a
clean checkout on commit 8fe3373, which gave the same figures as the
earlier builds of the tile (flow of 18da5d1) and the top (18bcd14).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, tile | slack >= 0 | +17.8 ps at SS (`dec_data` outputs) | Release run | 8fe3373 |
| hold, tile | slack >= 0 | +6.7 ps at FF | Release run | 8fe3373 |
| setup, top | slack >= 0 | +49.7 ps at SS (`dec6_data[16]`) | Release run | 8fe3373 |
| hold, top | slack >= 0 | +17.3 ps at FF (`mgmt_in_data[29]` into the parser) | Release run | 8fe3373 |
| flat timing, whole hierarchy, SS and FF, both modes | slack >= 0 on every path | setup +46.2 ps (`dec*`, SS), hold +6.7 ps (inside the tiles, FF); `phy*` inputs hold +40.5 ps at FF | Release run (`make flat-timing`) | 8fe3373 |
| static IR drop, tile's own share | 0.60% at 1.0 x workload | 0.437% VDD, 0.361% VSS | Release run | 8fe3373 |
| static IR drop, top's share | 1.04% at 1.0 x workload | 0.694% VDD, 0.539% VSS (each tile at 12.14 mW) | Release run | 8fe3373 |
| static IR drop at every tile instance, flat | 2.4% at 1.0 x, 3% at 1.25 x | 0.991% at 1.0 x, 1.238% at 1.25 x (`u_lane2`, VDD); flat up to 1.31 x the summed map; every tile at the single tile's workload | Release run (`make flat-ir`); Flat static IR drop of the top with the routed tiles | 8fe3373 |
| tile outline and utilization | 58%; die 4,960 to 5,060 um2 | die 5,036.5 um2; 57.8% routed with taps, 55.3% placed | Release run (`make lane-check-routed`) | 8fe3373 |
| SLVT share | at most 28% of cells | tile 20.6%, top's own cells 0%, flat hierarchy 19.5% of 170,278 cells | Release run (`make slvt-share`) | 8fe3373 |
| clocks | clock pin slew 60 ps at TT; core port-register skew 93.1 ps | tile: lane latency 185 ps at SS, skew 31 ps, slew 53.7 ps; top: core mean arrival 514.7 ps at SS, port skew 20.4 ps, slew 39.6 ps; lane clock port to tile pin 40.1 to 41.0 ps at SS (budget 10 to 50 ps) | Release run; Tile at the 58% outline and Top around the tile at the 58% outline for the latencies | 8fe3373 |
| channels between tiles | at most 10 um | 6.48 um (6.91 um at the west end) | Top around the tile at the 58% outline | 18bcd14 |
| tile cells, `TAPS` nearest 22,000 | 22,000 | 18,989 at synthesis (`TAPS` = 2) | TAPS trial synthesis | 01c5bba |
| symbols per cycle | at least 24 | 24 (both levels) | Release run | 8fe3373 |
| sample to phase code | at most 11 cycles | 9 (both levels) | Release run | 8fe3373 |
| clock recovery start-up | acquire from every start phase over the tracking range | model: 128 of 128 cases at +/-50 and +/-100 ppm, both noise levels, with the start-up sequence; tile bench: lock at cycle 479 from the study's worst start phase and at 776 from start phase 80, no decision errors after cycle 3,000; top bench: all eight lanes at +/-50 and +/-100 ppm, latest lock at cycle 509, no decision errors after cycle 3,000 | Clock recovery acquisition at start-up; tile runs in the Release run | 17c95c6 model, 8fe3373 tile, f73cc47 top |
| mutants | 85% and 70% control | tile 29 of 30 / 19 of 20, top 29 of 30 / 17 of 20 | Release run | 8fe3373 |
| coverage | 90% lines and branches | tile 99.3% / 94.4%, top 98.9% / 95.0% | Release run | 8fe3373 |
| gate simulation, synthesized and final netlists | every run passes | tile 18 of 18, top 16 of 16 (18 of 18 with the top's start-up run, checked alone) | Release run; Clock recovery acquisition at start-up | 8fe3373, f73cc47 |
| DRC, LVS | clean | 0 and pass at both levels, `wells` included | Release run | 8fe3373 |
| signed off | SIGNOFF PASS at both levels | tile PASS (28 checks), top PASS (30 checks), nothing pending; `--release`: PASS at both levels | Release run | 8fe3373 |
| own checks on the final databases | every check passes | scan shift (5 tile and 36 top chains), four-state reset, n-well taps, flat timing, flat IR, tile utilization, SLVT share: all pass | Release run | 8fe3373 |
| CI | about 20 minutes | 19.7 minutes (`bash .ci/run` in four parts on a clean clone, beside a clean-clone `make signoff`); 22.5 minutes in three parts on fbe13f8, idle machine | CI run | 7e3aa1a, fbe13f8 |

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
  every case of the study, in the integration notes, with two tile bench
  runs and a top bench run that follow it.
- Hand-off views of release 1.0 (`make handoff-1.0`), with the per-instance IR map.
- Release 1.0 at commit 8fe3373 (see Release).

Open:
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
  Register link section). Release 1.0 keeps it, and the fix is the
  register link ECO below, which is not yet complete.
- The top bench's start-up run (`+test=acquire`: all eight lanes at +/-50
  and +/-100 ppm, latest lock at cycle 509, no decision errors after cycle
  3,000) came after the release commit, at f73cc47. The release's top
  `bench`, `gatesim` and `mutants` checks ran without it. CI runs it at
  RTL, the `gatesim` check run alone on the signed-off top passes 18 of 18
  with it, and the `mutants` check run alone gives the same survivors (run
  Clock recovery acquisition at start-up, section Top testbench run). It
  starts the lanes from a second reset, not from power-up, and writes every
  lane at once.
- The start-up sequence of the integration notes ends in a false lock at
  RTL from many start phases when LMS starts about 200 cycles late, on
  release 1.0 as on the ECO, while the reference model acquires every case
  with LMS 400 cycles late (finding 33; `make startup-late`). The
  integration notes now ask for LMS to start within 128 cycles of cycle
  1,000, where every case of the grid acquires at RTL. The mechanism is not
  known.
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

Release 1.0 is commit 8fe3373. It rests on one `make signoff` run from a
clean clone of that commit, with an empty HOME and an empty `build/`, at
eight threads (run Release 1.0 from a clean checkout):

| step | result |
|---|---|
| tile flow to GDS, ECO stage, views | router 0 violations |
| `signoff run` tile | SIGNOFF PASS, 28 checks, record 17 of 17 |
| top flow to GDS, ECO stage, views | router 0 violations |
| `signoff run` top | SIGNOFF PASS, 30 checks, record 17 of 17 |
| flat timing, flat IR with the per-instance map, n-well taps, scan shift, four-state reset, tile utilization, SLVT share | all pass |
| `signoff run --release`, tile | SIGNOFF PASS, 28 checks, every figure as above |
| `signoff run --release`, top | SIGNOFF PASS, 30 checks, every figure as above |
| whole run | 4 h 15 min, exit 0, every step passed |

Every figure of both reports was compared with those of the recorded runs
and equals them, apart from the wall time of the RTL simulation. The tile's
bench had nine runs in it, its recorded run eight.

It delivers the views that `make handoff-1.0` collects in `build/handoff/`,
listed with their corners and checks in the integration notes, section
Hand-off views, and with their SHA256 sums in the run record:

| level | views |
|---|---|
| `rxeq_lane` | GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF, SDC of the functional and shift modes |
| `rxeq_top` | GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF, SDC of both modes, per-instance IR map (`ir_map.csv`, `ir_map.rst`, one picture per rail) |

A rebuild gives the same views except for the dates in the GDS and SPEF
files and the order of lines in the top's Liberty views. The commits after
8fe3373 add the top bench's start-up run (f73cc47) and change records and
documents only.

## Register link ECO

The fault of the register link listed under Open is fixed as a functional
ECO of the tile (`linkfix`), to become release 1.1. The patch in
`eco/linkfix/` is applied to a copy of `rtl/` in `build/linkfix/src`, which
every ECO design file, bench and proof reads. The link reset handshake now
carries a round number (the core's `episode`, the lane's `echo`), which
answers finding 25 of the design review, and `link_rsp_valid` is gated by
`link_lane_reset` (finding 29). The flow starts from the released routed
tile, copies the changed cones, adds the new registers to their scan
chains, runs the release's repair round and keeps every other cell in place
(`flow/linkfix.mk`).

| item | result | run | commit |
|---|---|---|---|
| `make link-proof` | every task ends as expected: the release fails `response_data` at step 24; the patch proves safety unbounded at any clock ratio and stop, with and without metastable synchronizers, answers within 16 core cycles (ratio up to three) and 6 (nominal), 20 and 7 with metastable synchronizers, and after resets until a quiet point answers every request and raises ready again (`live_ratio3_patch`, `live_nominal_patch`, `probe_patch`) | Register link proof | 4cbc137 |
| `make link-proof-long` | `live_ratio3_metastable_patch` proves (about 20 minutes) | Register link proof | f86f65f |
| `make link-review` | the third review's probes prove on the patch and fail on two mutants; the eye result stream fails as a listed miss (finding 30) | Register link proof, design review | 8a80f2f |
| tile ECO | 15 registers added, 11 changed, 82 cells added and 16 removed, no repair needed; frozen: 82 added, 16 removed, 0 resized or moved, 184 nets rerouted (targets 105, 22, 230) | Register link ECO of the tile | 8a80f2f |
| tile timing | setup +17.1 ps at SS, hold +6.7 ps at FF (release +17.8 and +6.7 ps) | Register link ECO of the tile | 8a80f2f |
| tile abstract | equal to release 1.0 (pins, pin order, outline) | Register link ECO of the tile | 8a80f2f |
| tile sign-off, `signoff/rxeq_lane_linkfix.toml` | SIGNOFF PASS, 28 checks, `--record` | Register link ECO of the tile | 8a80f2f |
| own checks on 1.1 | scan shift (5 tile and 36 top chains, new lengths), four-state reset at both levels, n-well taps of tile and top, SLVT share, routed utilization 58.0%, flat timing (least setup +45.5 ps, hold +6.7 ps): all pass | Register link ECO of the tile | 8a80f2f |
| tile bench runs on the patch | 14 runs pass, `+test=fastcore` included, which fails on the released RTL | Bench runs for the register link ECO | f86f65f |
| release bars | `signoff run --release` on this machine's build: tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 31 checks; `record` 17 of 17 equal at each level | Register link ECO of the tile, section Release bars and hand-off | 2459a03 |
| hand-off of 1.1 | `make handoff`: views of both levels and the per-instance IR map (flat 0.991% at 1.0 x, 1.238% at 1.25 x) in `build/handoff/` with their sums | Register link ECO of the tile, section Release bars and hand-off | 2459a03 |
| top bench | each test from an initial block of its own: builds in 3 minutes instead of an hour, every run's output the same line for line; CI runs it | Bench runs for the register link ECO, section Build time of the top bench | 2f97a12 |
| top sign-off, `signoff/rxeq_top_linkfix.toml` | SIGNOFF PASS, 30 checks, `--record`: no cell added or removed, setup +49.0 ps at SS, hold +17.3 ps at FF, IR 0.695%, bench 11 of 11, gatesim 22 of 22, coverage 98.96% / 95.24%, mutants 29 of 30 (control 17 of 20), DRC and LVS clean. The run of 2f97a12, before the bench's controller kept the LMS start of the integration notes, failed `gatesim` on `+test=powerup` (finding 33) | Register link ECO of the tile, section Sign-off of the top | b3e935c |
| flat IR on 1.1 | 0.991% at 1.0 x, 1.238% at 1.25 x (`u_lane2`, VDD), every instance passes | Register link ECO of the tile, section Sign-off of the top | 2f97a12 |
| `make signoff` from a clean clone | release 1.0 rebuilt, the ECO, both ECO sign-off runs, own checks and `make handoff` in 1 h 56 min at eight threads; every step passes but the top's sign-off run (`gatesim`, finding 33; `record`, no row yet). Tile sign-off and the layouts equal the recorded build (final databases byte for byte, GDS apart from dates) | Make signoff of release 1.1 from a clean checkout | 2f97a12 |
| `make signoff` from a clean clone | both ECO sign-off runs SIGNOFF PASS (tile 29, top 31 checks, `record` 17 of 17 each); layouts equal to this machine's build; own checks and `make handoff` pass; `signoff: every step passed`, exit 0 | Make signoff of release 1.1 at 2459a03 from a clean checkout | 2459a03 |
| start-up sequence with LMS late, at RTL | `make startup-late`: LMS starting 128 cycles late, 64 of 64 cases acquire on both releases; 214 cycles late, 21 of 64 on 1.1 and 44 of 64 on 1.0 (false lock, finding 33); the model acquires all with LMS 400 cycles late | Bench runs for the register link ECO | e726dc7 |
| CI | `bash .ci/run` in four parts on a clean clone with an empty HOME: pass in 19.7 minutes beside a clean-clone `make signoff` (7e3aa1a); pass in 33.9 minutes at a lower priority beside a clean-clone `make signoff` and two release-bar runs (2459a03) | CI run | 7e3aa1a, 2459a03 |

Open in the ECO:
- Finding 33 of the design review: the start-up sequence ends in a false
  lock at RTL when LMS starts about 200 cycles late, on release 1.0 as on
  the ECO, which the model does not show (`make startup-late`). The
  integration notes now ask for LMS within 128 cycles of cycle 1,000 and
  the top bench's controller keeps it; the mechanism is not known.
- Release 1.1 is not named yet. At 2459a03 both ECO configurations give
  SIGNOFF PASS and pass the release bars, and `make signoff` from a clean
  clone of that commit passed every step, both sign-off runs SIGNOFF PASS
  with every record figure equal (run Make signoff of release 1.1 at
  2459a03 from a clean checkout). Left for naming the release: comparing
  that run's own-check figures and hand-off sums with the records, and the
  release record itself.
- Finding 30 of the design review: the eye result stream, unchanged since
  release 1.0, can lose a result, offer one twice or take one while it is
  reloaded around a lane reset. Not designed; kept as listed misses of
  `make link-review`.
- Mutant survivors of the patched link: `acknowledge` cleared a cycle
  later (proved harmless to every property of the proof, listed), and the
  eye stream's `lane_awake` guard (two, as in release 1.0). The third,
  `episode` kept at 0, is killed by `make link-review`, not by the bench.
- The sweeps of the tile's `+test=fastcore` and the top's new runs on the
  released RTL were run on the first form of the patch only.

## Building and testing

The test command is `bash .ci/run`. It installs the Python packages that the
model and the checks use into `build/venv`, then runs four parts side by
side, each at a fixed thread count:

- `make ci-function`: document check, model tests, model-to-RTL
  comparison, `signoff run --only lock,design,bench,coverage` at both
  levels of release 1.0 and of the register link ECO, and the four-state
  reset simulation;
- `make ci-formal`: the register link proof (`make link-proof`), the
  review's probes (`make link-review`) and `make mutant-proofs`;
- `make ci-mutants`: the mutants of release 1.0 at both levels;
- `make ci-flow`: the tile flow through placement with
  `scripts/check_floorplan.py`, `signoff run --early` on the placed tile
  and on the top's synthesized netlist, the scan shift simulation of the
  placed tile and the failing cases of the own checks.

On a clean clone of commit 7e3aa1a with an empty HOME it passed in 19.7
minutes (`ci-function` 1,183 s, `ci-formal` 1,048 s, `ci-mutants`
1,029 s, `ci-flow` 488 s) beside a clean-clone `make signoff` at eight
threads (run CI run). Earlier forms of CI, in three parts: on a clean clone of commit fbe13f8
with an empty HOME it passed in 22.5 minutes on this machine with nothing
else running, and on commit 8a80f2f, with the link proof and the review's
probes in `make ci-function`, in 30.4 minutes (`ci-function` 1,823 s,
`ci-mutants` 794 s, `ci-flow` 414 s) beside the tile's ECO flow and
sign-off run (run CI run).

`make signoff-1.0` rebuilds release 1.0: both levels from a clean checkout
to GDS, ECO stages included, `signoff run` on the tile and then on the top,
and the own checks (`make flat-timing`, `make handoff-1.0`, which runs `make
flat-ir`, `make wells-check`, `make scan-shift`, `make reset-xprop`, `make
lane-check-routed` and `make slvt-share`). After `.ci/run` has made the
`venv`, call it as `make signoff-1.0 PYTHON=build/venv/bin/python
LANE_THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=8 THREADS=8`. It fails unless
every step passes, and only SIGNOFF PASS passes a sign-off step. `make
handoff-1.0` collects the hand-off views of release 1.0 in `build/handoff/`:
both levels' GDS, abstracts, Liberty views for SS, TT and FF, final
netlists, parasitics and constraints, and the per-instance IR map
(`ir_map.csv`, `ir_map.rst` and a picture per rail).

`make signoff` and `make handoff` are the targets of release 1.1 (register
link ECO, section Register link ECO below): release 1.0 rebuilt, the ECO on
its tile, both ECO sign-off runs and the own checks on 1.1. They are not yet
a release. The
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
