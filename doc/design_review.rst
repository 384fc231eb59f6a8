Design review
=============

The plan was reviewed once before design work, against the statement of work
alone, by working concrete cases through it. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their plusargs (the bench's
``+test=`` value); sign-off checks by their name in the sign-off report.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 1
     - A fill whose producer has two confident correlations (ways 2 and 5):
       both lanes hold a line address at edge 5, but one filter lookup and
       one queue write a cycle issued only the first. With no held head, the
       queue could also never overflow.
     - The queue takes up to ``LANES`` addresses a cycle; the filter sits at
       the queue head with one lookup a cycle; the k-th request of a fill
       reaches the port in cycle 7 + k.
     - Bench runs ``+case=matches`` (one to five matches per fill, with
       three lanes) and ``+test=credits`` (queue overflow while credits are
       held).
   * - 2
     - A chain of a shift-3-add of 0x40 then an add of 8 needs five
       operation kinds plus none; a 2-bit kind could not encode it.
     - 3-bit kinds with a none code, a 5-bit consumer tag, and an entry
       whose first kind is none is invalid at any threshold.
     - Bench runs ``+case=chains`` (every kind, three-operation chains) and
       ``+case=threshold0``.
   * - 3
     - A producer's line fills, eight newer fills follow, then the producer
       retires and finds no record: no word offset and no training.
     - Only fills with a valid pending entry are recorded; the specification
       states the learner's reach of eight such fills.
     - Bench run ``+case=learner_reach`` (seven recorded fills back trains,
       eight does not).
   * - 4
     - Linked list, A = ``ld x5,0(x6)`` allocates MSHR 7 and B = ``ld
       x6,8(x6)`` merges into it. The fill presents hash(A) while B's
       correlations were stored under hash(B), so nothing was prefetched.
     - The learner matches on the folded value alone and hands the fill's
       pending key to the tracker, so correlations are keyed by the PC that
       the fill path presents.
     - Bench run ``+case=linked_list``.
   * - 5
     - Reset ends at cycle R and a beat for set 100 arrives at R+40, before
       the walk clears it: the random entry can match and send a random
       address. One way a cycle took 1,024 cycles.
     - The walk owns the SRAMs for 128 cycles and clears all eight ways of a
       set each cycle; fills skip the lookup and are counted; training
       waits.
     - Bench run ``+test=resets`` (fills from the first cycle after
       reset); sign-off ``gatesim`` from all-ones and random starts; the
       four-state check (``make check-four-state``).
   * - 6
     - Ten requests outstanding (count 6), ``rst_n`` low for 20 cycles while
       the L2 runs: the count returns to 16 while the L2 has 9 free slots,
       and late credits raise it to 23.
     - ``rst_n`` is also the reset of the L2's request interface, stated in
       the interface specification and the integration notes; the counter
       saturates at 16 and a credit at 16 sets ``CREDIT_ERR``.
     - Bench runs ``+test=resets`` (``rst_n`` alone with credits
       outstanding), ``+test=test_mode_reset`` (``rst_n`` low for one
       ``clk`` edge in test mode with credits outstanding, then a credit at
       16 in the first cycle after it) and ``+test=credits`` (a credit at
       16).
   * - 7
     - The base used one term for ``pf_valid``, the credit decrement and the
       pop; a B0 change that gates only ``pf_valid`` still decrements, and
       credits leak until every request is dropped.
     - Two named, preserved signals: ``issue`` (``pf_valid``, decrement,
       filter insert) and ``pop`` (read pointer).
     - Base: the two signals are kept by synthesis and named in the routed
       netlist. B0: the ``+test=b0`` run of the B0 bench, which ends with
       all 16 credits returned, and sign-off ``equiv``, ``rtl`` and
       ``frozen`` of ``signoff/cianjur_pf_b0.toml``.
   * - 8
     - The macros' Liberty charges about 2.4 mW a clock pin at 900 MHz, on
       top of the stated 1.2 and 1.0 mW: about 48 mW of macros against the
       12.6 mW first planned.
     - The grid is sized for the Liberty power at the workload's activity
       plus the stated figures; each wrapper gates its macro's clocks with
       the access enable.
     - Sign-off ``power`` and ``ir`` at the ``+test=workload`` activity.
   * - 9
     - Supply pins on M6 under signals on M7 leave the core's grid no way
       down, and feeding every strap gives an optimistic drop.
     - M7 straps between signal tracks, M8 straps as the supply pins,
       sources at the core grid's landing points.
     - Sign-off ``grid`` and ``ir`` fed at the M9 landing points, and the
       floorplan check of the supply pins' layer (``make
       check-floorplan``).

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 10
     - A flop behind a clock gate whose enable is low during reset never
       resets.
     - The clock-gate wrapper forces its enable on while its domain is in
       reset.
     - The four-state check of the RTL and the routed netlist (``make
       check-four-state``), and bench run ``+test=test_mode_reset``, in
       which a reset of one ``clk`` edge must clear the tracker's records
       behind their clock gates.
   * - 11
     - An insert before the issue decision left a dropped line marked as
       requested.
     - A line is inserted only when it is issued.
     - Bench run ``+test=credits`` (a dropped line asked for again is
       issued).
   * - 12
     - Spare pitches of 28 and 56 um give 19.8 and 39.6 um worst distances
       before legalization.
     - Pitches of 24 and 50 um, and a script checks the placed distances.
     - ``make check-spares`` on the routed layout, and ``make
       check-floorplan-bad``, which fails with one spare NAND2 removed.
   * - 13
     - The register files have separate read and write clocks: 14 macro
       clock pins, not 11.
     - The tree and power plans count 14 macro sinks.
     - ``make check-clock-tree``, which lists the arrival at every one of
       the 14 macro clock pins at each corner.
   * - 14
     - Each training event needs two SRAM cycles without a lookup, so
       training starves under back-to-back fills.
     - No change: fill lookups keep priority because they carry the
       latency bound. Drops are counted, and the specification says so.
     - The ``TRAIN_DROPS`` counter checked in the ``+test=workload`` run.
   * - 15
     - The operation class and the prefetch-hit flag are not in the
       statement of work's field list, and the tracker and sampler rest on
       them.
     - The interface specification lists both as additions with their
       reason.
     - The bench, which drives both.

Second review
-------------

The plan was reviewed a second time in the same way, by working cases
through it. The cases below held against the design as it then stood. Each
new directed test was first run on that design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 16
     - A program walks the same 100 consumer lines again after the L2 has
       evicted them. Filter entries left only when two newer lines were
       inserted in their set, so every later pass was dropped as duplicates
       and nothing was prefetched again.
     - Filter ageing: at the end of each ``FILTER_AGE`` interval (4,096
       cycles at reset) one way's valid bits are cleared, the ways in turn.
       A clear meeting an insert or a lookup is specified.
     - Case ``filter_age`` and bench run ``+test=ageing``.
   * - 17
     - An older load blocks retirement while the producer's line and eight
       other lines fill. The eighth overwrote the producer's learner record
       before the producer retired, so the correlation was never learned in
       miss-heavy code.
     - Each learner record is held for ``LEARN_HOLD`` cycles (128 at
       reset); a fill that meets a held oldest record is not recorded and
       is counted in ``LEARN_SKIPS``.
     - Case ``learner_hold`` and bench run ``+test=ageing`` (delayed
       in-order retirement).
   * - 18
     - A loop over ``a[i]->f`` trains one producer and consumer at word
       offsets 0 to 7. With the entry identified by producer and consumer
       alone, each offset undid the last and confidence never rose.
     - The word offset is part of an entry's identity, and only different
       operations conflict. A conflict at confidence 0 replaces the
       operations.
     - Case ``pointer_array`` and bench run ``+test=ageing``.
   * - 19
     - The L2 reuses an MSHR for a prefetch after a load's fill. A valid
       pending entry left behind would apply the old load's correlations to
       the prefetched line.
     - Already handled: a fill clears its pending valid bit. The
       specification now says that a fill without a pending entry is
       ignored and counted in ``FILLS_SKIPPED``.
     - Case ``mshr_reuse`` and bench run ``+test=ageing``.
   * - 20
     - A spare flop on a gated leaf or on ``reg_clk`` would lose the B0
       overflow flag's clear or miss a one-cycle overflow, and a distance
       check alone would not see it.
     - Already handled: every spare flop is clocked from the ``clk`` root
       and linked into a ``clk`` chain. The check now also rejects a spare
       flop in the ``reg_clk`` chain, and the specification states the
       rule.
     - ``make check-spares``, and ``make check-spares-bad``, which fails on
       a spare flop behind a clock gate, on ``reg_clk`` and in the
       ``reg_clk`` chain.

Stepping C0 review
------------------

The plan's section on stepping C0 was reviewed in the same way, against the
statement of work and that section alone, by working cases against its
budgets. The same review recomputed the port budgets, the static drop at the
scaled power (about 2.56% before leakage), the hold plan, the tree targets,
the spare pitches and the tracker loop, and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 4 8 28 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 21
     - Serious
     - The die is the base's. By the outline rule the frozen base netlist
       needs (5,532 + 558) x 1.10 + 3,592 + 109 = 10,400 um2, 52.8% of the
       19,702 um2 core, so the netlist can grow by only about 38 um2 before
       the outline generator stops. Upsizing, repair, hold cells and wider
       adders all add area.
     - C0 keeps the die and the 53% rule, and closes timing with means that
       pay for their area: SLVT swaps, clock scheduling, smaller cells off
       the critical paths, repeaters saved by the floorplan and area given
       back in the RTL.
     - The outline generator's check on C0's netlist, and the outline own
       check on the placed C0 (``make c0-own-checks``).
   * - 22
     - Serious
     - The bench's reference expects the first request of a fill at the
       beat plus 8. A way compare split across the SRAM read edge moves it
       to plus 9, so the workload run fails with a missing request and then
       an unexpected one, and software sees the extra cycle.
     - C0 keeps every pipeline edge of B1 and adds no stage. Its RTL
       changes may only restructure logic whose registers the ports do not
       see.
     - The locked bench on C0's RTL and netlists (sign-off ``bench`` and
       ``gatesim``), and ``bench_fill_to_request_cycles`` equal to 8.
   * - 23
     - Serious
     - Capture at the tester's 10 ns passes a die with a 40 ps delay defect
       on a path closed at 1.000 ns, so the grade has no test at its speed.
     - The mode ``at_speed``: ``test_mode`` 1, ``scan_en`` 0, ``clk`` at
       1.000 ns, ``reg_clk`` at 10 ns, both resets held inactive and the
       functional budgets. It is signed off at SS and FF, and the hand-off
       has its SDC at each corner.
     - Sign-off's setup and hold in ``at_speed`` at SS and FF, and
       ``make c0-check-handoff-timing``, which times the hand-off SDCs
       against sign-off.
   * - 24
     - Minor
     - The failing set was given as the two +79 ps paths. Every path under
       +111 ps at 900 MHz fails at 1.000 ns, lane 2's second operation
       (+84 ps in run r10) among them, and the request outputs lose 61 ps.
     - The specification states both (Stepping C0, Clock budgets).
     - The worst paths of the first C0 placement by path group, in the
       record of run r23.
   * - 25
     - Minor
     - The reset and clock-crossing bounds and the test ports' functional
       budgets were still set from the base's 1.111 ns period.
     - C0's constraints bound them at 1.000 ns, and its limits give the
       test ports 500 ps in and 450 ps out.
     - Sign-off's port-budget check in ``func`` and ``at_speed``.

Stepping C1 review
------------------

The plan's section on stepping C1 was reviewed in the same way, against the
statement of work and the whole plan, by working cases against its budgets.
The same review recomputed the logic's share of about 11.5 mW, the ceiling
of about 7.7 mW of flop clock power, the gating-check time of a registered
valid (about 745 ps), the area of gates against enable multiplexers, hold on
gate enables at FF and the static drop at C1's lower power, and found no
fault in them.

.. list-table::
   :header-rows: 1
   :widths: 4 8 28 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 26
     - Serious
     - A cut of 5% needs 48.66 - 46.2 = 2.46 mW. The macros' 35.68 mW is
       about 13 accesses a cycle at 2.69 pJ each, which is the work itself.
       About 4,800 flops were taken as gated already, the other 2,900 are
       worth about 2.9 mW of clock-pin power, about 700 of them load on most
       cycles and new gates cost about 0.3 mW, so gating gives at most about
       1.9 mW.
     - The target is 47.2 mW, 3% (1.46 mW) below C0. C0's power by group,
       unit and bank and each bank's enable duty were measured before the
       first patch, and the banks were chosen from a table of the saving
       expected of each lever.
     - Sign-off's ``power_mw`` goal in run r28, and the breakdown and the
       savings by lever in the run record C0's power at the workload, and
       C1's levers (``make c1-measure``).
   * - 27
     - Serious
     - A gate enable with less than about 160 ps of slack at placement with
       ideal clocks. Once the tree is built the gate's clock pin leads its
       flops by its own delay (about 50 ps for an ICGx1 driving eight flops
       at SS), scheduled skew adds up to 80 ps and OCV about 30 ps, so the
       check fails later, and the gate must come out of a proved patch.
     - A margin of 160 ps on the gating checks at the first placement, the
       banks chosen from that report, and the checks timed again with
       propagated clocks on the routed database, none with an exception.
       The sampler's LRU ages missed the margin and stay ungated.
     - The gating checks of the first placement (``make
       c1-gating-placed``), the routed ones (``make c1-path-groups``), and
       sign-off's setup in every mode in run r28.
   * - 28
     - Minor
     - The macros' Liberty gives them 1.42 of the 1.47 mW of leakage, so
       moving SLVT cells back to RVT saves about 0.05 mW at most, and a
       breakdown that takes macro power and leakage from different reports
       can count 1.42 mW twice.
     - The lever is dropped. Every group is taken from sign-off's one power
       report, with leakage counted once.
     - The breakdown by group in the run record C0's power at the workload,
       and C1's levers, whose script fails when the groups do not add up to
       the report's figures (``make c1-power-breakdown-bad``).
   * - 29
     - Minor
     - The lane input bank's enable is the way compare's match, C0's
       critical path. Registered, it makes the bank load one edge later and
       the first request of a fill appear at the beat plus 9, which the
       locked bench rejects. ``pf_vline`` at issue is the same case.
     - A late enable is taken from the previous stage's registered valid,
       so the bank still loads at the same edge. The lane input stage opens
       on ``fs_s1_lookup``. Port registers with late enables stay ungated.
     - Sign-off ``bench`` on C1's RTL and ``gatesim`` on its netlists in run
       r28, and ``bench_fill_to_request_cycles`` equal to 8 in run r28.
   * - 30
     - Minor
     - The SRAM outputs change only on an access, so the way compare's
       inputs already rest between lookups. Isolating them costs 512 AND
       gates, about 15 to 20 ps on the way read and about 45 um2, more
       than C0's 38 um2 of headroom in the die.
     - No isolation on the way compare. Operands are held only where the
       breakdown shows that it pays, in the lane stages.
     - The savings by lever in the run record C0's power at the workload,
       and C1's levers, and the outline generator's check on C1's netlist.
   * - 31
     - Minor
     - A change that leaves a register or a macro's held read other than
       C0's falls outside a register-matched proof against C0's RTL, which
       takes a macro's outputs as free inputs. A mutant that gives such a
       gate C0's enable back changes no port and survives a locked bench
       that cannot gain tests.
     - Such a change names what differs and carries an assertion of its
       narrowed enable, and it is shown by the locked bench and a random
       run of C0's and C1's RTL side by side with equal ports. Patch 07 is
       the one such change, and no macro access is skipped.
     - ``make c1-side-by-side``, also sign-off's extra bench in run r28,
       the assertion of patch 07 under sign-off ``bench`` in run r28,
       sign-off ``mutants`` in run r28, ``make c1-equiv`` at the outputs
       and macro pins for every other change, and ``make
       c1-equiv-registers`` register by register (added after commit
       428bc3c, which the release 1.4 rebuild builds).
