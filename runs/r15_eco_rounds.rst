R15 ECO rounds at 1.0 GHz
==========================

The ECO revision starts from the routed base databases and the constraints in
``eco/constraints`` (1000 ps, setup uncertainty 31.25 ps, hold 8 ps, fragment input 400 ps,
writeback output 500 ps, AHB 1.25 ns). A round is ``eco/round.tcl``: it holds the clock tree,
repairs slew, setup with a 10 ps margin and hold with a 5 ps margin using only sizing, Vt swap
and buffering, legalizes the changed cells with the others locked, routes their nets and fills.
``eco/count_changes.py`` counts the changes against the base and ``eco/check_grid.py`` compares
the power grid's shapes. Each round is then signed off in full with
``signoff/LEVEL_eco.toml``, whose ``[frozen]`` table starts from the base's final DEF.

Bank, round 1
-------------

The round ran with ``make eco-bank ECO_BASE_ROOT=...`` on the bank of the closure pass (the
database of R13, commit b59e20f) and changed nothing::

   eco round 1: 506 clock nets and 505 of their drivers held
   eco round 1: 0 cells added or resized
   changed          0 of 24225 base instances, 0.00%
   pass change count: 0.00% of the base instances, at most 3.0%
   pass power grid: every special net shape as in the base

Its own timing sessions, one corner and mode each::

   eco_timing corner SS mode func  setup_wns 109.4 setup_tns 0.0 setup_failing 0 hold_wns 19.4
   eco_timing corner FF mode func  setup_wns 361.7 setup_tns 0.0 setup_failing 0 hold_wns 8.0
   eco_timing corner SS mode shift setup_wns 4499.5 hold_wns 19.4
   eco_timing corner FF mode shift setup_wns 4592.9 hold_wns 8.0

``signoff run signoff/fcu_bank_eco.toml --record`` gave SIGNOFF PASS (29 checks, ``frozen``
included): setup +109.4 ps at SS and hold +8.0 ps at FF at 1.0 GHz, 43.3 mW at the faster clock.

Top, round 1
------------

The round ran inside the clean ``make signoff`` of R14 on the final base (commit e5d6200). It
changed one cell and routed its two nets clean::

   eco round 1: 410 clock nets and 408 of their drivers held
   eco round 1: 1 cells added or resized
   eco round 1: 2 nets to route again
   changed          1 of 13569 base instances, 0.01%
   pass change count: 0.01% of the base instances, at most 3.0%

Its own timing sessions at 1.0 GHz::

   eco_timing corner SS mode func  setup_wns 20.4 setup_tns 0.0 setup_failing 0 hold_wns 26.9
   eco_timing corner FF mode func  setup_wns 193.8 setup_tns 0.0 setup_failing 0 hold_wns 8.3
   eco_timing corner SS mode shift setup_wns 467.2 hold_wns 26.9
   eco_timing corner FF mode shift setup_wns 719.9 hold_wns 8.3

In the clean run ``signoff run signoff/fcu_eco.toml`` passed 29 checks and failed two::

   FAIL  frozen       5 of 6 items passed, 137 s
           fail outline: 1 changes: core (was 2.16 2.16 295.92 228.96, is 2.16 2.16 367.632 228.96)
   SIGNOFF FAIL fcu_eco (not signed off): 29 passed; failed: frozen, record

Read from the base's DEF, the start of the comparison, the top's core is the extent of its rows,
which end short of the east banks. The outline itself did not change. The top's ``[frozen]``
table now starts from the base database (commit 1ffd1fb), and ``--only frozen`` on the same round
then passed 6 of 6. ``record`` failed because ``fcu_eco`` had no recorded figures.
``signoff run signoff/fcu_eco.toml --record`` at commit 1ffd1fb on the same round then gave::

   SIGNOFF PASS fcu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +20.4 ps at SS, hold +8.3 ps at FF, 2,070.6 um2 of cells and 217.4 mW at 1.0 GHz.
The bank's ECO sign-off in the clean run passed with its figures within the record::

   SIGNOFF PASS fcu_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the ECO top fail on one item::

   FAIL clk ss port registers within 30.2 ps of the mean (361 registers), at most 30

The tree is the base's, which read 29.5 ps (R14). The register furthest out,
``push_data[33]_reg``, hangs on a buffer above the leaves with no better leaf within 25 um, and
the ECO revision may not change the tree, so the miss stands in ``signoff/pending`` as
``own_port_spread_eco``. Flat timing of the ECO netlists at 1.0 GHz in ``func`` gives setup
+12.1 ps at SS and hold +8.0 ps at FF, with no failing endpoint.

=========  =====  =========  =========  =========  =========  =====  =======  =======  =====  ========  ================
Level      Round  Setup SS   TNS SS     Hold FF    TNS FF     Added  Removed  Resized  Moved  Share     Measured by
=========  =====  =========  =========  =========  =========  =====  =======  =======  =====  ========  ================
fcu_bank   1      +109.4 ps  0          +8.0 ps    0          0      0        0        0      0.00%     eco_timing, signoff
fcu        1      +20.4 ps   0          +8.3 ps    0          1      0        0        0      0.01%     eco_timing, signoff
=========  =====  =========  =========  =========  =========  =====  =======  =======  =====  ========  ================

Both modes give the same hold at FF. Shift setup is over 4.4 ns at the bank and 0.46 ns at the top.
