# Rieti-FCU

Rieti-FCU is the deferred-blend fragment coalescing unit of a tile-based mobile GPU, one per shader
core, in the ASAP7 kit. It takes one 2x2 quad of shaded fragments per cycle, keeps up to four
fragments per pixel without blending them, lets opaque fragments remove what they hide, and blends
only what survives when the tile ends. The top level `fcu` holds the quad FIFO, distribution, tile
sequencer, MSAA resolve, two resolved-tile buffers, the writeback port and an AHB-Lite register
slave. Each of the four pixel positions of a quad has its own `fcu_bank` partition, one hardened
block placed four times. The design has 29 SRAM macros.

![Placed fcu](doc/images/fcu_place.png)

The picture shows the placed top of release 1.1 (R17): the four banks, drawn from their
abstracts, in the corners, the resolved-tile buffers at the north end of the column, the quad
FIFO above the south strip, the AHB port buffers and repeaters in the channel between banks 0
and 2, and the spare-cell groups in orange (drawn 1.5 um larger than they are). It is made by
`flow/scripts/layout_image.py` from the placed DEF; on the final DEF the fill covers every row.
`doc/images/fcu_bank_place.png` shows the bank, with its 22 groups east of the SRAMs.

## Release 1.2

Release 1.2 adds `STATUS` bit 2, which reads 1 while the fragment port is held back
(interface description, section Status), as a fix after tapeout would be made: in metal alone,
on the 1.0 GHz top, with the spare cells of release 1.1. The new revision is called `mfix`. The
base and ECO revisions are those of 1.1 and rebuild unchanged, `rtl/`, `tb/` and `model/` are
1.1's (the change is a patch under `eco/mfix/` that make applies to copies in the build), and
the locked limits are the same.

Release 1.2 is commit `6650a3c`, and its layouts were built there: one `make signoff THREADS=12
SIGNOFF_FLAGS=--release` on a fresh clone with an empty build folder built the base revision,
the ECO revision and the metal fix, signed off all five levels with `--release`, and passed
every step, own checks and negative cases included, in 2 h 34 min (R18). Its four databases of
1.1 are byte for byte those of R17, and the fix's top that of the first run which recorded it.

| Revision | Level | Verdict (`--release`) | Setup at SS | Hold at FF | Power at TT | Run |
|---|---|---|---|---|---|---|
| base, 960 MHz | `fcu_bank` | SIGNOFF PASS, 29 checks | +135.1 ps | +4.9 ps | 42.14 mW | R18 |
| base, 960 MHz | `fcu` | SIGNOFF PASS, 30 checks | +43.5 ps | +8.0 ps | 211.69 mW | R18 |
| ECO, 1.0 GHz | `fcu_bank_eco` | SIGNOFF PASS, 30 checks | +93.4 ps | +4.9 ps | 43.35 mW | R18 |
| ECO, 1.0 GHz | `fcu_eco` | SIGNOFF PASS, 31 checks | +22.7 ps | +8.0 ps | 217.73 mW | R18 |
| metal fix `mfix`, 1.0 GHz | `fcu_mfix` | SIGNOFF PASS, 31 checks | +23.1 ps | +8.0 ps | 217.73 mW | R18 |

The base and ECO figures equal R17's (slack, hold, power, cell area 3,564.0 and 2,125.8 um2).
The power of a top counts each bank at its own run's figure. `fcu_mfix`'s `[frozen]` passes
with 0 cells added, removed, moved and resized, and `equiv` and `rtl` pass.

![Metal fix of release 1.2](doc/images/mfix_fix.png)

The picture shows the top of `mfix` with the fix's wires by layer (M2 blue, M3 red, M4 green;
no M5 wire is left), drawn 1 um wide, and its 11 used spares in orange (drawn 2 um larger than
they are): `spare_g01` at the south end of the column, beside the fragment port, and `spare_g12`
in the channel between banks 0 and 2, beside the register slave, from which the read data's
wire runs west in that channel to the first repeater of `ahb_rdata[2]`. Banks are green and the
SRAMs dark blue. It is made by `eco/mfix/fix_image.py` (`make LEVEL=fcu mfix-image`) from the
final DEF and the route's wiring listing, in the release run.

The fix's figures (R18):

| Figure | Value |
|---|---|
| Spares used | 11 of 252: `spare_g01` NAND2, NOR2, BUFx2, BUFx4, one flop, one inverter; `spare_g12` both flops, both inverters, OAI21 |
| Spares left | 241: 12 in `spare_g01`, 13 in `spare_g12`, all 18 in each of the other 12 groups |
| Cells added, removed, moved, resized | 0, 0, 0, 0 (sign-off's `frozen` and `eco/count_changes.py`) |
| Nets touched | 19 (8 new, 11 whose pins changed), listed by `eco/mfix/connect.py` |
| Nets rerouted (sign-off's `nets_rerouted`) | 19, the same nets |
| Layers changed | V1, M2, V2, M3, V3, M4 (shapes added 683, removed 262 over these six), V4 and M5 (2 and 1 shapes removed, on `_02542_`); M1, V5, M6, V6 and M7 unchanged |
| Power at TT | 217.73 mW (sign-off's `power`), as the ECO revision |
| Wire length | 179,794 um (ECO revision 179,534 um) |
| Port registers against the clock's mean | within 23.0 ps at SS, 18.8 ps at FF (362 registers; bound 30 ps) |

The fix uses 11 of the top's 252 spare cells: a NAND2, a NOR2, both buffers, a flop and an
inverter of `spare_g01` beside the fragment port, and both flops, both inverters and the OAI21
of `spare_g12` beside the register slave. `eco/mfix/spares.toml` maps each one to its function
and connections. It adds, removes, moves and resizes no cell, and only the 19 nets whose pins
changed are routed again, on M2 to M5, in a scratch session where every other net is held as
special wiring. Sign-off's `frozen` keeps ports, pins, pin order, outline, placement, the base
layers, the clock tree and the layers M6, M7, V5 and V6, and counts 19 rerouted nets, the same
19 that the fix changed. `eco/mfix/compare_layers.py` shows shapes changed on V1 to M5 only.
`equiv` proves the patch equal to the netlist synthesized from the new RTL, and `rtl`
to the new RTL. R18 gives the choice of spares, the route and every figure; the integration
notes give the method for the next fix.

The new paths, on the final database with its parasitics:

| Path | Setup at SS | Hold at FF |
|---|---|---|
| `frag_valid` to the core register (`spare_g01_flop_0`, a port register) | +330.5 ps | +30.7 ps |
| core reset to the core register | +543.0 ps | +142.7 ps |
| core register to the first synchronizer stage (bound 1 core period) | +770.2 ps | no check (asynchronous) |
| first to second synchronizer stage | +2,313.0 ps | +25.5 ps |
| second stage to `ahb_rdata[2]` | +955.0 ps | +91.6 ps |
| `phase_select[STATUS]` to `ahb_rdata[2]` | +843.2 ps | +138.9 ps |

## Release 1.1

Release 1.1 is commit `838e801`. It adds spare cells to both levels, so that a fix after tapeout
can be made in metal alone, and makes every route after the base route touch only what it
changes. The RTL, the synthesized netlists, the testbench and the locked limits are those of
1.0. Its layouts were built from an empty build folder at `9bd900e` (R17); the commits after
it change no input of the build, and `make signoff THREADS=12 SIGNOFF_FLAGS=--release` at
`838e801` on that build folder rebuilt nothing and passed every step (R17 gives how the run went).

| Revision | Level | Verdict (`--release`) | Setup at SS | Hold at FF | Run |
|---|---|---|---|---|---|
| base, 960 MHz | `fcu_bank` | SIGNOFF PASS, 29 checks | +135.1 ps | +4.9 ps | R17 |
| base, 960 MHz | `fcu` | SIGNOFF PASS, 30 checks | +43.5 ps | +8.0 ps | R17 |
| ECO, 1.0 GHz | `fcu_bank_eco` | SIGNOFF PASS, 30 checks | +93.4 ps | +4.9 ps | R17 |
| ECO, 1.0 GHz | `fcu_eco` | SIGNOFF PASS, 31 checks | +22.7 ps | +8.0 ps | R17 |

What changed from 1.0:

- **Spare cells.** Each level carries groups of 18 unused LVT cells (two inverters, two NAND2,
  two NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, BUFx2, BUFx4, two scan flops, a low and a
  high tie) on a grid over its registers. The bank has 22 groups (396 cells), every register
  within 19.9 um of a group (bound 25 um); the top has 14 (252 cells), 11 on `clk` and 3 near
  the register slave on `hclk`, every register within 60.0 um on `clk` and 27.6 um on `hclk`
  (bound 65 um). The groups are placed and fixed after global placement, their flops stitched
  into the scan chains and hung on ungated leaves before the tree is built, and they stay
  do-not-touch through every repair, the tree, routing and the ECO rounds. Their inputs sit on
  the group's tie cells and their outputs are open; sign-off's `structure`, `equiv` and `rtl`
  pass with them and need no `[[allow]]` entry. The specification gives the mix and its
  reasoning (section Spare cells), the integration notes how a metal-only fix uses them, and
  `runs/spares_fcu_bank.txt` and `runs/spares_fcu.txt` list the groups (generated by
  `flow/scripts/check_spares.py`).
- **Routes touch only what they change.** The router's stop at the scan input of
  `u_control.u_command.held_index[0]_reg` (DRT-1231 in R14 to R16) came from a wire of the base
  route that ended exactly on a gcell line over the pin. Every route now routes such nets
  again, and the whole-level route that followed a stop is gone: a stop fails the step. No
  route of R17 stopped or routed the whole level. The ECO top's round at 1.0 GHz found no path
  below its margin and changed 0 instances, and sign-off's `frozen` counts 0 rerouted nets
  (`nets_rerouted`). A round with a real change, run on a copy of the build with a 30 ps
  margin, swapped one cell, touched 3 nets, and `frozen` counted 3 rerouted nets (R17); in R16 a
  round of 2 added buffers had moved the wires of 5,240 nets.
- **Clock trunk rule.** The trunk keeps double spacing from M4 up and the LEF's spacing below,
  where its pin stubs stand one LEF spacing from the rails. The router's markers on that rule
  (15 to 18 in R16) are gone: every route of R17 ends with 0. The router checker's markers (98
  on the top) all lie on the edges of its 3.99 um check tiles, and none is on the trunk.
- **Boundary balance** is judged on flat timing's arrivals (`tests/flat/run.sh`), with a
  negative case; the timing views' reading stays as the tree stage's estimate.
- **DRC coverage.** Sign-off's `drc` runs the deck on a sample of each die's windows of at most
  10 um, weighted towards those with more wire: 36 of the bank's 143 and 178 of the top's 888 in
  a run. With five more draws at the bank and four more at the top (`--only drc --seed N`),
  the deck has checked 82 of the bank's 143 windows (57%) and 425 of the top's 888 (48%),
  counted by `flow/scripts/drc_windows.py` from the windows that the runs wrote (R17). Every
  draw passed.

What the spares cost against release 1.0 (sign-off's figures, power at TT on the workload; hold
buffers from the flow's final report):

| Figure | bank 1.0 (R16) | bank 1.1 (R17) | top 1.0 (R16) | top 1.1 (R17) |
|---|---|---|---|---|
| Placed cells (sign-off) | 24,289 | 24,684 (+395; 396 spares) | 13,768 | 14,327 (+559; 252 spares) |
| Cell area | 3,511.9 um2 | 3,564.0 um2 (+1.5%; spares 51.3) | 2,070.7 um2 | 2,125.8 um2 (+2.7%; spares 32.7) |
| Leakage at TT | 0.803 mW | 0.803 mW | 0.662 mW | 0.662 mW |
| Total power at TT | 42.08 mW | 42.14 mW | 211.4 mW | 211.7 mW |
| Setup at SS | +151.1 ps | +135.1 ps | +44.1 ps | +43.5 ps |
| Hold at FF | +8.0 ps | +4.9 ps | +7.6 ps | +8.0 ps |
| Hold buffers | 1,105 | 1,111 | 815 | 1,105 |

The spares' own area is 1.5% and 1.6% of 1.0's cell area. Leakage reads the same in both
releases to the three places that R16's record kept (1.1: 0.8034 mW and 0.6624 mW). The top's hold buffers rose by 290; release 1.2 traced the
cause (R18 and the open items below). The bank's worst hold at FF is a scan input port path at +4.9 ps, which
the flow's own report reads at +8.0 ps.

## Releases

| Release | Commit | Run | Contents | How to build |
|---|---|---|---|---|
| 1.0 | `9a73f82` | R16 | both revisions signed off with `--release`, hand-off views of both | `make signoff THREADS=12 SIGNOFF_FLAGS=--release` on a clean checkout of `9a73f82`, empty build folder; `make handoff`, `make handoff REVISION=eco` |
| 1.1 | `838e801` (layouts built at `9bd900e`) | R17 | spare cells, incremental routes, trunk rule below M4, boundary balance on flat timing | `make signoff THREADS=12 SIGNOFF_FLAGS=--release` on a clean checkout of `838e801`, empty build folder (the run from empty at 1.2's `6650a3c` made 1.1's four databases byte for byte); `make handoff`, `make handoff REVISION=eco` |
| 1.2 | `6650a3c` | R18 | revision `mfix`: `STATUS` bit 2 in metal alone on the 1.0 GHz top; base and ECO revisions as in 1.1; trace of the top's hold buffers | `make signoff THREADS=12 SIGNOFF_FLAGS=--release` on a clean checkout of `6650a3c`, empty build folder; then `make handoff REVISION=mfix` (and the two above for the base and ECO views) |

Release 1.0 stays buildable: one `make signoff THREADS=12 SIGNOFF_FLAGS=--release` from a clean
checkout of `9a73f82` with an empty build folder built both levels, signed off both revisions
at every level with `--release` and ran every own script (R16). Its figures are in R16.
A rebuild of 1.0's top at `9a73f82` in R18 did not give R16's database: 725 hold buffers
against 815, for a cause not found (open items).
Release 1.2's run, the same command at `6650a3c`, rebuilds release 1.1's four databases byte for
byte and adds the metal fix (R18); `make handoff REVISION=mfix` then writes the fix's hand-off
views.

## RTL and netlist freeze

The RTL is frozen at commit `a6d211b`, and the outlines and pins are fixed with it: the bank's
core at 125.28 x 97.20 um and the top's die at 369.792 x 231.120 um (1.600:1), derived in the
specification, section Outline at RTL freeze. One RTL change followed, at `cdef1bc`, for the
gate-level arming of the simulation checks. It lies under `ifndef SYNTHESIS`, and the
synthesized netlists of both levels did not change (R13).

The base netlist is frozen at commit `e5d6200` (R14), and the synthesized netlists have not
changed since. Flow changes since then moved the layout and not the logic: for 1.0 a clock
buffer of its own for an early port register and the router's checker after the top's routed
repair (R16); for 1.1 the spare cells, the trunk rule below M4 and the routes again of wires
that end on a gcell line over a pin (R17). The base revision of 1.1 is the layout of R17, and
its ECO revision starts from it.

## Targets and results

Figures are from the runs named in the last column and recorded in `runs/`. Timing is at SS
(0.63 V, 100 C) and FF with 5% derates and the specification's uncertainty. Sign-off figures
come from `signoff run`, the others from the flow's own reports. Figures on paths through an
SRAM, and power and IR drop, rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base revision | 960 MHz, sign-off at SS and FF | bank: setup +135.1 ps, hold +4.9 ps; top: setup +43.5 ps, hold +8.0 ps | R17; R18 gives the same |
| Core clock, ECO revision | 1.0 GHz | bank: setup +93.4 ps, hold +4.9 ps; top: setup +22.7 ps, hold +8.0 ps; one round at each level, which found no path below its margin and changed 0 instances (0.00% of the base instances) | R17; R18 gives the same |
| Metal fix `mfix` (release 1.2) | `STATUS` bit 2 at 1.0 GHz, in metal alone | setup +23.1 ps at SS, hold +8.0 ps at FF (sign-off); spares only, 0 cells added, removed, moved or resized, 19 nets rerouted on M2 to M5, M6, M7, V5 and V6 unchanged; flat timing +18.4 ps at SS, +8.0 ps at FF | R18 |
| Flat timing across the hierarchy | no negative slack | 960 MHz: setup +39.1 ps at SS, hold +8.0 ps at FF, both modes; 1.0 GHz (ECO netlists): setup +18.3 ps at SS, hold +8.0 ps at FF, both modes | R17 |
| Sustained workload | at least 470 quads per 1,000 cycles at `BLEND_SAMPLES` = 4 | 486 | R03, every sign-off run |
| Testbench | every run passes on the RTL and the netlists | every run at both levels, RTL and gate level | R17 |
| Mutants | 26 of 30, 14 of 20 in control logic | bank 29 of 30 and 18 of 20 with the bank bench, 28 of 30 and 17 of 20 at a release, which counts the top bench alone; top 29 of 30 and 20 of 20 | R16, R17 |
| Coverage | 90% of lines and branches | 100% at both levels, in CI | `signoff run --only coverage` |
| Bank size | about 21,000 placed cells | 21,199 synthesized, 24,684 placed (396 spares) with 1,111 hold buffers | R17 |
| Top size | about 10,000 placed cells | 10,695 synthesized, 14,327 placed (252 spares) with 1,105 hold buffers; 95,481 synthesized cells over all levels (sign-off's count, buffers and ties aside) | R17 |
| SLVT share | at most 35% of cells per level | bank 0.1%, top 0.4% | R17 (`make check-final`) |
| Bank start utilization | 52% | 52% with taps (51.3% before) | R09 |
| Channels | at most 12 um | 10.80 um between north and south banks, 9.94 um beside the column | `make check-final` |
| Outline | about 1.6:1 | 369.792 x 231.120 um (1.600) | R10 |
| Clock skew at port registers | within 30 ps of their mean | bank 7.7 ps at SS, 7.3 ps at FF; top 22.9 ps at SS, 18.6 ps at FF (own check); ECO top 22.9 ps at SS, 18.6 ps at FF | R17 |
| Boundary registers against the banks' registers | balanced (our bound: 30 ps, judged on flat timing) | flat: the banks' registers are 10.3 ps earlier to 21.4 ps later than the top registers facing them at SS, 3.1 ps earlier to 22.8 ps later at FF | R17 |
| Static IR drop | 2.5% in all, 1.25% per level | bank 0.67%, top 0.88% | R17 |
| DRC, LVS | clean | 0 DRC and LVS passing at both levels and both revisions. Sign-off's `drc` checks a sample of the die's windows of at most 10 um: 36 of the bank's 143 and 178 of the top's 888 in a run; over the release run and the further draws 82 of 143 (bank) and 425 of 888 (top) | R17 |
| Sign-off | SIGNOFF PASS at every level | every level of both revisions, with `--release` (R17); the metal fix `fcu_mfix`, with `--release` (R18) | R17, R18 |

`BLEND_SAMPLES` is 4, the plan's value, because only 4 meets the locked throughput goal (R01).
At 2 the bench passes and gives 367 quads per 1,000 cycles (`make bench-blend2`, R13).

## Open items

Nothing of the three revisions' sign-off is open, and `signoff/pending` is empty. These
weaknesses are known and stay listed:

- The top's hold buffers rose from 815 (R16) to 1,105 (R17); release 1.2 traced the rise
  (R18, `flow/scripts/hold_compare.sh`). R16's databases were gone, so 1.0's top was built
  again at `9a73f82`: it came out with 725 hold buffers, not R16's 815, and the cause of that
  difference was not found. Against that rebuild, 1.1's top has 380 more. 201 of them serve the
  121 registers `u_join.g_lane[1].u_lane.pixel_color[*]`, which take bank 1's drained colors
  and had none before: the tree of 1.1 clocks those registers 22.4 ps later at the tree stage
  (median; lanes 0, 2 and 3 within 1.3 ps of 1.0), while the launch at bank 1's clock pin did
  not move, so paths that had 22.9 ps of hold slack (median) in 1.0 fell short before their
  buffers. 68 more serve
  `push_data` from `frag_color`, 52 scan links and 44 SRAM inputs, where the top clock's mean
  came 5.1 ps later (235.3 against 230.2 ps at FF) and the capture arrival moved with it. 314 of
  the 380 are added at the tree stage (611 against 925). For the next base revision the tree builder
  should hold each join lane's registers to the arrival of its bank's clock pin, as
  `flow/fcu/cts.tcl` already does for early port registers; this should keep most of lane 1's
  201 buffers off. It was neither tried nor applied, since it would change the 1.1 layouts.
- The top's port registers lie within 22.9 ps of their mean at SS (14.1 ps in R16), still
  inside the specification's 30 ps; the earliest is `u_join.g_lane[0].u_lane.pixel_color[8]_reg`.
- The bank's worst hold at FF fell from +8.0 ps to +4.9 ps in sign-off, on the scan input
  port path `scan_in[2]` to `u_pipeline.s3_pixel[1]_reg/SI`, which the flow's own report reads
  at +8.0 ps.
- The ECO revision's round at 1.0 GHz made no edit at either level in this release, so
  sign-off's `frozen` reads 0 rerouted nets for it. The incremental route of a real change is
  shown on a copy of the build, not in the release (R17: one cell swapped, 3 nets touched, 3
  rerouted).
- A route again of wires that end on a gcell line over a pin is a full `detailed_route` call,
  about seven minutes on the bank even for one net, and the bank's last such net comes back at
  the same spot after each pass (R17): the passes cost about half an hour of the bank's build
  for nothing.
- The router's checker after the top's routed repair leaves 98 markers, every one on the edge
  of its 3.99 um check tiles and none on the trunk rule (R17); sign-off's `routing` and `drc`
  pass. The count is a report, not a bar.
- Sign-off's `drc` checks a sample of windows: over the release run and the further draws of
  R17, the deck checked 82 of the bank's 143 windows and 425 of the top's 888. The rest of each die was not checked by the deck.
- A release run counts the top bench alone, so the bank's mutant survivors 16 and 104, which
  the bank bench catches (R11), survive there: the bank reads 28 of 30 and 17 of 20 at a
  release, still above the bars. Survivors 12, 92 and 96 cannot be caught at the bank's ports
  (R11), and the top's survivor 5 cannot be caught through the top (R11).
- Release 1.2's first run, which recorded `fcu_mfix` in `runs/signoff.csv`, was made on a copy
  of R17's build with the fix made on it, not as a full build from an empty folder; the
  release run from empty at `6650a3c` then passed `record` and made the same fix database byte
  for byte (R18).
- Sign-off allows at most 12 bench runs, so the new test `frag_stall_status` shares a run with
  the register test in `designs/fcu_mfix.json` (`+test=ahb,frag_stall_status`). CI runs it at
  RTL alone; the synthesized and final netlists are simulated in the release run.
- The new revision's core-side register `spare_g01_flop_0` meets hold at FF by +30.7 ps only
  with both of its group's buffers in series; with the condition's gates alone it read
  +1.4 ps. `spare_g01` has no buffer left for a later fix.
- The top's mutant survivor 5 (`u_bank3.frag_stall` stuck at 0) survives in `fcu_mfix` as in
  the other top runs.
- Every figure on a path through an SRAM, and power and IR drop, rest on typical-only SRAM
  views and are estimates (`doc/integration.rst`, Estimates and open items).

## Own checks

`signoff` is the project's sign-off. Our own scripts cover what it does not measure, and each has
been seen to fail on a bad copy of a real input (`make check-negative`, `make flat-timing-negative`).

| Check | Script | Target |
|---|---|---|
| SLVT share, final utilization, skew and insertion, port-register spread, pin listing (the boundary balance from the views is printed as an estimate, not judged) | `flow/scripts/check_final.py` (`make LEVEL=... check-final`) | finished level |
| Spare groups: each present with its mix, fixed, do-not-touch, inputs on their own ties, outputs open, flops on an ungated clock; farthest register from a group on its clock | `flow/scripts/check_spares.py` (in `make LEVEL=... check-final` and `eco-check`) | finished level |
| Floorplan, channels, pin sides and lanes, macro orientation, routing layers, scan structure | `flow/scripts/check_floorplan.py`, `ci_checks.tcl` | placed level, in CI |
| Flat timing, SS and FF, `func` and `shift`; boundary balance of each bank against the top registers that face it, on flat arrivals (30 ps) | `tests/flat/run.sh` (`make flat-timing`) | both finished levels |
| Scan shift through every chain | `tests/scan/run.sh` (`make scan-sim`) | both finished levels |
| Four-state reset simulation | `tests/xcheck/run.sh` (`make test-xcheck`) | RTL, in CI |
| ECO change count against the 3% budget, power grid unchanged | `eco/count_changes.py`, `eco/check_grid.py` (`make LEVEL=... eco-check`, negative cases `make eco-negative`) | each ECO level |
| Bench with the blender at two samples a cycle | `tests/blend2/run.sh` (`make bench-blend2`) | RTL |
| Metal fix: no marker of the router's checker on the fix's nets, shapes by layer against the start with M6, M7, V5 and V6 frozen, used spares exactly the mapping's and every other as in 1.1, change count, power grid, final checks, slack of the new paths | `eco/mfix/route_check.tcl`, `eco/mfix/compare_layers.py`, `flow/scripts/check_spares.py --mapping`, `eco/count_changes.py`, `eco/check_grid.py`, `flow/scripts/check_final.py`, `eco/mfix/new_paths.tcl` (`make LEVEL=fcu mfix-check`, negative cases `make LEVEL=fcu mfix-negative`) | `mfix` |
| New test of `STATUS` bit 2 at RTL, on the synthesized and final netlists, and failing on 1.1's RTL and final netlist | `tests/mfix/run.sh` (`make mfix-bench`, `mfix-bench-synth`, `mfix-bench-gate`, `mfix-bench-negative`) | `mfix`, at RTL in CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `bank/` (fcu_bank), `top/` (fcu datapath), `control/` (AHB-Lite slave, crossings, counters), `common/` (SRAM, clock gate and synchronizer wrappers) |
| `macros/` | our own behavioural models of the four SRAM masters |
| `tb/` | the self-checking top-level testbench, the bank bench at the partition's ports, and their transaction-level reference model |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | model tests, generated test vectors (`tests/cases/`), the four-state reset simulation, scan shift simulation, flat timing and the negative cases of the own checks |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages (`scripts/`) and each level's settings, floorplan, pins and grid (`fcu_bank/`, `fcu/`) |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface description, integration notes, design review |
| `eco/` | the ECO revision at 1.0 GHz: its constraints, the round script, the change count and grid comparison, its make targets; `eco/mfix/` the metal fix of release 1.2: the RTL and bench patches, the spare mapping, the connect, route and splice scripts, its checks and make targets |
| `runs/` | the table of runs and the records of runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with its
`sta`, Yosys with its built-in slang front end, Verilator 5, Icarus Verilog, GNU make, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model tests, four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the bank flow through scan stitching with the floorplan checks and their negative cases, and `signoff run --early` at both levels |
| `make signoff` (`SIGNOFF_FLAGS=--release` for a release run) | the whole rebuild of both levels to GDS, both sign-off runs and every own check with its negative cases, then the ECO revision's rounds, sign-off runs and checks; fails at the end if any step failed (`build/signoff/status.txt`) |
| `make LEVEL=fcu_bank gds views` | the bank to GDS and its abstract and timing views, one corner a session |
| `make LEVEL=fcu gds` | the top to GDS on the bank's views |
| `make LEVEL=... check-final` | the own checks of a finished level |
| `make flat-timing` | flat timing of the top with its four banks |
| `make scan-sim` | the scan shift simulation of every chain at both levels |
| `make eco-top` | the ECO revision at 1.0 GHz: the bank's rounds, its views, then the top's rounds on them |
| `make eco-signoff` | the ECO revision's sign-off at both levels, its own checks and flat timing at 1.0 GHz |
| `make handoff` (`REVISION=eco` for the ECO revision, `REVISION=mfix` for the metal fix) | the hand-off views of both levels and a manifest in `build/handoff/` |
| `make mfix` | the metal fix on a copy of the 1.0 GHz top (after `make eco-top`) |
| `make mfix-signoff` (`SIGNOFF_FLAGS=--release` for a release run) | the metal fix, its synthesized netlist, its sign-off run and every own check of the revision; fails at the end if any step failed (`build/signoff/mfix_status.txt`) |
| `make bench-blend2` | the top bench with the banks at `BLEND_SAMPLES` = 2 |

The flow's stages are synthesis, floorplan, global placement, spare cells, scan stitching,
placement, clock tree, global route, detailed route, a repair on the routed and extracted level
that routes its changes again, fill, the final database and the GDS. A stage reruns when the
content of its inputs changes. On 12 threads, in the build of R17, the bank took 82 minutes to
GDS with its views and the top 76 (R16: 34 and 54); the routes again of wires that end on a gcell
line over a pin take most of the difference, and other runs shared the machine for part of the
time. The whole `make signoff` took about three hours and 17 minutes in R16.
`build/` is never committed.
