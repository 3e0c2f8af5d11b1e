Top around the tile at the 58% outline
======================================

The top was built again around the tile of the 58% outline (36.720 x
137.16 um), with the tile's views written from its repaired, routed database
one corner a session (``build/rxeq_lane/views_final``). The RTL is that of
commit 7073028, the flow that of commit 18bcd14, eight threads throughout
(``make top-final-views TOP_THREADS=8 LANE_THREADS=8`` after the tile's
``make lane-eco``). The tile was built again first on the same inputs and gave
the same figures as its recorded run (20,126 cells, worst setup +17.8 ps and
hold +6.7 ps in its ECO stage, and its whole sign-off run passes the
``record`` check on every recorded figure).

Floorplan
---------

The floorplan script queries the tile's abstract for its size:

=======================  ================================================
item                     value
=======================  ================================================
die                      421.632 x 180.9 um (76,273 um2)
tile pitch, channel      43.2 um, 6.48 um (6.91 um at the west end)
lane row                 x 8.64 to 347.76 um, y 17.28 to 154.44 um
north strip              25.38 um
SRAM column              west edge at 354.24 um, four SRAMs, pins facing
                         the engine
bumps                    9 x 4 on a 50 um grid, the first at 10.816,
                         15.45 um; 162 VDD and 162 VSS feed points
=======================  ================================================

``make top-bumps-check`` wrote the bump map and feed points again from the
floorplan database and found them equal to the committed files (``bumps: 9
x 4, 162 VDD and 162 VSS feed points``). The top's placed report checks the
grid against the tiles (``report: 174 M7 strap shapes on their tracks, no
tile M5 pin beside a top M5 strap``) and the 12 macros (eight tiles, four
SRAMs).

Stages
------

Figures are from each stage's report of the flow (SS setup, FF hold, OCV and
the specification's uncertainty).

==================  ========================================================
stage               figures
==================  ========================================================
placement           8,409 cells, 4.7% of the free rows, overflow 0.099;
                    ideal top clocks: core +258.5 ps, lanes -63.0 to
                    -63.7 ps (the tile's views carry its clock insertion,
                    which the ideal top clock does not balance), hold
                    +3.5 ps core, +37.0 ps lanes
clock tree          8,925 cells; setup core +15.9 ps, lanes +37.6 to
                    +37.8 ps; hold core +10.3 ps
global route        overflow 0; 9,268 cells; setup core +6.3 ps
                    (``scan_out[32]``), lanes +37.0 to +39.1 ps; hold core
                    +8.0 ps, lanes +53.8 ps and more
detailed route      34 min 56 s; 2,279 violations after the first pass,
                    0 after the seventh
ECO stage           see below; 9,270 cells, setup core +56.9 ps, lanes
                    +49.7 to +52.4 ps, hold core +15.1 ps, lanes +52.4 ps
                    and more
==================  ========================================================

Global route, final congestion report (``5_1_grt.log``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              910346         88541            9.73%             0 /  0 /  0
  M3             1082396        132487           12.24%             0 /  0 /  0
  M4              834441         77880            9.33%             0 /  0 /  0
  M5              836256         50675            6.06%             0 /  0 /  0
  M6              614510         37588            6.12%             0 /  0 /  0
  M7              512992          1180            0.23%             0 /  0 /  0
  Total          4790941        388351            8.11%             0 /  0 /  0

ECO stage
---------

The repair round (``flow/rxeq_top/eco.tcl``) read the routed top with its
extracted parasitics and found timing met (setup +43.3 ps, hold +8.0 ps) and
one clock leaf net with a sink over 55 ps at SS::

  eco: 1 clock nets with a sink over 55 ps
  eco: worst setup 43.3 ps, worst hold 8.0 ps
  eco: delaynet_31_clk_core split, 18 of 35 sinks to delaybuf_31_clk_core_split

It split that net, and hold repair added one buffer (``u_parser``, +8.0 to
+13.3 ps at the flow's estimate). Two cells moved in legalization.

The first two attempts routed again only the nets of the changed cells and
of every cell within 3 um of them (341 nets). Both stopped in the second
optimization pass of the detailed router, after 13.5 minutes::

  [ERROR DRT-1231] Pin u_engine/sram_write_data_q\[43\]$_DFF_P_/D does not have access point

The first attempt (previous build on the same floorplan) was taken for a
pin blocked by a new neighbour, and the second added a site of padding
around new cells in legalization. It stopped at the same pin. A query of the
routed database put that flop at (387.9, 108.8) um, 40 um from the split
buffer and its sinks (around 346, 160 um) and far from the hold buffer, so
no changed cell stood beside it: the router tore up an unchanged net there
and found no access point for its pin. The stage now routes every signal
net again from its guides (``TOP_ECO_REROUTE = all``), so that the router
computes access for every pin as in the routing stage::

  eco: 13126 nets to route again
  [INFO DRT-0199]   Number of violations = 2310.   (first pass)
  [INFO DRT-0199]   Number of violations = 0.      (seventh pass)
  [INFO DRT-0267] cpu time = 04:02:00, elapsed time = 00:36:54
  eco: worst setup 49.7 ps, worst hold 15.1 ps
  eco: 0 clock nets with a sink over 55 ps after the repair

Clock arrival at SS after the ECO stage (``top_6_final.rpt``): each tile's
``clk_lane`` pin 40.1 to 41.0 ps after its port, the tiles' ``clk_core``
pins 400.0 to 485.5 ps, the SRAMs 536.5 to 609.7 ps, and the top's 675 core
registers 468.1 to 572.2 ps (mean 548.2 ps).

Whole sign-off run
------------------

``signoff run signoff/rxeq_top.toml --record -j 8`` (55 minutes, eight
threads, from 17:00; ``drc`` took 52 minutes of it) judged the top's
``eco/6_final`` with the tile's final views, after the tile's own whole run
on the rebuilt tile had given SIGNOFF PASS. The tool's last lines::

  PASS  lvs          7 of 7 items passed, 542 s
        note: nothing fails under the pending row rxeq_top:lvs:wells in signoff 1.6d: remove the row if its fault is mended
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rxeq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``wells`` item, pending since the first top run as a fault of the
command, passes now that the tiles and the top use one tap master
(``TAPCELL_ASAP7_75t_R``), and its row was removed from
``signoff/pending``, which is now empty. The ``sdc`` items with the locked
scan and shift budgets pass (28 of 28).

=============================  ==========================  ==================
check or figure                second run (narrower tile)  this run
=============================  ==========================  ==================
setup                          +54.4 ps at SS              +49.7 ps at SS
hold                           +11.2 ps at FF              +17.3 ps at FF
clock slew at TT               38.9 ps                     39.6 ps (limit 60)
clock port skew, core          39.9 ps                     20.4 ps at SS
core clock mean arrival, SS                                514.7 ps
ir, VDD / VSS                  0.69% / 0.57% (limit 1.6%)  0.694% / 0.539%
                                                           (limit 1.04%)
drc                            0                           0
lvs                            ``wells`` pending           pass, ``wells``
                                                           included
sdc                            four items pending          28 of 28
levels                         pass                        pass
goals                          24 symbols, 9 cycles        24 symbols, 9
                                                           cycles
gatesim                        16 of 16                    16 of 16
coverage                       98.9% / 95.0%               98.9% / 95.0%
mutants                        29 of 30, control 17 of 20  29 of 30, control
                                                           17 of 20
power at SS                    111.6 mW                    111.5 mW
die                            73,772.5 um2                76,273.2 um2
=============================  ==========================  ==================

The IR figure counts each tile at the 12.14 mW of the tile's own run (the
command's default for a hardened block without Liberty power; the top's
configuration no longer gives a figure) and each SRAM at its Liberty power
plus 1.5 mW. The worst points::

  ir drop/VDD pass 0.69381 % (at most 1.04), 4.37 mV at u_lane6 (286.2, 86.217)
  ir drop/VSS pass 0.53857 % (at most 1.04), 3.39 mV at u_lane6 (286.2, 85.833)

DRC ran the deck's 258 rules on 164 of the die's 817 windows, as the
command draws them, with 0 violations; the 216,816 markers in the 19 rules
that stock blocks break too are not judged by the command.

Worst path of each mode and corner (``scripts/timing_excerpt.py
build/signoff/rxeq_top``)::

  func   FF  setup    221.2 ps  u_lane5 -> dec5_valid
  func   FF  hold      17.3 ps  mgmt_in_data[29] -> u_parser/link_req_wdata[29]$_DFF_P_
  func   SS  setup     49.7 ps  u_lane6 -> dec6_data[16]
  func   SS  hold      34.9 ps  mgmt_in_data[29] -> u_parser/link_req_wdata[29]$_DFF_P_
  func   TT  setup    164.3 ps  u_lane5 -> dec5_valid
  func   TT  hold      22.4 ps  mgmt_in_data[29] -> u_parser/link_req_wdata[29]$_DFF_P_
  shift  FF  setup   7231.0 ps  u_engine/u_bist/sram_address[4]$_SDFFE_PP0P_ -> scan_out[32]
  shift  FF  hold      17.3 ps  mgmt_in_data[29] -> u_parser/link_req_wdata[29]$_DFF_P_
  shift  SS  setup   6880.9 ps  u_engine/u_bist/sram_address[4]$_SDFFE_PP0P_ -> scan_out[32]
  shift  SS  hold      34.9 ps  mgmt_in_data[29] -> u_parser/link_req_wdata[29]$_DFF_P_
  shift  TT  setup   7104.6 ps  u_engine/u_bist/sram_address[4]$_SDFFE_PP0P_ -> scan_out[32]
  shift  TT  hold      22.4 ps  mgmt_in_data[29] -> u_parser/link_req_wdata[29]$_DFF_P_

The worst setup path is a decision output of a tile through its port
buffer against the 420 ps budget of the ``dec*`` ports. The worst hold path
is a management input into the parser's link request register.

The survivors of the mutants are the four of the earlier runs (``lane_awake``
of lane 7, ``last_tag`` of lane 2, ``accessing`` of lane 1 and ``refuse`` of
lane 2); they are answered in the record Surviving mutants against the
frozen RTL.

The layout of the routed top, written by ``make top-route-image`` from
``eco/6_final.odb``:

.. image:: rxeq_top_route.png
