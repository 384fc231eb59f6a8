Integration notes
=================

Cianjur-PF sits in the L2 partition of each core, between the core's retire
stream, the L2's miss and fill paths and the L2 TLB. You integrate it as one
hard block, ``cianjur_pf``, with the views that ``make handoff`` writes for
the base revision, ``make b0-handoff`` for B0, ``make b1-handoff`` for
B1, ``make c0-handoff`` for C0, the 1.0 GHz grade, and ``make c1-handoff``
for C1, the same grade at less power.

The figures below come from ``make handoff`` on the base layout of run r12
(commit 75f83d3), the first on the fixed 183.168 x 114.48 um outline. The
generated SDCs carry the figures of their own layout, so read the numbers
there for the revision you integrate.

Views
-----

The three targets write the same files for their revision, in
``build/handoff``, ``build/b0/handoff`` and ``build/b1/handoff``, and then
check them with ``checks/handoff_views.py`` against the RTL's ports, the
fixed outline and the planned pin edges. ``make check-handoff-timing``,
``make b0-check-handoff-timing`` and ``make b1-check-handoff-timing`` time
each SDC with the netlist and parasitics and set the slack beside
sign-off's.

================================ =============================== ====================
File                             View                            Corner
================================ =============================== ====================
``cianjur_pf.gds``               layout, macros as empty cells   none
``cianjur_pf.lef``               abstract with pins and M8       none
                                 supply straps
``cianjur_pf_slow.lib``          timing model                    SS, 0.63 V, 100 C
``cianjur_pf_fast.lib``          timing model                    FF, 0.77 V, 0 C
``cianjur_pf.v``                 final netlist, without filler   none
                                 and tap cells
``cianjur_pf.spef``              parasitics                      both (see below)
``cianjur_pf_func_slow.sdc``     constraints, function           SS
``cianjur_pf_func_fast.sdc``     constraints, function           FF
``cianjur_pf_shift_slow.sdc``    constraints, scan shift         SS
``cianjur_pf_shift_fast.sdc``    constraints, scan shift         FF
``cianjur_pf_capture_slow.sdc``  constraints, scan capture       SS
``cianjur_pf_capture_fast.sdc``  constraints, scan capture       FF
================================ =============================== ====================

Each SDC and Liberty view holds one corner, the one in its name, so time
each corner with the files of that corner. Each Liberty view is written in a
session that loads only its own corner, from the routed layout with its
parasitics and that corner's functional SDC.
The timing model holds no exception between ``clk`` and ``reg_clk``, so
such paths are timed in it without the bound of the SDC.

ASAP7 ships one set of extraction rules, with a single process corner, and
no maximum or minimum RC variant, so sign-off times its slow and fast
corners on one extraction. Use ``cianjur_pf.spef`` with both Liberty
corners. It is extracted from the final DEF with the platform's rules and
via resistances, as sign-off extracts, and equals sign-off's SPEF. The
layout flow's own SPEF reads about 9% more capacitance on nets over 2 fF,
which on B0 of run r16 made the credit comparison's path 39 ps slower.

Outline and pins
----------------

The block is a 183.168 x 114.48 um rectangle with its origin at the lower
left corner. Signal pins lie on M4 (west and east edges) and M5 (north and
south edges). Buses run from bit 0 at the lower or left end of their span.

======= ================================================================ ===================
Edge    Order (west to east, or south to north)                          Span (um)
======= ================================================================ ===================
north   ``miss_valid``, ``miss_mshr``, ``miss_pc``, ``fill_valid``,      3.3 to 179.9
        ``fill_mshr``, ``fill_data`` in bit-major order (bits 0, 64,
        128 ... 448, then 1, 65 ...)
south   slot 0 then slot 1: ``valid``, ``pc``, ``op``, ``rd``, ``rs1``,   3.5 to 179.7
        ``imm``, ``data``, ``pfhit``
east    ``pf_valid``, ``pf_vline``, ``pf_credit``                        3.4 to 27.0
west    ``scan_in[3:0]`` and ``scan_out[3:0]`` alternating, ``rst_n``,   5.6 to 82.2
        ``test_mode``, ``scan_en``, ``clk``, ``reg_clk``,
        ``reg_rst_n``, ``scan_reg_in``, ``scan_reg_out``, ``reg_req``,
        ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
        ``reg_rdata``, ``scan_in[7:4]`` and ``scan_out[7:4]``
        alternating
======= ================================================================ ===================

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

``clk`` enters at the middle of the west edge (y = 57.2 um) and ``reg_clk``
just above it (y = 58.4 um). Both trees are inside the block. Plan your tree
to the block's clock port with the block's insertion delay in mind:

+--------------------------------------------+----------+----------+
| Figure (r12, 5% OCV derates)               | SS       | FF       |
+============================================+==========+==========+
| ``clk``, mean arrival at the registers     | 247.7 ps | 145.6 ps |
+--------------------------------------------+----------+----------+
| ``clk``, earliest to latest clock pin,     | 200 to   | 114 to   |
| SRAMs included                             | 283 ps   | 169 ps   |
+--------------------------------------------+----------+----------+
| ``reg_clk``, mean arrival at the registers | 69.6 ps  | 39.7 ps  |
+--------------------------------------------+----------+----------+

``clk`` and ``reg_clk`` are asynchronous to each other, and no timing is
required between them at the boundary. The block synchronizes both resets
internally, so you may assert ``rst_n`` and ``reg_rst_n`` asynchronously.
Release them with the clocks running; the block needs two cycles of each
clock before the reset takes effect inside. B1 also needs ``reg_rst_n``
asserted at power-up before the core reset is released (see Revision B1).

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

The specification gives each port budget from the mean clock arrival at the
block's registers, as the neighbouring partitions do, and sign-off times
them so. Minimum delays are 0 from the same point.

The hand-off SDCs count from the clock port instead, which is what you need
against the block's views. Sign-off counts each budget from the register
whose clock arrival is nearest the mean, at that register's derated arrival,
the late one for maximum delays and the early one for minimum delays. Each
SDC takes the two arrivals of that register at its own corner, measured
on the extracted layout with the specification's driver on the clock port,
as sign-off measures them. Every ``-max`` input delay is the budget plus the late
arrival, every ``-min`` input delay is the early arrival, and each output
delay is the budget less the same figure. The files contain no ``source``,
variable or branch, and every exception keeps its written reason. They keep
``set_load`` of 10 fF on the outputs but set no driving cell, because the
timing model would count a driving cell of the slow library into every arc
of both Liberty views. Put the real driver (BUFx2_ASAP7_75t_R in the
specification) in your own netlist: without it, the clock reaches the
registers 14 to 20 ps earlier at SS and 7 to 9 ps earlier at FF, and an
input path into a register that is clocked early reads up to 11 ps
optimistic.

The ``func`` figures of the base layout (run r12, rebuilt unchanged in the
releases) are as follows (ps):

+--------------------------+---------+------------+----------+----------+----------+----------+
| Ports                    | Clock   | Budget     | SS       | SS       | FF       | FF       |
|                          |         |            | ``-max`` | ``-min`` | ``-max`` | ``-min`` |
+==========================+=========+============+==========+==========+==========+==========+
| ``ret*``                 | ``clk`` | 445 ps in  | 717.4    | 227.6    | 604.4    | 135.5    |
+--------------------------+---------+------------+----------+----------+----------+----------+
| ``fill_*``, ``miss_*``,  | ``clk`` | 555 ps in  | 827.4    | 227.6    | 714.4    | 135.5    |
| ``pf_credit``,           |         |            |          |          |          |          |
| ``scan_in``, test inputs |         |            |          |          |          |          |
+--------------------------+---------+------------+----------+----------+----------+----------+
| ``pf_valid``,            | ``clk`` | 500 ps out | 227.6    | -227.6   | 340.6    | -135.5   |
| ``pf_vline``,            |         |            |          |          |          |          |
| ``scan_out``             |         |            |          |          |          |          |
+--------------------------+---------+------------+----------+----------+----------+----------+
| ``reg_*`` inputs         | reg_clk | 4 ns in    | 4075.0   | 62.1     | 4042.6   | 35.9     |
+--------------------------+---------+------------+----------+----------+----------+----------+
| ``reg_ack``,             | reg_clk | 4 ns out   | 3925.0   | -62.1    | 3957.4   | -35.9    |
| ``reg_rdata``            |         |            |          |          |          |          |
+--------------------------+---------+------------+----------+----------+----------+----------+
| ``scan_reg_in``, test    | reg_clk | 555 ps in  | 630.0    | 62.1     | 597.6    | 35.9     |
| inputs                   |         |            |          |          |          |          |
+--------------------------+---------+------------+----------+----------+----------+----------+
| ``scan_reg_out``         | reg_clk | 500 ps out | 425.0    | -62.1    | 457.4    | -35.9    |
+--------------------------+---------+------------+----------+----------+----------+----------+

In ``shift`` and ``capture`` both clocks run at 10 ns and every port has
3 ns. In ``shift`` the ``clk`` ports read 3272.4 ps in and 2727.6 ps out at
SS and 3159.4 ps in and 2840.6 ps out at FF, and the ``reg_clk`` ports
3075.0 ps in and 2925.0 ps out at SS and 3042.6 ps in and 2957.4 ps out at
FF. Until release 1.4 the ``shift`` figures counted from registers that are
not behind a clock gate, and so from other reference registers than
sign-off's, which put them up to 2.6 ps off. ``capture`` counts from the same registers as ``func``, so its ``clk``
figures differ from these by 1.5 ps at most. The minimum delays are as in
``func``.

A file used at the other corner is off by about 110 ps on every ``clk``
port, the difference of the two corners' arrivals. The FF file at SS reads
input setup that much optimistic and shows hold violations on the retire
inputs that the block does not have, and the SS file at FF errs the other
way. ``make check-handoff-timing``, ``make b0-check-handoff-timing`` and
``make b1-check-handoff-timing`` time every mode at both corners, each
with its own file and the specification's driver on every input, and fail
where the worst setup or hold slack differs from sign-off's by more than
10 ps, or where the checks timed differ from sign-off's. The release records give the figures of
each revision.

The ``shift`` SDCs hold ``scan_en`` at 1 and then set the SE pin of every
clock gate to don't-care with ``set_logic_dc``. Keep that line. The kit's
clock gate has one falling CLK to GCLK arc, conditional on
``(ENA) + (!ENA * SE)``, which is always true with SE at 1, and OpenSTA 3.1
and OpenROAD then disable the gate's unconditional rising arc. Without the
line the registers behind the gates have no clock in ``shift``, and about
half of the hold checks go untimed (7,222 of C0's 16,229). With it your timer
times exactly the checks that sign-off times, and the hand-off timing checks
compare both the worst slacks and the timed setup and hold checks with
sign-off's. Expect one warning that the propagated 1 differs from the
constraint's X for each clock gate (90 in the base, B0, B1 and C0, and 173
in C1), and each gate's SE pin reported as an unconstrained endpoint,
because no path reaches it from the constant ``scan_en``. If your timer
refuses the line, read a copy of the kit's SEQ
libraries with that condition removed from the clock gates' falling arc,
which is what sign-off does.

Test
----

Hold ``test_mode`` at 1 for shift and capture, and at 0 in function.
``scan_en`` is 1 in shift. Both clocks run at 10 ns in the test modes.
ASAP7's scan flops have only an inverted output, so a chain with an odd
number of flops passes its data inverted.

+---------------------------+-------------+-------+----------+
| Chain (r12)               | Clock       | Flops | Output   |
+===========================+=============+=======+==========+
| ``scan_in[0]`` to         | ``clk``     | 951   | inverted |
| ``scan_out[0]``           |             |       |          |
+---------------------------+-------------+-------+----------+
| ``scan_in[1]``, ``[3]``,  | ``clk``     | 952   | true     |
| ``[4]``, ``[6]``, ``[7]`` |             |       |          |
+---------------------------+-------------+-------+----------+
| ``scan_in[2]``, ``[5]``   | ``clk``     | 951   | inverted |
+---------------------------+-------------+-------+----------+
| ``scan_reg_in`` to        | ``reg_clk`` | 59    | inverted |
| ``scan_reg_out``          |             |       |          |
+---------------------------+-------------+-------+----------+

The lengths come from the placement's chain report and the polarity from the
inversions in the final netlist. ``make check-scan-shift`` shifts patterns
through every chain of a netlist and prints both.

Power
-----

The block's supply pins are horizontal M8 straps of 1.6 um that run from
x = 2.16 to 181.008 um, five of each net at a 21.6 um pitch: VSS centred at
y = 6.16 um and VDD at y = 9.36 um, then every 21.6 um. Signal routing uses
M1 to M7 only, so your M9 grid may cross the whole block.

The static drop was analysed with your M9 grid assumed as one vertical
strap of each net every 21.6 um, VDD at x = 10.8 um and VSS at x = 21.6 um
and every 21.6 um after them, landing where they cross the block's straps of
their net (40 points on each rail). If your grid lands elsewhere or at a
wider pitch, the drop must be analysed again with your landing points.

SRAM views
----------

The eight fakeram7_128x64 and three fakeregfile_64x64 macros have Liberty
views at the typical corner only. Both hand-off Liberty views and every slack
above that involves a macro (the worst setup path starts at a correlation
SRAM) therefore rest on typical macro timing and are estimates. The SDCs
derate the macros by 10% instead of 5% for that reason.

Revision B0
-----------

B0 has the same pins, outline, supply straps, clock entry and budgets, and
its views are written the same way from its own layout. At the ports, it
drops a prefetch rather than holding it when fewer than three credits
remain, so the L2 always keeps two of its 16 slots for demand misses and
never sees more than 14 prefetches outstanding.

In the registers, ``STATUS`` bit 2 reports a queue overflow until software
writes 1 to it, and ``STATUS.CREDITS`` never reads below 2. The flag is
held in a spare scan flop of the base that was already in a ``clk`` chain,
so the chain lengths are unchanged but one chain position now holds live
state: generate scan patterns from the B0 netlist.

In the masks, B0 keeps every layer below M1 as in the base, with no cell
added, moved or resized. It routes only the nets that the change touches:
33 nets whose pins changed get new wires and 20 new nets are routed, on M2
to M5 (and up to M7 for the two changed nets whose base wires reach it), and
every clock net keeps the base's wires. ``make b0-compare`` counts the
shapes added and removed on each layer and the nets whose wires differ. On
runs r12 and r16:

====== ========== ========== ========== ==========
Layer  Base       B0         Added      Removed
====== ========== ========== ========== ==========
V0     3,033,924  3,033,924  0          0
M1     886,946    886,961    63         48
V1     1,881,823  1,881,838  63         48
M2     668,488    668,572    253        167
V2     232,374    232,418    87         43
M3     464,239    464,417    266        88
V3     89,481     89,552     77         6
M4     179,928    180,179    269        18
V4     51,910     52,000     94         4
M5     86,275     86,411     142        6
V5     14,313     14,313     0          0
M6     28,408     28,408     0          0
V6     9,288      9,288      0          0
M7     9,049      9,049      0          0
V7     5,950      5,950      0          0
M8     180        180        0          0
====== ========== ========== ========== ==========

The respin therefore needs the nine masks M1 to M5 and V1 to V4. B0's
sign-off configuration holds V5 and every layer above it to the base. The
block draws nothing on V8 and M9. Release 1.0's B0 routed every signal net
anew and changed the thirteen masks M1 to M7 and V1 to V6.

Revision B1
-----------

B1 is a metal-only respin of B0's routed layout. It has B0's pins, outline,
supply straps, clock entry and budgets, and its views are written the same
way from its own layout. Its registers, the credit drop and the
queue-overflow flag are those of B0.

At the ports, B1 changes only what the register port does when a core reset
catches an access, and so corrects the erratum below. A write caught between
the take and ``reg_ack`` is carried out once, before the reset, and a read
caught there returns the register's value before the reset. The interface
specification gives the outcome at every step (Register port, Core reset
during an access).

B1 adds one rule to your reset sequence. Its core reset no longer clears the
register port's request synchronizer, which only the port reset flushes, so
at power-up ``reg_rst_n`` must be asserted early enough before the core
reset is released. The interface specification gives the rule (Clocks,
resets and test).

The register port's reset logic differs from B0's, so generate scan
patterns from the B1 netlist.

In the masks, B1 adds, moves and resizes no cell. Its sign-off configuration
holds the placement and every layer below M1 to B0, and V5 and every layer
above it to B0's masks. ``make b1-compare`` counts the shapes added and
removed on each layer against B0 and against the base, and the nets whose
wires differ from B0's. On run r19:

====== ========== ========== ========== ========== ==========
Layer  B1         Added      Removed    Added      Removed
       shapes     from B0    from B0    from base  from base
====== ========== ========== ========== ========== ==========
V0     3,033,924  0          0          0          0
M1     886,963    10         8          73         56
V1     1,881,840  10         8          73         56
M2     668,586    34         21         285        186
V2     232,425    10         3          96         45
M3     464,436    30         11         291        94
V3     89,558     9          3          84         7
M4     180,206    33         6          298        20
V4     52,012     12         0          106        4
M5     86,429     18         0          160        6
V5     14,313     0          0          0          0
M6     28,408     0          0          0          0
V6     9,288      0          0          0          0
M7     9,049      0          0          0          0
V7     5,950      0          0          0          0
M8     180        0          0          0          0
====== ========== ========== ========== ========== ==========

The respin from B0 therefore needs the nine masks M1 to M5 and V1 to V4,
the same nine that B0 needed from the base, and a respin straight from the
base needs those nine too. B1 gives 10 nets of B0 new wires and routes 2 new
nets, and no clock net changes.

Stepping C0
-----------

C0 is the 1.0 GHz grade of the block, a full-layer revision that carries
B1's function cycle for cycle (interface specification, Stepping C0). It is
a drop-in for the base. Its outline, pins, pin order and spans, pin layers,
M8 supply straps and clock entry are those given above, and ``LANES`` is 3.
Its macros, cells and wires are placed anew, so every mask is new and the
layer tables of B0 and B1 do not apply to it.

Views and timing
~~~~~~~~~~~~~~~~

``make c0-handoff`` writes C0's views into ``build/c0/handoff``. They are
the files of the table in Views, with the same names because the top module
is still ``cianjur_pf``, and two more SDCs for the at-speed mode,
``cianjur_pf_at_speed_slow.sdc`` and ``cianjur_pf_at_speed_fast.sdc``. That
makes eight SDCs, four modes at two corners. ``make c0-check-handoff-timing``
times every one of them at its corner against sign-off, as for the other
steppings.

``clk`` runs at 1.000 ns, and the functional budgets are the base's shares
of that period: 400 ps into the retire inputs, 500 ps into the fill, miss
and credit inputs and 450 ps out of the prefetch request. The register
port keeps its 4 ns each way and the scan modes their 3 ns. The
specification gives the whole table (Stepping C0, Clock budgets). C0 has a
clock tree of its own, so the arrivals and the SDC figures in the base's
tables above do not hold for it. Read them in C0's SDCs, and the insertion
delays in the record of run r23.

Power at 1.0 GHz
~~~~~~~~~~~~~~~~

C0 draws more power than the base, because its clock is faster. Its static
drop is analysed with 1.34 mW on each 128x64 SRAM and 1.12 mW on each
register file added to the macros' own power, at the same assumed M9
landing points as the base, against 3% per rail. The record of run r23
gives C0's power and drop.

Resets
~~~~~~

C0 has B1's register port, so the erratum below does not apply to it. It
keeps B1's power-up rule, so at power-up ``reg_rst_n`` must be asserted
early enough before the core reset is released (interface specification,
Clocks, resets and test).

At-speed test
~~~~~~~~~~~~~

C0 has eight ``clk`` chains and one ``reg_clk`` chain, as the base has, but
its scan stitching is its own. Generate patterns from C0's netlist.
``make c0-own-checks`` shifts patterns through every chain and prints their
lengths and polarities.

The grade is sorted by at-speed patterns, which launch and capture with
``clk`` at the core period. Apply each pattern as follows:

#. Hold ``test_mode`` at 1 and both ``rst_n`` and ``reg_rst_n`` high from
   the first shift of the load to the last shift of the unload.
#. Load the chains at the shift rate, with ``scan_en`` at 1 and both clocks
   at 10 ns.
#. Bring ``scan_en`` to 0 after the last shift pulse and let it settle for
   at least one 10 ns tester cycle before the launch pulse.
#. Give two ``clk`` pulses 1.000 ns apart. The first launches and the second
   captures. ``reg_clk`` keeps its 10 ns period.
#. Unload the chains at the shift rate, with ``scan_en`` at 1.

The ``at_speed`` constraints hold ``scan_en`` at 0 and both resets
inactive, so neither is timed at the core period. A ``scan_en`` edge is
timed only at the tester's rate, in ``capture``, which is why it needs a
whole tester cycle before the launch pulse. A pattern that pulses a reset
between launch and capture is not covered by the at-speed timing. Use
``cianjur_pf_at_speed_slow.sdc`` and ``cianjur_pf_at_speed_fast.sdc`` to
time the patterns in your test flow.

Stepping C1
-----------

C1 is a drop-in for C0. It is the 1.0 GHz grade at less power, a full-layer
revision that carries C0's function cycle for cycle (interface
specification, Stepping C1), so you integrate it as you integrate C0. Its
outline, pins, pin order and spans, pin layers, M8 supply straps, clock
entry, budgets and four modes are C0's, and ``LANES`` is 3. Every mask is
new.

``make c1-handoff`` writes C1's views into ``build/c1/handoff``. They are
the files of C0's hand-off with the same names, eight SDCs among them for
the four modes at two corners, written from C0's constraints.
``make c1-check-handoff-timing`` times each SDC at its corner against
sign-off, as for C0. C1's tree is its own, so read its arrivals and port
figures in C1's SDCs, not in C0's.

C1 draws less power than C0 at 1.0 GHz, because it stops the clocks of
registers while their contents are not needed. Its limit is 47.2 mW at the
workload at TT in ``func``, and the record of run r28 gives the power that
sign-off measured. Its static drop is analysed as C0's, with 1.34 mW on each
128x64 SRAM and 1.12 mW on each register file, at the same assumed M9
landing points, against 3% per rail.

C1 keeps B1's register port and its power-up rule (interface
specification, Clocks, resets and test). It has eight ``clk`` chains and
one ``reg_clk`` chain, and more clock gates than C0, which ``scan_en``
opens in shift as it opens C0's. Its stitching is its own, so generate
patterns, the at-speed ones included, from C1's netlist, and apply them as
for C0 (Stepping C0, At-speed test).

Errata
------

One erratum affects the base and B0. B1 corrects it, and C0 and C1 carry
B1's correction.

Register access caught by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case is a register access that a core reset catches after the ``clk``
side has taken it and before ``reg_ack`` rises, which is step 2 of the
interface specification (Register port, Core reset during an access). A
write can then be carried out a second time after the release, so the
register holds the written value instead of its reset value. A read can
return 0, which is neither the value before the reset nor the reset value.
``reg_ack`` still rises once for the access, no access hangs, and accesses
caught at the other steps behave as specified.

The cause is in the ``clk`` side of the handshake. The core reset clears its
request synchronizer and its acknowledge level, so the request, which the
requester still holds high, is taken again after the release. The reset also
clears the held read data, which ``reg_rdata`` takes when the acknowledge
arrives.

To avoid the erratum, software makes no register access from the point at
which a core reset may start until that reset has been released. Before
``rst_n`` is asserted it waits for ``reg_ack`` of any access in flight, and
it issues the next access only after the release. A core reset that
software does not order can still catch an access, and the workaround
cannot cover it.

The bench run ``+test=reg_workaround`` makes register accesses and core
resets in traffic under this rule, in function mode and in test mode.
``make signoff`` runs it on the base, B0 and B1, and the verification plan
gives its results (Revision B1 bench).
