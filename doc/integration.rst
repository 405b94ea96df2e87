Rieti-FCU integration notes
===========================

Each shader core of the GPU gets one ``fcu``, a hard block of 369.792 x 231.120 um that abuts
the shader core and the tile writer on its south edge. AHB-Lite, clocks and resets enter on the
west edge. Inside it, four copies of the hardened ``fcu_bank`` partition (``u_bank0`` to
``u_bank3``) stand in the corners, the west ones placed R0 and the east ones MY, around the
top's own logic in a T-shaped region. The chip team sees ``fcu`` through the views listed under Hand-off views. The function,
the port protocols and the registers are given in *Rieti-FCU specification* and *Rieti-FCU
interface*. This note covers what the chip floorplan, clock tree, grid and test need.

Both revisions have the same outline, pins, grid and clock tree. The base revision runs the
core clock at 960 MHz, and the ECO revision at 1.0 GHz after timing ECO rounds on the routed
base databases.


Pins
----

Every signal pin sits on one of three edges. The pin listing in the hand-off (``fcu_pins.txt``)
gives each pin's layer and centre, and the tables below give the order.

=====================  ======  =====  ===================================================
Interface              Edge    Layer  Place
=====================  ======  =====  ===================================================
Fragment, writeback    south   M5     middle 60% of the edge, x = 74.4 to 295.4 um
AHB-Lite, clocks,      west    M4     where the channel between banks 0 and 2 meets the
resets                                edge, y = 116.7 to 127.4 um
Scan                   north   M5     above the column, x = 133.1 to 236.7 um
=====================  ======  =====  ===================================================

South edge
~~~~~~~~~~

The two wide ports share four lanes of 55.5 um. Lane ``i``, counted from the west, carries
fragment pixel ``i`` and writeback pixel ``3 - i``, which is the pixel order of the shader core
and the tile writer where they abut. The handshakes, quad indexes and the other control bits sit
in the middle of the edge. Within each group the pins run west to east in the order given, bit 0
first.

==========  ==================  ==========================================================
Lane        x (um)              Pins, west to east
==========  ==================  ==========================================================
0           74.4 to 129.0       ``frag_color[31:0]``, ``frag_coverage[3:0]``,
                                ``wb_color[127:96]``
1           129.8 to 182.2      ``frag_color[63:32]``, ``frag_coverage[7:4]``,
                                ``wb_color[95:64]``
middle      182.7 to 187.1      ``frag_valid``, ``frag_ready``, ``frag_quad[7:0]``,
                                ``frag_additive``, ``frag_tile_end``, ``wb_valid``,
                                ``wb_ready``, ``wb_quad[7:0]``, ``wb_last``
2           187.6 to 240.0      ``frag_color[95:64]``, ``frag_coverage[11:8]``,
                                ``wb_color[63:32]``
3           240.8 to 295.4      ``frag_color[127:96]``, ``frag_coverage[15:12]``,
                                ``wb_color[31:0]``
==========  ==================  ==========================================================

West and north edges
~~~~~~~~~~~~~~~~~~~~

On the west edge the pins run south to north: ``ahb_readyout``, ``ahb_resp``,
``ahb_rdata[31:0]``, ``hresetn``, ``hclk``, ``clk``, ``rst_n``, ``ahb_sel``, ``ahb_addr[7:0]``,
``ahb_trans[1:0]``, ``ahb_write``, ``ahb_size[2:0]``, ``ahb_wdata[31:0]`` and ``ahb_ready``,
buses from bit 0. The clocks are near the middle of the group, about 121 um up the edge. On the
north edge ``scan_en`` comes first from the west, followed by the pairs ``scan_in[k]``,
``scan_out[k]`` for k = 0 to 19.

The top routes on M1 to M7, supply included, and M7 carries little more than the supply straps.
Nothing of the block lies above M7.


Clocks, modes and constraints
-----------------------------

=========  ===============================  ======================  ==========================
Clock      ``func``                         ``shift``               Domain
=========  ===============================  ======================  ==========================
``clk``    960 MHz (1041.666 ps) base,      100 MHz                 fragment and writeback
           1.0 GHz (1000 ps) ECO                                    ports, banks, counters
``hclk``   400 MHz (2.5 ns), asynchronous   100 MHz                 AHB-Lite slave and its
           to ``clk``                                               registers
=========  ===============================  ======================  ==========================

Setup uncertainty is 3% of the period and hold uncertainty 8 ps. Timing is signed off at SS
(0.63 V, 100 C) and FF with 5% OCV. In ``shift`` the chip holds ``scan_en`` at 1, and in ``func``
at 0. The two clocks meet only in synchronizers and held-data handshakes, which the SDC bounds to
one core period.

=========  =========================================  ===========================
Revision   Constraints in the repository              Databases
=========  =========================================  ===========================
base       ``constraints/fcu.func.sdc``,              ``build/fcu``,
           ``constraints/fcu.shift.sdc``              ``build/fcu_bank``
ECO        ``eco/constraints/fcu.func.sdc``,          ``build/eco/fcu``,
           ``eco/constraints/fcu.shift.sdc``          ``build/eco/fcu_bank``
=========  =========================================  ===========================

The metal-fix revision ``mfix`` belongs to release 1.2 and is built from that release's commit
``6650a3c``, where its top goes into ``build/mfix/fcu`` on the ECO revision's banks and
constraints.

The bank has an SDC of its own per mode in the same folders. The committed SDCs take their port
delays from the layout's mean clock arrival, through a procedure of the sign-off installation, so
the hand-off carries each mode's SDC as the timer resolved it on that revision's layout, with SS
and FF loaded together. Every port delay there names as its reference pin the register nearest
the mean arrival at both corners.


Port budgets
------------

A budget is the part of the period that belongs to the neighbour: its clock to output and wire
for an input, or its wire and setup for an output. It counts from the mean clock arrival at the
block's port registers, so the chip's tree must deliver ``clk`` and ``hclk`` to the neighbours'
flops at the same time as to those registers. The timing views include the block's own insertion
delay in their arcs (a mean of 378 ps at SS on ``clk``, R14 and R16). The minimum delay is 0 on every port, and in
``shift`` every port has half of the 10 ns scan period on each side.

=================================  ===============  ===============  ==========
Ports                              base (960 MHz)   ECO (1.0 GHz)    Clock
=================================  ===============  ===============  ==========
``frag_*`` inputs, ``frag_ready``  417 ps (40%)     400 ps (40%)     ``clk``
``wb_*`` outputs, ``wb_ready``     521 ps (50%)     500 ps (50%)     ``clk``
``ahb_*`` both ways, ``hresetn``   1.25 ns          1.25 ns          ``hclk``
``scan_in``, ``scan_out``          50% of its       50% of its       its chain's
                                   chain's period   chain's period   clock
=================================  ===============  ===============  ==========

``rst_n`` is asynchronous and reaches only the first flop of the core reset synchronizer. Its
wire is bounded to one core period and it has no hold check.

The port registers lie within 14.1 ps of their mean at SS and 11.2 ps at FF in the base
revision (R16), inside the specification's 30 ps, which a chip-level budget can assume. The ECO
revision keeps the base's tree; its figures are in R16 as well.


Resets
------

Each domain can be reset alone while the other runs. The cycle-by-cycle behaviour is given in
*Rieti-FCU interface*, section Resets. What the neighbours see:

=================  ==========================================  ==========================================
Reset              Shader core and tile writer (``clk``)       Fabric (``hclk``)
=================  ==========================================  ==========================================
``rst_n`` low,     ``frag_ready`` and ``wb_valid`` fall just   Every access completes with OKAY. Once
at least 16        after the second edge at which the          the fabric side sees the reset, a
``clk`` cycles     synchronizer sees the low. Every quad       counter read returns 0 without waiting,
                   taken up to then and every tile not yet     a counter write is dropped, and a
                   written back are lost. ``wb_valid`` can     settings write is kept and sent to the
                   fall in the middle of a tile, without a     core after the reset.
                   transfer.
``rst_n`` rises    ``frag_ready`` rises once the banks have    Counters read 0, and a counter write
                   cleared their slot state and the settings   just after the release may still be
                   have been sent again, within the bound of   dropped. ``CLEAR_COLOR`` and ``MODE``
                   *Rieti-FCU interface*, section              keep their values.
                   Latencies.
``hresetn`` low,   No effect. Quads are taken, tiles are       From the first ``hclk`` edge that samples
at least 16        written back and counters count.            the low, no transfer is taken and
``hclk`` cycles                                                ``ahb_readyout`` is 1.
``hresetn`` rises  Later tiles use the reset values of         An address phase in the first ``hclk``
                   ``CLEAR_COLOR`` and ``MODE``, under the     cycle after the release is served.
                   settings latency rule.
=================  ==========================================  ==========================================

The tile writer must therefore be ready for a tile that ends early. After a core reset no beat
of the interrupted tile arrives, and the next beat starts a new tile at ``wb_quad`` 0. ``hresetn``
is a synchronous input and must meet its 1.25 ns budget like the AHB-Lite inputs.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M7. M7 straps run north to
south across the whole die, including the banks, as VDD and VSS pairs every 4.32 um (0.544 um
wide, 0.256 um apart). Under them the top has M5 and M6 straps over its own region and the
channels, and each bank has its own M5 and M6 grid whose M6 straps are the bank's supply pins
and meet the top's M7 straps.

The static IR-drop limit of 2.5% is split equally between the levels: 1.25% inside a bank from
its M6 pins, and 1.25% in the top's grid from its M7 pins to every cell, macro and bank pin. The
sign-off configuration names no supply points, so the analysis feeds each net along the whole
length of every M7 strap. The chip grid above must therefore join every strap, often enough
that its own drop to the M7 straps fits the chip's share.

=======================  ================================  ======
Figure                   Value                             Run
=======================  ================================  ======
Bank static drop         0.67% (estimate)                  R16
Top static drop          0.88% (estimate)                  R16
Workload power, TT       42.1 mW a bank, 211.4 mW the      R16
                         block with its banks (estimate)
=======================  ================================  ======

Release 2.0 gates every SRAM clock pin by its own access (*Rieti-FCU specification*, section
Memories). From the access counts of the workload we predict 30.62 mW a bank and 151.52 mW for
the block with its banks at 960 MHz (42.14 mW and 211.69 mW in release 1.2), and 31.34 mW and
155.00 mW at 1.0 GHz (43.35 mW and 217.73 mW). These are predictions from the counts on the
typical-only SRAM views, not figures of a layout, and the saving on silicon will be smaller.


Scan
----

In ``shift`` both clocks run at 100 MHz and every chain shifts on one clock, so none needs a
lockup latch. The top has 20 chains. Each of chains 0 to 15 enters a bank chain straight from
its ``scan_in`` pin and passes one top flop after the bank, so bank ``k`` holds most of chains
``4k`` to ``4k + 3``. The chain listing of each level is in the hand-off
(``fcu_scan_chains.txt``, ``fcu_bank_scan_chains.txt``). ``scan_en`` is also the test enable of
every clock gate, so in ``shift`` it opens every gate and every macro clock runs with the
registers.

==============  ========  ========================================  ===========
Chains          Clock     Flops (release 1.1, R17)                  Ports
==============  ========  ========================================  ===========
0 to 15         ``clk``   924 or 925, of which 923 or 924 in a      north edge
                          bank and 1 in the top
16 to 18        ``clk``   810, all in the top                       north edge
19              ``hclk``  169, the fabric domain                    north edge
bank 0 to 3     ``clk``   924, 924, 924 and 923                     bank pins
==============  ========  ========================================  ===========

The counts include the spare flops, two in every spare group: 44 in each bank and 28 in the
top, 6 of them on ``hclk`` in chain 19. Release 1.0 had 912 or 913 flops in a bank chain, 802
or 803 in chains 16 to 18 and 163 in chain 19.


Spare cells and metal-only fixes
--------------------------------

Both levels carry groups of spare cells for a fix after tapeout (specification, section Spare
cells). Each group holds two inverters, two NAND2, two NOR2, an AOI21, OAI21, AOI22 and OAI22,
an XOR2 and an XNOR2, a BUFx2 and a BUFx4, two scan flops and a low and a high tie cell, all
LVT. Their names start with ``spare_``, and ``spares.txt`` in each level's reports lists the
groups with their places and clocks (``runs/spares_fcu_bank.txt`` and ``runs/spares_fcu.txt``
hold the listing of the release build).

Release 1.2 made one such fix, STATUS bit 2 (*Rieti-FCU interface*, section Status), on the
1.0 GHz top as the revision ``mfix`` (R18). It was made at commit ``6650a3c``, which still builds
it, and release 2.0 has the bit in its RTL. The method stays the model for the next fix. Its
scripts are in ``eco/metal/``. Those that read a database run under ``openroad -python`` or
``openroad``, with the top's settings that make exports, and ``fix_image.py`` uses KLayout's
Python:

#. Synthesize the corrected RTL with the level's own script (``flow/scripts/synth.tcl``). This
   netlist is ``files.synth`` for sign-off's ``equiv``, which holds the patch to it. No tool
   computes the patch: the changed cone is written on the frozen netlist's own nets into a
   mapping file, with each spare that is used, its function and its new connections, and each
   pin of another cell that moves to a new net. ``eco/metal/tests/spares.toml`` is a small
   mapping of this form, and release 1.2's is ``eco/mfix/spares.toml`` at ``6650a3c``.
#. Time the candidates first. A spare flop's clock arrival is fixed by the frozen tree, so a
   flop that becomes a port register must already lie within 30 ps of the clock's mean, and
   its hold at FF must be met with the gates of its group (each has one BUFx2 and one BUFx4).
#. ``eco/metal/connect.py START MAPPING TARGET --nets NETS --def DEF --new-nets PREFIX`` makes
   the mapping's connections on a copy of ``6_final.odb``, writes the DEF for the route and
   lists every net whose pins changed. A net that the mapping names must already exist unless
   its name starts with the prefix. Do-not-touch is lifted only for each move.
#. ``eco/metal/route.py DEF NETS WIRING --lef LEF... --reports DIR --scratch DB`` routes those
   nets alone, on M2 to M5, in a scratch session read from the DEF, where every other net is
   held as special wiring that the router cannot move. A routed database keeps its old guides,
   so lowering the top layer there does not work, and an ordinary incremental route moves
   neighbours and pushes long wires up to M6 and M7.
#. ``eco/metal/splice.py SOURCE WIRING TARGET`` writes the routed nets' wiring into the real
   database op by op. The top is never written from the scratch session, because read from a
   DEF its core becomes the rows' extent and sign-off's ``frozen`` then reports a changed
   outline. The base's ``flow/scripts/finish.tcl`` and ``flow/scripts/stream.py`` then write the
   final database, netlist, parasitics and GDS.
#. Sign off with ``[frozen]`` keeping ``placement``, ``base_layers``, ``pins``, ``pin_order``,
   ``outline``, ``clock_tree`` and the layers that must not change (M6, M7, V5 and V6 for
   ``mfix``), with ``logic`` and ``netlist`` free. ``nets_rerouted`` then equals the number of
   nets that the fix changed (19 for ``mfix``). The own checks compare the layers shape by
   shape (``eco/metal/compare_layers.py START FINAL --frozen M6 M7 V5 V6``), hold the used
   spares to the mapping (``flow/scripts/check_spares.py --mapping``), run the router's checker
   on the fix's nets (``eco/metal/route_check.tcl`` with ``FIX_DB``, ``FIX_NETS`` and
   ``FIX_REPORT``) and time the paths that the fix made at SS and FF
   (``eco/metal/new_paths.tcl`` with ``FIX_CORNER``, ``FIX_DB``, ``FIX_SPEF`` and
   ``FIX_PATHS``, a Tcl file of ``path_slack`` calls, one for each new path).
   ``eco/metal/fix_image.py`` draws the fix's wires and used spares over the die.

Each of the four own checks is seen failing on bad copies of the 1.0 GHz top, made by editing
it or by wiring the test mapping into it (``eco/metal/tests/run.sh``, run by
``make metal-fix-negative`` as part of ``make signoff``).

The release run of 1.2 (R18, ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at
``6650a3c`` from an empty build folder, 2 h 34 min for all three revisions) gave these figures
for the fix:

- spares: 11 of the top's 252 (``spare_g01``: NAND2, NOR2, BUFx2, BUFx4, flop, inverter;
  ``spare_g12``: two flops, two inverters, OAI21), 241 left; 0 cells added, removed, resized or
  moved; 1 pin of another cell moved (``wire3820/A``);
- candidates for the core-side flop, timed on a copy of the 1.0 GHz top: the four ``clk``
  groups nearest the fragment port lie 2.4 to 5.6 ps from the clock's mean at SS and FF, so
  distance decided (``spare_g01``, 16.4 um from the NOR2 that makes ``frag_ready``); hold at FF
  with the condition's two gates alone read +1.4 ps, and +30.7 ps with both buffers in series;
- nets: 19 changed and routed, 19 counted by sign-off's ``nets_rerouted``; 15,053 other nets
  held; the detailed route ended with 0 violations;
- layers: shapes changed on V1 to M5 only (M5 and V4 lost 1 and 2 shapes of ``_02542_``,
  which now stays on M2 and M3); M6, M7, V5 and V6 unchanged; the router's checker found the
  start's 98 markers and none on a net of the fix; the power grid is shape for shape the start's;
- timing: sign-off setup +23.1 ps at SS, hold +8.0 ps at FF; flat timing with the ECO banks
  +18.4 ps at SS and +8.0 ps at FF; the new paths from +330.5 ps (``frag_valid`` to the core
  register) to +2,313.0 ps at SS and from +25.5 ps to +142.7 ps at FF; the top's 362 port
  registers within 23.0 ps of the clock's mean at SS and 18.8 ps at FF;
- power at TT 217.73 mW, the same as the ECO revision to two places.

A spare flop already hangs on an ungated leaf of its clock (``clk``, or ``hclk`` in the groups
near the register slave), with its scan enable and scan links in place. A fix that uses one
moves its data input from the low tie to the new logic and takes its output from ``QN``, through
a spare inverter where the true polarity is needed, as the synthesized synchronizers do. The scan
chains keep their order, so the chain listing of the hand-off stays valid.


Hand-off views
--------------

``make handoff`` writes the views of both levels, bank first, from the base revision's final
databases into ``build/handoff/base/``, and ``make REVISION=eco handoff`` writes those of the
ECO revision into ``build/handoff/eco/``. The views of release 1.2's ``mfix`` (its top on the
ECO revision's banks) are written by ``make REVISION=mfix handoff`` at ``6650a3c``. A missing or
stale database of either build is brought up to date by the flow's own rules first.
``HANDOFF_DATABASES`` and ``HANDOFF_CONSTRAINTS`` name other folders of databases and SDCs,
which are then taken as they are. None of these files is committed.

============================================  =====================================================
File (``fcu``, and the bank's alike)          Contents
============================================  =====================================================
``fcu.gds``                                   the final layout with the banks' layouts merged in.
                                              The SRAM masters have abstracts only, so their cells
                                              are empty.
``fcu.lef``                                   abstract with pins and blockages
``fcu_SS.lib``, ``fcu_TT.lib``,               timing models, each written in an OpenROAD session
``fcu_FF.lib``                                with that corner alone and without the SDC's port
                                              driver
``fcu.v``                                     netlist without fill and tap cells
``fcu_SS.spef``, ``fcu_TT.spef``,             parasitics from one extraction with the kit's rules,
``fcu_FF.spef``                               which have one corner, so the three are equal
``fcu.func.sdc``, ``fcu.shift.sdc``           mode constraints resolved on the layout
``fcu_pins.txt``, ``fcu_scan_chains.txt``     pin order and scan chains, as the flow listed them
``manifest.txt``                              every file with its sha256, the source databases and
                                              the commit of the scripts
============================================  =====================================================

For flat timing, read ``fcu.v`` and ``fcu_bank.v``, then ``fcu_SS.spef`` and, once for each
bank instance with its path (``u_bank0`` to ``u_bank3``), ``fcu_bank_SS.spef``.

From release 2.0 the views carry the gated SRAM clocks. The bank's timing models and abstract
are written from the routed bank, whose macro clocks sit behind their gates, so nothing changes
at the bank's ports. Inside, the bank's clock now reaches 7 clock gates where it reached 7 macro
clock pins before. Reading the netlist, the chip team will find an ``ICGx5_ASAP7_75t_R`` before
every SRAM clock pin, in the banks and in the top alike.

The bank's timing views also give every input a slew limit of 250 ps, tighter than the kit's
320 ps, which leaves room for the bank's own wire from the pin to its port buffer. A top that
uses the views will see a long net into a bank pin as a slew violation and buffer it. Release
2.0's first run showed why: without the limit, flat timing found 348.7 ps at the port buffer
behind ``u_bank2/scan_in[2]`` (R20).


Estimates and open items
------------------------

Every SRAM master has a typical-only Liberty view, which the SDC derates by 10% at both corners.
Every timing figure that includes an SRAM path is therefore an estimate, and so are the timing
views. The power and the static drop under Power count each SRAM at the specification's assumed
power (1.5 to 4 mW), so they are estimates too.

==============================================  ==============================  ======
Figure (base revision, 960 MHz, release 1.1)    Value                           Run
==============================================  ==============================  ======
Bank setup at SS, hold at FF (sign-off)         +135.1 ps, +4.9 ps (estimate)   R17
Top setup at SS, hold at FF (sign-off)          +43.5 ps, +8.0 ps (estimate)    R17
Flat timing, setup at SS, hold at FF            +39.1 ps, +8.0 ps (estimate)      R17
==============================================  ==============================  ======

Both revisions are signed off at both levels, with ``--release``, in release 1.1 (R17). ECO
revision at 1.0 GHz: the bank setup +93.4 ps at SS and hold +4.9 ps at FF, the top setup
+22.7 ps and hold +8.0 ps, one round at each level with no edit, all estimates in the sense
above. Release 1.0 (commit ``9a73f82``, R16) had +151.1 ps and +8.0 ps at the bank and
+44.1 ps and +7.6 ps at the top.

Sign-off's design-rule check runs the deck on a sample of each die's windows of at most 10 um a
side, weighted towards the windows with more wire: 36 of the bank's 143 and 178 of the top's 888
in one run. The release run and the further draws of R17 (``--seed``) together checked
82 of the bank's 143 windows (57%) and 425 of the top's 888 (48%) and found no marker outside the rules that stock blocks break too. The rest of each
die was not checked by the deck. The router checks its own rules over the whole die during each
route (every route of R17 ended with 0 violations), and after the top's routed repair its
checker reads the whole top (98 markers, all on the edges of its check tiles).
