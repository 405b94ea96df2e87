R14 Clean sign-off run of the base revision
============================================

``make signoff THREADS=12`` ran on a fresh clone at commit ``e5d6200`` with an empty build
folder. It builds both levels from synthesis to GDS, runs both sign-off runs, the own checks
with their negative cases, the four-state reset simulation, the scan shift simulation and flat
timing with its negative cases, and then the ECO revision (R15). Its status file::

   pass  fcu_bank to GDS
   pass  fcu to GDS
   pass  signoff fcu_bank
   FAIL  signoff fcu
   pass  own checks fcu_bank
   pass  own checks fcu
   pass  negative cases fcu_bank
   pass  negative cases fcu
   pass  four-state reset simulation
   pass  scan shift simulation
   pass  flat timing
   pass  flat timing negative cases
   FAIL  ECO revision at 1.0 GHz

Flat timing of the base: setup +32.9 ps at SS in ``func`` (+508.9 ps in ``shift``), hold +8.0 ps
at FF in both modes, +8.0 ps inside every bank, no unannotated net and no electrical miss.

Bank
----

The bank came out the same as the closure build of R13: 24,225 flow cells with 1,105 hold
buffers, setup +151.1 ps at SS and hold +8.0 ps at FF in the flow's report, and the same
sign-off figures. ``signoff run signoff/fcu_bank.toml --release`` on this build gave SIGNOFF
PASS, 29 checks, with every figure within the record::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fcu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's tree stage kept the builder's five delay stages (the search found five best, worst
bank offset 18.9 ps) and moved no port register: ``push_data[33]_reg`` stayed 29.1 ps ahead
of the mean with no better leaf within 25 um. The routed level's own checks pass
(``check_final.py``, 0 failures)::

   pass clk ss port registers within 29.5 ps of the mean (361 registers), at most 30
   pass clk ff port registers within 17.2 ps of the mean (361 registers), at most 30
   pass u_bank0 clk ss boundary registers 367.6 ps against the bank's 185.1 + 192.3 ps, -9.8 ps, at most 30 apart
   pass u_bank0 clk ff boundary registers 222.6 ps against the bank's 119.4 + 123.8 ps, -20.6 ps, at most 30 apart
   check_final: 0 failures

The flow's final report gives setup +43.3 ps at SS and hold +8.0 ps at FF, with 13,569 cells
and 815 hold buffers (1,568 in R10).

The repair on the routed level added 32 cells. Its own route stopped on DRT-1231, and the whole
route from the guides that followed ended with 17 violations on the clock trunk nets, the same
17 as the partial retry of R13::

   eco: the route of the changes ended with 0 violations (DRT-1231)
   eco: 14642 nets routed again from their guides
   eco cells 32 nets 64 router violations 17

Sign-off's own view of the same layout differs: its ``routing`` check holds nets with a
non-default rule to the LEF's spacing, and its ``drc`` check runs the kit's deck on the GDS.
Both passed, so the 17 markers are spacing to the trunk's own double-spacing rule and not
violations of the kit's rules::

   PASS  routing      6 of 6 items passed, 399 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 986 s

A whole route at the LEF's own spacing (commit 0268820) was therefore taken back, so that the
committed scripts rebuild this layout.

The top's sign-off ended SIGNOFF FAIL on two items of bookkeeping, with every design check
passing::

   FAIL  gatesim      24 of 25 items passed, 235 s
           fail pending/*: nothing fails under the pending row fcu:gatesim:*: remove the row
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 2070.5, recorded as 2127.6 (within 42.6)
   SIGNOFF FAIL fcu (not signed off): 28 passed; failed: gatesim, record

Every gate-level run of the top passed from every start, so the pending row for ``gatesim``
no longer matched a failure. The cell area fell by 2.7% with the hold buffers (815 against
1,568), outside the record's 2%. Both were mended at commit 6e2d0e7: the pending list is empty,
and ``signoff run signoff/fcu.toml --record`` on this build wrote the top's figures.

==========================================  ==============  ==============
fcu                                         R10             this run
==========================================  ==============  ==============
Setup, SS (both modes' worst)               +42.1 ps        +41.8 ps
Hold, FF                                    +2.7 ps         +8.0 ps
Placed cells (sign-off's count)             14,339          13,766
Hold buffers                                1,568           815
Cell area                                   2,127.6 um2     2,070.5 um2
Power (TT, workload activity)               211.6 mW        211.4 mW
Static IR drop                              0.88%           0.88%
Clock insertion, skew, port skew (SS)       not recorded    378 ps, 53 ps, 29.5 ps
DRC (kit deck), LVS                         0, pass         0, pass
Cells of all levels                         not recorded    95,481
==========================================  ==============  ==============
