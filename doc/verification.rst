Cianjur-PF verification
=======================

The block is checked by one self-checking top-level testbench,
``cianjur_pf_tb``, written from the specification and the interface
specification. It drives every input port of ``cianjur_pf``, plays the L2's
side of the credit interface and the register port, and judges only what
the ports show: requests, their cycles, register values and counters. It
never reaches inside the design.

Running the bench
-----------------

Each run is one simulation of the same bench, selected by a plusarg. The
runs are listed in the design description, and sign-off runs all of them in
its bench, coverage and mutant checks::

    signoff run signoff/cianjur_pf.toml --only design,bench,coverage,mutants -j 4

A run prints its progress with the cycle number, ends with ``BENCH PASS`` or
``BENCH FAIL (n errors)``, and stops after 20 errors or when its watchdog
(200 us of simulated time) expires. You can give ``+period_ns=`` for the
clock period, ``+credit_delay=`` for the cycles the L2 takes to return a
credit (4 by default), ``+fills=`` for the length of the workload's window
and ``+max_errors=`` to let a run go on past 20 errors. The ``+test=ageing``
run takes ``+part=filter``, ``learner``, ``pointers`` or ``mshr`` to run one
of its four parts alone, and ``+test=reg_power_up`` takes
``+order=core_first`` or ``+order=port_first``. A ``+case=`` plusarg can
list several cases separated by commas, such as ``+case=chains,matches``,
and each is then replayed after its own power-up.

Runs
----

============================ ================================================
Run                          Covers
============================ ================================================
``+test=workload``           2,400 fills one a cycle on a trained producer,
                             with random retire traffic in both slots and
                             random prefetch-hit flags; training events
                             during the fills; issue rate and
                             fill-to-request latency; the activity for the
                             power analysis
``+test=resets``             Power-up with fills from the first cycle and
                             fills with a pending entry until 115 cycles
                             after the release, which must skip their
                             lookup, of which the learner records the
                             first eight; a core reset alone in mid-traffic
                             with credits outstanding and a register read
                             held, which returns ``FILTER_AGE`` and
                             ``LEARN_HOLD`` to their reset values; a
                             register-port reset alone, after and just
                             after a request
``+test=collisions``         Every case of the meeting-requests table that
                             concerns lookups, training and the filter:
                             matches ranked by confidence then way, the three
                             training rules, equal operations at another
                             word offset, a miss and a fill of one MSHR,
                             a training write under lookups every cycle, the
                             filter bypasses, the training queue with one
                             free entry, and both retire slots
``+test=credits``            Credits held until the queue overflows, lines
                             dropped and asked for again, credit errors, a
                             counter write against an increment, register
                             fields and masks, ``FILTER_AGE`` and
                             ``LEARN_HOLD`` included, ``PF_EN``,
                             ``TRAIN_EN``, thresholds and epochs
``+test=sweeps``             Chains in every register x1 to x31, every MSHR
                             re-allocated right after its fill, all 32
                             sampler entries at the threshold and under
                             replacement, epoch ends (see below), replacement
                             in a full set at every confidence, and
                             prefetch-hit saturation
``+test=ageing``             Filter clears timed to the edge (see below)
                             under the reset ``FILTER_AGE``, at 3, and at 2
                             written after four units had run; a line
                             forgotten one interval after its insert and a
                             line kept over twelve units at 0; a producer
                             that retires after eight or more newer fills
                             under the reset ``LEARN_HOLD``, at 40 with
                             fills 39 and 40 edges after its record, at 0
                             and at 1; one producer and consumer trained at
                             word offsets 0 to 7; an MSHR filled again
                             without a miss allocation, with the learner
                             free and with every record held
``+test=test_mode_reset``    Power-up and resets in test mode with
                             ``scan_en`` low: three lanes trained, fills one
                             a cycle, and a core reset of one ``clk`` edge
                             while every lane holds a result and two
                             requests are outstanding; a miss and a fill in
                             the reset cycle, which must be ignored, and a
                             miss, a fill and a credit in the first cycle
                             after it, which must be taken; reset values,
                             counters and ``CREDIT_ERR`` after the walk,
                             training from the fill taken and none from the
                             fill ignored; the lanes retrained and used; then
                             the same with a reset of four edges
``+test=reg_reset``          A read of ``EPOCH`` and a write of
                             ``HOT_THRESH``, each caught by a core reset at
                             six points: with the request, one edge before
                             the take, two edges after it, after the second
                             ``reg_clk`` edge after it, while ``reg_ack`` is
                             high, and after the handshake. Each point runs
                             in traffic of one fill a cycle with four
                             requests outstanding and checks the number of
                             acknowledges, the read data, a read raised in
                             the first cycle after the release wherever the
                             port is free then, and every register and
                             counter after the walk. Function mode with
                             resets of 30 cycles, then test mode with resets
                             of one ``clk`` edge. Then the same read and
                             write cut by a register-port reset alone at
                             four points: at the edge that registers the
                             request, one ``reg_clk`` edge after the take,
                             at the acknowledge edge, and while ``reg_ack``
                             is high. Test mode with port resets of one
                             ``reg_clk`` edge, then function mode with port
                             resets of two. ``reg_ack`` must go low, the
                             access must be carried out at most once, and
                             not at all where the ``clk`` side had not
                             taken it, no
                             acknowledge may rise without a request, and the
                             next access after the release must read back
                             correctly. A listed miss on the base and B0
                             (see Listed misses), and a bench run of B1.
``+test=reg_power_up``       Both resets low from time zero with the clocks
                             running, from a random start, then released in
                             the order that ``+order=core_first`` or
                             ``+order=port_first`` gives, the second several
                             ``reg_clk`` cycles after the first. The
                             ``core_first`` run powers up in function mode
                             and then again in test mode, the
                             ``port_first`` run in test mode and then in
                             function mode. After each release no
                             ``reg_ack`` may have risen, every configuration
                             register must read its reset value, the
                             counters must read as the reference gives them,
                             and a write must read back. An access raised
                             while only the core is in reset must be served
                             once after the core's release, with the reset
                             values. Two bench runs of B1.
``+test=reg_workaround``     Register accesses and core resets in traffic,
                             in function mode and in test mode, under the
                             software workaround of the base and B0
                             (integration notes, Errata). Every access in
                             flight is acknowledged before the reset is
                             asserted, and the next access is raised only
                             after the release. In no bench list. It runs
                             on the base, B0 and B1 through
                             ``make check-reg-workaround`` (see Revision B1
                             bench).
``+case=chains``             Every operation kind and three-operation chains
``+case=dup_filter``         Repeated lines, two lanes giving one line,
                             filter replacement and eviction
``+case=filter_window``      A line evicted by an insert issued at edge I,
                             compared at I+2, where it still reads as held,
                             and as the first head of a fill three cycles
                             later at I+3, where it is gone
``+case=learner_reach``      A producer seven and eight recorded fills back
``+case=linked_list``        Linked-list traversal through a merged miss
``+case=matches``            One to five confident correlations of one
                             producer
``+case=registers``          Every register, write-1-to-clear and unmapped
                             addresses
``+case=threshold0``         ``CONF_THRESH`` of 0 over cleared entries and
                             through every threshold
``+case=mshr_reuse``         Fills of an MSHR without a miss allocation
``+case=pointer_array``      One consumer over the eight pointers of a
                             producer line
``+case=learner_hold``       Fills offered while learner records are held
``+case=filter_age``         Lines asked for again after the filter forgot
                             them, and held with ``FILTER_AGE`` 0
``+case=foreign_way``        A producer trained with the consumer, offset
                             and operations of another producer's entry in
                             the same set, which must take a way of its own
============================ ================================================

The meeting-requests rows on filter clears, held learner records, fills
without a miss allocation and equal chains at another word offset are run
in ``+test=ageing``.

In the ``+test=`` runs every input that is not in use carries random data,
so the block must ignore a retire slot, miss, fill or beat that is not
valid. The ``+case=`` runs drive idle inputs at zero.

The two epoch sweeps of ``+test=sweeps`` time a miss against the epoch end.
The first epoch starts in the first cycle that is closed by an edge out of
reset, two edges after ``rst_n`` is released, and a miss updates the sampler
at the second edge after the port. With an ``EPOCH`` of 1, the miss driven
256 cycles after the release, and every 256 cycles after that, therefore
updates the sampler in the last cycle of an epoch and must count in the new
one. One miss is swept from 3 cycles before that cycle to 2 after it at a
hot threshold of 1, and exactly the misses from that cycle on must make the
load hot. Then all 32 sampler entries cross one epoch end, each with one miss
in the old epoch and one miss between 16 cycles before and 15 cycles after
the end. None may then be hot at a threshold of 2, and one more miss makes
exactly the 16 entries hot whose second miss counted in the new epoch.

The filter's age intervals end at the same edges, so with the release in
bench cycle R an interval can end only at edge R + 2 + 256n. The bench
therefore knows the edge of every clear. ``+test=ageing`` places ten fills,
one a cycle, so that their heads are compared from three edges before a
clear of way 0 to six edges after it, each head ten cycles after its fill:

========= ========================== ==========================================
Edge      Head                       Outcome
========= ========================== ==========================================
X - 3     C, a new line              Issued
X - 2     D, a new line              Issued, written at X - 1
X - 1     A, a new line              Issued, written at X into way 0 of a full
                                     set, evicting P
X         C again                    Duplicate: the clear acts after this edge
X + 1     P, or A in the late order  P issued, since the clear forgets the
                                     evicted line too. A is a duplicate through
                                     the in-flight comparison.
X + 2     A, or P in the late order  A is a duplicate: its insert at X kept its
                                     valid bit.
X + 3     Q, way 1 of another set    Duplicate: way 1 is not cleared
X + 4     C                          Issued
X + 5     D                          Issued
X + 6     F, way 0 beside Q          Issued
========= ========================== ==========================================

Afterwards A is a duplicate and R, which stood in way 1 beside P, is issued,
because P's new insert took the victim way.

Reference models
----------------

The ``+test=`` runs are checked against the bench's own reference model, a
SystemVerilog class that follows each fill from its beat. It holds the
pending table, the correlation table and its training rules with the word
offset in an entry's identity, the lane results, the request queue, the
duplicate filter with its age timer, the offset learner's eight records and
the credit count, and predicts every request with the cycle in which it
must appear on ``pf_vline``. A missing, late, early or extra request is an
error in the cycle it happens. The sampler and the dependency tracker are
not modelled. Each test decides from the specification which retiring loads
form training events and enters them into the model, and checks the outcome
in ``TRAIN_EVENTS`` and in the requests of later fills. Every counter is
expected within a range, which is a single value except in the cases listed
below.

The filter model keeps the issue edge of every inserted line. At the end of
an interval the comparison of that edge still sees the old valid bits, then
the cleared way loses every line but the one issued at the edge before,
whose insert is written at the clear's edge, and an eviction from that way
no longer counts as held. Otherwise a line evicted by an insert issued at
edge I counts as held for the heads at I+1 and I+2, and from I+3 on it
does not. Victim bits are kept. The learner model records a
fill offered at edge 2 only when the record at the write position is free,
and otherwise counts it in ``LEARN_SKIPS``, so that counter is expected
exactly in every run. Before it drives a producer load, a test asks the
learner model whether the load matches the record that the test trains
from, or no record where the test expects no event. A test that trains from
its next fill first waits until the write position is free, because with a
hold of 128 cycles a flow with many fills finds all eight records held.

The ``+case=`` runs replay case files generated by the transaction-level
reference model, a Python program in the model folder written from the
specification. A stimulus file holds one record per active cycle with the
idle cycles before it, and its expectation file holds the requests in order
and the register values to read at the end. The bench compares the requests
in order without their cycles and then reads the registers. Each file says
in its first line that it is generated. The Python model follows the queue
edge by edge, so the heads of fills that come a few cycles apart are
compared at their own edges, and ``filter_window`` uses that to put one
head exactly at each end of the window of an evicted line.

Outcomes the bench accepts
--------------------------

Where the specification leaves an outcome open, the bench accepts each
outcome that it allows and no other.

+--------------------------------+----------------------------------+--------------------------------------+
| Case                           | Accepted                         | Reason                               |
+================================+==================================+======================================+
| Miss or fill in the first 4    | Taken or ignored (counted in a   | The synchronizer's release may take  |
| cycles after ``rst_n`` rises   | range, and the fill is not       | an edge more. In test mode the first |
| in function mode               | judged)                          | input after the release is taken,    |
|                                |                                  | and the bench judges it.             |
+--------------------------------+----------------------------------+--------------------------------------+
| End of the init walk           | Fills looked up up to 120 cycles | The walk's 128 cycles are counted    |
|                                | after the release must be        | from the release, which reaches the  |
|                                | skipped, and ``INIT_DONE`` must  | logic through the reset              |
|                                | not read 1 before 128 cycles.    | synchronizer.                        |
|                                | The bench puts no fill with a    |                                      |
|                                | pending entry between the two.   |                                      |
+--------------------------------+----------------------------------+--------------------------------------+
| Training events during lookups | 4 or 5 of six events accepted,   | The engine takes an event out of the |
| every cycle                    | the rest dropped                 | queue only when it reads, which      |
|                                |                                  | depends on when the lookups begin.   |
+--------------------------------+----------------------------------+--------------------------------------+
| Training events during the     | 4 or 5 queued, the rest dropped  | As above.                            |
| workload window                |                                  |                                      |
+--------------------------------+----------------------------------+--------------------------------------+
| Loads across four epoch ends   | 6 to 20 of 68 loads not hot      | The loads are not timed against the  |
| under a miss every cycle       |                                  | epoch ends. The exact end is checked |
|                                |                                  | by the epoch sweeps.                 |
+--------------------------------+----------------------------------+--------------------------------------+
| Counter written while it       | Between the fills after the      | The access reaches the ``clk``       |
| counts                         | acknowledge and the fills from 3 | domain about two ``reg_clk`` and     |
|                                | cycles before the request        | three ``clk`` cycles after the       |
|                                |                                  | request.                             |
+--------------------------------+----------------------------------+--------------------------------------+
| Register-port reset just after | ``EPOCH`` keeps its value or     | The access is carried out only if    |
| a write request                | takes the write                  | the ``clk`` side had taken the       |
|                                |                                  | request.                             |
+--------------------------------+----------------------------------+--------------------------------------+
| Read caught by a core reset    | The value before the reset or    | The base and B0 take such a read     |
| after the take and before      | the reset value                  | again after the release where the    |
| ``reg_ack``                    |                                  | reset clears the acknowledge before  |
|                                |                                  | it crosses, and then return the      |
|                                |                                  | reset value. B1's run adds           |
|                                |                                  | ``+read_kept``, which accepts only   |
|                                |                                  | the value before the reset.          |
+--------------------------------+----------------------------------+--------------------------------------+

``+test=reg_reset`` places its resets against the take, which the ports do
not show. It raises each caught request on a port that has been idle for
three ``reg_clk`` cycles, at a falling ``reg_clk`` edge whose next rising
edge meets no rising ``clk`` edge, so the take falls at the edge that the
interface specification gives (Register port). Where no reset comes before
the acknowledge, the run checks that ``reg_ack`` rises at the third
``reg_clk`` edge after that take.

The bench avoids, and reports as a bench hazard, a stimulus whose outcome it
cannot predict: a fill whose pending entry may or may not be set, a fill
looked up near the end of the walk, two credits registered in one cycle, a
``FILTER_AGE`` write that could meet the end of a unit, a learner record written while
``LEARN_HOLD`` is written, a producer load within three cycles of a learner
write, a learner record that a test needs but the model does not hold, and
a case whose first record is not 128 to 400 cycles after the release. Every
``FILTER_AGE`` write is therefore made 4 to 200 cycles after a unit
boundary. The filter and the learner need no accepted range, because every
edge they depend on is known from the release.

Figures
-------

The figures come from the sign-off run of the design, bench, coverage and
mutant checks that added ``+test=test_mode_reset`` and the
``filter_window`` case::

    signoff run signoff/cianjur_pf.toml --only design,bench,coverage,mutants -j 4

The lock check was not part of that run. The release rebuild of ``v1.0``
(run r14, commit 454a75e) repeated the bench, coverage and mutant figures
in its whole sign-off.

=================================== ===========================================
Figure                              Value
=================================== ===========================================
Bench runs                          10 of 10 pass, 17 cases in three of them
Line coverage                       100% (711 of 711 lines)
Branch coverage                     100% (249 of 249 branches)
Mutants caught                      30 of 30 (100%)
Control mutants caught              20 of 20 (100%), one more set aside
Simulation time of the 10 runs      1.7 s
Bench check, build and runs         217 s
Issue rate, sustained               100 requests per 100 cycles
Fill to first request               8 cycles
=================================== ===========================================

Mutants
-------

The sign-off run above draws 30 mutants from the whole design and 20 from
its control logic, and catches every one.

Mutant 108 removes the reset of lane 2's ``out_valid`` (``replay_lane``), so
that the flop keeps loading ``second_valid`` in reset. In function mode the
reset synchronizer always gives at least two reset edges. ``out_valid`` is
then low from the second one on, while the queue's pointers and occupancy
are still held in reset, so no port or register can differ, and the mutant
survived every bench that ran function mode only. In test mode the
synchronizer is bypassed, and the specification (Clocks, resets and modes)
makes a reset of one ``clk`` edge a complete core reset.
``+test=test_mode_reset`` resets the block for one edge while lane 2's
second stage holds a result. The mutant's ``out_valid`` carries that result
out of reset, the queue takes it at the next edge, and the block sends a
request three edges after the reset that the reference does not expect.
Sign-off counts the mutant as caught by that run. It was number 107 before
the second review's change.

Mutant 100 was set aside by sign-off's own rule without a proof, because it
changes only a RAM's idle pins, unused reads, the order of words or scan
mode, and was replaced by another draw.

Mutant 20 of the previous draw, way 3's producer-tag condition of the
training engine forced true, survived the bench of commit ``06393aa``. The
``foreign_way`` case trains a second producer with way 3's consumer, offset
and operations and fails on it, and the run above catches every mutant of
all logic.

In an earlier draw, mutants 12, 27 and 105 survived an earlier bench and are caught now.
Mutant 12 kept clearing the pending bit of the MSHR last shown on the fill
bus, and is caught by the re-allocation sweep. Mutant 27 kept one sampler
entry's miss count over an epoch end, and is caught by the epoch sweep of all
32 entries. Mutant 105 inverts bit 5 of the next walk set, so the walk visits
96 sets and ends 32 cycles early. It is caught by the fills with a pending
entry up to 115 cycles after the release, which must skip their lookup.

Checks seen to fail
-------------------

The ``+test=ageing`` run was made against the RTL before this change (commit
``b432c21``) and against copies of the present RTL with one fault each.

======================================== ======================================
RTL                                      Parts that fail
======================================== ======================================
Before the change                        Filter, learner hold, pointer array
Clear also drops the insert of its edge  Filter
Evicted line held after a clear          Filter
Interval one unit long                   Filter
Interval end only at equal units         Filter
Clear one edge early                     Filter
Way 1 cleared first                      Filter
Write position moves on a skip           Learner hold
Record free one edge early               Learner hold
Fill without a pending entry offered     MSHR reuse (``LEARN_SKIPS``)
Victim bits reset by a clear             None (see below)
======================================== ======================================

The MSHR-reuse part passes on the RTL before the change, which already
ignored a fill without a pending entry.

``+test=test_mode_reset`` and the ``filter_window`` case were run on copies
of the working tree with one fault each, with the bench built by Verilator
on sign-off's command line at seed 1, and the model tests were run on a copy
of the model with one fault.

+--------------------------------------+---------------------------+----------------------------------------+
| Fault                                | Run                       | Result                                 |
+======================================+===========================+========================================+
| Lane 2's ``out_valid`` without reset | ``+test=test_mode_reset`` | Fails: a request three cycles after    |
| (mutant 108)                         |                           | the one-edge reset, and ``REQUESTS``   |
|                                      |                           | reads 1 for 0. ``+test=resets``        |
|                                      |                           | passes.                                |
+--------------------------------------+---------------------------+----------------------------------------+
| Clock gates not forced on in reset   | ``+test=test_mode_reset`` | Fails after each reset: a stale        |
|                                      |                           | tracker record trains,                 |
|                                      |                           | ``TRAIN_EVENTS`` reads 2 for 1.        |
|                                      |                           | ``+test=resets`` fails too.            |
+--------------------------------------+---------------------------+----------------------------------------+
| Evicted line forgotten at the write  | ``+case=filter_window``   | Fails: E is issued at I+2              |
| (window one edge short)              |                           |                                        |
+--------------------------------------+---------------------------+----------------------------------------+
| Filter insert written one edge late  | ``+case=filter_window``   | Fails: E2 is dropped at I+3,           |
| (window one edge long)               |                           | ``REQUESTS`` 13 for 14, ``DUPLICATES`` |
|                                      |                           | 2 for 1                                |
+--------------------------------------+---------------------------+----------------------------------------+
| Expected file from a model whose     | ``+case=filter_window``   | Fails at the request after E           |
| window is one edge short             |                           |                                        |
+--------------------------------------+---------------------------+----------------------------------------+
| Expected file from a model whose     | ``+case=filter_window``   | Fails at E2, then on ``REQUESTS`` and  |
| window is one edge long              |                           | ``DUPLICATES``                         |
+--------------------------------------+---------------------------+----------------------------------------+
| Model's reset keeps the pending      | model tests               | ``test_core_reset_in_mid_traffic``     |
| valid bits                           |                           | fails                                  |
+--------------------------------------+---------------------------+----------------------------------------+

The model test ``test_filter_window_case_catches_a_shifted_window`` runs
the case file against the model with its window one edge shorter and one
edge longer, and both disagree with the expected file.

``+test=reg_reset`` fails on the RTL of the base and B0 (see Listed misses).
It was also run, built the same way, on a copy of the RTL in which the core
reset leaves the ``clk`` side's acknowledge and held read data alone, and on
copies of that one with one fault each:

+-------------------------------------------------+-----------------------------------------------------+
| RTL                                             | ``+test=reg_reset``                                 |
+=================================================+=====================================================+
| Acknowledge and read data kept through the core | Passes. Both step-2 points read ``5a5a``, the value |
| reset                                           | before the reset, and every other run passes.       |
+-------------------------------------------------+-----------------------------------------------------+
| The same, with ``reg_ack`` one ``reg_clk`` edge | Fails at the eight step-3 points: ``reg_ack`` not   |
| late                                            | at the third ``reg_clk`` edge after the take        |
+-------------------------------------------------+-----------------------------------------------------+
| The same, with each acknowledge repeated three  | Fails: ``reg_ack`` rises without a request          |
| ``reg_clk`` edges later                         |                                                     |
+-------------------------------------------------+-----------------------------------------------------+
| The same, with a write of ``2a`` to             | Fails: no acknowledge within 4 us, 0 acknowledges   |
| ``HOT_THRESH`` never acknowledged               |                                                     |
+-------------------------------------------------+-----------------------------------------------------+

B1's change goes further than the first copy. Its request synchronizer has
no core reset, its acknowledge level can only fall during a core reset, and
the core reset clears its held read data only while no request is seen. The
take is not gated by the core reset.
A take during the reset writes only registers that the same reset holds,
and because the acknowledge level cannot rise during the reset, the access
is taken again once after it.

Faults planted by sign-off
--------------------------

Sign-off's ``faults`` check plants each fault below in a copy of the
project and its build folder, and passes only when the fault turns a
passing check into a failing one. Both configurations plant the three RTL
faults of ``tests/cases/faults/``. Each takes one fix of the second design
review out of the RTL and keeps the ports and registers of the interface,
so that the bench still builds, and each must fail sign-off's ``bench``
check. In the B0 configuration the copy then runs ``make b0-rtl``, so the
B0 RTL is made from the faulty RTL.

================= ============================== ==============================================
Fault             Fix taken out                  Runs that fail
================= ============================== ==============================================
``filter_age``    Filter ageing                  ``+test=ageing`` (filter part) and the case
                                                 run with ``filter_age``
``learner_hold``  Learner hold                   ``+test=workload``, ``resets``,
                                                 ``collisions`` and ``ageing`` (learner part,
                                                 and every ``LEARN_SKIPS`` read), and the case
                                                 runs with ``registers`` and ``learner_hold``
``pointer_array`` Word offset in a               ``+test=collisions``, ``sweeps`` and
                  correlation's identity         ``ageing`` (pointer part), and the case run
                                                 with ``pointer_array``
================= ============================== ==============================================

The table comes from runs made by hand in Verilator, on copies of the RTL
of commit ``75f83d3`` with one patch each and without any, all with one copy
of the bench. Every run passed without a patch. The simulator exits with 0
on ``BENCH FAIL``, so each run was judged by its last ``BENCH`` line, as
sign-off judges it.

The own checks' bad inputs are planted too. A fault's build damages the
built file in the copy, and its command runs the check's script on that
file, never a make target, which would rebuild the layout in the copy. The
command must exit with an error and print the text in the last column,
which it does not print on the undamaged file.

============================== ========= ================================== =============================================
Fault                          Revision  Planted input                      Printed
============================== ========= ================================== =============================================
``floorplan_missing_spare``    Base      Placed DEF without                 ``FAIL spare distances``
                                         ``spare_logic_3_0_nand2``
``spares_flop_unlinked``       Base      Final netlist with the scan input  ``spare_flop_1_1 is not linked into a chain``
                                         of ``spare_flop_1_1`` tied low
``outline_pin_moved_west``     Base, B0  Final DEF with ``pf_valid`` on     ``outline: pin edges failed``
                                         the west edge
``slvt_swap``                  Base, B0  Final netlist with the AO and OA   ``FAIL check-slvt``
                                         cells in SLVT
============================== ========= ================================== =============================================

The other bad cases stay make targets, run by ``make own-checks-bad``,
``make check-floorplan-bad`` and ``make b0-compare-bad``: the scan shift,
four-state and clock-tree cases, which need a simulator build or a timing
session each, the spare flops moved behind a clock gate, onto ``reg_clk``
or into the ``reg_clk`` chain, the outline generator on a grown netlist, and
the layer comparison's two cases.

The faults check of the base configuration passed with all seven faults
caught, in 296 s with ``-j 4`` (``signoff run signoff/cianjur_pf.toml
--only faults`` on the working tree of commit ``cccb5fd``). The three bench
faults ran side by side in about 150 s, the own-check faults took about a
minute beside them, and the remaining 140 s re-ran the bench without a
fault, which a whole run has already done. The check therefore adds about
three minutes to a whole run.

For B0, sign-off's bench check was run with the B0 configuration on
scratch copies of the project, each with one RTL patch and ``make b0-rtl``,
and on one without a patch. The same runs failed as in the base, and
``learner_hold`` also failed ``+test=credits`` and ``+test=b0`` on their
``LEARN_SKIPS`` reads. Every run passed without a patch. The faults check of
the B0 configuration then passed with all five faults caught, in 277 s with
``-j 4`` (``signoff run signoff/cianjur_pf_b0.toml --only faults`` on the
working tree of commit ``ee958e3``, with the bench of commit ``1f944a4``).

Listed misses
-------------

``+test=reg_reset`` fails on the RTL of the base and B0 at four of its 24
core-reset points, all in step 2 of the handshake, the reset coming after
the take and before ``reg_ack``. It passes the other 20 core-reset points,
with one acknowledge for every access, no hang and every register and
counter as the reference gives them after the walk. The lines below come
from sign-off's bench check (``--only design,bench``) on a copy of the
working tree with the run added to its list (39 us simulated, 0.53 s)::

    ERROR [7944] function mode, write caught at step 2 (reset edge two edges after the take): HOT_THRESH reads 0000002a after the release, expected 00000004: the write was carried out after the reset
    ERROR [9365] function mode, read caught at step 2 (reset edge while the acknowledge crosses): EPOCH reads 00000000, expected 00005a5a from before the reset or the reset value 00000040
    ERROR [25732] test mode, write caught at step 2 (reset edge two edges after the take): HOT_THRESH reads 0000002a after the release, expected 00000004: the write was carried out after the reset
    ERROR [28573] test mode, write caught at step 2 (reset edge while the acknowledge crosses): HOT_THRESH reads 0000002a after the release, expected 00000004: the write was carried out after the reset
    BENCH FAIL (4 errors)

The core reset clears the ``clk`` side of the handshake: the request
synchronizer, the acknowledge level and the held read data. A reset within
the first ``reg_clk`` cycle after the take clears the acknowledge before the
``reg_clk`` side has sampled it. The request is still high, so the ``clk``
side takes it again after the release: a write is carried out a second time,
after the reset, and a read returns the reset value, which the bench
accepts. A later reset, once the acknowledge has been sampled, lets
``reg_ack`` rise, but with the read data that the reset cleared, so a read
returns 0. A write is then lost to the reset, as specified. A reset of one
edge in test mode ends before ``reg_ack`` rises, so at both points the
request is taken again, and the write is carried out after the reset. The
same four points fail on the B0 RTL. The run's register-port reset points
are not among the 24, and their results on each stepping are given under
Revision B1 bench.

Sign-off counts a mutant as caught when a run fails and needs every run to
pass without one, so a failing run in the design description's list would
stop the mutant and gate-level checks as well. The run therefore stays out
of the base and B0 lists, whose RTL is released, and ``make check-reg-reset``
runs it in four states with the cell models, where it fails at the same four
points. ``make signoff`` runs it through ``make listed-misses`` for the base
and B0, which passes only while the run still ends in ``BENCH FAIL`` and
``signoff/pending`` holds its row, and fails once the run passes or the row
is gone (``make listed-misses-bad`` shows the missing row failing).

B1 corrects the register port, so on B1 ``+test=reg_reset`` is an ordinary
bench run in its design description's list (see Revision B1 bench), and
sign-off's bench, coverage, mutant and gate-level checks run it like the
others. The miss stays listed for the base and B0, whose silicon keeps the
erratum. Software avoids it there with the workaround of the integration
notes (Errata), which ``+test=reg_workaround`` runs.

Known weaknesses
----------------

The bench cannot see whether a clear keeps the victim bits. After a clear
of one way, every set that later has both ways valid has had an insert into
the cleared way, and that insert sets its victim bit, so no port shows the
difference.

A ``FILTER_AGE`` of 0 is run, but no run then writes a value above 1. The
specification does not say whether units are counted while the value is 0,
and a value of 1 ends the interval at the next boundary either way.
Intervals longer than 16 units and learner holds other than 0, 1, 5, 40
and 128 are not run.

The simulator starts the SRAM models with every word invalid (all zeros or
all ones, whose first kind reads as none), and the bench cannot write them
from outside. A walk that skipped a set, as mutant 105 does, therefore looks
the same as one that cleared it. Only the walk's length and its effect on
fills are checked.

Scan shift and capture are not run in this bench. Test mode is run with
``scan_en`` low only, in ``+test=test_mode_reset``, and at the functional
clock period rather than the 10 ns of the test modes, which makes no
difference to RTL without delays. ``+test=reg_reset`` also runs test mode
at the functional period, so the register handshake against a one-edge
reset is not run with both clocks at 10 ns.

The resets of ``+test=reg_reset`` are placed by the handshake edges of the
RTL. The one synchronizer edge that silicon can add is not modelled.

``+test=reg_power_up`` cannot reliably catch a power-up that breaks B1's
power-up rule. The stray access that such a power-up causes uses the
holding registers' power-up address and data. In four states that access
is X and counts as false, and from a random start it writes a register only
rarely. Its acknowledge check also depends on the port being released six
``reg_clk`` cycles before the core: with four, a B1 whose acknowledge level
follows the request during the reset passed ``+order=port_first``. The
power-up runs and ``+test=reg_workaround`` drive no traffic after the
releases, the port-reset points of ``+test=reg_reset`` run without traffic,
and ``+test=reg_workaround`` writes only ``HOT_THRESH`` and ``EPOCH`` while
traffic runs.

The bench's reference predicts a head in the window of an evicted line, but
no ``+test=`` run puts one there. The window is run only in the
``dup_filter`` and ``filter_window`` cases.

Revision B0 bench
-----------------

B0 is checked by the same testbench with one patch, kept in the eco folder
beside the two RTL patches. ``make b0-rtl`` copies the RTL and the bench into
the B0 build folder, applies the two RTL patches and then the bench patch, and
writes the B0 design description. Its runs are the base runs plus
``+test=b0``. You run them as you run the base, with the B0 copies of the RTL
and the bench and with the B0 build folder as the include folder. The patched
bench includes its own files through the B0 folder's name, because a
simulator that searches the project root before the include folders would
otherwise take the base bench's files of the same names.

The reference model follows the specification's section Revision B0. A head
that is not a duplicate and finds fewer than three credits is popped without a
request, is counted in no counter and is not inserted into the filter. The
model holds ``QUEUE_OVFL_FLAG``, sets it with every result dropped on a full
queue and clears it on a write of 1 to ``STATUS`` bit 2, and every ``STATUS``
check includes bit 2. In every run the L2 side of the bench fails a 15th
request without a returned credit, because B0 always leaves two credits with
the L2.

In B0 the head leaves the queue at every edge at which it is compared, so
every overflow meets a pop. The base bench avoided that case as a bench
hazard. The specification's section Request queue defines it (free entries
are counted before the pop), and the B0 model predicts it.

======================== ====================================================
Run                      Change in B0
======================== ====================================================
``+test=credits``        With the credits held, 14 requests leave 2 credits
                         and the next 17 heads are dropped, where the base
                         issued 16 requests and kept a full queue at 0
                         credits. ``STATUS`` reads 2 credits. A stream of
                         fills one a cycle, two lines each, then overflows
                         the queue while the heads are dropped. Lines dropped
                         in both ways are asked for again and must be issued.
``+case=`` runs          ``STATUS`` bit 2 is derived as described below
Other runs               Unchanged. The model drops no head for credit in
                         them.
======================== ====================================================

The case files were generated for the base and leave ``STATUS`` bit 2 at 0.
The bench sets the expected bit from the expected ``QUEUE_OVFL`` and from the
order of the case's register writes. ``QUEUE_OVFL`` counts the overflows since
its last write, so the flag must be set when the counter is not 0 and the flag
was last cleared before that write, and clear when the counter is 0 and the
flag was cleared after it (a core reset counts as both). In any other order
the file does not give the bit, and the bench fails the case as a bench
hazard. No case overflows the queue at present, so every case expects bit 2
clear.

``+test=b0`` runs these steps with ``LANES`` of 2 or more and ``FILTER_AGE``
at 0:

================================ ============================================
Step                             Checked
================================ ============================================
Credit drops                     With the credits held, 14 requests leave 2
                                 credits. Three more heads, which the base
                                 issued at 2 and 1 credits and held at 0, are
                                 dropped without a request, and ``STATUS``
                                 reads 2 credits after each. A head equal to
                                 an issued line is counted in
                                 ``DUPLICATES``. ``REQUESTS`` rises by 14,
                                 ``DUPLICATES`` by 1 and ``QUEUE_OVFL`` by 0.
Dropped lines asked again        Once the credits are back, the three dropped
                                 lines are issued and ``REQUESTS`` rises by 3.
Flag set                         Fills one a cycle with three lines each
                                 overflow the queue and set bit 2. A read and
                                 a write of 0xFFFFFFFB leave it set.
Flags cleared apart              A write of 1 to bit 1 clears ``CREDIT_ERR``
                                 and leaves the flag. After 100 idle cycles a
                                 write of 1 to bit 2 clears the flag and
                                 leaves ``CREDIT_ERR``.
Clear against overflows          A write of 1 to bit 2 made while the queue
                                 overflows in every cycle, from at least 5
                                 cycles before the request until after the
                                 acknowledge, leaves the flag set.
Core reset                       A core reset clears the flag, and ``STATUS``
                                 reads 0x00031000 during the walk.
End                              After the producer is trained again and its
                                 request is issued, all 16 credits are back
                                 and ``STATUS.CREDITS`` reads 16.
================================ ============================================

A write of 1 to bit 2 is judged only where its outcome is certain. The clear
takes effect at an edge between the request and the acknowledge that the
ports do not show, and the flag is set one edge after the overflow's
registered event. The model therefore clears the flag when the last overflow
came more than 5 cycles before the request, keeps it when overflows went on
until the edge before the acknowledge, and reports a bench hazard otherwise.

B0 results
~~~~~~~~~~

The B0 runs were made with the simulator at seed 1 on the B0 build of the
working tree at commit ``aedab62``. Times are wall-clock times of one run on
the shared machine.

====================================================================== ======= ======
Run                                                                    Result  Time
====================================================================== ======= ======
``+test=workload``                                                     Pass    0.62 s
``+test=resets``                                                       Pass    0.48 s
``+test=collisions``                                                   Pass    0.70 s
``+test=credits``                                                      Pass    0.76 s
``+test=sweeps``                                                       Pass    1.26 s
``+test=ageing``                                                       Pass    1.41 s
``+case=chains,dup_filter,learner_reach,linked_list``                  Pass    0.80 s
``+case=matches,registers,threshold0``                                 Pass    0.64 s
``+case=mshr_reuse,pointer_array,learner_hold,filter_age,foreign_way`` Pass    1.23 s
``+test=b0``                                                           Pass    0.66 s
====================================================================== ======= ======

``+test=b0`` and ``+test=credits`` also pass at seeds 2 to 6. The base bench
on the base RTL still passes ``+test=credits``.

The bench patch was brought up to date when ``+test=test_mode_reset`` and
the ``filter_window`` case were added, and all eleven B0 runs, the new ones
included, pass on a B0 copy of the working tree, built by Verilator on
sign-off's command line at seed 1. The B0 sign-off was not run again.

The patch was brought up to date again for ``+test=reg_reset``, whose file
the patched bench includes through the B0 folder like the others. Sign-off's
bench check of the B0 configuration (``--only design,bench``), run on a copy
of the working tree with ``+test=reg_reset`` in its list, passed the other
eleven runs and failed ``+test=reg_reset`` at the same four points as the
base. With that run the B0 bench has twelve runs, the most that sign-off
takes.

The B0 bench's ``+test=b0`` was run against the base RTL and against copies
of the B0 RTL with one fault each:

========================================== ==================================
RTL                                        ``+test=b0``
========================================== ==================================
Base                                       Fails. An unexpected request and
                                           a 15th request without a credit
                                           at 2 credits, then 35 errors in
                                           all with ``+max_errors=200``,
                                           the flag steps included
Credit drop only, flag as in the base      Fails at the flag set by the
                                           overflow
Flag only, credits as in the base          Fails at the first head at 2
                                           credits
Two credits reserved in place of three     Fails at the first head at 2
                                           credits
Credit drop counted in ``DUPLICATES``      Fails (``DUPLICATES`` reads 4,
                                           expected 1)
Any write to ``STATUS`` clears the flag    Fails at the write of 0 to bit 2
Bit 1 clears the flag                      Fails at the write of 0 to bit 2
Flag without reset                         Fails (``STATUS`` reads X, and
                                           bit 2 is set after a core reset)
Clear wins over an overflow in its cycle   Passes (see below)
========================================== ==================================

The case comparison was run on edited copies of two case files. With
``QUEUE_OVFL`` expected as 1 in ``matches`` it expected bit 2 set and failed
on the read, and with 5 in ``registers``, whose ``STATUS`` write follows its
counter write, it failed the case as a bench hazard.

A flag whose clear wins over an overflow in the same cycle passes
``+test=b0``, because the overflows go on after the clear and set the flag
again. The bench cannot put the last overflow at the clear's edge, which the
ports do not show. With ``LANES`` of 1 the queue takes at most one result a
cycle and B0 removes one head a cycle, so it can never overflow, and
``+test=b0`` fails there as a bench hazard. No case file overflows the queue,
so the case rule for a set bit 2 has been seen only on the edited files. The
sign-off check builds the bench with another simulator. The B0 bench passed
that simulator's lint without errors, but it was not built or run there.

Revision B1 bench
-----------------

B1 is checked by B0's patched bench with no patch of its own, because the
runs that B1 adds are in the base bench and are carried into B0's copy.
``make b1-rtl`` copies B0's RTL and bench into the B1 build folder, points
the bench's includes at that folder, applies B1's RTL patch to the register
port and writes B1's design description. The reference model and
``+test=b0`` are as in B0.

B1's list is B0's with the three case runs replayed as one run, and with
``+test=reg_reset +read_kept`` and the two ``+test=reg_power_up`` runs
added. ``+read_kept`` holds a read caught at step 2 to the value from
before the reset, as B1's column of the interface specification gives. That
makes twelve runs, the most that sign-off takes. The base and B0 lists do
not change. ``+test=reg_workaround`` is in none of the three lists.
``make check-reg-workaround`` runs it in four states with the cell models,
as ``make check-reg-reset`` runs ``+test=reg_reset``, and ``make signoff``
runs that target for the base, B0 and B1 and fails if it fails on any of
them.

The case run replays the 13 cases of the base's three case runs, each after
its own power-up, in the order of the base lists.

B1 results
~~~~~~~~~~

B1's first change left the held read data without any reset. It passed
every bench run, but the own four-state check failed on the B1 netlist:
``scan_out[4]`` and ``scan_out[5]`` stayed X after reset until the first
register read, because two scan chains end on the read register. The core
reset now clears the read register while no request is seen, and the check
passes.

Run r19 ran B1's list in sign-off's ``bench`` check, and every run passed.
``gatesim`` ran the same list on B1's synthesis netlist and final netlist
from three random starts and from all ones, and every run passed there too.
``mutants`` passed with B1's list, and ``faults`` planted the three RTL
faults of the second design review, B1's copy without the fix, and the
three register-port faults of ``tests/cases/faults/`` (acknowledge level not
held in the reset, request not cleared by the port reset, ``reg_ack`` held
through a port reset), and each failed ``bench``.

The register-port runs on the three steppings, run in four states with the
cell models through ``make check-reg-reset`` and
``make check-reg-workaround`` on the copies that run r19 built, B1's
``reg_reset`` with ``+read_kept``:

======================================== ================ ================ ================
Run                                      Base             B0               B1
======================================== ================ ================ ================
``+test=reg_reset``, core-reset points   Fails at 4 of 24 Fails at 4 of 24 Passes, 24 of 24
``+test=reg_reset``, port-reset points   Passes, 16       Passes, 16       Passes, 16
``+test=reg_power_up +order=core_first`` Passes           Passes           Passes
``+test=reg_power_up +order=port_first`` Passes           Passes           Passes
``+test=reg_workaround``                 Passes           Passes           Passes
======================================== ================ ================ ================

With ``+read_kept``, B0 fails at seven points: the four above and three
step-2 reads that return the reset value.

Stepping C0
-----------

C0 carries B1's function cycle for cycle, so it is checked by B1's bench as
released, with no patch of its own. The bench is locked while
C0 is closed. ``make c0-rtl`` copies B1's RTL and bench into
``build/c0/rtl`` and ``build/c0/tb``, applies C0's own RTL patches from
``c0/patches/`` and writes C0's design description with the core clock at
1.000 ns. There are no patches at present, so C0's RTL equals B1's. The
copy changes one thing in the bench: its includes name their files alone,
to be found in ``build/c0/tb``, where B1's copy names them through the
relative path ``../b1/tb/``. That path also matches a folder beside the
project, which could shadow the bench's files, and a bare name cannot.

C0's list is B1's twelve runs. Sign-off adds the first clock's period to
every run, so the bench's ``clk`` runs at 1.000 ns. The bench judges cycles,
and its reference model expects every request in its own cycle, so a stage
added anywhere between the fill port and the prefetch port would fail the
workload run with a missing request and then an unexpected one. This
follows from the model. No RTL with an added stage has been run. Gate-level
runs take no cell delays, so timing at 1.000 ns is judged only by
static timing.

Checks
~~~~~~

C0 is signed off by ``signoff/cianjur_pf_c0.toml``, which includes C0's
locked limits, ``signoff/cianjur_pf_c0.limits.toml``, in place of the
base's. The specification gives the targets and their derivation (Stepping
C0).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Checked by
   * - B1's function, cycle for cycle
     - Sign-off ``bench`` with B1's twelve runs on C0's RTL, ``gatesim`` on
       C0's synthesis and final netlists, ``coverage`` and ``mutants``
   * - Fill to first request of 8 cycles, issue rate of at least 99 per
       100 cycles
     - The reference model in every run, and the figures
       ``bench_fill_to_request_cycles`` and ``bench_issue_rate_pct`` from
       the workload run. The limits allow 9 cycles, but C0 must read 8, as
       B1 does.
   * - Setup and hold
     - Sign-off timing in ``func``, ``shift``, ``capture`` and
       ``at_speed`` at SS and FF
   * - Port budgets at 1.000 ns
     - Sign-off's port-budget check in ``func`` and ``at_speed``
   * - Netlist within the base's die at 53%
     - The outline generator on C0's netlist, which stops above 53%, the
       outline own check on the placed C0, and the die-area goal
   * - Insertion delay, skew, SLVT share, spares, scan chains, known
       outputs after reset
     - ``make c0-own-checks``: the clock-tree, SLVT, spare, scan-shift and
       four-state checks on C0's layout
   * - Static IR drop with 1.34 and 1.12 mW of macro power
     - Sign-off ``ir`` at the workload run's activity
   * - Hand-off views and SDCs
     - ``make c0-handoff``, whose view check holds the views to the RTL's
       ports, the outline and the pin edges, and
       ``make c0-check-handoff-timing``, which times each of the eight SDCs
       at its corner against sign-off

The record of run r23 gives C0's results. None are given here.

What is not checked
~~~~~~~~~~~~~~~~~~~

``at_speed`` is checked by static timing alone. The project generates no
at-speed patterns and simulates none, so the launch and capture sequence of
the integration notes (Stepping C0, At-speed test) is not run in any bench.
The weaknesses of the B1 bench (Known weaknesses) hold for C0 unchanged.

Stepping C1
-----------

C1 carries C0's function cycle for cycle, so it is checked by the released
bench, locked and unchanged, as C0 is. ``make c1-rtl`` copies C0's RTL and
bench into ``build/c1/rtl`` and ``build/c1/tb``, applies C1's seven patches
from ``c1/patches/`` in order and writes C1's design description, which is
C0's pointed at C1's copy and C1's layout settings. C1's list is C0's twelve
runs, at 1.000 ns.

C1 changes only when registers inside the block are clocked, and the bench
judges only the ports. A gate that misses a load therefore passes the bench
until a run looks at what that load would have changed, and a mutant that
gives a gate C0's wider enable changes no port. Three more checks cover the patches: a run of C0's and C1's RTL
side by side, a proof against C0's RTL, and the assertion of patch 07.

Side-by-side run
~~~~~~~~~~~~~~~~

``make c1-side-by-side`` builds C1's RTL and a copy of C0's RTL, with every
module and the package renamed, into one simulation, drives both with the
same random inputs, and compares every output port in every cycle of its
clock: ``pf_valid``, ``pf_vline``, ``reg_ack``, ``reg_rdata``,
``scan_out`` and ``scan_reg_out``. The traffic trains producers and
consumers and chases pointers through misses and fills, returns credits,
reads and writes registers, and asserts core and port resets at random, in
function mode. The run stops with ``BENCH FAIL`` at the first port that
differs, and also fails when it issues fewer than one request in 1,000
cycles. It runs 200,000 cycles at seed 1 unless you give ``C1_SIDE_SEED``
and ``C1_SIDE_CYCLES``. The simulator builds it with assertions on, as
sign-off's bench check does, and sign-off runs it as an extra bench of C1's
configuration.

``make c1-side-by-side-bad`` narrows the gate of the fill beat to fills that
look up, in a copy of C1's RTL, and passes only when the run stops at the
first request that differs.

Proof against C0's RTL
~~~~~~~~~~~~~~~~~~~~~~

``make c1-equiv`` runs two proofs, each with every kit clock gate read as
the enable of the flops behind it and ``scan_en`` at 0. The first proves
C1's synthesized netlist equal to C0's RTL with patches 01 and 07 applied,
so it covers patches 02 to 06 and the synthesis. The second proves a copy
of C1's RTL whose four lane gate enables are tied to 1 equal to C0's RTL,
and the target checks that the copy differs from C1's RTL in those four
lines alone. Both compare the 76 outputs and the 1,024 macro input pins in
every cycle, with the registers free: for every power-up of C1 some
power-up of C0 gives the same values. Only the narrowed lane enables stay
outside them.

Neither of these proofs pairs registers one to one. The equivalence
checker treats each clock gate that C1 adds as a register without a
partner, even in a case of one enabled register against one gate, so a
paired job stops undecided on C1, and a proof of the whole netlist from a
common reset, with the lane operands free, was left undecided at its
20-minute limit. ``make c1-equiv-bad`` opens queue entry 1's gate on entry
0's write in a copy of C1 and passes only when the proof fails with queue
entries among the points that differ. Sign-off's own ``equiv`` and ``rtl``
prove C1's netlists against C1's RTL, register by register, as for C0.

Where the equivalence checker could not serve, open tools stand in for the
register-paired proof. ``make c1-equiv-registers`` elaborates C0's and C1's
RTL flat with Yosys (memories mapped to registers, asynchronous loads read
synchronously, assertions left out), and ``c1/proof_view.py`` writes a view
of each in which every kit clock gate is the enable of the registers and
macro clock pins behind it (open on ``ENA`` or ``SE``), each macro is cut at
its pins with each clock pin's enable as an output, and ``scan_en`` is held
at 0. It pairs the registers by name, bit by bit, fails unless every
register of C1 has a partner on the same root clock and edge, and cuts
them: a register's output becomes an input of the view and its next state
an output. ABC's ``cec`` then proves the two views equal, so that whenever
both designs' paired registers and inputs agree, every paired register has
the same next state and every output, macro input pin and macro clock
enable the same value. From a state in which the pairs agree, the designs
therefore agree in every later cycle, register by register. It runs two
such proofs, in about four minutes:

- C1's RTL against C0's RTL with patches 01 and 07, which covers patches
  02 to 06;
- the copy of C1 with the lane gates held open against C0's own RTL, which
  shows that the lane enables are C1's only other change.

All 7,665 register bits of C1 are paired. C0 writes the queue entries and
the counters as arrays that elaboration maps from memories, under the name
of their first word with every word's bits in order, and C1 as packed
arrays, so those two are renamed for the pairing; the five unused words of
C0's 16-word counter map (160 bits) have no partner and stay free inputs.
The x constants that elaboration writes for unassigned branches are read as
0 in both designs, so the proof holds for that choice of them. Each view's
AIG must have exactly the view's 9,439 input and 8,774 output bits, so that
no undriven net enters the check as an input. Any result other than
equivalence, an undecided check included, fails.
``make c1-equiv-registers-bad`` runs the proof on the copy with queue entry
1's gate opened by entry 0's write, and passes only when it fails on a bit
of entry 1 (``d:u_pf_queue.entry[42]``). Sign-off's C1 configuration plants
the same patch against this proof. The proof was added after commit 428bc3c,
which the release 1.4 rebuild builds; CI and ``make c1-own-checks`` run
it.

Patch 07 adds ``in_valid |-> in_lookup`` to the replay lane, so that a match
reaches a lane only while its input stage is open. Sign-off's bench check
fails a run on a failed assertion, so every bench run on C1's RTL checks it,
and so does the side-by-side run. Gate-level runs and mutants do not see it.

Checks
~~~~~~

C1 is signed off by ``signoff/cianjur_pf_c1.toml``, which includes C1's
locked limits, ``signoff/cianjur_pf_c1.limits.toml``. They are C0's with one
more goal, ``power_mw`` at most 47.2. The specification gives the targets
and the gating rules (Stepping C1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Checked by
   * - C0's function, cycle for cycle
     - Sign-off ``bench`` with C0's twelve runs on C1's RTL, ``gatesim`` on
       C1's synthesis and final netlists, ``coverage`` and ``mutants``, and
       the side-by-side run
   * - Gated registers keep C0's function
     - ``make c1-equiv-registers``, register by register against C0's RTL,
       for every change but the lane enables of patch 07, and
       ``make c1-equiv`` at the outputs and macro pins of C1's netlist; for
       the lane enables the assertion and the side-by-side run
   * - Fill to first request of 8 cycles, issue rate of at least 99 per
       100 cycles
     - As for C0, from the workload run
   * - Power at the workload of at most 47.2 mW
     - Sign-off's ``power_mw`` goal, from its power check on
       ``+test=workload`` in ``func`` at TT over the whole run
   * - Gating checks with 160 ps at the first placement, none with an
       exception
     - ``make c1-gating-placed`` on the placed database with ideal clocks,
       ``make c1-path-groups`` on the routed database with propagated
       clocks in ``func`` and ``at_speed``, and sign-off timing in every
       mode at SS and FF
   * - Setup, hold and port budgets at 1.000 ns
     - Sign-off timing and its port-budget check, as for C0
   * - Netlist within the base's die at 53%
     - The outline generator on C1's netlist, the outline own check on the
       placed C1, and the die-area goal
   * - Insertion delay, skew, SLVT share, spares, pins, scan chains, known
       outputs after reset
     - ``make c1-own-checks``: C0's own checks on C1's layout at C1's
       figures, then the side-by-side run and the proofs
   * - Static IR drop with 1.34 and 1.12 mW of macro power
     - Sign-off ``ir`` at the workload run's activity
   * - Hand-off views and SDCs
     - ``make c1-handoff`` and ``make c1-check-handoff-timing``, as for C0

C1's configuration plants C0's sixteen faults, built through
``make c1-rtl`` and on C1's layout (three of the RTL faults as C1 patches,
because C1's gates rewrite the lines that the base's patches change), and
one in a C1 gate enable, ``tests/cases/faults/c1_queue_gate_neighbour.patch``,
which opens each queue entry's gate on the next entry's write and must fail
sign-off's ``bench``. Two more plant a bad input for C1's own checks: the
fill beat's gate narrowed in C1's RTL must stop the side-by-side run, and
queue entry 1's gate opened by entry 0's write must fail the proof against
C0, and, added after run r29, the register-paired proof. ``make
c1-own-checks-bad`` runs the own checks' failing cases on C1's layout, and
the failing cases of the side-by-side run and both proofs.

The record of run r28 gives C1's results. None are given here.

What is not checked
~~~~~~~~~~~~~~~~~~~

The lane operands of patch 07 are outside the proof, so they are checked
by simulation alone, in the bench runs and in one side-by-side run of one
seed. The side-by-side run stays in function mode, so C1 in test mode is
checked only by the bench runs that use it. Gate-level
runs take no cell delays, so the gating checks are judged by static timing
alone. The power figures rest on typical-only SRAM views and are estimates.
What is not checked for C0 (Stepping C0) holds for C1 unchanged.
