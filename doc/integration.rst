Integration notes
=================

``rxeq_top`` is delivered as one hard block that holds the eight lane tiles,
the management logic and the histogram SRAMs. It has one supply pair, VDD
and VSS, fed from bumps over the block, and no analog content. The chip
provides eight lane clocks from the lanes' CDRs, one core clock, the resets,
the ADC samples of each lane and a management controller on a 32-bit
stream. Ports and registers are specified in the chapter Interface and
registers.

Placing the block
-----------------

The block is a rectangle with the eight tiles in one row, lane 0 at the west
end, and a column with the management logic and SRAMs east of the row. Its
outline is set by the top's floorplan and given in its LEF. Each lane's
ports lie on the edge next to the logic that uses them.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south
     - for each lane N, under tile N: ``phyN_data``, ``phyN_mon``,
       ``phyN_phase``, ``phyN_mon_phase``, ``clk_laneN``, ``rst_laneN_n``
       (304 pins a lane)
   * - north
     - for each lane N, above tile N: ``decN_data``, ``decN_valid``
   * - east
     - ``mgmt_*``, ``clk_core``, ``rst_core_n``

The south edge should face the lanes' ADCs and the north edge the consumer
of the decisions. Lane N's 304 PHY pins are spread over 34 to 44 um at a
pitch of 0.11 to 0.14 um on M3 and M5, so they are best reached by straight
vertical routes on the same layers. The block uses M1 to M7 for signals and
M8 and M9 for its power mesh, so no chip wiring may cross it. Where the
ports are not given above (scan), their positions are in the LEF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source and relation
   * - ``clk_lane0`` to ``clk_lane7``
     - 1.074 GHz (931 ps), 100 MHz in scan shift
     - each from its own lane's CDR, asynchronous to the others and to
       ``clk_core``
   * - ``clk_core``
     - 537 MHz (1,862 ps), 100 MHz in scan shift
     - any source, asynchronous to the lane clocks

The block's timing allows 28 ps of setup uncertainty on the lane clocks and
56 ps on the core clock, and the jitter of the sources must fit within it.
A lane clock may stop at any time. Management accesses to that lane then
fail with an error after at most 64 core cycles and never stall the stream.

The resets ``rst_lane0_n`` to ``rst_lane7_n`` and ``rst_core_n`` are active low
and may be asserted and released at any time, with no order between them.
Each is synchronized inside the block. A domain's logic enters reset by the
fourth edge of its clock after the reset is asserted and leaves it within
five edges after the reset is released, so a pulse of any length resets the
whole domain once its clock runs. A lane whose clock is stopped is reset
only when the clock runs again. Hold its reset low until the clock has
restarted and run at least four cycles. The lane is then reset before it
answers again, and accesses to it fail at once on ``link_lane_reset``
instead of waiting for the timeout.

A reset of one lane leaves the other lanes and the management logic
running, and a core reset leaves every lane running with its registers as
they were. The effect of each reset is tabled in the chapter Interface and
registers.

Port timing
-----------

The block has no register on a lane clock between its ports and the tiles.
Its lane-port budgets therefore count from the clock edge at the block's
``clk_laneN`` port, and the block's own clock insertion is inside them. The
management budgets count from the mean arrival of ``clk_core`` at the block's
registers, which the Liberty views include.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input delay, min / max
     - output delay, min / max
   * - ``phyN_data``, ``phyN_mon``
     - ``clk_laneN`` port
     - 0 / 370 ps
     -
   * - ``phyN_phase``, ``phyN_mon_phase``
     - ``clk_laneN`` port
     -
     - 0 / 370 ps
   * - ``decN_data``, ``decN_valid``
     - ``clk_laneN`` port
     -
     - 0 / 420 ps
   * - ``mgmt_*``
     - ``clk_core``
     - 0 / 930 ps
     - 0 / 930 ps

An input delay is the time after the reference edge at which the chip's
data is stable at the port, and an output delay is the time that the chip
needs from the port to its capturing register, before the next edge. The
chip's sample path must therefore launch the samples no earlier than the
clock edge at ``clk_laneN`` and have them at the port within 370 ps. Every
input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loading 4 fF, so a longer route must be buffered next to the block.

The chip's top-level timing reads the block through its Liberty views. The
block's split of these budgets between the top and the tiles is checked by
flat timing of the whole block.

Management stream
-----------------

The stream carries lane-addressed packets, each answered by one response in
the order of the requests. Packet and status formats, registers and the
order of requests that meet on one resource are in the chapter Interface and
registers.

Bring-up
~~~~~~~~

1. Start ``clk_core`` and release ``rst_core_n``.
2. Send one no-op packet, a header of 0 with ``mgmt_in_last``. After a core
   reset the parser discards input up to and including the first word with
   ``mgmt_in_last``, so the no-op gets no response and no real packet is
   lost. Send it after every core reset.
3. Read ``TOP_ID`` to check the stream.
4. Start the lane clocks, release the lane resets, and read ``LANE_RESET``
   until the lanes' bits are 0.
5. Configure the lanes, for example by broadcast writes to target 8.
6. Run BIST if wanted (``HIST_COMMAND`` bit 1) and read ``HIST_STATUS`` until
   BIST done is set. BIST leaves every count at 0.

A lane in reset or with a stopped clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to a lane whose ``link_lane_reset`` is high fails at once. An
access that gets no answer within 64 core cycles fails and sets the lane's
bit in ``LANE_TIMEOUT``, which is cleared by writing 1 to it. Either failure
is counted in the status word of the packet, and a failed read returns 0.
A broadcast write still reaches every other lane. Until a timed-out lane
answers or is reset, its further accesses also time out, so the controller
should read ``LANE_RESET`` and ``LANE_TIMEOUT`` before it retries a lane.

Eye scans
~~~~~~~~~

The histogram holds one lane's eye at a time. To scan lane N:

1. Make sure that no lane is sweeping (``CONTROL`` bit ``eye_run`` at 0).
2. Write ``HIST_CONTROL`` with lane N selected and accumulate set, then start
   a clear and wait until ``HIST_STATUS`` shows it ended.
3. Set lane N's ``EYE_CONFIG`` and then its ``eye_run``.
4. When the sweep has covered the grid, which lane N's ``EYE_POINT`` shows,
   stop it with ``eye_run`` at 0 and read the counts from ``HIST``, up to 255
   in one packet.

The sweep must be stopped, and its last result taken, before a clear or a
change of the selected lane, or an old result can be added to the new
histogram. Results of lanes that are not selected are discarded, so a
sweep left running on another lane does no harm to the histogram.

Power and bumps
---------------

The block is fed from bumps on a 50 um grid over its whole area,
alternating VDD and VSS in both directions, each taken as a 16 um square
pad. The feed points that its IR analysis assumes are generated by the top's
flow, in ``flow/rxeq_top/``, from the bump grid's origin. The chip's bump map
must place VDD and VSS bumps at those positions, or the block's IR analysis
must be run again with the chip's map.

The block meets a static drop of 3% of the supply per rail, from the bumps
to every cell, at 1.25 times the power of its peak workload (all lanes with
PRBS31, adaptation on and an eye sweep running). Drop in the package and the
bumps is outside that share. The power at the peak workload is given by the
sign-off power run of the routed block, and each SRAM is counted as 1.5 mW.

Scan
----

The block has 36 mux-D scan chains with one ``scan_en``. Chains 4N to 4N+3
belong to lane N and are clocked by ``clk_laneN``, and chains 32 to 35 are
clocked by ``clk_core``. No chain crosses a clock domain. Shift runs at
100 MHz on every clock with ``scan_en`` at 1, and capture runs with
``scan_en`` at 0 under the functional timing.

The scan cells have only an inverted output, so a chain inverts at every cell.
Chain lengths and the polarity of each chain follow from the final netlist.
The flip-flops of the reset synchronizers are not on any chain, so the resets
must be held released (high) during shift and capture. Clock gates are open
while ``scan_en`` is 1. Outputs, ready and valid included, toggle during
shift, so the chip must ignore them in test.

Hand-off views
--------------

Each level is built by OpenROAD-flow-scripts from the repository's
``Makefile``, in ``build/rxeq_lane/`` and ``build/rxeq_top/``. ``make handoff``
builds both levels to their repaired final stage (flow variant ``eco``) and
collects the views below in ``build/handoff/``, with a ``SHA256SUMS`` list.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - GDS
     - ``rxeq_top/rxeq_top.gds``, ``rxeq_lane/rxeq_lane.gds``
     - the top with the tiles merged in; the SRAM has no layout in the kit
   * - abstract
     - ``rxeq_top/rxeq_top.lef``, ``rxeq_lane/rxeq_lane.lef``
     - pins, obstructions and supply pins of each level
   * - Liberty
     - ``rxeq_top/rxeq_top_slow.lib``, ``_typical.lib``, ``_fast.lib``, and
       the same three of ``rxeq_lane``
     - one a corner, SS, TT and FF
   * - netlist
     - ``rxeq_top/rxeq_top.v``, ``rxeq_lane/rxeq_lane.v``
     - final netlists with scan, the tiles as instances of ``rxeq_lane``
   * - parasitics
     - ``rxeq_top/rxeq_top.spef``, ``rxeq_lane/rxeq_lane.spef``
     - one extraction, since the kit has one set of RC rules
   * - constraints
     - ``rxeq_top.sdc``, ``rxeq_top_shift.sdc``, ``rxeq_lane.sdc``,
       ``rxeq_lane_shift.sdc``
     - modes ``func`` and ``shift``, as in ``constraints/``

The top's views are written from the repaired top with its parasitics and
the tile's views of the same corner. The SRAM has only a typical model, so
the arcs through it are estimates at every corner.

Each Liberty view is written in a session with only its own corner loaded
and from constraints without a driving cell on the clock ports. With
several corners loaded, the fast view takes the slow clock-to-output and
hides hold misses at the chip, and a driving cell on the clock port is
counted into every arc.
