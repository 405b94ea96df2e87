Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second set of cases was found later by reading the plan. Each finding below was worked
through as a concrete case. The table keeps the case, its severity, the fix that the design now
carries, and the test or run that covers it. Runs named ``test=...`` are runs of the top-level
testbench (``tb/fcu_tb.sv``); the status of each run is in the README's results table and in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Fragments A to E go to one bank back to back while A's pixel is full. A registered stall is
       seen a cycle late, so one fragment is lost and the next taken twice. The drain stall fails
       the same way and the join pairs pixels of different quads.
     - serious
     - Credits on both bank data directions: a four-entry input queue in the bank and a
       three-entry join queue per bank in the top. ``frag_stall`` is only a status pulse for the
       tile sequencer.
     - ``test=workload`` and ``test=random`` against the reference model, credit counter
       assertions in the RTL, ``test=drain_skew`` (one bank empty, three with four slots per pixel)
   * - DR-2
     - Quads 4, 20 and 5 reach one bank back to back. Quad 5 reads word 2 at the edge where quad
       4's half of it is written and the two-port SRAM returns X.
     - serious
     - Forwarding by word address with whole 64-bit words carried and written. The drain zeroes a
       word once, after both pixels.
     - ``test=same_word``, the four-state simulation in ``tests/xcheck`` with the X-returning SRAM
       model, ``test=model_vectors``
   * - DR-3
     - A one-cycle 4-sample blend loop misses 960 MHz by about 700 ps on RVT.
     - serious
     - Two-stage blender, two pixel lanes in alternate cycles, a four-entry reorder stage. The
       drain reads a tile color only after its evictions are written back.
     - placed ``fcu_bank`` timing at SS at 960 MHz and 1.0 GHz, SLVT share, ``test=drain_skew``
       cycle count
   * - DR-4
     - An opaque full-coverage fragment frees four slots and a 2-bit event carries 4 as 0.
     - serious
     - ``event_occluded[2:0]``, counters add up to 16 per cycle.
     - ``test=occlusion`` (``DISCARD_OCCLUDED`` grows by 4,096, and a counter loaded near
       0xFFFFFFFF wraps)
   * - DR-5
     - The throughput goal held only at ``BLEND_SAMPLES`` = 4.
     - serious
     - Goal of at least 470 quads per 1,000 cycles at 4 and 355 at 2.
     - ``test=workload`` prints ``FIGURE quads_per_kcycle``
   * - DR-6
     - A core reset alone throws away the delivered settings, so an empty tile resolves to the
       defaults while AHB reads back the programmed values.
     - serious
     - A settings-valid flag in the core, cleared by its reset. The fabric side resends every
       setting while it is low, and ``frag_ready`` waits for it.
     - ``test=core_reset``
   * - DR-7
     - A transfer in the first ``hclk`` cycle after ``hresetn`` rises is dropped by a two-flop
       release.
     - serious
     - ``hresetn`` is taken directly as a synchronous reset of the fabric domain.
     - ``test=fabric_reset``
   * - DR-8
     - A 120 x 90 um bank starts at 58% and not at 52%.
     - serious
     - The bank core is sized from the synthesized area at 52% start utilization.
     - the floorplan check in CI
   * - DR-9
     - Write ``MODE``, clear ``EVICTIONS``, read it: the read overtakes the clear.
     - minor
     - Counter loads and reads share one ordered channel.
     - ``test=ahb``
   * - DR-10
     - The resolve mode changes under the last quads of a tile.
     - minor
     - Settings travel with the tile, the resolve mode with its buffer.
     - ``test=ahb`` (a ``MODE`` write at a tile end, both tiles checked)
   * - DR-11
     - A registered ``frag_ready`` stays high into the edge that resets the logic, and that quad
       is lost.
     - minor
     - ``frag_ready`` and ``wb_valid`` are gated by the synchronized reset.
     - ``test=core_reset`` (reset asserted while a quad is offered)
   * - DR-12
     - Held crossing data torn by a reset of one side.
     - minor
     - Held registers load only while their handshake is idle and have no reset.
     - ``test=core_reset`` and ``test=fabric_reset`` (reset in a settings transfer and a counter
       read); ``fcu_reset_tb`` resets the core after each of 15 counter loads, 0 to 14 cycles
       after its data phase, and expects the counter to read 0 after the reset
   * - DR-13
     - The kit's SRAM models OR writes into the old word and have wrong ports.
     - minor
     - Own models of all four masters in ``macros/``.
     - ``test=workload`` (evictions, buffer reuse), ``test=backpressure``
   * - DR-14
     - SRAM hold at FF needs delay cells on most SRAM inputs.
     - minor
     - Counted in the cell estimate, with room beside the macro pins.
     - hold at FF after the clock tree, with the number of hold cells (first full pass)
   * - DR-15
     - Budget arithmetic of the SRAM read and the cycle.
     - minor
     - 252 ps for the SRAM read, 962 ps for a whole path.
     - placed timing of both levels at SS
   * - DR-16
     - Port budgets counted from the clock pin would leave the writeback outputs almost nothing.
     - none
     - Budgets count from the mean arrival at the port registers.
     - ``clocks`` and ``sdc`` checks at the top after its clock tree (first full pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The core is reset alone while its neighbours run. An asynchronously asserted reset drops
       ``frag_ready`` and ``wb_valid`` at any point of the cycle, outside their output budgets.
     - serious
     - The core reset synchronizer synchronizes assertion as well as release. The port gates and
       every core register use that clocked reset, so the handshakes fall right after a clock
       edge, one cycle before the logic resets.
     - ``test=core_reset``, output budgets of ``frag_ready`` and ``wb_valid`` in the ``func``
       timing of ``fcu``
   * - R2-2
     - A ``CLEAR_COLOR`` write while a tile drains changes later tiles whose quads were already
       accepted and wait in the FIFO.
     - serious
     - A tile's settings are the core's settings when its first quad is accepted at the port.
       They are captured then and carried with every quad through the quad FIFO (188 of its 192
       bits).
     - ``test=ahb`` (a settings write while a later tile waits in the FIFO)
   * - R2-3
     - ``hresetn`` is a synchronous input of every fabric register but had no input budget, so its
       paths were not timed.
     - serious
     - ``hresetn`` is an ``hclk`` input with the AHB budget of 1.25 ns, in the SDC and in the
       sign-off port budgets.
     - ``sdc`` and ``slack`` checks of ``fcu`` in ``func``

Late change in metal (release 1.2)
----------------------------------

These cases come from the plan's review, *Rieti-FCU design review*, section Late change in
metal, and concern the change of ``STATUS`` bit 2 made with spare cells on the 1.0 GHz top
(revision ``mfix``, R18). The files named here are those of release 1.2's commit ``6650a3c``.
Release 2.0 keeps the metal-fix scripts under ``eco/metal/``, and the stall test now runs in the
base's own design descriptions (``+test=ahb,frag_stall_status``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC-1
     - The new test reads ``STATUS`` while ``frag_ready`` is held low. Bit 1 then reads 1, but
       the reference model has no port timing and gives 0, and it cannot compute bit 2, so a
       whole-word compare fails on a correct design.
     - serious
     - During the stall the test checks bits 2 and 1 under a mask within the bound of the
       interface description's Latencies row (4 ``hclk`` cycles both ways), and compares the
       whole word with the model only when the unit is idle.
     - ``test=frag_stall_status`` (``tests/mfix/run.sh``): passes on the new RTL (3,533 reads),
       on the netlist synthesized from it and on the final netlist of ``mfix`` (4 starts each);
       fails on release 1.1's RTL (1 of 1) and final netlist (4 of 4), every failure on bit 2
       (R18)
   * - LC-2
     - The core-side flop becomes a port register. If its frozen clock leaf lies more than
       30 ps from the port registers' mean, or its path from the port misses hold at FF, no
       metal edit can correct it.
     - serious
     - Each candidate was timed on a copy of the 1.0 GHz top before the stage was written, and
       chosen by clock arrival and hold first, by distance second.
     - R18, choice of spares: the flops of ``spare_g00`` to ``spare_g03`` lie 2.4 to 5.6 ps from
       the mean at SS and FF; ``spare_g01`` was taken; hold +1.4 ps with the condition's gates
       alone, +30.7 ps in the final layout with both buffers; port registers within 23.0 ps
       at SS, 18.8 ps at FF (``check_final.py``)
   * - LC-3
     - An ordinary incremental route moves neighbours and pushes the 190 um crossing up to M6 or
       M7, and ``[frozen]`` ``layers`` then fails.
     - serious
     - Every other net held as special wiring in a scratch session, the fix's 19 nets routed
       alone on M2 to M5, and the wiring spliced into the real database without reading the top
       from a DEF.
     - ``eco/mfix/compare_layers.py`` (``make LEVEL=fcu mfix-check``, negative cases in
       ``make LEVEL=fcu mfix-negative``): shapes changed on V1 to M5 only, M6, M7, V5 and V6
       unchanged; sign-off's ``frozen`` passes with ``nets_rerouted`` 19 (R18); the method was
       first run on a copy of R17's build
   * - LC-4
     - ``runs/signoff.csv`` has no row for ``fcu_mfix``, so a single release run from empty has
       nothing to be recorded against.
     - moderate
     - A first run records the new revision, then the release run from an empty folder at the
       release commit reproduces it.
     - R18: ``signoff run --record`` on the proving build (a copy of R17's build with the fix
       made on it, not a full build from empty) gave the rows of ``06625d9``; the release run at
       ``6650a3c`` from an empty build folder passed ``record`` (16 of 16) and made the same top
       database, byte for byte

Power recovery (release 2.0)
----------------------------

These cases come from the plan's review, *Rieti-FCU design review*, section Power recovery
(release 2.0), and concern the gating of every SRAM clock by its access on the new base
revision (R19, R20).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The blender's ``ICGx1`` on a 25 fF macro clock pin gives about 203 ps of rise at TT and
       174 to 184 ps of delay at SS: every gated pin breaks the clock-pin slew limit, and the
       macros are clocked about 160 ps late.
     - serious
     - A gate of its own for each pin, the kit's ``ICGx5``
       (``rtl/common/fcu_macro_clock_gate.sv``), fixed within 10 um of the pin, with its delay
       budgeted in the tree.
     - The tree stage's ``4_cts_macro_gates.txt``: slew 41.4 to 43.5 ps at TT on all 15 pins of
       the two levels (limit 60 ps), 30.1 to 31.4 ps at FF in the bank; gate delay 71.4 to
       85.1 ps at SS in the bank; sign-off's ``clocks`` and ``electrical`` pass at both levels
       (R19, R20)
   * - PR-2
     - The tree step looks for register leaves below the macro pin's net, which is now the
       gate's output, and stops; and the plan asked both to balance the macro pin with its
       registers and to keep the metadata read no later than in 1.2.
     - serious
     - The step takes the gate's clock input off the tree and feeds it afterwards, through a
       buffer of its own, from the level that keeps the pin's 1.2 arrival, measured on a
       temporary copy of 1.2's buffer; the metadata read clock takes the nearest level that is
       not later.
     - ``4_cts_macro_clocks.txt``: bank pins -6.4 to +15.6 ps from their targets at SS, top
       -16.0 to +12.6 ps; metadata read clock 222.2 ps against 226.6 ps in 1.2; worst SRAM read
       path at the tree stage +220.6 ps against 1.2's +216.8 ps (R19, R20)
   * - PR-3
     - The power basis counted the SRAMs' fixed per-macro power and leakage as if gating could
       remove them.
     - minor
     - The saving is predicted from the clock pins alone, 2.58 mW a pin times its idle share,
       less the gates' own power.
     - ``tests/power/run.sh`` and ``flow/scripts/power_prediction.py`` before layout: bank
       30.62 mW and top 151.52 mW predicted; sign-off measured 30.53 and 151.13 mW (R19, R20)
   * - PR-4
     - The metadata read port also reads on every replay, about 2,176 reads a tile, so it is
       busy in about 69% of cycles, not 53%.
     - minor
     - The workload's counts decide under the 80% rule.
     - The counts: 8,700 reads in 12,930 cycles (67.3%), 2,175 a tile; no pin above 80%, so all
       are gated (R19)
   * - PR-5
     - Placement times with ideal clocks and cannot see that the gate's clock comes earlier than
       the macro's by the gate's delay.
     - minor
     - Placement reads the enable paths with 105 ps taken off each gate's clock; the tree stage
       judges them with propagated clocks at both targets.
     - ``3_place_enables.txt``: +179.0 ps at worst in the bank; ``4_cts_macro_gates.txt``:
       bank +188.6 ps at 960 MHz and +147.0 ps at 1.0 GHz, top +271.5 and +229.8 ps (R19, R20)
   * - PR-6
     - The scan shift simulation models only ``ICGx1``.
     - minor
     - ``tests/scan/clock_gate.sv`` models ``ICGx5`` as well.
     - The scan shift simulation through every chain on the final netlists, in ``make signoff``
       (R20)

Status in this revision
-----------------------

Every bench run named above passes on the RTL (``signoff run signoff/fcu.toml --only bench``),
and so does the four-state simulation. Both levels of both revisions pass their full sign-off
with ``--release`` in release 1.1 (R17), which covers DR-3 and DR-15 at 960 MHz and DR-3 at
1.0 GHz: the bank's ECO revision has setup +93.4 ps at SS and the top's +22.7 ps, and the
look-ahead of R12 timed both levels and the flat design at 1.0 GHz before the freeze. Release 1.0
passed the same with the figures of R16. DR-14's figures are 1,111 hold buffers in the bank and
1,105 in the top in release 1.1 (R17), against 1,105 and 815 in release 1.0 (R13, R16), 2,248
and 1,568 before the scan links and the SRAM clocks were dealt with, and the plan's estimate of
about 450 and 700. R13 gives the cause of the 1.0 figures; the top's rise in 1.1 is listed as
open in the README. DR-16 is covered by ``clocks`` and ``sdc`` in the top's sign-off and by our
own check, which reads the top's port registers within 22.9 ps of their mean at SS (R17; 14.1 ps
in R16, 29.5 ps in R14, before the early port register got a clock buffer of its own). R2-1 (the
output budgets of ``frag_ready`` and ``wb_valid``) and R2-3 (``hresetn`` timed against its
1.25 ns budget) are covered by ``slack`` and ``sdc`` in the top's sign-off (R10, R16, R17). The
top's gate-level runs from random starts, which stopped on a reset glitch of the random start in
R10, are covered by the arming change of R13 and the top's ``gatesim``.

Two limits of the bench are known. It cannot look inside ``dut``, so the rule of DR-1 that each
bank accepts exactly the fragments sent to it is checked by the RTL's credit and queue assertions
and by the comparison with the model, not by a bench assertion of its own. It runs without delays,
so the output budgets of R2-1 are covered by timing, not by simulation.
