R13 Closure of the base revision: gatesim, clock balance, port registers, hold buffers
======================================================================================

The first full pass (R09, R10) left the top at SIGNOFF OPEN with ``gatesim`` failing, two own
checks failing (boundary balance and port-register spread) and 2,248 and 1,568 hold buffers in
the bank and the top. This record follows each class to its cause. The figures of the final
databases are those of the clean run in R14.

Gatesim
-------

Gate-level runs of the top from random starts stopped 4 ns in on the bank's drain assertion
(R10). The checks armed on the first low cycle of their reset, and the reset synchronizer and
the registers behind it show a few random low cycles before the real reset arrives. Every
simulation-only check block (17 of them, in 16 RTL files) now arms once its reset has been low
for eight cycles in a row. The change is under ``ifndef SYNTHESIS`` and the synthesized netlists
of both levels are byte for byte the same as before it (``make synth`` at 18efe35 and at
cdef1bc)::

   5ae4796791d12159f24348b5f78cca4add5ef458d1a1a3212e7f8bd61a4c4a50  fcu_bank/1_synth.v (both)
   9966333c02f9377d6069a6d7d60fef335b0f42b13773e056dcd9224cd2be1212  fcu/1_synth.v (both)

The content stamps therefore call for no stage after synthesis. This machine started from an
empty build folder, so every stage ran anyway.

Hold buffers
------------

``flow/scripts/hold_report.tcl`` follows every hold buffer chain to the pins that it serves and
names their class. On the bank's tree stage of the R09 scripts it found 2,157 buffers (2,248
after routing)::

   hold buffers 2157 in 1564 chains
     scan link (shift)                                               909
     SRAM input                                                      520
     register D                                                      267
     SRAM input, register D                                          215
     mixed: SRAM input, register D, scan link (shift)                197
     mixed: SRAM input, scan link (shift)                             40
   func  FF SRAM input        endpoints   207  skew min    2.6 median   13.6 max   20.4 ps
   func  FF scan link (shift) endpoints   905  skew min   -7.0 median    0.1 max   18.7 ps

Two causes account for nine tenths of them.

Scan links. The hold slack of every scan link before repair, timed in a scratch session on the
bank's tree, was 15 to 20 ps for most links (1,772 of 3,651), 10 to 15 ps for 558, 5 to 10 ps
for 184 and below 5 ps for 166. A link joins two neighbouring flops on one leaf, where skew is
near zero, so the 15 ps functional margin bought one buffer for each of the 908 links under it.
The kit's scan flops check hold at SI whatever ``scan_en`` holds, so even the functional pass
repaired the links. One ``repair_hold`` now runs the functional pass with the SI pins left out
and the shift pass with its own margin of 8 ps (``SHIFT_HOLD_MARGIN``), at the tree, at global
routing and on the extracted routed level. Setting the margin alone, without leaving SI out of
the functional pass, changed nothing (936 link buffers on a trial build).

SRAM inputs. The fakeram views ask 50 ps of hold at every corner, and the SRAM clock pins hung
on a copy of the nearest leaf came 13.6 ps (median) after the flops that drive them at FF. The
copy is now fed from one level above the leaf. On the same placed bank, with estimated wires:

==========================================  ============  ============
Bank, tree stage                            leaf feed     level above
==========================================  ============  ============
SRAM inputs with negative hold slack        198 of 386    158 of 386
Worst hold slack at an SRAM input           -40 ps        -20 ps
Worst setup into an SRAM input, SS          +268.3 ps     +240.9 ps
Worst setup out of an SRAM, SS              +187.0 ps     +221.7 ps
Worst SRAM clock pin slew                   38.0 ps       38.0 ps
==========================================  ============  ============

The SRAM's read paths are the bank's longest, so the earlier clock helps setup as well. At the
top the same change moved the worst paths into and out of the resolved-tile buffers from +367
and +399 ps to +335 and +441 ps.

With both changes the bank's tree stage has 1,031 hold buffers (from 2,157)::

   hold buffers 1031 in 903 chains
     scan link (shift)                                               309
     register D                                                      251
     SRAM input                                                      234
     SRAM input, register D                                          232

What stays: 309 buffers on links with under 8 ps of their own slack (links that cross leaves or
run long), the SRAM's 50 ps hold time against short address and data paths (466, about 1.2 an
SRAM input), and 251 on functional register paths at the 15 ps functional margin, which covers
the 4 to 6 ps that hold inside a bank loses in flat timing.

Clock balance at the bank boundary
----------------------------------

The tree builder balances its register tree against the bank tree with a chain of delay buffers
at the register tree's root, sized from its own estimate of the banks' insertion. On the bank
views of this pass it built five such buffers, and the check then measured the boundary
registers 32 to 44 ps ahead of the banks' registers at SS. ``flow/fcu/cts.tcl``, which the
common tree stage now sources for the top, finds the net where the bank and register branches
part, takes the builder's chain out and builds one of BUFx8 stages, choosing the length whose
worst offset over the four banks and both corners is smallest. Each stage is about 22 ps at SS
and 13 ps at FF. On the first top of this pass (commit ff9d4cb)::

   cts:  4 delay stages, worst bank offset  31.0 ps (u_bank0 +24.2/+31.0, ...)
   cts:  5 delay stages, worst bank offset  18.4 ps (u_bank0 +2.3/+18.4, u_bank1 -8.1/+10.8, ...)
   cts:  6 delay stages, worst bank offset  30.2 ps (u_bank0 -19.7/+5.6, u_bank1 -30.2/-2.0, ...)

The check itself was wrong by the bank's own clock driver. It took the bank's insertion from the
bank's clock report, 228.4 ps at SS, which counts the BUFx4 that the bank's SDC puts on every
input, ``clk`` included. At the top the buffer beside the bank's pin drives it, and that buffer
is already in the pin's arrival. Timed on the bank's final database with its views' SDC (no
driving cell), the bank's registers have a mean insertion of 195.2 ps at SS and 122.1 ps at FF,
and the view's mid point of ``min_clock_tree_path`` and ``max_clock_tree_path`` is 190.9 and
122.7 ps. ``check_final.py`` now reads the insertion from the views, the same figures the tree
is balanced against, and flat timing lists the true means of both sides for every bank.

Port registers
--------------

The spread of the clk port registers (36.5 ps on the tree stage of the first top of this pass)
came from one register that the builder hung on a buffer above the leaves, 36.5 ps ahead of the
mean. The rest lay within 17.4 ps. The top's tree script now moves a port register more than
20 ps off the mean to the nearest leaf within 25 um whose registers lie nearest the mean, at
most two to a leaf. On that tree one register moved::

   cts: push_data[32]_reg/CLK from -36.5 ps to the leaf of clkbuf_leaf_273_clk_regs, 5.6 ps off the mean
   cts: port registers at ss within 17.4 ps of the clock's mean
   cts: port registers at ff within 14.9 ps of the clock's mean

The bank rebuilt with these scripts (commit b59e20f; the top's scripts differ from it only in
the routed repair's retry) passes its sign-off, recorded with ``signoff run
signoff/fcu_bank.toml --record``:

======================================  ==============  ==============
fcu_bank                                R09             this pass
======================================  ==============  ==============
Verdict                                 SIGNOFF PASS    SIGNOFF PASS
Setup, SS                               +145.0 ps       +151.1 ps
Hold, FF                                +9.9 ps         +8.0 ps
Placed cells (sign-off's count)         25,367          24,289
Hold buffers                            2,248           1,105
Cell area                               3,595.0 um2     3,511.9 um2
Power (TT, workload activity)           42.14 mW        42.08 mW
Static IR drop                          0.68%           0.67%
Mutants caught, all / control           93.3% / 85%     96.7% / 90%
======================================  ==============  ==============

Its worst hold is now a scan link at the shift margin (8.0 ps at FF in both modes), and the
worst functional hold at FF is on a register path at the 10 ps margin of the routed repair.
The mutant figures include the bank bench of R11.

Blender width 2
---------------

``make bench-blend2`` builds the top bench with the four banks at ``BLEND_SAMPLES`` = 2 (a
copy of ``fcu.sv`` with the parameter set on the bank instances) and runs the twelve runs of
the top's sign-off bench. The bench's drain-time bound assumed one slot a cycle and now scales
with ``+blend_samples``. All twelve pass. A full drain of 1,024 slots per bank takes 2,057
cycles (0.498 slots per cycle, against 1,033 cycles at 4), and the workload gives 367 quads per
1,000 cycles, against the specification's 355 at that width.

Routed repair on the top
------------------------

With the hold and tree changes the top's repair on the extracted level (stage 5_3) added 29
hold buffers at the fragment port registers and three repeaters on the AHB read data, 32 cells
and 64 nets. Its detailed route then stopped in the second iteration::

   [ERROR DRT-1231] Pin u_control.u_command.held_index\[0\]_reg/SI does not have access point

The router computes access points only for the pins of the nets it was given, and its repair
had ripped up the scan net of an untouched flop. Routing that flop's nets again as well (commit
3a5a97e) got past the error, but the route then stayed at 17 violations for 60 iterations, all
spacing to the rails on M1 and M2 and two shorts, on clock trunk nets with their non-default rule
(``clknet_0_clk``, ``clknet_0_clk_regs``, ``clknet_1_0_0_clk_regs`` and the fork net) that the
repair had ripped up as well. Stage 5_3 now allows its own route 20 iterations and, if that
stops or leaves a violation, takes every wire off and routes the level again from its guides.
The bank's stage 5_3 routes clean on the first try and is not affected.

Flat timing and the boundary
----------------------------

Flat timing on the first top of this pass (commit ff9d4cb, with the rebuilt delay chain), now
with the mean arrival of both sides of every bank boundary (``tests/flat/run.sh``, SS and FF in
``func``)::

   corner mode      setup setup TNS     hold  hold TNS bank hold  crossing   slew
   SS     func       39.2       0.0     16.5       0.0      27.5       0/4      0
   FF     func      202.6       0.0      9.0       0.0      11.7       0/3      0
   u_bank0  bank registers  3657 mean  389.6 ps  facing registers  219 mean  371.0 ps  bank +18.7 ps
   u_bank1  bank registers  3657 mean  389.6 ps  facing registers  219 mean  387.7 ps  bank +1.9 ps
   u_bank0  bank registers  3657 mean  246.2 ps  facing registers  219 mean  225.1 ps  bank +21.2 ps (FF)

Flat, the banks' registers come 1.9 to 18.7 ps after the registers that face them at SS and 9.4
to 21.2 ps after at FF. The view-based check read -9.2 to +7.8 ps and -20.1 to -8.0 ps on the
same build, so at SS it is about 10 ps kinder than the truth: the view's mid point (190.9 ps)
lies under the bank's mean insertion (195.2 ps) and the pin's slew adds a few ps. Both lie well
inside 30 ps. With the bank's own clock report, as R10's check read it, the same build would
have shown -46.7 to -29.7 ps at SS. The tree of R10 had the same five-stage chain, so most of R10's
miss was the check's and not the tree's.

Hold margins and the paths across the bank boundary
---------------------------------------------------

On the clean run of R14 the worst hold at FF is +8.0 ps at both levels and flat, in both modes,
against +9.9 ps (bank), +2.7 ps (top) and +2.7 ps (flat) in R09 and R10. At the bank it is a
scan link at the 8 ps shift margin. The top's +2.7 ps of R10 was a fragment port register, which
now has its hold buffers from the functional pass. Flat, the worst hold inside each bank is
+8.0 ps at FF, the same as in the bank's own sign-off.

The top's hold report finds no hold buffer on a path into a bank, in the first build of this
pass and in the clean run. Its 815 buffers serve register D pins (504, most of them the port
registers behind the fragment inputs, whose minimum input delay is 0), SRAM inputs (201) and
scan links (110). Paths out of the banks are not among the ten worst setup paths flat: all ten
run from ``wb_ready`` to the writeback registers, the worst at +32.9 ps at SS. Flat, the banks'
registers come 2.7 to 19.7 ps after the registers that face them at SS and 9.6 to 21.6 ps after
at FF.
