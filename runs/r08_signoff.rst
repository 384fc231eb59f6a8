r08: routed layout after the reset-bypass change
================================================

The RTL change of commit 771ef77 builds each reset synchronizer's test-mode bypass from kit cells,
so that the raw reset no longer reaches the clock gates in function mode. ``make final`` rebuilt
every stage from synthesis at commit 55c1c80: 35,692 cells (1,000 fewer), a die of
181.44 x 113.40 um, the tree, the shift-mode hold step (24 buffers), routing with no overflow and
no violations, and the ECO stage, which found +70.4 ps of setup and +8.2 ps of hold on its own
extraction and kept the database. The flow took about 3 minutes on 8 threads.

Sign-off
--------

The bench was being rewritten, and in r07 its build did not finish in 45 minutes. This run
therefore left out every check that needs it (bench, coverage, mutants, gatesim, power, ir,
goals)::

   signoff run signoff/cianjur_pf.toml --only lock,placement,grid,size,design,structure,macros,
     crossings,parasitics,equiv,rtl,electrical,slack,corners,lvs,routing,drc,clocks,constrained,
     exceptions,sdc,record --record --out build/signoff/r08

It took 40 minutes. Excerpt::

   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 64 s
   FAIL  structure    7 of 8 items passed, 73 s
           fail pending/unread_input: nothing fails under the pending row cianjur_pf:structure:unread_input: remove the row
   FAIL  crossings    8 of 9 items passed, 188 s
           fail pending/reset/rst_n: nothing fails under the pending row cianjur_pf:crossings:reset/rst_n: remove the row
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        69 of 69 items passed, 353 s
   PASS  routing      5 of 5 items passed, 523 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  clocks       24 of 24 items passed, 2399 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cianjur_pf (not signed off): 19 passed; failed: structure, crossings; not applicable: record; not run: bench, ...

The two failures only ask for the pending rows that the RTL change closed to be removed, which
commit 03ccb20 did.

========================================  ==========  ==========  ==========
Figure (sign-off)                         SS          TT          FF
========================================  ==========  ==========  ==========
Setup slack, func (ns)                    +0.115      +0.307      +0.365
Hold slack, every mode (ns)               +0.018      +0.015      +0.009
Setup slack, shift and capture (ns)       +6.234
Mean clock arrival of clk (ns)            0.236       0.174       0.140
========================================  ==========  ==========  ==========

Register skew 34.4 ps, clock slew 26.9 ps, port register skew 21.0 ps (limit 55.6 ps), 53.6%
utilization, 301,679 um of signal wire, router violations 0, DRC 0 (21,084 markers in rules that
stock blocks break too). Without derates, the spread over all clock pins with the SRAMs is 61.7 ps
at SS and 39.8 ps at FF.

Once the bench built again, power and static drop were run on the same layout alone
(``signoff run ... --only power,ir --out build/signoff/r08_ir``, 13 minutes)::

   PASS  power        4 of 4 items passed, 601 s
   PASS  ir           2 of 2 items passed, 774 s
   figures: power_mw=45.056

The drop is 1.87% on VDD (13.1 mV at the east filter way) and 2.28% on VSS (16.0 mV at the pending
table in the north-west corner), against 3%, with the sources at the 40 assumed M9 landing points
of each rail. The macros' stated figures are 33.4 mW of the 45.1 mW. Not run on this layout: the
bench, coverage, mutants and gate-level simulation.
