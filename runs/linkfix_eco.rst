Register link ECO of the tile
=============================

The register link ECO was built on a clone of commit 665897e with an empty
HOME and an empty ``build/``, by ``make signoff`` at eight threads. Release
1.0 was rebuilt first, and the ECO started from its repaired, routed tile
(``eco/6_final``). The tile's sign-off run was repeated on commit f824ed7,
after the link's synchronizer clears were listed in the configuration, on
the same build. The top's merge, views and sign-off run did not complete in
this run (see What was not run).

Edit, repair and names
----------------------

The cone copy (``flow/rxeq_lane/linkfix_cones.py``) compared the patched
synthesis with the routed tile and changed only ``u_link``. The tool's own
lines::

  linkfix: 5 registers added, 0 removed, 11 changed, 0 boundary nets changed, 36 cone cells
  linkfix: 16 dead cells removed
  linkfix: 41 cells added
  linkfix: 71 nets to route again

The release's repair round (``flow/rxeq_lane/eco.tcl``, unchanged) ran
twice. The first round fixed the new slew and hold paths and left one setup
path on ``u_link/noted``, which the second round closed with VT swaps::

  eco: worst setup 18.6 ps, worst hold 7.1 ps, 18 slew and 0 capacitance violations
  [INFO RSZ-0039] Resized 3 instances.
  [INFO RSZ-0038] Inserted 18 buffers in 12 nets.
  [INFO RSZ-0032] Inserted 50 hold buffers.
  eco: 133 nets to route again
  eco: worst setup -156.5 ps, worst hold 9.6 ps, 0 slew and 0 capacitance violations

  [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
  [INFO RSZ-0032] Inserted 2 hold buffers.
  eco: 12 nets to route again
  eco: worst setup 17.6 ps, worst hold 10.0 ps, 0 slew and 0 capacitance violations

The names stage gave six changed registers back their start names
(``linkfix-names: 6 registers renamed``), and the synthesis netlist that the
equivalence check reads was renamed to match. The final report::

  6_final: 20221 cells, 2794.3 um2, utilization 57.3%, SLVT 20.5%
  taps: 36.8 um2, utilization with taps 58.0%

``make linkfix-abstract`` found the new abstract equal to the released one
apart from dates, so pins, pin order and outline stand.

Sign-off of the tile
--------------------

``signoff run signoff/rxeq_lane_linkfix.toml -j 6 --record``::

  SIGNOFF PASS rxeq_lane_linkfix: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The first run, on commit 665897e, failed ``crossings`` because the request
and acknowledge synchronizers are cleared by the link reset (``refuse`` and
``cancel``), which the configuration did not list. Both are registers of
the receiving domain. The entry now names them in ``gated_by``.

``frozen`` passed with 111 cells added, 16 removed, none resized or moved
and 264 nets rerouted, inside the targets of 150, 30 and 330.

Worst path of each mode and corner, before (release 1.0) and after::

  mode   corner  check   release   ECO
  func   SS      setup   17.8 ps   17.6 ps
  func   SS      hold    23.0 ps   26.2 ps
  func   TT      setup  121.2 ps  122.9 ps
  func   TT      hold    15.7 ps   16.0 ps
  func   FF      setup  169.4 ps  172.6 ps
  func   FF      hold     6.7 ps   10.0 ps
  shift  SS      setup  393.3 ps  392.8 ps
  shift  SS      hold    23.0 ps   26.2 ps
  shift  TT      setup  564.3 ps  564.1 ps
  shift  TT      hold    15.7 ps   16.0 ps
  shift  FF      setup  646.6 ps  645.6 ps
  shift  FF      hold     6.7 ps   10.0 ps

The release column is run Tile at the 58% outline, the ECO column ``scripts/timing_excerpt.py`` on this run.
Other figures: IR drop 0.437% of VDD, power 12.156 mW, router 0
violations, DRC 0, coverage 98.6% of lines and 93.7% of branches, mutants
93.3% and 90.0% of control mutants.

Mutants of the patched link that survive::

  survivor 23 (all): lane_link.sv:333: u_link.lane_awake[1] stuck at 1
  survivor 26 (all): lane_link.sv:255: the value after 'noted <= 1'b1;' inverted
  survivor 93 (control): lane_link.sv:279: u_link.lane_enter stuck at 0 as the condition of 'acknowledge <= 1'b0;'
  survivor 95 (control): lane_link.sv:334: bit 0 of a constant inverted in 'if (lane_reset) begin'

None of them has a killing test yet, and none was proved equivalent.

What was not run
----------------

- The top's merge failed in the ``make signoff`` run because the merge step
  had no log folder. It passed after the fix, and ``linkfix-top-views`` and
  ``linkfix-top-report`` were written, but they were not read for this
  record.
- The top's sign-off run was stopped while its bench compiled. The top
  bench with the new runs (``+test=powerup``, ``+test=lateresponse``) takes
  over an hour to compile at ``-O1``, where the released bench takes
  minutes, and the cause was not found. CI runs the tile's new bench runs
  only.
- The own checks on 1.1 (flat timing and IR, scan shift, four-state reset,
  n-well taps, SLVT share) and ``make handoff`` were not run.
- Finding 25 of the review table (a request dropped after a late reset with
  a slow lane clock) is open, so the handshake is not final and release 1.1
  was not made.
