R23 The eviction's held cycle in the specification
==================================================

The specification's Eviction table put the bank's one-cycle hold in the evicting fragment's
cycle 2, while the interface's Stall pulses text puts it in cycle 1 and the eviction's
``frag_stall`` pulse in cycle 2. Read together with the specification's own rule that
``frag_stall`` pulses one cycle after the cycle that held, the table gave the pulse in cycle 3.
For two evicting fragments of one pixel sent back to back, whose first fragment's cycle 0 is C,
the table gave six pulses in a row (C+3 to C+8) where the interface gives seven (C+2 to C+8).

The design holds in cycle 1. In ``rtl/bank/fcu_bank_pipeline.sv`` the stall is
``s1_evict || (issue_valid && hazard)``, so an eviction's hold comes from the evicting fragment
while it is in stage 1, and the bank's ``frag_stall`` output is that signal registered. We moved
the sentence "The fragment behind is held for this one cycle." from the table's row for cycle 2
to its row for cycle 1. Nothing else in either document changed, and no RTL, constraint, test
or layout changed.

What was run
------------

``signoff run signoff/fcu_bank.toml --only lock,design,coverage`` on the changed tree ran the
bank bench at the partition's ports, whose model counts an eviction's hold in the evicting
fragment's cycle 1 and compares ``frag_stall`` with it in every cycle. Its eviction trains on
one pixel include fragments sent back to back. Every run passed, the hazard run with these
lines::

   [hazard] cycle 1482: 60 evictions, 118 cycles held for the eviction hazard, 1 write-backs moved to cycle 8
   BENCH PASS

``--only lock,design,bench`` passed too, with the top's 12 bench runs.

Not checked
-----------

These runs are at ``BLEND_SAMPLES`` = 4. The case at 2, where the interface gives eight pulses in
a row, was not run for this record. The length of a run of pulses in a row is not printed by the
bench, so the figures of seven and eight rest on the model's cycle-by-cycle comparison and on
the earlier port runs of R21, not on a count made here.
