R14 Clean sign-off run of the base revision
============================================

``make signoff THREADS=12`` ran on a fresh clone at commit ``e5d6200`` with an empty build
folder. It builds both levels from synthesis to GDS, runs both sign-off runs, the own checks
with their negative cases, the four-state reset simulation, the scan shift simulation and flat
timing with its negative cases, and then the ECO revision.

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

The top therefore goes to sign-off with 17 router violations. Commit ``0268820`` routes that
whole route at the LEF's own spacing, without the tree's double-spacing rule.
