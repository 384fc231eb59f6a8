Run r29: C1 rebuilt from a clean clone
======================================

C1 was rebuilt from a fresh clone of commit d131c1b, with an empty build
folder and an empty HOME, by::

  make c1-signoff c1-handoff c1-check-handoff-timing c1-check-handoff-bad

This is C1's part of the release rebuild only. The base, B0, B1 and C0 were
not signed off again here, and the whole ``make signoff`` of release 1.4 is
still to run.

Make built C0's RTL copy from the base's through B0 and B1, C1's RTL copy,
C1's synthesis and layout to GDS, and the base's layout, whose pins the pin
comparison reads. C1's synthesized netlist, final DEF, netlist, database and
SPEF came out byte-identical to those of run r28.

``make c1-signoff`` runs sign-off under the release bars. It gave
**SIGNOFF PASS cianjur_pf_c1: 30 passed** (``frozen``, ``antenna``,
``rebuilt`` and ``levels`` not applicable), 49 minutes after the clone.
``record`` passed 17 of 17, so every recorded figure repeated r28's:
45.02 mW at the workload, setup +0.0379 ns at SS, hold +0.0063 ns at FF,
2.61% static drop and 315,515 um of wire. ``faults`` caught 19 of 19,
the two planted inputs of C1's own checks among them. Under the release
bars sign-off leaves the side-by-side extra bench out, and the own checks
run it.

The own checks then passed at C1's figures (scan shift, four states, clock
tree, SLVT, outline, spares on the placed and the final DEF, pins), and so
did the side-by-side run of 200,915 cycles and both proofs against C0's RTL
(``make c1-equiv``). ``make c1-handoff`` wrote the views, and the view check
passed. The eight SDCs, both Libertys, the netlist and the LEF are
byte-identical to those of r28's hand-off, the SPEF differs only in its
``*DATE`` line, and the GDS in its time stamps. The timing check, as it printed::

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

``make c1-check-handoff-bad`` failed all four planted cases as it must. The
whole command took 88 minutes and ended with exit 0.
