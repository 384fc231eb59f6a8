# Cianjur-PF

Cianjur-PF is the instruction-correlation data prefetcher of one server
core's L2 partition. It learns which load forms its address from the data of
an earlier load, and when the earlier load's line fills it computes the later
load's address from that line and sends a prefetch request to the L2 TLB. It
is one flat level, `cianjur_pf`, on ASAP7 at 900 MHz (1.111 ns) at SS, with
three replay lanes and 11 SRAM macros.

![Placed cells by unit](runs/r12_units.png)

The picture shows the placed cells of run r12 (commit 75f83d3), coloured by
the top-level unit that they serve, with the SRAMs named: eight correlation
ways in four facing columns, the pending table in the north-west corner and
the two duplicate-filter ways on the east edge. The routed layouts are in
`runs/r12_routed.png` and `runs/r13_b0_routed.png`.

## Release 1.0

Release 1.0 is commit 454a75e, tagged `v1.0`: the base layout and the metal-only
B0 respin, each signed off, with hand-off views that `make handoff` and
`make b0-handoff` write. `doc/release.rst` lists what the release contains
and how each view is rebuilt. The layout figures below come from runs r12
(base) and r13 (B0) at commit 75f83d3, whose layout inputs the release
keeps; the release commit changed only the testbench, documents, sign-off
faults and hand-off scripts after them. The release rebuild, from a fresh
clone of the tagged commit with an empty build folder, gave **SIGNOFF PASS**
with the release bars for both revisions (runs r14 and r15, 30 and 31
checks passed, faults and record among them), with every own check and view
check passing, in 74 minutes; every recorded figure came out as in r12 and
r13. Its record is `runs/r14_r15_release.rst`.

Closed in this release: the fixed outline, stand-alone hand-off SDCs for
every mode of both revisions with a check of the views, the surviving
control mutant (now caught by a test-mode reset run), the evicted-line
window of the duplicate filter (tested at both edges), sign-off faults for
the second review's fixes and the own checks' bad inputs, and the list of
masks that B0 changes. What stays open is listed under Open below.

## Targets and results

Run r12 at commit 75f83d3 gave **SIGNOFF PASS** (28 checks passed, 6 not
applicable), and every own check passed after it. The record is
`runs/r12_signoff.rst`. Figures that involve the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Result (r12) |
|---|---|---|
| Clock `clk`, setup at SS | 1.111 ns | +0.079 ns, TNS 0 (TT +0.293, FF +0.353) |
| Hold, every mode and corner | 0 ns | +0.008 ns at FF |
| Cells after synthesis | about 49,000 | 37,155 with three lanes, the nearest of 1 to 3 lanes |
| Outline | 1.6:1 at 53%, die at most 21,120 um2 | 183.168 x 114.48 um (1.600:1), 20,969 um2, 53.3% |
| SLVT share | at most 28% | 4.9% |
| Issue rate, sustained | at least 99 per 100 cycles | 100 |
| Fill to request | at most 9 cycles | 8 |
| Insertion delay, all clock pins | at most 350 ps | 253.5 ps at SS |
| Skew, all clock pins with the SRAMs | at most 80 ps | 54.9 ps at SS |
| Static IR drop | 3% per rail | 2.30% on the worse rail, at 44.5 mW |
| Signal layers | M1 to M7 | M2 to M7 used, supply pins on M8 |
| Spare cells | 20 um and 40 um | 16.2 um logic, 29.1 um flops |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 in r14 (r12: 19 of 20, before the test-mode reset run) |
| DRC, LVS, routing | clean | 0 violations |

The block is one flat level, so its own timing is the flat timing.

## RTL freeze and outline

The RTL was frozen at commit 771ef77 and opened once, at commit ba80538, for
the faults that the second design review found (filter ageing, the learner
hold and the word offset in a correlation's identity). It is frozen again at
that commit. Since commit 99e36c6 the outline is fixed as well: a die of
183.168 x 114.48 um (20,969 um2) with the core of 178.848 x 110.16 um
placed 2.16 um inside it. The outline generator stops on a netlist that
needs more than 53% of that core instead of moving it. Run r12 measured a
utilization of 53.3% (cells, taps and macros over the core).

## Revision B0

B0 is a metal-only respin of the routed base, scripted in `eco/`: heads that
find fewer than three credits are dropped, and `STATUS` bit 2 is a sticky
queue-overflow flag. `make b0` applies the two change scripts to the base
database (8 and 12 spare gates, and one spare flop on the ungated `clk`
tree) and routes the metal anew with every cell and fill cell in place.
`make b0-rtl` patches a copy of the RTL and the bench, and `make b0-signoff`
runs the layer comparison, its failing case and the sign-off of
`signoff/cianjur_pf_b0.toml`, whose `[frozen]` table holds placement, the
base layers, the clock tree, pins and outline to the base. `make handoff`
and `make b0-handoff` write the views of the two databases.

Run r13 (commit 75f83d3, B0 on the r12 base) gave **SIGNOFF PASS** for B0
(29 checks passed, `frozen` among them), and the own checks of the B0
netlist passed after it. The record is `runs/r13_b0_signoff.rst`.

| B0 target | Limit | Result (r13) |
|---|---|---|
| Spare gates a change | at most 30 | 8 (credit drop), 12 and one spare flop (flag) |
| Cells added, moved or resized | none | 0, 0 and 0 (sign-off `frozen`) |
| Layers below M1 | unchanged | unchanged: 233 cell masters, 106,339 placements |
| Equivalence to the patched RTL | proved | 7,690 of 7,690 registers |
| Setup and hold | 0 ns | +0.068 ns at SS, +0.008 ns at FF |
| B0 bench run ends with 16 credits | yes | `+test=b0` passes |

## Open

- The SRAM views are typical only, so slack, power and drop that involve the
  macros are estimates.
- The core grid's M9 landing points are assumed at a 21.6 um pitch (see the
  specification's power grid section); the drop must be run again on the
  real bump map.
- B0 routes all signal metal anew, because the router's incremental mode
  did not converge around the spares, so the respin needs the thirteen
  masks M1 to M7 and V1 to V6, not only those of the changed nets.
- ASAP7 has one set of extraction rules, so one SPEF serves both corners of
  the hand-off, and it is the flow's extraction, not sign-off's (7 ps apart
  on the worst setup path).
- Each hand-off SDC is exact at one corner for each bound: setup at SS and
  hold at FF. Hold at SS reads about 25 ps pessimistic with it, as the
  integration notes explain.

## Using the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification, release |
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM behavioural models |
| `model/`, `tests/cases/` | reference model and the cases it generates |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | fixed outline, grid, scan, spares, clock tree, layout hooks and hand-off scripts |
| `eco/` | B0 patches of the RTL and bench, and its change scripts on the routed base |
| `checks/` | the project's own checks of what sign-off does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

The test command is `make ci`, which `.ci/run` calls. `make all` builds the
design through placement, `make final` through routing and GDS, and
`make handoff` the hand-off views. `make signoff` rebuilds the level from a
clean checkout to GDS, runs the whole sign-off, the own checks and the
hand-off views with their checks, and then does the same for B0.
`make image-units` draws the README's picture.

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS signs the design off. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`. The
ASAP7 platform comes from the installed OpenROAD flow scripts.
