# Rieti-FCU

Rieti-FCU is the deferred-blend fragment coalescing unit of a tile-based mobile GPU, one per shader
core, in the ASAP7 kit. It takes one 2x2 quad of shaded fragments per cycle, keeps up to four
fragments per pixel without blending them, lets opaque fragments remove what they hide, and blends
only what survives when the tile ends. The top level `fcu` holds the quad FIFO, distribution, tile
sequencer, MSAA resolve, two resolved-tile buffers, the writeback port and an AHB-Lite register
slave. Each of the four pixel positions of a quad has its own `fcu_bank` partition, one hardened
block placed four times. The design has 29 SRAM macros.

![Placed bank of release 2.0 with its SRAM clock gates](doc/images/fcu_bank_gates.png)

The picture shows the placed bank of release 2.0 (R20): the six SRAMs in dark blue along the west
edge with their pins facing east, the seven SRAM clock gates in magenta at the top of each
macro's east edge, beside its clock pin, the spare-cell groups in orange and the ports in green
on the east edge (gates and spares drawn 3 um larger than they are). It is made by
`flow/scripts/layout_image.py` from the placed DEF. `doc/images/fcu_place.png` shows the placed
top of release 1.1.

## Release 2.0

Release 2.0 is a new base revision with the function of release 1.2 at lower power.

- **`STATUS` bit 2 in the RTL.** The bit that release 1.2 made in metal on its revision `mfix`
  (the fragment port is held back) is now in `rtl/`, in both revisions. Releases 1.0 and 1.1
  read 0 there (interface description, section Status). The testbench is release 1.2's, with
  its stall test, and runs it in the base's own design descriptions.
- **Every SRAM clock gated by its access.** Each wrapper drives its macro's clock pins through
  a clock gate of its own (`rtl/common/fcu_macro_clock_gate.sv`, the kit's `ICGx5`, test
  enable `scan_en`): `clk` by `ce`, `rclk` by `ren`, `wclk` by `wen`. No pin is busy in more
  than 80% of the workload's cycles (the metadata read port is the busiest, 67.3%), so all 36
  are gated (R19). The gate is fixed within 10 um of its pin at the floorplan, and the tree
  step feeds it through a buffer of its own from the level of the register tree that keeps the
  pin's release 1.2 arrival, about 20 ps ahead of its registers.
- **Join lanes held to their banks.** At the top a leaf whose join-lane registers come more
  than 10 ps after their bank's registers is fed one level higher, where that helps.
- **Flow fixes.** The top's hold margin is its own (15 ps, which every release run had taken
  from the bank's make without saying so). The routes again of wires that end on a gcell line
  stop once the same ends come back. The routed repair and the final report read the
  parasitics before the SDC, as sign-off does, so the flow now sees the bank's hold on
  `scan_in[2]` as sign-off does.
- **Revision `mfix` left the tree.** It belongs to release 1.2 and is built from `6650a3c`. The
  metal-fix scripts stay in `eco/metal/` for the next fix, with their negative cases.

The locked limits, levels, clocks, modes, pins, outline, macro placement and spare cells are
release 1.2's, and so are the targets: SIGNOFF PASS at 960 MHz (base) and at 1.0 GHz (ECO
revision, at most 3% changed instances a level, no RTL change).

### Where the release stands

Release 2.0 is signed off. Its release run (R22: `make signoff THREADS=12
SIGNOFF_FLAGS=--release` on a fresh clone of `a521e92` with an empty build folder) gave SIGNOFF
PASS at every level of both revisions, with every figure within `record`'s 2% of the first full
run (R20), and every own check passed. `signoff/pending` is empty.

| Revision | Level | Verdict (`--release`) | Setup at SS | Hold at FF | Power at TT (goal) | Run |
|---|---|---|---|---|---|---|
| base, 960 MHz | `fcu_bank` | SIGNOFF PASS, 29 checks | +106.2 ps | +8.1 ps | 30.53 mW (33.7) | R22 |
| base, 960 MHz | `fcu` | SIGNOFF PASS, 30 checks | +42.0 ps | +8.1 ps | 151.17 mW (169.3) | R22 |
| ECO, 1.0 GHz | `fcu_bank_eco` | SIGNOFF PASS, 30 checks | +64.5 ps | +8.1 ps | 31.25 mW (34.7) | R22 |
| ECO, 1.0 GHz | `fcu_eco` | SIGNOFF PASS, 31 checks | +21.2 ps | +8.1 ps | 154.65 mW (174.2) | R22 |

Each ECO round at 1.0 GHz found no path below its margin and changed 0 instances at either
level (0.00% of the base's, budget 3%). Flat timing passed at both targets: setup +34.5 ps at SS
and hold +8.1 ps at FF at 960 MHz, +13.7 ps and +8.1 ps at 1.0 GHz, with no slew miss. The top
now buffers the net into `u_bank2/scan_in[2]`, which the bank views' 250 ps input limit brought
to its timer's notice (R20 had 348.7 ps there).

The power figures below come from the first full run (R20), which the release run reproduced
within 0.05 mW.

Power at TT on the locked workload, the same activity as release 1.2's, against the
prediction made from the access counts before any layout (R19). A top counts each bank at its
own run's figure.

| Level | Release 1.2 (R18) | Predicted | Release 2.0 (R20) | Change |
|---|---|---|---|---|
| `fcu_bank` | 42.14 mW | 30.62 mW | 30.53 mW | -27.6% |
| `fcu` with its banks | 211.69 mW | 151.52 mW | 151.13 mW | -28.6% |
| `fcu_bank_eco` | 43.35 mW | 31.34 mW | 31.25 mW | -27.9% |
| `fcu_eco` with its banks | 217.73 mW | 155.00 mW | 154.61 mW | -29.0% |

By group, from sign-off's instance listing (`flow/scripts/power_groups.py`). The macro clock
pins are counted at the typical view's 1.345 pJ an edge in the cycles in which they run, and the
rest of each macro's listed power stands beside them.Release 1.2's figures come from its layouts rebuilt at `a156840` with
`make LEVEL=fcu_bank gds views` and `make LEVEL=fcu gds HOLD_MARGIN=15` and a sign-off run of
`power` alone on each, which gave 42.14 mW for the bank and 43.14 mW for the top's own cells,
R18's figures; the top's banks are counted at 42.14 mW each.

| Group | bank 1.2 | bank 2.0 | top 1.2 | top 2.0 |
|---|---|---|---|---|
| macro clock pins | 18.08 mW | 6.48 mW | 20.66 mW | 6.42 mW |
| other macro power | 0.87 mW | 0.87 mW | 0.68 mW | 0.69 mW |
| fixed power per macro (limits, for IR drop) | 12.50 mW | 12.50 mW | 14.00 mW | 14.00 mW |
| clock tree and gates | 4.18 mW | 4.18 mW | 3.72 mW | 3.81 mW |
| registers | 4.34 mW | 4.34 mW | 3.18 mW | 3.18 mW |
| logic | 2.17 mW | 2.16 mW | 0.90 mW | 0.90 mW |
| banks | | | 168.55 mW | 122.12 mW |
| total | 42.14 mW | 30.53 mW | 211.69 mW | 151.13 mW |

The saving is the macro clock pins' alone: 11.60 mW in the bank against 11.52 mW predicted, and
14.24 mW in the top's own region against 14.11 mW. The clock tree with the gates and their
buffers draws 4.18 mW in the bank, as in 1.2, and 0.09 mW more at the top.

These figures rest on the SRAMs' typical-only views, whose energy per clock edge is itself an
estimate. A real macro gates its own array on its enable, so on silicon the saving would be
smaller and would come mostly from the clock pin and the tree.

Hold buffers (the flow's final report): bank 905 and top 742, against 1,111 and 1,105 in
release 1.1 and 1.2 (R17). The top's join lanes now lie within 9 ps of their banks at SS, and
its port registers within 13.0 ps of their mean (22.9 ps in R17).

## Releases

Each release is rebuilt by one command on a clean checkout of its commit with an empty build
folder: `make signoff THREADS=12 SIGNOFF_FLAGS=--release`. It builds every level of every
revision of the release, signs each off with `--release` and runs every own check, and
`make handoff` (`REVISION=eco` for the ECO revision) then writes the hand-off views. Until
release 2.0 the top took its hold margin of 15 ps from the bank's make in that command, so a top
built alone with `make LEVEL=fcu gds` came out otherwise (725 hold buffers against 815 at
`9a73f82`); the layouts alone are rebuilt with `make LEVEL=fcu_bank gds views THREADS=12` and
`make LEVEL=fcu gds THREADS=12 HOLD_MARGIN=15` from an empty folder. From 2.0 the top sets the
margin itself.

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | `9a73f82` | R16 | base revision at 960 MHz and ECO revision at 1.0 GHz, both signed off with `--release` |
| 1.1 | `838e801` | R17 | spare cells, routes that touch only what they change, trunk rule below M4, boundary balance on flat timing |
| 1.2 | `6650a3c` | R18 | revision `mfix`: `STATUS` bit 2 in metal alone on the 1.0 GHz top, with `make handoff REVISION=mfix`; base and ECO revisions as in 1.1, byte for byte |
| 2.0 | `a521e92` | R22 (R19, R20 before it) | new base revision: `STATUS` bit 2 in the RTL, every SRAM clock gated by its access, join lanes held to their banks, the flow fixes above; base and ECO revisions |

Release 1.2's revision `mfix` is built only at `6650a3c`, and `make handoff REVISION=mfix` there
writes its hand-off views. R16 to R18 give each earlier release's figures, and R18 also the
trace of the top's hold buffers that this release acts on.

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

Release 2.0 is a new base revision and opens the RTL once more, at `5c7531a`: `STATUS` bit 2
and the SRAM clock gates, and nothing else. Its synthesized netlists differ from 1.2's by the
gates, the stall bit's three flops and what synthesis made of them (bank 21,167 cells against
21,199, top 10,696 against 10,695). The ECO revision at 1.0 GHz starts from the new base, and
the rule of the ECO revision stays: no RTL change.

## Targets and results

Figures are from the runs named in the last column and recorded in `runs/`. Timing is at SS
(0.63 V, 100 C) and FF with 5% derates and the specification's uncertainty. Sign-off figures
come from `signoff run`, the others from the flow's own reports. Figures on paths through an
SRAM, and power and IR drop, rest on the SRAMs' typical-only views and are estimates. R22 is
release 2.0's release run and R20 its first full run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base revision | 960 MHz, sign-off at SS and FF | bank: setup +106.2 ps, hold +8.1 ps; top: setup +42.0 ps, hold +8.1 ps | R22 |
| Core clock, ECO revision | 1.0 GHz | bank: setup +64.5 ps, hold +8.1 ps; top: setup +21.2 ps, hold +8.1 ps; one round at each level, which found no path below its margin and changed 0 instances (0.00% of the base instances) | R22 |
| Power at TT on the workload | at least 20% below release 1.2 (our goals, in each level's configuration) | bank 30.53 mW (goal 33.7, 1.2: 42.14), top with its banks 151.13 mW (goal 169.3, 1.2: 211.69); ECO bank 31.25 mW (goal 34.7), ECO top 154.61 mW (goal 174.2) | R20 |
| Flat timing across the hierarchy | no negative slack | 960 MHz: setup +34.5 ps at SS, hold +8.1 ps at FF; 1.0 GHz: +13.7 ps and +8.1 ps; both modes, no slew, capacitance or fanout miss | R22 |
| Sustained workload | at least 470 quads per 1,000 cycles at `BLEND_SAMPLES` = 4 | 486 | R03, every sign-off run |
| Testbench | every run passes on the RTL and the netlists | every run at both levels, RTL and gate level | R22 |
| Mutants | 26 of 30, 14 of 20 in control logic | bank 29 of 30 and 18 of 20 with the bank bench; top 28 of 30 and 20 of 20 | CI runs of `signoff run --only mutants` on `5c7531a` |
| Coverage | 90% of lines and branches | 100% at both levels, in CI | `signoff run --only coverage` |
| Bank size | about 21,000 placed cells | 21,167 synthesized, 24,304 placed with 906 hold buffers (flow count) | R22 |
| Top size | about 10,000 placed cells | 10,696 synthesized, 13,822 placed with 801 hold buffers (flow count) | R22 |
| SLVT share | at most 35% of cells per level | bank 0.2%, top 0.4% | R20 (`make check-final`) |
| SRAM clock gates | beside their pins, slew within sign-off's 60 ps at TT | 3.6 to 4.9 um from the pins; slew 41.4 to 43.5 ps at TT; enable paths +188.6 ps (bank) and +271.5 ps (top) at SS and 960 MHz, +147.0 and +229.8 ps at 1.0 GHz | R19, R20 |
| Bank start utilization | 52% | 52% with taps (51.3% before) | R09 |
| Channels | at most 12 um | 10.80 um between north and south banks, 9.94 um beside the column | `make check-final` |
| Outline | about 1.6:1 | 369.792 x 231.120 um (1.600) | R10 |
| Clock skew at port registers | within 30 ps of their mean | bank 10.9 ps at SS; top 13.4 ps at SS, 9.7 ps at FF (own check) | R22 |
| Static IR drop | 2.5% in all, 1.25% per level | passes sign-off's `ir` at both levels | R22 |
| DRC, LVS | clean | sign-off's `drc` (a sample of windows) and `lvs` pass at both levels | R22 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at all four levels with `--release` | R22 |

`BLEND_SAMPLES` is 4, the plan's value, because only 4 meets the locked throughput goal (R01).
At 2 the bench passes and gives 367 quads per 1,000 cycles (`make bench-blend2`, R13).

## Open items

`signoff/pending` is empty. These items are open or known, and stay listed:

- The top's repair took 801 hold buffers in the release run against 742 in R20, and the top's
  setup at SS fell from +46.3 to +42.0 ps. Both stay within `record`'s 2%, and the cause was not
  traced (R22).
- The router's checker after the top's routed repair leaves 112 markers, which sign-off's
  `routing` and `drc` pass (R22).
- Sign-off's mutants run on the RTL as synthesis reads it, so the wrappers' clock check does not
  take part. Survivors at a full run: the top's 25 (a macro gate's test enable inverted) and 5
  (`u_bank3.frag_stall` stuck at 0), and the bank's 13 (the blender gate's test enable stuck at
  1, R11's survivor 12) with 92 and 96 (R11). A gate whose test enable is wrong runs the clock
  in extra cycles and changes no stored value, so no output shows it.
- Sign-off's `drc` checks a sample of windows of each die, not all of them (R17).
- The bench `tb/fcu_reset_tb.sv` (counter loads just before a core reset, R24) is an extra bench
  of `fcu`, which sign-off's coverage and mutants run but its bench and gate-level checks do not.
  It ran on the RTL only.
- The bank's register tree has 45.8 ps of skew at SS (27 ps in 1.2): the fixed gates change the
  placement, and registers that were early before any gate was connected remain so (R19). Port
  registers lie within 10.9 ps of their mean.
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
| SRAM clock gates: each macro clock pin driven by a gate of its own, fixed within 10 um of the pin | `flow/scripts/check_floorplan.py` (negative case `macro_gate` in `make LEVEL=fcu_bank check-negative-placed`) | placed level, in CI |
| SRAM clock pins at the tree stage: arrival against its target, gate delay and pin slew at SS, TT and FF, enable paths and SRAM read paths at SS at 960 MHz and 1.0 GHz | `flow/scripts/macro_clock_report.tcl` (`reports/4_cts_macro_gates.txt`, made before global route) | each level's tree stage |
| Gated clocks pulse exactly in the cycles that their enables ask for | a check in `rtl/common/fcu_clock_gate.sv` and `fcu_macro_clock_gate.sv`, in every RTL bench run | RTL |
| Access counts of every SRAM clock pin in the workload, and the power they predict | `tests/power/run.sh`, `flow/scripts/power_prediction.py` | RTL |
| Power by group from sign-off's instance listing | `flow/scripts/power_groups.py` | a sign-off run |
| Metal fix: no marker of the router's checker on the fix's nets, shapes by layer with the frozen layers unchanged, used spares exactly the mapping's, slack of the new paths | `eco/metal/route_check.tcl`, `eco/metal/compare_layers.py`, `flow/scripts/check_spares.py --mapping`, `eco/metal/new_paths.tcl`; negative cases on the 1.0 GHz top with a test mapping (`make metal-fix-negative`, in `make signoff`) | the next metal fix |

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
| `eco/` | the ECO revision at 1.0 GHz: its constraints, the round script, the change count and grid comparison, its make targets; `eco/metal/` the scripts of a metal-only fix (connection, route of the changed nets on M2 to M5, splice, layer comparison, picture) and their negative cases |
| `runs/` | the table of runs and the records of runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD with its
`sta`, Yosys with its built-in slang front end, Verilator 5, Icarus Verilog, GNU make, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model tests, four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the fault runs of `tests/faults/run.sh` (a named bench run must pass on the RTL and fail on a copy with a one-line fault that once passed every CI test, R24), the bank flow through scan stitching with the floorplan checks and their negative cases, and `signoff run --early` at both levels |
| `make signoff` (`SIGNOFF_FLAGS=--release` for a release run) | the whole rebuild of both levels to GDS, both sign-off runs and every own check with its negative cases, then the ECO revision's rounds, sign-off runs and checks, and the metal-fix checks' negative cases; fails at the end if any step failed (`build/signoff/status.txt`) |
| `make LEVEL=fcu_bank gds views` | the bank to GDS and its abstract and timing views, one corner a session |
| `make LEVEL=fcu gds` | the top to GDS on the bank's views |
| `make LEVEL=... check-final` | the own checks of a finished level |
| `make flat-timing` | flat timing of the top with its four banks |
| `make scan-sim` | the scan shift simulation of every chain at both levels |
| `make eco-top` | the ECO revision at 1.0 GHz: the bank's rounds, its views, then the top's rounds on them |
| `make eco-signoff` | the ECO revision's sign-off at both levels, its own checks and flat timing at 1.0 GHz |
| `make handoff` (`REVISION=eco` for the ECO revision) | the hand-off views of both levels and a manifest in `build/handoff/` |
| `make metal-fix-negative` | the negative cases of the metal-fix checks on the 1.0 GHz top (after `make eco-top`) |
| `bash tests/power/run.sh` | the access counts of every SRAM clock pin in the workload (`build/power/access_counts.txt`) |
| `make bench-blend2` | the top bench with the banks at `BLEND_SAMPLES` = 2 |

The flow's stages are synthesis, floorplan, global placement, spare cells, scan stitching,
placement, clock tree, global route, detailed route, a repair on the routed and extracted level
that routes its changes again, fill, the final database and the GDS. A stage reruns when the
content of its inputs changes. On 12 threads, in the release run of release 2.0 (R22) on a quiet
machine, the bank took 60 minutes to GDS with its views and the top 94, and the whole command 4 h
29 min (R20, with other runs sharing the machine: 88 and 69; R17: 82 and 76; R16: 34 and 54).
`build/` is never committed.
