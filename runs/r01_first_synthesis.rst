r01: first synthesis of the full RTL
=====================================

The complete RTL (commit f895b1d) was synthesized at the slow corner with the flow of commit
4246daa: RVT and LVT cells, registers kept as written with their own polarity, and the nets of
the B0 change held by name. The flow's netlist is flat and has 36,692 standard cells and 11 macros
(9,021 um2 by the LEF footprints, macros 3,592 um2 of it), with 7,528 registers.

Lanes
-----

Each lane synthesizes to about 1,340 cells, not the 6,000 of the first estimate, so even three
lanes leave the block some 11,600 cells short of the planned 49,000. Three lanes come nearest and
are the design's setting. Nothing was padded. The counts come from builds that keep the units
apart by name (``make synth-units``), which run about 2% larger than the flat netlist.

=======  ============  ================
LANES    Cells         Area (um2)
=======  ============  ================
1        31,342        4,584
2        35,278        5,105
3        37,371        5,426
=======  ============  ================

Cells by unit with three lanes:

=====================  =======  ===========
Unit                   Cells    Area (um2)
=====================  =======  ===========
u_pc_sampler           7,122    948
u_dep_tracker          6,154    1,058
u_offset_learner       5,719    797
u_corr_table           5,171    658
u_pf_queue             3,704    549
u_reg_port             1,941    272
g_lane (each of 3)     1,343    201
u_dup_filter           1,243    176
u_fill_stage           1,086    182
u_retire_stage         585      97
u_pending_table        415      59
u_pf_issue             178      25
reset synchronizers    4        2
=====================  =======  ===========

Decisions
---------

The reset synchronizers clear asynchronously at the pin, and the kit's only flop with a clear,
DFFASRHQNx1, has no scan twin. Barring it stopped synthesis (MAP-004), so it stays usable. The
scan swap leaves these four flops out, since test mode bypasses the synchronizers, and the
floorplan check fails on any other flop outside scan. DFFHQx4 and DFFLQx4 stay barred.

With the units kept apart by name, synthesis merged ``queue_overflow`` and ``issue`` into other
nets of equal value and dropped their names::

   Warning: [OUT-014] the constraints name the net queue_overflow, which is a constant or has another name in the netlist
   Warning: [OUT-027] the kept wire issue of pf_issue is one net with the port ev_requests, and its name goes

The flat build keeps all five held nets (``u_pf_issue.issue``, ``u_pf_issue.pop``, the credit
counter bits, ``queue_overflow`` and ``u_reg_port.status_sel``), so the flow's netlist is flat and
the script now stops if a held net is missing after synthesis.

Not checked here: the synthesized netlist's own equivalence (the placed netlist is proved in r03).
