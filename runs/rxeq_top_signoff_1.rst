First whole sign-off run of the top
===================================

``signoff run signoff/rxeq_top.toml --record`` (55.5 minutes, eight
threads) judged the routed top of commit 751f8bb (flow variant ``eco``,
which the repair round had kept unchanged) with the tile's repaired layout.
The verdict was SIGNOFF FAIL: 24 checks pass, ``sdc`` is open on the
four rows that the locked limits leave without a budget, and four fail.

=============================  =========================================
check or figure                result
=============================  =========================================
setup                          +54.0 ps at SS (core clock, to a scan
                               output), lanes +57.5 ps
hold                           +4.3 ps at FF, +40.5 ps at SS
clocks                         fails: slew 64.8 ps at TT against 60 ps on
                               13 of 675 clock pins; port skew 41.5 ps
                               against 93.1 ps
drc                            0 violations (258 rules)
lvs                            fails ``wells``: 2,016 n-wells reach no
                               tap, all inside the tiles
ir                             0.50% on VDD, 0.45% on VSS (limit 1.6%),
                               with no power in the tiles
gatesim, bench                 16 of 16 and 19 of 19 pass
coverage                       98.7% of lines, 94.7% of branches
mutants                        29 of 30 (control 17 of 20)
levels                         fails: no run of the tile had judged its
                               GDS
goals                          ``bench_cdr_latency_cycles`` not measured
=============================  =========================================

Worst path of each mode and corner (``scripts/timing_excerpt.py``)::

  func   FF  setup    226.4 ps  u_lane3 -> dec3_data[13]
  func   FF  hold       4.3 ps  u_engine/slot_count[4]$_DFF_P_ -> u_engine/operation_count[4]$_DFF_P_
  func   SS  setup     54.0 ps  u_parser/failed[4]$_SDFF_PP0_ -> scan_out[33]
  func   SS  hold      40.5 ps  u_engine/slot_count[4]$_DFF_P_ -> u_engine/operation_count[4]$_DFF_P_
  func   TT  setup    170.3 ps  u_lane3 -> dec3_data[13]
  func   TT  hold      19.9 ps  u_engine/slot_count[4]$_DFF_P_ -> u_engine/operation_count[4]$_DFF_P_
  shift  FF  setup   7228.2 ps  u_engine/u_bist/sram_address[1]$_SDFFE_PP0P_ -> scan_out[32]
  shift  FF  hold       4.3 ps  u_engine/slot_count[4]$_DFF_P_ -> u_engine/operation_count[4]$_DFF_P_
  shift  SS  setup   6878.0 ps  u_parser/failed[4]$_SDFF_PP0_ -> scan_out[33]
  shift  SS  hold      40.5 ps  u_engine/slot_count[4]$_DFF_P_ -> u_engine/operation_count[4]$_DFF_P_
  shift  TT  setup   7103.8 ps  u_engine/u_bist/sram_address[1]$_SDFFE_PP0P_ -> scan_out[32]
  shift  TT  hold      19.9 ps  u_engine/slot_count[4]$_DFF_P_ -> u_engine/operation_count[4]$_DFF_P_

Causes and fixes
----------------

Clock slew. All 13 pins hang on one leaf net of the core tree,
``delaynet_44_clk_core``, whose BUFx12 drives 21 registers of the parser
and the histogram engine over 77 um of wire (69.9 ps at SS, 64.8 ps at TT).
The next slowest leaf reads 38.9 ps. The repair round now gives such a net
a second driver of the same size for its farther half, in parallel with the
first, so the latency of its sinks stays balanced
(``TOP_CLOCK_SLEW_PS`` = 55 at SS).

Levels. The check is made when the run starts, and the tile's own run,
started at the same moment, had just emptied its folder. The tile's run
ended with SIGNOFF PASS on the same GDS (SHA-256 8709542f), so the next run
of the top starts after it.

Wells. The top's trace takes the tiles only to their pins and so does not
see the taps inside them, while the tile's own run passes ``wells`` on the
same layout. It is listed in the pending list as a fault of the command,
and ``scripts/wells_check.py`` stands in for it (run N-well taps of the
merged layout).

IR. The tiles' Liberty views carry no power, so the top's IR analysis drew
none through their pins. The top's configuration now gives each tile the
12.14 mW of its own sign-off run.

Goals. The top's testbench now measures the latency from a captured
sample word to the phase code on every lane.
