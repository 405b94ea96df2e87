R09 Flow fixes from the scratch top, and the bank rebuilt clean
================================================================

The first routing of the top (R08) left four kinds of miss, and a sign-off run on that scratch
database (``signoff run`` with ``--only`` everything but the bench, DRC, LVS and equivalence)
added two more. Each was traced in the reports and fixed in the committed flow, and the bank was
then rebuilt from scratch with the same scripts and signed off again.

What the scratch runs showed
----------------------------

The scratch top of R08 gave these lines in its sign-off run::

   FAIL  structure    2 of 6 items passed
           fail loop: 11 combinational loops not listed under [[allow]] what = "loop": (_09865_), ...
           fail constant_output: 1 constant outputs not listed ...: ahb_resp
           fail unread_input: 1 unread inputs not listed ...: ahb_trans[0]
           fail drivers: 11 nets with drivers that can fight ...: scan_out[4], ..., wb_quad[0] and 6 more
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 2 pins over; worst wire2027/A 0.4159 ns (at most 0.32), wire2026/A 0.3994 ns
           fail port_buffers: 21 ports meet logic with no buffer or pad between: ahb_addr[0], ...
   PASS  slack        36 of 36 items passed

The loops and fighting drivers came from the net-name swap of R07 in that database (the port's
name left on the logic net, so the netlist's ``assign wb_quad[0] = port_net_wb_quad_0`` shorted
the buffer). ``cts.tcl`` was already fixed, and a later scratch top built with it had neither.
The other findings and their fixes:

=====================================================  ===============================================
Finding                                                Fix
=====================================================  ===============================================
``scan_in[19]``, the chain on ``hclk``, was budgeted   ``constraints/fcu.*.sdc`` budget chain 19
against ``clk`` and missed its bound by 124 ps at      against ``hclk``, half its period in ``func``.
global routing.
Hold at FF of ``scan_in[17]`` missed by 1.0 ps, in     Global routing repairs hold once more with
``shift`` only. Global routing repaired hold with      ``scan_en`` free, as the clock tree stage does.
``scan_en`` held at 0.
Two AHB input nets, 180 um from the west edge to       A stage after detailed routing extracts the
their first buffer, came out of detailed routing at    level, repairs slew (10% margin), setup and
400 and 416 ps against a 320 ps limit. Global          hold (10 ps, both modes) on those parasitics
routing had shown them under the limit. A second       and routes the changed nets again
scratch top, with a 20% slew margin at global          (``flow/scripts/eco.tcl``).
routing, still had three nets at 322 to 338 ps and
hold at FF of -1.6 ps on the FIFO's SRAM inputs.
21 inputs met logic directly; flat timing also found   Every input gets a do-not-touch port buffer
the top driving a bank input whose own wire ran to a   before global placement, scan inputs when
hold buffer inside the bank, 419 ps of slew that       they are stitched (``port_buffers.tcl``).
neither level sees alone.
``repair_design`` stopped with RSZ-3006 and hold       Port buffers are freed for ``repair_design``
repair with RSZ-3009 in front of a do-not-touch port   and hold repair and held for setup repair,
buffer.                                                which could remove them.
The CI checks of the stitched bank found the new       ``scan_stitch.py`` connects their supplies
scan input buffers off VDD and VSS.                    before marking them do-not-touch.
``ahb_resp`` is constant and ``ahb_trans[0]`` unread.  Both deliberate, listed under ``[[allow]]``
                                                       with their reasons.
=====================================================  ===============================================

On the second scratch top the new stage found 2 slew misses and 13 hold endpoints, added 20 cells
and rerouted 39 nets with no router violation in 25 minutes at 4 threads; afterwards the flow's
final report showed no slew miss and hold at FF of +0.2 ps, which is why the stage's hold margin
went from 5 to 10 ps. The outlines were fixed at the same time (``CORE_SIZE`` and ``DIE_SIZE``,
see the specification, section Outline at RTL freeze), and the bank keeps a 15 ps hold margin
before routing.

The bank rebuilt clean
----------------------

``make LEVEL=fcu_bank gds views`` from an empty stage list, 8 threads, then
``signoff run signoff/fcu_bank.toml --record``::

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS fcu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Bank by stage (ps; flow's own reports)
   :header-rows: 1

   * - Stage
     - Setup SS / FF
     - Hold SS / FF
     - Cells, hold cells
   * - placement (ideal clocks)
     - +181.4 / -
     - -
     - 22,222
   * - clock tree
     - +162.7 / +354.9
     - +25.7 / +14.9
     - 25,274, 2,157
   * - global route
     - +130.9 / +377.3
     - +27.1 / +15.0
     - 25,366, 2,247
   * - after the routed repair (1 hold buffer), final
     - +145.0 / +383.9
     - +24.5 / +11.7
     - 25,367, 2,248

=====================================  ============================  ==========================
Figure                                 R07 (before these fixes)      This run
=====================================  ============================  ==========================
Setup, func, SS (sign-off)             +137.1 ps                     +145.0 ps
Hold, FF (sign-off)                    +3.9 ps                       +9.9 ps
Cells, hold buffers                    24,735, 1,755                 25,367, 2,248
Cell area, utilization                 3,545 um2, 55.1%              3,595 um2, 55.5%
Clock insertion, skew, port skew (SS)  228, 43, 14.5 ps              228, 49, 14.7 ps
Power on the workload, TT              42.1 mW                       42.1 mW
Static IR drop                         0.64%                         0.68%
Router violations, DRC                 0, 0                          0, 0
=====================================  ============================  ==========================

With the 15 ps hold margin and no port buffers, a first rebuild had 2,464 hold buffers against
R07's 1,755. The 83 input port buffers took that back to 2,248, since their delay replaces the
hold buffers that stood at the inputs, and the routed repair added one. The bank's figures in
``runs/signoff.csv`` are this run's.
