Rieti-FCU specification
=======================

Rieti-FCU is the fragment coalescing unit that sits between one shader core of a tile-based GPU
and its tile writer. It takes one 2x2 quad of shaded fragments per clock, keeps up to four
fragments per pixel without blending them, and blends only what is still visible when the tile
ends. An opaque fragment removes the samples it covers from older fragments of its pixel, so most
hidden translucent work is never blended at all. At tile end every pixel is merged into its
4-sample tile color, resolved to one color and streamed out as 256 quads.

The design has two levels. ``fcu_bank`` is a hardened partition that owns one pixel position of
the quad and is placed four times. ``fcu`` is the top: it holds the input register and quad FIFO,
distribution, the tile sequencer, the join and MSAA resolve, two resolved-tile buffers, the
writeback port and the AHB-Lite register slave. The names of levels, clocks, modes, port prefixes
and macro masters used here are fixed, because the sign-off limits refer to them. What the ports
and registers show, cycle by cycle, is given in *Rieti-FCU interface*.


Data flow
---------

::

   frag_* -> input register -> quad FIFO (3 x 64x64) -> distribution -> 4 x fcu_bank
   fcu_bank: slot update -> slot colors (4 x 256x32) + metadata (128x64) -> blender -> tile color (256x128)
   drain: 4 x fcu_bank -> join and resolve -> resolved-tile buffer A/B (2 x 256x128) -> wb_*
   ahb_* (hclk) -> register file -> settings handshake -> core settings
   bank events -> counters (clk) -> counter channel -> ahb_rdata

A tile is 32x32 pixels, or 16x16 quads. A pixel is addressed by its quad index ``q`` (0 to 255,
``q = {y[3:0], x[3:0]}`` of the quad in the tile) and by its position ``p`` in the quad (0
top-left, 1 top-right, 2 bottom-left, 3 bottom-right). Bank ``p`` holds every pixel at position
``p``, so a bank address is simply ``q``. Every quad sends one fragment to each bank, including
fragments whose coverage is zero.

Colors are premultiplied RGBA8 with R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24. A
4-sample color is 128 bits with sample ``s`` in bits 32s+31:32s, and coverage bit ``s`` stands for
sample ``s``.


Units
-----

Input register and quad FIFO
   The input register takes ``frag_*`` next to the pins. The FIFO is 64 quads deep in three 64x64
   two-port SRAMs and has a two-entry prefetch stage, so it delivers one quad per cycle and
   bypasses itself when it is empty. Each entry holds the 154 payload bits of a quad and the 34
   bits of its tile's settings (188 of 192 bits).

Distribution
   Distribution keeps one credit counter per bank and pops a quad when every bank has a credit.
   Quads of a new tile wait in the FIFO until the previous tile has fully drained, which means
   until all four banks' ``drain_last`` have passed the join.

Bank
   Each bank keeps four slots per pixel, applies occlusion clearing, evicts into the tile color
   when a pixel is full, and drains its 256 pixels in ``q`` order at tile end. It has a four-entry
   input queue, the slot update pipeline, a two-stage blender shared by eviction and drain, and a
   four-entry reorder stage on the drain output.

Tile sequencer
   The sequencer keeps one tile open at a time and decides when the banks have committed the
   tile-end fragment. It then pulses ``drain_start`` to all four banks, as soon as a resolved-tile
   buffer is free.

Join and resolve
   Each bank's drained pixel is registered at the boundary, resolved at once and pushed into a
   three-entry 32-bit queue for that bank. When all four queues have an entry, the 128-bit quad is
   written at address ``q`` of the resolved-tile buffer that the tile owns.

Resolved-tile buffers and writeback
   Two 256x128 buffers alternate. While one is filled by the join, the writeback side reads the
   other through a two-entry output stage, one quad per cycle, ``wb_quad`` 0 to 255 with
   ``wb_last`` on 255. A buffer is free again after its quad 255 has left.

Register slave and crossings
   An AHB-Lite slave in the ``hclk`` domain holds the clear color and mode registers and gives
   access to the three discard counters, which live in the core domain. Settings and counter
   commands cross between the domains by request and acknowledge handshakes.


Slot rules
----------

Each pixel has four slots. A slot holds a valid bit, four coverage bits, the blend mode and a
2-bit age, and its color sits in the slot's own 256x32 SRAM. Ages are kept dense: the valid slots
of a pixel have ages 0 to n-1, 0 being the oldest, and a new fragment is always the youngest. The
pixel also has a tile color of four samples in the 256x128 tile color SRAM, together with a flag
in flops that says whether the SRAM holds this tile's value. While the flag is clear the tile
color reads as the clear color on all four samples, so a new tile starts without rewriting the
SRAM.

A fragment is handled in this order:

#. A fragment whose coverage is zero is dropped and counted in ``DISCARD_EMPTY``.
#. If occlusion clearing is on and the fragment is opaque (source-over with alpha 255), its
   covered samples are removed from every valid slot of the pixel. A slot left with no sample is
   freed, and every freed slot is counted in ``DISCARD_OCCLUDED``. Ages close up.
#. The fragment takes a free slot if there is one. Otherwise the oldest slot is evicted: its
   color, coverage and mode are blended over the tile color, the result is written back as the
   tile color, the flag is set, and the eviction is counted in ``EVICTIONS``. The fragment then
   takes the evicted slot.

Additive fragments and translucent source-over fragments never clear anything, and neither does
an opaque fragment while occlusion clearing is off. Because an opaque fragment frees slots before
a slot is chosen, it evicts only when it freed nothing. Which free slot is taken is not visible
at any port, and the reference model takes the lowest index.

Clearing and eviction keep the final color exact. An opaque source-over fragment replaces the
samples it covers regardless of what lies under them, so dropping those samples from older slots
changes nothing. Eviction always takes the oldest slot, so blending evicted slots into the tile
color and then the survivors oldest first applies every fragment in arrival order. The drained
color of a pixel is therefore always equal to blending its fragments one by one, in the order in
which they were accepted, over the clear color.


Blend arithmetic
----------------

Each channel ``c`` of a covered sample is blended with the fragment color ``s`` and the
destination ``d``:

=============  ======================================================
Mode           Result
=============  ======================================================
source-over    ``d' = sat(s_c + div255(d_c * (255 - s_a)))``
additive       ``d' = sat(s_c + d_c)``
=============  ======================================================

Here ``div255(x) = (x + 128 + ((x + 128) >> 8)) >> 8`` and ``sat`` clamps at 255. For every
product that can occur (0 to 65,025) ``div255`` equals ``x / 255`` rounded to the nearest
integer, and because 255 is odd there is never a tie. The alpha channel is blended by the same
formula. Uncovered samples keep ``d``. Inputs are not checked for premultiplied range, so a
channel above its alpha simply saturates.

The resolve of a pixel is ``(s0 + s1 + s2 + s3 + 2) >> 2`` per channel, or sample 0 alone when
the tile's ``MODE`` bit 1 was set.

Worked examples
~~~~~~~~~~~~~~~

The examples share one tile with clear color 0xFF3264C8 (R 200, G 100, B 50, A 255), occlusion
clearing on and resolve by average. Colors are written as 32-bit words.

Source-over
   A fragment 0x80002040 (R 64, G 32, B 0, A 128) covers samples 0 and 1. With ``255 - 128 =
   127``, the products are 25,400, 12,700, 6,350 and 32,385, and ``div255`` gives 100, 50, 25 and
   127. Adding the source gives R 164, G 82, B 25 and A 255, so samples 0 and 1 drain as
   0xFF1952A4 and samples 2 and 3 keep the clear color.

Additive with saturation
   An additive fragment 0x10FA3C64 (R 100, G 60, B 250, A 16) covers sample 3. The sums are 300,
   160, 300 and 271, which saturate to 255, 160, 255 and 255, so sample 3 drains as 0xFFFFA0FF.

Opaque fragment clearing an older slot
   Fragment A (0x80002040, coverage 0b0011) and fragment B (0x80002040, coverage 0b1100) take
   slots with ages 0 and 1. An opaque fragment C (0xFF0000FF, coverage 0b0111) arrives. It
   removes samples 0 to 2 from both slots: A has no sample left and is freed, B keeps sample 3
   only. ``DISCARD_OCCLUDED`` grows by 1, B becomes age 0, and C takes the free slot with age 1.
   At the drain, sample 3 is B over the clear color (0xFF1952A4, as in the first example) and
   samples 0 to 2 are 0xFF0000FF. The resolve gives R ``(3 x 255 + 164 + 2) >> 2 = 232``, G
   ``(82 + 2) >> 2 = 21``, B ``(25 + 2) >> 2 = 6`` and A 255, which is 0xFF0615E8.

Eviction
   Fragment A (0x80002040, coverage 0b0011) is followed by three full-coverage fragments
   0x40404040 and a fifth fragment 0x20000020. The pixel is full when the fifth arrives, so A is
   evicted. The tile color flag is still clear, so A is blended over the clear color: samples 0
   and 1 become 0xFF1952A4, samples 2 and 3 stay 0xFF3264C8, and all four samples are written as
   the tile color. The bank holds one cycle, ``EVICTIONS`` grows by 1, the three 0x40404040 slots
   become ages 0 to 2 and the new fragment takes A's slot with age 3. A second eviction of this
   pixel would blend the oldest 0x40404040 slot over this tile color, giving sample 0 as R
   ``64 + div255(164 x 191) = 187``, G 125, B 83 and A 255.

Resolve
   The pixel of the first example drains as 0xFF1952A4, 0xFF1952A4, 0xFF3264C8 and 0xFF3264C8.
   Resolved by average, R is ``(164 + 164 + 200 + 200 + 2) >> 2 = 182``, G 91, B 38 and A 255,
   which is 0xFF265BB6. Resolved by sample 0 it is 0xFF1952A4.


Bank pipeline
-------------

The 128x64 two-port SRAM keeps the slot state of two pixels per word: address ``q[7:1]``, pixel
``q[0]`` in the upper or lower 32 bits. Per pixel the 32 bits hold, for each slot, valid, four
coverage bits, the mode and the 2-bit age. Because two pixels share a word, the update pipeline
carries, forwards and writes whole 64-bit words, and forwarding compares the word address
``q[7:1]`` and never ``q`` alone. Quads 2k and 2k+1 of one 2x2 block usually arrive back to back,
so same-word traffic is the normal case and not a corner case.

Cycles are counted from the bank's input register (cycle 0). The table gives a fragment that does
not evict.

======  =====================================================================================
Cycle   Work
======  =====================================================================================
0       Fragment in the input register, metadata read of word ``q[7:1]`` issued.
1       Metadata word arrives (the only SRAM output used before a register). Word forwarding,
        coverage compare, clearing of older slots, freeing of empty slots, choice of a free or
        the oldest slot, age update. The new word is registered.
2       Registered word written to the metadata SRAM. Color written to the chosen slot SRAM.
3 to 5  Spare for retiming and for the eviction accesses below.
======  =====================================================================================

A fragment has committed (metadata word and slot color written) by the end of cycle 5, counting
only cycles in which the bank did not hold. The tile sequencer relies on this bound.

Word forwarding
~~~~~~~~~~~~~~~

Cycle 1 is a one-cycle read-modify-write loop. It takes the word from the youngest of three
sources, by distance: the updated word of the fragment one cycle ahead (still in its register),
the word written to the SRAM in this fragment's read cycle (the fragment two ahead), and only
then the SRAM output. The middle source is needed because a two-port SRAM read of the word being
written in the same cycle returns X in the project's SRAM model, and the design never relies on
such a read. A typical sequence is quads 4, 20 and 5 back to back in one bank: quad 5 reads word
2 in the cycle in which quad 4's update of word 2 is written, and takes it from the forwarding
path, not from the SRAM.

Eviction
~~~~~~~~

An eviction needs a second access of the single-port slot SRAM (read the old color, then write
the new one) and of the tile color SRAM (read it, and write the blend result later). The bank
therefore holds the fragment behind the evicting one for exactly one cycle and reports that
cycle on ``frag_stall``. The blend of an eviction uses the blender through drain lane 0, which is
otherwise idle while fragments arrive, because a bank takes no fragment of the next tile until
its drain has finished.

=====  =====================================================================================
Cycle  Work of an evicting fragment
=====  =====================================================================================
1      Slot update picks the oldest slot. The new word no longer has the evicted slot. The
       fragment behind is held for this one cycle.
2      Metadata word written. Old color read from the evicted slot's SRAM.
3      New color written to the slot SRAM. Old color arrives and is registered, and the tile
       color is read.
4      Tile color arrives. Drain lane 0 is loaded with the old color and the tile color, or
       the clear color while the pixel's tile color flag is clear.
5, 6   Blender multiply, then divide, add and saturate.
7, 8   Result registered, and written back to the tile color SRAM in the first cycle in
       which no other eviction reads it. The pixel's tile color flag is set.
=====  =====================================================================================

A held fragment stays in a copy of the cycle 1 stage and issues again from there in the next
cycle, while the input register takes the fragment behind it. The decision of cycle 1 thus never
drives an enable of the input stage. The held fragment's cycle 0 is the cycle in which it is let
go, and the fragment behind waits in the input register until then.

Eviction reads of the tile color SRAM are at least two cycles apart (each eviction holds the
bank one cycle), so a write-back never waits more than one cycle for a free cycle of the SRAM.
The write-back is not part of the commit bound. Instead, the drain reads a pixel's tile color
only after every eviction of that pixel has been written back, which is an interlock inside the
bank.

Tile color hazard
~~~~~~~~~~~~~~~~~

Two evictions of the same pixel can be closer together than the blender latency. When the next
fragment of the same pixel follows directly, its eviction would read the tile color two or three
cycles before the first result is written back. We hold instead of forwarding: a fragment whose
pixel has an eviction in flight, from its cycle 2 until its tile color write-back, is held in
cycle 1 and issues again each cycle until the write-back is done. Every cycle of that wait is
reported on ``frag_stall``, so the tile sequencer's count stays exact and the commit bound still
holds in cycles without a stall. Holding costs a few cycles only when one pixel is hit by evicting
fragments in consecutive cycles, which the sustained workload never does (a pixel sees its next
fragment 256 quads later).

At ``BLEND_SAMPLES`` = 2 an eviction takes two passes of lane 0 through the blender, one for
samples 0 and 1 and one for samples 2 and 3, in cycles 5 and 6. Evictions arrive at most once
every two cycles because each one holds the bank for a cycle, so the next eviction loads lane 0
only after both passes have issued, and no queue is needed. The write-back then comes one cycle
later than at 4, which the drain interlock covers, and the commit is not delayed, because the
metadata word and the slot color are written in cycles 2 and 3 whatever the blender is doing.


Drain
-----

The drain starts on ``drain_start`` from the tile sequencer. The bank walks ``q`` from 0 to 255
and reads each metadata word once for both of its pixels, together with the four slot colors and
the tile color (or the clear color while the pixel's flag is clear).

A slot's blend result feeds the next slot of the same pixel two cycles later, because the blender
has two stages. Two pixel lanes therefore share the blender in alternate cycles. Each lane blends
the valid slots of its pixel oldest first into a 4-sample accumulator and then takes the next
pixel in ``q`` order that is not taken by the other lane. A four-entry reorder stage returns the
pixels in ``q`` order. A pixel with no valid slot needs no blend and passes its tile color or the
clear color. With both lanes busy the rate is one slot per cycle at ``BLEND_SAMPLES`` = 4, and
one slot every two cycles at 2.

Each finished pixel leaves on ``drain_color`` with ``drain_valid``, and ``drain_last`` marks
``q`` = 255. Once both pixels of a word have left, the word is written to zero and both tile
color flags are cleared, so the bank is ready for the next tile without a separate clear pass.

Example: bank 0 holds four slots in pixel 0 and one slot in pixel 1. Lane A starts pixel 0 and
lane B pixel 1 in the next cycle. Lane B finishes after one slot and takes pixel 2 while lane A
still blends. Pixel 1 finishes before pixel 0, so the reorder stage keeps it until pixel 0 has
left.


Credits at the bank boundary
----------------------------

Every bank port is registered on both sides of the boundary, so a registered stall would be seen
a cycle late and lose one beat and repeat another. Both data directions therefore use credits.

Fragments
   The top keeps a counter of free entries in each bank's four-entry input queue. The counter
   resets to zero. After its reset the bank clears its 128 metadata words (one per cycle) and its
   256 tile color flags, and then grants its four entries with four ``frag_credit`` pulses in
   consecutive cycles. From then on it sends one pulse each time a fragment moves from the queue
   into the input register. The top may spend a credit in the cycle in which it arrives, so four
   credits keep one fragment per cycle flowing around the loop.

Drained pixels
   Each bank keeps a counter of free entries in its three-entry join queue in the top. The
   counter resets to three. The top sends one ``drain_credit`` pulse to every bank each time it
   writes a quad into a resolved-tile buffer. The loop has about six cycles of latency, so three
   credits allow about one pixel every two cycles, the blender's own rate for a pixel of two
   slots. The credits therefore limit pixels with one slot or none, and a tile of such pixels
   drains in about 530 cycles.

``frag_stall`` carries no flow control. It pulses once for each cycle in which the bank pipeline
held, one cycle after that cycle, just as ``frag_credit`` pulses one cycle after the cycle in
which a fragment moves from the queue into the input register. It serves only the tile
sequencer's count.

After a tile-end fragment has entered its input register, a bank takes nothing more from its
queue until its drain has finished. The top does not send fragments of the next tile before then
either, so the rule only guards against a fault in the top.


Tile sequencer
--------------

The sequencer has to know when the tile-end fragment has committed in every bank. A
``frag_credit`` tells it the cycle in which a fragment entered the bank's input register, and
``frag_stall`` the cycles in which that bank held, both delayed by the same fixed latency. After
the credit of the tile-end fragment, the sequencer counts that bank's cycles without a stall. Once
it has counted five in each of the four banks, the tile-end fragment and everything ahead of it
has committed. The sequencer then pulses ``drain_start`` to all four banks, but only when a
resolved-tile buffer is free, and the tile takes that buffer.

For example, if the tile-end fragment enters bank 2 in cycle t and the fragment ahead of it
evicts, bank 2 reports one stall, its count reaches five in cycle t+6 instead of t+5, and the
drain starts after the slowest of the four banks.


Join, resolve and writeback
---------------------------

The join registers each bank's ``drain_color`` at the boundary and resolves it in the same cycle
into the bank's three-entry queue, so the queue holds 32-bit resolved colors. When all four queues
have an entry, the join writes ``{p3, p2, p1, p0}`` at address ``q`` of the buffer that the tile
owns and returns one ``drain_credit`` to every bank. The resolve mode of a tile travels with the
tile into its buffer, so the join uses the mode of the tile being drained and never a newer one.

The writeback side reads the other buffer, one quad per cycle while ``wb_ready`` is high, through
a two-entry output stage that absorbs the SRAM's read latency when ``wb_ready`` falls. A tile
takes 256 writeback cycles. Because there are two buffers, the writeback of one tile overlaps the
input and drain of the next.


Tile settings
-------------

A tile's settings are the clear color (32 bits), occlusion clearing and resolve by sample 0,
34 bits in all. They are the values that the core domain holds at the moment the tile's first
quad is accepted at the fragment port. The input register captures them with that quad, and they
travel with every quad of the tile through the FIFO. Distribution drives the banks'
``clear_color`` and ``occlusion_enable`` from the settings of the tile being distributed, and
the resolve mode goes with the tile into its resolved-tile buffer.

The rule is stated at the port so that the RTL and an independent testbench agree. A tile whose
quads wait in the FIFO while an earlier tile drains already has its settings, and a register
write made in that time affects only tiles whose first quad is accepted later. The latency from
a write to the core is given in *Rieti-FCU interface*, section Latencies.


Registers and crossings
-----------------------

The register slave is in the ``hclk`` domain. It holds ``CLEAR_COLOR`` and ``MODE``, whose reads
return the register value at once, and it reaches the counters in the core domain through a
command channel. The register map and the access rules are in *Rieti-FCU interface*, section
Registers.

Settings
   ``CLEAR_COLOR`` and ``MODE`` cross together as one 34-bit bundle, by a four-phase request and
   acknowledge with the data held stable. Every write to ``CLEAR_COLOR`` or ``MODE``, even one
   that leaves them unchanged, starts a new transfer once the previous one is complete, so the
   core always holds a bundle that the register file held at some moment, never a mix of two.

Counters
   ``DISCARD_EMPTY``, ``DISCARD_OCCLUDED`` and ``EVICTIONS`` live in the core domain. Every cycle
   they add the events of the four banks (up to four freed slots per bank, so up to 16 per
   cycle) and they wrap at 2^32. A counter write loads the counter. Loads and reads travel in
   order on one request and acknowledge channel of their own, so a read that follows a load
   returns the loaded value plus the events counted since. A read waits with ``ahb_readyout``
   low until the core has copied the counter and then returns the copy.

The registers that hold data for a crossing load only while their handshake is idle and have no
reset. A reset of one side therefore never changes a word that the other side is sampling.


Clocks and modes
----------------

=========  ==================================  =========================  ====================
Clock      Period in ``func``                  Use                        Period in ``shift``
=========  ==================================  =========================  ====================
``clk``    1041.667 ps (960 MHz) base,         core, banks                10 ns
           1000 ps (1.0 GHz) after the ECO
``hclk``   2.5 ns (400 MHz), asynchronous      AHB slave and registers    10 ns
=========  ==================================  =========================  ====================

Setup uncertainty is 3% of the period and hold uncertainty 8 ps. Timing is signed off at SS
(0.63 V, 100 C) and FF, with 5% OCV. In ``shift`` mode ``scan_en`` is 1 and both clocks run at
100 MHz. Scan chains never mix clocks, so they need no lockup latches. The top has 20 chains
(``scan_in[19:0]``, ``scan_out[19:0]``) and each bank four. ``scan_en`` also drives the test
enable of every clock gate, the blender's and the SRAM clock gates alike. In shift every
register clock and every macro clock therefore runs.

The two clock domains meet only in the settings and counter channels and in the three status
bits, all through two-flop synchronizers.

Every SRAM clock pin is driven by its own clock gate (see Memories). The gate stands within
10 um of its macro's clock pin and is fixed there at the floorplan
(``flow/scripts/macro_gates.tcl``), to keep the 25 fF pin on a short wire. The clock tree step
feeds the gate's clock input from the level of the register tree that keeps the pin's arrival of
release 1.2, about 20 ps ahead of the registers around the macro (``flow/scripts/cts.tcl``),
through a ``BUFx4`` of its own beside that level's driver, because a tree net that also carries
the long wire to the gate comes later at every register below it (R19). We
keep that lead because it is useful skew both ways. It saves hold buffers on the SRAM inputs,
and it gives slack to the SRAM read paths, which are the bank's longest.

The enable of each gate is an ordinary path that ends at the gate's ``ENA``. The clock there
arrives earlier than at the macro pin by the gate's own delay (69 to 86 ps at SS in the bank's
first tree), and earlier than at the registers by that delay plus the lead. Placement reads the
enable paths with a budget of 85 ps and 20 ps taken off each gate's clock (``MACRO_GATE_DELAY``
and ``MACRO_CLOCK_LEAD`` in the level's settings), and they are judged at the clock tree stage,
once the real arrivals exist. No timing exception opens them.


Resets
------

Every flop in the design uses a synchronous reset or no reset at all, so every flop can become a
scan flop (no ASAP7 scan flop has an asynchronous reset). The domains can be reset separately.

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous at the pin. It passes a synchronizer of two plain flops that
synchronizes both its assertion and its release, and the output ``core_rst_n`` is the
synchronous reset of every core flop. ``frag_ready`` and ``wb_valid`` are gated with
``core_rst_n``. They therefore fall just after the clock edge at which ``core_rst_n`` falls,
inside their output budgets, and the logic behind them resets at the following edge, so no quad
is taken or delivered at the edge that resets the logic.

Assertion is synchronized on purpose. The shader core and the tile writer keep running on
``clk`` while the unit is reset. If ``core_rst_n`` fell asynchronously, ``frag_ready`` and
``wb_valid`` would fall at an arbitrary point of the cycle, outside their 40% and 50% budgets and
possibly inside a neighbour's setup window. One of the neighbour's flops could then record a
transfer that another does not, and nothing resets the neighbour to repair it. Static timing
does not normally check an asynchronous clear against ``clk`` and a zero-delay simulation shows a
clean edge, so the design avoids the case instead of relying on a check.

A core reset alone clears the banks, the FIFO, the tile sequencer, the join, the resolved-tile
buffers, the counters, the core's copy of the settings and its settings-valid flag. SRAM contents
survive a reset, so every bank clears its metadata SRAM afterwards (128 cycles) before it grants
its credits. The fabric side sees settings-valid low through a synchronizer and sends the whole
bundle again. ``frag_ready`` rises only when every bank has granted its credits and the settings
are valid. While the core is in reset, a counter read returns zero with OKAY and a counter write
is dropped, so no AHB transfer waits on a domain in reset. The minimum reset pulse and the time
until ``frag_ready`` rises are given in *Rieti-FCU interface*, sections Resets and Latencies.

The bank's ``rst_n`` is driven by a top flop from ``core_rst_n`` and is registered again inside
the bank, like every other bank port.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is released in step with ``hclk``, as AHB defines it, so the fabric domain takes it
directly as a synchronous reset. It is timed as an ``hclk`` input with the 1.25 ns budget of the
AHB ports (see Timing budgets), so its release reaches every fabric flop in the same cycle. An
address phase in the first ``hclk`` cycle after the reset ends is served. The slave enters the
reset at the first ``hclk`` edge that samples ``hresetn`` low, together with every other AHB
element, so a waited counter access still holds ``ahb_readyout`` low in the cycle before that edge.
An answer within that cycle is not possible, because the input and output budgets of 1.25 ns each
take the whole 2.5 ns period between them. What the slave shows during the reset is given in
*Rieti-FCU interface*, section Fabric reset. A fabric reset alone returns ``CLEAR_COLOR`` and
``MODE`` to their reset values and sends them to the core. The counters are in the core domain and
keep their counts.


Memories
--------

================================  =====  =========================  ==============  ===========
Use                               Count  Master                     Size (um)       IR power
================================  =====  =========================  ==============  ===========
slot colors                       16     ``fakeram7_256x32``        8.36 x 42.00    1.5 mW
slot metadata                     4      ``fakeregfile_128x64``     8.36 x 33.60    2.5 mW
tile color                        4      ``fakeram_256x128``        16.72 x 84.00   4.0 mW
quad FIFO                         3      ``fakeregfile_64x64``      8.36 x 28.00    2.0 mW
resolved-tile buffers             2      ``fakeram_256x128``        16.72 x 84.00   4.0 mW
================================  =====  =========================  ==============  ===========

Every master has its pins on its left edge on M4 and a typical-only Liberty view (218 ps clock to
output, 50 ps setup and hold). Timing through the macros therefore carries a 10% derate on top of
OCV, and every figure that rests on these views is an estimate. The behavioral models in the PDK
cannot be used: the fakeregfiles have other ports, and the fakerams OR each write into the old
word and return X while disabled. The project has its own model of every master, and wrappers
hide the masters from the logic. The models behave as follows:

* Single-port RAM: a write replaces the whole word and leaves ``rdata`` X for the next cycle. A
  read shows the word one cycle later. While disabled, ``rdata`` holds.
* Two-port register file: a write replaces the whole word. A read shows the word one cycle later,
  but X when the same word is written at the same edge. While the read is disabled, ``rdata``
  holds.

At FF, 50 ps of macro hold plus 8 ps of uncertainty against a flop's clock to output of about
45 ps means delay cells on most SRAM inputs, about 450 per bank and 700 in the top (estimate).
The cell counts below include them, and room is left beside the macro pins. Macro power for IR
analysis is 12.5 mW per bank and 14 mW in the top's own region.

SRAM clock gating
~~~~~~~~~~~~~~~~~

From release 2.0 every macro clock pin runs only in the cycles in which its port is accessed.
The wrappers put a ``fcu_macro_clock_gate`` before each pin: a single-port RAM's ``clk`` is
gated by ``ce``, and a register file's ``wclk`` and ``rclk`` by ``wen`` and ``ren``. That makes
seven gates in a bank and eight in the top. The gate is the kit's ``ICGx5``, because a macro
clock pin is 25 fF and the blender's ``ICGx1`` would give it about 220 ps of slew. Its test
enable is ``scan_en``.

We gate because of the masters' typical-only Liberty views, which charge 1.345 pJ on every
clock edge whatever ``ce``, ``ren`` and ``wen`` hold, or 2.58 mW per pin at 960 MHz. On the
workload at TT the bank of release 1.2 drew 42.1 mW, 18.1 mW of it in its seven macro clock
pins. The rule is that a pin busy in more than 80% of the workload's cycles stays ungated. The
access counts of the workload run (``tests/power/run.sh``) put no pin above 67%, so every pin
is gated. The window starts at the first accepted fragment and is 12,930 cycles long, and the
four banks count alike:

=====================================  ==========  ======================  ================
Pin                                    Enable      Busy cycles             Share
=====================================  ==========  ======================  ================
bank metadata read (``rclk``)          ``ren``     8,700                   67.3%
bank metadata write (``wclk``)         ``wen``     6,656                   51.5%
bank slot colors 0 to 3 (``clk``)      ``ce``      4,096, 4,096, 2,048,    31.7, 31.7, 15.8
                                                   2,048                   and 15.8%
bank tile color (``clk``)              ``ce``      5,120                   39.6%
quad FIFO read and write, each of      ``ren``,    5,110                   39.5%
three (``rclk``, ``wclk``)             ``wen``
resolved-tile buffers, each (``clk``)  ``ce``      1,024                   7.9%
=====================================  ==========  ======================  ================

The three FIFO register files share their enables. The predicted power at TT
(``flow/scripts/power_prediction.py``, from these counts) is:

======================  ========  ========  ===========  ===========
Level                   Revision  Clock     Release 1.2  Predicted
======================  ========  ========  ===========  ===========
``fcu_bank``            base      960 MHz   42.14 mW     30.62 mW
``fcu`` with its banks  base      960 MHz   211.69 mW    151.52 mW
``fcu_bank``            ECO       1.0 GHz   43.35 mW     31.34 mW
``fcu`` with its banks  ECO       1.0 GHz   217.73 mW    155.00 mW
======================  ========  ========  ===========  ===========

The prediction rests on the typical-only views, whose per-edge energy is itself an estimate.
A real macro also gates its own array on its enable, so on silicon the saving will be smaller
and will come mostly from the clock pin and the tree.


Sizes and outline
-----------------

All cell counts are estimates until the first synthesis replaces them. The outline is fixed with
the pins at RTL freeze, from the synthesized figures.

=============  ==================  ======  ==================
Level          Placed cells        Macros  Macro area (um2)
=============  ==================  ======  ==================
``fcu_bank``   21,000 (estimate)   6       3,090
``fcu`` own    10,000 (estimate)   5       3,511
total          94,000 (estimate)   29      15,871
=============  ==================  ======  ==================

The bank's macro area is 4 x 351.1 (slot colors) + 280.9 (metadata) + 1,404.5 (tile color) =
3,090 um2, and the top's is 3 x 234.1 (FIFO) + 2 x 1,404.5 (resolved-tile buffers) = 3,511 um2.

Bank
   At an average of 0.15 um2 per placed cell (estimate), the bank's 21,000 cells take 3,150 um2.
   With the macros that is 6,240 um2, and a start utilization of 52% calls for a core of
   6,240 / 0.52 = 12,000 um2. We take 127 x 95 um (12,065 um2), which starts at 6,240 / 12,065 =
   51.7%. The macros fit in one band along the far edge, for example the tile color SRAM (84 um
   tall), two columns of two slot color SRAMs (2 x 42 um) and the metadata SRAM, which take about
   42 um of the 127 um width.

Die
   The width is two banks, two channels of 10 um and the 68 um column: 2 x 127 + 2 x 10 + 68 =
   342 um. The height is two banks, a 12 um channel between the north and south banks (it carries
   AHB, clocks and resets from the west edge to the column) and the 12 um south strip:
   2 x 95 + 12 + 12 = 214 um. That is 73,188 um2 at 1.60:1. Cells and macros take
   94,000 x 0.15 + 15,871 = 29,971 um2, or 41% of the die. The top's own region is the die less
   the four banks, 73,188 - 4 x 12,065 = 24,928 um2, and its own cells and macros (1,500 + 3,511
   um2) fill 20% of it, most of which is in the 68 x 202 um column (36% there).


Outline at RTL freeze
   The synthesized netlists replace the estimates above, and the outline is fixed from them at
   RTL freeze (see RTL freeze below). ``BLEND_SAMPLES`` stays at 4, because only 4 meets the
   throughput goal of 470 quads per 1,000 cycles (R01).

   The bank synthesizes to 21,199 cells with 3,162.4 um2 of cell area, 0.149 um2 per cell, close
   to the estimate. With its 3,089.9 um2 of macros and 52% start utilization it needs
   (3,162.4 + 3,089.9) / 0.52 = 12,024 um2 of core plus its taps. At the aspect of 0.75 and on
   the 2.16 um grid that all outline edges and macro corners share, the core is
   125.28 x 97.20 um (12,177 um2, 51.3% before taps and 52% with them), and the bank die with
   its 2.16 um margins is 129.60 x 101.52 um.

   The top's column must hold the two resolved-tile buffers side by side with their halos, the
   read slot between their pins and a boundary slot on each side:
   2 x 8.64 + 2 x (16.72 + 2 x 2.16) + 8.64 = 68.0 um. Its own 10,695 synthesized cells fill
   only 25% of the T, so the aspect of 1.6:1 and not the area sets the rest. The height is
   two banks, a 10.80 um channel between the north and south banks, the 12.96 um south strip
   and two margins: 2 x 101.52 + 10.80 + 12.96 + 2 x 2.16 = 231.12 um. 1.6 times that is
   369.79 um, which the width reaches with two banks, two channels of 9.94 um between a bank
   and the column, the margins and a column widened to 86.40 um:
   2 x 129.60 + 2 x 9.94 + 86.40 + 2 x 2.16 = 369.79 um.

   =============  ==================  ===================  ==========================================
   Level          Synthesized cells   Outline (um)         Fixed in
   =============  ==================  ===================  ==========================================
   ``fcu_bank``   21,199              129.60 x 101.52      ``CORE_SIZE`` in ``flow/fcu_bank/config.mk``
   ``fcu`` own    10,695              369.792 x 231.120    ``DIE_SIZE`` in ``flow/fcu/config.mk``
   =============  ==================  ===================  ==========================================

   Both floorplan scripts still size the outline from the netlist and stop when the netlist
   needs more than the fixed outline. The pins follow from the fixed outline in each level's
   ``pins.py`` and do not move with the netlist.

Floorplan
---------

The banks sit in the four corners in their quad positions: bank 0 north-west, 1 north-east, 2
south-west and 3 south-east. The top's own region is a T, a column between the west and east
banks from the north edge down to a strip along the south edge. Channels between banks, and
between a bank and the column, are at most 12 um wide. They are 9.94 um between a bank and the
column and 10.80 um between the north and south banks.

* Bank ports are on the bank edge that faces the column, centered. West banks are placed R0 and
  east banks MY, so one master serves all four placements. Inside a bank the macros stand along
  the far edge with their pins facing the logic, and the blender sits between them and the ports.
* The column holds, from south to north, the input register and FIFO, distribution and the join,
  the resolve, and the two resolved-tile buffers, whose pins face each other across the
  writeback read path.
* The fragment and writeback pins share the middle 60% of the south edge (222 um), split into
  four lanes of 55.5 um. Lane ``i``, counted from the west, carries fragment pixel ``i`` (36 pins)
  and writeback pixel ``3 - i`` (32 pins), which is the pixel order of the abutting neighbours.
  Handshakes, quad indexes, ``frag_additive``, ``frag_tile_end`` and ``wb_last`` (23 pins) sit
  at the middle of the edge. The 295 pins give about 0.75 um per pin. The strip carries these
  nets to the column on M4 and M6, because over a bank only M7 belongs to the top.
* AHB, clocks and resets enter on the west edge where the channel between banks 0 and 2 meets it
  and run along that channel to the column. Scan ports sit on the north edge above the column.
* Banks route on M1 to M6 and the top on M1 to M7, supply included. Bank supply pins are M6
  straps, which the top's M7 straps join. The static IR-drop limit of 2.5% is shared equally:
  1.25% inside a bank from its M6 pins, and 1.25% in the top's grid from its M7 pins to every
  cell, macro and bank pin.


Spare cells
-----------

Both levels carry groups of unused cells, so that a logic fix after tapeout can be made in the
metal layers alone. Every group has the same mix of 18 cells in two abutting rows, about
4.5 x 0.54 um, in the flavour that the level's flops use (LVT):

=========================  =====  ===========================================================
Cell                       Count  Fixes it serves
=========================  =====  ===========================================================
``INVx2``                  2      an inverted condition, or a flop's true output from ``QN``
``NAND2x1``, ``NOR2x1``    2, 2   a gated or widened condition, a changed enable
``AOI21x1``, ``OAI21x1``   1, 1   a decode term with one more literal
``AOI22x1``, ``OAI22x1``   1, 1   a select between two terms, a two-term decode
``XOR2x1``, ``XNOR2x1``    1, 1   a conditional inversion, a compare bit
``BUFx2``, ``BUFx4``       1, 1   a long fix wire, or a load moved off a critical net
``SDFHx1``                 2      one or two register bits, in the scan chains
``TIELOx1``, ``TIEHIx1``   1, 1   the group's own ties, and constants for a fix
=========================  =====  ===========================================================

A typical fix, such as one more term in a decode or an enable with one more condition, takes
two to four gates of one group, and a missed register bit takes a flop and an inverter. The
inputs of the first row and the flops' data inputs sit on the group's low tie, those of the
second row on its high tie, and every output is open. Tie cells hold the inputs, never a rail,
so a fix cuts one tie connection in metal and leaves the others as they are.

The groups stand on a grid over the registers of each clock, one group near the centre of
every grid cell that holds a register, so every register lies in the cell of a group on its
own clock. The grid pitch is 22 x 22 um in the bank and 62 x 45 um at the top, whose logic
lies thinly along the column, the south strip and the west channel. The bank's registers are
within 25 um (Manhattan) of a group, and the top's within 65 um. At the top the register
slave's registers on ``hclk`` get their own groups, whose flops run on ``hclk``. In release
1.1 (R17) the bank has 22 groups (396 cells, 1.6% of its 24,576 placed cells) with every
register within 19.9 um of one, and the top 14 groups (252 cells, 1.8% of 14,102), 11 on
``clk`` and 3 on ``hclk``, with every register within 60.0 um on ``clk`` and 27.6 um on
``hclk``.

The cost is the cells' area and leakage and some room in the rows. A group takes 2.33 um2 of
cell area, so the spares add 51.3 um2 in the bank and 32.7 um2 at the top, 1.5% and 1.6% of
release 1.0's cell area (R17, against R16). Their inputs are held
and their outputs open, so they switch nothing; the spare flops add a clock pin each to the
tree. The release's record gives the whole comparison with release 1.0 (cells, area, leakage,
power, slack and hold buffers).

Spare flops take their clock from an ungated leaf of the tree of the logic around them, and
the tree is built and balanced with them. Their scan enable is ``scan_en`` and they are
stitched into the chains like every other flop, so manufacturing test covers them. The ECO
revision and any later metal-only fix keep the tree as it is, so a spare flop that comes into
use changes nothing of the tree.

The groups are placed after global placement and fixed, before scan stitching and the tree.
They are named ``spare_gNN_KIND`` and stay do-not-touch through every repair, routing and the
ECO rounds. The flops are freed only where a tool must connect them: the tree builder hangs
them on a leaf, and the repairs buffer ``scan_en`` and the scan links in front of them.


Timing budgets
--------------

Whole path
   At 960 MHz the period is 1,041.7 ps and the setup uncertainty 3% of it, 31.3 ps. With 5% OCV
   a whole path at SS gets (1,041.7 - 31.3) / 1.05 = 962 ps. An RVT flop's clock to output and
   setup take about 120 ps (estimate), which leaves about 840 ps of logic. At 1.0 GHz the same
   arithmetic gives (1,000 - 30) / 1.05 = 924 ps and about 800 ps of logic.

SRAM read in cycle 1
   Every SRAM output is registered before use, except the metadata read of the bank's cycle 1.
   The macro's 218 ps clock to output with the 10% typical-view derate and 5% OCV costs
   218 x 1.10 x 1.05 = 252 ps. The cycle then has 1,010.4 - 252 = 758 ps left after uncertainty,
   or 722 ps before OCV, of which about 30 ps is the capture flop's setup. That leaves about
   690 ps for forwarding and the slot update at 960 MHz, and about 655 ps at 1.0 GHz (estimates).
   The other loop that must close in one cycle is the FIFO's read pointer with its prefetch.

Ports
   Port budgets are a share of the period, counted from the mean clock arrival at the port
   registers, so insertion delay cancels and only the spread of those registers counts. That
   spread must stay within 30 ps of the mean.

   ====================================  ===========  =========  =========  ============
   Ports                                 Share        960 MHz    1.0 GHz    Clock
   ====================================  ===========  =========  =========  ============
   ``frag_*`` inputs, ``frag_ready``     40%          417 ps     400 ps     ``clk``
   ``wb_*`` outputs, ``wb_ready``        50%          521 ps     500 ps     ``clk``
   ``ahb_*``, both ways                  1.25 ns      1.25 ns    1.25 ns    ``hclk``
   ``hresetn``                           1.25 ns      1.25 ns    1.25 ns    ``hclk``
   ====================================  ===========  =========  =========  ============

   The internal share of a fragment input at 960 MHz is 1,041.7 - 417 - 31.3 = 594 ps, and of a
   writeback output 1,041.7 - 521 - 31.3 = 490 ps. An AHB path gets 2,500 - 1,250 - 75 =
   1,175 ps. ``hresetn`` feeds the data input of every fabric flop, so its release is timed for
   setup and hold at every corner like any other ``hclk`` input. ``rst_n`` is asynchronous and
   reaches only the first flop of its synchronizer, so the path into that flop is excluded from
   timing, and every path after it is timed normally.

Bank boundary
   Every bank port is registered on both sides, so a boundary path is a flop, a wire of at most
   about 70 um and a flop. The top's clock tree balances its boundary registers with the banks'
   insertion delay (about 230 ps, estimate), and its port registers form a second group, with
   pipeline stages between the two groups.


Throughput
----------

The sustained workload runs at least four tiles, each of six layers of 256 quads in raster order.
The first five layers cover all four samples: opaque source-over, translucent source-over,
additive, translucent source-over, and translucent source-over. The sixth is an opaque
source-over layer that covers samples 0 and 1 only.

Layers 1 to 4 fill the four slots of every pixel (the first opaque layer finds nothing to clear).
Layer 5 finds every pixel full and evicts once per pixel. Layer 6 clears samples 0 and 1 from the
four older slots, frees none of them because each still covers samples 2 and 3, and evicts again.
The four banks stall together, so per tile:

==============================================  ===================  ===================
Item                                            ``BLEND_SAMPLES=4``  ``BLEND_SAMPLES=2``
==============================================  ===================  ===================
quads accepted (one per cycle)                  1,536                1,536
eviction stalls (layers 5 and 6)                512                  512
drain (256 pixels x 4 slots)                    1,024                2,048
cycles per tile                                 3,072                4,096
==============================================  ===================  ===================

The writeback of a tile (256 cycles) overlaps the next tile, so only the last tile adds it. Four
tiles take 4 x 3,072 + 256 = 12,544 cycles plus pipeline latencies, and accept 6,144 quads, which
is about 490 quads per 1,000 cycles. Allowing some 25 cycles of latency per tile (the commit
count, the join and the first distribution) gives about 485. At ``BLEND_SAMPLES`` = 2 the count
is 4 x 4,096 + 256 = 16,640 cycles, or about 370.

The goals are at least 470 at ``BLEND_SAMPLES`` = 4 and at least 355 at 2, so the goal moves with
the sizing parameter exactly as the drain rate does. 470 allows 6,144 / 0.470 = 13,072 cycles,
about 130 cycles per tile for latencies. 355 allows 17,307 cycles, about 165 per tile. The
testbench prints ``FIGURE quads_per_kcycle N``, the quads accepted per 1,000 cycles from the
first offered quad to the last writeback beat, with ``wb_ready`` held at 1. The same run gives
the activity for power. ``make bench-blend2`` builds the bench with the banks at
``BLEND_SAMPLES`` = 2 and runs all twelve runs of the top's sign-off bench. They pass, a full
drain of 1,024 slots takes 2,057 cycles (0.498 slots per cycle), and the workload gives 367
(R13). Each tile of this workload adds 2,048 to ``EVICTIONS`` and nothing to the
other two counters.


Reference model
---------------

``model/fcu_model.py`` is the bit-exact reference model of this specification. It covers the
slot rules, clearing, eviction, the drain, the blend arithmetic, the resolve, per-tile settings,
the registers and the counters with their wrap and load. It takes quads in acceptance order and
drains a tile as soon as its tile-end quad is taken, so it has no port timing, no credits and no
crossing latency. A testbench matches it by following the latency rules of *Rieti-FCU
interface*. ``model/gen_vectors.py`` writes the vector file for the testbench from the model.

``STATUS`` in the model has bit 0 alone. Bit 1 (a drain or writeback is running) and bit 2 (the
fragment port is held back) depend on drain and port timing that the model leaves out, so it
reads both as 0. A testbench therefore compares the whole word with the model only when the
unit is idle, where the design reads both bits as 0 as well. While the port is held back it
checks bits 1 and 2 under a mask instead, bit 2 within its bound in *Rieti-FCU interface*,
section Latencies.


RTL freeze
----------

The RTL is frozen at commit ``a6d211b`` ("Arm the RTL assertions only after the first reset"),
the last commit that changed ``rtl/`` or ``macros/``. Both levels were built from it to GDS in
the first full pass (runs R09 and R10), with the outlines and pins fixed as given in Outline at
RTL freeze. From here on an RTL change needs a reason from a report, a review finding or a
failing test, and is recorded in ``runs/`` with that reason. The 1.0 GHz revision changes the
frozen design's database by ECO scripts and leaves its RTL as it is.

One such change was made, at commit ``cdef1bc``. The simulation checks started once their reset
had been seen low, and a gate-level run of the top from a random state can show the bank a low
reset for a cycle before the real reset reaches it, so the drain's credit check fired at the
fourth clock edge (R10). Every check block now starts only after its reset has been low for
eight cycles in a row. The code lies under ``ifndef SYNTHESIS``, and the synthesized netlists of
both levels are the same, byte for byte, as before it (R13).

The base netlist is frozen at commit ``e5d6200``, whose clean ``make signoff`` run built both
levels and passed every own script (R14). The synthesized netlists have not changed since. Two
later changes of the flow changed the top's layout and not its logic: a clock buffer of its own
for one early port register, and the router's checker after the top's routed repair (R16). The
base revision of release 1.0 is therefore the layout of the release run at commit ``9a73f82``
(R16), which is also the start of its 1.0 GHz ECO revision, and that commit rebuilds it.

Release 1.1 changed the base's scripts once more, for spare cells, the clock trunk's rule below
M4 and the routes again of wires that end on a gcell line over a pin, and left the RTL and the
synthesized netlists as they were (R17). Its base revision is the layout built in R17, which is
the start of its ECO revision. From here on the base's scripts stay as they are, so that
``make`` rebuilds those databases exactly.

Release 1.2 added one functional change after the freeze, ``STATUS`` bit 2 (*Rieti-FCU
interface*, section Status), made as a metal-only fix on the 1.0 GHz top, revision ``mfix``
(R18). At its commit ``6650a3c`` the change lived in patches under ``eco/mfix/``, which make
applied to copies of ``rtl/`` and ``tb/`` in the build, so ``rtl/`` stayed the frozen RTL of the
base and ECO revisions and both still rebuilt exactly. The fix used 11 spare cells of two groups
and new wires on M2 to M5, and left every cell, the clock tree and the layers from V5 up as they
were. That commit still builds release 1.2 with ``mfix``.

Release 2.0 is a new base revision. Its RTL (commit ``5c7531a``) holds ``STATUS`` bit 2 and the
SRAM clock gates (see Memories), and both levels of the base and ECO revisions are built again
from it. Releases 1.0 to 1.2 are rebuilt from their own commits.
