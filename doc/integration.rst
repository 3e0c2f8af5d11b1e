Integration notes
=================

``rxeq_top`` is delivered as one hard block that holds the eight lane tiles,
the management logic and the histogram SRAMs. It has one supply pair, VDD
and VSS, fed from bumps over the block, and no analog content. The chip
provides eight lane clocks from the lanes' CDRs, one core clock, the resets,
the ADC samples of each lane and a management controller on a 32-bit
stream. Ports and registers are specified in the chapter Interface and
registers. The lane tile, ``rxeq_lane``, is delivered with views of its own
as well, for flat analysis of the block.

Placing the block
-----------------

Floorplan
~~~~~~~~~

The eight tiles stand in one row, lane 0 at the west end, all in
orientation R0. A column east of the row holds the management parser, the
histogram engine, the BIST controller and the four SRAMs. A strip along the
south edge holds the buffers of the PHY ports. A strip along the north edge
holds the decision port buffers, the per-lane link registers and
multiplexers above each tile, and the shared link bus. The views describe
the block in R0.

The sizes below follow from the tile's abstract by the rules of the top's
floorplan script (``flow/rxeq_top/floorplan.tcl``). Tile origins lie on a
grid of 1.728 um by 4.32 um, the least common step of the sites, rows and
signal tracks, so that every tile sees the same tracks. The core has a
margin of 1.728 um to the die in x and 1.08 um in y.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - rule
   * - tile die
     - 36.720 um by 137.16 um
     - core of 35.856 um by 136.08 um, margins of 0.432 um and 0.54 um
   * - tile pitch
     - 43.2 um
     - tile width plus 6.0 um, rounded up to 1.728 um
   * - channel between tiles
     - 6.48 um
     - pitch less the tile width, at most 10 um
   * - origin of tile N
     - x = 8.64 + 43.2 N um, y = 17.28 um
     - the row starts one channel east of the core's west edge, and its
       south edge is 16.2 um above the core's south edge, both rounded up
       to the tile grid
   * - lane row
     - 8.64 um to 347.76 um in x, 17.28 um to 154.44 um in y
     -
   * - north strip
     - 25.38 um
     - from the tiles' north edge to the core's, rounded up to the
       0.27 um rows
   * - SRAM column
     - west edge at 354.24 um
     - one channel east of tile 7
   * - die
     - 421.632 um by 180.9 um
     - see below

The east column holds the four ``fakeram_256x128`` (16.72 um by 84 um each)
in two columns, which face each other across the logic of the engine, the
parser and the BIST. The west SRAMs are mirrored (MY), so that the pins of
all four face the logic. The logic between them is as wide as the top's
synthesized cell area needs at 45% utilization over the core height, at
least 20 um, rounded up to 1.728 um. A strip of 10 um for the management
port buffers and the margin follow, and the die width is rounded up to
1.728 um. The die height is the two margins, the south strip up to the
tiles, the tile and the north strip.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - placement
   * - south
     - for each lane N: ``phyN_data``, ``phyN_mon``, ``phyN_phase``,
       ``phyN_mon_phase``, ``clk_laneN``, ``rst_laneN_n``
     - M3 and M5
     - 304 a lane, under tile N
   * - north
     - for each lane N: ``decN_data``, ``decN_valid``, ``scan_in`` and
       ``scan_out`` 4N to 4N+3
     - M3 and M5
     - 33 a lane, above tile N
   * - east
     - ``mgmt_*``, ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in``
       and ``scan_out`` 32 to 35
     - M4
     - 81 pins at a step of 0.192 um, centred on the edge

Each lane port lies on the die edge straight below or above the tile pin
that it feeds, at the same x and on the same layer, so its buffer and wire
stay inside the strip. A lane pin is as wide as its tile pin (0.018 um on
M3, 0.024 um on M5) and four times as long. The east pins are 0.096 um by
0.024 um and follow in the order management input, ``clk_core``,
``rst_core_n``, ``scan_en``, core chain inputs, management output and core
chain outputs.

The tile's pins alternate between M3 and M5 along each edge, evenly spread
between insets of 0.5 um, and the M5 pins keep clear of the tile's M5
straps. On the 36.720 um tile this gives an average pitch of 0.118 um for
the 304 south pins and 0.220 um for the 162 north pins. ``clk_lane``,
``rst_lane_n`` and the phase codes sit in the middle of the south edge.

The south edge should face the lanes' ADCs and the north edge the consumer
of the decisions. The PHY pins are best reached by straight vertical routes
on M3 and M5.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - keep-out
     - extent
     - reason
   * - channel blockages
     - hard placement blockages over the height of the lane row, from the
       core's west edge to tile 0, between the tiles, and from tile 7 to
       the SRAM column
     - the channels carry routing and the power grid only
   * - row halo
     - 1.0 um east and west, 0.54 um north and south of every tile and
       SRAM
     - rows are cut around the macros
   * - grid halo
     - none around the tiles, 1 um around the SRAMs
     - the top's grid reaches the tiles' edges

Rows are cut back to the edges of the channel blockages, so that no tap
cell lands in a channel. Every row piece left in a strip gets a tap at each
end and at least one every 20 um.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply
     - abstract
   * - ``rxeq_lane``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
     - M1 to M6 obstructed over the whole outline, signal pins on M3 and M5
   * - ``rxeq_top``
     - M2 to M7, over the tiles M7 alone
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 under the bumps,
       supply pins on M9
     - M1 to M9 obstructed over the whole outline, signal pins on M3, M4
       and M5

No chip wiring may cross the block. The sign-off runs allow no signal or
clock net above M6 in the tile and above M7 in the top, and no supply above
M6 and M9.

Power and bumps
---------------

Bumps
~~~~~

The block is fed from bumps on a 50 um grid centred on the die. Each bump is
taken as a 16 um square pad. VDD and VSS alternate in both directions, with
VDD where the column and row numbers add up to an even number, so the
south-west bump is VDD. A die of width W and height H has
floor((W - 16) / 50) + 1 columns and floor((H - 16) / 50) + 1 rows, and the
first bump stands at ((W - 50 (columns - 1)) / 2, (H - 50 (rows - 1)) / 2).
The block has 36 bumps, 9 columns by 4 rows, 18 on each rail.

The power grid script (``flow/rxeq_top/pdn.tcl``) and the bump script
(``flow/rxeq_top/bumps.py``) apply the same rule. ``make top-bumps`` runs the
bump script on the floorplan database and writes the bump map,
``flow/rxeq_top/bump_map.txt``, with the column, row, centre, net and number
of feed points of each bump. It also writes the feed points of the IR
analysis, ``flow/rxeq_top/bump_sources.toml``. Each pad feeds the M9 straps
of its own net where they cross that net's M8 straps under it, three by
three, which gives nine feed points a bump. No other target runs
``make top-bumps``, so it must be run again whenever the outline changes.

The chip's bump map must place VDD and VSS bumps at these positions, or the
block's IR analysis must be run again with the chip's map. Drop in the
package and the bumps is outside the block's share.

Power grid
~~~~~~~~~~

Widths, spacings within a VDD and VSS pair, and pitches are in um. M5, M7 and
M9 run north to south, M6 and M8 east to west.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width, spacing
     - pitch
     - use
   * - ``rxeq_lane``
     - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - ``rxeq_lane``
     - M5
     - 0.12, 0.072
     - 5.4
     - seven pairs centred on the core
   * - ``rxeq_lane``
     - M6
     - 0.288, 0.096
     - 5.4
     - 26 pairs across the tile, the tile's supply pins
   * - ``rxeq_top``
     - M1, M2
     - 0.018
     - 0.54
     - rails on the rows
   * - ``rxeq_top``
     - M5, M6
     - 0.12, 0.072 and 0.288, 0.096
     - 5.4
     - standard-cell areas
   * - ``rxeq_top``
     - M5, M6 at the SRAMs
     - 0.12, 0.072 and 0.288, 0.096
     - 2.16 and 5.4
     - take up the SRAMs' M4 supply bars
   * - ``rxeq_top``
     - M7
     - 0.544, 1.856
     - 4.8
     - across the core, nine pairs to a tile pitch
   * - ``rxeq_top``
     - M8, M9
     - 1.6, 1.525
     - 6.25
     - mesh under the bumps, eight pairs to a bump pitch

The tile's supply pins are its M6 straps. The top's M7 straps stand at a
ninth of the tile pitch, with VDD a quarter of the M7 pitch into each tile,
on the nearest M7 track. Since the tiles' origins are a whole tile pitch
apart, every instance sees its M7 straps at the same x. Via arrays from M6
to M7, at a cut pitch of 0.078 um, join each of the tile's M6 pins to every
M7 strap of its net that crosses it, at the same points in all eight tiles.
The SRAMs' M4 bars are taken up by M5 and M6 straps of their own, which join
the M7 straps in the same way.

IR drop
~~~~~~~

The limit is a static drop of 3% of the supply per rail, from the bumps to
every cell of every tile instance, at 1.25 times the power of the peak
workload (all lanes with PRBS31, adaptation on and an eye sweep running).
Sign-off runs at 1.0 times, where the limit is 2.4%. The drop is linear in
the current, so the shares scale with the power. Percentages are of the
0.63 V supply at SS.

.. list-table::
   :header-rows: 1

   * - share
     - at 1.0 times
     - at 1.25 times
     - checked by
   * - whole path, bump to cell, at every tile instance
     - 2.4% (15.1 mV)
     - 3.0% (18.9 mV)
     - ``make flat-ir``
   * - top, bump to tile pin
     - 1.04% (6.6 mV)
     - 1.30% (8.2 mV)
     - the top's sign-off run
   * - tile, tile pin to cell
     - 0.60% (3.8 mV)
     - 0.75% (4.7 mV)
     - the tile's sign-off run

The two levels' shares add up to 1.64%, which is 2.4% / 1.46. The first
flat analysis of the whole hierarchy, on the narrower tile, read up to 1.46
times the sum of the two levels' own drops, because the top's own run
spreads each tile's power over its pins, while most of a tile's current
flows in its south half. On the rebuilt databases the ratio is at most 1.31
(run Flat static IR drop of the top with the routed tiles).

Each level's sign-off run solves its own grid. The tile's run feeds the
tile over its M6 pins, and the top's run feeds the top at the feed points
of the bump map and takes each tile's power at its pins. The flat run
(``scripts/flat_ir.py``) copies every tile's cells, rails, straps and vias
into the top and solves both rails at 1.0 and 1.25 times the power. It
holds every tile instance, and the top's own cells, to 2.4% and 3.0%, and
writes the map of the worst drop at each instance.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - tile, its own sign-off run, at 1.0 times
     - 0.437%
     - 0.361%
   * - top, its own sign-off run, at 1.0 times
     - 0.694%
     - 0.539%
   * - worst tile instance, flat, at 1.0 times
     - 0.991% (``u_lane2``)
     - 0.865% (``u_lane5``)
   * - worst tile instance, flat, at 1.25 times
     - 1.238%
     - 1.082%

The figures come from the runs Tile at the 58% outline, Top around the tile
at the 58% outline and Flat static IR drop of the top with the routed tiles.
These figures rest on estimates of the power.

- Every tile instance is taken at the single tile's workload power, in the
  top's sign-off and in the flat run alike. That power comes from the tile's
  own sign-off run, with the tile testbench's workload at SS, because the
  top's power run has no activity inside the tiles. The chip's traffic can
  load the lanes differently.
- Each SRAM counts at its Liberty power plus 1.5 mW. The top's limits give
  the 1.5 mW as the SRAM's macro power, which the top's sign-off adds to
  each instance, and the flat run adds it in the same way.
- The SRAM has only a typical model. Its power and its timing arcs are
  those of that model at every corner, and the constraints derate its cell
  delays by 10% each way, twice the derate of the other cells.
- Activity is simulated without cell delays, so glitch power is left out at
  both levels.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - shift
     - setup uncertainty
     - source and relation
   * - ``clk_lane0`` to ``clk_lane7``
     - 931 ps (1.074 GHz)
     - 10 ns
     - 28 ps, 300 ps in shift
     - each from its own lane's CDR, asynchronous to the others and to
       ``clk_core``
   * - ``clk_core``
     - 1,862 ps (537 MHz)
     - 10 ns
     - 56 ps, 300 ps in shift
     - any source, asynchronous to the lane clocks

Hold uncertainty is 8 ps on every clock in both modes, and the jitter of
the sources must fit within the uncertainty. No clock group is declared.
Paths between the clocks are bounded inside the tiles by a maximum delay of
one lane period without clock latency, with no hold check.

``clk_laneN`` enters on the south edge under the middle of tile N and runs
through ``BUFx12_ASAP7_75t_L`` buffers straight to the tile's ``clk_lane``
pin. The top has no register on a lane clock. The tile's budgets allow 10 to
50 ps from the port to the tile's pin, and the rebuilt block takes 40.1 to
41.0 ps at SS (flow's final report of the ECO stage, run Top around the tile
at the 58% outline). ``clk_core`` enters on the east edge and
drives the top's registers, the SRAMs and the ``clk_core`` pins of all eight
tiles.

A lane clock may stop at any time. Management accesses to that lane then
fail with an error after at most 64 core cycles and never stall the stream.

Resets
~~~~~~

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

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_laneN_n``
     - lane N's taps, level, loop, phase code, eye monitor and registers
       return to their reset values, ``decN_valid`` falls, a request in the
       lane is dropped and accesses to the lane fail at once. An eye result
       already offered stays offered. The other lanes and the management
       logic keep running.
   * - ``rst_core_n``
     - the core side of every link, the parser, the histogram engine and
       the top registers are cleared. Every lane keeps running with its
       registers as they were, and the SRAM contents are kept. A request in
       flight is carried out whole or not at all and gets no response. The
       parser then discards input up to and including the first word with
       ``mgmt_in_last``.

Each synchronizer below asserts its output at once, releases it on two
edges of its clock, and is followed by two plain flip-flops, whose output
is the domain's internal reset. None of their flip-flops is on a scan chain.

.. list-table::
   :header-rows: 1

   * - instance
     - raw reset
     - clock
     - resets
   * - ``u_laneN/u_lane_reset``
     - ``rst_laneN_n``
     - ``clk_laneN``
     - lane N's logic
   * - ``u_laneN/u_core_reset``
     - ``rst_core_n``
     - ``clk_core``
     - the core side of lane N's link
   * - ``u_laneN/u_link/u_lane_reset_sync``
     - ``rst_laneN_n``
     - ``clk_core``
     - drives lane N's ``link_lane_reset``
   * - ``u_core_reset``
     - ``rst_core_n``
     - ``clk_core``
     - the parser, the histogram engine and the top registers

The constraints bound each reset from its port to its synchronizers by one
period of their clock (931 ps and 1,862 ps in function) without clock
latency, and give it no hold check.

Port timing
-----------

The block has no register on a lane clock between its ports and the tiles.
Its lane-port budgets therefore count from the clock edge at the block's
``clk_laneN`` port, and the block's own clock insertion is inside them. The
management budgets count from the mean arrival of ``clk_core`` at the block's
registers, which the Liberty views include. The scan ports count from the
edge at their clock's port.

Figures are in ps, minimum / maximum.

.. list-table:: Budgets of ``rxeq_top``
   :header-rows: 1

   * - ports
     - reference
     - function, input
     - function, output
     - shift, input
     - shift, output
   * - ``phyN_data``, ``phyN_mon``
     - ``clk_laneN`` port
     - 0 / 370
     -
     - 0 / 370
     -
   * - ``phyN_phase``, ``phyN_mon_phase``
     - ``clk_laneN`` port
     -
     - 0 / 370
     -
     - 0 / 370
   * - ``decN_data``, ``decN_valid``
     - ``clk_laneN`` port
     -
     - 0 / 420
     -
     - 0 / 420
   * - ``mgmt_*``
     - ``clk_core``, mean arrival
     - 0 / 930
     - 0 / 930
     - 0 / 930
     - 0 / 930
   * - ``scan_in``, ``scan_out`` 4N to 4N+3
     - ``clk_laneN`` port
     - 0 / 370
     - 0 / 370
     - 0 / 2,000
     - 0 / 2,000
   * - ``scan_in``, ``scan_out`` 32 to 35
     - ``clk_core`` port
     - 0 / 930
     - 0 / 930
     - 0 / 2,000
     - 0 / 2,000

An input delay is the time after the reference edge at which the chip's
data is stable at the port, and an output delay is the time that the chip
needs from the port to its capturing register, before the next edge. The
chip's sample path must therefore launch the samples no earlier than the
clock edge at ``clk_laneN`` and have them at the port within 370 ps.
``scan_en`` is held at 0 in function and at 1 in shift, and the tester
settles it long before a capture edge. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loading 4 fF, so a longer route
must be buffered next to the block.

The budgets are in ``signoff/rxeq_top.limits.toml`` and the constraints in
``constraints/rxeq_top.sdc`` (mode ``func``) and
``constraints/rxeq_top_shift.sdc`` (mode ``shift``). The shift file sets the
mode and reads the function file from its own folder, so the two travel
together. The management constraints call ``at_mean_arrival`` from the
sign-off tool's SDC procedures (``/opt/signoff/sdc.tcl``), which names the
register clock pin nearest the mean arrival as the reference pin. A chip
flow without that file must name the reference pin itself.

Derivation
~~~~~~~~~~

The lane-port budgets are split between the levels as in section Port
budgets of the Receive equalizer specification. The top allows 30 ps from a PHY port to the
tile's pin, 10 to 50 ps from ``clk_laneN`` to the tile's ``clk_lane`` pin,
and 40 ps from a decision pin across the north strip. The tile's input
budget of 400 ps covers the 370 ps at the port and the 30 ps path, and its
minimum of -20 ps covers data that arrives 30 ps after the port edge while
the clock arrives up to 50 ps after it. Its output budgets add the top's
path and the latest clock to the top's budget, 370 + 30 + 50 = 450 ps for
``phy*`` and 420 + 40 + 50 = 510 ps for ``dec*``, so the tile closes them with
no further margin.

The link and eye ports of the tile are on the core clock, which has
registers at the top, and each side gets half the core period, 931 ps, from
the mean clock arrival. The top's management ports take 930 ps.

In shift the tester drives and strobes every chain port 2 ns after its
clock port's edge, a fifth of the 10 ns period on each side. In function a
scan flop's setup arc from its scan input has no condition on ``scan_en``,
so the chain paths stay timed, and the chain ports take the budgets of
their clock's other ports: 370 ps for the lane chains and 930 ps for the
core chains. The functional ports keep their budgets in shift.

.. list-table:: Budgets of ``rxeq_lane``
   :header-rows: 1

   * - ports
     - reference
     - input
     - output
   * - ``phy_data``, ``phy_mon``
     - ``clk_lane`` pin
     - -20 / 400
     -
   * - ``phy_phase``, ``phy_mon_phase``
     - ``clk_lane`` pin
     -
     - 0 / 450
   * - ``dec_data``, ``dec_valid``
     - ``clk_lane`` pin
     -
     - 0 / 510
   * - ``link_*``, ``eye_*``
     - ``clk_core``, mean arrival
     - 0 / 931
     - 0 / 931
   * - ``scan_in``, ``scan_out`` 0 to 3
     - ``clk_lane`` pin
     - 0 / 400, shift 0 / 2,000
     - 0 / 400, shift 0 / 2,000
   * - ``scan_in``, ``scan_out`` 4
     - ``clk_core``, mean arrival
     - 0 / 931, shift 0 / 2,000
     - 0 / 931, shift 0 / 2,000

The tile's other figures hold in both modes. A ``BUFx4_ASAP7_75t_R`` drives
each of its inputs and each output drives 2 fF. The budgets are in
``signoff/rxeq_lane.toml`` and the constraints in
``constraints/rxeq_lane.sdc`` and ``constraints/rxeq_lane_shift.sdc``.

Timing results
~~~~~~~~~~~~~~

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates. The chip's top-level timing reads the block through its Liberty
views. ``make flat-timing`` times the whole hierarchy at SS and FF in both
modes, with every tile as its routed netlist and parasitics, and checks the
split of the lane budgets on every path from ``phy*`` and to ``dec*``.

.. list-table::
   :header-rows: 1

   * - run
     - least setup slack, SS
     - least hold slack, FF
   * - tile, sign-off
     - +17.8 ps
     - +6.7 ps
   * - top, sign-off
     - +49.7 ps
     - +17.3 ps
   * - whole hierarchy, flat
     - +46.2 ps
     - +6.7 ps

The figures come from the runs Tile at the 58% outline, Top around the
tile at the 58% outline and Flat timing of the top with the routed tiles.

Management stream
-----------------

The stream carries lane-addressed packets, each answered by one response in
the order of the requests. Packet and status formats, registers and the
order of requests that meet on one resource are in the chapter Interface and
registers.

Bring-up
~~~~~~~~

1. Start ``clk_core`` and release ``rst_core_n``.
2. Send one no-op packet, a header of 0 with ``mgmt_in_last``, after every
   core reset, and no sooner than the fifth ``clk_core`` edge after
   ``rst_core_n`` is released (section Management packets of the interface
   chapter). The parser discards it, so it gets no response, and no real
   packet is lost.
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

Clock recovery start-up
-----------------------

At its reset values (``CDR_GAIN`` 0x36, ``LEVEL`` 16, LMS running) the
lane's clock recovery does not acquire every start phase at a positive
frequency offset. The phase detector is lopsided at ``LEVEL`` 16, the phase
slips, and ``freq`` runs toward its rail. After each lane reset the
management controller therefore writes the lane's registers in the order
below, at the lane cycles given, counted from the release of the lane
reset.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - value
     - purpose
   * - 0
     - ``CONTROL``
     - 0x1
     - loop runs, LMS frozen at the reset taps
   * - 0
     - ``LEVEL``
     - 12
     - symmetric phase detector
   * - 0
     - ``CDR_GAIN``
     - 0x77
     - ``kp`` 7 and ``ki`` 7 to acquire
   * - 1,000
     - ``LMS_STEP``
     - 0x88
     - four times the reset step
   * - 1,000
     - ``CONTROL``
     - 0x3
     - LMS starts
   * - 1,500
     - ``CDR_GAIN``
     - 0x36
     - reset value for tracking
   * - 2,500
     - ``LMS_STEP``
     - 0x66
     - reset value

A write may land later than its cycle. In the reference model every case
still acquired with the first write 128 cycles late and 32 cycles between
writes, and in the tile testbench the writes were answered up to 59 cycles
after their cycles. The decisions are valid but wrong until LMS has opened
the eye, which took up to 1,200 cycles after LMS starts in the model, so
data should not be used before cycle 3,000.

The sequence is sensitive to a late LMS start. With the two writes of cycle 1,000
issued late, so that ``CONTROL`` starts LMS at cycle 1,128, all 64 cases of
+/-50 and +/-100 ppm and start phases 0 to 120 in steps of 8 acquire, on
release 1.0 as on 1.1; with LMS starting at cycle 1,214, 20 cases fail on
release 1.0 and 43 on 1.1, each at a false lock about 31 codes from the
lock point with ``TAP2`` negative (``make startup-late``, tile bench at
RTL; design review, finding 33). LMS lowers ``TAP2`` when it adapts at a
late sampling point, and a lower ``TAP2`` moves the phase detector's zero
later, so the two can run away together to that second point. Whether a
start-up falls into it depends on the data that follows the LMS start. The
lane model, given the bench's channel, shows the same false locks, and
with LMS on time 4 of 21 alignments of PRBS31 still fail some cases. At
the worst of them the tile bench at RTL acquires 34 of 64 cases on release
1.1 and 35 on 1.0 (run Start-up with a late LMS start). The sequence above
therefore does not acquire every case for every data pattern, and a
sequence that does is not yet known. Have ``CONTROL`` 0x3 land within 128
cycles of cycle 1,000, which covers the bench's alignment. In the false
locks traced with the study pulse, ``TAP2`` read -5 or -6 after cycle
3,000. On release 1.1 the first access after a lane reset is answered about 22 lane cycles later than on release 1.0, so a
controller that starts several lanes at once has less time in hand. Give
the two writes of cycle 1,000 precedence over other writes and read-backs.
The writes of cycle 0 tolerate more: issued at cycle 200 (answered up to
245 cycles late), with LMS at cycle 1,000, all 64 cases acquire at RTL
(``make startup-late``).

A case acquires when the phase error stays within 12 codes of the lock
point from cycle 1,000 or earlier, stays within 6 codes after cycle 3,000,
and no decision is wrong after cycle 3,000. The sequence was shown for the
study pulse (cursors 3, 16, 8 and 4, main cursor 13.9 at the lock point),
``TAPS`` = 2, +/-50 and +/-100 ppm, 16 start phases and noise of 0 and 0.5
sample units. The figures are from the run Clock recovery acquisition at
start-up, sections Results and Tile testbench run.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - acquire
     - latest lock
     - worst phase error after cycle 3,000
   * - reference model, 12,000 cycles
     - 128
     - 128
     - 508
     - 4.2 codes
   * - tile testbench ``+test=acquire`` (RTL), 4,000 cycles
     - 1 (+100 ppm, start phase 88, no noise)
     - 1
     - 479
     - 1.05 codes
   * - tile testbench ``+test=acquire +acquire_start=80`` (RTL), 4,000
       cycles
     - 1 (+100 ppm, start phase 80, no noise: the bench's latest lock)
     - 1
     - 776
     - 1.44 codes
   * - tile testbench by hand over the study's cases, 4,000 cycles
     - 128
     - 128
     - 776
     - 2.0 codes
   * - top testbench ``+test=acquire`` (RTL), 4,000 cycles, writes
       broadcast over the management stream
     - 8, one a lane (+100 ppm at start phases 88 and 80, -100 ppm at 24
       and 104, +50 ppm at 0 and 56, -50 ppm at 112 and 120, noise 0.5 on
       lane 7)
     - 8
     - 509
     - 1.85 codes

The sequence has these limits:

- ``LEVEL`` 12 must sit clearly below the channel's main cursor at the lock
  point. With ``LEVEL`` 14, just above the study pulse's 13.9, one start
  phase failed, and a channel whose main cursor is near 12 needs a lower
  value (10 also acquired every case).
- On the skewed pulse of the tile testbench the sequence acquires every
  case over 3,000 cycles, but over 12,000 cycles noise-free runs drift up to
  18.5 codes late under the tracking gains, as they also do at the reset
  values. This drift was not studied further.
- Offsets beyond +/-100 ppm were not run. ``freq`` saturates at about
  163 ppm, above which the proportional path carries the rest at a standing
  phase error.
- The top testbench writes the sequence to every lane at once, with the
  lanes released from reset together, so a write lands a few cycles apart
  on each lane. A controller that resets one lane alone writes that lane's
  own target, which the testbench does not run.

Scan
----

The block has 36 mux-D scan chains with one ``scan_en``. Shift runs at
100 MHz on every clock with ``scan_en`` at 1, and capture runs with
``scan_en`` at 0 under the functional timing. No chain crosses a clock
domain. Lengths and polarity below are those that ``make scan-shift`` traced
and shifted through the final databases (run Own checks on the final
databases).

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - path
     - length and polarity
   * - 4N to 4N+3
     - north edge above tile N
     - ``clk_laneN``
     - straight to tile N's chains 0 to 3 (its ``scan_in[3:0]`` and
       ``scan_out[3:0]``), with no flip-flop of the top
     - 701, 702, 699 and 700 flip-flops; chains 4N and 4N+2 invert the
       shifted data, 4N+1 and 4N+3 keep it
   * - 32 + k, k = 0 to 3
     - east edge
     - ``clk_core``
     - the core chain of tile 2k, then that of tile 2k + 1 (each tile's
       ``scan_in[4]`` to ``scan_out[4]``), then a quarter of the top's own
       core flip-flops
     - 403 flip-flops for chain 32 (inverting), 404 for chains 33 to 35
       (true)

The flow swaps the flip-flops for scan flops and stitches the chains after
synthesis, with the project's scripts (``flow/common/scan_swap.tcl`` and
``flow/common/scan_stitch.tcl``), because the flow's own scan insertion fails
on ASAP7. In each tile the lane-clock flip-flops are split by location into
four chains of equal count, and the core-clock flip-flops form chain 4. At
the top, the top's own core flip-flops are stitched by location into four
chains, and ``flow/rxeq_top/scan_join.tcl`` puts the core chains of two
neighbouring tiles at the head of each. The flip-flops of a link
synchronizer stay together in stage order, so that no chain ends on a
first stage.

The scan cells have only an inverted output, so a chain inverts at every
cell, and its polarity follows from the final netlist. The flip-flops of the
reset synchronizers are not on any chain, so the resets must be held
released (high) during shift and capture. Clock gates are open while
``scan_en`` is 1. Outputs, ready and valid included, toggle during shift,
so the chip must ignore them in test.

``make scan-shift`` (``scripts/scan_shift.py``) simulates shift through every
chain of the newest database of each level with the kit's cell models, the
top with the tile's chains inside. It checks each chain's length against
the database and that a random pattern passes intact, and the record of
the final databases is the run Own checks on the final databases.

Release 1.1
~~~~~~~~~~~

The register link ECO of release 1.1 adds fifteen flip-flops to each tile:
six on the lane clock, which join tile chain 1, and nine on the core clock,
which join tile chain 4 after the link's ``cancel`` register. The table
below replaces the one above for release 1.1. It is the output of ``make
linkfix-scan-shift`` (``scripts/scan_shift.py --table``) on the 1.1
databases, which shifted every chain intact.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - path
     - length and polarity
   * - 4N to 4N+3
     - north edge above tile N
     - ``clk_laneN``
     - straight to tile N's chains 0 to 3 (its ``scan_in[3:0]`` and
       ``scan_out[3:0]``), with no flip-flop of the top
     - 701, 708, 699 and 700 flip-flops; chains 4N and 4N+2 invert the
       shifted data, 4N+1 and 4N+3 keep it
   * - 32 + k, k = 0 to 3
     - east edge
     - ``clk_core``
     - the core chain of tile 2k, then that of tile 2k + 1 (each tile's
       ``scan_in[4]`` to ``scan_out[4]``), then a quarter of the top's own
       core flip-flops
     - 421 flip-flops for chain 32 (inverting), 422 for chains 33 to 35
       (true)

The lane chains keep their polarity. Each tile's core chain (chain 4) is
127 flip-flops long and inverts, and the top's core chains keep the
polarity of release 1.0.

Release 1.2
~~~~~~~~~~~

The precursor ECO of release 1.2 adds nine lane-clock
flip-flops to each tile and removes eight (threshold bits that synthesis
now holds once), so the lane chains change length and two change polarity;
the core chains are release 1.1's. The table below replaces the one above for
release 1.2. It is the output of ``make precursor-scan-shift``
(``scripts/scan_shift.py --table``) on the 1.2 databases of the release's
build (commit 2460d0a), which shifted every chain intact.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - path
     - length and polarity
   * - 4N to 4N+3
     - north edge above tile N
     - ``clk_laneN``
     - straight to tile N's chains 0 to 3 (its ``scan_in[3:0]`` and
       ``scan_out[3:0]``), with no flip-flop of the top
     - 701, 707, 699 and 702 flip-flops; chains 4N, 4N+1 and 4N+2 invert the
       shifted data, 4N+3 keeps it
   * - 32 + k, k = 0 to 3
     - east edge
     - ``clk_core``
     - the core chain of tile 2k, then that of tile 2k + 1 (each tile's
       ``scan_in[4]`` to ``scan_out[4]``), then a quarter of the top's own
       core flip-flops
     - 421 flip-flops for chain 32 (inverting), 422 for chains 33 to 35
       (true)

Hand-off views
--------------

Each level is built by OpenROAD-flow-scripts from the repository's
``Makefile``, in ``build/rxeq_lane/`` and ``build/rxeq_top/``. ``make
handoff-1.0`` builds both levels to their repaired final stage (flow
variant ``eco``) and collects the views below in ``build/handoff/``, with a
``SHA256SUMS`` list. ``make handoff-1.1`` collects the same views of
release 1.1 from the register link ECO (flow variant ``linkfix``, in
``build/linkfix/``), and ``make handoff`` those of release 1.2 from the
clock recovery ECO (flow variant ``precursor``, in ``build/precursor/``):
the patched tile and the released top with the patched tiles merged in.
The sign-off runs read the same databases.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made from, and checked by
   * - GDS
     - ``rxeq_top/rxeq_top.gds``, ``rxeq_lane/rxeq_lane.gds``
     - the top with the tiles merged in, and the SRAM as an empty cell
       because the kit has no layout for it. Checked by DRC and LVS in each
       level's sign-off run and for n-well taps by ``make wells-check``.
   * - abstract
     - ``rxeq_top/rxeq_top.lef``, ``rxeq_lane/rxeq_lane.lef``
     - written with the SS view, every occupied layer obstructed over the
       whole outline, with signal and supply pins. The top's flow and
       sign-off read the tile's.
   * - Liberty
     - ``rxeq_top/rxeq_top_slow.lib``, ``_typical.lib``, ``_fast.lib``, and
       the same three of ``rxeq_lane``
     - SS, TT and FF, one a corner, from the routed parasitics in mode
       ``func``. The top's sign-off times the top with the tile's views.
   * - netlist
     - ``rxeq_top/rxeq_top.v``, ``rxeq_lane/rxeq_lane.v``
     - final netlists with scan, the tiles as instances of ``rxeq_lane``.
       Checked by gate simulation and equivalence in the sign-off runs and
       by ``make scan-shift``.
   * - parasitics
     - ``rxeq_top/rxeq_top.spef``, ``rxeq_lane/rxeq_lane.spef``
     - one extraction, since the kit has one set of RC rules. Read by the
       sign-off runs and ``make flat-timing``.
   * - constraints
     - ``rxeq_top.sdc``, ``rxeq_top_shift.sdc``, ``rxeq_lane.sdc``,
       ``rxeq_lane_shift.sdc``
     - modes ``func`` and ``shift``, as in ``constraints/``, checked against
       the budgets by the sign-off runs
   * - per-instance IR map
     - ``rxeq_top/ir_map.csv``, ``ir_map.rst``, ``ir_map_vdd.png``,
       ``ir_map_vss.png``
     - ``make flat-ir`` (``scripts/flat_ir.py`` and
       ``scripts/flat_ir_map.py``) on the signed-off databases of both
       levels: the worst drop of each tile instance and rail at 1.0 and
       1.25 times the peak workload's power, in % and mV, with its cell and
       place, and a picture of every cell's drop per rail. Every tile
       carries the single tile's workload, and each SRAM its Liberty power
       plus 1.5 mW. Checked by ``make flat-ir-test``.

``make handoff`` runs ``make flat-ir`` and copies the map beside the views,
then writes ``SHA256SUMS`` over every file.

The views of release 1.2 come from ``make signoff`` on a clean clone of
commit 2460d0a, those of release 1.1 from ``make signoff`` on a
clean clone of commit 2459a03 (now ``make signoff-1.1``), and those of release 1.0 from the same on
commit 8fe3373. Their sums are listed in the runs Release 1.2 from a clean
checkout, Release 1.1 from a clean checkout and Release 1.0 from a clean
checkout. A rebuild gives the same files, except
for the dates in the GDS and SPEF files and, in release 1.0, the order of
lines in the top's Liberty views.

The top's views are written from the repaired top with its parasitics and
the tile's views of the same corner. The SRAM has only a typical model, so
the arcs through it are estimates at every corner.

Each Liberty view is written in a session with only its own corner loaded
and from constraints without a driving cell on the clock ports. With
several corners loaded, the fast view takes the slow clock-to-output and
hides hold misses at the chip, and a driving cell on the clock port is
counted into every arc. The reset pins carry recovery checks, and the
supply pins are left to the abstract.

Changes in release 1.1
----------------------

Release 1.1 changes only the register link inside each tile (section
Register link ECO of the specification). For the integrator:

- Pins, pin order, outline and the tile's abstract are those of release
  1.0, so the floorplan, keep-outs, routing layers, power grid and bumps
  above stand unchanged. The top is the released top's layout with the new
  tiles merged in, with no cell added or removed.
- The tile's Liberty views and GDS, and the top's, are new files (``make
  handoff``). The tile's worst paths are within 1 ps of release 1.0 in
  every mode and corner apart from setup at TT and FF, which gained 2 to
  4 ps (run Register link ECO of the tile).
- The scan chains are longer (section Scan, Release 1.1).
- After any reset both sides of the link go through a link reset with a
  round number, so ``link_req_ready`` rises a few cycles later than in
  release 1.0. The parser's timeout and the management stream are
  unchanged, and the start-up sequence of section Management stream needs
  no new write. The first access after a lane reset is answered about 22
  lane cycles later, so a controller must still start LMS within 128
  cycles of cycle 1,000 (section Clock recovery start-up).
- No response appears while ``link_lane_reset`` is high.
- The eye result stream keeps release 1.0's behaviour, including its fault
  around a lane reset (section Eye result stream of the interface chapter):
  sweep the eye again after a lane reset.

Changes in release 1.2
----------------------

Release 1.2 (commit 2460d0a) changes the LMS
error slicer inside each tile, so that the clock recovery locks on any data
and stays locked (specification, section Clock recovery on any data). The
error now also takes ``h1`` off for the next decision ``d[n+1]``, because
at the loop's lock point the first pre-cursor equals ``h1``. For the
integrator:

- The start-up sequence of section Clock recovery start-up is unchanged.
  The rule that LMS must start within 128 cycles of cycle 1,000 is dropped,
  and the writes may land up to 1,100 lane cycles after their cycles under
  the traffic rule below.
- While any lane's start-up writes are outstanding, the controller sends
  no ``HIST`` read and no clear or BIST command, and keeps at most one
  access for each lane in the management stream. A write then waits behind
  at most seven accesses to other lanes. Each access is answered within 20
  core cycles of its acceptance by the link while neither clock's period is
  more than three times the other's (rule 3 of section Register link of
  the interface chapter), or fails after the parser's timeout of 64 core
  cycles, and its packet takes a few more. Eight accesses of at
  most 68 core cycles are 544 core cycles, 1,088 lane cycles at the
  nominal clocks, which gives the latest landing of 1,100 lane cycles. A
  ``HIST`` read that waits on a clear or BIST holds the stream for
  hundreds of cycles and is not allowed then.
- With LMS running and the loop stopped at a sampling point where the
  first pre-cursor differs from ``h1``, the taps no longer settle at the
  pulse's cursors. On a pulse without a first pre-cursor, ``TAP1`` settles
  near two thirds of ``h1``. Adapt with the loop running.
- Release 1.2 keeps a second stable point on the skewed pulse (design
  review, finding 41). A lane whose taps adapted while its loop was stopped
  28 to 50 codes late, or whose taps were written to such values there
  (``TAP2`` -3 to -10 in the runs), settles 44 to 46 codes late with every
  decision wrong, and does not come back. Run LMS only while the loop runs
  (``CONTROL`` bit ``cdr_run`` at 1 whenever ``lms_run`` is), and leave ``TAP1``,
  ``TAP2`` and ``LEVEL`` to LMS, apart from the ``LEVEL`` write of the
  sequence. No start of the sequence, no tracking run and no ``PHASE``
  step of any size with the taps as LMS settled them reached that point
  on the lane model (run Clock recovery on any data, section Adapt sweep
  in closed loop). No rule on the registers tells that state from a true
  lock with margin on every named pulse. If the host finds a lane's data
  wrong after its start-up, run the sequence of section Clock recovery
  start-up again on that lane, from its current state, with ``TAP1`` 0 and
  ``TAP2`` 0 written after ``CONTROL`` 0x1 and the other writes at the
  same cycles counted from that ``CONTROL`` write. On the lane model this
  retry brought every lane back, the false locks included, within 1,518
  cycles, with no lane reset (``make lock-escape-retry``); it was not run
  at RTL.
- The lane locks within 6 codes of its lock point with every decision
  right by cycle 1,524 on the lane model, over 3,000 starts on each named
  pulse (run Clock recovery on any data).
- The tile's pins, pin order, outline and abstract are release 1.1's; its
  netlist, layout, parasitics and Liberty views are new (run Precursor ECO
  of the tile), and the top is release 1.1's netlist with the new tiles
  merged in. The tile's worst setup path at SS, ``u_error_slicer/data[20]``
  to ``dec_data[20]``, has +7.8 ps (release 1.1: +17.1 ps), so the top's
  decision outputs have +25.3 ps at SS (49.0 ps), and flat timing of the
  whole hierarchy +19.9 ps on those paths; hold at FF is +10.0 ps in the
  tile (6.7 ps). The other modes and corners are within 7 ps of release
  1.1 (run Precursor ECO of the tile, section Sign-off run). The lane scan chains change length (section Scan, Release
  1.2), and no register, port or reset value changes.
