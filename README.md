# Rieti-FCU

Rieti-FCU is the deferred-blend fragment coalescing unit of a tile-based mobile GPU, one per shader
core, in the ASAP7 kit. It takes one 2x2 quad of shaded fragments per cycle, keeps up to four
fragments per pixel without blending them, lets opaque fragments remove what they hide, and blends
only what survives when the tile ends. The top level `fcu` holds the quad FIFO, distribution, tile
sequencer, MSAA resolve, two resolved-tile buffers, the writeback port and an AHB-Lite register
slave. Each of the four pixel positions of a quad has its own `fcu_bank` partition, one hardened
block placed four times. The design has 29 SRAM macros.

![Placed fcu](doc/images/fcu_place.png)

The picture shows the placed top of the clean sign-off run (R14): the four banks, drawn from
their abstracts, in the corners, the resolved-tile buffers at the north end of the column, the
quad FIFO above the south strip, and the AHB port buffers and repeaters in the channel between
banks 0 and 2. It is made by `flow/scripts/layout_image.py`.

## Status

The base revision at 960 MHz is signed off at both levels.

One `make signoff` from a clean checkout at commit `e5d6200` with an empty build folder built both
levels to GDS and passed every own script (R14). `fcu_bank` gave SIGNOFF PASS there, and again
with `--release`. `fcu` passed every design check there but ended SIGNOFF FAIL on two items of
bookkeeping: a pending row for `gatesim`, which no longer failed, and the recorded cell area,
which the hold-buffer work had moved by 2.7%. With the row removed and the figures recorded
(commits `6e2d0e7` and `55c3ff3`, scripts unchanged), the top's sign-off on the same build
gives SIGNOFF PASS with `--release` (30 checks, every figure within the record). A full
`make signoff` at the latest commit has not been run.

The ECO revision at 1.0 GHz ran inside the same clean run (R15). Its bank, one round with no
edit, gives SIGNOFF PASS at 1.0 GHz. Its top, one round that added one cell (0.01%), passed 29
sign-off checks and failed `frozen` and `record`: the frozen start was the base's DEF, from
which the check read the top's core as the extent of its rows, and the top had no recorded
figures. The start is now the base database (commit `1ffd1fb`), with which `frozen` passes on
the same round. `signoff run signoff/fcu_eco.toml --record` on that round then gave SIGNOFF PASS at 1.0 GHz (30 checks, setup +20.4 ps at SS, hold +8.3 ps at FF) and wrote its figures. The ECO top's port registers lie 30.2 ps from their mean at SS,
over the specification's 30 ps by 0.2 ps on the frozen tree, which stands in `signoff/pending`.
Flat timing of the ECO netlists at 1.0 GHz passes in both modes (setup +12.1 ps at SS, hold
+8.0 ps at FF). No release has been named.

## RTL and netlist freeze

The RTL is frozen at commit `a6d211b`, and the outlines and pins are fixed with it: the bank's
core at 125.28 x 97.20 um and the top's die at 369.792 x 231.120 um (1.600:1), derived in the
specification, section Outline at RTL freeze. One RTL change followed, at `cdef1bc`, for the
gate-level arming of the simulation checks. It lies under `ifndef SYNTHESIS`, and the
synthesized netlists of both levels did not change (R13).

The base netlist is frozen at commit `e5d6200`: the netlists, layouts and flow scripts of that
clean run are those of the base revision and the start of the ECO revision. Later commits
change records, documents and the sign-off bookkeeping only.

## Targets and results

Figures are from the runs named in the last column and recorded in `runs/`. Timing is at SS
(0.63 V, 100 C) and FF with 5% derates and the specification's uncertainty. Sign-off figures
come from `signoff run`, the others from the flow's own reports. Figures on paths through an
SRAM, and power and IR drop, rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base revision | 960 MHz, sign-off at SS and FF | bank: setup +151.1 ps, hold +8.0 ps; top: setup +41.8 ps, hold +8.0 ps (`slack` passes at both levels) | R14 |
| Core clock, ECO revision | 1.0 GHz | bank: setup +109.4 ps, hold +8.0 ps (SIGNOFF PASS); top: setup +20.4 ps, hold +8.3 ps in its round's timing, `slack` passing in its sign-off | R15 |
| Flat timing across the hierarchy | no negative slack | 960 MHz: setup +32.9 ps at SS, hold +8.0 ps at FF; 1.0 GHz (ECO netlists): +12.1 ps and +8.0 ps; both modes | R14, R15 |
| Sustained workload | at least 470 quads per 1,000 cycles at `BLEND_SAMPLES` = 4 | 486 | R03, both sign-off runs |
| Testbench | every run passes on the RTL and the netlists | every run at both levels, RTL and gate level, and the bank bench's nine runs | R14 |
| Mutants | 26 of 30, 14 of 20 in control logic | bank 29 of 30 and 18 of 20; top 29 of 30 and 20 of 20 | R11, R14 |
| Coverage | 90% of lines and branches | 100% at both levels, in CI | `signoff run --only coverage` |
| Bank size | about 21,000 placed cells | 21,199 synthesized, 24,289 placed with 1,105 hold buffers | R14 |
| Top size | about 10,000 placed cells | 10,695 synthesized, 13,766 placed with 815 hold buffers; 95,481 cells over all levels | R14 |
| SLVT share | at most 35% of cells per level | bank 0.1%, top 0.4% | R14 (`make check-final`) |
| Bank start utilization | 52% | 52% with taps (51.3% before) | R09 |
| Channels | at most 12 um | 10.80 um between north and south banks, 9.94 um beside the column | `make check-final` |
| Outline | about 1.6:1 | 369.792 x 231.120 um (1.600) | R10 |
| Clock skew at port registers | within 30 ps of their mean | bank 12.5 ps; top 29.5 ps at SS, 17.2 ps at FF; ECO top 30.2 ps at SS, failing (pending) | R14, R15 |
| Boundary registers against the banks' registers | balanced (our bound: 30 ps) | flat: banks 2.7 to 19.7 ps later at SS, 9.6 to 21.6 ps at FF | R14 |
| Static IR drop | 2.5% in all, 1.25% per level | bank 0.67%, top 0.88% | R14 |
| DRC, LVS | clean | 0 DRC and LVS passing at both levels | R14 |
| Sign-off | SIGNOFF PASS at every level | base: `fcu_bank` PASS (also `--release`), `fcu` PASS with `--release` once recorded (FAIL in the clean run on a stale pending row and the record only); ECO: `fcu_bank_eco` PASS; `fcu_eco` FAIL in the clean run on `frozen` (DEF start) and `record` only, PASS at 1.0 GHz once the start is the base database and the figures recorded | R14, R15 |

`BLEND_SAMPLES` is 4, the plan's value, because only 4 meets the locked throughput goal (R01).
At 2 the bench passes and gives 367 quads per 1,000 cycles (`make bench-blend2`, R13).

## Own checks

`signoff` is the project's sign-off. Our own scripts cover what it does not measure, and each has
been seen to fail on a bad copy of a real input (`make check-negative`, `make flat-timing-negative`).

| Check | Script | Target |
|---|---|---|
| SLVT share, final utilization, skew and insertion, port-register spread, boundary balance, pin listing | `flow/scripts/check_final.py` (`make LEVEL=... check-final`) | finished level |
| Floorplan, channels, pin sides and lanes, macro orientation, routing layers, scan structure | `flow/scripts/check_floorplan.py`, `ci_checks.tcl` | placed level, in CI |
| Flat timing, SS and FF, `func` and `shift` | `tests/flat/run.sh` (`make flat-timing`) | both finished levels |
| Scan shift through every chain | `tests/scan/run.sh` (`make scan-sim`) | both finished levels |
| Four-state reset simulation | `tests/xcheck/run.sh` (`make test-xcheck`) | RTL, in CI |
| ECO change count against the 3% budget, power grid unchanged | `eco/count_changes.py`, `eco/check_grid.py` (`make LEVEL=... eco-check`, negative cases `make eco-negative`) | each ECO level |
| Bench with the blender at two samples a cycle | `tests/blend2/run.sh` (`make bench-blend2`) | RTL |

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
| `eco/` | the ECO revision at 1.0 GHz: its constraints, the round script, the change count and grid comparison, its make targets |
| `runs/` | the table of runs and the records of runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with its
`sta`, Yosys with its built-in slang front end, Verilator 5, Icarus Verilog, GNU make, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model tests, four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the bank flow through scan stitching with the floorplan checks and their negative cases, and `signoff run --early` at both levels |
| `make signoff` | the whole rebuild of both levels to GDS, both sign-off runs and every own check with its negative cases, then the ECO revision's rounds, sign-off runs and checks; fails at the end if any step failed (`build/signoff/status.txt`) |
| `make LEVEL=fcu_bank gds views` | the bank to GDS and its abstract and timing views, one corner a session |
| `make LEVEL=fcu gds` | the top to GDS on the bank's views |
| `make LEVEL=... check-final` | the own checks of a finished level |
| `make flat-timing` | flat timing of the top with its four banks |
| `make scan-sim` | the scan shift simulation of every chain at both levels |
| `make eco-top` | the ECO revision at 1.0 GHz: the bank's rounds, its views, then the top's rounds on them |
| `make eco-signoff` | the ECO revision's sign-off at both levels, its own checks and flat timing at 1.0 GHz |
| `make handoff` (`REVISION=eco` for the ECO revision) | the hand-off views of both levels and a manifest in `build/handoff/` |
| `make bench-blend2` | the top bench with the banks at `BLEND_SAMPLES` = 2 |

The flow's stages are synthesis, floorplan, global placement, scan stitching, placement, clock
tree, global route, detailed route, a repair on the routed and extracted level that routes its
changes again, fill, the final database and the GDS. A stage reruns when the content of its
inputs changes. On 12 threads, in the clean run of R14,
the bank took about 37 minutes to GDS and the top about 48, and the whole `make signoff` with
the ECO revision about three hours. `build/` is never committed.
