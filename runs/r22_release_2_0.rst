R22 Release 2.0: the release run
================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` ran on a fresh clone of ``a521e92`` with an
empty build folder, from 05:55 to 10:24, with nothing else on the machine. It builds every level
of both revisions, signs each off with ``--release`` (``record`` compares each figure with the
rows of R20 in ``runs/signoff.csv``) and runs every own check. Every step passed::

   SIGNOFF PASS fcu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fcu_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fcu_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed at every level, since the clone stood beside the project's own checkout.

Figures
-------

=====================  ============  ============  ================  ==============
Figure (sign-off)      ``fcu_bank``  ``fcu``       ``fcu_bank_eco``  ``fcu_eco``
=====================  ============  ============  ================  ==============
setup at SS            +106.2 ps     +42.0 ps      +64.5 ps          +21.2 ps
R20                    +106.2 ps     +46.3 ps      +64.5 ps          +25.5 ps
hold at FF             +8.1 ps       +8.1 ps       +8.1 ps           +8.1 ps
R20                    +7.4 ps       +8.1 ps       +7.4 ps           +8.1 ps
power at TT            30.53 mW      151.17 mW     31.25 mW          154.65 mW
cell area              3,546.9 um2   2,111.5 um2   3,546.9 um2       2,111.5 um2
=====================  ============  ============  ================  ==============

The bank's hold rose from +7.4 to +8.1 ps. This is the first run in which the routed repair
reads the parasitics before the SDC (R20, Flow fixes that ride along), but the change was not
traced to it. The top has 13,822 cells with 801 hold buffers
(R20: 13,723 and 742), and its setup at SS is 4.3 ps lower. Why the top's repair took 59 more
hold buffers was not traced. The ECO rounds at 1.0 GHz again found no path below their margins
and changed 0 instances at either level.

Mutants: bank 28 of 30 and 17 of 20 in control logic (survivors 13, 17, 92, 96 and 104, counted
through the top bench), top 28 of 30 and 20 of 20 (survivors 5 and 25).

Flat timing
-----------

Flat timing passed at both targets in both modes, with no slew, capacitance or fanout miss::

   960 MHz  SS func  setup +34.5  hold +22.4    FF func  setup +212.3  hold +8.1
   1.0 GHz  SS func  setup +13.7  hold +22.4    FF func  setup +191.5  hold +8.1

The top's net into ``u_bank2/scan_in[2]``, which had reached the bank's port buffer with 348.7
ps in R20, is now driven by a repair buffer (``place2570``, ``BUFx6f_ASAP7_75t_L``), because the
bank views' 250 ps input limit lets the top's timer see the pin. The routed repair at the top
found 3 slew misses and buffered them.

Build times
-----------

On 12 threads on a quiet machine the bank took 60 minutes to GDS with its views (33 of them in
detailed routing) and the top 94. The routes again of wires that end on a gcell line ran one pass
at each level. R20, with other runs on the machine, took 88 and 69 minutes.

Not checked
-----------

The router's checker after the top's routed repair leaves 112 markers, which sign-off's
``routing`` and ``drc`` pass; they were not listed one by one. Sign-off's ``drc`` ran on a
sample of windows (36 of 143 in the bank, 178 of 888 in the top).

SHA-256 of the finished databases (first 16 digits): bank ``cc6cad8c62993f23``, top
``e78dbee20d7c949b``, ECO bank ``6dd6501970176ed4``, ECO top ``9b408b2319b9d907``.
