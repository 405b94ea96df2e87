R16 Release run of both revisions
==================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` ran on a fresh clone at commit ``9a73f82``
with an empty build folder. It built both levels from synthesis to GDS, ran every sign-off run
with ``--release``, the own checks with their negative cases, the four-state reset simulation,
the scan shift simulation and flat timing with its negative cases, and then the ECO revision:
its rounds, its sign-off runs (``--release`` as well), its own checks and its flat timing. The
records in ``runs/signoff.csv`` were those of R14 and R15; the run compared against them and
wrote none. Its status file::

   pass  fcu_bank to GDS
   pass  fcu to GDS
   pass  signoff fcu_bank
   pass  signoff fcu
   pass  own checks fcu_bank
   pass  own checks fcu
   pass  negative cases fcu_bank
   pass  negative cases fcu
   pass  four-state reset simulation
   pass  scan shift simulation
   pass  flat timing
   pass  flat timing negative cases
   pass  ECO revision at 1.0 GHz

and the ECO revision's own status file::

   pass  signoff fcu_bank_eco
   pass  signoff fcu_eco
   pass  own checks fcu_bank_eco
   pass  own checks fcu_eco
   pass  ECO negative cases
   pass  flat timing func
   pass  flat timing shift

The run started at 12:27 and ended at 15:45 on 12 threads: the bank took 34 minutes to GDS, the
top 54 (the router's checker included), and the ECO revision with its sign-off runs and flat
timing about 70 minutes.

Two changes since R14 made this run. Both are fixes of misses found in R15 and in a first
build of this pass, and neither touches the RTL or the synthesized netlists.

Port register with a clock buffer of its own
--------------------------------------------

In R14 the top's tree hung ``push_data[33]_reg`` on a buffer above the leaves, 29.1 ps ahead of
the clock's mean at SS at the tree stage, with no leaf within 25 um that was nearer the mean.
The routed base read 29.5 ps against the specification's 30 ps, and the ECO revision, on the
same tree, 30.2 ps (R15, then the pending row ``own_port_spread_eco``). ``flow/fcu/cts.tcl`` now
gives an early port register that no leaf can take a clock buffer of its own beside it, tries
each clock buffer master and keeps the one that brings it nearest the mean at both corners. The
tree stage of this run::

   cts: push_data[33]_reg/CLK -29.1 ps off the mean, no better leaf within reach
   cts: push_data\[33\]_reg behind BUFx2_ASAP7_75t_L: -4.1 ps at SS, -4.1 ps at FF
   cts: push_data\[33\]_reg behind BUFx3_ASAP7_75t_L: -5.9 ps at SS, -4.9 ps at FF
   cts: push_data\[33\]_reg behind BUFx4_ASAP7_75t_L: +2.6 ps at SS, +0.6 ps at FF
   cts: push_data\[33\]_reg behind BUFx8_ASAP7_75t_L: +1.0 ps at SS, +0.0 ps at FF
   cts: push_data\[33\]_reg gets a clock buffer BUFx8_ASAP7_75t_L of its own, 1.0 ps off the mean at worst
   cts: port registers at ss within 14.7 ps of the clock's mean
   cts: port registers at ff within 12.5 ps of the clock's mean

The delay chain search kept five stages, as in R14 (worst bank offset 18.9 ps). On the routed
top our own check reads (``make LEVEL=fcu check-final``, 0 failures)::

   pass clk ss port registers within 14.1 ps of the mean (361 registers), at most 30
   pass clk ff port registers within 11.2 ps of the mean (361 registers), at most 30
   pass u_bank0 clk ss boundary registers 367.8 ps against the bank's 185.0 + 192.3 ps, -9.5 ps, at most 30 apart
   pass u_bank1 clk ss boundary registers 384.5 ps against the bank's 184.3 + 192.3 ps, +7.9 ps, at most 30 apart
   pass u_bank2 clk ss boundary registers 375.8 ps against the bank's 185.3 + 192.3 ps, -1.8 ps, at most 30 apart
   pass u_bank3 clk ss boundary registers 373.2 ps against the bank's 187.6 + 192.3 ps, -6.7 ps, at most 30 apart
   pass u_bank0 clk ff boundary registers 222.7 ps against the bank's 119.3 + 123.8 ps, -20.4 ps, at most 30 apart
   check_final: 0 failures

Sign-off's own figure for the spread of the port registers (``port_skew_ns``) is 12.6 ps.

The router's checker after the routed repair
--------------------------------------------

A first build of this change (12 threads, in a scratch folder) gave a top whose sign-off failed
``routing`` and ``drc`` on one spot, while the router's last pass had reported no violation::

   FAIL  routing      5 of 6 items passed, 868 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net2634 and net2812 at 168.147 127.377 um
   FAIL  drc          3 of 4 items passed, 2566 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (168.15, 127.38) in fcu

``drt::check_drc`` on that level found the same marker with the flow's own grid. The top's
routed repair (``flow/scripts/eco.tcl``) and every ECO round (``eco/round.tcl``) now end with the
router's checker on the whole level (``flow/scripts/route_check.tcl``): every signal net that a
marker names loses its wires and is routed again from its guides, once, and the checker runs
again for the report. On that first build the checker found 130 markers on 50 nets; after the
route again it found 85 on 25 nets, and the corner spacing was gone. Most of these markers lie
on nets that sign-off's routing check passes, so the count is a report and not a bar. The bank
does not run the checker (``ROUTE_CHECK`` is set for the top only): its routed levels have
passed sign-off's ``routing`` and ``drc`` as routed in every run since R07, and leaving it out
kept the bank's layout as it was.

In this run the top's routed repair added 35 cells, routed the whole level again from its guides
after the router stopped on DRT-1231, and then::

   eco: the router's checker finds 122 markers on 55 nets
   eco: the router's checker finds 64 markers on 23 nets
   eco cells 35 nets 70 router violations 18 checker markers 64

and sign-off's ``routing`` and ``drc`` passed (below). The 18 router markers are spacing to the
clock trunk's own double-spacing rule, as in R14.

Base revision at 960 MHz
------------------------

The bank came out byte for byte as in R14 (its final DEF and its three timing views compare
equal), so its figures are those of R14: setup +151.1 ps at SS, hold +8.0 ps at FF, 24,289
placed cells, 3,511.9 um2, 42.1 mW, IR drop 0.67%::

   SIGNOFF PASS fcu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top::

   PASS  routing      6 of 6 items passed, 328 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +44.1 ps at SS, hold +7.6 ps at FF (shift: +507.3 ps and +7.6 ps), 13,768 placed
cells of 2,070.7 um2 with 815 hold buffers, 211.4 mW, IR drop 0.88% and 95,481 cells over all
levels. Hold at FF was +8.0 ps in R14 and is +7.6 ps here, which the flow's own final report
reads as well. The routed repair keeps a hold margin in its own timing, and the whole route
from the guides and the checker's route again come after it; which of the two took the 0.4 ps
was not measured.

Both levels' sign-off runs used ``--release``. A release run counts the top bench alone and not
the bank bench (``[[extra_bench]]``), so the bank's mutant score reads 28 of 30 and 17 of 20 in
this run, against 29 of 30 and 18 of 20 in R14: survivors 16 and 104, which the bank bench
catches (R11), survive here. Both are above the bars (26 of 30, 14 of 20). The top reads 29 of
30 and 20 of 20.

Flat timing of the base at 960 MHz, both netlists with their parasitics
(``make flat-timing``)::

   flat_timing SS func setup_wns 35.3 setup_tns 0.0 hold_wns 19.0 ... bank_hold 22.5,22.4,22.6,22.4
   flat_timing FF func setup_wns 206.4 setup_tns 0.0 hold_wns 7.6 ... bank_hold 8.0,8.0,8.0,8.0
   flat_timing SS shift setup_wns 507.3 setup_tns 0.0 hold_wns 19.0
   flat_timing FF shift setup_wns 760.2 setup_tns 0.0 hold_wns 7.6

with no failing endpoint, no unannotated net and no electrical miss. The clock arrives at each
bank's registers after the top's registers that face it::

   u_bank0  bank registers  3657 mean  387.1 ps  facing registers  219 mean  367.8 ps  bank +19.3 ps
   u_bank1  bank registers  3657 mean  386.7 ps  facing registers  219 mean  384.5 ps  bank +2.1 ps
   u_bank2  bank registers  3657 mean  387.3 ps  facing registers  219 mean  375.8 ps  bank +11.5 ps
   u_bank3  bank registers  3657 mean  389.9 ps  facing registers  219 mean  373.2 ps  bank +16.8 ps

and at FF by 9.1 to 21.3 ps. Our own check, which reads the banks' insertion from their views,
reads each bank about 10 ps earlier than flat timing does at SS (above); that weakness stays
listed in the README.

ECO revision at 1.0 GHz
-----------------------

The rounds started from this run's base databases (``build/eco/LEVEL/0_base.odb``).

The bank's round changed nothing, and its layout and figures are those of R15::

   eco round 1: 506 clock nets and 505 of their drivers held
   eco round 1: 0 cells added or resized
   changed          0 of 24225 base instances, 0.00%
   SIGNOFF PASS fcu_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's round added two buffers. Its route stopped on a pin without an access point, which the
round's new retry (``eco/round.tcl``) found in its own log, and the second route ended::

   eco round 1: 411 clock nets and 409 of their drivers held
   eco round 1: 2 cells added or resized
   eco round 1: 4 nets to route again
   eco round 1: detailed_route stopped (DRT-1231)
   eco round 1: unrouting the nets of u_control.u_command.held_index\[0\]_reg
   eco round 1: the router's checker finds 124 markers on 60 nets
   eco round 1: the router's checker finds 67 markers on 21 nets
   round 1 cells 2 nets 9 router violations 15 checker markers 67
   changed          2 of 13571 base instances, 0.01%
   pass change count: 0.01% of the base instances, at most 3.0%
   pass power grid: every special net shape as in the base

In R15 the same stop would have ended the round, since the old retry read only the error's code.
Its own timing at 1.0 GHz, one session a corner and mode::

   eco_timing corner SS mode func  setup_wns 22.7 setup_tns 0.0 setup_failing 0 hold_wns 27.4
   eco_timing corner FF mode func  setup_wns 196.8 setup_tns 0.0 setup_failing 0 hold_wns 7.9
   eco_timing corner SS mode shift setup_wns 465.8 setup_tns 0.0 hold_wns 27.4
   eco_timing corner FF mode shift setup_wns 720.4 setup_tns 0.0 hold_wns 7.9

Its sign-off, with ``--release``::

   PASS  frozen       6 of 6 items passed, 128 s
   SIGNOFF PASS fcu_eco: 31 passed; not applicable: antenna, rebuilt, faults

with setup +22.7 ps at SS, hold +7.9 ps at FF, 13,770 placed cells of 2,070.9 um2, 217.4 mW and
IR drop 0.91%. Sign-off counts 5,240 nets whose wires moved: the router moves neighbours and
trunks when it routes a few nets, and the checker's route again adds its own. ``frozen`` passes,
and sign-off times and checks the routed result as it is.

The ECO top's own checks pass (``make LEVEL=fcu eco-check``)::

   pass clk ss port registers within 14.0 ps of the mean (361 registers), at most 30
   pass clk ff port registers within 11.4 ps of the mean (361 registers), at most 30

which closes the 30.2 ps miss of R15; the pending row ``own_port_spread_eco`` was removed before
this run. Flat timing of the ECO netlists at 1.0 GHz::

   flat_timing SS func setup_wns 13.7 setup_tns 0.0 hold_wns 19.2
   flat_timing FF func setup_wns 183.3 setup_tns 0.0 hold_wns 7.9
   flat_timing SS shift setup_wns 465.8 setup_tns 0.0 hold_wns 19.2
   flat_timing FF shift setup_wns 720.4 setup_tns 0.0 hold_wns 7.9

Rounds of this run:

=========  =====  =========  =========  =========  =========  =====  =======  =======  =====  ========  ======================
Level      Round  Setup SS   TNS SS     Hold FF    TNS FF     Added  Removed  Resized  Moved  Share     Measured by
=========  =====  =========  =========  =========  =========  =====  =======  =======  =====  ========  ======================
fcu_bank   1      +109.4 ps  0          +8.0 ps    0          0      0        0        0      0.00%     eco_timing, signoff R16
fcu        1      +22.7 ps   0          +7.9 ps    0          2      0        0        0      0.01%     eco_timing, signoff R16
=========  =====  =========  =========  =========  =========  =====  =======  =======  =====  ========  ======================

Both modes give the same hold at FF; shift setup is 4.5 ns at the bank and 0.47 ns at the top.

Records and hand-off
--------------------

After the run, ``make handoff THREADS=6`` and ``make handoff REVISION=eco THREADS=6`` ran in
the same clean checkout, on the run's databases, and ended without error in about five minutes
each. Each manifest lists 26 files with their sha256, the two source databases and the commit::

   revision base
   commit 9a73f82f13ec0d58eaae5f5f7ac6c9fb298e6865
   database 569423d7...  build/fcu_bank/6_final.odb
   database f463e620...  build/fcu/6_final.odb

   revision eco
   commit 9a73f82f13ec0d58eaae5f5f7ac6c9fb298e6865
   database 9b213d90...  build/eco/fcu_bank/6_final.odb
   database 8f951717...  build/eco/fcu/6_final.odb

The bank's three timing views, each written in a session of its own, give its clock tree's
latest path as 218.7 ps at SS, 169.8 ps at TT and 141.3 ps at FF, so the fast view carries the
fast corner's delays.

The release run compared against the records of R14 and R15. ``signoff run --record`` on the
top's two configurations then ran on the same build, at ``-j 4`` each, and renewed their rows of
``runs/signoff.csv``; the bank's two configurations came out as recorded, byte for byte::

   SIGNOFF PASS fcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fcu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``fcu``: setup 0.04406 ns, hold 0.007598 ns, 2,070.74 um2, 211.365 mW, 178,313 um of wire.
``fcu_eco``: setup 0.022689 ns, hold 0.007908 ns, 2,070.88 um2, 217.392 mW, 178,322 um.

