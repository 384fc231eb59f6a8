Run r28: C1, the 1.0 GHz grade at less power
============================================

Run r28 signed off stepping C1 at commit 6fe0c3b with
``signoff run signoff/cianjur_pf_c1.toml --record`` (``make c1-signoff``
without its own checks, which ran after it). It gave **SIGNOFF PASS
cianjur_pf_c1: 29 passed**, with ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``record`` not applicable, against C1's locked limits. The
``power_mw`` goal of at most 47.2 mW came out at **45.02 mW**, 3.64 mW (7.5%)
below C0's 48.66 mW of run r23, measured the same way: sign-off's power
check on ``+test=workload`` in ``func`` at TT over the whole run. ``faults``
caught 17 of 17, ``mutants`` 30 of 30 and 18 of 20 of control by the
design's own bench, and ``rtl`` proved the final netlist against C1's RTL.
The SRAM views are typical only, so every figure that involves them is an
estimate.

C1 is C0's RTL with seven patches (``c1/patches``) that put 2,661 more
flops behind 83 new clock gates, C0's floorplan and clock schedule, and
global placement at a density of 0.78. Its placed cells by unit:

.. image:: r28_c1_units.png

Power
-----

Both tables are made by ``make c1-power-record`` from sign-off's own power
reports of runs r23 and r28, each group from one report with leakage
counted once.

========================================  ========  ========  ==========
Group (mW)                                C0 (r23)  C1 (r28)  Difference
========================================  ========  ========  ==========
Clock tree, buffers and inverters            2.379     1.516      -0.863
Clock gates                                  0.147     0.194      +0.047
Registers                                    5.858     3.121      -2.737
Combinational logic                          4.596     4.511      -0.085
Macros, Liberty                             21.601    21.601       0.000
Macros, sign-off's fixed power              14.080    14.080       0.000
Total                                       48.661    45.022      -3.639
Leakage, inside the groups                   1.472     1.452      -0.020
========================================  ========  ========  ==========

The registers behind a clock gate went from 4,002 of 7,679 (52%) to 6,663
(87%). The 1,016 left ungated draw 1.41 mW, of which the retire stage's
fields, loaded from the retire ports, are 0.45 mW.

=================  =====  =============  =============  =========  =========
Unit               Flops  Gated in C0    Gated in C1    C0 mW      C1 mW
=================  =====  =============  =============  =========  =========
lanes 0, 1, 2        846              0            834      1.042      0.328
u_pf_queue           740              0            672      0.871      0.128
u_pc_sampler        1113            512            896      0.799      0.357
u_reg_port           510              0            427      0.557      0.143
u_dup_filter         255              0            192      0.293      0.097
u_corr_table         240              0            152      0.288      0.108
other units         3975           3490           3490      2.008      1.960
=================  =====  =============  =============  =========  =========

The unit columns are register power only. The expected saving of each
lever, from the measurement of C0 committed before the first patch
(``runs/c1_power_plan.rst``), stands beside the register power that its
banks lost:

::

  ============================  =====  =====  =====  =====  ======  =========  ==================
  Lever                         Patch  Flops  C0 mW  Gates    Duty  Saving mW  Registers saved mW
  ============================  =====  =====  =====  =====  ======  =========  ==================
  Queue entries                    02    672  0.782     16  enable      0.790               0.744
  Register port configuration      03     43  0.053      1  enable      0.054               0.052
  Register port read register      03     32  0.038      1  enable      0.039               0.038
  Register port counters           03    352  0.430     11  change      0.358               0.331
  Sampler counts                   04    384  0.464     32   0.035      0.450               0.443
  Training read result             05     80  0.095      1  enable      0.100               0.095
  Training write                   05     72  0.085      1  enable      0.090               0.085
  Filter valid and victim bits     06    192  0.215      8    0.07      0.207               0.197
  Lane input operands              07    279  0.340      3    0.55      0.160               0.153
  Lane steps                       07    555  0.687      9  change      0.622               0.560
  ----------------------------  -----  -----  -----  -----  ------  ---------  ------------------
  total                                 2661  3.189     83              2.870               2.698

The model's 2.87 mW includes the leaf clock of every gated flop less the
new gates, 0.40 mW in all; the registers gave 2.70 mW and the tree and gates
0.82 mW together, so the levers gave 3.52 mW of the 3.64 mW. The rest is
the denser placement's shorter wire.

Clock gating checks
-------------------

The first placement of the patches as first written held every gating
check to 160 ps with ideal clocks except the 32 gates of the sampler's
whole entry state, whose enable waited for the touched entry's age (139 to
157 ps, 26 of the 32 short). Patch 04 was narrowed to the counts, whose
gate opens on a miss that matches the entry or may replace it, and the LRU
ages stay ungated. From then on no gate missed the margin. On r28's
layout (``make c1-path-groups``, SS, ``func``; ``at_speed`` is the same):

================================  ======================  ======================
Gating checks                     Placed, ideal clocks    Routed, built tree
================================  ======================  ======================
All 173 enables, worst            +206.5 ps (margin 160)  +77.6 ps
The 83 added gates, worst         +327.7 ps               +114.0 ps
Worst added gate                  u_pc_sampler            u_pf_queue
                                  .g_count[15]            .g_entry[1]
================================  ======================  ======================

The worst enables overall belong to C0's own gates (the sampler's hash
gates, the filter's read gate). No gating check has an exception.

Timing and layout
-----------------

Worst paths by group on r28's routed layout with the layout tool's
extraction (``func`` at SS; sign-off's figures are below):

::

  path group: way read to lane           37.8 ps  u_corr_table.g_way[0].u_
  path group: lane step 1                23.3 ps  g_lane[1].u_replay_lane.
  path group: lane step 2                38.1 ps  g_lane[0].u_replay_lane.
  path group: lane step 3                21.0 ps  g_lane[0].u_replay_lane.
  path group: tracker loop              155.6 ps  u_dep_tracker.g_record[1
  path group: retire inputs             149.4 ps  ret1_data[61] -> u_retir
  path group: north inputs               86.3 ps  miss_pc[10] -> u_pending
  path group: credit input              255.5 ps  pf_credit -> u_pf_issue.
  path group: request outputs           110.7 ps  u_pf_issue.pf_vline[3]$_
  path group: register port            5606.3 ps  reg_req -> u_reg_port.he
  path group: core registers             21.0 ps  g_lane[0].u_replay_lane.
  path group: any                        21.0 ps  g_lane[0].u_replay_lane.

Sign-off's figures, C0 (r23) against C1 (r28), made by
``c0/compare_figures.py``:

::

  ================================  ========  ========
  Figure                            C0 (r23)  C1 (r28)
  ================================  ========  ========
  Core clock period (ns)            1.000     1.000   
  Setup, func at SS (ns)            +0.0632   +0.0379 
  Setup, func at TT (ns)            +0.2377   +0.2205 
  Setup, func at FF (ns)            +0.2922   +0.2899 
  Hold, func at SS (ns)             +0.0100   +0.0270 
  Hold, func at TT (ns)             +0.0104   +0.0142 
  Hold, func at FF (ns)             +0.0076   +0.0063 
  Setup, at_speed at SS (ns)        +0.0632   +0.0379 
  Setup, at_speed at TT (ns)        +0.2377   +0.2205 
  Setup, at_speed at FF (ns)        +0.2922   +0.2899 
  Hold, at_speed at SS (ns)         +0.0100   +0.0270 
  Hold, at_speed at TT (ns)         +0.0104   +0.0142 
  Hold, at_speed at FF (ns)         +0.0076   +0.0063 
  Setup, shift at SS (ns)           +6.1242   +6.0433 
  Setup, shift at TT (ns)           +6.3912   +6.3412 
  Setup, shift at FF (ns)           +6.5361   +6.5029 
  Hold, shift at SS (ns)            +0.0100   +0.0270 
  Hold, shift at TT (ns)            +0.0104   +0.0142 
  Hold, shift at FF (ns)            +0.0076   +0.0063 
  Setup, capture at SS (ns)         +6.1242   +6.0433 
  Setup, capture at TT (ns)         +6.3912   +6.3412 
  Setup, capture at FF (ns)         +6.5361   +6.5029 
  Hold, capture at SS (ns)          +0.0100   +0.0270 
  Hold, capture at TT (ns)          +0.0104   +0.0142 
  Hold, capture at FF (ns)          +0.0076   +0.0063 
  Power, workload at TT (mW)        48.66     45.02   
  Macro power (mW)                  35.68     35.68   
  Leakage (mW)                      1.472     1.452   
  Static IR drop, worse rail        2.67%     2.61%   
  Cells placed                      45,624    45,243  
  Logic cells                       36,944    36,200  
  Registers                         7,665     7,665   
  Cell area (um2)                   6,898.2   6,837.2 
  Utilization                       53.69%    53.38%  
  Die area (um2)                    20,969.1  20,969.1
  Wire length (um)                  348,978   315,515 
  Vias                              511,388   508,424 
  Clock insertion delay at SS (ps)  233.8     230.6   
  Clock skew (ps)                   33.3      36.1    
  Clock pin slew at TT (ps)         27.2      33.4    
  Fill to first request (cycles)    8         8       
  Issue rate (per 100 cycles)       100       100     
  ================================  ========  ========

The own clock-tree check (``make c1-own-checks``) times every sink at
each corner: insertion 251.0 ps and skew 51.8 ps at SS (flops 199.2 to
251.0 ps, the 14 macro pins 200.0 to 238.5 ps, the 173 gate pins 102.8 to
170.3 ps), against 350 and 80 ps. The SLVT share is 3.1% (1,395 of 45,243
cells). The synthesized netlist needs 52.38% of the fixed core under the
outline rule (C0 52.98%). The spares stand within 15.8 um for each logic
kind and 29.7 um for the flops on both the placed and the final DEF. The
pin comparison finds 997 pins and 1,005 shapes at the base's names,
layers, places and edges, and the scan has eight ``clk`` chains of 952
flops and one ``reg_clk`` chain of 59, which the shift check passes.

Wire
----

C0's wire was 348,978 um. With C0's floorplan the patched design routed at
323,753 um at the base's placement density of 0.62, with about 740 fewer
cells than C0. Routed trials of the sources of commit 4320d0f, the density and the
west strip set on the command line:

===============================  ============  ===========================
Trial                            Routed wire   Worst setup / gating, routed
===============================  ============  ===========================
Density 0.62, C0's strips        323,753 um    +15.9 ps / +102.1 ps
Density 0.62, west strip 12 um   329,163 um    not timed
Density 0.62, both strips 12 um  328,881 um    not timed
Density 0.70                     314,765 um    +53.3 ps / +109.9 ps
Density 0.78                     312,782 um    +57.0 ps / +120.4 ps
Density 0.85                     309,843 um    +33.3 ps / +90.6 ps
===============================  ============  ===========================

The base's density left gaps between the units that long nets crossed, and
a narrower west strip only lengthened them, so C1 keeps C0's strips and
places at 0.78, where 0.85 gave 1% less wire for less slack. r28 routed
315,515 um, 33,463 um (9.6%) under C0. By layer (um):

=========  ======  ======  ======  ======  ======  ======
Run        M2      M3      M4      M5      M6      M7
=========  ======  ======  ======  ======  ======  ======
Base r24   46,551  85,466  70,789  40,956  46,117  14,538
C0 r23     47,379  89,452  77,922  55,127  55,954  23,144
C1 r28     41,083  83,695  66,989  54,197  45,645  23,906
=========  ======  ======  ======  ======  ======  ======

C0 had added 32,600 um on M5 to M7 over the base, where the nets cross the
way columns. C1 takes back 10,500 um of it, all on M6. M5 and M7 carry the
same long nets over the columns as in C0, since the columns still stand
where C0 put them, and the rest of the saving is on M2 to M4 inside the
denser units.

Verification of the changes
---------------------------

- Sign-off's ``bench`` ran C0's twelve released runs on C1's RTL, and
  ``gatesim`` on its synthesis and final netlists. ``faults`` caught one
  planted fault in a C1 gate enable (each queue entry's gate opened by the
  next entry's write) and the base's and B1's RTL faults, three of them as
  C1 patches because C1's gates rewrite their lines.
- ``make c1-side-by-side`` ran C0's and C1's RTL side by side for 200,915
  cycles of random traffic (40,065 requests) with every output equal, and
  its failing case stops at the first differing request. Sign-off's
  ``coverage`` ran it as C1's extra bench (two runs of 50,000 cycles).
- ``make c1-equiv`` proved C1's netlist equal to C0's RTL with patch 07's
  lane gates, and C1's RTL with those gates tied open equal to C0's RTL,
  at the outputs and macro pins with registers free. The checker cannot pair
  registers across the added gates, so neither proof is register by
  register, and the narrowed lane enables rest on patch 07's assertion and
  the side-by-side run. ``make c1-equiv-bad`` fails as it must.
- C0's own checks at C1's figures all passed, and each failed on its
  planted input (``make c1-own-checks-bad``).
- After r28, commit d131c1b added a planted input for each of C1's two
  own checks to sign-off's faults (the fill beat's gate narrowed for the
  side-by-side run, queue entry 1's gate opened by entry 0's write for the
  proof). ``signoff run signoff/cianjur_pf_c1.toml --only faults`` on r28's
  layout caught 19 of 19 in 993 s.

Along the way
-------------

- The first full sign-off of C1 stopped in ``rtl``: the queue entries and
  the counters, written from one generate block each under their own gated
  clocks, read as memories with many write clocks, which sign-off's RTL
  reader leaves unmapped. Patches 02 and 03 now hold them in packed arrays.
- Three of the base's and B1's faults no longer applied under C1's
  patches, so the fault's build failed, which counts as no catch. Each is
  now also written as a C1 patch applied after C1's own.
- At density 0.78 the repair after the clock tree pushed one spare flop
  19 um off its grid point, 41.1 um from the south-east output buffers.
  C1 holds its spares in place from detailed placement on.

Not run
-------

The release rebuild of 1.4 from a clean clone (``make signoff`` over the
five steppings) has not been run.

Hand-off
--------

``make c1-handoff`` wrote C1's GDS, LEF, both Libertys, netlist, SPEF and
eight SDCs, and the view check passed. ``make c1-check-handoff-timing``
timed each SDC at its corner against r28's sign-off:

::

  mode     corner  setup ns  sign-off  off ps   hold ns  sign-off  off ps  setups sign-off   holds sign-off
  func     slow      0.0379    0.0379     0.0    0.0269    0.0270    -0.0   16789    16789   16308    16308
  func     fast      0.2899    0.2899    -0.0    0.0063    0.0063    -0.0   16789    16789   16308    16308
  shift    slow      6.0433    6.0433    -0.0    0.0269    0.0270    -0.0   16787    16787   16312    16312
  shift    fast      6.5029    6.5029    -0.0    0.0063    0.0063    -0.0   16787    16787   16312    16312
  capture  slow      6.0433    6.0433    -0.0    0.0269    0.0270    -0.0   32483    32483   24160    24160
  capture  fast      6.5029    6.5029    -0.0    0.0063    0.0063    -0.0   32483    32483   24160    24160
  at_speed slow      0.0379    0.0379     0.0    0.0269    0.0270    -0.0   16782    16782   16307    16307
  at_speed fast      0.2899    0.2899    -0.0    0.0063    0.0063    -0.0   16782    16782   16307    16307
  PASS check-handoff-timing

``make c1-check-handoff-bad`` failed all four planted cases as it must.
With the gates' SE line taken out of the shift SDC, the stand-alone timer
timed only 1,996 of C1's 16,312 hold checks.
