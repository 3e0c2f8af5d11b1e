Receive equalizer specification
===============================

The receive equalizer serves the eight lanes of a 25.78125 GBd NRZ optical
retimer. Each lane is equalized by one hardened tile, ``rxeq_lane``, which is
placed eight times in the top level, ``rxeq_top``. In each lane clock cycle a
tile takes 24 data samples and 24 monitor samples of six bits from the lane's
ADC and returns 24 decisions. It resolves the decisions with a speculative
decision feedback equalizer (DFE), recovers the sampling phase with a
baud-rate Mueller-Muller loop that drives the PHY's 7-bit interpolator code,
adapts its taps and data level by sign-sign LMS, and scans the eye. The top
parses lane-addressed management packets, reaches each tile over a register
link, and keeps the eye histogram of one lane in four SRAMs with BIST.

The design is built in ASAP7 with OpenROAD-flow-scripts and the project's own
floorplan, power grid, scan and clock scripts. Ports, registers and protocols
are specified in the chapter Interface and registers, and the arithmetic of
the tile in the chapter Equalizer arithmetic.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances, planned
     - cell limit in sign-off
     - contents
   * - ``rxeq_lane``
     - 22,000
     - 44,000
     - DFE, clock recovery, LMS, eye monitor, lane registers, register link
   * - ``rxeq_top``, own logic
     - 10,000
     - 20,000
     - management parser, link fan-out, histogram engine, BIST
   * - ``rxeq_top``, flat
     - 186,000
     -
     - eight tiles, the top's own logic and four ``fakeram_256x128``

The design holds 32,000 unique instances. The parameter ``TAPS``, the number
of unrolled taps, moves the size of the tile most. It is set to whichever of
1, 2 and 3 gives the synthesized tile the count nearest 22,000, which is 2
with the tile flow's synthesis settings. Figures in this chapter are for
``TAPS`` = 2 unless stated. Throughput
stays 24 symbols per cycle for any ``TAPS``.

Lane tile
---------

Data path and pipeline
~~~~~~~~~~~~~~~~~~~~~~

A word is 24 six-bit samples, and symbol 0 is the oldest. Stage numbers count
lane clock edges after the edge that captures a word at the port registers.
The half is the part of the strip in which the stage is placed (see
Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - stage
     - work
     - half
   * - S0
     - port registers of ``phy_data`` and ``phy_mon``
     - south
   * - S1
     - four data slicers per symbol against the thresholds of the four
       possible previous decision pairs, and the first stage of the sample
       delay for the error and monitor slicers
     - south
   * - S2, S3
     - look-ahead merge of the word, which gives each symbol one decision
       for each of the four states before the word
     - south
   * - S4
     - final select by the previous word's last two decisions
     - south
   * - S5
     - LMS error, phase error and monitor slicers against thresholds that
       the resolved decisions choose, and the decision output register
     - south, output register north
   * - S6
     - Mueller-Muller terms, LMS sign products and mismatches, summed over
       groups of six symbols
     - south
   * - S7
     - the group sums added over the word
     - south
   * - S8
     - loop filter (proportional path and frequency integrator), LMS
       accumulators and the eye count
     - south, accumulators north
   * - S9
     - residue and interpolator code into the ``phy_phase`` register
     - south

A symbol's decision depends on the two decisions before it. Resolved in
series, the word would chain 24 multiplexers in the feedback loop. The tile
instead treats each symbol as a map from the state (d[i-1], d[i-2]) to the
next state and composes the 24 maps with a parallel prefix network in S2 and
S3, which does not depend on the previous word. The only loop is S4, where the
registered last two decisions of word k select one of four candidates for
every symbol of word k+1. With about three gate levels in this loop, a word's
last two decisions reach the next word's selection in one cycle, as the block
implementation specification requires.

The sums of the phase detector and of LMS have 48 inputs, which do not fit
one lane cycle at SS. They take two stages, S6 and S7. The LMS sums and the
mismatch count are formed beside the slicers, so that only the word sums
travel to the accumulators in the north half.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - module
     - notes
   * - speculative slicers
     - ``dfe_slicer``
     - 2^TAPS comparators per symbol. Thresholds are registered and copied
       once for each group of six symbols, and no threshold net then drives
       more than about 24 comparator inputs.
   * - decision resolution
     - ``dfe_resolve``
     - prefix merge over the word and the S4 select loop
   * - phase detector
     - ``cdr_pd``
     - sign-sign Mueller-Muller terms from the decisions and the phase
       error slicers, whose thresholds leave h1 in
   * - loop filter
     - ``cdr_loop``
     - second-order loop with programmable proportional and integral shifts,
       driving ``phy_phase`` and, with the eye offset, ``phy_mon_phase``
   * - adaptation
     - ``lms_adapt``
     - sign-sign LMS of h1 to hTAPS and the data level, with freeze and
       override from registers, and threshold generation
   * - eye monitor
     - ``eye_monitor``
     - slices each monitor sample at S5 against the swept offset plus the
       feedback that the resolved decisions choose, counts mismatches with
       the data decision over a dwell, and steps offset (inner loop) and
       phase (outer loop)
   * - lane registers
     - ``lane_regs``
     - control and status in the lane domain
   * - register link
     - ``lane_link``
     - the only crossing between the core clock and the lane clock

The SRAMs, clock gates and synchronizers are used only through the wrappers
``hist_sram``, ``clk_gate``, ``sync_bit`` and ``reset_sync``.

Resets and the link
~~~~~~~~~~~~~~~~~~~

Each clock domain has one reset synchronizer built from flip-flops with an
asynchronous reset, so that it asserts at once and releases on the domain's
clock. It is followed by two plain flip-flops, whose output is the domain's
internal reset. Only the internal reset drives synchronous resets, gates
ready and valid outputs and opens clock gates. A reset therefore changes
ready, valid and register state only just after an edge of the domain's own
clock, and a running neighbour cannot sample such a change in mid-cycle. A
port accepts transfers at no more than the first three clock edges after its
raw reset is asserted (two, unless the reset falls close to an edge), and
stops in the same cycle in which the logic behind it enters reset. A word
accepted at those edges is a transfer in flight, and the reset drops it.

Registers that hold transfer data have no reset. Each loads only on its own
load enable, which is blocked during reset, and a reset leaves held data as it
was.

The link carries one register access at a time, with a request and
acknowledge handshake and held data in each direction. Request data is held
on the core side and response data on the lane side, and each holds until
the handshake that reads it has ended.

Resets and stopped clocks are handled by a link reset that both sides go
through together. The core side's link reset is ``cancel`` and the lane
side's is ``refuse``. The lane shows its progress on a second line,
``noted``, and the two sides name each round of the link reset by one bit:
the core's ``episode``, which the lane copies into its ``echo`` when it notes
the round.

.. list-table:: Lane link reset states
   :header-rows: 1

   * - ``refuse``, ``noted``
     - state
     - lane
     - core, on seeing it
   * - 1, 0
     - in link reset
     - after its own reset, on seeing ``cancel`` while open, or on seeing
       ``cancel`` with an ``episode`` other than its ``echo`` while noted;
       waits for ``cancel``, then copies ``episode`` into ``echo``
     - enters its link reset, dropping an outstanding request
   * - 1, 1
     - noted
     - has seen ``cancel``; waits for ``cancel`` low with the ``episode``
       that it holds in ``echo``, and no access or acknowledge of its own
     - leaves its link reset if ``echo`` equals its ``episode``; after a
       core reset, first takes the ``episode`` that differs from ``echo``
   * - 0, 1
     - left
     - one lane cycle, then open
     - opens
   * - 0, 0
     - open
     - carries out requests
     - may accept a request

The core enters its link reset on its own reset, on ``link_lane_reset`` and on
seeing the lane in link reset while it is open, and the lane enters on its
own reset and on seeing ``cancel`` while open. The core leaves only once it
has seen the lane note the current round, and the lane leaves only on seeing
the core leave that round, so both sides are in link reset at one time after
every reset.

A core that enters after it has left a round takes the other ``episode``.
The lane may already have seen that core leave, or may see it later, and it
holds the old round in ``echo``, so neither the lane's noted state nor the
core's leaving can be taken for the new round: the lane enters again, notes
the new round, and only then does the core leave. A core reset clears
``episode`` to 0 and forgets which round the core had left. After it, the
core first waits for the lane to show a noted state and then takes the
``episode`` that differs from that state's ``echo``, so the lane must note
once more before the core leaves. A lane reset clears ``echo`` to 0.

The lane's request synchronizer is held clear while the lane is in link
reset, and the core's acknowledge synchronizer while the core is, so no
request or acknowledge from before that time reaches the link. A side acts
on the other side's lines only from its fourth edge in link reset, when its
synchronizers can no longer hold a value from before it entered. The lane's
state changes one line at a time, apart from a lane reset, which the core
learns of through ``link_lane_reset``. The core acts on a lane state only
after it has seen it at two core edges in a row, when every line of that
state, ``echo`` included, has passed its synchronizer, even one that
resolves a cycle late.

A short raw lane reset with a fast core clock can end ``link_lane_reset``
before the lane's own reset acts. The core can then leave on the round that
the lane noted just before that reset. The lane's reset follows, the core
sees the lane enter, and the next round runs. ``link_req_ready`` stays low
throughout.

A response that the core has decided on the edge before ``link_lane_reset``
rises is dropped, so no response appears while ``link_lane_reset`` is high.

In release 1.0 the lane had no ``noted`` line. It refused while it saw
``cancel`` and after its own reset, and the core dropped ``cancel`` on any
refusal, so a refusal raised for the lane's own reset could end the
handshake before the lane had seen the cancel (section Register link of the
interface chapter). A first form of the change had ``noted`` but no
``episode``: a reset that made the core leave and enter again within a few
cycles let the lane take the leaving late, while the core took the lane's
noted state from the earlier round, and a request accepted then was dropped.
The change is made as an ECO of the released tile (section `Register link
ECO`_).

A reset of the lane domain alone returns the taps, loop and monitor to their
defaults and drops ``dec_valid``. The tile brings its raw lane reset through a
synchronizer on the core clock to ``link_lane_reset``. While that is high, the
link accepts no request and the parser fails each access to the lane at once.
A request that is not answered within 64 core cycles of its presentation, the
wait for ``link_req_ready`` included, fails and sets the lane's sticky timeout
bit. The link then keeps ``link_req_ready`` low until the late acknowledge has
returned or a reset has cleared it, and the parser accepts a response only
while it waits for the response of an accepted request. A stopped lane clock
therefore cannot hold up the management stream, and a late acknowledge cannot
complete a later request.

A reset of the core domain alone clears the core side of the link and leaves
the lane running with its registers as they were. The parser then discards
input up to and including the first word with ``mgmt_in_last``, so the
controller opens with a one-word no-op packet.

Top
---

The management stream is 32 bits wide with valid, ready and last. The
parser, ``mgmt_parser``, decodes each packet and forwards lane accesses over a
request bus that all eight lanes share, with a valid and a ready for each
lane, to the tiles' ``link_*`` ports. It waits for each access to complete
and returns the responses in request order. Responses and eye results return
through AND-OR multiplexers placed above each tile, which keeps the wiring
along the lane row to about 200 bits.

The histogram engine, ``hist_engine``, takes the eye results of the one lane
that ``HIST_CONTROL`` selects and adds each dwell count, saturating, into the
32-bit count at its phase and offset. The top holds ``eye_ready`` high for
each lane that is not selected, and for the selected lane while a clear or
BIST runs, and discards those results. The controller stops a lane's sweep
before a clear or a change of the selected lane, as the chapter Interface and
registers requires.

The 4,096 counts fill four ``fakeram_256x128`` SRAMs, four counts to a word,
so an update is a read, add and write of one 128-bit word. The engine also
serves histogram reads from the management stream and a clear command. The
BIST controller, ``hist_bist``, runs March C- on the four SRAMs in parallel,
reports pass or fail and the first failing word of each, and leaves all words
at zero. The testbench models the SRAM with the project's model of the macro,
because the kit's model ORs a written word into the old one.

Clocks, resets and modes
------------------------

=====  ==============  ==============================  ========  =======  ===========
clock  tile port       top ports                       func      shift    uncertainty
                                                       period    period   setup, hold
=====  ==============  ==============================  ========  =======  ===========
lane   ``clk_lane``    ``clk_lane0`` to ``clk_lane7``  931 ps    10 ns    28 ps, 8 ps
core   ``clk_core``    ``clk_core``                    1,862 ps  10 ns    56 ps, 8 ps
=====  ==============  ==============================  ========  =======  ===========

Each lane clock comes from the lane's CDR at 1.074 GHz (25.78125 GBd over 24)
and is asynchronous to the other lanes and to the 537 MHz core clock. The
resets are ``rst_lane_n`` at the tile, ``rst_lane0_n`` to ``rst_lane7_n`` at
the top, and ``rst_core_n`` at both. All are active low and asynchronous at
the port.

The mode ``func`` holds ``scan_en`` at 0. The mode ``shift`` holds ``scan_en``
at 1 and runs all clocks at 10 ns. Setup is signed off at SS (0.63 V,
100 C) with 5% OCV derates, and hold at SS and FF. Crossings between clocks
and the asynchronous resets are bounded by a maximum delay without clock
latency and have no hold check. No clock group is declared.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's lane ports are constrained against its ``clk_lane`` pin, and its
link and eye ports against the mean arrival of ``clk_core`` at its registers.
The figures are derived in section `Port budgets`_.

====================================  ==========================  ============  ============
ports                                 reference                   input delay   output delay
                                                                  min, max      min, max
====================================  ==========================  ============  ============
``phy_data``, ``phy_mon``             ``clk_lane`` pin            -20, 400 ps
``phy_phase``, ``phy_mon_phase``      ``clk_lane`` pin                          0, 450 ps
``dec_data``, ``dec_valid``           ``clk_lane`` pin                          0, 510 ps
``link_*``, ``eye_*``                 ``clk_core``, mean arrival  0, 931 ps     0, 931 ps
====================================  ==========================  ============  ============

The output figures hold the top's budget, its data path and the latest
arrival of the clock at the tile's pin, so the tile closes them with no
further margin. A
``BUFx4_ASAP7_75t_R`` drives each input, clocks included, and each output
drives 2 fF at the tile and 4 fF at the top.

Floorplan
---------

Floorplan of the tile
~~~~~~~~~~~~~~~~~~~~~

The tile is a strip about four times as tall as it is wide, 34 um by 136 um as
planned, with the PHY edge at the south. The clock recovery loop is a round
trip from the PHY edge and back, and pipelining along the strip cannot hide
its latency. The south half therefore holds the port registers, the sample
delay, all slicers, the merge network, the select loop, the phase detector and
the loop filter, and the 288 sample bits are consumed there. The north half
holds the LMS accumulators, threshold generation, the eye monitor's counting
and control, the lane registers, the link with its synchronizers, and the
decision output registers. The round trip is kept in its half by a placement
region whose north boundary is set from the first synthesis (section `Tile
outline and regions`_).

The PHY group (``phy_*``, ``clk_lane``, ``rst_lane_n``) is placed on the south
edge, and all other ports on the north edge. ``clk_lane`` enters at the
south edge near the middle, beside most of its sinks, and ``clk_core`` at the
north edge. The tile routes signals on M2 to M6, and M1 carries only the
rails.

Floorplan of the top
~~~~~~~~~~~~~~~~~~~~

The eight tiles stand in one row, west to east, all in orientation R0. The
channels between them are at most 10 um wide and hold no standard cells. A
strip of at least 15 um along the south edge holds the buffers of the PHY
ports, and the rows there get their tap cells placed by script because the
tap command leaves short rows beside macros without them. A strip of about
25 um along the north edge holds the decision port buffers, the per-lane link
registers and multiplexers above each tile, and the shared link bus.
Decisions cross only this strip.

A column east of the lane row holds the parser, the histogram engine, the
BIST controller and the four SRAMs (16.72 um by 84 um each). The SRAMs have
all their pins on one edge on M4, and they are placed with that edge facing
the engine. The management ports are on the east edge. Lane N's PHY ports
lie on the south edge under tile N, and its decision ports on the north edge
above it. The top's signals use M2 to M7 outside the tiles and M7 over
them, M1 carries only the rails, and M8 and M9 carry only power.

Power grid and IR drop
----------------------

Supply comes from bumps on a 50 um grid over the whole top, alternating VDD
and VSS in both directions. The tile and top pitches differ, so each tile
instance sees a different bump pattern. M9 (vertical) and M8 (horizontal)
form a uniform mesh under the bumps. Each bump is taken as a 16 um square
pad, fed where M9 straps cross under it. M7 straps over each tile stand at
the same offset from each tile's origin, so that all eight instances are
fed at the same points of their M6 pins.

The tile's grid has M1 and M2 rails on the rows, M5 straps along the strip,
and M6 straps across it, which are also its supply pins. The tile's IR
analysis feeds it only at the points where the top's M7 straps cross its M6
pins, so that one abstract holds at all eight instances.

The limit is a static drop of 3% of the supply per rail at 1.25 times the
power of the peak workload, at each tile instance. The drops of the two levels
add, and the limit is shared out between them as in section `IR drop`_. The
peak workload is the sustained testbench run with PRBS31 on all lanes,
adaptation on and the eye monitor sweeping, and each SRAM counts at its
Liberty power plus 1.5 mW (section `Histogram SRAMs`_).

Sign-off spreads each tile's power over its pins, while most of the tile's
current flows in its south half. The IR map per instance is therefore made
from a flat analysis with all tiles' cells and grids in place and each
instance's power from the peak workload, and it is held to 2.4% at 1.0 times
the power. If the flat map shows that the top's share is understated, the
top's limit is tightened to match.

Test
----

Scan is mux-D with the ASAP7 ``SDFH`` cells. They have only an inverted
output, so chains invert. Flip-flops are swapped and chains stitched by the
project's scripts, because the flow's scan insertion fails on ASAP7.
Chains are stitched by location and stay within one clock domain. No chain
ends on the first stage of a synchronizer.

=============  =========================================  ==========================================
level          lane chains                                core chains
=============  =========================================  ==========================================
``rxeq_lane``  4, on ``scan_in[3:0]``                     1, on ``scan_in[4]``
``rxeq_top``   32, tile N's four on ports 4N to 4N+3      4, on ports 32 to 35, the eight tiles'
                                                          core chains joined with the top's own
                                                          core flip-flops
=============  =========================================  ==========================================

The flip-flops of the reset synchronizers, which have an asynchronous reset,
are left out of the chains. All other registers have a scan twin.

Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind the wrapper ``clk_gate``,
with the test enable on ``scan_en``. They are inserted for register groups
that update on an enable. A group with a reset has its gate opened by the
group's enable or by the internal reset, so that it reaches its reset value.
A group of held data has no reset, and its gate opens only on its load
enable. The datapath registers toggle each cycle and are not gated.

Register link ECO
-----------------

Release 1.1 changes the register link (section `Resets and the link`_) as a
functional ECO of the signed-off tile of release 1.0. ``rtl/`` stays as
released, and the change is a patch in ``eco/linkfix`` that make applies to a
copy of ``rtl/`` and ``tb/``. Every design file of the ECO names that copy.
The ECO's flow variant, targets and sign-off configurations are named
``linkfix``.

The ECO starts from the released routed tile. The patched RTL is synthesized
with the release's settings, the fan-in cones of the changed registers and
outputs are copied into the database, and the dead gates are swept. New
cells go into free sites beside their logic with every other start cell
locked, and new registers join their domain's scan chain beside their
neighbours. The release's repair round follows, with unchanged cells locked,
and the tile is routed again. Pins, pin order and outline stay as released,
so the tile's abstract and the top floorplan stand.

.. list-table:: Targets of the ECO
   :header-rows: 1

   * - level
     - start
     - kept
     - targets
   * - tile
     - routed tile of release 1.0
     - placement, clock tree, logic, pins, pin order, outline; the link's
       cells (``u_link``) are an exception, since the change is theirs
     - cells added at most 105, cells removed at most 22, nets rerouted at
       most 230, a quarter above the first trial of the final handshake
       (82, 17 and 182); slack limits as in release 1.0
   * - top
     - final netlist of the top of release 1.0
     - ports, netlist, logic; no cell added or removed
     - slack limits as in release 1.0

Clock recovery on any data
--------------------------

A lane must lock on any data, and stay locked while LMS runs, because the
sustained workload (PRBS31 on every lane with adaptation on) and the
retimer's link bring-up rest on it. Release 1.1 does not meet this (design
review, finding 33), and the figures of this section are the requirement of
release 1.2 and of every later release. Each figure comes from the reason
given beside it, and none is moved to fit a fix.

The lane is judged on three named pulses. Each is tabulated from -2 to 4 UI
at 1/128 UI, and a sample is the sum of the pulse's cursors at the sampling
position with the transmitted symbols, plus Gaussian noise, rounded and
clipped to six bits. The lock point is the code within the UI at which the
first pre-cursor equals the first post-cursor.

.. list-table:: Named pulses
   :header-rows: 1

   * - name
     - shape
     - lock point, codes
     - h(-1), h0, h1, h2 at the lock point
     - reason
   * - study
     - cursors 3, 16, 8 and 4 at -1 to 2 UI, raised-cosine interpolated
       (roll-off 1)
     - 43.80
     - 6.70, 13.91, 6.70, 2.75
     - the channel of the acquisition study, with a first pre-cursor half
       the main cursor
   * - skewed
     - Gaussian of 18 with widths 0.45 UI before and 0.8 UI after its peak,
       and an echo of 3.5 at 2 UI with width 0.55 UI
     - 43.47
     - 6.13, 16.49, 6.13, 3.14
     - the tile testbench's channel, with a slow tail
   * - negative post-cursor
     - cursors 3, 16, 8 and -4 at -1 to 2 UI, raised-cosine interpolated
     - 33.94
     - 5.53, 14.69, 5.53, -3.57
     - a reflection or an overshooting continuous-time equalizer gives a
       negative second post-cursor, where ``TAP2`` settles below 0 and a
       rule on its sign would misjudge a true lock

The acquisition grid has 128 cases: start phases 0 to 120 codes in steps of
8, frequency offsets of -100, -50, 50 and 100 ppm, and noise of 0 and 0.5
sample units rms. A start is one case of the grid with the data that the
channel sends from a given PRBS31 state. Time counts in lane cycles from the
release of the lane reset.

.. list-table:: Clock recovery requirements
   :header-rows: 1

   * - item
     - requirement
     - reason
   * - acquisition
     - From every start, with the start-up sequence of the integration notes
       and any retries it includes, the sampling phase is within 6 codes of
       the lock point and every decision is right from a cycle no later
       than 10,000, and stays so.
     - The retimer reports a lane ready to its host within 10 us of the
       lane's reset, after which the host's link training begins. 10 us is
       10,740 lane cycles, rounded down.
   * - tracking
     - Once acquired, the phase stays within 6 codes of the lock point and
       no decision is wrong for at least 20,000 cycles with LMS running, on
       every named pulse at both noise levels.
     - The sustained workload runs adaptation on every lane. A slow drift
       shows only in a long run, and 20,000 cycles is five times the
       acquisition run of the tile testbench.
   * - phase step
     - ``PHASE`` written 16 codes late after acquisition, LMS running: the
       phase is within 6 codes of the lock point again within 2,000 cycles
       and then meets the tracking requirement.
     - A late sampling point is where adaptation can pull the taps away
       from the lock (finding 33). 16 codes is an eighth of a UI.
   * - failure rate
     - At most one failed start in 1,000, retries included, on each named
       pulse.
     - An eight-lane link-up then fails at most about once in 125.
   * - judgment
     - At least 3,000 independent starts on each named pulse with no
       failure. A start draws its PRBS31 state uniformly over the whole
       sequence and its case uniformly from the grid.
     - Starts at one data alignment fail together, so the start and not the
       case is the independent trial. A lane that fails once in 1,000
       passes 3,000 starts with a chance of 5%.
   * - write timing
     - Acquisition is met with every write of the sequence on time and at
       its latest landing. The latest landing, and the management traffic
       allowed during a lane's start-up that gives it, are in the
       integration notes (section Clock recovery start-up).
     - A write can wait in the management stream behind accesses to other
       lanes and behind the histogram engine.

The lane model (``model/lane.py``) follows the RTL edge for edge, and
``model/lock.py`` runs it in closed loop with the tile testbench's channel
on each named pulse, with the reference model's noise. Candidates are
compared on a comparison set of starts. The chosen fix is then judged once
on a held-out set of at least 3,000 starts per pulse, drawn after the choice
from a new recorded seed. A failure rejects it, and the next fix is judged
on a fresh set from another seed.

Clock recovery ECO
------------------

Release 1.2 meets the section Clock recovery on any data with a second
functional ECO of the tile, named ``precursor``. The patch
``eco/precursor/rtl.patch`` is applied after the register link patch to the
same kind of copy of ``rtl/`` and ``tb/``, and every design file of the ECO,
the top's included, names that copy. The LMS error of each symbol also
takes ``h1`` off for ``d[n+1]`` (chapter Equalizer arithmetic, LMS
adaptation). The eight error thresholds in ``u_thresholds`` take ``h1``
twice and serve the symbols whose ``d[n+1]`` equals ``d[n-1]``; each error
bit of ``u_error_slicer`` takes the phase compare where the two differ, so
no threshold or compare is added; ``u_lms`` leaves the last symbol of a
word out of its sums. The phase detector, the loop filter, the registers
and every port are unchanged.

The ECO starts from release 1.1's routed tile and is run as the register
link ECO is, with ``u_thresholds``, ``u_error_slicer`` and ``u_lms`` as the
exceptions of the ``[frozen]`` table. The error bits are not copied from
the patched synthesis, which merges the select into the compare logic:
each takes an XNOR of the two decisions and an AO22 of the routed tile's
own error and phase D inputs, checked against the patched synthesis before
the edit is written (run Precursor ECO of the tile). The first trial of a
form with sixteen thresholds added 5,664 cells and did not route. The
targets are a quarter above the trial of this form, with the slack limits
of release 1.0. The top keeps release 1.1's netlist, with no cell added or
removed.

Derivations
-----------

Figures marked as estimates rest on the plan or on a model and are replaced
by the run named in section `Estimates and the runs that replace them`_.

Tile outline and regions
~~~~~~~~~~~~~~~~~~~~~~~~

The tile was planned at about 2,600 um2 of standard cells (estimate), and
its first outline was sized from the synthesized netlist. Routed at RTL
freeze, it held 2,810.9 um2 of cells and taps, hold and repair buffers
included, in a core of 33.696 x 136.08 um, 61.3%. The outline is therefore
taken from that routed figure. At the specification's utilization of 58% it
needs 2,810.9 / 0.58 = 4,846.4 um2 of core. The height of 136.08 um is kept,
because the lane ports sit on the south edge and the core clock enters from
the north, so the width is 4,846.4 / 136.08 = 35.614 um, rounded up to
35.856 um on the 0.432 um grid of the outline script (eight sites, twelve M3
tracks and nine M5 tracks), which keeps the routed tile at or below the
target: 57.6% at the freeze figure. With margins of 0.432 um east and west
and 0.54 um north and south the die is 36.720 x 137.16 um (5,036.5 um2),
inside the outline goal of 4,960 to 5,060 um2, and 3.7 times as tall as it
is wide. The placed tile lacks the clock tree, hold and repair cells, which
took 2.3 points at freeze, so the placed figure is judged between 53% and
58% and the routed figure, taps included, within one point of 58%.

The round trip holds about 1,570 scan flip-flops (573 um2) and, with the
slicers, the merge and the error slicers, 970 to 1,110 um2 of cells
(estimate). The south half (34 um by 68 um, 2,312 um2) would hold it at 42% to
48%, and leave 1,490 to 1,630 um2 for the north half, 64% to 70%. The region's
north boundary is therefore set from the first synthesis at the height where
the round trip runs at the tile's average density, and not below the height
where it runs at 60%, which is 48 to 54 um with the estimate. The region's
utilization after global placement is reported and must be about 60% or less.

Pin pitch
~~~~~~~~~

The south edge carries 304 pins: 288 sample bits, 14 code bits,
``clk_lane`` and ``rst_lane_n``. The north edge carries 162: 25 decision, 80
link and core clock, 46 eye and 11 scan pins. Only vertical layers can take
pins on these edges. The technology LEF gives M3 a pitch of 0.036 um and M5
a pitch of 0.048 um, and a 34 um edge has the tracks below.

=====  ===============  =======================================  ====
layer  tracks on 34 um  taken by straps                          free
=====  ===============  =======================================  ====
M3     945              0                                        945
M5     709              54 to 63 (section `Strap tracks`_)       646
=====  ===============  =======================================  ====

304 pins on 34 um need one pin every 0.112 um, which is 3.1 M3 tracks or
2.3 M5 tracks. Either layer alone would leave at most one free track beside
each pin for the route into the port registers and for the slicer wiring
above it. With half the pins on each layer, M3 takes a pin every sixth track
(0.216 um, 912 tracks) and M5 a pin every fourth track between the straps
(608 of the 646 free tracks). Each pin then has three to five free tracks
beside it on its layer. The 162 north pins fit on either layer at one pin
in three tracks and are split in the same way.

The top carries 8 x 304 = 2,432 PHY pins on its south edge, 304 under each
tile. Each group spreads over the tile's 34 um and up to 10 um of channel,
which is no denser than at the tile, and each pin runs straight north
through one buffer to its tile pin.

Strap tracks
~~~~~~~~~~~~

An M5 strap of 0.12 um (a width in the layer's width table) keeps 0.072 um
from other wires, which is the layer's spacing for wide metal. A VDD and VSS
pair 0.072 um apart then blocks a span of 0.48 um, which is 9 tracks. M6
straps of 0.288 um in pairs 0.096 um apart block 13 tracks of 0.064 um each.

=====  ==========  =================  ==================  ===============
layer  pair pitch  pairs on the tile  tracks blocked      share of tracks
=====  ==========  =================  ==================  ===============
M5     5.4 um      6 or 7             54 to 63 of 709     8% to 9%
M5     2.7 um      12 or 13           108 to 117 of 709   15% to 17%
M6     5.4 um      25                 325 of 2,125        15%
=====  ==========  =================  ==================  ===============

The tile uses M5 pairs at 5.4 um and M6 pairs at 5.4 um. M5 carries the
south pins and most of the long vertical wiring with M3. About 300 signals
cross the middle of the strip (estimate): 180 threshold bits to the slicer
copies, 25 decision bits, the word sums and the register fields. Against
646 free M5 and 945 M3 tracks this leaves room. A cell is at most 2.7 um of
M2 rail from an M5 strap, and an M5 strap is at most 2.7 um from an M6
strap. The M5 pitch is halved to 2.7 um only if the tile's IR run exceeds
its share, which costs another 54 M5 tracks.

M6 runs across the 34 um width, where few signals need a long horizontal
wire, and its 15% share costs little.

Port budgets
~~~~~~~~~~~~

The top has no register on a lane clock, so its lane-port budgets (370 ps
for ``phy*`` inputs and outputs and 420 ps for ``dec*`` outputs, minimum 0)
count from the edge at the clock port, and the tile's clock insertion falls
inside them. The top's paths are allowed for as follows (estimates).

==========================================================  ===========
path of the top                                             delay
==========================================================  ===========
PHY port to tile pin, one buffer and about 15 um of wire    30 ps
``clk_laneN`` port to the tile's ``clk_lane`` pin           10 to 50 ps
tile decision pin to port, across the north strip           40 ps
==========================================================  ===========

For the sample inputs, data reaches the tile pin at most 370 + 30 = 400 ps
after the edge at the clock port. The clock reaches the tile pin 10 to 50 ps
after that edge. The data thus arrives 350 to 390 ps after the edge at the
pin, and the tile's 400 ps covers it with 10 ps to spare. Data reaches the
tile pin at least 0 + 30 ps after the port edge, and the clock up to 50 ps
after it. Data can therefore change 20 ps before the edge at the pin. This
gives the minimum of -20 ps and assumes that the top's input path is 30 ps at
FF as well. Hold on the 288 sample inputs is repaired inside the tile beside
S0, and the lane tree is kept shallow to limit that repair.

For the outputs, the tile's figure X means that data must be at the tile
pin within 931 - X ps of the edge at the pin. Seen from the clock port, that
pin edge comes up to 50 ps late and the top adds its data path, so the top's
budget needs X of at least 370 + 30 + 50 = 450 ps for ``phy*`` and
420 + 40 + 50 = 510 ps for ``dec*``, and the tile's constraints carry these
figures. The tile then has
931 - 510 - 28 = 393 ps at the decision pins for its insertion,
clock-to-output and the wire from the output registers to the north edge,
before derates. Minimum output delays of 0 hold at both levels, since data
leaves the tile after the edge at its pin.

The link and eye ports are on the core clock, which has registers at the
top. Each side gets half the core period, 931 ps, counted from the mean
clock arrival, which leaves both levels' insertion out. The top needs little
of its half, because its per-lane link registers stand in the north strip
right above the tile's pins.

Flat timing of the whole hierarchy, at SS and FF with each tile's
parasitics, checks this split on all paths from ``phy*`` and to ``dec*``
and across the link.

Drivers and loads
~~~~~~~~~~~~~~~~~

``BUFx4_ASAP7_75t_R``, a mid-size buffer, drives each input at both levels.
At the tile an output drives one top buffer and a short wire. A
``BUFx4_ASAP7_75t_R`` input is 0.51 fF in the SS Liberty and the platform
estimates signal wire at 0.17 fF/um, and 2 fF covers the buffer and about
8 um of wire. The top's outputs are given 4 fF, one receiving buffer and
about 20 um of wire outside the block.

IR drop
~~~~~~~

The drop is linear in the current, and the shares scale with the power at
which they are checked. Percentages are of the 0.63 V supply at SS. The
first split gave the top 2.0% and the tile 1.0% at 1.25 times. The flat
analysis of the whole hierarchy then read up to 1.46 times the sum of the
two levels' own drops (record of the flat IR run), because each tile draws
most of its current in its south part. The two shares at 1.0 times are
therefore 2.4 / 1.46 = 1.64% together.

==========================  =======================  ========================
share                       at 1.25 times the power  at 1.0 times (sign-off)
==========================  =======================  ========================
whole path, bump to cell    3.0% (18.9 mV)           2.4% (15.1 mV)
top, bump to tile pin       1.30% (8.2 mV)           1.04% (6.6 mV)
tile, tile pin to cell      0.75% (4.7 mV)           0.60% (3.8 mV)
==========================  =======================  ========================

The flat per-instance map is held to the whole path, 2.4% at 1.0 times and
3.0% at 1.25 times.

With checkerboard bumps each rail has half the bumps of the 50 um grid, one
per 5,000 um2, and the farthest point from a bump of the rail is 50 um away
instead of 35 um. In a uniform sheet fed at points the drop grows with the
area per feed and with the logarithm of the distance, which gives
2 x ln(50 / 8) / ln(35 / 8) = 2.5 times the drop of a single-rail grid
for 8 um feeds. Along one M8 or M9 strap the feeds of a rail stand 100 um
apart instead of 50 um, which alone would give four times. M8 and M9 are
therefore sized for three times the drop of a 50 um single-rail grid.

Latency
~~~~~~~

The latency from the sample port to the phase code is counted in lane clock
edges from the edge that captures a word at ``phy_data`` to the edge at which
``phy_phase`` first shows its effect (figure ``cdr_latency_cycles``). The
merge composes the maps of 24 symbols in ceil(log2 24) = 5 levels, and each
composition selects among 2^TAPS states, which is TAPS levels of 2:1
multiplexers. Each merge stage is given about five such levels with the
wiring of the prefix network.

========  ==================  ============  =================  =====
``TAPS``  multiplexer levels  merge stages  latency in cycles  limit
          in the merge
========  ==================  ============  =================  =====
1         5                   2             9                  11
2         10                  2             9                  11
3         15                  3             10                 11
========  ==================  ============  =================  =====

With ``TAPS`` = 1 the merge keeps two stages, so that the pipeline is the same
as for ``TAPS`` = 2.

Tracking range
~~~~~~~~~~~~~~

The code moves at most one step a cycle. A unit interval has 128 codes and a
cycle 24 unit intervals, so the loop follows a frequency offset of at most
1 / (128 x 24) = 1 / 3,072, or 325 ppm. An offset of 200 ppm uses
0.61 steps a cycle on average.

Acquisition is slow at the reset gains (``CDR_GAIN`` 0x36). In the reference
model at 50 ppm, 14 of 16 start conditions locked and ran error-free from
cycle 3,000, lock took up to 12,000 cycles, and one start phase slipped and
did not lock within 12,000 cycles. At ``LEVEL`` 16 the phase detector's late
side gives at most about a third of its early side, and during a slip the
frequency integrator runs the wrong way. The management controller therefore
runs a start-up sequence with the existing registers: ``LEVEL`` 12, which
makes the detector symmetric, and a high proportional gain while LMS is
frozen, then the reset gains. In the reference model it acquires every
start phase at +/-50 and +/-100 ppm at both noise levels (record of the
acquisition study), and the integration notes give it. The frequency
integrator saturates at half a code a cycle, about 163 ppm, above which the
proportional path carries the rest at a standing phase error; that range was
not run.

Histogram SRAMs
~~~~~~~~~~~~~~~

The histogram has 64 phases by 64 offsets, 4,096 counts of 32 bits, which is
131,072 bits. Four SRAMs of 256 words by 128 bits hold exactly that, at four
counts a word (4 x 256 x 4 = 4,096). An update reads the word, adds the
dwell count with saturation to one of its four counts and writes the word
back. The read takes 218 ps after the clock and the write needs 50 ps of
setup (estimates from the SRAM's typical-only model), so the add and the
select of the count have more than 1.5 ns of the 1.862 ns core cycle. The
SRAM's timing is derated by 10% in the constraints because its model is
typical only. For IR drop the sign-off command adds the 1.5 mW that the
limits give each SRAM to its Liberty power at the workload, about 3.1 mW an
SRAM in all.

Estimates and the runs that replace them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - replaced by
     - measured
   * - tile cell area, outline
     - 2,600 um2, 34 um by 136 um
     - tile synthesis and floorplan (``make lane-synth``, ``make
       lane-floorplan``)
     - 2,821.1 um2 with taps routed in 36.720 um by 137.16 um, 57.8% (run
       Tile at the 58% outline); 61.3% in 34.56 um before the rebuild
   * - round-trip area and region boundary
     - 970 to 1,110 um2, 48 to 68 um
     - region report after global placement of the tile (``make lane-place``)
     - 1,848.4 um2 of cells in a region reaching 99.9 um, 55.2% (run Tile
       placement)
   * - signals across the middle of the strip
     - about 300
     - global routing of the tile
     - not counted
   * - merge stages for ``TAPS`` = 3
     - 3
     - placed timing of the tile, if ``TAPS`` = 3 is chosen
     - not needed, ``TAPS`` = 2
   * - top's data and clock paths to the tile
     - 30, 40 and 10 to 50 ps
     - placement of the top (``make top-place``) and the flat timing run
     - at SS, the clock 40.1 to 41.0 ps to the tile's pin, and every
       ``phy*`` and ``dec*`` path within the tile's budgets, with 68.4 ps
       and 46.2 ps left (runs Top around the tile at the 58% outline, Flat
       timing of the top with the routed tiles)
   * - SRAM read and setup
     - 218 ps and 50 ps
     - none, the kit has only a typical model
     - as estimated
   * - IR drop at each tile instance
     - within the shares above
     - the flat IR run, on the routed levels with the workload's power
     - at most 0.991% at 1.0 times the power, and up to 1.31 times the
       summed map (run Flat static IR drop of the top with the routed
       tiles, on the rebuilt databases; 0.956% and 1.46 times before)
