R10 Top to GDS and its first full sign-off
==========================================

The top ran from its netlist to GDS with ``make LEVEL=fcu gds`` on the views of the bank of R09,
with the flow fixes of R09 in place, and then through ``signoff run signoff/fcu.toml --record``,
flat timing and the own checks. It took three builds. The third is the one in ``build/fcu`` and
in ``runs/signoff.csv``. It is not signed off: ``gatesim`` and two own checks fail, and each is
listed below and in ``signoff/pending``.

First two builds
----------------

The first build put a port buffer on every input, and the placer stood the buffers of the
west-edge AHB inputs at the column, because the channel between banks 0 and 2 had no rows. Its
sign-off run passed 26 checks and failed ``electrical`` on one net, ``ahb_wdata[25]``, whose
140 um from the pin to its buffer the routed repair could not break up::

   fail slew/func/SS: 1 pins over; worst port_buffer_ahb_wdata_25/A 0.3788 ns (at most 0.32)

The west channel now keeps its rows (``flow/fcu/floorplan.py``), so port buffers and repeaters
can stand along it, and the second build has no slew miss. The tables and logs below up to the
section Third build are that second build's.

.. list-table:: Top by stage, second build (ps; flow's own reports)
   :header-rows: 1

   * - Stage
     - Setup SS / FF
     - Hold SS / FF
     - Cells, hold cells
   * - placement (ideal clocks)
     - +97.1 / -
     - -
     - 11,929
   * - clock tree
     - +33.3 / +229.8
     - +14.5 / +8.3
     - 14,036, 1,357
   * - global route
     - +38.4 / +213.8
     - +15.7 / +9.7
     - 14,297, 1,568
   * - after the routed repair (190 cells, 370 nets), final
     - +51.1 / +219.5
     - +22.7 / +5.7
     - 14,487, 1,756

Global routing left every layer under 14% of its capacity, with no overflow. The routed repair
found 2 slew misses and 162 hold endpoints under its 10 ps margin, and its detailed route ended
with no violation.

Sign-off of the second build
----------------------------

``signoff run signoff/fcu.toml --record``, 6 jobs, ended ``SIGNOFF OPEN fcu (not signed off): 27
passed; open: gatesim, ir``, with both failures on the pending list::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  gatesim      12 of 24 items passed
           fail synth/test=workload: fails from seed1, seed3: %Error: fcu_bank_drain.sv:344:
           Assertion failed in fcu_tb.dut.u_u_bank1.u_drain
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.5611 % (at most 1.25), 10.9 mV at u_bank3 (303.834, 66.614)

``gatesim``: the twelve synthesized-netlist runs fail from two of four random starts at 4 ns, in
the bank's RTL, which the top's gate-level runs simulate as RTL. The drain checks start at the
first low of the bank's reset. The top's netlist starts its reset synchronizer and its ``rst_n``
boundary register at random, so the bank can see one low cycle, arm its checks and then run a
cycle or two from random state before the real reset arrives. The layout netlist's runs passed
from the same starts. The netlist is not at fault. The fix, starting the checks only after the
reset has been low for several cycles, changes RTL files and so waits for a rebuild of both
levels.

``ir``: the lowest node of each bank is at its centre, 10.9 mV (1.56%) down at SS on VDD and
1.53% on VSS. The analysis takes each bank's current (42.1 mW, its own run's figure) at the
centre of each of its M6 supply straps, so a strap's whole share enters through the M7 strap
nearest that point, at about 2.3 mA each. Inside the bank the same current is spread over its
cells, and the bank's own run reads 0.68%. We have not changed the top's grid for it and have not
checked the drop with the banks' current spread along their straps.

The first build's run also failed ``record``, which needed a recorded run; this run's figures
are in ``runs/signoff.csv``.

Flat timing and own checks of the second build
----------------------------------------------

``make flat-timing`` (both netlists, the top's SPEF and the bank's SPEF for each copy, one
session per corner and mode) passed::

   corner mode      setup setup TNS     hold  hold TNS bank hold  crossing   slew
   SS     func       40.0       0.0     27.5       0.0      27.5       0/3      0
   FF     func      205.8       0.0      5.7       0.0      11.7       0/0      0
   SS     shift     506.4       0.0     27.5       0.0      27.5       0/3      0
   FF     shift     760.9       0.0      5.7       0.0      11.7       0/0      0

Hold inside a bank read 11.7 ps at FF flat against 9.9 ps in the bank's own sign-off, so the
4 to 6 ps that the bank's hold margin allows for did not show here.

``make LEVEL=fcu check-final`` failed on the balance between the top's boundary registers and
the banks' own registers::

   FAIL u_bank0 clk ss boundary registers 358.4 ps against the bank's 182.0 + 228.4 ps, -52.0 ps, at most 30 apart
   FAIL u_bank3 clk ss boundary registers 369.2 ps against the bank's 183.7 + 228.4 ps, -42.9 ps, at most 30 apart

The tree clocks each bank's pin about 190 ps ahead of the top's registers, against the bank's
228 ps of insertion at SS, so the bank's registers come 38 to 52 ps after the boundary registers
that face them (21 to 31 ps at FF). Signed-off slack and flat timing include this skew, and both
pass. It costs hold buffers on the paths into the banks and setup on the paths out of them. The
other own checks passed: SLVT 0.3% of the top's cells, skew 56 ps at SS, port registers within
28.5 ps of their mean, the channels, the pin lanes and the west group.

=====================================  =============================================
Figure, second build (sign-off run)    Value
=====================================  =============================================
Setup, func, SS                        +51.4 ps
Hold, FF                               +5.7 ps
Synthesized cells (top's own)          10,695
Placed cells, final cells, hold cells  11,929, 14,487, 1,756 (flow)
Cell area, utilization                 2,137 um2; 70.5% of the core with banks and SRAMs, 13.4% of the rows
Die                                    369.792 x 231.120 um, 1.600:1
Clock insertion, skew, port skew (SS)  371 ps, 56 ps, 28.5 ps
Power on the workload, TT              211.6 mW, of which 168.5 mW in the four banks
Static IR drop                         1.56% (limit 1.25%), failing
Router violations, DRC                 0, 0
Mutants                                29 of 30, 20 of 20 in control logic
=====================================  =============================================

Third build: twice the M7 straps
--------------------------------

Since the analysis feeds each strap's share of a bank's current through the vias nearest the
strap's centre, we halved the pitch of the top's M7 pairs from 8.64 to 4.32 um
(``flow/fcu/pdn.tcl``), which halves the distance to those vias and doubles the vias into each
bank. M7 carries only 0.07% of the top's signal demand, so nothing else needed its tracks. The
top was rebuilt from its floorplan, at 12 threads, and ``signoff run --only ir,electrical``
passed before the full run.

.. list-table:: Top by stage, third build (ps; flow's own reports)
   :header-rows: 1

   * - Stage
     - Setup SS / FF
     - Hold SS / FF
     - Cells, hold cells
   * - placement (ideal clocks)
     - +90.6 / -
     - -
     - 11,933
   * - clock tree
     - +26.3 / +228.9
     - +17.1 / +8.5
     - 14,091, 1,384
   * - global route
     - +17.6 / +198.0
     - +21.8 / +9.9
     - 14,208, 1,437
   * - after the routed repair (131 cells, 261 nets), final
     - +31.1 / +200.9
     - +21.1 / +2.7
     - 14,339, 1,568

``signoff run signoff/fcu.toml --record``, 8 jobs, then ended::

   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   OPEN  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed3: %Error: fcu_bank_drain.sv:344:
           Assertion failed in fcu_tb.dut.u_u_bank1.u_drain
   SIGNOFF OPEN fcu (not signed off): 28 passed; open: gatesim

The drop fell to 0.88% (limit 1.25%). ``gatesim`` now fails all 24 runs: the synthesized netlist
from seed1 and seed3 as before, and the layout netlist from seed1, on the same bank assertion at
4 ns, so the pending row covers both netlists.

=====================================  =============================================
Figure, third build (sign-off run)     Value
=====================================  =============================================
Setup, func, SS                        +42.1 ps
Hold, FF                               +2.7 ps
Placed cells, final cells, hold cells  11,933, 14,339, 1,568 (flow)
Cell area                              2,128 um2
Clock insertion, skew, port skew (SS)  373 ps, 57 ps, 34.7 ps
Power on the workload, TT              211.6 mW
Static IR drop                         0.88%
Router violations, DRC                 0, 0
Mutants                                29 of 30, 20 of 20 in control logic
=====================================  =============================================

Flat timing passed again::

   corner mode      setup setup TNS     hold  hold TNS bank hold  crossing   slew
   SS     func       30.8       0.0     20.5       0.0      27.5       0/0      0
   FF     func      197.1       0.0      2.7       0.0      11.7       0/0      0
   SS     shift     574.7       0.0     20.5       0.0      27.5       0/0      0
   FF     shift     790.9       0.0      2.7       0.0      11.7       0/0      0

The own checks kept the boundary-balance miss (36 to 51 ps at SS) and found a second one: the
clk port registers now lie up to 34.7 ps from their mean at SS against the specification's
30 ps, where the second build had 28.5 ps. Sign-off's ``clocks`` check, whose bound on ASAP7 is
larger, passes. Both are project rows of ``signoff/pending``. The negative cases of every own
check failed as expected on this build too.

Not run in this pass: any change to the tree for the boundary balance or the port-register
spread, and the assertion fix behind ``gatesim``.
