r11: B0 metal-only respin signed off
====================================

B0 was built on the routed base of r10 by ``make b0`` and signed off by ``make b0-signoff
SIGNOFF_ARGS=--record`` with the scripts of commit cee1a62. The two changes are scripts in
``eco/`` that connect spare cells already in the base:

================================ ============ ============ ======================================
Change                           Spare gates  Spare flops  Nets tapped
================================ ============ ============ ======================================
Drop a head below three credits  8            0            credit count, ``issue`` gate's credit
                                                           inputs, ``pop`` gate, head valid
Sticky queue-overflow flag       12           1            registered overflow events, access,
                                                           ``status_sel``, held write data, core
                                                           reset, ``read_hold[2]``
================================ ============ ============ ======================================

The credit comparison replaces the comparison with 0 at the ``issue`` gate's credit inputs, so
nothing is added on the late duplicate path. ``pop`` is driven from the head's valid bit. The
flag's spare flop (``spare_flop_0_1``) sits on an ungated ``clk`` leaf and in a ``clk`` chain.

Two attempts failed before this one. Routing only the changed nets in the router's incremental
mode left 1,060 violations after its four rounds (601 shorts on M2, around the spares in crowded
tracks), and a second call diverged to over 15,000. The script therefore destroys every signal
wire and routes the block anew with all cells and fill cells in place: 0 violations in 10 s, once
the Liberty and constraints were loaded so that the router routes by slack. The first routed B0
then failed sign-off's electrical check on 23 pins at SS (worst 0.415 ns on
``spare_logic_7_2_nor2/A`` against 0.32 ns), because the comparison stood beside the ``issue``
gate, 130 um from the counter's INVx1 outputs. It now takes one spare cluster beside the counter
and four spare inverters carry the result across.

Excerpt of the report::

   PASS  frozen       7 of 7 items passed, 465 s
   PASS  bench        14 of 14 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  electrical   19 of 19 items passed, 490 s
   PASS  slack        69 of 69 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 790 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1493 s
   SIGNOFF PASS cianjur_pf_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change in ports, placement, base layers, clock tree, pins, pin order and
outline (cells added, removed, resized and moved: 0; nets rerouted: 13,975). ``equiv`` proved all
7,690 registers of the layout equal to the synthesis of the patched RTL, and ``rtl`` to the
patched RTL itself. The layer comparison (``make b0-compare``) found the 238 cell masters and
106,203 placements that carry layers below M1 identical, and failed as it must on a copy with one
NAND2 moved by a site.

==========================================  ==========  ==========
Figure (sign-off)                           r10 base    r11 B0
==========================================  ==========  ==========
Setup slack, func, SS (ns)                  +0.084      +0.083
Hold slack, func, FF (ns)                   +0.008      +0.009
Register skew (ps)                          20.0        20.9
Power at the workload (mW)                  44.43       44.43
Static drop, worse rail                     2.29%       2.29%
Wire length (um)                            306,329     306,780
Mutants, all and control                    29/30,      30/30,
                                            19/20       19/20
==========================================  ==========  ==========

The own checks of the B0 netlist (``make b0-own-checks``: scan shift, four-state, clock tree,
SLVT and outline) all passed after it. The B0 bench (``+test=b0`` and every base run, patched by
``eco/b0_bench.patch``) passes; its
``+test=b0`` run ends with ``STATUS.CREDITS`` at 16. The macros' views are typical only, so the
figures that involve them are estimates.
