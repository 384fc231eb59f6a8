r11: B0 metal-only respin signed off
====================================

B0 was built on the routed base of r10 by ``make b0`` and signed off by ``make b0-signoff
SIGNOFF_ARGS=--record`` with the scripts of commit cee1a62. The two changes are scripts in
``eco/`` that connect spare cells already in the base:

================================ ============ ============ ======================================
Change                           Spare gates  Spare flops  Nets tapped
================================ ============ ============ ======================================
Drop a head below three credits  8            0            credit count, ``issue`` gate's credit
                                                           inputs, ``pop`` gate, head valid
Sticky queue-overflow flag       12           1            registered overflow events, access,
                                                           ``status_sel``, held write data, core
                                                           reset, ``read_hold[2]``
================================ ============ ============ ======================================

The credit comparison replaces the comparison with 0 at the ``issue`` gate's credit inputs, so
nothing is added on the late duplicate path. ``pop`` is driven from the head's valid bit. The
flag's spare flop (``spare_flop_0_1``) sits on an ungated ``clk`` leaf and in a ``clk`` chain.

Two attempts failed before this one. Routing only the changed nets in the router's incremental
mode left 1,060 violations after its four rounds (601 shorts on M2, around the spares in crowded
tracks), and a second call diverged to over 15,000. The script therefore destroys every signal
wire and routes the block anew with all cells and fill cells in place: 0 violations in 10 s, once
the Liberty and constraints were loaded so that the router routes by slack. The first routed B0
then failed sign-off's electrical check on 23 pins at SS (worst 0.415 ns on
``spare_logic_7_2_nor2/A`` against 0.32 ns), because the comparison stood beside the ``issue``
gate, 130 um from the counter's INVx1 outputs. It now takes one spare cluster beside the counter
and four spare inverters carry the result across.

Excerpt of the report::

   PASS  frozen       7 of 7 items passed, 465 s
   PASS  bench        14 of 14 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  electrical   19 of 19 items passed, 490 s
   PASS  slack        69 of 69 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 790 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1493 s
   SIGNOFF PASS cianjur_pf_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change in ports, placement, base layers, clock tree, pins, pin order and
outline (cells added, removed, resized and moved: 0; nets rerouted: 13,975). ``equiv`` proved all
7,690 registers of the layout equal to the synthesis of the patched RTL, and ``rtl`` to the
patched RTL itself. The layer comparison (``make b0-compare``) found the 238 cell masters and
106,203 placements that carry layers below M1 identical, and failed as it must on a copy with one
NAND2 moved by a site.

==========================================  ==========  ==========
Figure (sign-off)                           r10 base    r11 B0
==========================================  ==========  ==========
Setup slack, func, SS (ns)                  +0.084      +0.083
Hold slack, func, FF (ns)                   +0.008      +0.009
Register skew (ps)                          20.0        20.9
Power at the workload (mW)                  44.43       44.43
Static drop, worse rail                     2.29%       2.29%
Wire length (um)                            306,329     306,780
Mutants, all and control                    29/30,      30/30,
                                            19/20       19/20
==========================================  ==========  ==========

The own checks of the B0 netlist (``make b0-own-checks``: scan shift, four-state, clock tree,
SLVT and outline) all passed after it. The B0 bench (``+test=b0`` and every base run, patched by
``eco/b0_bench.patch``) passes; its
``+test=b0`` run ends with ``STATUS.CREDITS`` at 16. The macros' views are typical only, so the
figures that involve them are estimates.

Worst paths
-----------

The three worst setup paths at SS and hold paths at FF in each mode, in ns, with the terms named
as in the r10 record. They come from ``signoff run signoff/cianjur_pf_b0.toml --only slack`` on a
rebuild of commit cee1a62, which gave r11's slacks to the femtosecond (setup 0.083116 ns, hold
0.008647 ns)::

   mode    corner check slack   start -> end
   func    SS  setup +0.083  g_lane[2].u_replay_lane.first_op1[13] -> g_lane[2].u_replay_lane.second_value[17]
                             data 0.940, launch clock 0.254, capture clock 0.226, setup 0.036, CRPR 0.011
   func    SS  setup +0.093  g_lane[2].u_replay_lane.first_op1[13] -> g_lane[2].u_replay_lane.second_value[16]
                             data 0.929, launch clock 0.254, capture clock 0.226, setup 0.036, CRPR 0.011
   func    SS  setup +0.101  g_lane[1].u_replay_lane.first_op1[14] -> g_lane[1].u_replay_lane.second_value[36]
                             data 0.931, launch clock 0.253, capture clock 0.227, setup 0.029, CRPR 0.011
   func    FF  hold  +0.009  u_reg_port.counter[1][2] -> u_reg_port.counter[2][14]
                             data 0.032, launch clock 0.128, capture clock 0.150, hold 0.007, CRPR 0.016
   func    FF  hold  +0.009  fill_data[445] -> u_fill_stage.beat[445]
                             input delay 0.000, data 0.053, launch clock 0.129, capture clock 0.156, hold 0.008
   func    FF  hold  +0.009  u_corr_table.event_q[49] -> u_fill_stage.fs_s1_key[8]
                             data 0.032, launch clock 0.136, capture clock 0.160, hold 0.007, CRPR 0.018
   shift   SS  setup +6.070  rst_n -> u_pc_sampler.lru_age[52]
                             input delay 3.000, data 0.820, launch clock 0.257, capture clock 0.212, setup 0.030
   shift   SS  setup +6.075  rst_n -> u_pc_sampler.lru_age[44]
                             input delay 3.000, data 0.816, launch clock 0.257, capture clock 0.212, setup 0.030
   shift   SS  setup +6.077  rst_n -> u_pc_sampler.lru_age[54]
                             input delay 3.000, data 0.813, launch clock 0.257, capture clock 0.212, setup 0.030
   shift   FF  hold  +0.009  u_reg_port.counter[1][2] -> u_reg_port.counter[2][14]
                             data 0.032, launch clock 0.128, capture clock 0.150, hold 0.007, CRPR 0.016
   shift   FF  hold  +0.009  fill_data[445] -> u_fill_stage.beat[445]
                             input delay 0.000, data 0.053, launch clock 0.129, capture clock 0.156, hold 0.008
   shift   FF  hold  +0.009  u_corr_table.event_q[49] -> u_fill_stage.fs_s1_key[8]
                             data 0.032, launch clock 0.136, capture clock 0.160, hold 0.007, CRPR 0.018
   capture SS  setup +6.070  rst_n -> u_pc_sampler.lru_age[52]
                             input delay 3.000, data 0.820, launch clock 0.257, capture clock 0.212, setup 0.030
   capture SS  setup +6.075  rst_n -> u_pc_sampler.lru_age[44]
                             input delay 3.000, data 0.816, launch clock 0.257, capture clock 0.212, setup 0.030
   capture SS  setup +6.077  rst_n -> u_pc_sampler.lru_age[54]
                             input delay 3.000, data 0.813, launch clock 0.257, capture clock 0.212, setup 0.030
   capture FF  hold  +0.009  u_reg_port.counter[1][2] -> u_reg_port.counter[2][14]
                             data 0.032, launch clock 0.128, capture clock 0.150, hold 0.007, CRPR 0.016
   capture FF  hold  +0.009  fill_data[445] -> u_fill_stage.beat[445]
                             input delay 0.000, data 0.053, launch clock 0.129, capture clock 0.156, hold 0.008
   capture FF  hold  +0.009  u_corr_table.event_q[49] -> u_fill_stage.fs_s1_key[8]
                             data 0.032, launch clock 0.136, capture clock 0.160, hold 0.007, CRPR 0.018

The paths are r10's. The rerouted metal moved lane 2's worst setup path by under 1 ps and raised the
hold on ``fill_data[445]`` from 7.8 to about 9 ps, so the register-port counter path, unchanged at
8.6 ps, is now the first hold path. The B0 gates near the credit counter and the overflow flag are on none of these
paths. What limits the margin, and what would add to it, is as in the r10 record.

Layers that B0 changes
----------------------

B0 routes all signal metal anew, so its masks are those layers on which any shape differs.
``make b0-compare`` counts the drawn shapes (datatype 0) of each layer, flattened over the whole
top cell, and a shape as added or removed when no identical polygon stands at its place in the
other layout. On the GDS of r10 and r11 (rebuilt at commit cee1a62; the table was made with the
comparison script of a later commit)::

   Layer     GDS       Base    Changed      Added    Removed
   V0       18/0    3014889    3014889          0          0
   M1       19/0     887840     887862      23013      22991
   V1       21/0    1871454    1871476      23013      22991
   M2       20/0     673704     672693     158453     159332
   V2       25/0     234496     233827      64953      65622
   M3       30/0     467142     466265     190103     190980
   V3       35/0      89165      89188      44653      44630
   M4       40/0     179014     177988     111683     112709
   V4       45/0      51551      50969      20810      21392
   M5       50/0      86296      84472      58687      60511
   V5       55/0      14407      14066       9699      10040
   M6       60/0      28720      27878      22719      23561
   V6       65/0       9354       9194       4286       4446
   M7       70/0       9035       8746       6937       7226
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
