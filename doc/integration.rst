Integration notes
=================

Cianjur-PF sits in the L2 partition of each core, between the core's retire
stream, the L2's miss and fill paths and the L2 TLB. You integrate it as one
hard block, ``cianjur_pf``, with the views that ``make handoff`` writes.

Connections
-----------

=================== ========== ==============================================
Interface           Edge       Connect to
=================== ========== ==============================================
Retire stream       south      the core's retire stage, both slots, with the
                               operation class and prefetch-hit flag
Miss allocation     north      the L2 MSHR allocation, with the allocating
                               load's PC
Fill                north      the L2 fill path; the MSHR number two cycles
                               ahead of the 512-bit beat
Prefetch request    east       the L2 TLB's prefetch queue, with its credit
                               return
Register port       west       the partition's configuration bus on
                               ``reg_clk``
Clocks, resets      west       ``clk`` from the L2 partition's tree,
                               ``reg_clk``, the two resets
Scan                west       the partition's scan controller
=================== ========== ==============================================

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous to each other, and no timing is
required between them at the boundary. The block synchronizes both resets
internally, so you may assert ``rst_n`` and ``reg_rst_n`` asynchronously.
Release them with the clocks running; the block needs two cycles of each
clock before the reset takes effect inside.

``rst_n`` must also reset the L2's prefetch request interface. The block
returns to 16 credits after every core reset, so the L2 must drop all
outstanding credits at the same time. A credit returned when the block
already holds 16 is ignored and sets ``STATUS.CREDIT_ERR``.

For 128 cycles after ``rst_n`` is released the block clears its correlation
table. Fills in that time are accepted and do not prefetch. Software can
poll ``STATUS.INIT_DONE``.

The L2 may use any MSHR for one of the block's own prefetches. Such a fill has
no miss allocation, so the block ignores it and counts it in
``FILLS_SKIPPED``. You need not tell the two kinds of fill apart.

Timing budgets
--------------

The port budgets assume the block's registers are clocked at the mean clock
arrival of the neighbouring partitions. The clock tree's insertion delay is
at most 350 ps and its skew at most 80 ps, as for the neighbouring L1 and L2
partitions.

=========================== ============ ====================================
Ports                       Budget       Meaning
=========================== ============ ====================================
``ret*``                    445 ps       input arrival after the clock
``fill_*``, ``miss_*``      555 ps       input arrival after the clock
``pf_credit``               555 ps       input arrival after the clock
``pf_valid``, ``pf_vline``  500 ps       output required before the clock
``reg_*``                   4 ns         both ways, on ``reg_clk``
scan and test ports         3 ns         both ways, in the test modes
=========================== ============ ====================================

Every input is driven by a BUFx2_ASAP7_75t_R and every output sees 10 fF.
Minimum delays are 0.

Test
----

Eight scan chains run on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and
one on ``reg_clk`` (``scan_reg_in`` to ``scan_reg_out``). Hold ``test_mode``
at 1 for shift and capture, and at 0 in function. ``scan_en`` is 1 in shift.
Both clocks run at 10 ns in the test modes. ASAP7's scan flops have only an
inverted output, so a chain may pass its data inverted. ``make check-scan-shift`` prints each chain's length and
polarity.

Power
-----

The block's supply pins are VDD and VSS straps on M8, which your M9 grid
lands on. Signal routing uses M1 to M7 only.

Revision B0
-----------

B0 has the same pins, outline, views and timing budgets. It drops a prefetch
rather than holding it when fewer than three credits remain, so the L2 always
keeps two of its 16 slots for demand misses and never sees more than 14
prefetches outstanding. ``STATUS`` bit 2 reports a queue overflow until
software writes 1 to it.
