R19 Release 2.0: SRAM access counts and the bank's tree with clock gates
========================================================================

Release 2.0 gates the clock of every SRAM macro by its own access. Before any layout we counted
the accesses of the workload and predicted the saving, and then judged the gates and the clock
tree on the bank alone, at the tree stage and at global route, on a build folder of its own.
This record gives the counts, the prediction, the two ways of feeding the gates that were tried
and the figures that decided between them. Release 1.2's bank, built with the same flow at
``a156840`` (``make LEVEL=fcu_bank gds THREADS=8`` from an empty folder), is the reference.

Access counts
-------------

``tests/power/run.sh`` builds the top testbench with Verilator, binds a counter into every
``fcu_macro_clock_gate`` and runs ``+test=workload``, the run that gives sign-off its activity
for power. It counts the ``clk`` edges with the gate's enable high, and as a cross-check the
edges of the gated clock, which agreed on every pin. The window runs from the first accepted
fragment to the end of the run, 12,930 cycles (13,147 in all). The four banks gave the same
counts, row for row.

==========================================  ==========  =======  ======
Pin                                         Enable      Cycles   Share
==========================================  ==========  =======  ======
bank metadata read (``u_meta`` ``rclk``)    ``ren``      8,700   67.3%
bank metadata write (``u_meta`` ``wclk``)   ``wen``      6,656   51.5%
bank slot colors 0 and 1                    ``ce``       4,096   31.7%
bank slot colors 2 and 3                    ``ce``       2,048   15.8%
bank tile color                             ``ce``       5,120   39.6%
top quad FIFO, each of 3, read and write    ``ren``,     5,110   39.5%
                                            ``wen``
top resolved-tile buffers, each of 2        ``ce``       1,024    7.9%
==========================================  ==========  =======  ======

No pin is busy in more than 80% of the cycles, so every pin is gated. Per tile the bank's
counts are those of the architecture plan (1,664 metadata writes, 1,024, 1,024, 512 and 512
slot color accesses, 1,280 tile color accesses) except the metadata read, 2,175 against the
plan's 2,176. A steady tile takes 3,093 cycles, and the run idles for 558 cycles after the last
drain, which lowers every share by about 4%. Note that the metadata write enable is high
through the bank's reset, because the clear state drives it, so that clock runs while the bank
is in reset.

Prediction
----------

``flow/scripts/power_prediction.py`` takes each gated pin's idle share of 2.58 mW at 960 MHz
(2.69 mW at 1.0 GHz) and subtracts the gate's own power, read from the kit's typical view of
``ICGx5`` at 20 ps of clock slew and 25 fF on its output (0.3 to 2.3 uW a gate). The fixed
power per macro that the limits add for IR drop stays as it is.

===================  ============  =========  ==========  =====
Level                Release 1.2   Saving     Predicted   Goal
===================  ============  =========  ==========  =====
``fcu_bank``         42.14 mW      11.52 mW   30.62 mW    33.7
``fcu`` with banks   211.69 mW     60.17 mW   151.52 mW   169.3
``fcu_bank_eco``     43.35 mW      12.01 mW   31.34 mW    34.7
``fcu_eco``          217.73 mW     62.73 mW   155.00 mW   174.2
===================  ============  =========  ==========  =====

A table with a pin left out stops the script (``missing pins: fcu_bank u_bank2.u_tile clk``,
exit 1), and so does a row it cannot read.

The gates at the floorplan
--------------------------

``flow/scripts/macro_gates.tcl`` finds each macro clock pin's gate by its net and fixes it on
the first free sites 3 um outside the macro, level with the pin. The bank's seven gates stand
3.60 to 4.88 um from their pins and the top's eight 3.63 to 3.76 um. At placement, with ideal
clocks, the enable paths are read with 105 ps taken off each gate's clock (the 20 ps lead and an
85 ps budget for the gate). The worst had 179.0 ps of slack at SS.

Feeding the gate from the tree
------------------------------

The tree step measures the target of each pin first: it builds release 1.2's copy of the nearest
leaf for a moment and reads the pin's arrival. It then tries the gate on the leaf's branch, one
level after another, and keeps the level nearest the target, for the metadata read clock the
nearest that is not later.

**First attempt, the gate on the tree net.** The gate's delay at SS is 69 to 86 ps, against
about 20 ps for 1.2's copy, so every gate went two levels above the leaf, within -11.3 to
+2.9 ps of its target. But each of those nets now carried a 30 to 60 um wire to the gate, and
the registers below them came later. Read on the tree-stage database with and without the gates
connected (mean arrival at SS)::

   clknet_2_3_0_clk_regs  858 registers  270.8 ps with 3 gates, 252.1 ps without
   clknet_2_0_0_clk_regs  616 registers  256.0 ps with 2 gates, 244.6 ps without
   clknet_2_2_0_clk_regs  684 registers  249.8 ps with 2 gates, 244.9 ps without
   clknet_2_1_0_clk_regs  894 registers  245.2 ps, no gate

At global route the register skew was 55.8 ps at SS against 27.4 ps in 1.2, and hold repair had
placed 1,217 buffers against 1.2's 1,086.

**Second attempt, a buffer for each gate.** Each gate now has a ``BUFx4`` of its own beside the
driver of the net that feeds it, so that net sees one more input pin and no long wire. The
gates then come from ``clknet_0_clk_regs``, three levels above the leaf, within -6.4 to
+15.6 ps of their targets. This is the flow of release 2.0.

===============================  ================  ====================  ====================
Figure (bank, SS unless named)   Release 1.2       First attempt         Second attempt
===============================  ================  ====================  ====================
hold buffers at the tree stage   1,041             1,143                 841
hold buffers at global route     1,086             1,217                 875
worst setup at global route      +126.7 ps         +106.8 ps             +101.4 ps
register skew at global route    27.4 ps           55.8 ps               44.9 ps
port registers from their mean   15.5 ps           23.1 ps               9.6 ps
worst SRAM read path, tree       +216.8 ps         +235.3 ps             +220.6 ps
same at 1.0 GHz                  +175.1 ps         +193.7 ps             +178.9 ps
worst enable path, tree          none              +194.6 ps             +188.6 ps
same at 1.0 GHz                  none              +152.9 ps             +147.0 ps
===============================  ================  ====================  ====================

The worst setup path at global route is the same drain path in all three (from
``u_drain.g_lane[1].u_lane.grant_reg``). The skew of the second attempt comes from registers that
were early before any gate was connected (227.5 ps at the tree stage): the fixed gates change
the placement, and the tree builder clusters the registers differently.

The tree stage's own report of the second attempt (``4_cts_macro_gates.txt``, each corner in a
session of its own; sign-off holds clock-pin slew to 60 ps at the typical corner)::

   corner ss                                arrival   slew   gate delay
     g_slot[0].u_color.u_macro/clk          234.9 ps  65.8   76.4 ps
     g_slot[1].u_color.u_macro/clk          259.2 ps  66.2   85.1 ps
     u_meta.u_macro/wclk                    221.5 ps  65.5   71.4 ps
     u_meta.u_macro/rclk                    222.2 ps  67.0   72.1 ps
     u_tile.u_macro/clk                     230.5 ps  65.7   74.9 ps
   corner tt, slew 42.2 to 43.5 ps on the seven pins (1.2: 26.1 to 26.5 ps)
   corner ff, slew 30.1 to 31.4 ps

The metadata read clock, which launches the slot update loop, arrives at 222.2 ps at SS against
226.6 ps in 1.2, so it is not later. ``ICGx5`` gives the pins 16 ps more slew than 1.2's buffer
copy, well inside the limit.

The top
-------

The top's tree step was tried on a copy of the working tree, using views of release 1.2's bank
written from its tree stage, to run every new step at the top before a full run. These views
are not the routed bank's, so the figures only show that the steps run and what they do.

With each gate fed through a buffer of its own, the top's eight gates came within -16.0 to
+6.7 ps of their targets, three to five levels above the leaf. With the first attempt's feeding
the enable paths had 266.0 ps of slack or more at SS and 960 MHz and the worst SRAM read path
+427.9 ps. The step first stopped on a clock arrival read before the timer had updated
(``key "clk" not known``), which was fixed by updating it in ``clock_arrival_ps``.

The join lanes step took three forms:

#. A late leaf hung on the net one level higher came 30 to 35 ps earlier. 28 leaves moved, but
   their wires slowed the other registers under those nets, and the port registers' spread
   from their mean at SS went from 16.3 ps before the step to 25.7 ps after the stage, against
   the 30 ps that the port budgets allow.
#. Moving the leaf beside the upper net's driver as well made it 35 to 40 ps earlier, further
   than it was late, so almost no move was kept.
#. The leaf hung one level higher through a ``BUFx4`` of its own beside the upper driver, kept
   only where it brings the lane nearer its bank, the port registers within 20 ps of their mean
   and the leaf's clock pins within 75 ps of slew at SS. 18 leaves moved, the port registers
   stayed within 12.9 ps, and the lanes' median arrival at SS came +4.4, +16.8, +7.2 and
   -10.4 ps from their banks' registers. This is the flow of release 2.0.

What was not run here
---------------------

No detailed route was made with the gates before the first full run, and the top was not judged
on the real bank's views. Both come from the full run of R20.
