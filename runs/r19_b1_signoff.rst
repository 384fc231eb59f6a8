r19: B1, the register port's reset fix on the routed B0
=======================================================

Releases 1.0 and 1.1 shipped the base and B0 with a listed miss: a register access caught by a
core reset after the take and before ``reg_ack`` is taken again after the release (a write is
carried out twice) or returns 0 (a read in function mode). r19 signs off stepping B1, which makes
the fix of the verification plan as a metal-only change on B0's final database, on the r18
layouts of the base and B0 (release 1.1's rebuild; their layout inputs are unchanged since).

Change
------

``eco/b1_reg_reset.patch`` changes B0's copy of ``rtl/reg_port.sv`` in three places: the request
synchronizer has no core reset, the acknowledge level follows the synchronized request outside
reset and can only fall during it (``ack_level <= ack_level & request_seen``), and the core reset
clears the read register only while no request is seen. The fix in the verification plan also
gated the take with the core reset. That gate is left out: every register that a take writes has
the core reset as its first condition, and the acknowledge level cannot rise during the reset, so
a take during the reset changes nothing and the request is taken again once after the release.
The core reset reaches the acknowledge level and the read register through the new gates on
timed paths.

``eco/b1_reg_reset.tcl`` finds the gates by structure from the flops that synthesis named, checks
their kinds and which input carries the core reset, and fails otherwise. The netlist had folded
the resets into six two-input terms::

   eco: _67966_ (AND2x2_ASAP7_75t_R) pin B from the core reset to _14512_
   eco: _67030_ (NOR2x1_ASAP7_75t_R) pin B from the core reset to _07650_
   eco: active-high core reset from _09291_, driven 12.9 um from the acknowledge level
   eco: nand2 spare_logic_0_1_nand2 at 35.2 um
   eco: _67029_ pin B from the core reset to b1_ack_level_hold
   eco: ao22 spare_logic_0_1_ao22 at 36.1 um
   eco: _44800_ (OR2x6_ASAP7_75t_R) pin A from the core reset to b1_read_hold_clear
   eco: _44856_ (OR2x6_ASAP7_75t_R) pin A from the core reset to b1_read_hold_clear
   eco: spare_logic_1_3_ao22 (AO22x1_ASAP7_75t_R) pin B2 from the core reset to b0_flag_read
   eco: synchronizer clear of the core reset, 33 registers see it with the request
   eco: reset fix uses 2 spare gates

The synchronizer's two terms drop the reset by taking their other input on both pins. The
acknowledge level's AND gate takes a NAND2 of the core reset and the flop's inverted output. The
two OR gates are the read register's load and keep terms for all 32 bits, and take an AO22 whose
first product is the core reset and the inverted synchronized request, its second product staying
on the spare's tie. B0's STATUS bit 2 term also carried the reset, and drops it, since the OR gates
clear the bit's own term. The script then traces each changed register's cone and fails if the
synchronizer still sees the core reset, or if the acknowledge level or a read register bit no
longer sees both the reset and the synchronized request.

The first B1 change took the reset off the read register altogether, with one spare gate and 13
nets rerouted. It passed every sign-off check but ``record``, which had no B1 row yet, and every
bench run, but the own four-state check failed on its netlist with ``scan_out[4]`` and
``scan_out[5]`` X after reset: two ``clk`` chains end on ``read_hold[2]`` and ``read_hold[31]``,
which then stayed X until the first register read. Clearing the read register in reset while no
request is seen keeps a taken read's data through the reset and gives the register a value after
power-up. It costs the AO22.

The spare clusters next to the register port, 20 um away, had given their NAND2, NOR2, AO22 and
inverter to B0's flag. The first B1 script picked one of those NAND2s again, since the spare search
only knew the spares of its own run. ``eco/spares.tcl`` now counts a spare as taken when its
output drives anything but the scan path, and B1 takes the NAND2 and AO22 of the next free
cluster, 35 um from the acknowledge flop.

The route is B0's, now shared in ``eco/route_eco.tcl``: the clock nets are held, the changed nets
are kept to M2-M5 or their own top layer, and the edits stand inside an incremental global route.
B0 rerun with the shared script gave a byte-identical ``6_1_fill.odb`` and the same final DEF and
netlist. The route took a few seconds::

   eco: layers of the changed nets: M2-M5 11 M2-M7 1
   eco: 12 nets changed pins
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9905] check_wiring: 0 faults.

A trial of the first change with the new wires kept to M4 still changed M5 and V4, on nets whose
B0 wires use M5, and changed more shapes below (M3: 54 added and 34 removed against 24 and 29), so
M5 stays.

Run
---

``signoff run signoff/cianjur_pf_b1.toml --record`` at commit 5b750c2's sources, in the working
build with the r18 base and B0, took 25 minutes::

   PASS  frozen       15 of 15 items passed, 182 s
   PASS  bench        16 of 16 items passed, 184 s
   PASS  slack        69 of 69 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  drc          3 of 3 items passed, 530 s
   PASS  gatesim      24 of 24 items passed, 547 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 312 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cianjur_pf_b1: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` holds placement, base layers, clock tree, pins and outline to B0's final DEF, and V5 to
M9 to B0's masks; its ``nets_rerouted`` read 12, against the goal of 950. ``equiv`` proved the final
netlist against the resynthesised patched RTL, every one of its 7,665 registers. The bench ran
B1's twelve runs, ``+test=reg_reset +read_kept`` and both ``+test=reg_power_up`` runs among them,
and ``gatesim`` ran them on both netlists from random starts and all ones. ``faults`` planted the
three RTL faults of the second design review, B1's copy without the fix, the acknowledge level
following the request in reset, the request left uncleared by the port reset and ``reg_ack`` held
through a port reset, and each failed ``bench``. After the run, ``make b1-own-checks`` (scan shift,
four states, clock tree, SLVT share, outline) and ``make check-reg-workaround`` on B1 passed, and
``make b1-handoff`` wrote B1's views.

The layer comparison against B0 and against the base (``make b1-compare``)::

   Layer     GDS     B0      B1   Added from B0  Removed   Added from base  Removed
   M1       19/0   886961  886963      10           8           73            56
   V1       21/0  1881838 1881840      10           8           73            56
   M2       20/0   668572  668586      34          21          285           186
   V2       25/0   232418  232425      10           3           96            45
   M3       30/0   464417  464436      30          11          291            94
   V3       35/0    89552   89558       9           3           84             7
   M4       40/0   180179  180206      33           6          298            20
   V4       45/0    52000   52012      12           0          106             4
   M5       50/0    86411   86429      18           0          160             6
   compare_layers: 47710 nets in the base DEF, 10 with other wires, 2 new, 0 gone
   compare_layers: 524 clock nets, 0 with other wires

V0 and every layer from V5 up are equal in both comparisons. The masks from B0 are the nine of
M1 to M5 and V1 to V4, the same nine as from the base.

Before and after
----------------

===================================== ============ ============
Figure                                B0 (r18)     B1 (r19)
===================================== ============ ============
Spare gates, spare flops of the step  20, 1        2, 0
Nets rerouted (from the previous)     53           12
Clock nets with other wires           0            0
Setup at SS, worst                    +0.07872 ns  +0.07877 ns
Setup at TT, worst                    +0.2921 ns   +0.2934 ns
Setup at FF, worst                    +0.3534 ns   +0.3537 ns
Hold at SS, worst                     +0.02490 ns  +0.02485 ns
Hold at TT, worst                     +0.01668 ns  +0.01668 ns
Hold at FF, worst                     +0.00825 ns  +0.00827 ns
Power (workload, TT)                  44.453 mW    44.454 mW
Static IR drop, worse rail            2.30%        2.30%
Wire length                           305,164 um   305,313 um
``+test=reg_reset``                   fails, 4     passes
===================================== ============ ============

Every setup and hold figure of every mode is at or above B0's but hold at SS, 0.05 ps under it.
Its worst path is B0's, from ``u_reg_port.counter[9][2]`` to ``u_pc_sampler.miss_count[163]``,
and none of its cells or nets changed. The capture clock's net from ``clkbuf_4_3__f_clk`` reads
0.04 fF more (16.779 to 16.822 fF), from coupling to a rerouted wire beside it, which makes the
capture edge 0.1 ps later.

Not run here
------------

The hand-off timing of B1 and the base's and B0's runs are part of the release rebuild
(``runs/r20_r22_release.rst``).
