r30 to r33: release rebuild of 1.4, base to C0
==============================================

Commit 428bc3c, the candidate for release 1.4, was cloned afresh and built
with an empty build folder and an empty ``HOME``, at 8 threads, by the plain
command that the README gives::

    make signoff

It started at 10:36 and ran synthesis and the base layout to GDS, the whole
sign-off of the base (run r30), the own checks, the listed miss and its
failing case, the workaround run and its failing case, and the base's
hand-off views with their checks and failing cases. For B0 (run r31) and
then B1 (run r32) it ran the metal-only change, the layer comparison (with
its failing cases for B0), the synthesis of the patched RTL, the whole sign-off, the own
checks, the workaround run and the views with their timing check. For C0
(run r33) it copied B1's RTL, synthesized it at 1.0 ns, laid it out to GDS,
and ran the whole sign-off and the own checks, and at 16:10 it was writing
C0's hand-off SDCs.

The run had not reached C1 when this record was written, and a session's
end stops it. C0's views and their checks, and C1's whole part (layout,
sign-off, own checks, proofs and views), are therefore not part of this
rebuild. C0's new views were written and checked on 1.3's C0 database in
development (``runs/handoff_shift_sdc.rst``), and r33 repeats every recorded
figure of that database. C1 was rebuilt alone from a clean clone in run r29
(commit d131c1b, whose C1 sources differ from 428bc3c's only in the comment
text of the patches). The release rebuild is complete only when C1's part
has run from a clean clone of the release commit too.

Each whole sign-off took 35 to 57 minutes here, most of it in sign-off's
timing group, whose constraint audit alone ran 27 minutes in ``func`` at SS
for B0; the 1.3 rebuild of four steppings took 192 minutes in all. The own
checks and hand-off add 15 to 25 minutes a stepping, so the five steppings
take about six and a half hours in one command.

B1 and C0 have nothing open in sign-off, so ``make signoff`` ran their
sign-off with ``--release``. The base and B0 ran without it, because they
keep the listed miss of ``signoff/pending``.

Every sign-off run planted its faults and compared its figures with
``runs/signoff.csv``::

   PASS  faults       8 of 8 items passed, 254 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       15 of 15 items passed, 368 s
   PASS  faults       5 of 5 items passed, 235 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf_b0: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       15 of 15 items passed, 348 s
   PASS  faults       9 of 9 items passed, 591 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf_b1: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  faults       16 of 16 items passed, 660 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cianjur_pf_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The steppings
-------------

Every recorded figure of the base, B0 and B1 came out as in r24 to r26,
and every figure of C0 as in r27 (``record`` 17 of 17 in each run). The
table, from each run's ``report.json``, repeats release 1.3's to the digit.

==========================  ==========  ========  ========  ========
Figure                      Base (r30)  B0 (r31)  B1 (r32)  C0 (r33)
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

The earlier rebuilds compared databases byte for byte with the build before
them, which this machine no longer holds. The sha256 digests of this
rebuild's final databases, DEFs, netlists and parasitics are listed here, so
that the next rebuild can be compared byte for byte::

   3d68d1b8eb44fa451a37b6983b5c15a3a1ca7d827d11792d9464f2c4161828b4  base/6_final.odb
   1edf72cf73f9b7aee738cef03276e01ab5207ac9290145508025e481fbc8b5ab  base/6_final.def
   54e2b2e19d06f227fd04d340fdc8861d7f5d8acb202a020e89002dc9b71fa0c2  base/6_final.v
   fb4bfacab07b7e0bdf7d60ba43a6344326038f2a1b6f4f742abe7279d7245b3c  base/6_final.spef
   2c30237337bd41417158102105a09da79bf981ff4e1038978ab00ac8ab39be9f  b0/6_final.odb
   0b6d1a7fb655a0908ec7c56589170e2c2a3be6d6949322799693d4e56e7224bf  b0/6_final.def
   2d091143d88314226e37cd101d3d4a2e6bf55cba9a97d4e00cdb17b4180cb6fc  b0/6_final.v
   055ec6eb7471fff3c83150c9ff083f3c2ebb6a7f9eb413bdc30a395646cba201  b0/6_final.spef
   4f9d1c05e27dc09ded14586d96e0211e7b22b4da0d3cefc51aefbef1707c2233  b1/6_final.odb
   363dcbf1e7deebf12012854842aea491d23e63bf012aca1668f21ec6833fb32a  b1/6_final.def
   bd561958f02237894d9ad5054e8fb41e4b1a864cdf959b6cfb8ca1657fb26038  b1/6_final.v
   e2d61902c816dcaf2c4692b05711e9c947c274dd9a2ced6293135f7b9ee5ec5d  b1/6_final.spef
   b84db3c268d636fa97a7f963be1074741a3646f7bffa3a92fccb29971942459c  c0/6_final.odb
   6b2d617f929de3e160428b8953913d63f9bd343ad5a750e40986599b1678f83b  c0/6_final.def
   6f98793f29b2f7a688d94ea9c28642ab777a060f94139ed681f8ac688b266f6a  c0/6_final.v
   5c2c953ad5c83db275c7abdfb521c5b9099b3b0792d795b0f49c798e67a5c15e  c0/6_final.spef

Own checks and hand-off
-----------------------

Every own check passed: the base's scan shift, four states, clock tree,
SLVT, outline and spares; B0's and B1's the same without spares; C0's at
its own figures, with the spares on the placed and the final DEF and the pin
comparison with the base.
The workaround run passed on the base, B0 and B1, and failed on its planted
RTL. The listed miss ran as listed for the base and B0::

   FAIL check-reg-reset: BENCH FAIL
   listed misses: check-reg-reset fails, as signoff/pending lists it
   listed misses: OPEN check-reg-reset

B0's layer comparison passed and failed on each of its three planted
layouts. The view checks of the base, B0 and B1 passed, and their hand-off
timing checks passed, with each mode and corner within 0.1 ps of sign-off
and every timed setup and hold check equal to sign-off's. The shift SDCs of
release 1.4 time every scan input behind the clock gates: the base's table,
which repeats the one that ``runs/handoff_shift_sdc.rst`` gives for the 1.3
database, to the digit::

   mode     corner  setup ns  sign-off  off ps   hold ns  sign-off  off ps  setups sign-off   holds sign-off
   func     slow      0.0788    0.0788     0.0    0.0249    0.0249     0.0   16690    16690   16222    16222
   func     fast      0.3534    0.3534    -0.0    0.0081    0.0081     0.0   16690    16690   16222    16222
   shift    slow      6.0032    6.0033    -0.0    0.0249    0.0249     0.0   16688    16688   16226    16226
   shift    fast      6.4779    6.4779    -0.0    0.0081    0.0081     0.0   16688    16688   16226    16226
   capture  slow      6.0032    6.0033    -0.0    0.0249    0.0249     0.0   32212    32212   23988    23988
   capture  fast      6.4779    6.4779    -0.0    0.0081    0.0081     0.0   32212    32212   23988    23988
   PASS check-handoff-timing

The base's four failing cases (a pin moved to the west edge, an SDC that
sources a missing file, an SDC moved by the SS arrival, and a shift SDC that
leaves the clock gates held) each failed as they must. The last of them is
1.3's defect: with the gates held the timer leaves more than half of the
scan inputs' hold checks untimed::

   handoff timing: shift hold checks at slow: 7327 timed against sign-off's 16226, 8899 of sign-off's untimed and 0 that sign-off does not time

Not run, and open
-----------------

- C0's views and their checks, and C1's part of the rebuild (its layout,
  whole sign-off, own checks, proofs and views), from a clean clone of
  428bc3c. Release 1.4 gets its tag when it
  have run; ``make c0-handoff c0-check-handoff-timing c0-check-handoff-bad
  c1-signoff c1-handoff c1-check-handoff-timing c1-check-handoff-bad`` runs
  it, as r29 did for C1 on d131c1b.
- The base and B0 ran without ``--release``, because the listed miss of
  ``signoff/pending`` is theirs.
- The register-paired proof of C1's RTL against C0's
  (``make c1-equiv-registers``) came after 428bc3c, so this rebuild does not
  run it; CI does.
