Rieti-FCU interface
===================

``fcu`` has two clock domains. The fragment and writeback ports run on ``clk``, and the AHB-Lite
register slave runs on ``hclk``, which is asynchronous to ``clk``. Each domain has its own reset
and can be reset while the other keeps running. This document gives what a testbench can see at
every port and register, and the outcome wherever two requests meet on one address or resource.
The function behind the ports (slot rules, blend arithmetic, resolve) is given in *Rieti-FCU
specification* and, bit for bit, by the reference model.


Ports
-----

========================  =====  ======  ========  ===========================================
Port                      Dir    Width   Clock     Meaning
========================  =====  ======  ========  ===========================================
``clk``                   in     1                 core clock
``rst_n``                 in     1       async     core reset, active low
``hclk``                  in     1                 fabric clock, asynchronous to ``clk``
``hresetn``               in     1       ``hclk``  fabric reset, active low, released in step
                                                   with ``hclk``
``frag_valid``            in     1       ``clk``   a quad is offered
``frag_ready``            out    1       ``clk``   the unit can take a quad
``frag_color``            in     128     ``clk``   premultiplied RGBA8, pixel p in bits
                                                   32p+31:32p
``frag_coverage``         in     16      ``clk``   4 samples, pixel p in bits 4p+3:4p
``frag_quad``             in     8       ``clk``   quad index ``q = {y[3:0], x[3:0]}``
``frag_additive``         in     1       ``clk``   0 source-over, 1 additive, for all four
                                                   pixels
``frag_tile_end``         in     1       ``clk``   last quad of the tile
``wb_valid``              out    1       ``clk``   a resolved quad is offered
``wb_ready``              in     1       ``clk``   the tile writer can take it
``wb_color``              out    128     ``clk``   resolved RGBA8, pixel p in bits 32p+31:32p
``wb_quad``               out    8       ``clk``   quad index, 0 to 255 in order
``wb_last``               out    1       ``clk``   quad 255 of the tile
``ahb_sel``               in     1       ``hclk``  HSEL
``ahb_addr``              in     8       ``hclk``  HADDR[7:0]
``ahb_trans``             in     2       ``hclk``  HTRANS
``ahb_write``             in     1       ``hclk``  HWRITE
``ahb_size``              in     3       ``hclk``  HSIZE
``ahb_wdata``             in     32      ``hclk``  HWDATA
``ahb_ready``             in     1       ``hclk``  HREADY
``ahb_readyout``          out    1       ``hclk``  HREADYOUT
``ahb_resp``              out    1       ``hclk``  HRESP, always 0 (OKAY)
``ahb_rdata``             out    32      ``hclk``  HRDATA
``scan_en``               in     1                 scan shift enable
``scan_in``               in     20                scan chain inputs
``scan_out``              out    20                scan chain outputs
========================  =====  ======  ========  ===========================================

Colors carry R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24 of each pixel. Pixel 0 is top
left, 1 top right, 2 bottom left and 3 bottom right. Coverage bit ``s`` of a pixel is sample
``s``.

The input and output budgets of every port, ``hresetn`` included, are derived in *Rieti-FCU
specification*, section Timing budgets.


Fragment port
-------------

A quad is transferred at every rising edge of ``clk`` at which ``frag_valid`` and ``frag_ready``
are both 1. The payload is sampled at that edge only.

* ``frag_ready`` comes from a flop gated by the synchronized core reset, and never depends on
  ``frag_valid`` in the same cycle. It can fall and rise in any cycle (a full FIFO, a drain in
  progress, a reset).
* The sender may raise and drop ``frag_valid`` freely, and may change the payload while no
  transfer takes place. The unit does not require a quad to be held until it is taken.
* ``frag_valid`` must be 0 or 1 at every edge outside a core reset. The payload may be unknown
  while ``frag_valid`` is 0.

A tile is the sequence of quads from the one after a tile-end quad up to and including the next
quad with ``frag_tile_end`` = 1. Within a tile, quads may come in any order, and a quad index may
repeat any number of times. A pixel whose coverage is zero is legal and is counted in
``DISCARD_EMPTY``, and a quad whose coverage is zero in all four pixels is legal too. Such a quad
with ``frag_tile_end`` = 1 ends a tile that has no more fragments, and a tile that consists of
that quad alone writes back the clear color in every pixel.

Every tile produces exactly 256 writeback beats, whether or not a pixel received a fragment.


Writeback port
--------------

A resolved quad is transferred at every rising edge of ``clk`` at which ``wb_valid`` and
``wb_ready`` are both 1.

* Tiles are written back in the order in which their tile-end quads were accepted. Within a tile,
  ``wb_quad`` runs from 0 to 255 and ``wb_last`` is 1 on quad 255 only.
* Once ``wb_valid`` is 1, it stays 1 and ``wb_color``, ``wb_quad`` and ``wb_last`` stay stable
  until the beat is taken. The one exception is a core reset, which drops ``wb_valid`` without a
  transfer (see Resets).
* ``wb_valid`` never depends on ``wb_ready`` in the same cycle. With ``wb_ready`` held at 1 a
  tile leaves in 256 consecutive cycles.
* ``wb_ready`` must be 0 or 1 at every edge outside a core reset. It may stay low for any time.
  Back pressure then reaches the fragment port: ``frag_ready`` falls once the second buffer,
  the banks and the FIFO are all taken by later tiles.
* ``wb_color``, ``wb_quad`` and ``wb_last`` have no meaning while ``wb_valid`` is 0.

Pixel ``p`` of ``wb_color`` is the resolve of pixel ``p`` of quad ``wb_quad``: the average
``(s0 + s1 + s2 + s3 + 2) >> 2`` of its four samples per channel, or sample 0 when the tile's
resolve mode was set.


Registers
---------

The slave follows AHB-Lite. A transfer is started by an address phase with ``ahb_sel`` = 1,
``ahb_trans`` NONSEQ or SEQ and ``ahb_ready`` = 1. IDLE and BUSY transfers, and phases with
``ahb_sel`` = 0, get a zero-wait OKAY. ``ahb_resp`` is always OKAY, for every address and
access. Every access completes without wait states except the counter accesses described below.

=======  ====================  ======  ===========  =============================================
Offset   Name                  Access  Reset        Contents
=======  ====================  ======  ===========  =============================================
0x00     ``CLEAR_COLOR``       RW      0x00000000   RGBA8 clear color of later tiles
0x04     ``MODE``              RW      0x00000001   bit 0 occlusion clearing, bit 1 resolve by
                                                    sample 0, other bits read 0
0x08     ``DISCARD_EMPTY``     RW      0x00000000   pixels dropped for zero coverage
0x0C     ``DISCARD_OCCLUDED``  RW      0x00000000   slots freed by occlusion clearing
0x10     ``EVICTIONS``         RW      0x00000000   slots blended into the tile color before
                                                    tile end
0x14     ``STATUS``            R       0x00000000   bit 0 a tile has quads in the banks and its
                                                    drain has not started, bit 1 a drain or
                                                    writeback is running, bit 2 the fragment
                                                    port is held back
other                          none    0x00000000   reads 0, writes are ignored
=======  ====================  ======  ===========  =============================================

The reset value of ``CLEAR_COLOR`` and ``MODE`` is set by ``hresetn``, and that of the counters
by ``rst_n``.

Sizes and byte lanes
   Byte, halfword and word accesses (``ahb_size`` 0, 1 and 2) are supported and must be aligned.
   Byte lanes follow ``ahb_addr[1:0]`` in little-endian order, so the byte at offset
   ``4n + k`` is ``ahb_wdata[8k+7:8k]``. A write changes only the selected lanes of
   ``CLEAR_COLOR`` and ``MODE``, and a write to ``MODE`` that does not include lane 0 leaves it
   unchanged. A read returns the whole 32-bit word on every lane, whatever its size. A size above
   a word cannot be used by a 32-bit master and is treated as a word.

Counter writes
   A write of any size to a counter loads it: the counter takes the write data on the selected
   lanes and zero on the others. Writing 0 clears it, and a byte write of 0x5A to offset 0x0D
   loads 0x00005A00. A counter write completes at once unless an earlier counter command is still
   in flight, in which case its data phase waits with ``ahb_readyout`` low until the channel is
   free. A command is in flight until its request and acknowledge have both returned to 0, at
   most 12 ``hclk`` cycles after its data phase ends.

Counter reads
   A counter read waits with ``ahb_readyout`` low until the core has copied the counter, and then
   returns the copy. Loads and reads travel in order on one channel, so a read that follows a
   load returns the loaded value plus the events counted since.

Counting
   The counters add the events of all four banks every cycle and wrap at 2^32. ``DISCARD_EMPTY``
   counts pixels, so a quad with zero coverage in all four pixels adds 4. ``DISCARD_OCCLUDED``
   counts freed slots, so one opaque fragment can add up to 4 and one quad up to 16.
   ``EVICTIONS`` counts one per evicted slot. All events of a tile are in the counters before its
   first writeback beat leaves.

Status
   ``STATUS`` bit 0 is 1 while a tile has quads in the banks and its drain has not started. Bit 1
   is 1 while a resolved-tile buffer is in use, from the start of a drain until quad 255 of that
   tile has left. Bit 2 is 1 while the fragment port is held back, that is, while at a ``clk``
   edge ``frag_valid`` is 1 and ``frag_ready`` is 0. The bits pass a synchronizer into ``hclk``
   and show the core's state of a few ``hclk`` cycles earlier. Once every accepted quad has left
   as writeback and 64 ``clk`` cycles have passed, ``STATUS`` reads 0. Writes to ``STATUS`` are
   ignored.

   Bit 2 is in the RTL from release 2.0 on and behaves as described here in both of its revisions,
   the base at 960 MHz and the ECO revision at 1.0 GHz. Releases 1.0 and 1.1 read 0 there in
   every state. Release 1.2 has the bit only in its metal-fix revision ``mfix``, and its base
   and ECO revisions read 0 as in 1.1.

   A core register samples the port at every ``clk`` edge, and two flops carry it into ``hclk``.
   A read therefore returns in bit 2 the port's state at one ``clk`` edge between two and four
   ``hclk`` cycles before its data phase ends. It reads 1 once the port has been held back for
   four ``hclk`` cycles, and 0 once the port has been open for four ``hclk`` cycles. A stall
   shorter than one ``hclk`` cycle can be missed by every read. For example, a sender that is
   held back for 100 ``clk`` cycles (40 ``hclk`` cycles) sees bit 2 = 1 in every read whose
   data phase ends from 4 ``hclk`` cycles after the first held edge to 2 ``hclk`` cycles after
   the last.

   Bit 2 around resets:

   * While the core is in reset, from edge E+2 of a core reset (see Resets) until the
     synchronized release reaches the core two or three edges after ``rst_n`` rises, the core
     register is held at 0. Bit 2 reads 0 there even if the sender keeps ``frag_valid`` at 1,
     because ``frag_valid`` has no meaning during a core reset.
   * From the first edge after that, a quad offered while ``frag_ready`` is still 0 (the banks
     clear their metadata and the settings are sent again) is held back like any other, and bit
     2 reads 1 until it is taken. A sender that waits for ``frag_ready`` before it offers a quad
     sees 0 throughout.
   * A fabric reset leaves bit 2 as it is. The synchronizer has no reset, so the first read
     after ``hresetn`` rises shows the port's state as any other read does.


Latencies
---------

A testbench can rely on these figures. They hold while both clocks run and neither domain is in
reset, unless the line says otherwise.

==========================================================  ========================================
Event                                                       Bound
==========================================================  ========================================
settings write (``CLEAR_COLOR`` or ``MODE``) to the tiles   tiles whose first quad is accepted 64 or
that use it                                                 more ``clk`` cycles after the data phase
                                                            ends, if no other settings write ended,
                                                            and neither reset was released, in the
                                                            16 ``hclk`` cycles before it, and 128 or
                                                            more in any case
counter read, address phase to end of data phase            at most 32 ``hclk`` cycles
counter write that finds the channel busy                   at most 32 ``hclk`` cycles of wait
``rst_n`` released to ``frag_ready`` = 1                    at most 256 ``clk`` cycles. If
                                                            ``hresetn`` is low then, ``frag_ready``
                                                            stays 0 until it rises, and rises within
                                                            256 ``clk`` cycles of the later of the
                                                            two releases
``hresetn`` released to the reset values in the core        as a settings write at the first
                                                            ``hclk`` edge after the release
tile-end quad accepted, or the previous tile's last beat    at most 8,192 ``clk`` cycles, with
if that is later, to the tile's last beat                   ``wb_ready`` held at 1
quad accepted to ``STATUS`` bit 0                           no bound, the whole ``STATUS`` word is
                                                            compared only when the unit is idle
fragment port held back, or open again, to ``STATUS``       at most 4 ``hclk`` cycles, both ways,
bit 2                                                       from the ``clk`` edge to the end of a
                                                            read's data phase
==========================================================  ========================================

The bound of bit 2 follows from its path. The core register takes the port's state at the
``clk`` edge itself. The first synchronizer flop samples it at the next ``hclk`` edge, or at the
one after if that edge comes too close and the flop resolves to the old value. The second flop
takes it one ``hclk`` cycle later, and a read whose data phase ends at the next edge returns it:
1 + 1 + 1 + 1 = 4 ``hclk`` cycles (10 ns at 400 MHz). At least two of these cycles always pass,
which gives the lower end of the window in Status.

Every tile takes the settings that the core holds when its first quad is accepted. A tile whose
first quad is accepted less than the bound after a write can see the old or the new settings,
but always the values that the registers held at one moment, never a word torn between two
transfers. Every quad of that tile, and its drain and resolve, use the same values.


Resets
------

Core reset
~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer, which synchronizes both assertion and release, and the
synchronized reset resets every core flop at a clock edge. Let edge E be the first ``clk`` edge
at which the synchronizer samples ``rst_n`` low (the edge after the fall, or one later if the
fall is close to the edge).

=========================  =============================================================
Edge                       What the ports show
=========================  =============================================================
E                          No change. A quad or a beat transferred here completes.
E+1                        Transfers at this edge still complete. ``frag_ready`` and
                           ``wb_valid`` fall just after it, within their output budgets.
E+2 and later, in reset    The core logic is in reset. No quad and no beat is
                           transferred, ``frag_ready`` and ``wb_valid`` are 0.
=========================  =============================================================

A core reset discards every quad accepted before it, including quads transferred at E and E+1,
the rest of any tile that was being written back, and the counts. No writeback beat ever
belongs to a tile that was open or waiting during the reset. ``rst_n`` must stay low for at least
16 ``clk`` cycles.

After ``rst_n`` rises, the synchronized release reaches the core two or three edges later. The
banks then clear their metadata, the settings are sent again from the register file, and
``frag_ready`` rises within the bound given in Latencies. The first quad offered when
``frag_ready`` is 1 is taken and processed normally. Its tile uses the register values that were
sent again after the reset, or newer ones under the settings latency rule. ``CLEAR_COLOR`` and
``MODE`` keep their values through a core reset, and the counters read 0 afterwards.

The fabric side sees the core reset through two synchronizers, one in each domain. An AHB access
whose address phase comes 4 ``clk`` and 4 ``hclk`` cycles or more after ``rst_n`` falls is one
during the core reset (see Requests that meet). A counter write whose data phase ends less than
4 ``clk`` and 4 ``hclk`` cycles after ``rst_n`` rises may still be dropped.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is a synchronous reset of every fabric flop and must meet the 1.25 ns input budget.
From the first ``hclk`` edge that samples ``hresetn`` low until it rises, the slave takes no
transfer, ``ahb_readyout`` is 1 and ``ahb_resp`` is OKAY, and ``ahb_rdata`` has no meaning. In the
cycle before that edge ``ahb_readyout`` still shows a waited counter access. An address phase in
the first ``hclk`` cycle after ``hresetn`` rises is served normally. A fabric reset returns
``CLEAR_COLOR`` and ``MODE`` to their reset values and sends them to the core, which from then on
behaves as after a settings write at the release. The core keeps running through a fabric reset:
quads are taken, tiles are written back and the counters keep counting. ``hresetn`` must stay low
for at least 16 ``hclk`` cycles.


Requests that meet
------------------

========================================================  ================================================
Case                                                      Outcome
========================================================  ================================================
Two quads to the same pixel back to back                  Applied in acceptance order, as the model does.
                                                          No extra stall.
Two quads to one metadata word back to back (quads 2k     Applied in acceptance order. No extra stall.
and 2k+1), or with one quad between (4, 20, 5)
Two evictions of the same pixel close together            Applied in acceptance order. The later fragment
                                                          is held until the earlier write-back, up to six
                                                          cycles beyond the eviction's own stall (seven
                                                          at ``BLEND_SAMPLES`` = 2), which shows only as
                                                          ``frag_ready`` timing.
Eviction against the drain of its own tile                The drain blends over the tile color after
                                                          every eviction of that tile has been written.
Eviction in a tile against the drain of the previous      Cannot occur. Quads of a tile wait in the FIFO
tile                                                      until the previous tile has fully drained.
Counter load and bank events in the same core cycle       Order free: each event is either overwritten by
                                                          the load or added after it.
Counter read and bank events                              Order free: the copy is taken in one ``clk``
                                                          cycle between the address phase and the end of
                                                          the data phase.
Counter load, then a read of the same counter             The read returns the loaded value plus the
                                                          events counted after the load.
Counter read, then a load of the same counter             The read returns the value before the load.
Settings write at a tile end                              The ending tile keeps the settings of its first
                                                          quad through its drain and resolve. The next
                                                          tile follows the settings latency rule.
Settings write while quads of later tiles wait in the     Those tiles keep the settings that they took
FIFO                                                      when their first quads were accepted.
Two settings writes in quick succession                   Each tile sees the values of one moment of the
                                                          registers. The 128-cycle bound applies from the
                                                          last write.
Quad offered at the edge where ``rst_n`` falls            Transferred (``frag_ready`` is still 1) and then
                                                          discarded by the reset. Its tile is never
                                                          written back.
Quad offered during a core reset                          Not transferred, ``frag_ready`` is 0.
Counter read during a core reset                          Returns 0 with OKAY, without waiting for the
                                                          core.
Counter read waiting when the core reset asserts          Ends with OKAY and returns 0 or the copied
                                                          count, within the 32-cycle bound.
Counter write during a core reset                         Completes with OKAY and is dropped.
Settings write during a core reset                        Completes with OKAY. The core gets it when it
                                                          leaves reset, with every other setting.
Counter read in the first ``hclk`` cycle after ``rst_n``  Returns 0, since no event can occur before
rises                                                     ``frag_ready`` rises.
Access in the first ``hclk`` cycle after ``hresetn``      Served. A write is kept, and a read returns the
rises                                                     register's reset value or the counter.
Settings transfer in flight when either side is reset     The core keeps its previous settings (fabric
                                                          reset) or loses them to its own reset (core
                                                          reset). In both cases the register values are
                                                          sent again, and no word is torn.
========================================================  ================================================


Scan
----

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. The top has 20 chains,
``scan_in[19:0]`` to ``scan_out[19:0]``, and no chain mixes ``clk`` and ``hclk`` flops.
``scan_en`` is 0 in functional operation. In the RTL the outputs are tied to 0 and the chains
are stitched by the flow.


Bank partition ports
--------------------

``fcu_bank`` is placed four times, and chip integration sees its abstract. Every input goes into
a flop first and every output comes from a flop, so no handshake relies on an answer in the same
cycle. The bank's parameter ``BLEND_SAMPLES`` is 2 or 4 (4 by default).

========================  =====  =====  =============================================
Port                      Dir    Width  Meaning
========================  =====  =====  =============================================
``clk``                   in     1      core clock
``rst_n``                 in     1      synchronous reset from a top flop
``frag_valid``            in     1      one fragment, sent only against a credit
``frag_quad[7:0]``        in     8      pixel address ``q``
``frag_color[31:0]``      in     32     premultiplied RGBA8
``frag_coverage[3:0]``    in     4      sample coverage
``frag_additive``         in     1      blend mode
``frag_tile_end``         in     1      last fragment of the tile
``frag_credit``           out    1      one input queue entry free
``frag_stall``            out    1      one cycle in which the pipeline held
``drain_start``           in     1      one-cycle pulse, start the drain
``drain_valid``           out    1      one drained pixel, sent only against a credit
``drain_color[127:0]``    out    128    4-sample color, sample s in bits 32s+31:32s
``drain_last``            out    1      pixel ``q`` = 255
``drain_credit``          in     1      one join queue entry free
``clear_color[31:0]``     in     32     clear color of the current tile
``occlusion_enable``      in     1      occlusion clearing of the current tile
``event_empty``           out    1      zero-coverage fragment dropped
``event_occluded[2:0]``   out    3      slots freed in one update, 0 to 4
``event_evict``           out    1      slot evicted
``scan_en``               in     1      scan shift enable
``scan_in[3:0]``          in     4      scan chain inputs
``scan_out[3:0]``         out    4      scan chain outputs
========================  =====  =====  =============================================

The fragment inputs are 47 bits, the drain outputs 130, and the whole boundary has 89 inputs and
141 outputs.

Fragment credits
   The top's credit counter for each bank resets to 0. After its reset the bank clears its 128
   metadata words and 256 tile color flags, and then grants its four queue entries with four
   ``frag_credit`` pulses in consecutive cycles. After that it pulses ``frag_credit`` once each
   time a fragment moves from its input queue into its input register. The top sends a fragment
   only while it holds a credit, and may spend a credit in the cycle in which it arrives
   (``frag_valid`` may be 1 in the cycle in which ``frag_credit`` is 1). A zero-coverage fragment
   is credited like any other.

Cycles
   A fragment's cycles are those of *Rieti-FCU specification*, section Bank pipeline. Its cycle 0
   is the cycle in which it issues its metadata read and goes on to cycle 1. For most fragments
   that is their first cycle in the input register, in which ``frag_credit`` is 1. A fragment
   that is held, or waits in the input register behind a held one, has its cycle 0 in the cycle
   in which it is let go.

Stall pulses
   ``frag_stall`` pulses once for every cycle in which the bank pipeline held: the cycle 1 of
   each evicting fragment, and each cycle in which a fragment is held for the eviction hazard.
   Both outputs come from flops, one cycle after the bank event: ``frag_credit`` after the cycle
   in which a fragment moves from the queue into the input register, and ``frag_stall`` after
   the cycle that held. An eviction's pulse is therefore in the evicting fragment's cycle 2.
   ``frag_stall`` is status only and carries no flow control.

Eviction hazard
   An evicting fragment writes its tile color back in its cycle 7, or in cycle 8 when a later
   eviction reads the tile color SRAM in cycle 7 (an eviction reads it in its own cycle 3). At
   ``BLEND_SAMPLES`` = 2 the write-back comes one cycle later. From the evicting fragment's cycle
   2 up to and including that write, a fragment of the same pixel (same ``frag_quad``), whatever
   its coverage, is held. It moves to a copy of its cycle 1 stage and issues again from there
   each cycle, with one ``frag_stall`` pulse for each cycle held. Meanwhile the input register
   takes the fragment behind it, which waits there until the held fragment is let go. The cycles
   of the evicting fragment run on while the bank holds.

   For example, two evicting fragments of one pixel back to back at ``BLEND_SAMPLES`` = 4 give
   seven stall pulses in a row, one for the first eviction and six for the hazard, and the
   second fragment's cycle 0 comes eight cycles after the first's. At ``BLEND_SAMPLES`` = 2 they
   give eight pulses in a row, and the second fragment's cycle 0 comes nine cycles after the
   first's. A third fragment sent right behind them gets its ``frag_credit`` two cycles after the
   first's and waits in the input register while the second is held.

Commit
   A fragment has committed by the end of its cycle 5, counting only cycles without a stall.

Tile end and drain
   After a tile-end fragment has entered the input register, the bank takes nothing more from its
   queue until its drain has finished. ``drain_start`` may be 1 at the earliest in the cycle after
   the fifth cycle without ``frag_stall`` that follows the cycle of the tile-end fragment's
   ``frag_credit``. The bank then sends its 256 pixels in ``q`` order, ``drain_last`` on
   ``q`` = 255. Its drain credit counter resets to 3, every ``drain_valid`` spends one and every
   ``drain_credit`` pulse returns one.

   Fragments of the next tile may be sent against the remaining credits before the drain has
   finished. They wait in the queue, and the first of them enters the input register, with its
   ``frag_credit`` pulse, only after the cycle in which ``drain_last`` is 1. The top itself never
   does this, because quads of the next tile wait in its FIFO.

Settings
   ``clear_color`` and ``occlusion_enable`` carry the settings of the tile whose fragments are
   being sent. They change only from the cycle in which ``drain_last`` is 1 up to the cycle in
   which the next tile's first fragment is sent. When fragments of the next tile already wait in
   the queue, the settings change in the cycle of ``drain_last`` or in the cycle after it.

Events
   ``event_empty``, ``event_occluded`` and ``event_evict`` are valid for one cycle per fragment,
   in its cycle 3. The top adds them every cycle.

Reset
   ``rst_n`` comes from a top flop driven by the synchronized core reset, and the bank registers
   it again before use. While ``rst_n`` is low, from the third ``clk`` edge that samples it low,
   ``frag_credit``, ``frag_stall``, ``drain_valid`` and the events are 0. The bank has four scan
   chains and ties ``scan_out`` to 0 in the RTL.
