r07: SRAM clocks capped, second whole sign-off
==============================================

r06 met timing, but the spread of the routed clock arrivals over all clock pins, SRAMs included,
was 89 ps at SS without derates, over the 80 ps of the specification. The early end was correlation
way 7, whose gate had been moved to the level nearest the 25 ps aim, 50 ps before its leaf; the
late end a retire-stage register at 270 ps. The sign-off's own skew figure (39 ps) covers the
registers alone, so it did not show this.

Cause and fix
-------------

The post-tree script now moves an SRAM gate up only while the new level lands no more than 10 ps
past the aim. Way 7 stays a level lower and is clocked 20 ps after its leaf, and hold repair pads
its inputs. Built at commit 6cf9bea, the layout is otherwise the same as r06 and routes clean.

========================================  ==========  ==========
Figure                                    r06         r07
========================================  ==========  ==========
Spread of all clock pins, SS, nominal     89.2 ps     64.5 ps
Spread of all clock pins, FF, nominal     53.3 ps     37.3 ps
Sign-off setup slack, func SS             +58.4 ps    +38.3 ps
Sign-off hold slack, worst (FF)           +4.8 ps     +9.1 ps
Sign-off clock skew (registers)           39.1 ps     37.4 ps
Mean clock arrival of clk, SS / FF        233 / 137   232 / 136 ps
Port register skew, SS (limit 55.6 ps)    28.3 ps     27.1 ps
Router violations, DRC                    0, 0        0, 0
Cell area (um2)                           6,709       6,725
========================================  ==========  ==========

The nominal spreads come from ``report_clock_latency`` on the final database and SPEF with the
derates set to 1 (slow and fast libraries in sessions of their own).

Sign-off
--------

``signoff run signoff/cianjur_pf.toml --out build/signoff/full --record`` at commit 4488b99, which
wrote ``runs/signoff.csv``. Excerpt::

   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 66 s
   ERROR power        0 of 1 items passed, 258 s
           error run: the bench does not build: %Error: tb/cianjur_pf_tb_model.svh:162:9: syntax error, unexpected matches; ...
   ERROR ir           0 of 1 items passed, 258 s
   PASS  electrical   19 of 19 items passed, 375 s
   PASS  slack        69 of 69 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 441 s
   PASS  routing      5 of 5 items passed, 559 s
   PASS  drc          3 of 3 items passed, 985 s
   PASS  clocks       24 of 24 items passed, 2223 s
   ERROR bench        0 of 1 items passed, 3333 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cianjur_pf (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, structure, crossings, power, ir, goals

The bench was being rewritten while this run went. Power, IR and gate-level simulation found it
unbuildable at first; later the bench built into 700 MB of C++ whose compilation had run for 45
minutes, and that compilation was stopped so that the run could end. Power and IR were therefore
not judged on r07. The drop of r06 (2.28% on VSS) stands as the latest figure; the two layouts
differ only in one SRAM gate's connection and the hold buffers that follow from it.

Also tried on r07, in a scratch build: the timing ECO stage with a setup aim of 40 ps resized 24
cells and added 37 hold buffers, routed them with no violations left, and raised the flow's setup
slack from +21.4 to +42.8 ps. The committed aim is 0, so the ECO keeps the database as routed.
