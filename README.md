# Cianjur-PF

Cianjur-PF is the instruction-correlation data prefetcher of one server
core's L2 partition. It learns which load forms its address from the data of
an earlier load, and when the earlier load's line fills it computes the later
load's address from that line and sends a prefetch request to the L2 TLB. It
is one flat level, `cianjur_pf`, on ASAP7 at 900 MHz (1.111 ns) at SS, with
three replay lanes and 11 SRAM macros. Stepping C0 is the 1.0 GHz grade of
the same function in the same die, and stepping C1 does C0's work at 1.0 GHz
for 7.5% less power.

![Placed cells by unit](runs/r12_units.png)

The picture shows the placed cells of run r12 (commit 75f83d3), coloured by
the top-level unit that they serve, with the SRAMs named: eight correlation
ways in four facing columns, the pending table in the north-west corner and
the two duplicate-filter ways on the east edge. The routed layouts are in
`runs/r12_routed.png` and `runs/r13_b0_routed.png`.

## Release 1.4 (stepping C1)

Release 1.4 adds stepping C1, a full-layer revision of the 1.0 GHz grade
that carries C0's function cycle for cycle, which is B1's, at C0's clocks,
modes, budgets, die, pins, macros and three lanes, for less power. It also
fixes the shift SDCs that every stepping hands off. The base, B0, B1 and C0
are unchanged: their databases are those of release 1.3, and only their
hand-off shift SDCs and the hand-off timing check change. The release
rebuild from a fresh clone of 428bc3c, by the plain `make signoff`, signed
off the base, B0, B1 and C0 again (runs r30 to r33) with every recorded
figure repeated. The own checks of all four passed, and the view and
hand-off timing checks of the base, B0 and B1 (`runs/r30_r33_release.rst`).
C0's views and C1's part had not run when the session's time ran out, so
1.4 has no tag yet (see Open).

Run r28 (commit 6fe0c3b, `signoff run signoff/cianjur_pf_c1.toml
--record`) gave **SIGNOFF PASS** for C1 against its own locked limits (29
checks passed, `faults` 17 of 17 among them), and every own check of C1
passed after it and failed on its planted input. Two more faults, a planted
input for the side-by-side run and for the proof against C0, were added
after r28, and sign-off's `faults` caught 19 of 19 on r28's layout.

Run r29 rebuilt C1 alone from a fresh clone of d131c1b with an empty build
folder (`make c1-signoff c1-handoff c1-check-handoff-timing
c1-check-handoff-bad`): C1's netlist, DEF, database and SPEF came out
byte-identical to r28's, sign-off under the release bars gave **SIGNOFF
PASS** (30 checks, `record` 17 of 17, `faults` 19 of 19), and the own
checks, proofs and hand-off checks passed (`runs/r29_c1_rebuild.rst`).
The record of r28 is `runs/r28_c1_signoff.rst`, and the measurement of C0
that chose the levers, committed before the first patch, is
`runs/c1_power_plan.rst`.

![C1's placed cells by unit](runs/r28_c1_units.png)

C1's RTL is C0's with seven patches in `c1/patches`, which put 2,661 more
flops behind 83 new clock gates: each queue entry, the register port's
configuration, read register and counters, the sampler's counts, the
training engine's read result and write, the filter's valid bits by eight
sets, and each stage of the three replay lanes. Every enable comes from a
registered signal, so every bank loads at C0's edge and the first request
of a fill stays at the beat plus 8. C1 keeps C0's floorplan and clock
schedule and places at a density of 0.78 instead of 0.62.

| C1 target | Limit | Result (r28) |
|---|---|---|
| Power at the workload, TT, `func` | at most 47.2 mW (C0 48.66 mW in r23) | 45.02 mW, 3.64 mW (7.5%) below C0 |
| Power by group | | registers 5.86 to 3.12 mW, clock tree and gates 2.53 to 1.71 mW, logic 4.60 to 4.51 mW, macros 35.68 mW both |
| Registers behind a clock gate | | 6,663 of 7,679 (C0 4,002) |
| Setup at SS, `func` and `at_speed` | 1.000 ns, 0 ns slack | +0.038 ns (TT +0.221, FF +0.290) |
| Hold, every mode and corner | 0 ns | +0.0063 ns at FF |
| Gating checks at the first placement | 160 ps, ideal clocks | +206.5 ps worst, +327.7 ps for the 83 added gates |
| Gating checks, routed | 0 ps, no exception | +77.6 ps worst, +114.0 ps for the added gates |
| Die, pins | the base's | 183.168 x 114.48 um, 997 pins at the base's places (`check-pins`) |
| Outline rule | netlist within 53% of the core | 52.38% (C0 52.98%) |
| SLVT share | at most 28% | 3.1% |
| Insertion, skew at every sink | 350 ps, 80 ps | 251.0 ps, 51.8 ps at SS (own clock-tree check) |
| Static IR drop, macros 1.34 and 1.12 mW | 3% per rail | 2.61% |
| Spares | 20 um gates, 40 um flops | 15.8 um, 29.7 um, placed and final |
| Wire length | | 315,515 um (C0 348,978 um) |
| Fill to request, issue rate | 8 cycles, at least 99 per 100 | 8, 100 |
| Scan | 8 `clk` chains, 1 `reg_clk` chain | 9 chains, shift check passed |
| C0's function | cycle for cycle | the released bench, 200,915 cycles side by side with C0's RTL, two proofs against C0's RTL at the outputs and macro pins, and, added after commit 428bc3c, a proof of every register of C1's RTL against C0's (`make c1-equiv-registers`) |
| Hand-off timing | within 10 ps of sign-off, the same checks timed | 8 of 8 SDCs within 0.05 ps, every timed check equal (`make c1-check-handoff-timing`) |

The two proofs of C1's netlist leave registers free, because the
equivalence checker cannot pair a register with C0's across a clock gate
that C0 lacks. Yosys and ABC stand in for the register-paired proof: every
kit gate read as an enable, all 7,665 register bits of C1's RTL paired with
C0's by name and cut, and each one's next state proved equal (`make
c1-equiv-registers`, in CI). The lane stage gates of
patch 07, which hold operands that C0 loads unused, stay outside every
proof, covered by the patch's assertion and the side-by-side run.
The SRAM views are typical only, so figures that involve them are
estimates.

Hand-off shift SDCs: sign-off reads the kit's clock gate with one
condition taken off its falling CLK to GCLK arc, and a stand-alone OpenSTA
or OpenROAD reading the stock Liberty disabled the gates' clock arc once
`scan_en` held SE at 1, so with 1.3's shift SDCs it timed only about half
the hold checks. Each shift SDC now sets the gates' SE pins to don't-care
after the case analysis, and the hand-off timing check compares the timed
setup and hold checks with sign-off's as well as the worst slacks. On the
base, B0, B1 and C0 every mode and corner now times sign-off's checks
exactly, within 0.05 ps, and 1.3's shift SDCs fail the check.

| Stepping | Hand-off SDCs against sign-off | Timed checks |
|---|---|---|
| Base, B0, B1 | 6 of 6 within 0.05 ps | all equal to sign-off's |
| C0 | 8 of 8 within 0.05 ps (shift hold at SS was 10.7 ps off in 1.3) | all equal |
| C1 | 8 of 8 within 0.05 ps | all equal to sign-off's (r28) |

Changed since release 1.3 (commit 26e00fe, tag `v1.3`):

- `c1/` holds C1's make rules, patches, layout settings, measurement,
  savings model, side-by-side bench, proofs and sign-off rules.
- `signoff/cianjur_pf_c1.toml` includes the locked C1 limits, with the
  base's and B1's RTL faults (three of them rewritten as C1 patches) and a
  planted fault in a C1 gate enable.
- `flow/handoff_sdc.py` and `flow/handoff_arrival.tcl` write the shift SDCs
  with the gates' SE pins as don't-care and take sign-off's reference
  registers, and `checks/handoff_timing.*` compare the timed checks.
- `make signoff` signs off and hands off C1 after C0.

## Release 1.3

Release 1.3 adds stepping C0, a full-layer revision that carries B1's
function cycle for cycle and closes it at 1.0 GHz (1.000 ns) at SS, as a
drop-in for the base's slot: the base's die, pins and edges, the same eleven
macros and three lanes. The base, B0 and B1 are those of release 1.2.
`doc/release.rst` names each release's commit and says how each is rebuilt.

Run r23 (commit 6532038, `make c0-signoff SIGNOFF_ARGS=--record`) gave
**SIGNOFF PASS** for C0 against its own locked limits (29 checks passed,
`faults` 16 of 16 among them), and every own check passed at C0's figures.
The record is `runs/r23_c0_signoff.rst`.

![C0's placed cells by unit](runs/r23_c0_units.png)

The release rebuild, from a fresh clone of 26e00fe with an empty build
folder and the plain `make signoff`, gave **SIGNOFF PASS** for the base
(run r24, 30 checks), B0 (r25, 31), B1 (r26, 31, under the release bars)
and C0 (r27, 30, under the release bars), and every own check, view check
and workaround run passed. Every recorded figure repeated r20 to r23, and
the base's, B0's, B1's and C0's databases came out byte-identical. C0's
hand-off timing check failed on shift hold at SS, as in r23, so the
command ended with an error after 192 minutes. Release 1.4's shift SDCs fix it. The record is `runs/r24_r27_release.rst`.

C0's ways stand in two columns of four with their pins facing each other,
and the way compare and the lanes sit between them, so that no way's read
crosses the die. No RTL change was needed: C0's RTL is B1's, and the
released bench runs on it unchanged.

| C0 target | Limit | Result (r23) |
|---|---|---|
| Setup at SS, `func` and `at_speed` | 1.000 ns, 0 ns slack | +0.063 ns (TT +0.238, FF +0.292) |
| Hold, every mode and corner | 0 ns | +0.0076 ns at FF |
| Port budgets | retire 400 ps, north and credit 500 ps, request 450 ps, test 500/450 ps | as the limits, checked by sign-off's `sdc` |
| Reset and crossing bounds | one core cycle | 1.000 ns |
| Modes | `func`, `shift`, `capture`, `at_speed` | all four at SS, TT and FF |
| Die, pins | the base's | 183.168 x 114.48 um, 997 pins at the base's places (`check-pins`) |
| Outline rule | netlist within 53% of the core | 52.98% (the base 52.8%) |
| SLVT share | at most 28% | 6.3% |
| Insertion delay, skew | 350 ps, 80 ps | 250.5 ps, 52.2 ps at SS |
| Static IR drop | 3% per rail, macros at 1.34 and 1.12 mW | 2.67% at 48.66 mW |
| Spares | 20 um gates, 40 um flops | 16.0 um, 29.2 um; 4 clusters and 2 flops added |
| Fill to request, issue rate | 8 cycles, at least 99 per 100 | 8, 100 |
| Scan | 8 `clk` chains, 1 `reg_clk` chain | 9 chains, shift check passed |
| Equivalence to C0's RTL | every register | 7,693 of 7,693 |
| Hand-off timing | within 10 ps of sign-off, every mode and corner | 15 of 16 within 3.1 ps; shift hold at SS 10.7 ps off (fixed by the shift SDCs of release 1.4) |

The base against C0, and the worst paths by group, are tabled in the record.
The SRAM views are typical only, so figures that involve them are estimates.

Changed since release 1.2 (commit c540c62, tag `v1.2`):

- `c0/` holds C0's make rules, design description, floorplan, spare
  clusters and path-group report, and `constraints/c0/` its four modes,
  which take every period and budget from one budget file.
- `signoff/cianjur_pf_c0.toml` includes the locked C0 limits. The base, B0
  and B1 include the base's limits through `signoff/cianjur_pf.900mhz.toml`,
  and their merged configurations are unchanged.
- The own checks take C0's period and floorplan, and add a pin comparison
  with the base and the spare check on the placed DEF.
- `make signoff` signs off C0 after B1, and holds B1 and C0, which have
  nothing open, to the release bars.

## Release 1.2

Release 1.2 is commit c540c62, tagged `v1.2`. It adds stepping B1, a
metal-only respin of the routed B0 that corrects the register port's
behaviour under a core reset. The base and B0 are those of release 1.1,
unchanged. `doc/release.rst` lists what a release contains, names each
release's commit and says how each is rebuilt.

The release rebuild, from a fresh clone of c540c62 with an empty build
folder and the plain `make signoff`, gave **SIGNOFF PASS** for the base
(run r20, 30 checks passed), B0 (run r21, 31 checks) and B1 (run r22, 31
checks, `frozen`, `goals`, `faults` and `record` among them), with every
own check, view check, hand-off timing check and workaround run passing,
in 129 minutes. Every figure repeated r17's, r18's and r19's. The
base and B0 keep their listed miss, so the release is not signed off in
full (see Open). The record is `runs/r20_r22_release.rst`, and the table
gives its figures (runs r20 to r22).

Changed since release 1.1 (commit 5bf498e, tag `v1.1`):

- B1 (`make b1`) connects a spare NAND2 and a spare AO22 and moves six gate
  inputs of the register port off the core reset on B0's final database,
  inside an incremental route: 10 nets of B0 rewired and 2 new nets, no
  clock net, nine masks (M1 to M5, V1 to V4), V5 to M9 held to B0 by its
  sign-off.
- On B1 a register access caught by a core reset between the take and
  `reg_ack` is carried out once, before the reset, and a read returns the
  value from before it. `+test=reg_reset` (with `+read_kept`) and two
  power-up runs are ordinary bench runs of B1, so sign-off's `bench`,
  `gatesim` and `mutants` run them.
- The interface specification gives the outcomes for each stepping and B1's
  power-up rule, and the integration notes give the erratum of the base and
  B0 with its software workaround. `+test=reg_workaround` follows the
  workaround and passes on all three steppings.
- B0's route script is shared with B1, and B0's stages are redone when the
  content of their inputs changes. B0's database came out byte-identical.

| Stepping | Spares used | Nets rerouted (from the previous stepping) | Masks from the previous stepping / from the base | Setup at SS | Hold at FF | Power | Wire length | `reg_reset` |
|---|---|---|---|---|---|---|---|---|
| Base | none | none | none | +0.079 ns | +0.0081 ns | 44.45 mW | 304,417 um | fails (listed) |
| B0 | 20 gates, 1 flop | 53 | 9 / 9 (M1 to M5, V1 to V4) | +0.079 ns | +0.0082 ns | 44.45 mW | 305,164 um | fails (listed) |
| B1 | 2 gates | 12 | 9 / 9 (M1 to M5, V1 to V4) | +0.079 ns | +0.0083 ns | 44.45 mW | 305,313 um | passes |

Releases 1.1 and 1.0 stay as they were: their rebuilds (runs r17 and r18,
r14 and r15) gave SIGNOFF PASS for the base and B0. Their records are
`runs/r17_r18_release.rst` and `runs/r14_r15_release.rst`.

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
tree) inside an incremental route. Only the 51 nets that gain or lose a pin
lose their wires, the router trims and extends them and routes the new
nets, on M2 to M5 or their own base layers, and the 524 clock nets are held.
`make b0-rtl` patches a copy of the RTL and the bench, and `make b0-signoff`
runs the layer comparison, its failing cases and the sign-off of
`signoff/cianjur_pf_b0.toml`. Its `[frozen]` table holds placement, the
base layers, the clock tree, pins and outline to the base, and V5 to M9 to
the base's masks, and a goal keeps the nets rerouted under 950 (2% of the
base's nets). `make b0-image` draws the changed nets over the placed cells.

Run r16 (commit d04a74a, B0 on the r12 base) gave **SIGNOFF PASS** for B0
(30 checks passed, `frozen` and `goals` among them), and the own checks of
the B0 netlist passed after it. The record is `runs/r16_b0_incremental.rst`,
and `runs/r16_b0_changes.png` shows the changed nets.

| B0 target | Limit | Result (r16) |
|---|---|---|
| Spare gates a change | at most 30 | 8 (credit drop), 12 and one spare flop (flag) |
| Cells added, moved or resized | none | 0, 0 and 0 (sign-off `frozen`) |
| Nets rerouted | under 950 | 53 (33 changed, 20 new); r13 14,611 |
| Clock nets rerouted | none | 0 of 524 |
| Masks | V5 to M9 as the base | M1 to M5 and V1 to V4 changed |
| Equivalence to the patched RTL | proved | 7,690 of 7,690 registers |
| Setup and hold | 0 ns | +0.079 ns at SS, +0.008 ns at FF |
| Credit comparison path | r13's +0.068 ns | +0.094 ns at SS |
| B0 bench run ends with 16 credits | yes | `+test=b0` passes |

## Revision B1

B1 is a metal-only respin of the routed B0, scripted in `eco/` like B0:
`make b1` applies `eco/b1_reg_reset.tcl` to B0's final database. The change
takes the request synchronizer of the register port out of the core reset,
lets the acknowledge level only fall during the reset, and lets the core
reset clear the read register only while no request is seen, which needs a
spare NAND2, a spare AO22 and six moved gate inputs. The gates of the two
spare clusters next to the register port were taken by B0's flag, so B1
uses the next free cluster, 35 um from the acknowledge flop. The change
adds 148 um of wire in all. `make b1-rtl`
patches a copy of B0's RTL with `eco/b1_reg_reset.patch`, and
`make b1-signoff` runs the layer comparison against B0 and the base and the
sign-off of `signoff/cianjur_pf_b1.toml`, whose `[frozen]` table holds
placement, base layers, clock tree, pins, outline and V5 to M9 to B0.

Run r19 (commit 5b750c2, `signoff run signoff/cianjur_pf_b1.toml
--record`) gave **SIGNOFF PASS** for B1 (30 checks passed, `frozen`,
`goals` and `faults` among them), and the own checks of the B1 netlist and
the workaround run passed after it. The record is
`runs/r19_b1_signoff.rst`, and `runs/r19_b1_changes.png` shows the changed
nets.

| B1 target | Limit | Result (r19) |
|---|---|---|
| Spare gates | at most 30 | a NAND2 and an AO22, no flop |
| Cells added, moved or resized | none | 0, 0 and 0 (sign-off `frozen`) |
| Nets rerouted | under 950 | 12 (10 of B0's, 2 new) |
| Clock nets rerouted | none | 0 of 524 |
| Masks | V5 to M9 as B0 | M1 to M5 and V1 to V4 changed |
| Equivalence to the patched RTL | proved | 7,665 of 7,665 registers |
| Setup and hold | at or above B0's | +0.0788 ns at SS (B0 +0.0787), +0.0083 ns at FF (B0 +0.0082); hold at SS 0.05 ps under B0's, from coupling on a clock net beside a rerouted wire (see the record) |
| `+test=reg_reset +read_kept`, power-up runs | pass | pass in `bench` and `gatesim` |
| Planted faults | each fails | 9 of 9 (`faults`), four of them on the register port |

## Open

- Release 1.4's rebuild is not complete. `make signoff` on a fresh clone
  of 428bc3c signed off the base, B0, B1 and C0 with every recorded figure
  repeated (r30 to r33), but the five steppings take about six and a half
  hours in one command here, longer than a session leaves, and C0's views
  and C1's part did not run. C1 was rebuilt alone from a clean clone of
  d131c1b (r29), whose C1 sources differ from 428bc3c's only in the
  patches' comment text. The release gets its tag once `make c0-handoff
  c0-check-handoff-timing c0-check-handoff-bad c1-signoff c1-handoff
  c1-check-handoff-timing c1-check-handoff-bad` has run from a clean clone
  of the release commit.
- The equivalence checker proves C1's netlist against C0's RTL only at the
  outputs and macro pins with registers free: it takes each gate that C1
  adds as a register without a partner, and a proof of the whole netlist
  from reset was undecided at 20 minutes. The register-by-register proof of
  C1's RTL against C0's is Yosys's and ABC's (`make c1-equiv-registers`);
  it reads the RTL's x constants as 0 in both designs. Patch 07's narrowed
  lane enables rest on its assertion and the side-by-side run.
- The shift SDCs rely on `set_logic_dc` on pins, which OpenSTA and
  OpenROAD take; a timer that refuses it must read the kit's SEQ Liberty
  with the clock gates' arc condition removed (integration notes).
- The base and B0 keep the erratum that B1 corrects: a register write
  caught by a core reset between the take and `reg_ack` is carried out
  again after the reset, and such a read can return 0. Their silicon is
  released, so `+test=reg_reset` stays a listed miss for them
  (`check-reg-reset` in `signoff/pending`, run by `make listed-misses`), and
  software avoids it with the workaround in the integration notes
  (Errata), which `+test=reg_workaround` tests.
- B1 needs a power-up rule: the register-port reset must reach the `clk`
  side three `clk` edges before the core logic leaves reset (interface
  specification, Clocks, resets and test). `+test=reg_power_up` meets the
  rule but cannot show that breaking it fails (see the verification plan,
  Known weaknesses).
- The SRAM views are typical only, so slack, power and drop that involve the
  macros are estimates.
- The core grid's M9 landing points are assumed at a 21.6 um pitch (see the
  specification's power grid section); the drop must be run again on the
  real bump map.
- B0 and B1 each need nine masks, M1 to M5 and V1 to V4. The spares' pins
  are on M1 and the changed nets reach them through M1 to M3. Keeping B1's
  new wires to M4 still changed M5 on nets whose wires use it, and changed
  more shapes on M2 to M4, so M5 stays in the list.
- ASAP7 has one set of extraction rules, so one SPEF serves both corners of
  the hand-off. It is extracted as sign-off extracts, not with the layout
  tool's extraction, which reads about 9% more capacitance on long nets.

## Using the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification, release |
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM behavioural models |
| `model/`, `tests/cases/` | reference model and the cases it generates |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, and C0's four modes in `constraints/c0/` |
| `flow/` | fixed outline, grid, scan, spares, clock tree, layout hooks and hand-off scripts |
| `eco/` | B0 and B1 patches of the RTL and bench, and their change scripts on the routed base and B0 |
| `c0/` | C0's make rules, design description, floorplan, spares and path-group report |
| `c1/` | C1's make rules, patches, layout settings, power measurement, side-by-side bench and proofs |
| `checks/` | the project's own checks of what sign-off does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

The test command is `make ci`, which `.ci/run` calls on an empty build
folder. It runs the steps below, four at a time, and fails when any of them
fails.

| Step | Target | What runs |
|---|---|---|
| Reference model | `model-test` | the model's own tests |
| Base bench | `ci-signoff` | `signoff run signoff/cianjur_pf.toml --only lock,design,bench,coverage,mutants` |
| C1 bench | `ci-c1-signoff` | the same checks on `signoff/cianjur_pf_c1.toml`: C1's twelve runs, which include every B0 and B1 run, and C1's RTL beside C0's on random traffic |
| Base placement | `ci-place`, `check-floorplan-bad` | synthesis, floorplan, scan and global placement of the base, the floorplan check, and the same check on a planted layout |
| Base equivalence | `equiv` | the placed netlist against the RTL |
| Early constraint checks | `ci-early`, `ci-early-b0`, `ci-early-b1`, `ci-early-c0`, `ci-early-c1` | `signoff run --early` on the base's placed DEF and on the synthesized netlists of B0, B1, C0 and C1, each with its own configuration's SDCs |
| C1 against C0 | `c1-equiv-registers` | the register-paired proof of C1's RTL against C0's |
| Planted inputs | `ci-bad` | C1's bench step with B0's credit reserve planted at two credits, and C0's and C1's early steps with a C0 constraint on a port that does not exist, each in a copy of the project; each step must fail |

CI leaves out the bench checks of the B0, B1 and C0 configurations, because
C1's runs include all of theirs and its side-by-side run holds C0's RTL to
C1's at every port, and everything after global placement: gate-level runs,
the clock tree, routing and the whole sign-off, which `make signoff` runs.
The base's and B0's listed miss runs in `make listed-misses`. In run r34
(commit 8945f9a, `runs/r34_ci_levels.rst`) CI passed in 369 s from a fresh
clone, and each planted input failed its step.

`make all` builds the
design through placement, `make final` through routing and GDS, and
`make handoff` the hand-off views. `make signoff` rebuilds the level from a
clean checkout to GDS, runs the whole sign-off, the own checks and the
hand-off views with their checks, and then does the same for B0, B1, C0 and
C1. `make c0` builds C0's layout and `make c0-handoff` its views, and
`make c1`, `make c1-signoff` and `make c1-handoff` do the same for C1.
`make image-units` draws the README's picture.

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS signs the design off. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`. The
ASAP7 platform comes from the installed OpenROAD flow scripts.
