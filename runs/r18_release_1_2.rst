R18 Release 1.2: STATUS bit 2 in metal alone on the 1.0 GHz revision
=====================================================================

Release 1.2 adds one late functional change, ``STATUS`` bit 2 (the fragment port is held back),
the way it would be made after tapeout: on the 1.0 GHz top, with spare cells of release 1.1 and
new wires on M2 to M5 only. The revision is called ``mfix``. The base and ECO revisions of 1.1
are built again unchanged, and the locked limits are those of 1.1. This record gives the runs,
the design of the fix, how it was routed, its figures, the trace of the top's hold buffers and
what stays open.

Runs
----

#. Proving build: a copy of R17's build folder, on which ``make LEVEL=fcu mfix-level`` made the
   fix (7 minutes on 4 threads), then ``signoff run signoff/fcu_mfix.toml --record``: SIGNOFF
   PASS, 30 checks, 35 minutes. Its rows are in ``runs/signoff.csv`` at ``06625d9``. This first
   run was not a full build from an empty folder.
#. ``make mfix-signoff THREADS=8 SIGNOFF_FLAGS=--release`` at ``06625d9`` on a fresh clone with
   a copy of R17's base and ECO builds: every step passed (63.6 minutes). Its build is gone.
#. Release run: ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` on a fresh clone of
   ``6650a3c`` (``make signoff`` now runs ``mfix-signoff`` and ``mfix-image`` after the ECO
   revision) with an empty build folder, from 09:49:56 to 12:23:38 UTC, 2 h 34 min, exit 0.
   Its status lines::

      pass  fcu_bank to GDS                    pass  signoff fcu_bank_eco
      pass  fcu to GDS                         pass  signoff fcu_eco
      pass  signoff fcu_bank                   pass  own checks fcu_bank_eco
      pass  signoff fcu                        pass  own checks fcu_eco
      pass  own checks fcu_bank                pass  ECO negative cases
      pass  own checks fcu                     pass  flat timing func
      pass  negative cases fcu_bank            pass  flat timing shift
      pass  negative cases fcu                 pass  signoff fcu_mfix
      pass  four-state reset simulation        pass  own checks fcu_mfix
      pass  scan shift simulation              pass  own check negative cases
      pass  flat timing                        pass  scan shift simulation
      pass  flat timing negative cases         pass  flat timing
      pass  ECO revision at 1.0 GHz            pass  bench at gate level
      pass  metal fix revision mfix            pass  bench fails on release 1.1
      pass  picture of the metal fix

   (left: ``build/signoff/status.txt``; right: ``eco_status.txt`` and ``mfix_status.txt``).
#. After it, in the same clone: ``make handoff REVISION=mfix THREADS=8`` and
   ``make mfix-bench-synth THREADS=4``, both exit 0.

Sign-off of the release run
---------------------------

======================  ==========================================================  ==========  =========  ==========
Level                   Verdict                                                     Setup SS    Hold FF    Power TT
======================  ==========================================================  ==========  =========  ==========
``fcu_bank``            SIGNOFF PASS, 29 passed; n/a frozen, antenna, rebuilt,       +135.1 ps   +4.9 ps    42.14 mW
                        levels, faults
``fcu``                 SIGNOFF PASS, 30 passed; n/a frozen, antenna, rebuilt,       +43.5 ps    +8.0 ps    211.69 mW
                        faults
``fcu_bank_eco``        SIGNOFF PASS, 30 passed; n/a antenna, rebuilt, levels,       +93.4 ps    +4.9 ps    43.35 mW
                        faults
``fcu_eco``             SIGNOFF PASS, 31 passed; n/a antenna, rebuilt, faults        +22.7 ps    +8.0 ps    217.73 mW
``fcu_mfix``            SIGNOFF PASS, 31 passed; n/a antenna, rebuilt, faults        +23.1 ps    +8.0 ps    217.73 mW
======================  ==========================================================  ==========  =========  ==========

Every level passed ``record`` (15 of 15 items at the banks, 16 of 16 at the tops). The sign-off figures of ``fcu_mfix``::

   figures: bench_quads_per_kcycle=486 synth_cells=10686 die_area_um2=85466 core_area_um2=82889
   cell_area_um2=2125.8 wire_length_um=1.7979e+05 power_mw=217.73 period_ns=1 setup_slack_ns=0.02305
   hold_slack_ns=0.008015 timed_endpoints=12502 exceptions=14 excepted_endpoints=828 max_delays_ns=1

Against the ECO top, the fix adds 6 timed endpoints (12,496) and 4 excepted ones (824, the new
crossing), and 260 um of wire (179,534 um). ``synth_cells`` is that of the netlist synthesized
from the new RTL (10,686; 1.1's is 10,695). Sign-off's ``drc`` ran the deck on 178 of the top's
888 windows. Its ``mutants`` note the known survivor 5, ``u_bank3.frag_stall`` stuck at 0, as
in R06 and R11.

The databases of the release build, by sha256 (``sha256sum`` and the hand-off manifest)::

   00b768ec...  build/fcu_bank/6_final.odb      R17: 00b768ec...
   b9a50190...  build/fcu/6_final.odb           R17: b9a50190...
   a80f8d20...  build/eco/fcu_bank/6_final.odb  R17: a80f8d20...
   6189396d...  build/eco/fcu/6_final.odb       R17: 6189396d...
   a3164485...  build/mfix/fcu/6_final.odb      proving build: a3164485...

So the release run rebuilt 1.1's layouts byte for byte and made the fix's top exactly as the
run that recorded it. ``make handoff REVISION=mfix`` wrote 26 files into
``build/handoff/mfix/`` with a manifest naming commit ``6650a3c`` and the two source
databases ``a80f8d20...`` (ECO bank) and ``a3164485...`` (fix top).

The change
----------

The interface description (sections Registers, Status and Latencies) defines the bit. In the
RTL, which is 1.1's with ``eco/mfix/rtl.patch`` applied to a copy in the build, ``fcu`` passes
``frag_valid & ~frag_ready`` to the control block, a register ``core_stall`` samples it on
``clk`` and is cleared by the core reset, and a two-flop synchronizer ``u_stall_sync`` carries
it into ``hclk`` beside the other status bits. Synthesis of the new RTL (``make mfix-synth``)
adds exactly three flops to 1.1's netlist.

The fragment port has no register that holds ``frag_valid`` alone, so the condition cannot be
built from registers already inside the top, and ``core_stall`` is a port-path register. Its
flop must then lie within 30 ps of the clock's mean arrival at SS and FF, and meet hold at FF
against a port delay of 0.

Choice of spares
----------------

The clock tree is frozen, so a spare flop's arrival is fixed. Each flop of the four ``clk``
groups nearest the port's logic (``spare_g00`` to ``spare_g03``) was timed on a copy of R17's
1.0 GHz top with its routed parasitics (mid point of early and late arrival, against the clock's
mean of 383.8 ps at SS and 235.3 ps at FF):

=================  ==============  =============  =============  ====================
Group              Place (um)      SS (ps)        FF (ps)        To ``_12160_`` (um)
=================  ==============  =============  =============  ====================
``spare_g01``      197.7, 23.9     379.9 (-3.9)   231.1 (-4.2)   16.4
``spare_g00``      145.2, 23.9     378.2 (-5.6)   229.8 (-5.5)   46.7
``spare_g02``      145.2, 65.2     381.0 (-2.8)   232.7 (-2.6)   88.0
``spare_g03``      197.7, 65.2     380.8 (-3.0)   232.9 (-2.4)   57.7
=================  ==============  =============  =============  ====================

``_12160_`` (186.6, 18.6 um) is the NOR2 that makes ``frag_ready`` from ``ready_q`` and the core
reset, beside the port buffer of ``frag_valid``. Distances are Manhattan.

All four are within 6 ps of the mean, so distance decided: ``spare_g01_flop_0``. With its D
wired as planned through the group's NAND2 and NOR2 alone, hold at FF read +1.4 ps (routed
parasitics on the old nets, none on the new ones) and +0.6 ps (placement estimate). The group's
BUFx2 and BUFx4 were put in series before D, which gave +30.7 ps in the final layout.

The synchronizer takes the two abutting flops of ``spare_g12`` (100.6, 118.9 um), the ``hclk``
group beside the read-data gate of ``ahb_rdata[2]`` (``_11398_`` at 94.2 um) and the decode of
``phase_select[STATUS]``. The crossing from ``spare_g01`` is 192 um long.

``eco/mfix/spares.toml`` maps 11 spares and one other pin:

==========================  =============================================================
Spare                       Function
==========================  =============================================================
``spare_g01_nand2_0``       ``frag_valid`` (``port_net_frag_valid``) and ``~ready_q``
                            (``_02542_``), low while the port is held back
``spare_g01_nor2_0``        clears it while ``core_rst_n`` is 0 (``net2621`` is its inverse)
``spare_g01_buf_0``,        hold delay of the condition
``spare_g01_buf_1``
``spare_g01_flop_0``        ``core_stall``
``spare_g01_inv_0``         ``core_stall`` from the flop's ``QN``, into the synchronizer
``spare_g12_flop_0``,       ``sync_stage1``, and its value from ``QN``
``spare_g12_inv_0``
``spare_g12_flop_1``        ``sync_stage2`` (``fabric_stall``)
``spare_g12_inv_1``,        ``ahb_rdata[2]`` = old bit 2 or (``phase_select[STATUS]`` and
``spare_g12_oai21``         ``fabric_stall``), from the ``QN`` of both registers
``wire3820/A``              the first repeater to the port takes the new read data
==========================  =============================================================

The flops have ``QN`` only, so each stores the RTL register's value and an inverter restores
the polarity behind it, as the synthesized status synchronizers do (``core_status[1]_reg``,
``_09578_``). The flops keep their clocks, scan enables and scan links.

Route in M2 to M5
-----------------

The fix changes the pins of 19 nets: 8 new ones and 11 that exist (the three nets that the
condition reads, ``_00072_`` of the read decode, ``port_net_ahb_rdata_2``, the three tie nets
of the two groups and the three spare flops' scan links). None of the 11 used M6 or M7 before.

An ordinary incremental route moves neighbours and pushes long wires up, and a lower top layer
on the routed database stops at its old guides. ``eco/mfix/route.py`` therefore reads the top
from the DEF in a scratch session, turns every other net's wiring (15,053 nets, with the
router's 21,219 patches) into special wiring that the router cannot move, and routes the 19
nets alone on M2 to M5. The global route found no overflow, and the detailed route ended with 0
violations after three passes (21, 1, 0) in about 5 minutes on 4 threads, mostly pin access.
``eco/mfix/splice.py`` writes the wiring into the real database op by op and decodes it again
to compare, because a top read from a DEF has the rows' extent as its core and sign-off's
``frozen`` would report a changed outline.

The method was proved on a copy of R17's build before the release run (``make LEVEL=fcu
mfix-level``, 7 minutes on 4 threads). The first scratch routes held only the path shapes of the
other nets, which leave out the router's patches (RECT ops), so new wires could have crossed
them. The held wiring now includes every patch. The decoder's ``getRect`` cannot return its
values to Python, so the patches' offsets are read from the wire's data.

The wires of the fix, from ``eco/mfix/compare_layers.py`` on the final database against its
start::

   layer      start     final   added removed   nets
   M1          1880      1880       0       0      0
   V1         41608     41615      45      38     19
   M2         63531     63619     166      78     19
   V2        107182    107355     239      66     18
   M3         81703     81808     158      53     18
   V3         43567     43600      50      17      7
   M4         11408     11423      25      10      7
   V4         35584     35582       0       2      1  _02542_
   M5          3529      3528       0       1      1  _02542_
   V5          7538      7538       0       0      0
   M6           717       717       0       0      0
   V6          8197      8197       0       0      0
   M7           182       182       0       0      0
   pass frozen layers M6, M7, V5, V6: no shape added or removed

Only ``_02542_`` had used M5; its new route stays on M2 and M3. The crossing
``mfix_core_stall`` is 191.9 um on M2 to M4. Sign-off's ``frozen`` counts 19 rerouted nets
(``nets_rerouted``), the same 19 that ``connect.py`` listed, and 0 cells added, removed,
resized or moved. The power grid is shape for shape that of the start, and the router's checker
finds the start's 98 markers and none on a net of the fix.

New paths
---------

``eco/mfix/new_paths.tcl`` on the final database with its parasitics, in ``func`` (the crossing
has no hold check, since the SDC cuts hold between the clocks)::

   pass SS max  frag_valid to core_stall              330.5 ps  from frag_valid
   pass SS max  core reset to core_stall              543.0 ps  from core_rst_n_reg/QN
   pass SS max  core_stall to sync_stage1             770.2 ps  from spare_g01_flop_0/QN
   pass SS max  sync_stage1 to sync_stage2           2313.0 ps  from spare_g12_flop_0/QN
   pass SS max  sync_stage2 to ahb_rdata[2]           955.0 ps  from spare_g12_flop_1/QN
   pass SS max  phase_select[5] to ahb_rdata[2]       843.2 ps  from u_control.u_slave.phase_select[5]_reg/QN
   pass SS max  old bit 2 to ahb_rdata[2]             705.1 ps  from u_control.u_slave.phase_select[4]_reg/QN
   pass FF min  frag_valid to core_stall               30.7 ps  from frag_valid
   pass FF min  core reset to core_stall              142.7 ps  from core_rst_n_reg/QN
   pass FF min  sync_stage1 to sync_stage2             25.5 ps  from spare_g12_flop_0/QN
   pass FF min  sync_stage2 to ahb_rdata[2]            91.6 ps  from spare_g12_flop_1/QN
   pass FF min  phase_select[5] to ahb_rdata[2]       138.9 ps  from u_control.u_slave.phase_select[5]_reg/QN
   pass FF min  old bit 2 to ahb_rdata[2]             101.1 ps  from u_control.fabric_clear_color[2]_reg/QN

The crossing's bound is the core period (1,000 ps, ``set_max_delay -ignore_clock_latency``
between the clocks), as for the other status bits, so the 1.0 GHz constraints needed no change.
``core_stall`` is now one of the top's 362 port registers (361 before), and the furthest from
the clock's mean is 23.0 ps at SS and 18.8 ps at FF (22.9 and 18.6 before).

Bench
-----

The new test ``frag_stall_status`` holds ``wb_ready`` low until the quad FIFO fills and
``frag_ready`` falls, reads ``STATUS`` through the stall with bits 2 and 1 under a mask, lets
writeback go, checks bit 2 = 0 within 4 ``hclk`` cycles and the whole word against the model
once idle, and covers the core reset. It passed on the new RTL (3,533 reads checked), on the
netlist synthesized from it from three random starts and from all ones, and failed on release
1.1's RTL (1 of 1) and on 1.1's final top netlist (4 of 4), every failure on bit 2
(``make mfix-bench-negative``). Measured latencies were 2.05 to 2.65 ``hclk`` cycles both ways.

In the release run (``6650a3c``): ``mfix-bench-gate`` on the fix's final netlist passed 4 of 4
starts (three random register starts and all ones), 3,533 ``STATUS`` reads checked against the
port in each, with 13 reads in the core reset while a quad was offered and 52 with it held after
the release; ``mfix-bench-negative`` failed on 1.1's RTL (1 of 1) and on 1.1's final ECO top
netlist (4 of 4), as it must; ``mfix-bench-synth`` after the run passed 4 of 4 on the netlist
synthesized from the new RTL. Sign-off's ``bench`` and ``gatesim`` of ``fcu_mfix`` ran the
shared run ``+test=ahb,frag_stall_status`` with the others.
Sign-off allows at most 12 bench runs, so in ``designs/fcu_mfix.json`` the new test shares a run
with the register test (``+test=ahb,frag_stall_status``).

Own checks of the fix
---------------------

In the release run, ``make LEVEL=fcu mfix-check``:

- ``route_check.tcl``: 98 markers in all, as at the start, none on a net of the fix;
- ``compare_layers.py``: the table above, frozen layers M6, M7, V5 and V6 unchanged;
- ``check_spares.py --mapping``: 252 spares in the start and the final database, all with their
  master, place, orientation and status; the used spares exactly the mapping's 11, each
  connected as mapped; ``wire3820/A`` on ``mfix_rdata2``; every register within 60.0 um of a
  group on ``clk`` and 27.6 um on ``hclk``; 0 failures;
- ``count_changes.py``: 0 added, removed, resized, Vt swapped or moved of 14,102 base
  instances; ``check_grid.py``: every one of the 140,856 special net shapes as in the start;
- ``check_final.py``: 0 failures; ``clk`` port registers within 23.0 ps (SS) and 18.8 ps (FF)
  of the mean, ``hclk`` within 3.8 and 2.6 ps;
- ``new_paths.tcl``: the 13 paths listed above, each found and met.

``make LEVEL=fcu mfix-negative`` saw each check fail on a bad input: a shape added on M6, a via
moved on V5, fill on M7, an unknown layer name and a missing database (``compare_layers.py``);
a spare reconnected on a copy whose mapping is plain, a mapped spare that the database leaves
unused, a reconnected spare that the mapping does not name, a spare on the wrong net and a moved
spare (``check_spares.py``); the router's checker on the database before the route (141
markers, 19 on the fix's nets); and ``new_paths.tcl`` on the start, where the paths do not exist.

``make LEVEL=fcu mfix-scan`` shifted every chain of the fix's top with the ECO banks (SCAN
PASS), with the used spare flops in their chains and order. ``make LEVEL=fcu mfix-flat``, flat
timing at 1.0 GHz with the ECO banks: ``func`` setup +18.4 ps at SS, hold +8.0 ps at FF;
``shift`` setup +467.1 ps at SS, hold +8.0 ps at FF; 0 unannotated nets.

Trace of the top's hold buffers
-------------------------------

The top's hold buffers rose from 815 in R16 (release 1.0) to 1,105 in R17 (release 1.1), and
R17 did not find why. R16's databases no longer existed, so 1.0's top was built again on a
clone of ``9a73f82`` (``make LEVEL=fcu_bank gds views`` then ``make LEVEL=fcu gds``, 12
threads under ``nice``, beside the release run, 1 h 30 min). It came out with 725 hold buffers
in the flow's final report, not R16's 815, and 13,481 cells against the 14,102 of 1.1's flow
report; the cause of that difference from R16 was not found, so what follows compares 1.0 as
rebuilt here with 1.1 as rebuilt by the release run (1,105, as R17).

``flow/scripts/hold_compare.sh`` ran ``hold_compare.tcl`` on each build's top at the tree
stage, after global route, after the routed repair and at the end, at FF (routed stages with
their SPEF, earlier ones with the placement estimate), and ``hold_compare.py`` set the two side
by side: each chain of hold buffers with the endpoints that it serves, the clock arrival at
every register, and the worst hold path of every served endpoint. Excerpts::

   Hold buffers by stage
   stage             R16 in db  R16 added here  R17 in db  R17 added here
   4_cts                   611             611        925             925
   5_1_global_route        642              31       1066             141
   5_3_eco                 725              83       1105              39

   Hold buffers at 6_final by start and end group (the largest changes)
   port frag_color[*] -> push_data[*]                                    388   456      68
   u_bank1 output -> u_join.g_lane[1].u_lane.pixel_color[*]                0   201     201
   u_join.g_lane[0].u_lane.pixel_color[*] -> u_join.g_lane[0]...entry     3    28      25
   u_fifo.tail_data[*] -> u_fifo.tail_data[*] SI                          12    29      17
   total                                                                 725  1105     380

   Worst hold paths of the served endpoints at 6_final, medians in ps
   end group                               run  ends  capture  launch  bare data  hold delay  slack  buffers
   u_join.g_lane[1].u_lane.pixel_color[*]  R16   121    252.1   111.8      281.5         0.0   22.9        0
   u_join.g_lane[1].u_lane.pixel_color[*]  R17   121    275.3   111.1      280.3        27.5   23.2      201
   push_data[*]                            R16   170    244.7   214.8      234.8        40.1   18.5      480
   push_data[*]                            R17   170    249.3   215.1      235.7        48.2   19.5      549

   Clock arrival at 4_cts, R17 less R16 at the same pins (median, ps)
   u_join.g_lane[0].u_lane.pixel_color[*]   -1.3
   u_join.g_lane[1].u_lane.pixel_color[*]   22.4
   u_join.g_lane[2].u_lane.pixel_color[*]    1.2
   u_join.g_lane[3].u_lane.pixel_color[*]   -0.6
   u_join.g_lane[1].u_lane.entry[*][*]      11.7
   bank clock pins                          -0.2

   Mean clock arrival at 6_final, FF: clk 230.17 ps (R16), 235.29 ps (R17)

The cause, by these figures: 1.1's tree clocks the registers of join lane 1 (at about 222, 172
um, which take bank 1's drained colors) 22.4 ps later than 1.0's did, while bank 1's launch did
not move and the data path is the same to about 1 ps. Their hold paths, which had 22.9 ps of slack
(median) in 1.0 with no buffer, then fell short, and the repair put 201 buffers on 121
endpoints. The other lanes' registers moved by about 1 ps. The rest of the rise (68 on
``push_data`` from the fragment color port, 52 on scan links, 44 on SRAM inputs) goes with a
clock mean 5.1 ps later and a capture arrival that moved with it. 314 of the 380 came at the
tree stage. Why the builder gave lane 1 a later leaf was not traced: the tree of 1.1 differs
from 1.0's by the 28 spare flops that join it and by the trunk rule below M4, and either may
change its clustering there (the groups ``spare_g10`` and ``spare_g08`` lie 54 and 60 um,
Manhattan, from the middle of lane 1's registers).

Flow change for the next base revision, not applied in this release because it would change
the 1.1 layouts and not tried: after the tree, hold each join lane's registers to the arrival
of its bank's clock pin as ``flow/fcu/cts.tcl`` already does for early port registers (a leaf
of their own where no leaf is near enough), and report each lane's median arrival in the tree
stage's clock report, so that a lane 20 ps late is seen before routing.

CI
--

``.ci/run`` on a fresh clone of ``6650a3c`` with an empty ``HOME`` (under ``nice``, beside the
hand-off run) ran ``make test THREADS=8`` to the end with exit 0 in 8 min 37 s: model tests
(20 passed), four-state reset simulation, ``signoff run --only lock,design,bench,mutants,coverage``
at both levels (PASS; ``lock`` not applicable without the lock folder), the new test at RTL
(3,533 reads, bit 2 set and cleared 2.65 ``hclk`` cycles after the port), the bank flow through
scan stitching with its checks and negative cases, and the early runs (``SIGNOFF PARTIAL``, as
an early run is meant to end). The commits after ``6650a3c`` change documents and add the trace
scripts, which no test runs.

Open
----

- The first run that recorded ``fcu_mfix`` was on a copy of R17's build, not a full build from
  an empty folder; the release run from empty reproduced it (``record`` passes, same database).
- 1.0's top rebuilt at ``9a73f82`` differs from R16's (725 hold buffers against 815); the cause
  was not found. The trace above compares that rebuild with 1.1.
- The flow change that the trace suggests was neither tried nor applied.
- Sign-off's limit of 12 bench runs puts the new test in a shared run with ``ahb``; CI runs it
  at RTL only.
- ``spare_g01`` has no buffer left: the core register's hold at FF needs both (+30.7 ps; +1.4 ps
  without them).
- Sign-off's ``drc`` checked 178 of the top's 888 windows in this run.
