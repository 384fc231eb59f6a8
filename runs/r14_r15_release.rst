r14 and r15: release rebuild of v1.0
=====================================

The release commit 454a75e (tagged ``v1.0``) was cloned afresh and built
with an empty build folder, at 8 threads, by one command::

    make signoff SIGNOFF_ARGS=--release

It ran synthesis and the base layout to GDS, the whole sign-off of the base
with the release bars (run r14), the own checks, the base's hand-off views
with their checks and failing cases, then B0's layout, the layer comparison
with its failing cases, B0's synthesis and whole sign-off with the release
bars (run r15), B0's own checks and B0's views. It ended with exit 0 after
4,415 s (74 minutes). With ``--release`` both runs also planted their
faults and compared their figures with ``runs/signoff.csv``::

   PASS  faults       7 of 7 items passed, 138 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  sdc          30 of 30 items passed, 1402 s
   SIGNOFF PASS cianjur_pf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       7 of 7 items passed, 207 s
   PASS  faults       5 of 5 items passed, 145 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  sdc          30 of 30 items passed, 1226 s
   SIGNOFF PASS cianjur_pf_b0: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed (base: scan shift, four-state, clock tree, SLVT,
outline, spares; B0: the same without spares), as did both revisions' view
checks and their hand-off timing checks, and every failing case failed as
it must.

Against r12 and r13
-------------------

The release commit changed the testbench, the documents, the sign-off
faults and the hand-off scripts after commit 75f83d3 of r12 and r13, and
none of the layout's inputs. Every figure of ``runs/signoff.csv`` came out
the same to the last digit, for both revisions, so the rebuild repeats
r12's and r13's layouts. What differed:

==========================================  ==============  ==============
Figure                                      r12 / r13       r14 / r15
==========================================  ==============  ==============
Checks passed, base                         28              30 (``faults``,
                                                            ``record``)
Checks passed, B0                           29              31 (``faults``,
                                                            ``record``)
Bench runs                                  9               10
Control mutants caught                      19 of 20        20 of 20
Gate-level simulation items, base and B0    18 and 20       20 and 22
==========================================  ==============  ==============

Setup is +0.079 ns (base) and +0.068 ns (B0) at SS, hold +0.008 ns at FF in
both, 44.45 mW at the workload and 2.30% static drop, as the r12 and r13
records give them with their worst paths. The macros' views are typical
only, so every figure that involves them is an estimate.

Hand-off timing
---------------

``make check-handoff-timing`` and ``make b0-check-handoff-timing`` timed
each stand-alone SDC with the hand-off netlist and SPEF in OpenSTA, beside
sign-off's figures (ns). Base:

=======  ======  ========  ========  ========  ========
Mode     Corner  Setup     Sign-off  Hold      Sign-off
=======  ======  ========  ========  ========  ========
func     slow    0.0721    0.0788    -0.0255   0.0249
func     fast    0.2629    0.3534    0.0084    0.0081
shift    slow    6.0095    6.0033    -0.0255   0.0249
shift    fast    6.3810    6.4779    0.0084    0.0081
capture  slow    6.0095    6.0033    -0.0255   0.0249
capture  fast    6.3810    6.4779    0.0084    0.0081
=======  ======  ========  ========  ========  ========

B0:

=======  ======  ========  ========  ========  ========
Mode     Corner  Setup     Sign-off  Hold      Sign-off
=======  ======  ========  ========  ========  ========
func     slow    0.0673    0.0683    -0.0237   0.0254
func     fast    0.2623    0.3540    0.0084    0.0083
shift    slow    6.0174    6.0145    -0.0237   0.0254
shift    fast    6.3827    6.4796    0.0084    0.0083
capture  slow    6.0174    6.0145    -0.0237   0.0254
capture  fast    6.3827    6.4796    0.0084    0.0083
=======  ======  ========  ========  ========  ========

Setup at the slow corner and hold at the fast one, the pairs that the SDCs
are written for, lie within 7 ps of sign-off, which extracts the layout
again with its own via resistances. Hold at the slow corner and setup at
the fast one use the other corner's clock arrival in the port budgets, so
they are off by the difference of the mean arrivals (about 100 ps), as the
integration notes explain.

Not run
-------

Sign-off's ``antenna`` check is not applicable, since the kit has no
antenna rules. ``rebuilt`` has nothing to judge, because no committed view
is listed, and ``levels`` has none, because no macro is a hardened block of
this project. The continuous integration run of the same commit (``.ci/run`` on a
clean clone, with an empty HOME) passed in 417 s.
