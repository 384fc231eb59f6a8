r09: whole sign-off passes
==========================

The layout was built again from synthesis at commit d0a02ef, whose scan stitcher ends each chain
on a flop that the reset sets. In r08 three clk chains ended on sampler count flops, which hold
only data, so ``scan_out[0]``, ``[1]`` and ``[3]`` stayed unknown in function mode after reset and
the four-state check of the routed netlist failed::

   four-state: netlist: at 40.032 ns pf_valid 0 scan_out 1111x10x

The bench, which earlier runs could not use, had since been completed, and its monitor now judges
nothing before the core reset has acted, which had failed every gate-level run from an all-ones
start (``ERROR [0] unexpected request 3ffffffffff``). ``make signoff SIGNOFF_ARGS=--record`` ran
the whole sign-off and the project's own checks at commit 3870a45 in 36 minutes.

Excerpt of the report::

   PASS  crossings    8 of 8 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  slack        69 of 69 items passed, 350 s
   PASS  bench        16 of 16 items passed, 405 s
   PASS  lvs          7 of 7 items passed, 416 s
   PASS  coverage     3 of 3 items passed, 438 s
   PASS  rtl          6 of 6 items passed, 684 s
   PASS  routing      5 of 5 items passed, 802 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  drc          3 of 3 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 952 s
   PASS  power        4 of 4 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1082 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cianjur_pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that ran after it::

   PASS check-scan-shift
   PASS check-four-state
   PASS check-clock-tree
   PASS check-slvt
   PASS check-outline
   PASS check-spares

==========================================  ==========  ==========  ==========
Figure (sign-off, r09)                      SS          TT          FF
==========================================  ==========  ==========  ==========
Setup slack, func (ns)                      +0.045      +0.304      +0.370
Hold slack, func (ns)                       +0.018      +0.010      +0.005
Setup slack, shift (ns)                     +6.100
Clock insertion, latest pin (ps)            246.6       180.6       147.6
Spread of all clock pins, SRAMs too (ps)    56.1        40.3        35.7
==========================================  ==========  ==========  ==========

Register skew 23.7 ps and port register skew 13.6 ps at sign-off, clock slew 29.6 ps. Die
181.44 x 113.40 um (1.600:1), core 19,320 um2, utilization 53.5%, 35,692 cells after synthesis and
43,987 placed. Power 44.9 mW at the workload, 33.4 mW of it the macros, and static drop 2.28%
(15.9 mV) on the worse rail against 3%. SLVT is 4.8% of cells. Router violations 0, DRC 0
(20,708 markers in rules that stock blocks break too).

The macros' timing and power views are typical only, so every figure that involves them is an
estimate. The smallest margin is hold at the fast corner, +4.8 ps, from ``scan_in[6]`` to the
first flop of its chain, ``u_offset_learner.g_record[2].stored_fold[73]`` (SI), in every mode.
