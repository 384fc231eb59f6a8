r02 and r03: first placements
==============================

The flat netlist of r01 was laid out through global and detailed placement at full size, with the
scan swap after the floorplan, spares and stitching after global placement, and the timing judged
at the slow corner with ideal clocks, 5% derates (10% on the macros) and 35 ps of setup
uncertainty. The placement budget is 5% of the 1.111 ns period, a worst slack of -0.055 ns.

Cause and fix
-------------

r02 met the budget by a hair. Its worst path ran from a sampler tag through a 32-way compare into
the LRU ages, and began with an xp33 inverter that alone took 123 ps::

   111.51  111.51 v u_pc_sampler.g_entry[4].stored_hash[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   123.15  234.66 ^ _43097_/Y (INVxp33_ASAP7_75t_R)
          -0.65   slack (VIOLATED)

The synthesized netlist held no xp cell. The stock floorplan step repairs timing before any step
bars cells, and brought in 3,939 of them. A hook now bars the listed cells before that repair, and
the layout holds no xp cell since.

=======================  ==========  ==========
Figure                   r02         r03
=======================  ==========  ==========
Worst setup slack (ns)   -0.001      +0.012
Total negative (ns)      -0.001      0.000
Worst hold slack (ns)    -0.002      -0.016
xp cells                 3,939       0
Placement overflow       0.0990      0.0994
SLVT share               4.1%        3.5%
=======================  ==========  ==========

Hold is not repaired before the clock tree, so its figure only shows the start.

r03 layout
----------

=========================  ====================================================
Die                        181.76 x 113.67 um (1.599:1)
Core                       177.44 x 109.35 um, 2.16 um inside the die
Utilization                51.3% (cells, taps and macros over the core), 53% planned for the routed block
Cells placed               43,378 standard cells, taps and spares included
Scan                       8 chains of 934 or 935 flops on clk, 1 of 59 on reg_clk
Spares                     40 logic clusters (24 um grid), 12 scan flops (50 um grid)
Worst spare distance       16.1 um to a logic spare, 29.1 um to a spare flop
Run time                   66 s from synthesis to the placed DEF on 8 threads
=========================  ====================================================

The worst paths of r03 are the credit loop (``u_pf_issue.credit_count`` through ``issue`` and the
queue's pop back to the counter, +11.6 ps) and the replay lanes' last add into ``out_vline``
(+32 ps). Neither is an RTL problem at this slack.

Checks run on r03: ``make check-floorplan`` passed all 20 items, ``make check-floorplan-bad``
failed as it must on the same layout less ``spare_logic_3_0_nand2`` (a cell 24.5 um from the next
NAND2), ``make equiv`` proved the placed netlist equal to the RTL with ``scan_en`` held at 0,
and the early sign-off run on the placed DEF (``signoff run signoff/cianjur_pf.toml --early``,
4.5 minutes) passed every group that it runs::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 12 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  constrained  26 of 26 items passed, 268 s
   PASS  sdc          30 of 30 items passed, 271 s
   SIGNOFF PARTIAL cianjur_pf (not signed off): 5 passed

Not run: the clock tree, routing and any check that needs them. The fast corner is loaded but
hold is not repaired yet.

.. image:: r03_placed.png
