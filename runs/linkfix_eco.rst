Register link ECO of the tile
=============================

The register link ECO with the round number of the link reset (section
Resets and the link of the specification) was run on this machine's build
of release 1.0, which ``make lane-eco lane-views-final`` and ``make
top-final-views`` rebuilt at eight threads from commit 4e0cc67 (the release
1.0 sources). The ECO and the tile's sign-off run are those of commit
8a80f2f, the top's are in section Sign-off of the top.

Edit
----

The cone copy (``flow/rxeq_lane/linkfix_cones.py``) compared the patched
synthesis with the routed tile and changed only ``u_link`` and the driver of
``link_rsp_valid``, which is now gated by ``link_lane_reset``. The tool's
own lines::

  linkfix: 15 registers added, 0 removed, 11 changed, 1 boundary nets changed, 67 cone cells
  linkfix: 16 dead cells removed
  linkfix: 82 cells added
  linkfix: 117 nets to route again

Three faults of the ECO flow showed on this larger change and were fixed
before the run of record:

- New cells whose neighbours were all new kept the core's origin as their
  location, so the legalizer put 16 of them in the south-west corner,
  130 um from the link. The release's repair round then met timing at its
  estimate and missed it after routing (setup -167.5 ps before the second
  round, -71.4 ps at the end, on ``lane_aged`` to ``echo``). The edit now
  places such cells from their new neighbours placed before them, pass by
  pass (``flow/rxeq_lane/linkfix.tcl``).
- The cone copy replaced the port buffer of ``link_rsp_valid``, which
  sign-off's ``port_buffers`` check failed. The port buffer now stays and
  takes the new cone's output.
- New registers joined their chain at the neighbour's output net, but the
  core chain runs from ``cancel`` through an inverter, so chain 4 branched
  after its 46th flop (``make linkfix-scan-shift``). They now join at the
  net that feeds the next scan input.

With the new cells beside their logic the edit meets timing as routed, and
both rounds of the release's repair script keep the database::

  eco: worst setup 17.1 ps, worst hold 6.7 ps, 0 slew and 0 capacitance violations
  eco: nothing to repair, the routed database is kept

The names stage gave the changed registers back their start names, and the
synthesis netlist that the equivalence check reads was renamed to match.
The final report::

  6_final: 20192 cells, 2793.7 um2, utilization 57.3%, SLVT 20.6%
  taps: 36.8 um2, utilization with taps 58.0%

``make linkfix-abstract`` found the new abstract equal to the released one
apart from dates, so pins, pin order and outline stand. The placement by
unit, with the straps and the ECO's 82 cells, is
``runs/rxeq_lane_linkfix_units.png`` (``make linkfix-picture``).

Sign-off of the tile
--------------------

``signoff run signoff/rxeq_lane_linkfix.toml -j 4 --record`` on commit
8a80f2f::

  SIGNOFF PASS rxeq_lane_linkfix: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``frozen`` passed with 82 cells added, 16 removed, none resized or moved
and 184 nets rerouted, inside the targets of 105, 22 and 230, which were set
from the first trial of the final handshake (82, 17 and 182). An earlier
run failed ``crossings`` until ``echo`` and ``episode`` were listed as
synchronizer crossings.

Worst path of each mode and corner, before (release 1.0) and after::

  mode   corner  check   release   ECO
  func   SS      setup   17.8 ps   17.1 ps
  func   SS      hold    23.0 ps   23.0 ps
  func   TT      setup  121.2 ps  123.6 ps
  func   TT      hold    15.7 ps   15.7 ps
  func   FF      setup  169.4 ps  173.5 ps
  func   FF      hold     6.7 ps    6.7 ps
  shift  SS      setup  393.3 ps  393.5 ps
  shift  SS      hold    23.0 ps   23.0 ps
  shift  TT      setup  564.3 ps  564.5 ps
  shift  TT      hold    15.7 ps   15.7 ps
  shift  FF      setup  646.6 ps  645.9 ps
  shift  FF      hold     6.7 ps    6.7 ps

The release column is run Tile at the 58% outline, the ECO column
``scripts/timing_excerpt.py`` on this run. Other figures: IR drop 0.437% of
VDD, power 12.162 mW, router 0 violations, DRC 0, coverage 99.3% of lines
and 94.9% of branches, mutants 96.7% and 85.0% of control mutants.

Mutants of the patched link that survive::

  survivor 23 (all): lane_link.sv:406: u_link.lane_awake[1] stuck at 1
  survivor 93 (control): lane_link.sv:352: 'lane_enter || lane_renew' stuck at 0 as the condition of 'acknowledge <= 1'b0;'
  survivor 95 (control): lane_link.sv:212: u_link.episode stuck at 1 in '!episode'
  survivor 97 (control): lane_link.sv:407: bit 0 of a constant inverted in 'if (lane_reset) begin'

Survivor 95 keeps ``episode`` at 0 on an entry after a release. The bench
does not kill it, and ``make link-review`` does: task
``mutant_episode_kept`` fails a probe (``review_leave_noted`` at step 54 in the CI trial on commit 8a80f2f; ``pdr`` may report another of the probes). Survivor 93
leaves ``acknowledge`` to be cleared a lane cycle later by the request
synchronizer, which is held clear in link reset, and task
``mutant_acknowledge_kept`` proves every safety property and probe with it,
so no test can kill it through the link's ports in those models; it stays
listed. Survivors 23 and 97 are the eye result stream's flush guard, which
the release has too (finding 30 of the design review); they stay listed.

Own checks on 1.1
-----------------

``make linkfix-scan-shift linkfix-reset-xprop linkfix-slvt-share
linkfix-wells-check linkfix-lane-check-routed`` on the databases of commit
8a80f2f::

  chain  1  clk_lane     708 flops in the database,   708 simulated, true     161 of 161 bits intact  pass
  chain  4  clk_core     127 flops in the database,   127 simulated, inverted 161 of 161 bits intact  pass
  PASS scan shift rxeq_lane (11 s)
  chain 32  clk_core     421 flops in the database,   421 simulated, inverted 162 of 162 bits intact  pass
  PASS scan shift rxeq_top (59 s)
  PASS reset xprop rxeq_lane (2 s)
  PASS reset xprop rxeq_top (23 s)
  PASS: SLVT share at most 28% of logic cells at every level
  PASS: all 252 n-well regions reach a tap cell (1.2 s)
  PASS: all 2744 n-well regions reach a tap cell (7.9 s)
  check_floorplan: passed (placed utilization 55.3%, routed 58.0%, 518 pins, 5 chains of 2920 flops)

``make linkfix-flat-timing``, with the tile's sign-off run of commit
8a80f2f and the parasitics of the top's 1.1 sign-off run, both final
netlists flat, at SS and FF in both modes::

  mode   corner ends in   setup ns   hold ns
  func   SS     tile        0.0558    0.0230
  func   SS     top         0.0455    0.0349
  func   FF     tile        0.3628    0.0067
  func   FF     top         0.2235    0.0173
  shift  SS     tile        0.3935    0.0230
  shift  SS     top         6.8809    0.0349
  shift  FF     tile        0.6459    0.0067
  shift  FF     top         7.2310    0.0173
  PASS flat timing

Every chain of both levels shifted intact; the scan table of the
integration notes (section Scan, Release 1.1) is this run's output. The
floorplan check reads the release's placed report, since the ECO keeps
every placement, and its chain count is that of the placed tile.

Sign-off of the top
-------------------

``signoff run signoff/rxeq_top_linkfix.toml -j 12 --record`` on checkout
b3e935c, whose top bench keeps the LMS start of the integration notes
(finding 33 of the design review), passed every check in 19 minutes::

  PASS  gatesim      22 of 22 items passed, 413 s
  PASS  drc          3 of 3 items passed, 925 s
  PASS  mutants      2 of 2 items passed, 1121 s
  SIGNOFF PASS rxeq_top_linkfix: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures are those of the run of commit 2f97a12 below, ``gatesim``
aside: no cell added or removed; setup +49.0 ps at SS
(``u_lane6/dec_data[16]`` to ``dec6_data[16]``), hold +17.3 ps at FF;
IR drop 0.695% VDD and 0.539% VSS; power 111.6 mW; bench 11 of 11 runs;
coverage 98.96% of lines and 95.24% of branches; mutants 29 of 30 and 17
of 20 control mutants; DRC, LVS, equivalence, crossings, sdc and levels
pass. The run wrote the top's rows of the project's record file.

The run of commit 2f97a12, before the bench kept that rule:

``signoff run signoff/rxeq_top_linkfix.toml -j 6 --record`` on checkout
2f97a12 (the released top's final database with the patched tiles merged,
the top bench split into one initial block per test) ran every check in
42 minutes and ended::

  FAIL  gatesim      20 of 22 items passed, 842 s
          fail synth/test=powerup: fails from seed1: BENCH FAIL: lane 0: phase error beyond 12 codes until lane cycle 4000 (at 6127.506 ns) ...
          fail final/test=powerup: fails from seed1: BENCH FAIL: lane 0: phase error beyond 12 codes until lane cycle 4000 (at 6127.506 ns) ...
  SIGNOFF FAIL rxeq_top_linkfix (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record

The failure is finding 33 of the design review (run Bench runs for the
register link ECO, section Top run ``+test=powerup`` from random start
states). Every other check passed, with these figures:

- frozen: no cell added or removed, ports, netlist and logic kept;
- slack: setup +49.0 ps at SS (``u_lane6/dec_data[16]`` to
  ``dec6_data[16]``), hold +17.3 ps at FF (``mgmt_in_data[29]`` into the
  parser), as in release 1.0 to within 0.7 ps;
- clocks: core clock mean arrival 514.7 ps at SS, port skew 20.4 ps, slew
  39.6 ps;
- IR drop 0.695% VDD and 0.539% VSS (limit 1.04%), each tile at the 12.16 mW
  of its own run; power 111.6 mW;
- bench: all eleven runs pass, ``powerup`` and ``lateresponse`` among them;
  coverage 98.96% of lines and 95.24% of branches; mutants 96.7% (29 of 30)
  and 85% of control mutants (17 of 20);
- DRC, LVS, equivalence, crossings, sdc and levels (the tile's run of
  commit 8a80f2f) pass.

Its figures were not committed to the project's record file, since the
run failed.

``make linkfix-flat-ir`` read that run and the tile's: flat static IR drop
0.991% at 1.0 x and 1.238% at 1.25 x the workload (``u_lane2``, VDD), as in
release 1.0, and every instance passes::

  instance  rail % at 1.00 % at 1.25  worst cell                             result
  u_lane2   VDD      0.991     1.238  u_lane2/clkbuf_2_0_0_clk_lane_regs     pass
  flat_ir_map: PASS

The tile's sign-off with the release bars, ``signoff run
signoff/rxeq_lane_linkfix.toml --release --out build/release/rxeq_lane_linkfix
-j 4`` on checkout 4ce63ee, whose tile inputs are those of 8a80f2f and
2f97a12, ended ``SIGNOFF PASS rxeq_lane_linkfix: 29 passed`` with every
figure equal to the recorded run (``record`` 17 of 17).

Release bars and hand-off
-------------------------

``signoff run --release`` on both ECO configurations, each with its own
``--out`` folder, on this machine's build at checkout 2459a03 (the top's
record rows committed), at a lower priority beside CI and a clean-clone
``make signoff``::

  SIGNOFF PASS rxeq_lane_linkfix: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxeq_top_linkfix: 31 passed; not applicable: antenna, rebuilt, faults

Both reports are marked as release runs, and ``record`` compared 17 of 17
figures of each level with the record file and found them equal. The
tile's run took 22 minutes at three cores and the top's 51 minutes at four,
``drc`` 45 of them.

``make handoff`` then collected the 1.1 views of both levels from the same
databases in ``build/handoff/`` (22 files with their sums; the tile's GDS
``0171a7e3...``, the top's ``712285d0...``), with the per-instance IR map
of ``make linkfix-flat-ir``, which read the top's passing run: 0.991% at
1.0 x and 1.238% at 1.25 x, every instance passing.

What was not run
----------------

- ``make signoff`` from a clean clone was run later, at commit 2459a03,
  which became release 1.1 (run Release 1.1 from a clean checkout).
- The sweeps of the tile's ``+test=fastcore`` and the top's new runs on the
  released RTL were run on the first form of the patch only (run Bench runs
  for the register link ECO).
