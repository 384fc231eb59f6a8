Run r34: CI on every signed-off level
=====================================

Before this change CI held only the base's configuration to its checks. A
B0 or B1 patch that broke the credit drop, or a C0 constraint that matched
no port, left every CI step passing, because the base bench never sees the
patches and C0's SDCs were never read. CI now runs C1's bench check on C1's
configuration, whose twelve runs include every B0 and B1 run, and
``signoff run --early`` on every level. The steps run four at a time, and the
stock layout flow inside them runs its steps one at a time, since its step
targets name no order among themselves and a parallel make started the
floorplan before the synthesis database existed.

Run r34 emulated ``.ci/run`` on a fresh clone of commit 8945f9a with an empty
HOME and TERM=dumb. It passed in 369 s (``CI: every step passed``).

Results
-------

=================== ================================== ======== ==================================
Step                Input                              Time (s) Result
=================== ================================== ======== ==================================
``ci-signoff``      base RTL                           137      lock, design, bench 14 of 14,
                                                                coverage, mutants: PASS
``ci-c1-signoff``   C1 RTL, C0's renamed copy           183      lock, design, bench 16 of 16,
                                                                coverage, mutants: PASS
``ci-early``        base placed DEF                    152      56,442 endpoints timed, PASS
``ci-early-b0``     B0 synthesized netlist             54       25,730 endpoints timed, PASS
``ci-early-b1``     B1 synthesized netlist             52       25,730 endpoints timed, PASS
``ci-early-c0``     C0 synthesized netlist             69       34,272 endpoints timed, PASS
``ci-early-c1``     C1 synthesized netlist             62       34,687 endpoints timed, PASS
=================== ================================== ======== ==================================

Times are sign-off's own, with the other steps running beside each. The early
checks on a synthesized netlist time fewer endpoints than on the placed DEF,
because the scan chains are not stitched yet and sign-off does not judge the
scan inputs that drive nothing.

Planted inputs
--------------

``make ci-bad`` runs each new step in a copy of the project with one planted
input, and passes only when the step fails with sign-off's FAIL line. All
three failed as they must::

  FAIL  bench        14 of 16 items passed, 120 s
  ci-bad: ci-c1-signoff fails with b0_two_credits.patch, as it must
  FAIL  sdc          38 of 39 items passed, 61 s
  ci-bad: ci-early-c0 fails with c0_unmatched_port.patch, as it must
  FAIL  sdc          38 of 39 items passed, 61 s
  ci-bad: ci-early-c1 fails with c0_unmatched_port.patch, as it must

With B0's credit reserve planted at two credits, ``+test=credits`` and
``+test=b0`` fail on unexpected requests. The constraint on ``pf_credits``
fails C0's and C1's ``sdc`` check with ``port 'pf_credits' not found``.

Not covered
-----------

- The bench checks of the B0, B1 and C0 configurations are not run. C1's
  runs include every one of theirs, and the side-by-side run holds C0's RTL
  to C1's at every port.
- C1's mutant check passed, 30 of 30 and 19 of 20 in control logic (18 by
  the released bench alone), with one survivor, number 100: the reset term of the gate of
  the ``REQUESTS`` counter stuck on. The gate then opens every cycle, and the
  counter loads its own value plus an increment of 0, so no port or register
  can differ. It only costs power, and no test can catch it. Sign-off's own
  proof, which would set it aside, did not decide within its time.
- Nothing past global placement runs in CI. Gate-level runs, the clock tree,
  routing and the whole sign-off run in ``make signoff``.
