# Rieti-FCU

Rieti-FCU is the deferred-blend fragment coalescing unit of a tile-based mobile GPU, one per shader
core, in the ASAP7 kit. It takes one 2x2 quad of shaded fragments per cycle, keeps up to four
fragments per pixel without blending them, lets opaque fragments remove what they hide, and blends
only what survives when the tile ends. The top level `fcu` holds the quad FIFO, distribution, tile
sequencer, MSAA resolve, two resolved-tile buffers, the writeback port and an AHB-Lite register
slave. Each of the four pixel positions of a quad has its own `fcu_bank` partition, one hardened
block placed four times. The design has 29 SRAM macros.

![Placed fcu](doc/images/fcu_place.png)

The picture shows the placed top of the release run (R16), whose placement equals that of R14
byte for byte: the four banks, drawn from their abstracts, in the corners, the resolved-tile
buffers at the north end of the column, the quad FIFO above the south strip, and the AHB port
buffers and repeaters in the channel between banks 0 and 2. It is made by
`flow/scripts/layout_image.py` from the placed DEF; on the final DEF the fill covers every row.

## Release 1.0

Release 1.0 is the design built from commit `9a73f82`. One `make signoff THREADS=12
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with an empty build folder,
built both levels, signed off both revisions at every level with `--release`, and ran every
own script (R16). The commits after it add the run's record, the figures of this page and the
documents, and change no input of the build.

| Revision | Level | Verdict (`--release`) | Setup at SS | Hold at FF | Run |
|---|---|---|---|---|---|
| base, 960 MHz | `fcu_bank` | SIGNOFF PASS, 29 checks | +151.1 ps | +8.0 ps | R16 |
| base, 960 MHz | `fcu` | SIGNOFF PASS, 30 checks | +44.1 ps | +7.6 ps | R16 |
| ECO, 1.0 GHz | `fcu_bank_eco` | SIGNOFF PASS, 30 checks | +109.4 ps | +8.0 ps | R16 |
| ECO, 1.0 GHz | `fcu_eco` | SIGNOFF PASS, 31 checks | +22.7 ps | +7.9 ps | R16 |

Every own script passed in the same run: the own checks of both levels and both revisions
(SLVT share, utilization and channels, skew and insertion, port-register spread, boundary
balance, pin order), their negative cases, the four-state reset simulation, scan shift through
every chain, flat timing of both revisions at SS and FF in `func` and `shift`, and the ECO
revision's change count and grid comparison. Each ECO round is within the 3% budget: the bank's
round changed nothing and the top's added two buffers (R16). The records that `record` compared
against are those of R14 and R15, and every figure lay within the check's bounds; `--record`
runs of the two top configurations on the same build then renewed their rows (R16).

The hand-off views of both revisions were built in the same clean checkout from the run's
databases with `make handoff` and `make handoff REVISION=eco`, each with its manifest (R16).

What is open is listed under Open items below.

## RTL and netlist freeze

The RTL is frozen at commit `a6d211b`, and the outlines and pins are fixed with it: the bank's
core at 125.28 x 97.20 um and the top's die at 369.792 x 231.120 um (1.600:1), derived in the
specification, section Outline at RTL freeze. One RTL change followed, at `cdef1bc`, for the
gate-level arming of the simulation checks. It lies under `ifndef SYNTHESIS`, and the
synthesized netlists of both levels did not change (R13).

The base netlist is frozen at commit `e5d6200` (R14), and the synthesized netlists have not
changed since. Two later flow changes moved the top's layout and not its logic (R16): an early
port register got a clock buffer of its own, which took the port registers' spread from 29.5 ps
to 14.1 ps at SS, and the top's routed repair now ends with the router's checker, which removed
a corner spacing that sign-off's `routing` and `drc` had found on a scratch build. The base
revision is the layout of the release run at `9a73f82`, and the ECO revision starts from it.

## Targets and results

Figures are from the runs named in the last column and recorded in `runs/`. Timing is at SS
(0.63 V, 100 C) and FF with 5% derates and the specification's uncertainty. Sign-off figures
come from `signoff run`, the others from the flow's own reports. Figures on paths through an
SRAM, and power and IR drop, rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base revision | 960 MHz, sign-off at SS and FF | bank: setup +151.1 ps, hold +8.0 ps; top: setup +44.1 ps, hold +7.6 ps | R16 |
| Core clock, ECO revision | 1.0 GHz | bank: setup +109.4 ps, hold +8.0 ps (one round, no edit); top: setup +22.7 ps, hold +7.9 ps (one round, two added buffers, 0.01% of the base instances) | R16 |
| Flat timing across the hierarchy | no negative slack | 960 MHz: setup +35.3 ps at SS, hold +7.6 ps at FF; 1.0 GHz (ECO netlists): setup +13.7 ps at SS, hold +7.9 ps at FF; both modes | R16 |
| Sustained workload | at least 470 quads per 1,000 cycles at `BLEND_SAMPLES` = 4 | 486 | R03, every sign-off run |
| Testbench | every run passes on the RTL and the netlists | every run at both levels, RTL and gate level | R16 |
| Mutants | 26 of 30, 14 of 20 in control logic | bank 29 of 30 and 18 of 20 with the bank bench, 28 of 30 and 17 of 20 at a release, which counts the top bench alone; top 29 of 30 and 20 of 20 | R14, R16 |
| Coverage | 90% of lines and branches | 100% at both levels, in CI | `signoff run --only coverage` |
| Bank size | about 21,000 placed cells | 21,199 synthesized, 24,289 placed with 1,105 hold buffers | R16 |
| Top size | about 10,000 placed cells | 10,695 synthesized, 13,768 placed with 815 hold buffers; 95,481 cells over all levels | R16 |
| SLVT share | at most 35% of cells per level | bank 0.1%, top 0.4% | R16 (`make check-final`) |
| Bank start utilization | 52% | 52% with taps (51.3% before) | R09 |
| Channels | at most 12 um | 10.80 um between north and south banks, 9.94 um beside the column | `make check-final` |
| Outline | about 1.6:1 | 369.792 x 231.120 um (1.600) | R10 |
| Clock skew at port registers | within 30 ps of their mean | bank 12.5 ps; top 14.1 ps at SS, 11.2 ps at FF; ECO top 14.0 ps at SS, 11.4 ps at FF | R16 |
| Boundary registers against the banks' registers | balanced (our bound: 30 ps) | flat: banks 2.1 to 19.3 ps later at SS, 9.1 to 21.3 ps at FF | R16 |
| Static IR drop | 2.5% in all, 1.25% per level | bank 0.67%, top 0.88% | R16 |
| DRC, LVS | clean | 0 DRC and LVS passing at both levels and both revisions | R16 |
| Sign-off | SIGNOFF PASS at every level | every level of both revisions, with `--release` | R16 |

`BLEND_SAMPLES` is 4, the plan's value, because only 4 meets the locked throughput goal (R01).
At 2 the bench passes and gives 367 quads per 1,000 cycles (`make bench-blend2`, R13).

## Open items

Nothing of the two revisions' sign-off is open, and `signoff/pending` is empty. These
weaknesses are known and stay listed:

- The own check of boundary balance reads the banks' insertion from their timing views, and at
  SS it reads about 10 to 30 ps kinder than flat timing: bank 0's boundary registers read
  9.5 ps ahead of the bank from the views and 19.3 ps ahead in flat timing (R16). Flat timing
  is the truth, and it passes setup and hold in both revisions.
- Most of the top's hold buffers sit on the port registers' D pins behind the fragment inputs
  (504 of 815 in R13's breakdown); R13 gives the cause.
- A release run counts the top bench alone, so the bank's mutant survivors 16 and 104, which
  the bank bench catches (R11), survive there: the bank reads 28 of 30 and 17 of 20 at a
  release, still above the bars. Survivors 12, 92 and 96 cannot be caught at the bank's ports
  (R11), and the top's survivor 5 cannot be caught through the top (R11).
- The router's checker after the top's routed repair leaves markers that sign-off's `routing`
  and `drc` pass (64 in R16), and the router leaves 18 on the clock trunk's own double-spacing
  rule. The count is a report, not a bar; sign-off judges the layout.
- The ECO top's round added two cells, but its route moved the wires of 5,240 nets, as the
  router moves neighbours and trunks; `frozen` passes, and sign-off times the routed result.
- Every figure on a path through an SRAM, and power and IR drop, rest on typical-only SRAM
  views and are estimates (`doc/integration.rst`, Estimates and open items).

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
| `make signoff` (`SIGNOFF_FLAGS=--release` for a release run) | the whole rebuild of both levels to GDS, both sign-off runs and every own check with its negative cases, then the ECO revision's rounds, sign-off runs and checks; fails at the end if any step failed (`build/signoff/status.txt`) |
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
inputs changes. On 12 threads, in the release run of R16, the bank took about 34 minutes to GDS
and the top about 54 minutes with the router's checker, and the whole `make signoff` with the ECO revision about three hours and 17 minutes.
`build/` is never committed.
