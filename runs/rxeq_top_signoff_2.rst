Second whole sign-off run of the top
====================================

``signoff run signoff/rxeq_top.toml --record`` (45.0 minutes, ten
threads) judged the routed top after the repair round that split a clock
leaf (commit 8cb4b65, flow variant ``eco``), with the top's testbench of
commit e617b99, after the tile's fourth whole run had given SIGNOFF PASS on
the tile's layout. The verdict was SIGNOFF OPEN: 27 checks pass, and the two
that fail stand in the pending list, ``sdc`` on the four rows that the
locked limits leave without a budget and ``lvs`` on the well trace that
does not see the taps inside the tiles. The figures are recorded in
``runs/signoff.csv``.

=============================  ==========================  ==================
check or figure                first run (751f8bb)         second run
=============================  ==========================  ==================
setup                          +54.0 ps at SS              +54.4 ps at SS
hold                           +4.3 ps at FF               +11.2 ps at FF
clock slew at TT               64.8 ps on 13 pins (fail)   38.9 ps
clock port skew, core          41.5 ps                     39.9 ps
ir, VDD / VSS (limit 1.6%)     0.50% / 0.45%, tiles at 0   0.69% / 0.57%
drc                            0                           0
lvs                            ``wells`` fails             ``wells`` pending
levels                         fail (tile run not found)   pass
goals                          latency not measured        24 symbols, 9
                                                           cycles
gatesim                        16 of 16                    16 of 16
coverage                       98.7% / 94.7%               98.9% / 95.0%
mutants                        29 of 30, control 17 of 20  29 of 30, control
                                                           17 of 20
power at SS                    14.4 mW                     111.6 mW
=============================  ==========================  ==================

The power of the second run counts each tile at the 12.14 mW of its own
run (``macro_mw`` in the top's configuration), so the IR figure now holds
the tiles' current through their pins. Its worst VDD point lies at the
south edge of ``u_lane3``.

Worst path of each mode and corner (``scripts/timing_excerpt.py``)::

  func   FF  setup    226.4 ps  u_lane3 -> dec3_data[13]
  func   FF  hold      11.2 ps  u_engine/sram_write_data_q[59]$_DFF_P_ -> u_sram2/u_macro
  func   SS  setup     54.4 ps  u_parser/failed[4]$_SDFF_PP0_ -> scan_out[33]
  func   SS  hold      43.9 ps  u_engine/slot_count[20]$_DFF_P_ -> u_engine/operation_count[20]$_DFF_P_
  func   TT  setup    170.3 ps  u_lane3 -> dec3_data[13]
  func   TT  hold      23.4 ps  mgmt_in_last -> u_parser/skip$_SDFFE_PP0P_
  shift  FF  setup   7228.6 ps  u_engine/u_bist/sram_address[1]$_SDFFE_PP0P_ -> scan_out[32]
  shift  FF  hold      11.2 ps  u_engine/sram_write_data_q[59]$_DFF_P_ -> u_sram2/u_macro
  shift  SS  setup   6878.4 ps  u_parser/failed[4]$_SDFF_PP0_ -> scan_out[33]
  shift  SS  hold      43.9 ps  u_engine/slot_count[20]$_DFF_P_ -> u_engine/operation_count[20]$_DFF_P_
  shift  TT  setup   7104.4 ps  u_engine/u_bist/sram_address[1]$_SDFFE_PP0P_ -> scan_out[32]
  shift  TT  hold      23.4 ps  mgmt_in_last -> u_parser/skip$_SDFFE_PP0P_

The worst setup path ends at a scan output of the core chains at its
930 ps budget, and the worst FF hold path is an SRAM write-data input. Lines
not reached by the top's benches lie in ``rtl/cdr_loop.sv`` (the
saturation of the frequency integrator and of the phase residue) and
``rtl/hist_engine.sv``. No line or branch is excluded.
