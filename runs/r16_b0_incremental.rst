r16: B0 routed only on its changed nets
=======================================

Release 1.0's B0 (r13, r15) destroyed the wires of every signal net and routed the block again,
so the respin changed thirteen masks, sign-off's ``frozen`` counted 14,611 nets rerouted, and every
coupling of the signed-off base was routed anew. The new comparison of each net's wires finds 353
of the 524 clock nets of r15's B0 with wires other than the base's, although sign-off's
``clock_tree`` item, which holds the tree's cells, places and sinks, passed. r16 makes B0 an incremental route of the nets that the
change touches, on the r12 base (commit 75f83d3's layout inputs, unchanged since).

Cause
-----

The record of r11 gave two failed attempts at an incremental route: 1,060 violations, 601 of them
M2 shorts around the spares, and a second call that diverged. Those attempts were made on the r10
base and are not repeated here. Four attempts on the r12 base, each from the same database with the
change scripts of commit cee1a62, split the cause:

==============================================  ==========  =========  =====  ==========
Attempt                                         First pass  End        Time   Nets moved
==============================================  ==========  =========  =====  ==========
Destroy the nets that lost a pin, incremental   3           0          1 s    33 + 20 new
global route around the edits
Also destroy the nets that gained a pin         3           0          1 s    33 + 20 new
Destroy both, no incremental global route       153 (M6,    0 after    20 s   87 + 20 new,
                                                M7 shorts)  restarts          2 clock nets
Keep every wire, incremental global route, new  3           0          2 s    33 + 20 new
nets and changed nets kept to M2-M5
==============================================  ==========  =========  =====  ==========

Without an incremental global route the new nets have no guides, the router's first pass shorts
them on M6 and M7, and the restarts that clear the shorts move 87 nets, two clock nets among them.
With the spare connections made between ``global_route -start_incremental`` and
``-end_incremental``, every changed net gets guides and the router finishes after two passes. It
trims the base wires of a net that lost a pin (the spares' tie nets, the old comparison's net
``_14728_``) and extends those of a net that gained one (the counter's outputs, the reset copy
``net3597``), so no wire has to be destroyed.

The first incremental routes used M6 and M7 for the credit comparison's long hops and for
register-port nets, which left thirteen masks changed. ``eco/b0.tcl`` now keeps each changed net
to M2-M5, or to its own base wire's top layer where that is higher (the two reset and counter nets
that reach M7), and holds the 524 clock nets with ``dont_touch`` during the route. A trial at M2-M4
still changed M5 and V4 on nets whose base wires use M5, and the flow's worst slack fell from
26.1 to 22.4 ps, so M5 stays.

Run
---

``make b0-signoff SIGNOFF_ARGS=--record`` at commit d04a74a, in the working build with the r12
base, took 34 minutes. The eco log::

   eco: 524 clock nets held
   eco: layers of the changed nets: M2-M5 49 M2-M7 2
   eco: 51 nets changed pins
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9905] check_wiring: 0 faults.

Excerpt of the report::

   PASS  frozen       15 of 15 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  bench        15 of 15 items passed, 427 s
   PASS  drc          3 of 3 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 667 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 254 s
   SIGNOFF PASS cianjur_pf_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` now also holds V5, M6, V6, M7, V7, M8, V8 and M9 to the base, and its goal
``nets_rerouted`` (at most 950, 2% of the base's 47,690 nets) read 53. The own checks of the B0
netlist passed, and ``check-reg-reset`` failed as listed.

The layer comparison, with the clock nets compared in the DEFs::

   Layer     GDS       Base    Changed      Added    Removed
   V0       18/0    3033924    3033924          0          0
   M1       19/0     886946     886961         63         48
   V1       21/0    1881823    1881838         63         48
   M2       20/0     668488     668572        253        167
   V2       25/0     232374     232418         87         43
   M3       30/0     464239     464417        266         88
   V3       35/0      89481      89552         77          6
   M4       40/0     179928     180179        269         18
   V4       45/0      51910      52000         94          4
   M5       50/0      86275      86411        142          6
   V5       55/0      14313      14313          0          0
   M6       60/0      28408      28408          0          0
   V6       65/0       9288       9288          0          0
   M7       70/0       9049       9049          0          0
   V7       75/0       5950       5950          0          0
   M8       80/0        180        180          0          0
   compare_layers: 9 layers differ: M1 V1 M2 V2 M3 V3 M4 V4 M5
   compare_layers: 47690 nets in the base DEF, 33 with other wires, 20 new, 0 gone
   compare_layers: 524 clock nets, 0 with other wires

Each of the nine must change. The used spares' input pins are on M1, and the router places an M1
patch under each V1 that reaches them, and takes the tie wires off them (M1, V1, M2). The changed
nets join the spares to their neighbours on M2 and M3 (V2, V3). The credit comparison crosses about
130 um of the block from the counter to the issue gate through four spare inverters, and the
overflow flag's gates lie 20 to 42 um from the register port's flops, both on M4 and M5 (V4). The
comparison also fails as it must on a copy of the B0 DEF with one clock wire moved by a track
(``b0-compare-bad``). ``runs/r16_b0_changes.png`` (``make b0-image``) draws the 53 nets.

==========================================  ==========  ==========  ==========
Figure                                      r12 base    r13 B0      r16 B0
==========================================  ==========  ==========  ==========
Nets rerouted (sign-off ``frozen``)                     14,611      53
Clock nets with other wires                             353         0
Masks changed                                           13          9
Setup slack, func, SS (ns)                  +0.0788     +0.0683     +0.0787
Credit comparison path, SS (ns)                         +0.068      +0.094
Hold slack, func, FF (ns)                   +0.0081     +0.0083     +0.0082
Power at the workload (mW)                  44.45       44.45       44.45
Static drop, worse rail                     2.30%       2.30%       2.30%
Wire length (um)                            304,417     305,031     305,164
==========================================  ==========  ==========  ==========

The worst setup path of B0 is the base's again (way 0's SRAM read into lane 1). The credit
comparison's path from ``credit_count[0]`` to ``credit_count[3]`` has +0.094 ns at SS (r13
+0.068): its four repeater inverters take 288 ps (r13 311 ps), and their largest transition is
0.114 ns, within the limit. The figure comes from sign-off's own SS timing script of this run,
with the report's path through ``b0_credit_three_repeat4``. Figures that involve the SRAMs rest on
their typical-only views and are estimates.

Not done here: a routed picture of B0, which would look like the base's; the hand-off views of B0
are written and checked in the release rebuild that follows.
