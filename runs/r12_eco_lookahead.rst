R12 Look-ahead at 1.0 GHz on the routed base
=============================================

Before the base netlist is frozen we timed the routed base at the ECO revision's clock, to see
which paths the timing-ECO rounds will have to reach and whether any of them lie outside what the
rules allow. The base under test is the clean rebuild of both levels from the current RTL. Its
bank came out byte-identical (netlist, DEF and SPEF) to the bank build that R09 records, with
25,367 cells, and its flow report gives setup +145.0 ps at SS at 960 MHz.

How it was timed
----------------

``eco/timing.tcl`` reads one level's ``6_final.odb`` with its ``6_final.spef`` (or, for the flat
design, both final netlists with the bank's SPEF on each copy), the corner's Liberty only, and one
of the 1.0 GHz constraints in ``eco/constraints``. Each corner and mode runs in its own session,
as sign-off does. The SPEF is the flow's own extraction, which on the bank of R09 matched
sign-off's ``parasitics/SS.spef`` and ``FF.spef`` line for line apart from the date. The
constraints differ from the base only in the period (1000 ps) and in what follows from it: the
fragment budget of 400 ps, the writeback budget of 500 ps, the bank's port budgets of 500 ps and
the crossing bounds of 1000 ps. Uncertainty stays at 31.25 ps for setup and 8 ps for hold.

The script groups every endpoint whose slack is under a window (50 ps here) by the group of its
startpoint and of its endpoint (a port bus, an SRAM, or the registers of one module), and for the
worst path of each class gives the logic depth, the clock skew (launch arrival less capture
arrival, after pessimism removal), the data delay after the launching register and the distance
from launch to capture point. The cells on the worst path to each endpoint in the window are
listed in ``*_setup_cells.txt`` and ``*_hold_cells.txt`` beside the reports, as the set that a
round would size or buffer.

The bank was timed with::

   make LEVEL=fcu_bank eco-lookahead ECO_WINDOW=50 ECO_BASE_ROOT=<base build folder>

Bank
----

The bank meets 1.0 GHz as it stands, in both modes and at both corners.

.. list-table:: fcu_bank at 1.0 GHz (ps; ``eco-lookahead`` on the base bank)
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Setup TNS, failing endpoints
     - Hold WNS
     - Hold TNS, failing endpoints
   * - SS func
     - +103.4
     - 0, 0
     - +24.5
     - 0, 0
   * - FF func
     - +365.9
     - 0, 0
     - +9.9
     - 0, 0
   * - SS shift
     - +4486.7
     - 0, 0
     - +24.5
     - 0, 0
   * - FF shift
     - +4597.1
     - 0, 0
     - +9.9
     - 0, 0

Setup lost 41.6 ps against the base's +145.0 ps, which is the period step of 41.7 ps, since the
uncertainty does not move. The worst paths from the bank's inputs and to its outputs keep +255.5
and +269.5 ps at SS. No setup endpoint lies within 50 ps of zero. Widened to 150 ps, the window
holds 317 endpoints in five classes, all inside the drain and its read of the metadata SRAM::

   setup, slack under 150 ps (start -> end)                  WNS failing  window  TNS  cells depth  skew   data
   u_drain -> blend_destination                            103.4       0      69  0.0    196     9  47.8  705.9
   u_drain -> u_drain                                      106.9       0     205  0.0    521    11  49.8  699.8
   u_drain -> blend_single                                 123.0       0      20  0.0     38     9  47.8  679.1
   u_drain -> blend_triple                                 125.7       0      12  0.0     35     8  54.3  682.1
   SRAM u_meta.u_macro -> u_pipeline                       134.4       0      11  0.0     23    11  63.4  543.3

The worst of them starts at a lane's grant register and runs through six LVT stages with 14 to 41
loads each (inverter, AO21, OR2, inverter, AND2, BUFx5). All 796 cells on these paths are LVT, so
a Vt swap to SLVT is still open to a round here (not tried). Hold does not depend on the period
and reads as in the bank's sign-off of R09. The least margin is +9.9 ps at FF, from ``scan_in[0]``
through its port buffer and two hold buffers to a blender register, followed by the slot color
SRAM inputs at +11.7 ps.

Top and flat design
-------------------

The top and the flat design meet 1.0 GHz as well, with less room. They were timed with::

   make LEVEL=fcu eco-lookahead ECO_WINDOW=50 ECO_BASE_ROOT=<base build folder>
   make eco-lookahead-flat ECO_WINDOW=50 ECO_BASE_ROOT=<base build folder>

The top alone reads the bank through its Liberty views, and the flat design through both netlists
and SPEFs in ``sta``. The flat run was repeated with the project's flat timing script on the 1.0
GHz constraints, which also checks annotation, slew, capacitance, fanout and unconstrained
endpoints, and it passed (``FLAT_SDC=eco/constraints/fcu.func.sdc`` and ``fcu.shift.sdc`` with
``tests/flat/run.sh``; 116,306 leaf instances, no unannotated net, no electrical miss).

.. list-table:: fcu and the flat design at 1.0 GHz (ps; ``eco-lookahead`` and ``eco-lookahead-flat``)
   :header-rows: 1

   * - Design, corner, mode
     - Setup WNS
     - Setup TNS, failing endpoints
     - Hold WNS
     - Hold TNS, failing endpoints
   * - fcu, SS func
     - +25.1
     - 0, 0
     - +11.3
     - 0, 0
   * - fcu, FF func
     - +194.0
     - 0, 0
     - +2.7
     - 0, 0
   * - fcu, SS shift
     - +535.8
     - 0, 0
     - +11.3
     - 0, 0
   * - fcu, FF shift
     - +738.2
     - 0, 0
     - +2.7
     - 0, 0
   * - flat, SS func
     - +18.4
     - 0, 0
     - +16.5
     - 0, 0
   * - flat, FF func
     - +181.7
     - 0, 0
     - +9.0
     - 0, 0
   * - flat, SS shift
     - +535.8
     - 0, 0
     - +16.5
     - 0, 0
   * - flat, FF shift
     - +738.2
     - 0, 0
     - +9.0
     - 0, 0

At SS only one class comes within 50 ps, at the top alone and flat alike: ``wb_ready`` into the
writeback output registers. It holds 71 endpoints at the top (89 flat, where the mean clock
arrival that the port budgets count from also takes in the banks' registers)::

   setup, slack under 50 ps (start -> end)           WNS failing  window  TNS  cells depth    skew   data  span
   port wb_ready -> wb_color                        25.1       0      71  0.0    185     8  -331.9  375.9  27.8

   Startpoint: wb_ready (input port clocked by clk)
   Endpoint: wb_color[27]_reg (rising edge-triggered flip-flop clocked by clk)
                         500.0  907.0 ^ input external delay
      1    0.7   13.6    1.6  908.6 ^ wb_ready (in)
      1    0.6   10.9   25.7  934.3 ^ hold3763/Y (BUFx2_ASAP7_75t_R)
     34   30.8  108.5   57.9  992.3 ^ port_buffer_wb_ready/Y (BUFx4_ASAP7_75t_L)
     23   28.0   74.1   57.2 1049.5 v _10910_/Y (INVx6_ASAP7_75t_SL)
      1    0.6   33.8   41.8 1091.3 ^ _14785_/Y (NAND2x1_ASAP7_75t_L)
     72   58.2  160.0   74.7 1166.1 ^ place2234/Y (BUFx5_ASAP7_75t_L)
      1    1.3   20.2   91.8 1257.9 ^ _14993_/Y (OA22x2_ASAP7_75t_L)
      1    0.7   21.4   13.1 1271.0 v _14994_/Y (OAI21x1_ASAP7_75t_L)
      1    0.6   13.9   11.9 1282.9 ^ _14995_/Y (INVx1_ASAP7_75t_L)
                             1282.9   data arrival time

This is the output stage's stall path: ``wb_ready`` reaches the ``wb_color`` registers through an
inverter with 23 loads and a BUFx5 with 72. The 185 cells on these paths
(``timing_SS_func_setup_cells.txt``) are the ones a round would size or swap if the margin has to
grow. The hold buffer at the port stays, because the same port needs it at FF.

Hold at FF is least at the top's own fragment input registers (+2.7 ps, ``frag_color[120]`` to
``push_data[120]``). Its capturing register is clocked 32 ps after the register that the port
budget takes as the clock's mean arrival, the same spread of the port registers that the pending
item ``own_port_spread`` describes. Flat, the mean also counts the bank registers and this path
moves out of the first place. The least hold is then +9.0 ps, from a bank's ``drain_color``
registers into the top's join (512 endpoints across the four banks). Since hold does not depend on
the period, these are the base's hold figures as well.

What a round cannot reach
-------------------------

A round may size, swap Vt, buffer and add or move cells, but the clock tree, macros, pins and grid
stay as the base built them, and the sign-off configuration holds the clock tree's cells, places
and sinks to the base. That leaves three things out of reach:

* Tree balance. The skew column above is fixed. On the bank's worst setup paths the launching
  register is clocked 48 to 54 ps after the capturing one, and a round can only shorten the data
  path to make up for it. The spread of the top's port registers about the clock's mean, which
  sets the +2.7 ps of hold at the fragment port, can only be met with hold buffers.
* Register placement. A register is a clock sink, so it cannot move. The registers at the ports
  and at the bank boundary stay where the base put them, and so does every register next to an
  SRAM.
* Pin-to-register distance. Since neither the pins nor their registers move, the wire between
  them stays as long as it is, and a round can only buffer it. The port budgets lose 17 ps (40% of
  the period step) on the fragment port and 21 ps on the writeback and bank ports, which the
  sizes of the port paths must absorb.

Flops are also outside a round in practice, because the flow keeps every SDF cell out of repair
(``dont_use``), so a register's clock to output stays that of its LVT SDFHx1.

Trial of the round scripts
--------------------------

The round scripts were tried on the builds of R09 and R10 (the bank byte-identical to this one)
before this base existed. On the bank, with a 15 ps hold margin at the time, the round added 91
hold buffers, rerouted 180 nets and ended with no router violation, after 21 minutes of detailed
routing at 3 threads. ``count_changes.py`` counted 0.36% of the 25,367 base instances, the grid
compared equal, and ``signoff run signoff/fcu_bank_eco.toml --only frozen,structure,equiv`` passed
with ``cells_added`` 91. On the top the round added one hold buffer and rerouted two nets
(sign-off counted 14 nets with changed wires), again with no router violation, but detailed
routing still took 30 minutes. ``--only frozen,structure`` on ``signoff/fcu_eco.toml`` passed. The
2.7 ps of hold at the fragment port stayed. The round's session has both corners loaded, and
after its one buffer it found no endpoint under its 10 ps margin, where a session with the fast
corner alone still finds +2.7 ps. The flow's own two-corner report of this base shows the same
gap (+9.7 ps at FF against +2.7 ps), so hold repair in a round should run with the fast corner
alone.

Since the bank needs no change, ``eco/eco.mk`` gives it no round. Its revision is the base
database finished again against the 1.0 GHz constraints, with views written from it. The top keeps
one round.

Bank revision on this base
--------------------------

``make eco-bank`` then built the bank's revision from this base with no round (finish, stream and
the three views, 3 minutes), and ``make LEVEL=fcu_bank eco-check`` passed: 0 changed cells, the
grid equal to the base, and every target of ``check_final.py``. Sign-off's own timing agreed with
the look-ahead to the picosecond. ``signoff run signoff/fcu_bank_eco.toml --only timing,frozen``
gave::

   PASS  electrical   13 of 13 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  corners      11 of 11 items passed, 143 s
   PASS  clocks       10 of 10 items passed, 207 s
   PASS  constrained  19 of 19 items passed, 207 s
   PASS  exceptions   3 of 3 items passed, 207 s
   PASS  sdc          20 of 20 items passed, 207 s
   figures: period_ns=1 setup_slack_ns=0.10337 hold_slack_ns=0.009904 timed_endpoints=15660 exceptions=2 excepted_endpoints=0

with ``frozen`` stopped by ``error run: frozen.start is the final layout itself``, because the
start was then the base's database, which the unchanged bank's final database equals byte for byte.
The start is now the base's final DEF, which make copies beside it, and ``--only frozen`` passed
with it (6 of 6 items).

What was not run
----------------

Sign-off at 1.0 GHz has been run on the bank's timing and frozen checks only, and on nothing of
the top. No round has been run on this base yet, so the top's revision is not built. The other
figures above are the project's own OpenSTA sessions on the flow's extraction.
