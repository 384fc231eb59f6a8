r20 to r22: release rebuild of 1.2
==================================

The release commit c540c62 (tagged ``v1.2``) was cloned afresh and built
with an empty build folder, at 8 threads, by the plain command that the
README gives::

    make signoff

It ran synthesis and the base layout to GDS, the whole sign-off of the base
(run r20), the own checks, the listed miss and its failing case, the
workaround run and its failing case, and the base's hand-off views with
their checks and failing cases. For B0 (run r21) and then B1 (run r22) it
ran the metal-only change, the layer comparison, the synthesis of the
patched RTL, the whole sign-off, the own checks, the workaround run and the
views with their timing check, and for B0 the listed miss and the
comparison's failing cases. It ended with exit 0 after 7,754 s (129 minutes).
Every sign-off run planted its faults and compared its figures with
``runs/signoff.csv``::

   PASS  faults       8 of 8 items passed, 153 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       15 of 15 items passed, 179 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 140 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf_b0: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       15 of 15 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  gatesim      24 of 24 items passed, 552 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 302 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf_b1: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed (base: scan shift, four states, clock tree, SLVT,
outline, spares; B0 and B1: the same without spares), as did the three
steppings' view checks and hand-off timing checks, and every failing case
failed as it must. The workaround run passed on all three steppings::

   PASS check-reg-workaround
   check-reg-workaround-bad: the workaround run fails on RTL whose core reset keeps HOT_THRESH, as it must

The listed miss ran as listed for the base and B0::

   FAIL check-reg-reset: BENCH FAIL
   listed misses: check-reg-reset fails, as signoff/pending lists it
   listed misses: OPEN check-reg-reset

On B1 the same run is a bench run, with ``+read_kept``, and passed in
``bench`` and ``gatesim``. So the three steppings pass sign-off, and the
release is not signed off in full only because the base and B0 silicon keep
the erratum that B1 corrects.

The three steppings
-------------------

The base's and B0's sign-off inputs did not change after release 1.1 (B0's
scripts were reorganised and give a byte-identical database), and every
base and B0 figure of ``runs/signoff.csv`` came out as in r17 and r18 to the
last digit. B1's figures are r19's, which the ``record`` check compared.

========================================  ==============  ==============  ==============
Figure                                    Base (r20)      B0 (r21)        B1 (r22)
========================================  ==============  ==============  ==============
Checks passed                             30              31              31
Faults planted                            8               5               9
Spare gates, spare flops                  none            20, 1           2, 0
Nets rerouted from the previous           none            53              12
Clock nets with other wires               none            0               0
Masks from the previous (M1-M5, V1-V4)    none            9               9
Masks from the base                       none            9               9
Setup at SS (ns)                          +0.0788         +0.0787         +0.0788
Hold at FF (ns)                           +0.0081         +0.0082         +0.0083
Power, workload at TT (mW)                44.45           44.45           44.45
Static IR drop, worse rail                2.30%           2.30%           2.30%
Wire length (um)                          304,417         305,164         305,313
``+test=reg_reset``                       fails, listed   fails, listed   passes
``+test=reg_workaround``                  passes          passes          passes
========================================  ==============  ==============  ==============

The macros' views are typical only, so every figure that involves them is an
estimate.

Hand-off timing
---------------

``make check-handoff-timing``, ``make b0-check-handoff-timing`` and
``make b1-check-handoff-timing`` timed each SDC at its corner with the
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

B1:

=======  ======  ========  ========  ======  ========  ========  ======
Mode     Corner  Setup     Sign-off  Off     Hold      Sign-off  Off
=======  ======  ========  ========  ======  ========  ========  ======
func     slow    0.0788    0.0788    0.0     0.0248    0.0248    0.0
func     fast    0.3537    0.3537    0.0     0.0083    0.0083    0.0
shift    slow    6.0046    6.0051    -0.5    0.0248    0.0248    0.0
shift    fast    6.4763    6.4779    -1.7    0.0083    0.0083    0.0
capture  slow    6.0051    6.0051    0.0     0.0248    0.0248    0.0
capture  fast    6.4780    6.4779    0.0     0.0083    0.0083    0.0
=======  ======  ========  ========  ======  ========  ========  ======

Not run
-------

``--release`` was not given: it allows nothing open, and ``signoff/pending``
holds the listed miss of the base and B0. Synthesis and the base layout
took about two minutes in all (each layout step's log gives seconds), so
the sign-off runs took most of the time.
