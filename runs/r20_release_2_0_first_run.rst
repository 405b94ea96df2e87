R20 Release 2.0: first full run, recording both revisions
=========================================================

The figures of release 2.0 move far beyond ``record``'s 2% (the bank's power falls by 28%), so
the release needs two full runs: this one, which builds every level of both revisions from an
empty folder and writes their figures into ``runs/signoff.csv`` with ``--record``, and then the
release run at the release commit, which must reproduce them.

How it was run
--------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` started at 17:02 on a fresh clone of
``b5dffc0`` with an empty build folder. While the bank was being routed, the clone was moved to
``06463b2``, whose changes touch the top's tree step (``flow/fcu/cts.tcl``, the join lanes of
R19), the layout picture script and documents; no input of the bank's stages changed, and the
top's stages had not started. The bank reached GDS with its views at 18:30 and the top at 19:39.
Other jobs shared the machine: release 1.2's layouts were rebuilt beside it on 4 to 8 threads
for the figures before the change, and the bench, mutants and coverage of both levels ran once.

The top's first sign-off failed one check, ``crossings``: the stall bit's register
``u_control.core_stall_reg`` into its synchronizer had no ``[[crossing]]`` entry, which release
1.2 had only in ``fcu_mfix``'s configuration. The entry was added to the top's two
configurations (``ac54581``) and copied into the clone before the ECO revision's sign-off.

Sign-off of the base revision
-----------------------------

Both runs with ``--record``, which writes the figures instead of comparing them::

   SIGNOFF PASS fcu_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
     faults, record
   SIGNOFF FAIL fcu (not signed off): 27 passed; failed: crossings; not applicable: lock,
     frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's folder, where nothing is compared.
The goals on ``power_mw`` passed at both levels.

================================  ==============  ===============  ==============  ===============
Figure (sign-off)                 ``fcu_bank``    release 1.2      ``fcu``         release 1.2
================================  ==============  ===============  ==============  ===============
setup at SS                       +106.2 ps       +135.1 ps        +46.3 ps        +43.5 ps
hold at FF                        +7.4 ps         +4.9 ps          +8.1 ps         +8.0 ps
power at TT (goal)                30.53 mW        42.14 mW         151.13 mW       211.69 mW
                                  (33.7)                           (169.3)
predicted (R19)                   30.62 mW                         151.52 mW
cell area                         3,546.8 um2     3,564.0 um2      2,101.5 um2     2,125.8 um2
synthesized cells                 21,167          21,199           10,696          10,695
wire length                       151,678 um      152,212 um       178,296 um      179,534 um
hold buffers (flow)               905             1,111 (R17)      742             1,105 (R17)
================================  ==============  ===============  ==============  ===============

Power by group at TT, from sign-off's instance listing (``flow/scripts/power_groups.py``; the
macro clock pins from the access counts of R19 at 2.58 mW a pin, the rest of each macro's listed
power beside it)::

   group                   fcu_bank     fcu
   macro clock pins            6.48    6.42
   other macro power           0.87    0.69
   fixed macro power          12.50   14.00
   clock tree and gates        4.18    3.81
   registers                   4.34    3.18
   logic                       2.16    0.90
   banks                               122.12
   total                      30.53  151.13

The top's power counts each bank at its own run's figure.

The tree stage
--------------

The bank's tree stage reproduced R19's second attempt exactly. At the top the eight gates came
within -16.0 to +12.6 ps of their targets at SS, from three to five levels above the leaf, with
slew 41.4 to 43.4 ps at TT. The enable paths had +271.5 ps at SS and 960 MHz at worst (+229.8 ps
at 1.0 GHz) and the worst SRAM read path +433.3 ps (+391.6 ps). The register branch took 4 delay
stages, worst bank offset 11.0 ps. The join lanes step fed 13 leaves from one level higher, and
the lanes' median arrival at SS came -2.5, +8.4, +0.4 and +8.9 ps from their banks' registers
(``4_cts_join_lanes.txt``). At the finished top the port registers lie within 13.0 ps of the
clock's mean at SS (22.9 ps in R17) and 9.7 ps at FF.

The bank's routes again of wires that end on a gcell line took one pass: one net after the
first route, none after the second.

Sign-off of the ECO revision
----------------------------

The ECO revision's rounds at 1.0 GHz found no path below their margins and changed 0 instances
at either level (0.00% of 24,303 and 13,723 base instances, budget 3%), with the power grid as
in the base. Both runs with ``--record``::

   SIGNOFF PASS fcu_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
     faults, record
   SIGNOFF PASS fcu_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=====================  ======================  ======================
Figure (sign-off)      ``fcu_bank_eco``        ``fcu_eco``
=====================  ======================  ======================
setup at SS            +64.5 ps (1.2: +93.4)   +25.5 ps (1.2: +22.7)
hold at FF             +7.4 ps (1.2: +4.9)     +8.1 ps (1.2: +8.0)
power at TT (goal)     31.25 mW (34.7)         154.61 mW (174.2)
release 1.2            43.35 mW                217.73 mW
predicted (R19)        31.34 mW                155.00 mW
=====================  ======================  ======================

The ECO top's ``crossings`` passed with the stall bit's entry, added before its run.

Own checks and simulations
--------------------------

Own checks, their negative cases, the four-state reset simulation and the scan shift
simulation through every chain of both finished levels (the gate model of ``ICGx5`` included,
SCAN PASS) passed. Flat timing failed on one slew::

   corner mode      setup setup TNS     hold  hold TNS bank hold  crossing   slew
   SS     func       38.2       0.0     22.1       0.0      22.5       0/1      1
   FF     func      233.2       0.0      8.1       0.0       8.1       0/0      1

   u_bank2/port_buffer_scanin2/A         320.00  348.71  -28.71 (VIOLATED)

The top's scan net into ``u_bank2/scan_in[2]`` is long, and the bank's timing view, written by
``write_timing_model``, gives its inputs no slew limit, so neither the top's repair nor either
level's sign-off saw the bank's port buffer behind the pin. Read with a view whose inputs carry
the kit's 320 ps, the top's own timer reports 326.9 ps at the pin; the bank's wire to its port
buffer adds the rest. ``flow/fcu/bank_views.tcl`` now gives every bank input 250 ps, which leaves
that wire its room, and the views are otherwise unchanged (the SS view differs only in its 96
new lines). The boundary balance passed: the banks' registers are +3.9 to +15.9 ps from the top
registers facing them.

Flow fixes that ride along
--------------------------

These were traced on release 1.2's bank and top, rebuilt at ``a156840`` beside this run, and
are in the release commit but not in this run's layouts (the first two change the routed bank).

**The bank's hold on ``scan_in[2]``.** Sign-off read +4.9 ps at FF and the flow +8.0 ps on the
same path. Library set, parasitics, driving cell, input delay, uncertainty, derates and the
data and capture times matched to 0.1 ps. Only the register that the input delay counts from
differed::

   flow      130.2 ps  u_evict.flags[107]_reg/CLK          slack 8.1
   sign-off  127.0 ps  u_blender.carry_row_q[298]_reg/CLK  slack 4.9

The SDC picks that register (the one nearest the mean arrival) while it is read, and the routed
repair and the final report read it before the parasitics, on clock wires without them. Read
after the SPEF, the flow gives exactly sign-off's register and +4.9 ps. Loading both corners in
one session moves it by 0.5 ps more. The routed repair, the final report and the ECO round now
read the SPEF first; on 1.2's bank the repair then adds 2 cells, one of them a hold buffer on
``scan_in[2]``, and the final report reads +5.4 ps.

**The routes again of wires that end on a gcell line.** On 1.2's bank all five such nets were
scan pins of ``SDFHx1``, whose 1.02 um M2 bar ends 5 to 23 nm past a gcell line. The first pass
moved four. ``net2463`` (``evict_coverage[2]_reg/SE``) came back at the same point after every
later route, two in the route stage and two in the routed repair, and those three passes took
62 min 45 s of the bank's 2 h 13 min build on 8 threads, with other jobs on the machine. The
passes now stop once every net left ends where it did before its last route. On 1.2's bank
that gave the same databases (the DEFs of both stages are identical) without the wasted passes,
and the routed repair still routed its 51 nets with no stop. This run's 2.0 bank needed one
pass anyway.

**The top's hold margin.** ``make signoff`` runs without ``LEVEL``, so its own make reads the
bank's ``backend.mk`` and exports ``HOLD_MARGIN = 15``, and the top's make inherited it through
``HOLD_MARGIN ?= 10``. ``make -n -p`` at ``9a73f82``::

   make signoff THREADS=12 ...   top make:  # environment  HOLD_MARGIN = 15
   make LEVEL=fcu gds THREADS=12            # makefile (from 'flow/backend.mk') HOLD_MARGIN = 10

So every release run repaired the top at 15 ps, and R18's rebuild of 1.0's top with
``make LEVEL=fcu gds`` at 10 ps gave 725 hold buffers against R16's 815; the trace of R18 set a
top repaired at 10 ps against one repaired at 15 ps. The top now sets 15 ps itself, and
``flow/backend.mk`` no longer takes a margin from the environment. Threads were 12 in both, and
the order of targets is the same.

The rest of the run
-------------------

The ECO revision's own checks and negative cases passed. Flat timing at 1.0 GHz failed on the
same slew (``u_bank2/port_buffer_scanin2/A``, 348.7 ps at SS, 325.3 ps at FF, limit 320 ps),
since the ECO revision keeps the base top's wires; setup +17.3 ps at SS and hold +8.1 ps at FF.
The metal-fix checks' negative cases first failed to build two of their bad copies: the test
mapping, written against release 1.2's top, named ``port_buffer_ahb_rdata_2``, and 2.0's
``ahb_rdata[2]`` has no port buffer. With ``port_buffer_ahb_rdata_3`` (``07c7196``) all 18 cases
went as expected on this run's 1.0 GHz top (``make metal-fix-negative``, 0 cases wrong). The
test mapping names nets of this netlist (``_03627_``, ``_03982_``), so a new synthesis must be
checked against it again.

``make signoff`` ended at 21:42 with these status lines::

   pass  fcu_bank to GDS                pass  signoff fcu_bank_eco
   pass  fcu to GDS                     pass  signoff fcu_eco
   pass  signoff fcu_bank               pass  own checks fcu_bank_eco
   FAIL  signoff fcu (crossings)        pass  own checks fcu_eco
   pass  own checks fcu_bank            pass  ECO negative cases
   pass  own checks fcu                 FAIL  flat timing func (1.0 GHz)
   pass  negative cases fcu_bank        FAIL  flat timing shift (1.0 GHz)
   pass  negative cases fcu             FAIL  metal fix checks negative cases
   pass  four-state reset simulation
   pass  scan shift simulation
   FAIL  flat timing
   pass  flat timing negative cases

The figures of all four levels are in ``runs/signoff.csv`` (rows of release 1.2's revision
``mfix`` removed with its configuration).

What is left for the release
----------------------------

The release run from an empty folder at the release commit, with ``--release``. It takes the
view fix, the two flow fixes and the crossing entry, and must show the top's repair buffering
the net into ``u_bank2/scan_in[2]``, flat timing passing, every level SIGNOFF PASS and
``record`` within 2% of these rows.

