Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the block implementation specification, the plan and the
locked limits. Each finding came with a failing case worked through the
plan, and the plan was changed as the fix column says. No requirement was
eased. A second review of the changed plan found the four cases in the
second table, and its decisions are in the specification.

A finding is high when it gives a wrong result, a hang or a sign-off failure
in normal use, medium when it does so in a special case or misses a target,
and low when only a reported figure is wrong. Bench runs are named by their
plusarg, on ``tb/rxeq_lane_tb.sv`` (lane) or ``tb/rxeq_top_tb.sv`` (top). The
status column gives the result of the named bench runs and placed runs at the
commit that the README names for its figures.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - With the phase detector's error sliced against the full feedback, its
       first Mueller-Muller term is the LMS update of h1 and averages zero
       once LMS converges. The detector then senses only the pre-cursor and
       drifts. For a Gaussian pulse (sigma 0.6 UI) its mean stayed near -1
       from +0.3 to -0.4 UI, and the main cursor fell from 1.00 to 0.41.
     - high
     - A second error slicer per symbol serves the phase detector, with h1
       left in its threshold. The LMS error keeps the full feedback.
     - ``+test=lock`` (lane). With a phase-dependent pulse and adaptation on
       for 50,000 cycles, the lock code stays within 3 codes of the point
       where h(1) = h(-1) and equals the lock code with LMS frozen.
     - passes (``+test=lock``, lane and top); model study 0.15 codes
   * - 2
     - The top's lane-port budgets count from the clock port's edge, and the
       top has no lane-clock register, so the tile's insertion falls inside
       them. At FF, sample data reached the tile about 35 ps after the edge
       and the S0 clock 95 to 135 ps after it, so hold failed by 55 to
       100 ps on 2,304 bits. At SS the decision path needed 437 to 487 ps
       against 483 ps.
     - high
     - The tile's lane ports are constrained against its clock pin with the
       top's paths taken out, hold is repaired in the tile beside S0, the
       lane tree is shallow, the tile's lane output budgets also hold the
       top's clock path to the tile (450 ps and 510 ps), and decisions cross
       only the north strip.
     - The flat timing run at SS and FF on every path from ``phy*`` and to
       ``dec*``, then ``signoff run --only timing`` on ``rxeq_top``. Placed
       timing of both levels under ``runs/``.
     - closed: the flat timing run (``make flat-timing``, both levels' final
       netlists and parasitics) meets setup and hold on every ``phy*`` and
       ``dec*`` path at SS and FF in both modes, least setup 52.3 ps and
       least ``phy*`` hold 34.7 ps (run Flat timing of the top with the
       routed tiles)
   * - 3
     - The link had no reset status and its only reset synchronizer ran on
       the lane clock. A broadcast write reached lane 5 with ``clk_lane5``
       stopped, was never acknowledged, and ``mgmt_in_ready`` stayed low
       until a core reset.
     - high
     - ``link_lane_reset`` comes from a core-clock synchronizer of the raw
       lane reset, and the parser fails accesses to a lane in reset at once.
       An access without an answer within 64 core cycles fails and sets a
       sticky status bit.
     - ``+test=lanedown`` (top). Stops ``clk_lane5`` mid-packet with its reset
       high and then low, sends a broadcast write, a lane 2 read and a
       histogram read, expects an error for lane 5 within 64 cycles and
       correct answers elsewhere, then restarts the clock and checks the
       first access after.
     - passes (``+test=lanedown``)
   * - 4
     - A core reset cleared the link's synchronizers while the lane still
       held its acknowledge. A read accepted in the first cycle after the
       reset completed against the stale acknowledge with the previous
       read's data, and responses ran one behind. An eye result taken twice
       doubled its histogram bin.
     - high
     - Handshake synchronizers reset to the value that means the other side
       is busy, and a side starts a transfer only when it sees the other
       side idle. Held data has no reset. A transfer in flight at a reset is
       dropped or answered with an error, never repeated or stale.
     - ``+test=resets`` (lane, top). Each reset alone is pulsed for one and
       for several cycles at offsets of 0 to 20 ns from a read, a write and
       an eye result, each followed by an access in the first cycle after
       the reset, and checked against the model. ``+test=link`` (lane)
       covers back-to-back accesses.
     - passes (``+test=resets``, ``+test=link``)
   * - 5
     - A register group behind a clock gate enabled only by its update
       strobe got no clock edge in reset. A frozen h1 override survived a
       lane reset, power-up values stayed random, and the four-state
       simulation could pass by chance.
     - high
     - The gate of a group with a reset opens on the group's enable or on
       the internal reset. Groups of held data are the exception (second
       review, case 2).
     - ``+test=registers`` (lane, top), on RTL and netlists. Writes every
       gated register to a value other than its reset value, resets each
       domain alone and reads them all in the first access after.
     - passes on RTL and on the synthesized and final netlists of both
       levels from random start states (``+test=registers``, gate simulation
       of both levels' whole sign-off runs)
   * - 6
     - With a plain two-stage reset synchronizer, ``mgmt_in_ready``, the link
       handshakes, ``eye_valid`` and ``dec_valid`` stayed active for three
       edges after the reset input fell, and words taken then were lost
       without a response.
     - medium
     - Each reset synchronizer asserts at once and releases on its clock,
       and is left out of the chains. As changed by the second review
       (case 3), the internal reset behind it gates every ready and valid,
       so a port stops in the cycle in which its logic enters reset. A word
       taken at the three edges before is a transfer in flight that the
       reset drops, which the opening no-op of finding 7 covers.
     - A bench assertion in every run of both benches that no handshake
       completes while a domain's internal reset is asserted, nor later than
       the third edge after its raw reset falls. ``+test=resets`` asserts
       each reset at swept clock phases in traffic.
     - passes (assertion in every run)
   * - 7
     - A lane 2 write of eight words was cut by a core reset after word 3.
       The parser left reset expecting a header and decoded word 4, a tap
       value, as a broadcast write.
     - medium
     - After a core reset the parser discards input through the first
       ``mgmt_in_last``, and the controller opens with a no-op. A header
       whose count disagrees with ``mgmt_in_last`` gets a format error and is
       skipped to ``mgmt_in_last``.
     - ``+test=packets`` (top). Pulses ``rst_core_n`` at every word position of
       multi-word writes and reads while the controller model goes on, and
       checks that no register changes and that later packets are answered.
     - passes (``+test=packets``)
   * - 8
     - The monitor slicer at S1 could not subtract feedback from decisions
       resolved at S4. With main cursor 16, h1 10, h2 5 and an offset of
       +4, every symbol after (-1, -1) counted as a mismatch, 12.5% at a
       point whose true rate is zero. A dwell that started at the offset
       step also counted four words sliced at the previous offset.
     - medium
     - The monitor sample is delayed to S5 and sliced against the offset
       plus the feedback that the resolved decisions choose. A dwell counts
       only words sliced at its own point, after the PHY's settling time.
     - ``+test=eye`` (lane). On that channel every dwell count, the first
       after each step included, is compared with the reference model, and
       the eye reads zero inside its open region.
     - passes (``+test=eye``); model study exact
   * - 9
     - The south third of the tile (34 um by 45 um) holds about 894 um2 of
       cells at 58%. The round trip needs about 1,570 scan flip-flops
       (573 um2) and, with the slicers, merge and error slicers, 970 to
       1,110 um2.
     - medium
     - The round trip takes the south half, and LMS, threshold generation,
       eye counting, registers and the link move north. The region is sized
       from the first synthesis.
     - Region-utilization report under ``runs/`` after global placement of
       the tile, with the round-trip cells at about 60% or less.
     - passes: 55.2% after global placement
   * - 10
     - The 48-input phase detector sum needs 9 carry-save levels,
       49 + 9 x 52 ps plus about 200 ps for the final add, 717 ps. With
       clock-to-output, setup, uncertainty and derate the stage takes
       943 ps against 931 ps, and the LMS sums share it.
     - medium
     - The sums take two stages, over groups of six symbols and then over
       the word. The latency becomes 9 cycles (10 with ``TAPS`` = 3), within
       11.
     - Placed-timing report under ``runs/`` for ``cdr_pd`` and ``lms_adapt``
       at SS, and ``+test=latency`` (lane, top) for ``cdr_latency_cycles``.
     - passes at placement (225 ps or more); latency 9 (``+test=latency``)
   * - 11
     - Sign-off spreads each tile's power over its pins, but 70 to 75% of
       its current flows in the south part. A sheet model of the top grid
       with that concentration raised the peak drop over tiles 1, 3, 4 and
       6 by 1.5 to 1.7 times, so a summed map reading 3.0% could hide 3.3
       to 3.6%.
     - medium
     - The per-instance map comes from a flat analysis with every tile's
       cells and grid in place and each instance's power, held to 2.4% at
       1.0 times the power. The top's own limit is tightened if its share
       proves understated.
     - The flat IR run, compared with the summed map at every instance.
     - met, and the shares split again: on the first routed levels the flat
       run read up to 1.46 times the summed map, and the locked limits now
       give the tile 0.60% and the top 1.04%. On the rebuilt databases the
       flat run reads at most 0.991% at 1.0 times and 1.238% at 1.25 times
       (``u_lane2``, VDD) and up to 1.31 times the summed map; the tile reads
       0.437% and the top 0.694% (runs Flat static IR drop of the top with
       the routed tiles, Top around the tile at the 58% outline)
   * - 12
     - About eight cycles pass after reset before the first ``dec_valid``, so
       a 20,000-cycle run read 23.990 symbols per cycle against the minimum
       of 24.
     - low
     - The figure counts each lane from its first ``dec_valid`` to the end of
       the run, and the bench fails if ``dec_valid`` drops inside that
       window.
     - ``+test=workload`` (lane, top), which prints the figure for each lane
       and the least of them.
     - passes: 24 (``+test=workload``)

The same review found the one-cycle select loop, the two-stage merge, the
SRAM arithmetic, the tile outline at 58%, the south-edge pin pitch on M5,
the core-clock link budget, and the SLVT and cell limits sound.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - A read of a lane times out while the lane clock is paused. The
       parser then sends the next request, and the late acknowledge of the
       first read completes it with the old data.
     - high
     - The link keeps ``link_req_ready`` low until the timed-out transfer's
       acknowledge returns or a reset clears it, and the parser accepts a
       response only while it waits for the response of an accepted
       request. The 64-cycle timeout counts from the presentation of the
       request, the wait for ready included.
     - ``+test=lanedown`` (top). Pauses a lane clock in mid-read and checks
       that the next request gets its own data.
     - passes (``+test=lanedown``)
   * - 2
     - With every clock gate opened by reset (first review, finding 5), a
       register of held link data loads its input during a reset of its own
       side while the other side may still be reading it.
     - high
     - Registers without a reset load only on their own load enable, never
       on reset, and that enable is blocked during reset.
     - ``+test=resets`` (lane, top) pulses each reset at every cycle of a
       transfer.
     - passes (``+test=resets``)
   * - 3
     - The reset synchronizer's output asserts when the raw reset falls, so
       the ready and valid outputs and the synchronous logic that it drives
       change in mid-cycle, and a running neighbour on the same clock can
       sample the change inside its setup window.
     - high
     - Each synchronizer is followed by two plain flip-flops, and only that
       delayed reset drives synchronous resets, ready and valid gating and
       clock-gate enables. A port stops accepting at the third edge after
       the raw reset is asserted, in the cycle in which its logic enters
       reset, and a word accepted at the two edges before is dropped as a
       transfer in flight. This replaces the fix of finding 6.
     - The bench assertion of finding 6, stated against the internal reset
       and the third edge after the raw reset falls, in every run.
       ``+test=resets`` (lane, top).
     - passes (assertion in every run)
   * - 4
     - Eye results of lanes that are not selected had no defined fate. A
       lane that sweeps while another is selected offers a result that
       nothing takes, and once that lane is selected its old result is added
       to the new histogram.
     - medium
     - The top keeps ``eye_ready`` high for every lane that is not selected,
       and for the selected lane while a clear or BIST runs, and discards
       those results. The sweep must be stopped before a clear or a change
       of the selected lane.
     - ``+test=hist`` (top).
     - passes (``+test=hist``)

Review of the closure limits
----------------------------

The limits changed at RTL freeze (budgets for the top's scan ports and its
shift mode, IR shares split again from the flat run, and the tile's outline
goal) were read against the requirements, the constraints and the records
before they were locked.

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - The top's SDC times ``scan_in[32..35]`` and ``scan_out[32..35]``
       from the ``clk_core`` port edge. Judged against the mean clock
       arrival instead, each input's 930 ps (2 ns in shift) loses the core
       insertion of about 500 ps and each output's minimum gains it, so
       eight ports fail in both modes, which only the whole run shows.
     - high
     - Every chain port is timed against its clock port's edge in both
       modes.
     - Whole sign-off run of the top, items ``sdc:input_delay`` and
       ``sdc:output_delay`` in both modes.
     - passes: ``sdc`` 28 of 28 items in the top's whole sign-off run (run
       Top around the tile at the 58% outline)
   * - 2
     - The outline script steps the tile's width by 0.432 um. At a height
       of 137.16 um the nearest dies are 4,977 and 5,037 um2, both outside
       a window of 4,982 to 5,032 um2, so no build could meet that goal.
     - high
     - The window is one percent each way, 4,960 to 5,060 um2.
     - Whole sign-off run of the rebuilt tile, goal ``die_area_um2``.
     - passes: 5,036.5 um2 in the tile's whole sign-off run (runs Tile at
       the 58% outline, Top around the tile at the 58% outline)
   * - 3
     - The tile of the last sign-off run is 4,740 um2, so its run fails
       the new goal and the top's ``levels`` check follows it.
     - medium
     - The goal stands on the pending list with its figure until the
       rebuilt tile lands.
     - Sign-off run of the tile after the rebuild.
     - closed: the rebuilt tile passes the goal and the row is removed

The IR shares were found sound: 1.46 x (0.60 + 1.04) = 2.39% at 1.0 times
the workload, within 2.4%.

Review of the wider tile's floorplan
------------------------------------

The tile's outline at 58% (36.720 x 137.16 um) and the top's floorplan
around it were read by a reviewer who had no part in them, with the
requirements, the plan, the locked limits, the floorplan scripts and the
earlier databases. The fixes went into the scripts before the rebuild.

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - The committed bump map and feed points describe an older die (8 x 4
       bumps, the first at 28.904, 14.370 um). The wider row gives a die of
       421.632 x 180.9 um and 9 x 4 bumps from 10.816, 15.45 um. Every old
       feed point still lands on a strap of its own net, so neither the
       top's IR check nor the flat run would notice, and ``make signoff``
       never regenerates the files. In the new grid the first column's VDD
       pads also cover only two VDD M9 straps.
     - high
     - ``top-bumps-check`` writes the files again from the floorplan and
       fails when the committed ones differ; the top's placement and its
       sign-off step depend on it. ``bumps.py`` fails on a pad that covers
       fewer than three straps of its net each way, and the M9 VDD straps
       sit a quarter pitch east of the bump columns.
     - ``make top-bumps-check`` on the new floorplan (failed on the old
       files, then regenerated).
     - fixed: ``make top-bumps-check`` passes on the rebuilt floorplan
       (9 x 4 bumps, 162 feed points a rail)
   * - 2
     - With the tile's power entry removed from the top's configuration,
       the flat IR script took the tiles' share of the top's power as zero,
       gave about 97 mW to the top's own cells and counted the tiles again,
       about 208 mW against 112 mW.
     - medium
     - Without an entry the script takes each tile's power from the tile's
       own sign-off run, as the command does.
     - ``tests/test_flat_ir.py``, a configured tile figure other than the
       run's must fail; flat IR run on the rebuilt databases.
     - fixed: the case passes (``make flat-ir-test``, 18 cases), and the
       flat run on the rebuilt databases counts each tile at 12.14 mW, 111.47 mW
       in all
   * - 3
     - The M7 pitch over the tiles is 4.8 um (75 tracks), and VSS sat half a
       pitch from VDD, 37.5 tracks, so every VSS strap was off the M7
       tracks.
     - low
     - VSS sits a whole number of tracks after VDD (37 tracks, 2.368 um).
     - The top's placed report fails on any M7 strap off its track (failed
       on 87 of 174 shapes with the old grid).
     - fixed: the rebuilt top's placed report finds all 174 M7 strap
       shapes on their tracks
   * - 4
     - ``pins.tcl`` kept M5 pin centres 0.064 um from a strap, a 0.070 um
       gap against the 0.072 um wide-metal spacing, for eight pins, and the
       nearest-free-track rule left six south pairs on adjacent tracks,
       ``clk_lane`` beside ``phy_phase[5]`` among them.
     - low
     - The clearance is 0.084 um, and each layer's pins are spread evenly
       over its free tracks (at least three free M5 tracks between pins on
       the south edge).
     - ``scripts/check_floorplan.py`` fails on an M5 pin within 0.072 um
       of a strap or two pins of a layer on adjacent tracks (CI,
       ``make lane-check``).
     - fixed: ``check_floorplan`` passes on the placed tile (CI) and its
       cases pass
   * - 5
     - The tile pitch is eight M5 strap pitches, so the top's M5 straps in
       the strips fell at the same place under every tile, 144 tile M5
       pins within 0.072 um of them, and those ports could not run straight
       in on M5.
     - low
     - The top's M5 straps take their offset from the tile's own M5 columns
       by query of the tiles' origins.
     - The top's placed report fails on a tile M5 pin beside a top M5 strap
       (failed on 144 pins with the old grid).
     - fixed: the rebuilt top's placed report finds no tile M5 pin beside
       a top M5 strap
   * - 6
     - The placed tile reads 55.3% against 58 +- 3%, 0.3 points from
       failing, because the check still assumed an outline sized on the
       synthesized cells.
     - low
     - The placed tile must be at most 58% and at least 53%, its outline
       must equal the outline rule, and the routed tile, taps included,
       must be within 58 +- 1% (``make lane-check-routed``).
     - ``tests/test_check_floorplan.py``; ``make lane-check`` in CI and
       ``make lane-check-routed`` in ``make signoff``.
     - fixed: placed 55.3%, routed 57.8% with taps (``make
       lane-check-routed`` passes)

The reviewer found sound: the outline arithmetic and the goal, the pin
counts against the free tracks, the M5 strap reach (at most 2.54 um of rail
to a strap), the round-trip fence, the channels (6.48 um, and 6.91 um at the
west end), the SRAM orientations, the IR shares, the timing budgets across
the boundary, and the shared tap master as a cell.

Review of the register link ECO
-------------------------------

The plan for release 1.1 (section Register link ECO of the specification)
was read for faults in normal operation, at resets, clock stops and mode
changes, and against the time and timing budgets. The plan was changed as
each fix says.

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 16
     - The top keeps its released layout, so a ``[frozen]`` start of that
       layout compares the final database with itself, and every kept item
       fails. At the tile, removing the old cones' gates removes start cells,
       so keeping placement and logic fails on any functional ECO.
     - high
     - The top's start is its released final netlist, keeping ports,
       netlist and logic, with no cell added or removed. The tile keeps
       placement, clock tree, logic, pins, pin order and outline, lists the
       link's changed cells as exceptions with their reason, and bounds the
       cells added and removed and the nets rerouted.
     - Whole ECO sign-off runs of both levels, check ``frozen``.
     - passes: tile ``frozen`` 7 of 7 (111 cells added, 16 removed, 264 nets rerouted, none resized or moved) in run Register link ECO of the tile; the top run was not completed
   * - 17
     - The top's design file names ``rtl/lane_link.sv``, so its bench,
       coverage, mutants, gate simulation and four-state reset simulation
       would run the released link while its layout holds the new one, and
       the ``levels`` check would not see it. New lane registers also change
       the length and polarity of chains 4N to 4N+3 in every instance.
     - high
     - Every design file of the ECO names the patched copy in
       ``build/linkfix/src``. The top's bench runs for the ECO are part of
       the patch. The scan table of the integration notes is generated from
       the 1.1 databases.
     - Top ECO sign-off ``bench``, ``gatesim`` and ``mutants``, the
       four-state reset simulation and the scan shift simulation on the 1.1
       file lists and databases.
     - open: the tile's ``bench``, ``gatesim`` and ``mutants`` pass on the patched copy; the top's whole run, the four-state reset simulation and the scan shift on 1.1 were not completed
   * - 18
     - A new scan link or synchronizer stage a few microns from its
       neighbour is a hold path at FF, with +6.7 ps of hold left in the
       tile. The router also moves neighbouring wires and clock trunks.
       ``link_req_ready`` is combinational, so copying only register cones
       would leave it unchanged.
     - medium
     - The cones of changed outputs are copied too. The ECO ends with the
       release's repair round (design, setup and hold, unchanged cells
       locked) and is judged on the whole tile after detailed routing. The
       slack targets are the limits, with the release's figures beside them.
     - Tile ECO sign-off ``timing`` and ``equiv``, and the ECO run record
       with slack before and after.
     - passes: tile ``timing`` and ``equiv`` pass, setup +17.6 ps at SS and hold +10.0 ps at FF (release +17.8 and +6.7 ps), run Register link ECO of the tile
   * - 19
     - With free clocks a lane clock that stops after a request is accepted
       never answers it, so "exactly one response" fails on any correct
       link. ``link_lane_reset`` takes two core edges, so "ready low while
       the lane is in reset" fails at the nominal ratio. With the link alone
       a free ``access_done`` acknowledges an access that never started.
     - medium
     - The proof covers the tile's link with both reset synchronizers and
       the register file cut so that an access completes only after it
       started. Safety: at most one response, ready low in core reset and
       while ``link_lane_reset`` is high, and a request accepted during the
       lane's own reset neither carried out nor answered. Liveness only
       with a stated clock fairness bound and no reset.
     - ``make link-proof``: fails on the released RTL with the recorded
       trace and passes on the patch.
     - passes: the release fails ``response_data`` at step 24 with the recorded fault, the patch proves every task (record Register link proof)

Review of the new link handshake
--------------------------------

The first candidate of the new handshake (a cancel round in which the core
raised ``cancel`` on a blocked lane and dropped it on a noted one) was
given, with the interface chapter's rules, to a reader who had no part in
it. The findings below are against that candidate. The link reset
handshake of the specification replaced it, and the same proof covers
every case.

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 20
     - Nominal clocks. A core reset starts a round, the lane clock stops with
       the lane open, and a raw lane reset pulses during the stop. On
       restart the lane runs two edges before its reset acts, notes the
       cancel, and resets. The core drops ``cancel`` on that stale noted
       state, sees the lane between two rounds, accepts a request, abandons
       it on the second round, and the lane still carries it out; the next
       request is answered with its data, and every later one with the data
       of the one before.
     - high
     - Both sides go through a link reset together, each reads the other's
       lines only from its fourth edge in link reset, and the request and
       acknowledge synchronizers are held clear in link reset.
     - ``make link-proof``, task ``safety_patch`` (any clock stop and reset
       at any time).
     - passes: every task of ``make link-proof`` ends as expected
   * - 21
     - Two core resets close together with the core clock two or more times
       faster than the lane clock leave a one-cycle low on ``cancel``. The
       lane takes it for the end of the round, the core opens on a noted
       state of the earlier round, and an accepted request is never carried
       out or answered, with both clocks running and no further reset.
     - medium
     - As 20.
     - ``make link-proof``, tasks ``safety_patch`` and ``response_patch``.
     - passes: every task of ``make link-proof`` ends as expected
   * - 22
     - Rule 5 of the Register link section (ready only after the round that
       follows every reset) and rule 6 (a request accepted while the lane's
       internal reset is asserted is dropped) left open whether ready may
       rise before the core has seen the lane's own reset.
     - low
     - Rule 6 now says what holds from the core's view: a request still
       outstanding when ``link_lane_reset`` rises gets no response, and one
       accepted during the lane's internal reset is neither carried out nor
       answered.
     - ``make link-proof``, assertions ``response_not_reset`` and
       ``access_not_reset``.
     - passes: every task of ``make link-proof`` ends as expected
   * - 23
     - The specification's table said the core waits while the lane is
       releasing, but ``link_req_ready`` ignored ``noted``.
     - low
     - The table of the link reset states says the core opens when it sees
       the lane left (``refuse`` low, ``noted`` high).
     - Reading of the table against ``lane_link``.
     - fixed in the specification
   * - 24
     - A request whose acknowledge had reached the core before
       ``link_lane_reset`` rose is answered after the lane's reset, with its
       own data, which rule 6 as first worded forbade.
     - low
     - Rule 6 reworded as in 22.
     - ``make link-proof``, assertion ``response_data``.
     - passes: every task of ``make link-proof`` ends as expected

Second review of the new link handshake
---------------------------------------

The link reset handshake of the specification, as patched, was given with
the interface chapter's rules and the proof to a second reader who had no
part in it. The proof's safety tasks were run again with free resets and
both synchronizer models, and pass. The findings below stand against the
patch as built.

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 25
     - Lane clock slower than the core clock (ratio up to three). A reset
       of either side in the last edges of a link reset makes the core drop
       ``cancel`` for one cycle and raise it again. The lane sees the low
       late, leaves, and then takes the high for a new round. The core has
       meanwhile opened and accepted a request, which is dropped with no
       access and no response, with no reset after the accept. Rules 3 and
       5 of the Register link section fail. No wrong data is delivered.
     - high
     - A round number: the core's ``episode``, which the lane copies into
       ``echo`` when it notes the round. The lane leaves only on a low of
       ``cancel`` with the noted ``episode``, the core leaves only on a
       noted state with its own, a core that enters after leaving takes the
       other ``episode``, and after a core reset the core chooses it from
       the lane's ``echo`` (section Resets and the link of the
       specification).
     - ``make link-proof``, task ``live_ratio3_patch`` (failed at step 48 on
       the first form of the patch).
     - passes: ``live_ratio3_patch`` and ``live_nominal_patch`` prove
   * - 26
     - With a synchronizer that resolves late, a response takes up to 20
       core cycles within a ratio of three and 7 at the nominal ratio, more
       than the 16 and 6 of rule 3.
     - low
     - Rule 3 gives 7 and 20 core cycles, and 6 and 16 when no synchronizer
       resolves late.
     - ``make link-proof``, tasks ``response_metastable_patch`` and
       ``response_nominal_metastable_patch``.
     - passes: both prove
   * - 27
     - The response task's clock model (each clock within three steps)
       covers a ratio of three only with coincident edges.
     - low
     - An edge-count model of a ratio of up to three at any phase.
     - ``make link-proof``, task ``response_ratio3_patch`` (N = 16).
     - passes
   * - 28
     - ``link_req_ready`` can rise while the lane's internal reset is still
       asserted, before that reset's link reset, when the lane clock is
       stopped or slow around a raw lane reset. Rule 6 drops such a request,
       but rule 5 and the text under the rules say ready waits for the link
       reset.
     - low
     - Ready can be high when the lane's reset begins, since the core sees
       it two core edges later. Rule 5 now says so, and that ready does not
       rise again, once ``link_lane_reset`` has risen, until the lane's
       reset has ended and both sides have been through their link reset.
     - ``make link-proof``, task ``probe_patch``, assertion
       ``probe_ready_lane_reset`` (failed at step 39 on the first form of
       the patch).
     - passes: ``probe_patch`` proves
   * - 29
     - A response decided on the edge before ``link_lane_reset`` rises
       appears while it is high, although rule 6 says such a request gets no
       response. The parser ignores it, as in release 1.0.
     - low
     - ``link_rsp_valid`` is gated with ``link_lane_reset``, and rule 6
       says that no response appears while it is high.
     - ``make link-proof``, assertion ``response_lane_up`` (failed at step
       46 of ``safety_patch`` on the first form of the patch).
     - passes: every safety task proves it

Third review of the link handshake
----------------------------------

The round number that answers finding 25 was given, with the specification
and the interface rules, to a third reader who had no part in it. The
reader's probes are in ``make link-review`` (``formal/link_review.sby``):
ready after a lane reset that the core has seen and after a core reset,
the core leaving only on a real noted state, the held data steady while it
is read, and a raw lane reset that reaches the lane a step late. Every probe
proves on the patch with both synchronizer models, and fails on two mutants
of the patch (``chosen`` kept through a core reset, ready without
``refuse_seen``).

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 30
     - Eye result stream, unchanged since release 1.0. After a lane reset
       the lane can end its flush on a flush acknowledge still high from
       the one before, and a core that takes the cut result late sends an
       acknowledge that the lane reads as that of the next result. A result
       can then be lost, offered twice, or taken on the edge where the lane
       reloads the held result, which the interface chapter rules out.
       With no reset after power-up the stream keeps its rules.
     - high
     - Not designed. Two trials of the review, with the result
       synchronizers held clear during the link reset, each failed one
       probe; a round number on the result handshake, as on the link, is
       the likely fix.
     - ``make link-review``, tasks ``eye`` (offered twice), ``eye_open``
       (lost) and ``data`` (taken while reloaded), kept as listed misses;
       ``eye_quiet`` proves.
     - open
   * - 31
     - A short raw lane reset with a fast core clock ends
       ``link_lane_reset`` before the lane's own reset acts, and the core
       can leave on the round that the lane noted just before it. The lane
       then resets, the core sees it enter, and the round repeats. Ready
       does not rise in between.
     - low
     - The specification says that the core can leave on a noted state
       from before a lane reset that has not yet acted, and that the next
       round follows.
     - ``make link-review``, task ``stale`` (fails as expected); tasks
       ``probes`` and ``probes_late`` prove that ready stays low.
     - fixed in the specification
   * - 32
     - The specification said the lane's state changes one line at a time,
       which a lane reset does not keep; it said a side reads the other's
       lines only from its fourth edge, while the core's first sample of a
       noted state is taken at the third; its table left out the choice of
       ``episode`` after a core reset; the synchronizer comment of
       ``lane_link`` said every synchronizer resets to "other side busy".
     - low
     - Text and comment corrected.
     - Reading of the specification against ``lane_link``.
     - fixed in the specification and the patch

Sign-off of the top on release 1.1
----------------------------------

The top's sign-off run of the ECO found one more fault, which no reader
raised.

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 33
     - Start-up from power-up with random register contents: after the
       controller's start-up sequence one lane can settle at a false lock
       (``TAP2`` negative, 31.8 codes from the lock point) and never lock.
       The patched link answers the first access after a reset 22 lane
       cycles later, which moves the whole start-up schedule, and in the
       failing run LMS starts 233 cycles after its cycle. The released RTL
       reaches the same false lock from the same state when its LMS start
       is held back as late. The reference model locks at the same write
       times from the reset state.
     - high
     - The integration notes ask for LMS to start within 128 cycles of
       cycle 1,000, with the two writes that start it ahead of other
       accesses; the top bench's controller keeps and checks that. At RTL,
       with LMS starting 214 cycles late, 21 of 64 cases acquire on the
       patched tile and 44 of 64 on the released one; with LMS 128 cycles
       late all 64 do. The mechanism is known: LMS lowers ``TAP2`` when it
       adapts at a late sampling point, a lower ``TAP2`` moves the phase
       detector's zero later, and the two run away to a second stable
       point about 31 codes late with ``TAP2`` near -5. The lane model
       shows it too when it gets the bench's channel, and follows the RTL
       edge for edge. Whether a start-up falls into it depends on the data
       after the LMS start, and with LMS on time 4 of 21 alignments of
       PRBS31 fail some cases in the model. At the worst of them the tile
       bench at RTL acquires 34 of 64 cases (35 on release 1.0), so the
       128-cycle rule covers the bench's alignment only. In the lane model,
       ``TAP1`` 5 and ``TAP2`` 2 written with the LMS writes keep the
       false lock away over 21 alignments (1,342 of 1,344 cases), and at
       RTL they acquire 64 of 64 at the bench's alignment. Not designed:
       a sequence adopted for every channel and data alignment, since those
       taps are the study pulse's.
     - The top's ``signoff run`` (``gatesim``, ``+test=powerup`` from seed
       1 on both netlists); the bench at RTL with
       ``+verilator+rand+reset+2``, seed 2 of 33; ``make startup-late``
       (run Bench runs for the register link ECO, section Top run
       ``+test=powerup`` from random start states). With the rule the top's
       sign-off run of commit b3e935c passes ``gatesim``. The mechanism,
       the model against the RTL and the data alignments are in the run
       Start-up with a late LMS start (``tests/startup_late/trace.sh``,
       ``model/startup_trace.py``).
     - fixed in release 1.2 (commit 2460d0a) by its LMS error (findings 34
       to 38, run Clock recovery on any data), signed off at both levels

Review of the clock recovery plan of release 1.2
------------------------------------------------

The plan for release 1.2 (specification, section Clock recovery on any data)
was read by one reader with the requirements and the records of the false
lock, for faults in normal operation, at resets, retries and mode changes,
and against the timing, run-time and simulation budgets. The plan was
changed as the fix column says. The reader also asked that each candidate
be judged on the slack of its own cones, and that the acquisition grid hold
both noise levels, which the lane model had to gain. Findings 39 and 40
came later from the ECO's own checks, and finding 41 from the closed-loop
runs of the adapt sweep's end states.

.. list-table::
   :header-rows: 1
   :widths: 3 28 7 27 27 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 34
     - Candidates chosen and judged on one channel. Every set ran on the
       study pulse, where writing ``TAP1`` 5 and ``TAP2`` 2 after
       ``CDR_GAIN`` 0x77 acquires every case, while the reference model on
       the skewed pulse acquires 96 of 128 with it against 120 for the
       released sequence. No set had a negative second post-cursor, where a
       bound or detection rule on ``TAP2`` acts otherwise.
     - high
     - The specification names three pulses (study, skewed, negative
       post-cursor). The pulse is a parameter of the lane model, and every
       set runs on each.
     - ``model/lock.py`` on every named pulse (``make lock-compare``,
       ``make lock-heldout``, ``make lock-track``, ``make lock-sweep``);
       the tile bench's runs of ``tests/precursor/run.sh``.
     - fixed in release 1.2 (commit 2460d0a), signed off
   * - 35
     - Write lateness bounded only by the bench's own controller. A lane
       reset alone while the controller reads a ``HIST`` count during a
       clear holds the management stream for about 512 lane cycles, so
       ``CONTROL`` 0x3 can land anywhere from cycle 1,021 to about 1,530,
       where release 1.1 acquires 6 to 61 of 64 cases.
     - high
     - The latest landing of each write, and the traffic allowed during a
       lane's start-up that gives it, are in the integration notes, which
       forbid traffic beyond it. The checks run on time and at that
       landing.
     - ``make lock-late`` on the lane model; ``tests/precursor/run.sh``
       with the writes at the latest landing; the top bench with one lane
       reset while another lane's traffic runs.
     - fixed in release 1.2 (commit 2460d0a), signed off
   * - 36
     - 256 start states cannot show "any data", and a held-out failure had
       no rule. A fix that fails one start in 200 passes 256 held-out
       starts about 28% of the time, and an eight-lane link-up would then
       false-lock about once in 25. Cases at one alignment fail together,
       so the case is not the independent trial.
     - high
     - At most one failed start in 1,000, judged on at least 3,000
       independent starts per pulse with no failure. A held-out failure
       rejects the fix, and the next is judged on a fresh set from a new
       seed. A tile change also shows by the adapt sweep that no second
       stable point remains.
     - ``make lock-heldout`` (3,000 starts a pulse, seed recorded);
       ``make lock-sweep``; ``make lock-escape``.
     - held-out set met; open: the adapt sweep, whose skewed points hold
       in closed loop (finding 41)
   * - 37
     - Retries start from states that the grid never covers. After a false
       lock ``freq`` stays near its rail or at about -143,000 with ``TAP2``
       -5 and ``LEVEL`` 11. ``FREQ`` is read-only, no register clears it,
       and the controller cannot reset a lane, so a retry starts with the
       code already moving.
     - medium
     - A retry's start states join the grid, and detection and the whole
       second attempt count inside the acquisition bound. A retry that
       needs a lane reset says who gives it, and that reset is run.
     - Needed only for a fix with a retry. Release 1.2's fix has none.
     - not needed, no retry
   * - 38
     - The requirement stopped at acquisition, but the runaway also starts
       from a locked lane. On the study pulse LMS from settled taps takes
       ``TAP2`` to -5 at 16 codes late, and on the skewed pulse noise-free
       runs drift up to 18.5 codes late over 12,000 cycles. A sequence
       leaves the second stable point in place, and a ``TAP2`` bound lifted
       at lock passes a 4,000-cycle run and then lets the runaway go.
     - high
     - A tracking clause: within 6 codes and no wrong decision for at
       least 20,000 cycles with LMS running on every pulse, and a return to
       the lock point after ``PHASE`` is written 16 codes late.
     - ``make lock-track`` (20,000 cycles and the phase step on each
       pulse); the tile bench's ``+test=track``.
     - fixed in release 1.2 (commit 2460d0a), signed off
   * - 39
     - The ECO's cone copy took two nets as equal when their values agreed
       under random register values. A near-constant compare of the error
       slicer was taken for a constant of a threshold cone, and old LMS
       carries, which differ from the new ones only on long propagate
       runs, were reused; one LMS accumulator bit was judged unchanged. The
       tile's sign-off run failed ``equiv`` on 77 registers and ``gatesim``
       on the final netlist.
     - high
     - No cut at a net that reads constant; 2**18 random values a
       signature; a cut and an unchanged register need equal register
       supports as well as equal values (run Precursor ECO of the tile,
       section Wrong cuts of the cone copy).
     - The tile's ``equiv``, ``rtl`` and ``gatesim`` pass on the edit of
       commit 7fd958b; ``make precursor-cones-check`` gives release 1.1's
       edits byte for byte.
     - fixed in the cone copy; release 1.2 signed off on it
   * - 40
     - The precursor ECO's edit routes one new net,
       ``u_thresholds/precursor_net_252``, on M5 and M6 to 36 nm west of
       the core, which widens the tile's obstructions in its abstract
       (0.373 um in place of 0.432 um), so the abstract is not release
       1.1's.
     - high
     - Routing blockages on M2 to M6 over the strips west and east of the
       core during the edit stage's detailed route, taken out before the
       database is written, and a check in the stage that no signal wire
       leaves the core's width (``flow/rxeq_lane/core_wires.tcl``), and
       the ECO run again.
     - ``make precursor-abstract``, failing on commit 7fd958b and passing
       on commit bf58a12's build; the stage's check reads 0 nets outside
       the core after the edit and after each repair round, and ``make
       precursor-core-wires-check`` fails 0.2 um inside the core's edges,
       as it must (run Precursor ECO of the tile, section Abstract).
     - fixed
   * - 41
     - The adapt sweep's weak stable points on the skewed pulse hold in
       closed loop. A release 1.2 lane moved 28 to 50 codes late with the
       taps that LMS finds while the loop is held there stays 44 to 46
       codes late with ``TAP2`` -8 to -10, and every decision is wrong.
       No start, tracking run or phase step with settled taps reaches it;
       taps that LMS found with the loop stopped at a late phase, or taps
       written there, lead to it once the loop runs.
     - high
     - A tile change that removes the point, shown by the sweep and by
       the sweep's end states in closed loop on every pulse. Until then
       the integration notes keep LMS to a running loop and taps to their
       reset values, and give a retry: the start-up sequence again with
       ``TAP1`` and ``TAP2`` written to 0 (section Changes in release
       1.2).
     - ``make lock-escape`` (fails on release 1.2: 213 of 256 skewed end
       states come back, all of the study and negative pulses); ``make
       lock-escape-settled`` (phase steps over the whole range with
       settled taps, 128 of 128 on each pulse; release 1.1 fails, ``make
       lock-escape-settled-1.1``); ``make lock-escape-retry`` (every end
       state back within 1,518 cycles of the retry, lane model only).
       Three model candidates leave the point (run Clock recovery on any
       data, section Adapt sweep in closed loop).
     - open; the retry passes on the lane model
