Runs
====

Each row is a run of the flow or of the sign-off command that decided something. Setup and hold
are the worst slack at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainty,
in ps. Before the clock tree, clocks are ideal and wires are estimated from placement. Area is
the standard-cell area without macros. The records beside this table give the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bank placement, first RTL
     - fcu_bank
     - placement
     - -81.5
     - not kept
     - not run
     - 0
     - not run
     - not kept
     - R04
   * - bank placement, timing-closed RTL
     - fcu_bank
     - placement
     - 0 (worst +175.2)
     - 0
     - -6.8 (before the tree)
     - 0
     - not run
     - 3,279 (22,094 cells)
     - R04
   * - top placement, with the bank's placed views
     - fcu
     - placement
     - 0 (worst +93.5)
     - 0
     - -6.4 (before the tree)
     - 0
     - not run
     - 1,889 (12,055 cells)
     - R05
   * - bank to GDS, sign-off
     - fcu_bank
     - GDS, full sign-off
     - 0 (worst +137.1)
     - 0
     - +3.9 at FF
     - 0
     - 0
     - 3,545 (24,735 cells)
     - R07
   * - top routed (scratch build)
     - fcu
     - routed and extracted
     - 0 (worst +9.1)
     - 0
     - -1.0 at FF
     - 0
     - 0 router violations
     - 2,143 (14,576 cells)
     - R08
   * - second scratch top, routed repair on trial
     - fcu
     - routed, extracted, repaired after routing
     - 0 (worst +46.0)
     - 0
     - +0.2 at FF
     - 0
     - 0 router violations
     - 2,159 (14,872 cells)
     - R09
   * - bank rebuilt clean, sign-off
     - fcu_bank
     - GDS, full sign-off (PASS)
     - 0 (worst +145.0)
     - 0
     - +9.9 at FF
     - 0
     - 0
     - 3,595 (25,367 cells)
     - R09
   * - top with input port buffers
     - fcu
     - GDS, full sign-off
     - 0 (worst +40.4)
     - 0
     - +8.4 at FF
     - 0
     - 0 (slew miss on one port net)
     - 2,113 (14,214 cells)
     - R10
   * - top with rows in the west channel, sign-off
     - fcu
     - GDS, full sign-off (OPEN: gatesim, ir)
     - 0 (worst +51.4)
     - 0
     - +5.7 at FF
     - 0
     - 0
     - 2,137 (14,487 cells)
     - R10
   * - top with twice the M7 straps, sign-off
     - fcu
     - GDS, full sign-off (OPEN: gatesim)
     - 0 (worst +42.1)
     - 0
     - +2.7 at FF
     - 0
     - 0
     - 2,128 (14,339 cells)
     - R10
   * - bank rebuilt with the hold and tree changes, sign-off
     - fcu_bank
     - GDS, full sign-off (PASS)
     - 0 (worst +151.1)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 3,512 (24,289 cells, 1,105 hold buffers)
     - R13
   * - routed base timed at 1.0 GHz
     - fcu_bank, fcu, flat
     - look-ahead timing
     - 0 (worst +103.4, +25.1, +18.4)
     - 0
     - +9.9, +2.7, +9.0 at FF
     - 
     - 
     - 
     - R12
   * - ECO round 1 at 1.0 GHz, no edit
     - fcu_bank
     - GDS, full sign-off (PASS)
     - 0 (worst +109.4)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 3,512 (24,289 cells)
     - R15
   * - clean make signoff, bank
     - fcu_bank
     - GDS, full sign-off (PASS, also --release)
     - 0 (worst +151.1)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 3,512 (24,289 cells)
     - R14
   * - clean make signoff, top
     - fcu
     - GDS, full sign-off (PASS once recorded)
     - 0 (worst +41.8)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 2,070 (13,766 cells)
     - R14
   * - ECO round 1 at 1.0 GHz, one added cell
     - fcu
     - GDS, full sign-off (PASS once recorded)
     - 0 (worst +20.4)
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 2,071 (13,570 cells)
     - R15
   * - release run, bank
     - fcu_bank
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +151.1)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 3,512 (24,289 cells)
     - R16
   * - release run, top
     - fcu
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +44.1)
     - 0
     - +7.6 at FF
     - 0
     - 0
     - 2,071 (13,768 cells)
     - R16
   * - release run, ECO bank round 1 at 1.0 GHz, no edit
     - fcu_bank
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +109.4)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 3,512 (24,289 cells)
     - R16
   * - release run, ECO top round 1 at 1.0 GHz, two added buffers
     - fcu
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +22.7)
     - 0
     - +7.9 at FF
     - 0
     - 0
     - 2,071 (13,770 cells)
     - R16
   * - release 1.1, bank with spare cells
     - fcu_bank
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +135.1)
     - 0
     - +4.9 at FF
     - 0
     - 0
     - 3,564 (24,684 cells, 396 spares)
     - R17
   * - release 1.1, top with spare cells
     - fcu
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +43.5)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 2,126 (14,327 cells, 252 spares)
     - R17
   * - release 1.1, ECO bank round 1 at 1.0 GHz, no edit
     - fcu_bank
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +93.4)
     - 0
     - +4.9 at FF
     - 0
     - 0
     - 3,564 (24,684 cells)
     - R17
   * - release 1.1, ECO top round 1 at 1.0 GHz, no edit
     - fcu
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +22.7)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 2,126 (14,327 cells)
     - R17
   * - release 1.2, metal fix mfix on the 1.0 GHz top (11 spares, 19 nets on M2 to M5)
     - fcu
     - GDS, full sign-off with --release (PASS)
     - 0 (worst +23.1)
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 2,126 (14,327 cells)
     - R18
   * - release 2.0 trial, bank with SRAM clock gates on the tree nets
     - fcu_bank
     - global route
     - 0 (worst +106.8)
     - 0
     - +8.0 at FF
     - not kept
     - not run
     - 3,564 (24,608 cells, 1,217 hold buffers)
     - R19
   * - release 2.0 trial, bank with a buffer for each SRAM clock gate
     - fcu_bank
     - global route
     - 0 (worst +101.4)
     - 0
     - +8.2 at FF
     - 0
     - not run
     - 3,540 (24,273 cells, 875 hold buffers)
     - R19
   * - release 2.0 first full run, bank (--record)
     - fcu_bank
     - GDS, full sign-off (PASS)
     - 0 (worst +106.2)
     - 0
     - +7.4 at FF
     - 0
     - 0
     - 3,547 (24,303 cells, 905 hold buffers)
     - R20
   * - release 2.0 first full run, top (--record)
     - fcu
     - GDS, full sign-off (crossings failed on an unlisted synchronizer, since listed)
     - 0 (worst +46.3)
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 2,101 (13,723 cells, 742 hold buffers)
     - R20
   * - release 2.0 first full run, ECO bank round 1 at 1.0 GHz, no edit (--record)
     - fcu_bank
     - GDS, full sign-off (PASS)
     - 0 (worst +64.5)
     - 0
     - +7.4 at FF
     - 0
     - 0
     - 3,547 (24,303 cells)
     - R20
   * - release 2.0 first full run, ECO top round 1 at 1.0 GHz, no edit (--record)
     - fcu
     - GDS, full sign-off (PASS)
     - 0 (worst +25.5)
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 2,101 (13,723 cells)
     - R20
   * - release 2.0 release run, bank (--release)
     - fcu_bank
     - GDS, full sign-off (PASS)
     - 0 (worst +106.2)
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 3,547 (24,304 cells, 906 hold buffers)
     - R22
   * - release 2.0 release run, top (--release)
     - fcu
     - GDS, full sign-off (PASS)
     - 0 (worst +42.0)
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 2,112 (13,822 cells, 801 hold buffers)
     - R22
   * - release 2.0 release run, ECO bank round 1 at 1.0 GHz, no edit (--release)
     - fcu_bank
     - GDS, full sign-off (PASS)
     - 0 (worst +64.5)
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 3,547 (24,304 cells)
     - R22
   * - release 2.0 release run, ECO top round 1 at 1.0 GHz, no edit (--release)
     - fcu
     - GDS, full sign-off (PASS)
     - 0 (worst +21.2)
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 2,112 (13,822 cells)
     - R22
   * - bench, workload before the credit fix
     - fcu
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - R03
   * - mutants
     - fcu
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - R06
   * - bank bench at the partition's ports
     - fcu_bank
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - R11
   * - release 2.0's RTL at its ports against the documents
     - fcu, fcu_bank
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - R21
   * - the eviction's held cycle, bank bench at its ports
     - fcu_bank
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - R23
   * - counter loads before a core reset, ``fcu_reset_tb`` on a one-line synchronizer fault
     - fcu
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - R24
