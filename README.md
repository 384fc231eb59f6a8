# Cianjur-PF

Cianjur-PF is the instruction-correlation data prefetcher of one server
core's L2 partition. It learns which load forms its address from the data of
an earlier load, and when the earlier load's line fills it computes the later
load's address from that line and sends a prefetch request to the L2 TLB. It
is one flat level, `cianjur_pf`, on ASAP7 at 900 MHz (1.111 ns) at SS, with
three replay lanes and 11 SRAM macros.

![Placed layout](runs/r03_placed.png)

The picture is the placed layout of run r03 (commit 798f1ce): eight
correlation SRAMs in four facing columns, the pending table at the top left
and the two duplicate-filter register files at the right.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock `clk` at SS | 1.111 ns | placed WNS +0.012 ns, TNS 0 | r03, 798f1ce |
| Cells after synthesis | about 49,000 | 37,074 with three lanes (nearest of 1 to 3) | r01, 4246daa |
| Outline | 1.6:1 at 53% | 181.8 x 113.7 um die, 1.60:1, 51.3% placed | r03, 798f1ce |
| SLVT share | at most 28% | 3.5% placed | r03, 798f1ce |
| Issue rate, sustained | at least 99 per 100 cycles | not yet measured | |
| Fill to request | at most 9 cycles | 8 by design, not yet measured | |
| Insertion delay, skew | 350 ps, 80 ps | no clock tree yet | |
| Static IR drop | 3% per rail | not yet run | |
| Sign-off | SIGNOFF PASS | not yet run on a routed layout | |

The block is not signed off. The design is placed; clock tree, routing and
the whole sign-off run are open.

## Using the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM behavioural models |
| `model/`, `tests/cases/` | reference model and the cases it generates |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | floorplan, grid, scan, spares and layout hooks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures |

The test command is `make ci`, which `.ci/run` calls. `make all` builds the
design through placement, and `make signoff` rebuilds every level from a
clean checkout and runs the whole sign-off.

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS signs the design off. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`. The
ASAP7 platform comes from the installed OpenROAD flow scripts.
