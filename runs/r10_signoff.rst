r10: whole sign-off after the second review's changes
=====================================================

A second review of the plan gave five cases. Three of them were functional faults of the design
that r09 signed off, each shown by a new directed test run on that RTL (commit b432c21) before any
change:

=================== ================================================ =========================
Test                What the r09 RTL did                             Errors
=================== ================================================ =========================
``pointer_array``   no lookup hit, none of the three requests        6 (BENCH FAIL)
``learner_hold``    no record left for the producer, no request      8 (BENCH FAIL)
``filter_age``      4 of 7 requests, the forgotten lines dropped     7 (BENCH FAIL)
``mshr_reuse``      the right requests; only the new registers read  2 (BENCH FAIL)
=================== ================================================ =========================

The RTL change (commit ba80538) ages the duplicate filter, holds learner records, identifies a
correlation by its word offset, and adds ``FILTER_AGE``, ``LEARN_HOLD`` and ``LEARN_SKIPS``.
Synthesis went from 35,692 to 37,155 cells. The layout was built again from synthesis with
unchanged scripts, so the outline followed the netlist to 182.84 x 114.21 um. Placement met setup
by 29 ps, and the routed layout needed no timing ECO (``eco: before setup 45.5 ps, hold 4.0 ps``).

``make signoff SIGNOFF_ARGS=--record`` ran at commit 06393aa, with the bench runs of that commit
(``foreign_way`` came later and was run by the bench check of CI, not here)::

   PASS  equiv        6 of 6 items passed, 318 s
   PASS  bench        13 of 13 items passed, 383 s
   PASS  slack        69 of 69 items passed, 411 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 493 s
   PASS  gatesim      18 of 18 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1091 s
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  ir           2 of 2 items passed, 1436 s
   PASS  clocks       24 of 24 items passed, 2443 s
   SIGNOFF PASS cianjur_pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All six own checks passed after it (scan shift through nine chains, four-state, clock tree,
SLVT, outline, spares).

==========================================  ==========  ==========
Figure (sign-off)                           r09         r10
==========================================  ==========  ==========
Setup slack, func, SS (ns)                  +0.045      +0.084
Hold slack, func, FF (ns)                   +0.005      +0.008
Cells after synthesis                       35,692      37,155
Die (um)                                    181.44 x    182.84 x
                                            113.40      114.21
Utilization                                 53.5%       53.6%
Clock insertion, latest pin, SS (ps)        246.6       248.9
Spread of all clock pins, SS (ps)           56.1        52.8
Register skew at sign-off (ps)              23.7        20.0
Power at the workload (mW)                  44.9        44.4
Static drop, worse rail                     2.28%       2.29%
SLVT share                                  4.8%        6.3%
==========================================  ==========  ==========

Hold is smallest at the fast corner on ``fill_data[445]`` into the beat register, +7.8 ps. The
macros' views are typical only, so every figure that involves them is an estimate.

Mutation testing left one mutant of all logic alive: way 3's producer-tag condition in the
training engine forced true. The ``foreign_way`` case (commit aedab62) trains another producer
into way 3 and fails on that mutant; it passes on the RTL. The lane-2 ``out_valid`` reset mutant
(107 in r09, 108 here) survives as before, for the reason given in the verification guide.

Worst paths
-----------

The three worst setup paths at SS and hold paths at FF in each mode, in ns. The r10 reports were
not kept, so they come from ``signoff run signoff/cianjur_pf.toml --only slack`` on a rebuild of
commit cee1a62, whose layout inputs equal those of 06393aa; the rebuild gave r10's slacks to the
femtosecond (setup 0.083671 ns, hold 0.007774 ns). Data is the path from the launching clock pin
(or, for an input, from its budget) to the endpoint, and the clock terms are latencies from the
clock edge, the capture edge's period taken off::

   mode    corner check slack   start -> end
   func    SS  setup +0.084  g_lane[2].u_replay_lane.first_op1[13] -> g_lane[2].u_replay_lane.second_value[17]
                             data 0.939, launch clock 0.255, capture clock 0.226, setup 0.036, CRPR 0.011
   func    SS  setup +0.093  g_lane[2].u_replay_lane.first_op1[13] -> g_lane[2].u_replay_lane.second_value[16]
                             data 0.929, launch clock 0.255, capture clock 0.226, setup 0.036, CRPR 0.011
   func    SS  setup +0.101  g_lane[1].u_replay_lane.first_op1[14] -> g_lane[1].u_replay_lane.second_value[36]
                             data 0.931, launch clock 0.254, capture clock 0.227, setup 0.029, CRPR 0.011
   func    FF  hold  +0.008  fill_data[445] -> u_fill_stage.beat[445]
                             input delay 0.000, data 0.052, launch clock 0.130, capture clock 0.156, hold 0.007
   func    FF  hold  +0.009  u_reg_port.counter[1][2] -> u_reg_port.counter[2][14]
                             data 0.032, launch clock 0.128, capture clock 0.150, hold 0.007, CRPR 0.016
   func    FF  hold  +0.009  u_corr_table.event_q[49] -> u_fill_stage.fs_s1_key[8]
                             data 0.032, launch clock 0.137, capture clock 0.160, hold 0.007, CRPR 0.018
   shift   SS  setup +6.069  rst_n -> u_pc_sampler.lru_age[52]
                             input delay 3.000, data 0.818, launch clock 0.260, capture clock 0.213, setup 0.030
   shift   SS  setup +6.074  rst_n -> u_pc_sampler.lru_age[44]
                             input delay 3.000, data 0.814, launch clock 0.260, capture clock 0.213, setup 0.030
   shift   SS  setup +6.076  rst_n -> u_pc_sampler.lru_age[54]
                             input delay 3.000, data 0.812, launch clock 0.260, capture clock 0.213, setup 0.030
   shift   FF  hold  +0.008  fill_data[445] -> u_fill_stage.beat[445]
                             input delay 0.000, data 0.052, launch clock 0.130, capture clock 0.156, hold 0.007
   shift   FF  hold  +0.009  u_reg_port.counter[1][2] -> u_reg_port.counter[2][14]
                             data 0.032, launch clock 0.128, capture clock 0.150, hold 0.007, CRPR 0.016
   shift   FF  hold  +0.009  u_corr_table.event_q[49] -> u_fill_stage.fs_s1_key[8]
                             data 0.032, launch clock 0.137, capture clock 0.160, hold 0.007, CRPR 0.018
   capture SS  setup +6.069  rst_n -> u_pc_sampler.lru_age[52]
                             input delay 3.000, data 0.818, launch clock 0.260, capture clock 0.213, setup 0.030
   capture SS  setup +6.074  rst_n -> u_pc_sampler.lru_age[44]
                             input delay 3.000, data 0.814, launch clock 0.260, capture clock 0.213, setup 0.030
   capture SS  setup +6.076  rst_n -> u_pc_sampler.lru_age[54]
                             input delay 3.000, data 0.812, launch clock 0.260, capture clock 0.213, setup 0.030
   capture FF  hold  +0.008  fill_data[445] -> u_fill_stage.beat[445]
                             input delay 0.000, data 0.052, launch clock 0.130, capture clock 0.156, hold 0.007
   capture FF  hold  +0.009  u_reg_port.counter[1][2] -> u_reg_port.counter[2][14]
                             data 0.032, launch clock 0.128, capture clock 0.150, hold 0.007, CRPR 0.016
   capture FF  hold  +0.009  u_corr_table.event_q[49] -> u_fill_stage.fs_s1_key[8]
                             data 0.032, launch clock 0.137, capture clock 0.160, hold 0.007, CRPR 0.018

The worst setup path is lane 2's second replay step: from the registered operation ``first_op1``
through its kind decode, the shift select and the 48-bit add of the immediate into
``second_value``. Its data takes 0.939 ns, 85% of the
period, with the launch and capture clocks 29 ps apart. The flow's repair stops once a path meets
timing, so about 80 ps is what it left. For more margin the next step would be a setup margin in
the flow's repair (SLVT is at 6.3% of the 28% allowed) or, with the RTL open, the operation's kind
decoded one stage earlier, so that the shift select is ready when the value is. Shift and capture run ``clk`` at 10 ns, so their worst setup paths
are the reset's 3 ns budget into the sampler's age registers, with over 6 ns to spare.

Hold is smallest on ``fill_data[445]`` into the beat register: a 0 ns minimum input budget from
the mean clock arrival, 52 ps of input buffering and wire, and a capture clock 26 ps later than
the mean. The hold paths of the three modes are the same, because a scan flop's data pins keep
their hold checks whichever input ``scan_en`` selects. The margin could be raised with a larger
hold margin in the flow's repair, at the cost of more delay cells on the fill bus.
