r13: B0 on the fixed outline
============================

B0 was built again on r12's base with the change scripts of commit cee1a62 unchanged: the credit
drop takes 8 spare gates (an AO22, NOR2, inverter and NAND2 beside the credit counter, and four
inverters that carry the comparison to the issue gate's credit pins), and the overflow flag takes
12 spare gates and ``spare_flop_0_1``. The base's new outline moved the spares with the grid. The
credit drop's cluster lies 1.7 to 2.5 um from the counter and its four repeaters 4.9 to 19.8 um
along the way to the issue gate; the flag's gates lie 19.5 to 42.3 um from the pins that they
join.

It ran in the same ``make signoff SIGNOFF_ARGS=--record`` as r12 (commit 75f83d3, fresh clone,
empty build folder). The ten slowest checks::

   PASS  routing      5 of 5 items passed, 602 s
   PASS  gatesim      20 of 20 items passed, 633 s
   PASS  drc          3 of 3 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  power        4 of 4 items passed, 753 s
   PASS  ir           2 of 2 items passed, 831 s
   PASS  exceptions   3 of 3 items passed, 1358 s
   PASS  clocks       24 of 24 items passed, 1358 s
   PASS  constrained  26 of 26 items passed, 1358 s
   PASS  sdc          30 of 30 items passed, 1359 s
   SIGNOFF PASS cianjur_pf_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change in ports, placement, base layers, clock tree, pins, pin order and
outline (cells added, removed, resized and moved: 0; nets rerouted: 14,611). ``equiv`` proved the
7,690 registers, 76 outputs and 1,024 macro inputs of the layout equal to the synthesis of the
patched RTL. The layer comparison found the 233 cell masters and 106,339 placements that carry
layers below M1 identical, and failed as it must on a copy with one NAND2 moved by a site. The
own checks of the B0 netlist (scan shift, four-state, clock tree, SLVT and outline) passed.

==========================================  ==========  ==========  ==========
Figure (sign-off)                           r11 B0      r12 base    r13 B0
==========================================  ==========  ==========  ==========
Setup slack, func, SS (ns)                  +0.083      +0.079      +0.068
Hold slack, func, FF (ns)                   +0.009      +0.008      +0.008
Register skew (ps)                          20.9        26.8        26.8
Power at the workload (mW)                  44.43       44.45       44.45
Static drop, worse rail                     2.29%       2.30%       2.30%
Wire length (um)                            306,780     304,417     305,031
Nets rerouted                               13,975                  14,611
==========================================  ==========  ==========  ==========

Worst paths
-----------

The three worst setup paths at SS and hold paths at FF in each mode, in ns, with the terms named
as in the r12 record::

   mode    corner check slack   start -> end
   func    SS  setup +0.068  u_pf_issue.credit_count[0] -> u_pf_issue.credit_count[3]
                             data 0.986, launch clock 0.266, capture clock 0.228, setup 0.022, CRPR 0.039
   func    SS  setup +0.068  u_pf_issue.credit_count[0] -> u_pf_issue.credit_count[1]
                             data 0.986, launch clock 0.266, capture clock 0.227, setup 0.021, CRPR 0.039
   func    SS  setup +0.068  u_pf_issue.credit_count[0] -> u_pf_issue.credit_count[0]
                             data 0.986, launch clock 0.266, capture clock 0.227, setup 0.022, CRPR 0.039
   func    FF  hold  +0.008  spare_flop_1_1 -> u_corr_table.write_entry[52]
                             data 0.039, launch clock 0.133, capture clock 0.154, hold 0.008, CRPR 0.008
   func    FF  hold  +0.009  u_corr_table.write_way[0] -> u_corr_table.write_entry[49]
                             data 0.039, launch clock 0.133, capture clock 0.154, hold 0.007, CRPR 0.008
   func    FF  hold  +0.010  u_dep_tracker.g_record[8].stored_op0[9] -> u_dep_tracker.g_record[20].stored_op0[3]
                             data 0.041, launch clock 0.135, capture clock 0.158, hold 0.006, CRPR 0.009
   shift   SS  setup +6.014  rst_n -> u_dup_filter.u_way0.u_write_gate.u_icg
                             input delay 3.000, data 0.784, launch clock 0.269, capture clock 0.160, setup 0.058
   shift   SS  setup +6.015  rst_n -> u_dup_filter.u_way1.u_write_gate.u_icg
                             input delay 3.000, data 0.787, launch clock 0.269, capture clock 0.160, setup 0.053
   shift   SS  setup +6.035  rst_n -> u_dup_filter.u_way0.u_read_gate.u_icg
                             input delay 3.000, data 0.769, launch clock 0.269, capture clock 0.160, setup 0.051
   shift   FF  hold  +0.008  spare_flop_1_1 -> u_corr_table.write_entry[52]
                             data 0.039, launch clock 0.133, capture clock 0.154, hold 0.008, CRPR 0.008
   shift   FF  hold  +0.009  u_corr_table.write_way[0] -> u_corr_table.write_entry[49]
                             data 0.039, launch clock 0.133, capture clock 0.154, hold 0.007, CRPR 0.008
   shift   FF  hold  +0.010  u_dep_tracker.g_record[8].stored_op0[9] -> u_dep_tracker.g_record[20].stored_op0[3]
                             data 0.041, launch clock 0.135, capture clock 0.158, hold 0.006, CRPR 0.009
   capture SS  setup +6.014  rst_n -> u_dup_filter.u_way0.u_write_gate.u_icg
                             input delay 3.000, data 0.784, launch clock 0.269, capture clock 0.160, setup 0.058
   capture SS  setup +6.015  rst_n -> u_dup_filter.u_way1.u_write_gate.u_icg
                             input delay 3.000, data 0.787, launch clock 0.269, capture clock 0.160, setup 0.053
   capture SS  setup +6.035  rst_n -> u_dup_filter.u_way0.u_read_gate.u_icg
                             input delay 3.000, data 0.769, launch clock 0.269, capture clock 0.160, setup 0.051
   capture FF  hold  +0.008  spare_flop_1_1 -> u_corr_table.write_entry[52]
                             data 0.039, launch clock 0.133, capture clock 0.154, hold 0.008, CRPR 0.008
   capture FF  hold  +0.009  u_corr_table.write_way[0] -> u_corr_table.write_entry[49]
                             data 0.039, launch clock 0.133, capture clock 0.154, hold 0.007, CRPR 0.008
   capture FF  hold  +0.010  u_dep_tracker.g_record[8].stored_op0[9] -> u_dep_tracker.g_record[20].stored_op0[3]
                             data 0.041, launch clock 0.135, capture clock 0.158, hold 0.006, CRPR 0.009

B0's worst setup path is its own change: from ``credit_count[0]`` through the spare AO22,
inverter and NAND2 that compare the count with three, the four repeater inverters (311 ps of the
path's 0.986 ns of data) and the issue gate, to the counter's next state. It has 11 ps less margin
than the base's worst path. The repeaters are single-drive inverters on the spare grid, so their
stages run at 75 to 135 ps slew. Had more margin been needed, the change script could carry the
comparison with two repeaters instead of four, from spares nearer the line between the counter and
the issue gate. Hold is as in r12, on the spare flop's scan link.

Layers that B0 changes
----------------------

B0 routes all signal metal anew, so its masks are those layers on which any shape differs.
``make b0-compare`` counts the drawn shapes (datatype 0) of each layer, flattened over the whole
top cell, and a shape as added or removed when no identical polygon stands at its place in the
other layout. On the GDS of r12 and r13 (rebuilt at commit 75f83d3; the table was made with the
comparison script of a later commit)::

   Layer     GDS       Base    Changed      Added    Removed
   V0       18/0    3033924    3033924          0          0
   M1       19/0     886946     886951      24034      24029
   V1       21/0    1881823    1881828      24034      24029
   M2       20/0     668488     669054     164091     163550
   V2       25/0     232374     232600      67298      67072
   M3       30/0     464239     464692     194884     194431
   V3       35/0      89481      89702      45194      44973
   M4       40/0     179928     179688     113565     113805
   V4       45/0      51910      51638      21458      21730
   M5       50/0      86275      85309      60090      61056
   V5       55/0      14313      14117       9810      10006
   M6       60/0      28408      28079      23284      23613
   V6       65/0       9288       9259       4490       4519
   M7       70/0       9049       8957       7360       7452
   V7       75/0       5950       5950          0          0
   M8       80/0        180        180          0          0
   V8       85/0          -          -          -          -  in neither layout, above M8
   M9       90/0          -          -          -          -  in neither layout, above M8
   PASS layer comparison: nothing below GDS layer 19 (M1) differs

M1 to M7 and V1 to V6 change, thirteen masks; V0, V7 and M8 are identical, and the block draws
nothing on V8 and M9. The M1 and V1 counts move together, since the router draws an M1 patch under
each V1 that it places for pin access. The router's incremental mode, which would have kept the
wires of the untouched nets, did not converge: it left 1,060 violations around the spares, and a
second call diverged, so B0 keeps the full reroute.
