r23: C0, B1's function at 1.0 GHz in the base's die
====================================================

Run r23 signs off stepping C0 at commit 6532038 and its layout inputs, with
``make c0-signoff SIGNOFF_ARGS=--record``: the whole sign-off of
``signoff/cianjur_pf_c0.toml`` against the locked C0 limits, then C0's own
checks. It gave::

   PASS  slack        87 of 87 items passed, 293 s
   PASS  bench        16 of 16 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 893 s
   PASS  ir           2 of 2 items passed, 963 s
   PASS  clocks       32 of 32 items passed, 1372 s
   PASS  sdc          39 of 39 items passed, 1374 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 334 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cianjur_pf_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``rtl`` proved the final netlist equal to C0's RTL on every register
(7,693 of 7,693 next states, 7,665 of 7,665 clocks and resets, 76 of 76
outputs and 1,024 macro inputs, with ``scan_en`` at 0), and ``equiv`` the
same against the synthesized netlist. Every own check passed at C0's
figures (scan shift, four states, clock tree, SLVT, outline, spares on the
final and on the placed DEF, and the pin comparison with the base). The
macros' views are typical only, so every figure that involves them is an
estimate.

What C0 is
----------

C0's RTL is B1's patched copy (``make c0-rtl``). No C0 patch was needed, so
``c0/patches/`` is empty and C0 equals B1 at the ports and in every register.
The bench is the released one, copied with B1's RTL; its includes now name
their files alone and the bench's own folder is the include path, so no
folder beside the project can shadow them. Its twelve runs are B1's.
``bench_fill_to_request_cycles`` is 8 and the issue rate 100 per 100 cycles.

The four modes' SDCs (``constraints/c0/``) take every period, budget and
bound from ``budgets.sdc``, which each mode reads first. ``at_speed`` holds
``test_mode`` at 1, ``scan_en`` at 0 and both resets high by case analysis,
each with its reason, and uses the functional budgets.

Synthesis, outline and floorplan
--------------------------------

Synthesis at 1.000 ns gave 36,955 cells and 5,566.2 um2 of standard cells,
34 um2 more than the base's 5,532.1 um2. The outline generator measured::

   floorplan: 36955 cells, 5566 um2, 7661 flops (+558 um2 scan), 11 macros 3591 um2
   floorplan: die 183.168 x 114.480 um, core 178.848 x 110.160 um, expected utilization 0.530

that is 52.98% of the base's core by the 53% rule (the base 52.8%).

The ways stand in two columns of four (``c0/macros.tcl``): ways 0 to 3 at
x = 26.136 um with their pins facing east, ways 4 to 7 at x = 133.866 um with
their pins facing west. The way compare and the replay lanes are placed
between the columns, 91 um wide, and no way's read crosses the die. The
pending table and the filter ways keep the base's places, and
``check-pins`` finds C0's 997 pins (1,005 shapes) at the base's names,
layers, positions and edges.

.. image:: r23_c0_units.png

Four logic clusters and two scan flops were added beside the register port
and the issue logic (``c0/spares_near.tcl``), two clusters at the middles of
each unit's west and east halves and one flop at its middle, on top of the
base's 40 clusters and 12 flops::

   spares: spare_logic_8_0 beside u_reg_port at 24.1 89.4 um
   spares: spare_logic_8_1 beside u_reg_port at 49.1 88.0 um
   spares: spare_logic_9_0 beside u_pf_issue at 131.9 53.5 um
   spares: spare_logic_9_1 beside u_pf_issue at 167.3 53.0 um

Worst paths by group
--------------------

``make c0-path-groups`` times each group at SS with the layout tool's
wires: estimated on the first placement (ideal clocks), extracted by the
layout flow on the routed database (built tree). These are not sign-off's
figures: sign-off's extraction gave the base +78.8 ps where the same script
reads +26.1 ps on its routed database. Slack in ps:

=================== ============= ============= ============= =======================================================
Group               Base routed   C0 placed     C0 routed     C0's worst routed path
=================== ============= ============= ============= =======================================================
Way read to lane    +72.0         +79.4         +76.7         way 2 ``rd_out[60]`` to lane 2 ``input_word[38]``
Lane step 1         +30.0         +65.2         +35.3         lane 1 ``input_op0[13]`` to ``first_value[35]``
Lane step 2         +43.5         +66.3         +47.8         lane 0 ``first_op1[12]`` to ``second_value[23]``
Lane step 3         +26.1         +64.3         +44.4         lane 0 ``second_op2[13]`` to ``out_vline[28]``
Tracker loop        +287.8        +162.7        +191.1        ``queue_count[2]`` to ``g_entry[1].stored[25]``
Retire inputs       +217.7        +179.6        +144.3        ``ret1_data[62]`` to ``lookup_fold[30]``
North inputs        +186.1        +132.7        +138.4        ``miss_pc[13]`` to ``miss_q_hash[11]``
Credit input        +302.4        +299.8        +219.8        ``pf_credit`` to ``credit_return``
Request outputs     +157.2        +162.6        +100.7        ``pf_vline[31]`` register to its port
Any                 +26.1         +12.3         +35.3         lane step 1
=================== ============= ============= ============= =======================================================

The base's column is at its own 1.111 ns. On the first C0 placement every
group was already positive (worst +12.3 ps, retire stage ``lookup_fold`` to
``rt_offset``), inside the 5% of 1.000 ns that the plan allowed, so no
group needed an RTL change. The way read gained most from the floorplan:
at 900 MHz it had +72.0 ps with way 0 reading across the die into lane 1;
at 1.0 GHz, 111 ps shorter, it has +76.7 ps. ``at_speed`` gives the same worst path and slack as ``func`` in
every group: test mode only bypasses the reset synchronizers, whose inputs
``at_speed`` holds constant, so no path is timed in ``at_speed`` that
``func`` does not time.

Clock tree, SLVT and hold
-------------------------

The tree is built by the base's settings and schedule, which clocks each
SRAM about 25 ps ahead of the registers of its gate's leaf. Clocking the
ways earlier still did not pay: the way read has 76.7 ps in hand and the
worst paths are inside the lanes. ``check-clock-tree`` (no derates)::

   clock tree: SS insertion 250.5 ps at u_corr_table.g_way[6].u_sram.u_ram/clk, skew 52.2 ps (earliest 198.4 ps at u_corr_table.g_way[5].u_sram.u_ram/clk)
   clock tree: TT insertion 189.7 ps at u_pf_queue.entry[7][19]$_DFFE_PP_/CLK, skew 40.8 ps
   clock tree: FF insertion 158.1 ps at u_pf_queue.entry[13][10]$_DFFE_PP_/CLK, skew 40.0 ps

SLVT cells are 2,893 of 45,624 (6.3%; the base 4.9%). Hold at FF is
+7.6 ps after the flow's hold repair with delay cells, and the placed
utilization 53.7% (cells, taps and macros; the base 53.3%).

Base against C0
---------------

Sign-off figures of the base at 900 MHz (run r20) and of C0 at 1.0 GHz
(run r23), as ``c0/compare_figures.py`` prints them from the two reports.
The mean clock arrival is sign-off's ``clock_latency_ns``; the insertion
delay and skew are the own check's.

================================  ===================  =================
Figure                            Base, 900 MHz (r20)  C0, 1.0 GHz (r23)
================================  ===================  =================
Core clock period (ns)            1.111                1.000
Setup, func at SS (ns)            +0.0788              +0.0632
Setup, func at TT (ns)            +0.2932              +0.2377
Setup, func at FF (ns)            +0.3534              +0.2922
Hold, func at SS (ns)             +0.0249              +0.0100
Hold, func at TT (ns)             +0.0165              +0.0104
Hold, func at FF (ns)             +0.0081              +0.0076
Setup, at_speed at SS (ns)        none                 +0.0632
Setup, at_speed at TT (ns)        none                 +0.2377
Setup, at_speed at FF (ns)        none                 +0.2922
Hold, at_speed at SS (ns)         none                 +0.0100
Hold, at_speed at TT (ns)         none                 +0.0104
Hold, at_speed at FF (ns)         none                 +0.0076
Setup, shift at SS (ns)           +6.0033              +6.1242
Setup, shift at FF (ns)           +6.4779              +6.5361
Hold, shift at FF (ns)            +0.0081              +0.0076
Setup, capture at SS (ns)         +6.0033              +6.1242
Setup, capture at FF (ns)         +6.4779              +6.5361
Hold, capture at FF (ns)          +0.0081              +0.0076
Power, workload at TT (mW)        44.45                48.66
Macro power (mW)                  32.88                35.68
Leakage (mW)                      1.461                1.472
Static IR drop, worse rail        2.30%                2.67%
SLVT share                        4.9%                 6.3%
Cells placed                      45,402               45,624
Logic cells                       37,144               36,944
Registers                         7,664                7,665
Cell area (um2)                   6,827.0              6,898.2
Utilization                       53.28%               53.69%
Wire length (um)                  304,417              348,978
Vias                              491,443              511,388
Mean clock arrival at SS (ps)     250.0                233.8
Insertion delay at SS (ps)        253.5                250.5
Skew at SS (ps)                   54.9                 52.2
Worst spare gate distance (um)    16.2                 16.0
Worst spare flop distance (um)    29.1                 29.2
Fill to first request (cycles)    8                    8
Issue rate (per 100 cycles)       100                  100
================================  ===================  =================

The drop is 2.67% on the worse rail at 48.66 mW, with the macros at 1.34
and 1.12 mW and the base's landing points, so the base's grid serves C0
unchanged. Wire length rose by 15% (44,600 um), three quarters of it on M5
to M7 (32,600 um), the layers that pass over the way columns. Its cause
was not traced further.

Faults
------

``faults`` planted 16 faults, and each failed the check it names: the three
RTL faults of the base's second review and B1's four register-port faults,
all through ``make c0-rtl`` into ``bench``, and one planted input for each
own check: a cut scan enable (scan shift), the queue's occupancy out of
reset (four states), a way's SRAM clocked from the root (clock tree), AO
and OA cells turned to SLVT (SLVT), a pin moved to the west edge and a
netlist grown by 400 flops past the outline rule (outline), a spare NAND2
removed from the placed DEF and a spare flop out of its chain (spares), and
a pin put on another layer (pin comparison).

Hand-off
--------

``make c0-handoff`` wrote the GDS, LEF, Liberty at both corners, netlist,
SPEF and eight SDCs (four modes at two corners), and the view check passed
(14 views, 995 pins on their edges, each SDC read clean at its corner).
``make c0-check-handoff-timing`` timed each SDC with the hand-off netlist
and SPEF beside sign-off's figures (ns; difference in ps)::

   mode     corner  setup ns  sign-off  off ps   hold ns  sign-off  off ps
   func     slow      0.0632    0.0632     0.0    0.0100    0.0100     0.0
   func     fast      0.2923    0.2922     0.0    0.0076    0.0076     0.0
   shift    slow      6.1254    6.1242     1.1    0.0207    0.0100    10.7
   shift    fast      6.5330    6.5361    -3.1    0.0077    0.0076     0.2
   capture  slow      6.1243    6.1242     0.0    0.0100    0.0100     0.0
   capture  fast      6.5361    6.5361     0.0    0.0076    0.0076     0.0
   at_speed slow      0.0632    0.0632     0.0    0.0100    0.0100     0.0
   at_speed fast      0.2923    0.2922     0.0    0.0076    0.0076     0.0
   handoff timing: shift hold at slow is 0.0207 ns against sign-off's 0.0100
   FAIL check-handoff-timing

Fifteen of the sixteen comparisons are within 3.1 ps; shift hold at SS is
10.7 ps off, over the check's 10 ps. Sign-off's worst shift hold at SS is
a scan-input path, from ``u_retire_stage.lookup_fold[9]`` to the SI pin of
``u_offset_learner.g_record[7].stored_fold[39]`` (+10.0 ps). The check's
stand-alone timer reports no hold path to that pin, nor to 4,275 of the
7,675 SI pins, under the same shift SDC, so its worst hold comes from the
3,400 that it does time. The SDC and the netlist carry the path. The timer
(OpenSTA 3.1.0; OpenROAD's timer, run the same way on the netlist, gave the
same 0.0207 ns) disables the CLK to GCLK arc of every one of the 90 clock
gates as constant once case analysis holds their SE pins at 1::

   u_offset_learner.g_record[7].u_gate.u_icg CLK GCLK constant SE=1

so the flops behind the gates have no clock in its shift session, while
sign-off's session clocks them through the gates. The base, B0 and B1 pass
the same comparison only because their worst shift hold is not behind a
gate. The miss is listed in
``signoff/pending`` and stays open until the check times every scan input
that sign-off times. ``make c0-check-handoff-bad`` then showed the view
and timing checks failing on their three planted inputs, as they must.

Not run, and open
-----------------

- ``c0-check-handoff-timing`` fails on shift hold at SS, as above.

- ``record`` had no C0 row to compare, and wrote it. The release rebuild
  compares against it.
- No at-speed pattern was simulated: ``at_speed`` is checked by static
  timing alone, at SS and FF.
- The register port's own bench timing (the ``reg_clk`` side) is the
  base's, since its clock did not change.
