CI run
======

Since commit 374feb9 ``.ci/run`` runs four parts side by side, each at a
fixed thread count: ``make ci-function`` (four threads: document check,
model tests, model-to-RTL comparison, the benches of release 1.0 and of the
register link ECO at both levels, the four-state reset simulation), ``make
ci-formal`` (four jobs: ``make link-proof``, ``make link-review``, ``make
mutant-proofs``), ``make ci-mutants`` (four) and ``make ci-flow`` (three,
with four for the flow's stages). On a clean clone of commit 7e3aa1a with
an empty HOME, beside ``make signoff`` of a clean clone at eight threads,
``bash .ci/run`` exited 0 after 1,183 s (19.7 minutes, wall):
``ci-function`` 1,183 s, with the top's ECO bench (eleven runs, built in
minutes since the split of commit 2f97a12) now in it; ``ci-formal``
1,048 s, of which ``live_ratio3_patch`` took 1,092 s of solver time;
``ci-mutants`` 1,029 s; ``ci-flow`` 488 s. Every link proof and review task
ended as expected, the listed misses failing.

Since commit 8a1f2ba ``.ci/run`` runs five parts: the benches of the
register link ECO and of release 1.2 (``make linkfix-bench-lane``, ``make
linkfix-bench-top``, ``make precursor-bench``) left ``ci-function`` and
``ci-flow`` for ``make ci-benches``, which runs with three jobs of two
threads, and ``ci-formal`` takes five jobs. This session's machine ran
each part about twice as long as the previous one:

- On a clean clone of commit f3d3edf with an empty HOME and nothing else
  running, the four parts exited 0 after 3,235 s (54 min 12 s wall with
  the install): ``ci-function`` 2,427 s, ``ci-formal`` 2,062 s,
  ``ci-mutants`` 1,548 s, ``ci-flow`` 3,235 s, of which the tile's and the
  top's release 1.2 benches took 12 and 16.5 minutes and the tile bench's
  acquisition runs 8.5 minutes, one after another. A trial on commit
  33cd5ad beside model runs on four to ten processes took 50.5 minutes.
- On a clean clone of commit 8a1f2ba with an empty HOME and nothing else
  running, the five parts exited 0 after 1,623 s (27 min 26 s wall with
  the install): ``ci-function`` 1,370 s, ``ci-formal`` 1,318 s,
  ``ci-mutants`` 1,623 s, ``ci-flow`` 1,099 s, ``ci-benches`` 1,429 s.
  Every link proof and review task ended as expected, the listed misses
  failing.
- On a clean clone of commit 0374bbc (the lock study's retry, with its
  case in the model tests) the same way, the five parts exited 0 after
  2,524 s (42 min 21 s wall with the install): ``ci-function`` 1,327 s,
  ``ci-formal`` 2,524 s, ``ci-mutants`` 1,613 s, ``ci-flow`` 1,117 s,
  ``ci-benches`` 1,590 s. The link proof's task ``live_ratio3_patch`` ran
  from 06:46 to 07:23, about 36 minutes, with the same inputs that took
  ``ci-formal`` under 22 minutes in all on 8a1f2ba; why its time varies
  this much was not looked into.
- CI on commit 4eccde7 (documents only) failed after 1,656 s. Its printed
  tail held the logs of ``ci-flow`` and ``ci-benches``, both with exit 0,
  and not the part that failed. Two clean-clone trials of the same commit
  on this machine passed (36.2 minutes wall, and 1,694 s for the five parts
  in the second). The parts start side by
  side, and ``ci-formal`` (``make link-proof``) and ``ci-benches`` (``make
  linkfix-bench-lane``) both begin with ``make linkfix-src``. Each call
  patches in a folder of its own, then rsyncs it into ``build/linkfix/src``.
  Two rsyncs into that folder at once delete each other's temporary files.
  Two calls of ``make linkfix-src`` started together into an empty folder
  failed with rsync exit 24 ("file has vanished") in 20 of 80 calls over
  40 trials. Since commit e634b2c the rsync of ``linkfix-src`` and of
  ``precursor-src`` holds a lock on the folder (``flock``), and three calls
  started together failed in 0 of 60 calls over 20 trials. The failed
  part's own log is lost, so that this race caused the failure is the one
  cause found, not a shown one. ``.ci/run`` now prints the logs of the
  parts that failed after those that passed, then each part's exit line
  and the list of failed parts, so that the printed tail names a failure.
- On a clean clone of commit e634b2c the same way, the five parts exited
  0 after 2,223 s (37 min 25 s wall with the install): ``ci-function``
  1,362 s, ``ci-formal`` 2,223 s, ``ci-mutants`` 1,611 s, ``ci-flow``
  1,246 s, ``ci-benches`` 1,656 s. ``live_ratio3_patch`` took 28.5
  minutes, then ``make link-review`` and ``make mutant-proofs`` 8 more.
  Every link proof and review task ended as expected, the listed misses
  failing.
- Since commit 28d7784 ``make ci-formal`` runs ``make link-proof`` (five
  jobs) and beside it ``make link-review`` and then ``make mutant-proofs``
  (three jobs each), each branch a make of its own so that each sby keeps
  its own job count; ``make link-mutants``, which both branches call,
  writes its folder under a lock as ``make linkfix-src`` does. On a clean
  clone of 28d7784 the same way, the five parts exited 0 after 1,819 s
  (30 min 43 s wall with the install): ``ci-function`` 1,519 s,
  ``ci-formal`` 1,578 s (``live_ratio3_patch`` about 26 minutes, the other
  branch ended after 11), ``ci-mutants`` 1,753 s, ``ci-flow`` 1,323 s,
  ``ci-benches`` 1,819 s, the longest now. Every link proof and review task
  ended as expected, the listed misses failing, and the mutants' survivors
  are the six listed below.

On a clean clone of commit 9b261d0 (release 1.2's records and the edit
stage's edge blockages) with an empty HOME, at a lower priority (``nice
10``) beside the clean-clone ``make signoff`` of release 1.2 at eight
threads, ``bash .ci/run`` exited 0 after 1,502 s (25 min 11 s wall with the
install): ``ci-function`` 1,277 s, ``ci-formal`` 1,421 s, ``ci-mutants``
1,059 s, ``ci-flow`` 1,502 s. Two earlier trials of this session (commits
bf58a12 and 7337da2) are not counted: a process of the release build was
stopped by a pattern that also matched the CI clone's release 1.2 bench
run, and a folder of an unfinished trial was removed and cloned again
while its runs still wrote into it, which failed ``ci-function`` on files
that its signoff run had not written. The later commits change records and
documents; ``make doc-check`` passes on them.

On a clean clone of commit bd3f405 with an empty HOME, beside the release
1.2 tile sign-off run at eight threads, ``bash .ci/run`` exited 0 after
1,448 s (24 min 18 s wall with the install): ``ci-function`` 1,203 s,
``ci-formal`` 1,013 s, ``ci-mutants`` 1,035 s, ``ci-flow`` 1,448 s. The
later commits change the tile ECO's ``[frozen]`` table, records and
documents; ``make doc-check`` passes on them.

On a clean clone of commit 0a15a5a (release 1.2's present form of the
patch, whose benches ``make precursor-bench`` runs in ``ci-flow``) with an
empty HOME, beside the tile ECO's edit and route at eight threads, ``bash
.ci/run`` exited 0 after 1,598 s (26.6 minutes of parts, 26 min 51 s wall
with the install): ``ci-function`` 1,289 s, ``ci-formal`` 1,028 s,
``ci-mutants`` 1,119 s, ``ci-flow`` 1,598 s. The release 1.2 benches passed
(tile 16 of 16 runs, top 23 of 23). The later commits change the ECO's
cone copy, records and documents; ``make doc-check`` passes on them.

On a clean clone of commit 06eb7fe (release 1.2's first ECO trial and
release 1.1's cone script restored) with an empty HOME and nothing else
running, ``bash .ci/run`` exited 0 after 1,223 s (20.4 minutes, wall):
``ci-function`` 1,020 s, ``ci-formal`` 631 s, ``ci-mutants`` 884 s,
``ci-flow`` 1,223 s.

On a clean clone of commit 0c9bac9 (release 1.2's benches and the
``precursor-bench`` target in ``ci-flow``) with an empty HOME, beside the
release 1.2 tile ECO's routing at four threads, ``bash .ci/run`` exited 0
after 1,188 s (19.9 minutes, wall): ``ci-function`` 1,006 s, ``ci-formal``
572 s, ``ci-mutants`` 874 s, ``ci-flow`` 1,188 s, of which the release 1.2
benches at both levels and ``tests/precursor/run.sh`` (1,024 of 1,024
cases, 3 of 3 tracking runs) were the new part. The model tests include
the lane lock checks of ``model/test_lock.py``.

On a clean clone of commit 2459a03 (the top bench's controller keeping
the LMS start, the top's record rows) with an empty HOME, run at a lower
priority beside ``make signoff`` of a clean clone at eight threads and two
``signoff run --release`` runs, ``bash .ci/run`` exited 0 after 2,031 s
(33.9 minutes, wall): ``ci-function`` 1,813 s (the top's ECO bench 471 s
of it, 22 items), ``ci-formal`` 2,031 s, ``ci-mutants`` 1,463 s,
``ci-flow`` 749 s.

On a clean clone of commit 2a0db33 (the records of release 1.1 and the
start-up study) with an empty HOME and nothing else running, ``bash
.ci/run`` exited 0 after 1,040 s (17.5 minutes, wall): ``ci-function``
1,040 s, ``ci-formal`` 840 s, ``ci-mutants`` 910 s, ``ci-flow`` 423 s.
Every link proof, review and mutant proof task ended as expected.

On a clean clone of commit 127a44b (the new link proof tasks
``safety_release_data`` and ``live_ratio3_entered_before_low`` and three
more mutants in ``make link-review``) with an empty HOME, beside model
studies on up to six processes, ``bash .ci/run`` exited 0 after 1,316 s
(22.1 minutes, wall): ``ci-function`` 1,316 s, ``ci-formal`` 1,026 s,
``ci-mutants`` 1,130 s, ``ci-flow`` 594 s. The new tasks ended as
expected::

  link-proof: safety_release FAIL 0 147
  link-proof: safety_release_data FAIL 0 150
  link-proof: live_ratio3_entered_before_low FAIL 0 624
  ... summary:   failed assertion link_harness.\u_checker.live_ready at link_checker.sv:172.7-172.54 step 177
  link-proof: every task ended as expected

``pdr`` gave the mutant's liveness failure at step 177 here and at step
165 in two earlier runs of the target, since its traces are not the
shortest.

Earlier, in three parts:

``.ci/run`` runs three parts side by side, each at a fixed thread count:
``make ci-function`` (four threads), ``make ci-mutants`` (five) and ``make
ci-flow`` (four, with six for the flow's stages). On a clean clone of commit
75e041b (the top bench's start-up run and its records) with an empty HOME,
run at a lower priority beside the release run's top ECO stage at eight
threads, ``bash .ci/run`` exited 0 after 1,717 s (28.6 minutes, wall, which
the shared machine lengthened): ``ci-function`` 1,717 s (the top's bench
1,113 s of it, with 9 runs and 20 items), ``ci-mutants`` 1,550 s (the top's
mutants unchanged, 29 of 30, control 17 of 20), ``ci-flow`` 1,359 s. On a
clean clone of commit
fbe13f8 (the tile bench's second acquisition run) with an empty HOME and
nothing else running but a two-thread ``gatesim`` check of the tile for its
first ten minutes, ``bash .ci/run`` exited 0 after 1,347 s (22.5 minutes,
wall): ``ci-function`` 1,334 s (the top's bench 897 s of it),
``ci-mutants`` 1,258 s (the tile's mutants 119 s, the top's 1,134 s),
``ci-flow`` 975 s, with the tile's bench at 9 runs (13 items) and its
mutants unchanged (29 of 30, control 19 of 20). The commit after it changes
only documents, which ``make doc-check`` passes. On a clean clone of commit
a7059fd (the records of the rebuild) with an empty HOME and nothing else
running, ``bash .ci/run`` exited 0 after 1,367 s (22.8 minutes, wall):
``ci-function`` 1,342 s (the top's bench 833 s of it), ``ci-mutants``
1,285 s (the top's mutants 1,108 s), ``ci-flow`` 968 s. On a clean clone of
commit 02b07b8, ``bash .ci/run`` exited 0 after 1,257 s
(20.9 minutes, wall), while the tile's flow ran at eight threads on the same
machine: ``ci-function`` 1,244 s, ``ci-mutants`` 1,183 s (the top's mutants
1,066 s), ``ci-flow`` 880 s. On a clean clone of commit 9503ba1, the first
with the three parts, it exited 0 after 1,199 s (20.0 minutes), beside the
top's detailed routing.

Before the split into three parts, on a clean clone of commit 6ea4f70 (the
record of ``make signoff`` from a clean checkout), it exited 0 after 27.7
minutes (wall); on a clean clone of commit e13c800, with the machine shared
with a sign-off run of the top, after 30.3 minutes, and on a clean clone of
commit 8920563, which adds the top's views to the hand-off, after 31.7
minutes. Earlier runs passed on commits 914f25c (35.1 minutes) and 247a656
(32.5 minutes). From RTL freeze on, the bench steps also measure coverage.

The steps of the run on a7059fd:

=========================================  ==================================
step                                       result
=========================================  ==================================
document check, model tests                passed
model-to-RTL comparison                    0 mismatching edges on every output
bench and coverage, ``rxeq_lane``          8 runs pass (``acquire`` among
                                           them; 9 on fbe13f8), 24 symbols per cycle,
                                           latency 9 cycles, coverage 99.3% /
                                           94.4%
bench and coverage, ``rxeq_top``           8 runs pass, 24 symbols per cycle,
                                           latency 9 cycles, coverage 98.9% /
                                           95.0%
mutants, ``rxeq_lane``                     29 of 30, control 19 of 20 (170 s)
mutants, ``rxeq_top``                      29 of 30, control 17 of 20 (1,108 s)
survivors, ``make mutant-proofs``          every task ended as expected
four-state reset simulation                both levels pass
tile flow through placement                ``check_floorplan`` passed
                                           (55.3%, 518 pins, 5 chains)
``signoff run --early``, placed tile       SIGNOFF PARTIAL
``signoff run --early``, top netlist       SIGNOFF PARTIAL, 4 checks pass
                                           (``sdc`` among them)
scan shift simulation, placed tile         5 chains pass (701, 702, 699,
                                           700 and 118 flops)
own checks on bad inputs                   18 tests pass
=========================================  ==================================

Surviving mutants in the sign-off runs and in CI, each listed as a weakness
of the benches::

  rxeq_lane  rtl/lane_link.sv:283   u_link.lane_awake[1] stuck at 1
  rxeq_lane  rtl/lane_link.sv:284   constant bit inverted in the lane_awake reset branch (control)
  rxeq_top   rtl/lane_link.sv:284   lane_awake reset value inverted (lane 7)
  rxeq_top   rtl/eye_monitor.sv:164 'reset || !eye_run' stuck at 0 for last_tag (control)
  rxeq_top   rtl/lane_link.sv:224   accessing set value inverted (control)
  rxeq_top   rtl/lane_link.sv:212   lane_reset stuck at 0 for refuse (control)

The same six survive in the sign-off runs of both levels on commit
e617b99. Each was read against the interface chapter and run in a
differential simulation against the unchanged tile, with random link
traffic, random ``eye_ready``, resets of either domain and stopped lane
clocks (about 2.4 ms of simulated time, 14,000 lane resets, 2,400 core
resets and 45,000 eye results). No port differed, except that the
``refuse`` mutant raises ``link_req_ready`` one core edge later when a lane
clock restarts after a reset taken while it was stopped.

- ``lane_awake``: the result flush then ends one or two lane edges after
  the reset, on the synchronizer's reset value. The cut request reaches the
  core through synchronizers of the same depth, and a new eye result needs
  ``eye_run`` written after the reset and a whole dwell, so both versions
  agree by then.
- ``last_tag``: a stale tag matters only if ``eye_run`` goes 1, 0, 1 within
  five lane edges, which two register writes a link round trip apart cannot
  do.
- ``accessing``: an access starts up to one lane edge later, and the
  response follows one core cycle later, within the 64-cycle timeout that
  bounds it.
- ``refuse``: it is still set at the second edge of the internal reset, and
  ``link_lane_reset`` masks the one-edge difference while the clock runs.

No test was added for them, because each would have to fix a timing that
the documents leave free. The reasoning is not a proof, and the tool's
bounded proof did not decide them, so they stay listed as weaknesses of the
benches.

The scan shift simulation of the top needs a placed top, which CI does not
build, so CI checks the tile's chains only.
