Third and fourth whole sign-off runs of the tile
================================================

``signoff run signoff/rxeq_lane.toml --record`` (20.5 minutes, five
threads, on a machine shared with the top's routing) judged the same routed
tile as the second run (flow of commit 247a656, ``eco`` variant), with the
benches of commit 49932d5. Every check passed except ``record``, which
failed only because its pending row was still listed; the row was removed
with the recorded figures in commit 5486c07. The fourth run, on a checkout
of commit 751f8bb with the same layout and benches (16.8 minutes, five
threads), gave SIGNOFF PASS: 28 checks pass, among them ``record`` against
the recorded figures, and none fails. The top's ``levels`` check reads this
run.

The benches now judge a domain's outputs only from the third edge of its
clock after its reset port falls, and count the power-up reset from the
first edge. The gate simulation of both netlists, which had failed at the
first core edge (0.537 ns) from random start states, passes every run from
seeds 1 to 3 and from all ones.

=============================  =========================================
check or figure                result
=============================  =========================================
setup                          +31.6 ps at SS (``dec_data`` outputs)
hold                           +7.8 ps at FF, +25.8 ps at SS
clocks                         lane latency 207 ps at SS, core 84 ps,
                               skew 39 ps, slew 49.4 ps
gatesim                        14 of 14 runs pass, synthesized and final
coverage                       99.3% of lines, 94.4% of branches
mutants                        29 of 30 (control 19 of 20)
drc, lvs                       0 violations, LVS passes
ir                             0.40% on VDD, 0.35% on VSS (limit 0.8%)
power                          12.1 mW at SS over the workload
size                           20,146 cells, 61.3%
=============================  =========================================

Worst path of each mode and corner (``scripts/timing_excerpt.py`` on the
run's reports)::

  func   FF  setup    174.0 ps  u_error_slicer/data[13]$_SDFF_PP0_ -> dec_data[13]
  func   FF  hold       7.8 ps  u_error_slicer/phase_error[12]$_SDFF_PP0_ -> u_error_slicer/phase_error[10]$_SDFF_PP0_
  func   SS  setup     31.6 ps  u_error_slicer/data[8]$_SDFF_PP0_ -> dec_data[8]
  func   SS  hold      25.8 ps  u_error_slicer/data[22]$_SDFF_PP0_ -> u_error_slicer/monitor[6]$_SDFF_PP0_
  func   TT  setup    126.0 ps  u_error_slicer/data[13]$_SDFF_PP0_ -> dec_data[13]
  func   TT  hold      15.4 ps  u_error_slicer/data[11]$_SDFF_PP0_ -> u_error_slicer/error[4]$_SDFF_PP0_
  shift  FF  setup    632.3 ps  u_link/access_addr[5]$_DFFE_PP_ -> u_regs/u_gate_control/u_icg_near
  shift  FF  hold       7.8 ps  u_error_slicer/phase_error[12]$_SDFF_PP0_ -> u_error_slicer/phase_error[10]$_SDFF_PP0_
  shift  SS  setup    406.3 ps  u_link/access_addr[5]$_DFFE_PP_ -> u_regs/u_gate_control/u_icg_near
  shift  SS  hold      25.8 ps  u_error_slicer/data[22]$_SDFF_PP0_ -> u_error_slicer/monitor[6]$_SDFF_PP0_
  shift  TT  setup    553.1 ps  u_link/access_addr[5]$_DFFE_PP_ -> u_regs/u_gate_control/u_icg_near
  shift  TT  hold      15.4 ps  u_error_slicer/data[11]$_SDFF_PP0_ -> u_error_slicer/error[4]$_SDFF_PP0_

Lines not reached by the benches: ``rtl/cdr_loop.sv`` 110 and 111 and
``rtl/lms_adapt.sv`` 123 and 124. No line or branch is excluded.
