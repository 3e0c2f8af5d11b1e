Make signoff from a clean checkout
==================================

``make signoff`` was run once on a fresh clone of commit 40abb2d, with an
empty HOME and ``build/`` as a link to an empty folder. Python packages were
installed as ``.ci/run`` installs them (``python3 -m venv build/venv``, then
``numpy``, ``pytest`` and ``docutils``), and the target was called as::

  make signoff PYTHON=build/venv/bin/python LANE_THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=8

It took 3 h 19 min on this machine (``/usr/bin/time``: 3:18:47 elapsed,
531% CPU, 12.5 GB peak resident in one process) and ended with exit status
2, because the top's sign-off step gives SIGNOFF OPEN and the step passes
only on SIGNOFF PASS. Every other step passed.

Steps and times
---------------

Times are read from the files that each step wrote.

=================================  ========  ================================
step                               minutes   result
=================================  ========  ================================
tile flow to GDS, ECO stage        46        router 0 violations
tile views, ``signoff run`` tile   11        SIGNOFF PASS, 28 checks
top flow to routing                44
top ECO stage, GDS, views,         33
hand-off
``signoff run`` top                49        SIGNOFF OPEN, 28 checks pass;
                                             open: ``lvs``, ``sdc``, each on
                                             its pending rows
``make flat-timing``               3         PASS
``make flat-ir``                   10        PASS
``make wells-check``               < 1       PASS, 252 and 2,744 n-well
                                             regions
``make scan-shift``                2         PASS, 5 tile and 36 top chains
``make reset-xprop``               1         PASS, both levels
``make lane-check``                < 1       PASS
=================================  ========  ================================

The tool's own lines::

  SIGNOFF PASS rxeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF OPEN rxeq_top (not signed off): 28 passed; open: lvs, sdc; not applicable: frozen, antenna, rebuilt, faults
  signoff: failed: signoff-top

The top's open items are the rows of ``signoff/pending``, each failing as
listed there::

  OPEN  sdc          24 of 28 items passed, 446 s
        fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.37] ns ...)
        fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns ...
        fail input_delay/shift: phy0_data[0], ... and 2301 more: no [[timing.port]] gives input_ns ...
        fail output_delay/shift: dec0_data[0], ... and 197 more: no [[timing.port]] gives output_ns ...
  OPEN  lvs          6 of 7 items passed, 618 s
        fail wells: 2016 n-wells reach no tap (fill every row): 316.224,136.89 um, ... and 2011 more

Figures
-------

Every figure in both report files equals that of the recorded runs (the
tile's fourth whole sign-off run and the top's second), apart from the
wall time of the RTL simulation: 94 figures of the tile and 95 of the top
were compared key by key. Among them: tile setup +31.6 ps at SS, hold
+7.8 ps at FF, IR drop 0.396%; top setup +54.4 ps at SS, hold +11.2 ps at
FF, clock slew 38.9 ps, IR drop 0.688%, DRC 0 and router 0 at both levels;
coverage 99.3% / 94.4% (tile) and 98.9% / 95.0% (top); mutants 29 of 30 at
both levels, control 19 of 20 (tile) and 17 of 20 (top). The flat timing run
gives setup +52.3 ps and hold +7.8 ps, ``phy*`` hold +34.7 ps at FF, and
50,513 endpoints timed with none unconstrained in each of the four sessions;
the flat IR run gives 0.956% at 1.0 times and 1.195% at 1.25 times
(``u_lane0``, VDD) and up to 1.46 times the summed map (``u_lane6``, VSS),
as in the records Flat timing of the top with the routed tiles and Flat
static IR drop of the top with the routed tiles.

Hand-off views
--------------

``build/handoff/SHA256SUMS`` was compared with that of the build on which
the recorded runs were made:

- equal: both levels' netlists, LEF abstracts, SDC files and the tile's
  three Liberty views;
- SPEF of both levels: only the ``*DATE`` line differs;
- GDS of both levels: the same number of records, all equal apart from the
  date records of the library and of each structure (compared record by
  record by a one-off Python comparison that is not kept in the project);
- the top's three Liberty views: the same lines in another order (the
  timing groups of the ``rst_lane*_n`` pins come out in another order),
  so the sorted files are equal.

The flow therefore repeats its layout exactly at eight threads from a
clean checkout.

Tool row retried
----------------

The ``wells`` item of the top was run again with the installed command
(signoff 1.6d) in this run and in a separate ``signoff run --only lvs`` on the
same database. Both give the same 2,016 n-wells without a tap, all inside
the eight tiles, while the tile's own run passes ``wells`` on the same tile
GDS and ``make wells-check`` finds every one of the top's 2,744 n-well
regions tapped. The row stays pending with its ``tool:`` reason.

Not done
--------

- The run judged the benches and RTL of commit 40abb2d; no file that it
  reads has changed since.
- The top is not signed off: the four ``sdc`` items wait for locked port
  budgets of the scan ports and the shift mode, and the ``wells`` item for
  the command.
