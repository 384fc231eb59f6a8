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

==========================================  ==========  ==========  ==========
Figure (sign-off)                           r09         r10
==========================================  ==========  ==========  ==========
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
==========================================  ==========  ==========  ==========

Hold is smallest at the fast corner on ``fill_data[445]`` into the beat register, +7.8 ps. The
macros' views are typical only, so every figure that involves them is an estimate.

Mutation testing left one mutant of all logic alive: way 3's producer-tag condition in the
training engine forced true. The ``foreign_way`` case (commit aedab62) trains another producer
into way 3 and fails on that mutant; it passes on the RTL. The lane-2 ``out_valid`` reset mutant
(107 in r09, 108 here) survives as before, for the reason given in the verification guide.
