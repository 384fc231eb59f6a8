# Cianjur-PF

Cianjur-PF is the instruction-correlation data prefetcher of one server
core's L2 partition. It learns which load forms its address from the data of
an earlier load, and when the earlier load's line fills it computes the later
load's address from that line and sends a prefetch request to the L2 TLB. It
is one flat level, `cianjur_pf`, on ASAP7 at 900 MHz (1.111 ns) at SS, with
three replay lanes and 11 SRAM macros.

![Routed layout](runs/r09_routed.png)

The picture is the routed layout of run r09 (commit 3870a45): eight
correlation SRAMs in four facing columns, the pending table in the north-west
corner and the two duplicate-filter register files on the east edge.

## Targets and results

Run r09 at commit 3870a45 gave **SIGNOFF PASS** (28 checks passed, 6 not
applicable), and every own check passed after it. The record is
`runs/r09_signoff.rst`. Figures that involve the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Result (r09) |
|---|---|---|
| Clock `clk`, setup at SS | 1.111 ns | +0.045 ns, TNS 0 (TT +0.304, FF +0.370) |
| Hold, every mode and corner | 0 ns | +0.005 ns at FF |
| Cells after synthesis | about 49,000 | 35,692 with three lanes, the nearest of 1 to 3 lanes |
| Outline | 1.6:1 at 53% | 181.44 x 113.40 um die (1.600:1), 53.5% |
| SLVT share | at most 28% | 4.8% |
| Issue rate, sustained | at least 99 per 100 cycles | 100 |
| Fill to request | at most 9 cycles | 8 |
| Insertion delay, all clock pins | at most 350 ps | 246.6 ps at SS |
| Skew, all clock pins with the SRAMs | at most 80 ps | 56.1 ps at SS |
| Static IR drop | 3% per rail | 2.28% on the worse rail, at 44.9 mW |
| Signal layers | M1 to M7 | M2 to M7 used, supply pins on M8 |
| Spare cells | 20 um and 40 um | 16.6 um logic, 29.1 um flops |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 |
| DRC, LVS, routing | clean | 0 violations |

The block is one flat level, so its own timing is the flat timing.

## RTL freeze

The RTL is frozen at commit 771ef77, the last change to `rtl/`. The routed
run r09 measured a die of 20,575 um2 (181.44 x 113.40 um, 1.600:1), a core of
19,320 um2 (177.12 x 109.08 um) and a utilization of 53.5% (cells, taps and
macros over the core). Later RTL changes need a reason from a report, a
review row or a failing test.

## Open

- The B0 stepping (the metal-only credit-drop and overflow-flag changes) is
  not started.
- The SRAM views are typical only, so slack, power and drop that involve the
  macros are estimates.
- The core grid's M9 landing points are assumed at a 21.6 um pitch (see the
  specification's power grid section); the drop must be run again on the
  real bump map.
- One mutant survives, argued equivalent at the ports in
  `doc/verification.rst`.

## Using the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM behavioural models |
| `model/`, `tests/cases/` | reference model and the cases it generates |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | floorplan, grid, scan, spares, clock tree and layout hooks |
| `checks/` | the project's own checks of what sign-off does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

The test command is `make ci`, which `.ci/run` calls. `make all` builds the
design through placement, `make final` through routing and GDS, and
`make handoff` the hand-off views. `make signoff` rebuilds the level from a
clean checkout to GDS, runs the whole sign-off and then `make own-checks`.

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS signs the design off. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`. The
ASAP7 platform comes from the installed OpenROAD flow scripts.
