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

Release 1.2 is commit 2460d0a. It is release 1.1 with the clock recovery
ECO of the tile (section Release 1.2): the LMS error also takes `h1` off
for the next decision, so that the clock recovery locks on any data and
stays locked (design review, finding 33). A second stable point on the
skewed pulse remains, which no start or tracking run reaches but taps
adapted at a late phase do (finding 41, under Open). Pins, pin order, outline and
abstract are release 1.1's, and the top is release 1.1's layout with the
patched tiles merged in. On a clean clone, with an empty HOME and an empty
`build/`, `make signoff` rebuilt releases 1.0 and 1.1, applied the ECO and
ran both ECO sign-off runs and the own checks on 1.2, and ended with exit
status 0 in 2 h 30 min. Both ECO sign-off runs give SIGNOFF PASS (tile 29
checks, top 31, `record` 17 of 17 at each level, nothing pending), every
own check passes, and `signoff run --release` on that build gives SIGNOFF
PASS at both levels (run Release 1.2 from a clean checkout). The commits
after 2460d0a change only run records and documents, and add `make
precursor-picture` and its picture and further runs of the lane model's
lock study (`make lock-escape`, `make lock-escape-retry`, `make
lock-escape-settled`, `make lock-track-long` and `make lock-track-noise`,
with their candidates in `model/lock.py`), the retry in the integration
notes and the parts of CI (the `ci` targets of the `Makefile`), and put
a lock around the copy into the patched source folders of `make
linkfix-src` and `make precursor-src`, which writes the same files as
before; no design, layout flow, bench or sign-off file that `make signoff`
reads has changed otherwise. Release 1.1, commit 2459a03, stays buildable with `make
signoff-1.1` and `make handoff-1.1`, and release 1.0, commit 8fe3373, with
`make signoff-1.0` and `make handoff-1.0`.

## Targets and results

Setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and the
specification's uncertainty. Each row names the run record in `runs/` and
the commit whose inputs it used. "Release run" is run Release 1.2 from a
clean checkout on commit 2460d0a, whose sign-off figures equal those of the
recorded runs of the tile (commit 7337da2's record, the build of bf58a12)
and the top (2460d0a's record). Release 1.1's figures are in section
Release 1.1 and its run records.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, tile | slack >= 0 | +7.8 ps at SS (`u_error_slicer/data[20]` to `dec_data[20]`; 1.1: +17.1 ps) | Release run; Precursor ECO of the tile | 2460d0a |
| hold, tile | slack >= 0 | +10.0 ps at FF (1.1: +6.7 ps) | Release run | 2460d0a |
| setup, top | slack >= 0 | +25.3 ps at SS (`dec4_data[20]`; 1.1: +49.0 ps) | Release run | 2460d0a |
| hold, top | slack >= 0 | +17.3 ps at FF (`mgmt_in_data[29]` into the parser) | Release run | 2460d0a |
| flat timing, whole hierarchy, SS and FF, both modes | slack >= 0 on every path | setup +19.9 ps (`dec*`, SS), hold +9.6 ps (inside the tiles, FF); `phy*` inputs hold +39.2 ps at FF | Release run (`make precursor-flat-timing`) | 2460d0a |
| static IR drop, tile's own share | 0.60% at 1.0 x workload | 0.446% VDD, 0.366% VSS | Release run | 2460d0a |
| static IR drop, top's share | 1.04% at 1.0 x workload | 0.714% VDD, 0.554% VSS (each tile at 12.51 mW) | Release run | 2460d0a |
| static IR drop at every tile instance, flat | 2.4% at 1.0 x, 3% at 1.25 x | 1.014% at 1.0 x, 1.267% at 1.25 x (`u_lane2`, VDD); flat at most 1.03 x the summed figure; every tile at the single tile's workload (12.51 mW) | Release run (`make precursor-flat-ir`) | 2460d0a |
| tile outline and utilization | 58%; die 4,960 to 5,060 um2 | die 5,036.5 um2; 58.9% routed with taps, 55.3% placed | Release run (`make precursor-lane-check-routed`) | 2460d0a |
| SLVT share | at most 28% of cells | tile 21.08%, top's own cells 0%, flat hierarchy 19.96% of 174,054 cells | Release run (`make precursor-slvt-share`) | 2460d0a |
| clocks | clock pin slew 60 ps at TT; core port-register skew 93.1 ps | tile: lane port skew 20.1 ps at SS, slew 53.7 ps; top: core mean arrival 514.7 ps at SS, port skew 20.4 ps, slew 39.6 ps; lane clock port to tile pin 40.1 to 41.0 ps at SS (budget 10 to 50 ps), from release 1.0, whose top clock tree 1.1 and 1.2 keep | Release run; Top around the tile at the 58% outline for the lane clock latencies | 2460d0a, 8fe3373 |
| channels between tiles | at most 10 um | 6.48 um (6.91 um at the west end) | Top around the tile at the 58% outline | 18bcd14 |
| tile cells, `TAPS` nearest 22,000 | 22,000 | 18,989 at synthesis (`TAPS` = 2); 18,803 with both patches | TAPS trial synthesis; Release run | 01c5bba, 2460d0a |
| ECO of the tile (release 1.2) | cells added at most 1,570, removed at most 1,061, nets rerouted at most 3,560; slack limits unchanged | 1,255 added, 849 removed, 2,846 nets rerouted; abstract equal to release 1.1's | Release run; Precursor ECO of the tile | 2460d0a |
| ECO of the top (release 1.2) | no cell added or removed; ports, netlist and logic kept | 0 added, 0 removed, ports, netlist and logic unchanged | Release run | 2460d0a |
| symbols per cycle | at least 24 | 24 (both levels) | Release run | 2460d0a |
| sample to phase code | at most 11 cycles | 9 (both levels) | Release run | 2460d0a |
| clock recovery on any data | from every start, on each named pulse, within 6 codes with right decisions by cycle 10,000 from the lane reset; tracking 20,000 cycles and a 16-code phase step; at most one failed start in 1,000, judged on 3,000 starts a pulse | lane model, held-out set of 3,000 starts a pulse (seed 20261223): study, skewed and negative post-cursor pulses 3,000 of 3,000 each, latest 1,164, 1,524 and 1,511 cycles; writes 1,100 cycles late: 1,000 of 1,000 each, latest 2,623; tracking and phase step 16 of 16 each, worst 3.3 codes; tile bench at RTL: 1,024 of 1,024 cases at 8 alignments on time and late, 3 of 3 tracking runs; top bench `+test=lanestart` from power-up at RTL and on both netlists; release 1.1 fails each of these runs. Phase steps over the whole range with settled taps: 128 of 128 a pulse (`make lock-escape-settled`); tracking 200,000 cycles at noise 0 and 0.5: 32 of 32 runs a pulse, worst 4.1 codes (`make lock-track-long`). Open: a second stable point on the skewed pulse, 44 to 46 codes late with every decision wrong, which 43 of 256 end states of the adapt sweep keep in closed loop (`make lock-escape`, finding 41) | Clock recovery on any data; Release run | see Release 1.2 |
| mutants | 85% and 70% control | tile 29 of 30 / 17 of 20, top 29 of 30 / 17 of 20 | Release run | 2460d0a |
| coverage | 90% lines and branches | tile 99.33% / 95.09%, top 98.97% / 95.33% | Release run | 2460d0a |
| gate simulation, synthesized and final netlists | every run passes | tile 24 of 24, top 24 of 24, each from three random start states and all ones | Release run | 2460d0a |
| DRC, LVS | clean | 0 and pass at both levels, `wells` included | Release run | 2460d0a |
| signed off | SIGNOFF PASS at both levels | tile PASS (29 checks), top PASS (31 checks), `record` 17 of 17 at each level, nothing pending; `--release`: PASS at both levels on the clean clone's build | Release run | 2460d0a |
| own checks on the final databases | every check passes | scan shift (5 tile and 36 top chains, 1.2 lengths), four-state reset, n-well taps, flat timing, flat IR, tile utilization, SLVT share: all pass | Release run | 2460d0a |
| CI | about 20 minutes | 30.7 minutes in five parts with nothing else running on 28d7784 (`ci-benches` 1,819 s the longest); 37.4 minutes on e634b2c, before `ci-formal` ran its branches side by side (`ci-formal` 2,223 s, its task `live_ratio3_patch` 28.5 minutes); 27.4 minutes on 8a1f2ba (`ci-mutants` 1,623 s the longest), and 42.3 minutes on 0374bbc, where the proof task `live_ratio3_patch` alone took 36 minutes (`ci-formal` 2,524 s); 54.2 minutes in four parts on the same machine (f3d3edf); on the previous machine 25.2 minutes at a lower priority beside the clean-clone `make signoff` of release 1.2 (9b261d0) and 20.4 minutes alone (06eb7fe) (`bash .ci/run` on a clean clone) | CI run | 28d7784, e634b2c, 8a1f2ba, 0374bbc, f3d3edf, 9b261d0, 06eb7fe |

## Status

Closed:
- Specification, interface, arithmetic, integration notes and the review
  table with the status of every finding (`doc/`).
- Reference model of the tile and the top, its studies and the model-to-RTL
  comparison of the tile, which matches on every edge.
- RTL of both levels at full size with `TAPS` = 2, frozen at commit 7073028,
  and the register link patch of release 1.1 in `eco/linkfix/`.
- Benches of both levels, all runs passing on the RTL and on the synthesized
  and final netlists from random start states, with mutants over the bars.
- The tile at the specification's 58% outline and the top around it, both
  built to GDS with their ECO stages and both signed off (release 1.0).
- The register link ECO: a formal proof of the link and bench runs at both
  levels that fail on release 1.0 and pass on 1.1, the ECO of the routed
  tile with its new registers in the scan chains, the released top with the
  patched tiles merged in, and both ECO configurations signed off (SIGNOFF
  PASS).
- Own checks on the final databases of both releases, each with cases that
  must fail: flat timing of the whole hierarchy, flat static IR drop with
  the per-instance map, scan shift through every chain, four-state reset
  simulation, n-well taps of the merged layout, tile floorplan and routed
  utilization, SLVT share.
- Clock recovery start-up: a sequence of register writes, in the
  integration notes, that acquires every case of the study on the data of
  the study and the benches, with two tile bench runs and two top bench
  runs that follow it, one of them from power-up. In releases 1.0 and 1.1
  it does not acquire every case for every data pattern (finding 33, fixed
  in release 1.2).
- Hand-off views of the three releases (`make handoff-1.0`, `make
  handoff-1.1`, `make handoff`), with the per-instance IR map.
- Clock recovery on any data (finding 33): the LMS error of release 1.2
  (`eco/precursor/rtl.patch`) meets the specification's acquisition,
  tracking and failure-rate requirement on the three named pulses on the
  lane model, and the tile and top benches at RTL and on the netlists; the
  runs that fail on release 1.1 pass on it (section Release 1.2). The
  second stable point on the skewed pulse (finding 41) stays open, under
  Open below.
- The clock recovery ECO of the tile (`precursor`): routed with 0
  violations, abstract equal to release 1.1's (finding 40), the top with
  the patched tiles merged in, both ECO configurations signed off (SIGNOFF
  PASS with `--record` and with `--release`) and every own check on 1.2
  passing.
- Release 1.0 at commit 8fe3373, release 1.1 at commit 2459a03 and
  release 1.2 at commit 2460d0a (see Release).

Open:
- Surviving mutants of release 1.1 (run Register link ECO of the tile). In
  the tile: `lane_awake` (two, the eye result stream's flush guard, as in
  release 1.0), `acknowledge` cleared a cycle later (proved harmless to
  every property of the link proof) and `episode` kept at 0 (killed by
  `make link-review`, not by the bench). In the top: `lane_awake` in lane
  7 (the same guard, which no task can judge while finding 30 stands), the
  enter condition of `chosen` held high (proved harmless to every safety
  property, probe and liveness task), and two that only the link proofs
  kill, `accessing` never set (`make link-review`) and
  `lane_entered_before` held low (`make link-proof`, liveness with the
  ratio model); run Register link proof, section Survivors of the top's
  mutants.
- Release 1.2's second stable point (findings 36 and 41): the detector's
  sweep over the whole phase range still shows weak stable points 32 to 46
  codes late on the skewed pulse (and one at 26 to 28 codes on the
  negative post-cursor pulse from one start), so "no second stable point"
  is not shown. In closed loop the skewed points hold: 43 of 256 end
  states of the sweep, taken into a running lane with their taps, stay, 41
  of them 44 to 46 codes late with `TAP2` -8 to -10 and every decision
  wrong (`make lock-escape` fails on 1.2, a listed miss; the study and
  negative pulses' end states all come back). No start of the comparison,
  held-out or late-write sets, no tracking run and no phase step over the
  whole range with settled taps ended there, and the integration notes
  keep LMS to a running loop. The start-up sequence run again with
  `TAP1` and `TAP2` written to 0 brings every end state back within 1,518
  cycles on the lane model (`make lock-escape-retry`, not run at RTL); the
  integration notes give it as the retry when the host finds a lane's data
  wrong, since no register rule tells the false lock apart with margin.
  Three candidates screened on the lane model
  (the phase detector without `TAP2`, and `TAP2` held at -4 or above in LMS
  or in the detector's copy) leave the point or move the negative pulse's
  lock; no fix is known, and none is built (run Clock recovery on any
  data, section Adapt sweep in closed loop).
- `make lock-track-noise` fails, a listed miss beyond the specification:
  at noise 1.0, twice the specification's larger level, three of 16
  200,000-cycle study runs make one wrong decision word each with the
  phase within 3.1 codes (run Clock recovery on any data, section Long
  tracking runs).
- Surviving mutants of release 1.2: the sign-off runs of 1.2 catch 29 of
  30 and 17 of 20 control mutants at each level, and every survivor is one
  of release 1.1's link survivors above (tile: `lane_awake` twice,
  `acknowledge`, `episode`; top: `lane_awake` in lane 7,
  `lane_entered_before`, the enter condition of `chosen`, `accessing`).
  The new LMS mutant `accumulator_sum[15]` in a saturation compare, which
  survived the first trial's draw, is proved equivalent by the tile's run.
- Releases 1.0 and 1.1 keep the false lock; for them the integration
  notes' 128-cycle rule stands.
- Finding 30 of the design review: the eye result stream, unchanged since
  release 1.0, can lose a result, offer one twice or take one while it is
  reloaded around a lane reset. Not designed; kept as listed misses of
  `make link-review`, and the integration notes ask for the eye to be swept
  again after a lane reset.
- Estimates in the IR and power figures: every tile instance is taken at the
  single tile's workload power, the SRAMs at their Liberty power plus 1.5 mW,
  and the SRAM's timing and power view is typical only.

## RTL freeze

RTL freeze is declared at commit 7073028, the last change to `rtl/` (the
phase monitor output from a register, called for by the tile's clock-tree
run). Both levels' sign-off runs and the flat runs of release 1.0 judge that
RTL. Release 1.1 changes it only by the patch in `eco/linkfix/`, applied by
make to a copy, under the specification's rule for ECOs. A later RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit message.

## Release

### Release 1.2

Release 1.2 is commit 2460d0a. It makes the clock recovery lock on any data
and stay locked (specification, section Clock recovery on any data). At
the loop's lock point the first pre-cursor equals `h1`, and release 1.1's
LMS error left it in, so sign-sign LMS found poor taps and, at a late
sampling point, a negative `TAP2` that ran away with the phase. The LMS
error now also takes `h1` off for the next decision
(`eco/precursor/rtl.patch`, applied after the link patch to the copy in
`build/precursor/src`). The start-up sequence of the integration notes is
unchanged, and its writes may land 1,100 lane cycles late under the
traffic rule of the notes (section Changes in release 1.2).

It rests on one `make signoff` run from a clean clone, with an empty HOME
and an empty `build/`, at eight threads, and on `signoff run --release` on
both ECO configurations of that build (run Release 1.2 from a clean
checkout). The clone was made at commit 7337da2 and moved to 2460d0a, which
adds only the top's record rows, before its first sign-off step.

| step | result |
|---|---|
| releases 1.0 and 1.1 rebuilt: tile and top flows, register link ECO | router 0 violations; 1.1's tile and top databases as recorded |
| precursor ECO of the tile, GDS, views | router 0 violations; abstract equal to release 1.1's |
| merge of the patched tiles into release 1.1's top, views | no cell added or removed |
| `signoff run` of the tile's ECO configuration | SIGNOFF PASS, 29 checks, `record` 17 of 17; every figure equal to the recorded run's but the RTL simulation's wall time |
| `signoff run` of the top's ECO configuration | SIGNOFF PASS, 31 checks, `record` 17 of 17; every figure equal to the recorded run's but the RTL simulation's wall time |
| flat timing, flat IR with the per-instance map, n-well taps, scan shift, four-state reset, tile utilization, SLVT share, `make handoff` | all pass; flat timing summary, scan table, per-instance IR map and utilization report equal byte for byte to the recorded build's |
| whole `make signoff` | exit status 0, `signoff: every step passed`, 2 h 30 min at eight threads (495% CPU); databases, netlists, LEF and Liberty views equal byte for byte to the recorded build's, GDS and SPEF apart from their dates |
| `signoff run --release`, tile | SIGNOFF PASS, 29 checks, marked as a release run (24 minutes at four threads) |
| `signoff run --release`, top | SIGNOFF PASS, 31 checks, marked as a release run (23 minutes at eight threads) |

![patched tile placement by unit](runs/rxeq_lane_precursor_units.png)

The release 1.2 tile's placement by unit, with its pins, power straps and
the 1,255 cells of the precursor ECO marked (`make precursor-picture`, on
the release's build).

The figures below are from the runs Clock recovery on any data (the lane
model of commit 317a088 and the benches of commit d28e10e, on the first
form of the patch, whose error bits the present form equals; the
closed-loop runs of the sweep's end states, the phase steps over the
whole range and the 200,000-cycle tracking runs with that lane model and the `model/lock.py` of the commit
that adds `make lock-escape`) and Precursor ECO of the tile (commits 1edb847
to 2460d0a).

| item | result |
|---|---|
| lane model against the RTL | the traced case equal to cycle 3,999 with the new option, random words with LMS running equal on 6,000 edges; both differ without it |
| comparison set, 1,000 starts a pulse (`make lock-compare`) | 1.2: 1,000 of 1,000 on each pulse; 1.1: 915 (study), 974 (skewed), 998 (negative post-cursor) (`make lock-compare-1.1`) |
| held-out set, 3,000 starts a pulse, seed 20261223 (`make lock-heldout`) | 3,000 of 3,000 on each pulse, latest 1,524 |
| writes 1,100 cycles late (`make lock-late`) | 1,000 of 1,000 on each pulse, latest 2,623 |
| tracking 20,000 cycles, and after a 16-code phase step (`make lock-track`) | 16 of 16 on each pulse, worst 3.3 codes; 1.1: 11, 15 and 16 of 16 (`make lock-track-1.1`) |
| tile bench at RTL (`make precursor-acquire`) | 1,024 of 1,024 cases at 8 data alignments, on time and 1,100 cycles late; `+test=track` passes on the three pulses; 1.1: 411 of 1,024 and 0 of 3 (`make precursor-acquire-1.1`) |
| benches of the ECO configurations at RTL (`make precursor-bench`) | tile 16 of 16 runs, top 23 of 23 with `+test=lanestart` from power-up, coverage passes |
| tile mutants | first trial at RTL: 28 of 30 (one more equivalent), control 17 of 20; tile sign-off run of 1.2: 29 of 30 (two more proved equivalent, `accumulator_sum[15]` among them), control 17 of 20 |
| adapt sweep (`make lock-sweep`) | open: weak stable points remain 32 to 46 codes late on the skewed pulse |
| sweep end states in closed loop (`make lock-escape`) | open (finding 41): study 256 of 256, skewed 213 of 256 (the rest stay 44 to 46 codes late with every decision wrong, two still moving near 30), negative 256 of 256 |
| tracking 200,000 cycles at noise 0 and 0.5, with and without the phase step, eight starts (`make lock-track-long`) | 32 of 32 runs on each pulse, worst 4.1, 2.5 and 2.7 codes |
| the same at noise 1.0, beyond the specification (`make lock-track-noise`) | listed miss: study 13 of 16 (three runs with one wrong word each in 200,000 cycles, phase within 3.1 codes), skewed and negative 16 of 16 |
| the same end states, then the start-up sequence again with the taps written to 0 (`make lock-escape-retry`) | 256 of 256 on each pulse, latest 1,518 cycles after the retry (lane model only) |
| phase steps over the whole range with settled taps (`make lock-escape-settled`) | 128 of 128 on each pulse, latest 384 cycles after the step; 1.1: 126, 125 and 128 (`make lock-escape-settled-1.1`) |
| error bits against the specification (`make precursor-error-proof`) | 24 of 24 symbols proved; release 1.1's units fail at symbols 5 and 23, as they must |
| present form against the lane model (`tests/model_compare` with the patched files) | equal on 6,000 edges in both reset orders with `--lms-precursor`; tile bench 1,024 of 1,024 and 3 of 3 tracking runs; `make precursor-bench` tile 16 of 16, top 23 of 23 |
| tile ECO (commit bf58a12's build; 7fd958b the same edit) | edit: 9 registers added, 8 removed, 191 changed, 24 error bits by select (71 cells), 1,188 cells added, 841 dead removed, 2,636 nets changed; routing blockages beside the core, 0 nets outside it; router 0 violations; repair round 1: setup +7.8 ps, hold +10.0 ps, round 2 nothing to repair; 20,598 cells, 58.9% utilization with taps |
| tile sign-off (`signoff run signoff/rxeq_lane_precursor.toml --record`, record of commit 7337da2) | SIGNOFF PASS, 28 checks: setup +7.8 ps at SS, hold +10.0 ps at FF, frozen 1,255 added, 849 removed, 2,846 nets rerouted (targets 1,570, 1,061, 3,560), equiv, rtl, gatesim 24 of 24, coverage 99.33% / 95.09%, mutants 29 of 30 / 17 of 20, IR 0.446% VDD. The run of commit 9f2165a on the edit of 7fd958b also passed (setup +7.7 ps) with the abstract of finding 40 |
| own checks on 1.2 | routed utilization 58.9%, SLVT 21.08% (flat 19.96% of 174,054), scan shift of the tile's 5 and the top's 36 chains, four-state reset at both levels, n-well taps of tile and top, flat timing (setup +19.9 ps, hold +9.6 ps), flat IR (1.014% at 1.0 x, 1.267% at 1.25 x): all pass |
| abstract (`make precursor-abstract`) | equal to release 1.1's from commit bf58a12 (finding 40); on 7fd958b it differed, one net routed 36 nm west of the core |
| first form's ECO trial (commit 06eb7fe) | not routed: 5,664 cells added, 1,928 removed, utilization 57.3% to 65.8% |
| top sign-off (`signoff run signoff/rxeq_top_precursor.toml --record`, record of commit 2460d0a) | SIGNOFF PASS, 30 checks: no cell added or removed, ports, netlist and logic kept, setup +25.3 ps at SS (`dec4_data[20]`), hold +17.3 ps at FF, IR 0.714% VDD / 0.554% VSS, bench 12 of 12 runs with `+test=lanestart`, gatesim 24 of 24, coverage 98.97% / 95.33%, mutants 29 of 30 / 17 of 20, DRC and LVS clean |

### Release 1.1

Release 1.1 is commit 2459a03. It rests on one `make signoff` run from a
clean clone of that commit, with an empty HOME and an empty `build/`, at
eight threads, and on `signoff run --release` on both ECO configurations of
that build (run Release 1.1 from a clean checkout):

| step | result |
|---|---|
| release 1.0 tile: flow to GDS, ECO stage, views | router 0 violations |
| release 1.0 top: flow to GDS, ECO stage, views | router 0 violations |
| register link ECO of the tile, GDS, views | abstract equal to release 1.0's |
| merge of the patched tiles into the top, views | no cell added or removed |
| `signoff run` of the tile's ECO configuration | SIGNOFF PASS, 29 checks, record 17 of 17 |
| `signoff run` of the top's ECO configuration | SIGNOFF PASS, 31 checks, record 17 of 17 |
| flat timing, flat IR with the per-instance map, n-well taps, scan shift, four-state reset, tile utilization, SLVT share, `make handoff` | all pass |
| whole `make signoff` | 2 h 0 min, exit 0, every step passed |
| `signoff run --release`, tile | SIGNOFF PASS, 29 checks, every figure as above |
| `signoff run --release`, top | SIGNOFF PASS, 31 checks, every figure as above |

Every figure of both sign-off reports equals that of the recorded runs,
apart from the wall time of the RTL simulation. The final databases,
netlists, abstracts and Liberty views, and every output of the own checks
but run times, are equal byte for byte to those of the build on which the
recorded runs were made. The GDS and SPEF files differ only in their dates.

`make handoff` collects release 1.1's views in `build/handoff/`, the same
files as release 1.0's (table below), with their SHA256 sums in the run
record. The tile's abstract and SDC files and the top's netlist, abstract
and SDC files are those of release 1.0, byte for byte. The integration
notes, section Changes in release 1.1, list what changed for the
integrator.

The commits after 2459a03 leave `rtl/`, `eco/`, the flow's stages, the
benches and the sign-off configurations as they are. They add studies and
proofs that `make signoff` does not run (`make fastcore-sweep`, the
start-up traces, two tasks of `make link-proof` and three mutants of `make
link-review`, which CI runs) and change records and documents.

### Release 1.0

Release 1.0 is commit 8fe3373. It rests on one `make signoff` run from a
clean clone of that commit, with an empty HOME and an empty `build/`, at
eight threads (run Release 1.0 from a clean checkout). `make signoff-1.0`
and `make handoff-1.0` rebuild it.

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
8fe3373 add the top bench's start-up run (f73cc47), which the release's top
`bench`, `gatesim` and `mutants` checks ran without. Release 1.0 keeps the
register link fault that release 1.1 fixes, and its surviving mutants are
listed in run Surviving mutants against the frozen RTL.

## Register link ECO

The register link fault that release 1.0 keeps is fixed as a functional
ECO of the tile (`linkfix`), which is release 1.1. The patch in
`eco/linkfix/` is applied to a copy of `rtl/` in `build/linkfix/src`, which
every ECO design file, bench and proof reads. The link reset handshake now
carries a round number (the core's `episode`, the lane's `echo`), which
answers finding 25 of the design review, and `link_rsp_valid` is gated by
`link_lane_reset` (finding 29). The flow starts from the released routed
tile, copies the changed cones, adds the new registers to their scan
chains, runs the release's repair round and keeps every other cell in place
(`flow/linkfix.mk`).

![tile placement by unit](runs/rxeq_lane_linkfix_units.png)

The patched tile's placement by unit, with its pins, power straps and the
ECO's cells marked (`make linkfix-picture`, run Register link ECO of the
tile).

| item | result | run | commit |
|---|---|---|---|
| `make link-proof` | every task ends as expected: the release fails `response_lane_up` at step 23 and, with that assertion left out, `response_data` at step 24 with the recorded trace; the patch proves safety unbounded at any clock ratio and stop, with and without metastable synchronizers, answers within 16 core cycles (ratio up to three) and 6 (nominal), 20 and 7 with metastable synchronizers, and after resets until a quiet point answers every request and raises ready again (`live_ratio3_patch`, `live_nominal_patch`, `probe_patch`) | Register link proof | 4cbc137, 366112a (release tasks) |
| `make link-proof-long` | `live_ratio3_metastable_patch` proves (about 20 minutes) | Register link proof | f86f65f |
| `make link-review` | the third review's probes prove on the patch and fail on two mutants; the eye result stream fails as a listed miss (finding 30) | Register link proof, design review | 8a80f2f |
| the top's surviving mutants in the link | `accessing` never set: killed by `make link-review`; `lane_entered_before` held low: proves every safety property and probe, killed by the liveness task `live_ratio3_entered_before_low` of `make link-proof` (step 165); the enter condition of `chosen` held high: proves every safety property, probe and both liveness tasks, listed as harmless; `lane_awake` in lane 7: no task can judge it (finding 30) | Register link proof, section Survivors of the top's mutants | 366112a |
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
| `make signoff` from a clean clone | both ECO sign-off runs SIGNOFF PASS (tile 29, top 31 checks, `record` 17 of 17 each); layouts equal to this machine's build; own checks and `make handoff` pass; `signoff: every step passed`, exit 0; `signoff run --release` on that build: SIGNOFF PASS at both levels | Release 1.1 from a clean checkout | 2459a03 |
| start-up sequence with LMS late, at RTL | `make startup-late`: LMS starting 128 cycles late, 64 of 64 cases acquire on both releases; 214 cycles late, 21 of 64 on 1.1 and 44 of 64 on 1.0 (false lock, finding 33); the model's own sweep acquires all with LMS 400 cycles late on other data, and on the bench's channel the lane model gives the RTL's verdict in every case (`tests/startup_late/trace.sh`, `model/startup_trace.py`) | Bench runs for the register link ECO; Start-up with a late LMS start | e726dc7, d9d6b7c |
| `make fastcore-sweep` and the top's new runs on both RTLs | the tile's `+test=fastcore` over 7,680 core clock starts and release times at a core period of 0.931 ns, as many at 1.862 ns and 854 at 0.80 to 1.00 ns: the released RTL fails 36, 0 and 24 cases, the patch none; the top's `+test=powerup` (reset state, all ones, three seeds) and `+test=lateresponse` pass on both RTLs at nominal clocks | Bench runs for the register link ECO | 2459a03 (RTL and benches) |
| CI | `bash .ci/run` in four parts on a clean clone with an empty HOME: pass in 19.7 minutes beside a clean-clone `make signoff` (7e3aa1a); pass in 33.9 minutes at a lower priority beside a clean-clone `make signoff` and two release-bar runs (2459a03) | CI run | 7e3aa1a, 2459a03 |

What stays open in the ECO is listed under Status.

## Building and testing

The test command is `bash .ci/run`. It installs the Python packages that the
model and the checks use into `build/venv`, then runs five parts side by
side, each at a fixed thread count:

- `make ci-function` (four threads): document check, model tests,
  model-to-RTL comparison, `signoff run --only lock,design,bench,coverage`
  at both levels of release 1.0, and the four-state reset simulation;
- `make ci-formal`: the register link proof (`make link-proof`, five
  jobs), and beside it the review's probes (`make link-review`) and then
  `make mutant-proofs`, at three jobs each;
- `make ci-mutants` (four): the mutants of release 1.0 at both levels;
- `make ci-flow` (three, four for the flow's stages): the tile flow
  through placement with `scripts/check_floorplan.py`, `signoff run
  --early` on the placed tile and on the top's synthesized netlist, the
  scan shift simulation of the placed tile and the failing cases of the
  own checks;
- `make ci-benches` (three jobs of two threads): `signoff run --only
  lock,design,bench,coverage` at both levels of the register link ECO and
  of release 1.2 (`make linkfix-bench-lane`, `make linkfix-bench-top`,
  `make precursor-bench`), and the tile bench's acquisition and tracking
  runs of `tests/precursor`.

The parts print their logs when all have ended, those that failed last,
then each part's exit line. `make linkfix-src` and `make precursor-src`,
which parts call side by side, write their shared folder under a lock:
without it, two calls at once can fail (run CI run).
On a clean clone of commit 28d7784 with an empty HOME and nothing else
running it passed in 30.7 minutes (`ci-function` 1,519 s, `ci-formal`
1,578 s, `ci-mutants` 1,753 s, `ci-flow` 1,323 s, `ci-benches` 1,819 s).
On e634b2c, before `ci-formal` ran its two branches side by side, it passed
in 37.4 minutes (`ci-function` 1,362 s, `ci-formal`
2,223 s, `ci-mutants` 1,611 s, `ci-flow` 1,246 s, `ci-benches` 1,656 s).
On a clean clone of commit 8a1f2ba with an empty HOME and nothing else
running it passed in 27.4 minutes (`ci-function` 1,370 s, `ci-formal`
1,318 s, `ci-mutants` 1,623 s, `ci-flow` 1,099 s, `ci-benches` 1,429 s).
On commit 0374bbc, the same way, it passed in 42.3 minutes (`ci-function`
1,327 s, `ci-formal` 2,524 s, `ci-mutants` 1,613 s, `ci-flow` 1,117 s,
`ci-benches` 1,590 s): the link proof's task `live_ratio3_patch` took 36
minutes of it, against under 22 for the whole of `ci-formal` on 8a1f2ba.
In four parts, on commit f3d3edf, it had passed in 54.2 minutes on the
same machine with nothing else running (`ci-function` 2,427 s, `ci-flow`
3,235 s), about twice the times of the machine of the runs below (run CI
run).
On a clean clone of commit 9b261d0 it passed in 25.2 minutes at a lower
priority beside the clean-clone `make signoff` of release 1.2 (`ci-function`
1,277 s, `ci-formal` 1,421 s, `ci-mutants` 1,059 s, `ci-flow` 1,502 s).
On a clean clone of commit bd3f405 it passed in 24.3 minutes beside the
tile's ECO sign-off run at eight threads (`ci-function` 1,203 s,
`ci-formal` 1,013 s, `ci-mutants` 1,035 s, `ci-flow` 1,448 s); on 0a15a5a
in 26.8 minutes beside the
tile ECO's routing at eight threads (`ci-function` 1,289 s, `ci-formal`
1,028 s, `ci-mutants` 1,119 s, `ci-flow` 1,598 s). On a clean clone of commit 06eb7fe, with release 1.2's bench runs in
`ci-flow` and nothing else running, it passed in 20.4 minutes (`ci-flow`
1,223 s, the longest part); on 0c9bac9 in 19.9 minutes beside the tile
ECO's routing at four threads (`ci-function` 1,006 s, `ci-formal` 572 s, `ci-mutants` 874 s,
`ci-flow` 1,188 s). On a clean clone of commit 2a0db33 with an empty HOME and nothing else
running it passed in 17.5 minutes (`ci-function` 1,040 s, `ci-formal`
840 s, `ci-mutants` 910 s, `ci-flow` 423 s), on commit 127a44b in 22.1
minutes (`ci-function` 1,316 s, `ci-formal` 1,026 s, `ci-mutants`
1,130 s, `ci-flow` 594 s) beside model studies on up to six processes, and
on commit 7e3aa1a in 19.7 minutes beside a clean-clone `make signoff` at
eight threads (run CI run). Earlier forms of CI, in three parts: on a clean clone of commit fbe13f8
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

`make signoff` and `make handoff` are the targets of release 1.2 (clock
recovery ECO, section Release 1.2): release 1.0 and release 1.1's tile and
top databases rebuilt, the precursor ECO on 1.1's routed tile
(`make precursor-lane`, `precursor-lane-gds`, `precursor-lane-views`,
`precursor-abstract`, `precursor-top`), both precursor sign-off runs and
the own checks on 1.2 (`flow/precursor_own.mk`). Release 1.1 stays
buildable with `make signoff-1.1` and `make handoff-1.1`. The
top's stages read the tile's views of its repaired, routed database
(`build/rxeq_lane/views_final`); CI and `make top-early-synth` read the
placed tile's (`build/rxeq_lane/views_placed`).

Other targets: `make lane-place`, `make lane-eco`, `make top-place`, `make
top-final-views`, `make pictures`, `make top-route-image`, `make bench`,
`make mutants`, `make mutant-proofs`, `make top-bumps-check`, the register
link studies `make link-proof-long`, `make startup-late` and `make
fastcore-sweep`, release 1.2's `make precursor-error-proof` (each error
bit against the specification's LMS error), `make precursor-acquire-1.1`,
`make precursor-pair-check`, `make precursor-cones-check`, `make
precursor-core-wires-check` and the lane
model sets `make lock-*` (each a few minutes to half an hour, outside CI), and the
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
