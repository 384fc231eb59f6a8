r12: whole sign-off on the fixed outline
========================================

After RTL freeze the outline is part of the chip floorplan, so it no longer follows each
synthesis. Commit 99e36c6 states it in the outline generator as 183.168 x 114.48 um (die) and
178.848 x 110.16 um (core), rounded up from the frozen netlist's 53% size to whole multiples of
0.432 um across and 2.16 um upright, which lie on the site, row and M2 to M6 track grids. The die
grew by 0.32 x 0.27 um against r10's 182.84 x 114.21 um, so the layout changed: the macros and pins
moved with the core, and every later stage was run again with unchanged scripts. The flow reached
GDS with ``eco: before setup 26.1 ps, hold 8.4 ps`` and needed no timing ECO.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 75f83d3 with an empty build
folder, at 8 threads, in 62 minutes for the base and B0 together (B0 is run r13). The ten slowest
checks of the base::

   PASS  macros       11 of 11 items passed, 676 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  gatesim      18 of 18 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  power        4 of 4 items passed, 924 s
   PASS  ir           2 of 2 items passed, 1013 s
   PASS  clocks       24 of 24 items passed, 1694 s
   PASS  constrained  26 of 26 items passed, 1694 s
   PASS  exceptions   3 of 3 items passed, 1694 s
   PASS  sdc          30 of 30 items passed, 1696 s
   SIGNOFF PASS cianjur_pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six own checks passed after it (scan shift through nine chains, four-state, clock tree, SLVT,
outline, spares).

==========================================  ==========  ==========
Figure (sign-off)                           r10         r12
==========================================  ==========  ==========
Die (um)                                    182.84 x    183.168 x
                                            114.21      114.48
Core area (um2)                             19,618      19,702
Utilization (cells, taps, macros)           53.6%       53.3%
Setup slack, func, SS (ns)                  +0.084      +0.079
Setup slack, func, TT and FF (ns)           +0.294,     +0.293,
                                            +0.354      +0.353
Hold slack, func, FF (ns)                   +0.008      +0.008
Clock insertion, latest pin, SS (ps)        248.9       253.5
Spread of all clock pins, SS (ps)           52.8        54.9
Register skew at sign-off (ps)              20.0        26.8
Power at the workload (mW)                  44.43       44.45
Static drop, worse rail                     2.29%       2.30%
SLVT share                                  6.3%        4.9%
Wire length (um)                            306,329     304,417
==========================================  ==========  ==========

The macros' views are typical only, so every figure that involves them is an estimate.

Worst paths
-----------

The three worst setup paths at SS and hold paths at FF in each mode, in ns, from this run's
sign-off reports. Data is the path from the launching clock pin (or, for an input, from its
budget) to the endpoint, and the clock terms are latencies from the clock edge, the capture
edge's period taken off::

   mode    corner check slack   start -> end
   func    SS  setup +0.079  u_corr_table.g_way[0].u_sram.u_ram -> g_lane[1].u_replay_lane.input_word[34]
                             data 0.944, launch clock 0.283, capture clock 0.230, setup 0.022, CRPR 0.022
   func    SS  setup +0.079  g_lane[1].u_replay_lane.second_op2[14] -> g_lane[1].u_replay_lane.out_vline[11]
                             data 0.972, launch clock 0.273, capture clock 0.232, setup 0.017, CRPR 0.032
   func    SS  setup +0.080  u_corr_table.g_way[0].u_sram.u_ram -> g_lane[1].u_replay_lane.input_word[29]
                             data 0.943, launch clock 0.283, capture clock 0.230, setup 0.022, CRPR 0.022
   func    FF  hold  +0.008  spare_flop_1_1 -> u_corr_table.write_entry[52]
                             data 0.038, launch clock 0.134, capture clock 0.155, hold 0.008, CRPR 0.008
   func    FF  hold  +0.009  u_dep_tracker.g_record[8].stored_op0[9] -> u_dep_tracker.g_record[20].stored_op0[3]
                             data 0.041, launch clock 0.135, capture clock 0.158, hold 0.006, CRPR 0.009
   func    FF  hold  +0.010  u_corr_table.write_way[0] -> u_corr_table.write_entry[49]
                             data 0.040, launch clock 0.134, capture clock 0.155, hold 0.007, CRPR 0.008
   shift   SS  setup +6.003  rst_n -> u_dup_filter.u_way0.u_write_gate.u_icg
                             input delay 3.000, data 0.792, launch clock 0.272, capture clock 0.160, setup 0.058
   shift   SS  setup +6.006  rst_n -> u_dup_filter.u_way1.u_write_gate.u_icg
                             input delay 3.000, data 0.793, launch clock 0.272, capture clock 0.160, setup 0.053
   shift   SS  setup +6.026  rst_n -> u_dup_filter.u_way0.u_read_gate.u_icg
                             input delay 3.000, data 0.775, launch clock 0.272, capture clock 0.160, setup 0.051
   shift   FF  hold  +0.008  spare_flop_1_1 -> u_corr_table.write_entry[52]
                             data 0.038, launch clock 0.134, capture clock 0.155, hold 0.008, CRPR 0.008
   shift   FF  hold  +0.009  u_dep_tracker.g_record[8].stored_op0[9] -> u_dep_tracker.g_record[20].stored_op0[3]
                             data 0.041, launch clock 0.135, capture clock 0.158, hold 0.006, CRPR 0.009
   shift   FF  hold  +0.010  u_corr_table.write_way[0] -> u_corr_table.write_entry[49]
                             data 0.040, launch clock 0.134, capture clock 0.155, hold 0.007, CRPR 0.008
   capture SS  setup +6.003  rst_n -> u_dup_filter.u_way0.u_write_gate.u_icg
                             input delay 3.000, data 0.792, launch clock 0.272, capture clock 0.160, setup 0.058
   capture SS  setup +6.006  rst_n -> u_dup_filter.u_way1.u_write_gate.u_icg
                             input delay 3.000, data 0.793, launch clock 0.272, capture clock 0.160, setup 0.053
   capture SS  setup +6.026  rst_n -> u_dup_filter.u_way0.u_read_gate.u_icg
                             input delay 3.000, data 0.775, launch clock 0.272, capture clock 0.160, setup 0.051
   capture FF  hold  +0.008  spare_flop_1_1 -> u_corr_table.write_entry[52]
                             data 0.038, launch clock 0.134, capture clock 0.155, hold 0.008, CRPR 0.008
   capture FF  hold  +0.009  u_dep_tracker.g_record[8].stored_op0[9] -> u_dep_tracker.g_record[20].stored_op0[3]
                             data 0.041, launch clock 0.135, capture clock 0.158, hold 0.006, CRPR 0.009
   capture FF  hold  +0.010  u_corr_table.write_way[0] -> u_corr_table.write_entry[49]
                             data 0.040, launch clock 0.134, capture clock 0.155, hold 0.007, CRPR 0.008

Setup is now limited by two paths within a picosecond of each other. The first starts at way 0's
SRAM, whose read takes 240 ps (its typical view with the 10% derate), and runs through the tag
compare, a carry chain and the lane's input select into lane 1's ``input_word``. The second is
lane 1's third replay step, from ``second_op2`` through the shift select and the 48-bit add into
``out_vline``. For more margin the flow's repair could be given a setup margin (SLVT is at 4.9%
of the 28% allowed), and, with the RTL open, the read data of the ways could be registered before
the compare, at the cost of a cycle of fill-to-request latency (8 of the 9 cycles allowed).

Hold is smallest on the spare flop ``spare_flop_1_1`` into ``u_corr_table.write_entry[52]``,
+8.1 ps, a scan link through the flop's scan input: the chain stitching put the spare next to a
register that it drives directly, with 38 ps of data and the capture clock 21 ps later. Shift and
capture run ``clk`` at 10 ns, so their worst setup paths are the reset's budget into the filter's
clock gates, with 6 ns to spare, and their hold paths are those of ``func``.
