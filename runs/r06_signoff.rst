r06: first whole sign-off of the routed layout
==============================================

The layout of r05 was built again at commit 7347a14, with one change: after the clock tree, a step
of its own reads the shift constraints and repairs hold at both corners. It found the four reset
removal misses of r05 and added 50 hold buffers (the rest pad shift paths to the 10 ps margin).
The timing ECO stage on the routed database then read +42.9 ps of setup and +5.3 ps of hold on
its own extraction and kept the database. ``signoff run signoff/cianjur_pf.toml --out
build/signoff/full`` took 41 minutes, most of it in the constraint audits of the three modes.

Excerpt of the report::

   PASS  placement    4 of 4 items passed, 47 s
   PASS  grid         7 of 7 items passed, 65 s
   FAIL  structure    5 of 6 items passed, 86 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": ...
   FAIL  crossings    7 of 8 items passed, 277 s
           fail reset/rst_n: rst_n reaches u_corr_table.g_way[0].u_sram.u_clock_gate.u_icg.ENA, which is no flip-flop, ...
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  electrical   19 of 19 items passed, 390 s
   PASS  slack        69 of 69 items passed, 397 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  routing      5 of 5 items passed, 870 s
   FAIL  bench        12 of 15 items passed, 966 s
           fail run/test=resets: BENCH FAIL (1 errors), after: ERROR [0] not written; ...
   FAIL  gatesim      0 of 22 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1209 s
   PASS  power        4 of 4 items passed, 1525 s
   PASS  ir           2 of 2 items passed, 1616 s
   PASS  clocks       24 of 24 items passed, 2458 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cianjur_pf (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, structure, crossings, record

Every layout and timing check passed. The removal checks that failed in r05 now pass in shift and
capture at all three corners.

====================================  ============  ============  ============
Figure (sign-off)                     SS            TT            FF
====================================  ============  ============  ============
Setup slack, func (ns)                +0.058        +0.296        +0.358
Hold slack, every mode (ns)           +0.026        +0.014        +0.005
Setup slack, shift and capture (ns)   +6.193        +6.431        +6.558
Mean clock arrival of clk (ns)        0.233         0.172         0.137
====================================  ============  ============  ============

Clock skew 39 ps, clock slew 34 ps, port register skew 28 ps at SS (limit 56 ps). Static drop
1.77% on VDD (12.4 mV at the east filter way) and 2.28% on VSS (16.0 mV at the pending table in the
north-west corner), against 3%, at 44.8 mW of workload power, 33.4 mW of it the macros' stated
figures. Router violations 0, DRC 0 (21,413 markers in rules that stock blocks break too).

What failed is not the layout's: three bench tests are not written yet, so coverage and mutants
cannot run; gate-level simulation fails from an all-ones start state on the synthesized netlist and
from seed2, seed3 and all ones on the routed one, which equivalence proves equal to the RTL; 24
inputs are unread, and ``rst_n`` reaches the clock gates' enables. These stand in
``signoff/pending``. The record check needs a run with ``--record``, which r07 makes.

The spread of the nominal clock arrivals over all pins, SRAMs included, was 89 ps at SS (one SRAM
50 ps before its leaf), over the 80 ps of the specification; sign-off's skew figure covers the
registers only. r07 caps how early an SRAM may be clocked.
