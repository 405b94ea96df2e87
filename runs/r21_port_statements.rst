R21 Release 2.0 at its ports against the documents
==================================================

Release 2.0's RTL was simulated at its ports, case by case, against *Rieti-FCU interface*,
*Rieti-FCU specification* and the integration notes. In nine places the design met the
requirements while the documents said something false or left a rule open. We changed the
documents only. No RTL, constraint, test or layout changed, so no build or sign-off figure moves.

The benches of these cases are not part of the repository, and none of them was run again for
this record. The figures below are the ones that those runs gave.

What the runs showed
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Case
     - Seen
     - Documents now
   * - ``ahb_readyout`` at a fabric reset
     - A counter read in its waited data phase, and ``hresetn`` driven low just after an
       ``hclk`` edge
     - ``ahb_readyout`` stays 0 up to the first edge that samples the low, and is 1 from there
       until the release. The reset is synchronous, so nothing else is possible within the two
       1.25 ns budgets.
     - Interface, Fabric reset: the rule counts from that edge, and the cycle before it is
       named. The specification gives the reason, and the integration notes' Resets table no
       longer says that ``ahb_readyout`` is 1 for the whole low time.
   * - Tile latency
     - One-quad empty tiles back to back, ``wb_ready`` held at 1
     - The FIFO takes 64 tile ends in about 254 cycles, and one tile leaves every 531 cycles.
       The 14th tile's last beat leaves more than 8,192 cycles after its tile-end quad, and the
       64th about 34,180 cycles after. 64 tiles of 256 beats need 16,384 cycles in any design.
     - Interface, Latencies: the bound counts from the tile-end quad or from the previous
       tile's last beat, whichever is later. The worst latency seen under this rule is 790
       cycles.
   * - Join credit loop
     - Tiles of pixels with no slot, one slot and two slots, ``wb_ready`` held at 1
     - 0.48 pixels per cycle for pixels of at most one slot. An empty tile drains in 531
       cycles, a tile with one slot in every pixel in 533. Two slots per pixel give the same
       rate, which is then the blender's own.
     - Specification, Drained pixels: a loop of about six cycles and one pixel every two
       cycles, in place of four cycles and three pixels in four.
   * - Same-pixel eviction hazard
     - Two evicting fragments of one pixel back to back, at ``BLEND_SAMPLES`` = 4 and 2, and
       a fragment behind them
     - Seven stall pulses in a row and the second fragment eight cycles after the first at 4,
       eight pulses and nine cycles at 2. The held fragment waits in the copy of its cycle 1
       stage, as the specification says, while the fragment behind gets its ``frag_credit`` two
       cycles after the evicting fragment's. A zero-coverage fragment of that pixel is held too.
     - Interface, Bank partition ports: a paragraph on cycle 0, from which the stall pulses and
       events are measured, the hazard as the specification gives it with the figures for both
       blender widths, and the row in Requests that meet with the length of the hold.
   * - ``STATUS`` bit 0
     - An open tile whose 66 quads wait in the FIFO behind the previous tile's drain
     - ``STATUS`` reads 0x6, so bit 0 follows the Status text and not the register table's
       "a tile is open".
     - Interface, register table: the Status text's words.
   * - Settings transfers
     - Writes that leave ``CLEAR_COLOR`` and ``MODE`` unchanged, and writes close together
     - Every write starts a transfer, and a later one waits for it. A handshake is back at
       idle about 10 ``hclk`` cycles after it starts.
     - Specification, Settings: every write starts one. Interface, Latencies: "in flight" is
       replaced by a window of 16 ``hclk`` cycles before the write.
   * - Counter channel
     - A load right behind another counter access, and accesses close to a core reset's fall
       and release
     - The load waits up to 7 ``hclk`` cycles. The fabric side sees the core reset through two
       synchronizers, and a counter write in the first ``hclk`` cycle after ``rst_n`` rises is
       dropped in some phase alignments.
     - Interface, Counter writes: when a command stops being in flight. Interface, Core reset:
       when an access counts as one during the reset, and the write that may still be dropped
       after it. Integration notes' Resets table to match.
   * - Core release during a fabric reset
     - ``rst_n`` released while ``hresetn`` is low
     - The core gets no settings, so ``frag_ready`` stays 0 until ``hresetn`` rises.
     - Interface, Latencies: the bound counts from the later of the two releases. The Core
       reset text and the integration notes point to that row.
   * - Bank partition ports
     - The earliest reading of the credit, drain start, settings and reset rules
     - The design works with the earliest reading in each case.
     - Interface, Bank partition ports: a credit may be spent in its own cycle, the earliest
       ``drain_start`` is given by cycle, the settings window includes the ``drain_last``
       cycle, and the outputs are 0 in reset from the third edge that samples ``rst_n`` low.

Not checked
-----------

The work was asked for as documents alone, so no test was added and the locked testbench is as
it was. Its tests were not traced against the new statements, so it is open which of these cases
the repository's own benches drive. The documents were checked to build without errors in
docutils.
