r17 and r18: release rebuild of 1.1
===================================

The release commit 5bf498e (tagged ``v1.1``) was cloned afresh and built
with an empty build folder, at 8 threads, by the plain command that the
README gives::

    make signoff

It ran synthesis and the base layout to GDS, the whole sign-off of the base
(run r17), the own checks, the listed miss and its failing case, the base's
hand-off views with their checks and failing cases, then B0's incremental
route, the layer comparison with its failing cases, B0's synthesis and
whole sign-off (run r18), B0's own checks and listed miss, and B0's views.
It ended with exit 0 after 5,638 s (94 minutes). Both sign-off runs planted their
faults and compared their figures with ``runs/signoff.csv``::

   PASS  faults       8 of 8 items passed, 135 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  sdc          30 of 30 items passed, 1429 s
   SIGNOFF PASS cianjur_pf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       15 of 15 items passed, 186 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 144 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  sdc          30 of 30 items passed, 1366 s
   SIGNOFF PASS cianjur_pf_b0: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed (base: scan shift, four-state, clock tree, SLVT,
outline, spares; B0: the same without spares), as did both revisions' view
checks and hand-off timing checks, and every failing case failed as it
must. The listed miss ran as listed, for both revisions::

   BENCH FAIL (4 errors)
   FAIL check-reg-reset: BENCH FAIL
   listed misses: check-reg-reset fails, as signoff/pending lists it
   listed misses: OPEN check-reg-reset

So both revisions pass sign-off, but the release is not signed off in
full: ``+test=reg_reset`` fails on the released RTL, as the verification
plan's Listed misses section gives it.

Against r14 and r15
-------------------

The base's RTL, constraints and layout scripts did not change after release
1.0, and every base figure of ``runs/signoff.csv`` came out as in r14 to the
last digit: setup +0.078768 ns at SS, hold +0.008086 ns at FF, 44.45 mW,
2.30% static drop, 304,417 um of wire. B0's figures are r16's, which the
``record`` check compared.

==========================================  ==============  ==============
Figure                                      r14 / r15       r17 / r18
==========================================  ==============  ==============
Checks passed, base                         30              30
Checks passed, B0                           31              31 (``goals``
                                                            adds the rerouted
                                                            nets)
Base faults planted                         7               8 (scan link cut)
B0 nets rerouted                            14,611          53
B0 clock nets with other wires              353             0
B0 masks changed                            13              9
B0 setup at SS (ns)                         +0.0683         +0.0787
B0 hold at FF (ns)                          +0.0083         +0.0082
B0 wire length (um)                         305,031         305,164
Mutants, base (all and control)             30/30, 20/20    30/30, 20/20
==========================================  ==============  ==============

The macros' views are typical only, so every figure that involves them is an
estimate.

Hand-off timing
---------------

Each revision now has a SPEF extracted as sign-off extracts and six SDCs,
one for each mode and corner. ``make check-handoff-timing`` and
``make b0-check-handoff-timing`` timed each SDC at its corner with the
hand-off netlist and SPEF in OpenSTA, with the specification's driver on
every input, beside sign-off's figures (ns; difference in ps). Base:

=======  ======  ========  ========  ======  ========  ========  ======
Mode     Corner  Setup     Sign-off  Off     Hold      Sign-off  Off
=======  ======  ========  ========  ======  ========  ========  ======
func     slow    0.0788    0.0788    0.0     0.0249    0.0249    0.0
func     fast    0.3534    0.3534    -0.0    0.0081    0.0081    0.0
shift    slow    6.0045    6.0033    1.3     0.0249    0.0249    0.0
shift    fast    6.4764    6.4779    -1.5    0.0081    0.0081    0.0
capture  slow    6.0032    6.0033    -0.0    0.0249    0.0249    0.0
capture  fast    6.4779    6.4779    -0.0    0.0081    0.0081    0.0
=======  ======  ========  ========  ======  ========  ========  ======

B0:

=======  ======  ========  ========  ======  ========  ========  ======
Mode     Corner  Setup     Sign-off  Off     Hold      Sign-off  Off
=======  ======  ========  ========  ======  ========  ========  ======
func     slow    0.0787    0.0787    0.0     0.0249    0.0249    0.0
func     fast    0.3534    0.3534    -0.0    0.0082    0.0082    0.0
shift    slow    6.0042    6.0051    -0.8    0.0249    0.0249    0.0
shift    fast    6.4763    6.4777    -1.4    0.0082    0.0082    0.0
capture  slow    6.0050    6.0051    -0.0    0.0249    0.0249    0.0
capture  fast    6.4777    6.4777    -0.0    0.0082    0.0082    0.0
=======  ======  ========  ========  ======  ========  ========  ======

In r14 and r15, with one SDC for each mode and the flow's SPEF, hold at SS
read -0.0255 ns (base) against sign-off's +0.0249, and setup at FF 0.2629
against 0.3534.

Not run
-------

``--release`` was not given: it allows nothing open, and ``signoff/pending``
holds the listed miss.
