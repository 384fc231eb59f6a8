r24 to r27: release rebuild of 1.3
==================================

The release commit 26e00fe (tagged ``v1.3``) was cloned afresh and built
with an empty build folder, at 8 threads, by the plain command that the
README gives::

    make signoff

It ran synthesis and the base layout to GDS, the whole sign-off of the base
(run r24), the own checks, the listed miss and its failing case, the
workaround run and its failing case, and the base's hand-off views with
their checks and failing cases. For B0 (run r25) and then B1 (run r26) it
ran the metal-only change, the layer comparison, the synthesis of the
patched RTL, the whole sign-off, the own checks, the workaround run and the
views with their timing check. For C0 (run r27) it copied and patched B1's
RTL, synthesized it at 1.0 ns, laid it out to GDS, and ran the whole
sign-off, the own checks and the views with their timing check.
It ended after 11,523 s (192 minutes) with make's error status 2, because
C0's hand-off timing check failed on its one listed comparison; every
sign-off run passed.

B1 and C0 have nothing open in sign-off, so ``make signoff`` ran their
sign-off with ``--release``. The base and B0 ran without it, because they
keep the listed miss of ``signoff/pending``.

Every sign-off run planted its faults and compared its figures with
``runs/signoff.csv``::

   PASS  faults       8 of 8 items passed, 173 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       15 of 15 items passed, 177 s
   PASS  faults       5 of 5 items passed, 149 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf_b0: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       15 of 15 items passed, 177 s
   PASS  faults       9 of 9 items passed, 348 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf_b1: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  faults       16 of 16 items passed, 357 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four steppings
------------------

Every recorded figure of the base, B0 and B1 came out as in r20 to r22,
and so did C0's against r23 (``record`` 17 of 17 in each run). The final
DEF, netlist and database of the base, B0 and B1 are byte-identical to the
release 1.2 rebuild's, and C0's to r23's. Their GDS files have the same
sizes as release 1.2's and differ only in the library and cell header
records (BGNLIB, BGNSTR), which hold the time stamps.

==========================  ==========  ========  ========  ========
Figure                      Base (r24)  B0 (r25)  B1 (r26)  C0 (r27)
==========================  ==========  ========  ========  ========
Verdict                     PASS        PASS      PASS      PASS
Run with ``--release``      no          no        yes       yes
Checks passed               30          31        31        30
Faults planted              8           5         9         16
Core clock period (ns)      1.111       1.111     1.111     1.000
Setup at SS (ns)            +0.0788     +0.0787   +0.0788   +0.0632
Hold at FF (ns)             +0.0081     +0.0082   +0.0083   +0.0076
Power, workload at TT (mW)  44.45       44.45     44.45     48.66
Static IR drop, worse rail  2.30%       2.30%     2.30%     2.67%
Cell area (um2)             6,827.0     6,827.0   6,827.0   6,898.2
Wire length (um)            304,417     305,164   305,313   348,978
==========================  ==========  ========  ========  ========

The macros' views are typical only, so every figure that involves them is an
estimate.

Own checks and hand-off
-----------------------

Every own check passed: the base's scan shift, four states, clock tree,
SLVT, outline and spares; B0's and B1's the same without spares; C0's at its
own figures, with the spares on the placed and the final DEF and the pin
comparison with the base. The workaround run passed on the base, B0 and
B1, and the listed miss ran as listed for the base and B0::

   FAIL check-reg-reset: BENCH FAIL
   listed misses: check-reg-reset fails, as signoff/pending lists it
   listed misses: OPEN check-reg-reset

The view checks passed for all four steppings. The hand-off timing checks
of the base, B0 and B1 passed with the tables of r20 to r22, to the digit,
and the base's failing cases failed as they must.

C0's views passed their check (eight SDCs among them), and its hand-off
timing check gave r23's table again, to the digit, with the same miss::

   mode     corner  setup ns  sign-off  off ps   hold ns  sign-off  off ps
   func     slow      0.0632    0.0632     0.0    0.0100    0.0100     0.0
   func     fast      0.2923    0.2922     0.0    0.0076    0.0076     0.0
   shift    slow      6.1254    6.1242     1.1    0.0207    0.0100    10.7
   shift    fast      6.5330    6.5361    -3.1    0.0077    0.0076     0.2
   capture  slow      6.1243    6.1242     0.0    0.0100    0.0100     0.0
   capture  fast      6.5361    6.5361     0.0    0.0076    0.0076     0.0
   at_speed slow      0.0632    0.0632     0.0    0.0100    0.0100     0.0
   at_speed fast      0.2923    0.2922     0.0    0.0076    0.0076     0.0
   handoff timing: shift hold at slow is 0.0207 ns against sign-off's 0.0100
   FAIL check-handoff-timing

The check's own log warns of 5,042 unconstrained endpoints in shift, at
both corners, which are the flops behind the clock gates that its timer
leaves unclocked.

Not run, and open
-----------------

- C0's hand-off timing check failed on shift hold at SS (listed in
  ``signoff/pending``; see the record of run r23 for its cause), and since
  ``make`` stops at the first failing target, ``c0-check-handoff-bad`` did
  not run in the rebuild. It ran after r23 on the same views and each of its
  three cases failed as it must.
- The base and B0 ran without ``--release``, because the listed miss of
  ``signoff/pending`` is theirs.
