R11 Bank bench at the partition's ports
========================================

The bank was tested only where it stands, by the top's bench, so it only ever saw what the top
sends. The bank's own draw on commit cdef1bc
(``signoff run signoff/fcu_bank.toml --only lock,design,bench,mutants,coverage -j 4``) still
left the five survivors of R06::

   PASS  mutants      2 of 2 items passed, 314 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
           note: survivor 12 (all): rtl/common/fcu_clock_gate.sv:9: u_blender.u_clock_gate.test_enable stuck at 1 at pin SE of u_blender.u_clock_gate.u_icg
           note: survivor 16 (all): rtl/bank/fcu_bank_pipeline.sv:143: 'busy_valid[i] && busy_quad[8*i +: 8] == candidate_quad[c]' stuck at 0 ...
           note: survivor 92 (control): rtl/bank/fcu_bank_evict.sv:194: '!capture_valid && !issue_valid && !flight_valid' stuck at 1 ...
           note: survivor 96 (control): rtl/bank/fcu_bank_evict.sv:194: '!capture_valid && !issue_valid' stuck at 1, in the logic of u_evict.idle
           note: survivor 104 (control): rtl/bank/fcu_bank.sv:132: u_drain.done stuck at 1 as the condition of 'tile_closed <= 1'b0;' ...

The top's draw with the same options left one, as in R06::

   PASS  mutants      2 of 2 items passed, 422 s
           note: survivor 5 (all): rtl/bank/fcu_bank.sv:395: u_bank3.frag_stall stuck at 0

Two of the bank's survivors were reachable at its ports but not through the top. Survivor 104
reopens the bank one cycle after a tile-end fragment, which shows only when a fragment of the
next tile already waits in the bank's queue, and the top never sends one before the drain.
Survivor 16 lets a held fragment go one cycle early, which removes one ``frag_stall`` pulse and
nothing else. The top sees that pulse only as ``frag_ready`` timing, which is free. Neither
behavior was written down at the bank's ports, so *Rieti-FCU interface*, section Bank partition
ports, now states both: fragments of the next tile may be sent before the drain and wait in the
queue until after ``drain_last`` (with the settings changing in the cycle of ``drain_last`` or
the cycle after), and the eviction hazard holds a fragment of the same pixel from the evicting
fragment's cycle 2 up to its tile color write-back in cycle 7, or 8 when a later eviction reads
the tile color SRAM in cycle 7.

Bank bench
----------

``tb/fcu_bank_tb.sv`` drives one ``fcu_bank`` at its own ports and takes the place of the top. It
sends fragments only against ``frag_credit`` (spending a credit in the cycle in which it
arrives), counts five stall-free cycles after the tile-end credit and pulses ``drain_start`` in
the next cycle or later, and returns ``drain_credit`` from a three-entry join that it empties at
a chosen rate. It uses the slot rules and blend arithmetic of ``tb/fcu_tb_model.sv`` to predict
every drained pixel, every eviction and every counter event, and it checks at every cycle:

- ``frag_stall`` exactly, from a model of cycle 0 built from the interface (the eviction's own
  stall, the hazard hold and the write-back that a later eviction's read moves to cycle 8),
- the counter events in fragment order at one fixed latency (3 cycles after a fragment leaves
  cycle 0, measured on the first event of each run),
- the four credit grants in consecutive cycles after reset, at most four credits held, and no
  credit between a tile-end credit and the ``drain_last`` of that tile,
- drained pixels in ``q`` order against the model, ``drain_last`` on 255 only, and no
  ``drain_valid`` without a drain credit or before ``drain_start``,
- quiet outputs from the third cycle of a reset, and ``scan_out`` at 0.

It runs as an ``[[extra_bench]]`` of ``signoff/fcu_bank.toml``, so it counts for coverage and
mutants. The ``bench`` check runs only the design's own bench. The extra bench's runs with no
mutant on pass in the coverage build (``coverage/line1``) and in the mutants check, which
requires it.

=========================  ===================================================================
Run                        What it drives
=========================  ===================================================================
``examples``               the worked examples of *Rieti-FCU specification*, with three
                           drained pixels compared with the figures written there, a tile of
                           one zero-coverage fragment, and an opaque eviction with clearing off
``hazard +seed=2``         eviction trains on one pixel with gaps of 0 to 9 cycles, both
                           pixels of one word evicting back to back, a write-back moved to
                           cycle 8, and zero-coverage and opaque fragments held by the hazard
``waiting +seed=3``        eight tiles whose next tile's first fragments wait in the queue from
                           before ``drain_start``, with occlusion clearing toggled between tiles
``tile_end +seed=4``       tile ends on an eviction, a hazard hold or a zero-coverage fragment,
                           with ``drain_start`` at the earliest cycle the rule allows
``drain_credit +seed=5``   three full tiles drained against joins that free an entry in 3%, 40%
                           and 100% of cycles
``layers +seed=6``         one tile of the sustained workload's six layers (512 evictions)
``reset +seed=7``          resets during evictions, the drain, the wait for ``drain_start``,
                           with fragments waiting, and during the metadata clear, each followed
                           by a fragment in the cycle of the first credit grant
``random``, seeds 1 and 8  24 random tiles of a few pixels each, with random gaps, join rates,
                           ``drain_start`` delays and early next tiles
=========================  ===================================================================

The nine runs take 0.57 s together under coverage instrumentation, against 6.4 s for the top's
twelve (``coverage/line1`` and ``line0`` logs of the run below). Besides the listed seeds, seeds
1 to 40 of ``random``, ``reset``, ``waiting``, ``tile_end``, ``hazard`` and ``drain_credit``
(240 runs) passed on the RTL. On patched copies of the bank RTL in the build folder (not
committed) the bench failed on ``tile_closed`` reopening at once, on ``frag_stall`` held at 0,
and on each hazard compare (against cycles 2 and 3 and the eviction unit's four stages) removed
for a fresh or for a replayed fragment, twelve copies in all. The copies of 92 and 96 passed.

Result
------

Same command, after the change::

   PASS  coverage     3 of 3 items passed, 253 s
           pass lines: 100 % (at least 90), 601 of 601 covered
           pass branches: 100 % (at least 90), 274 of 274 covered
   PASS  mutants      2 of 2 items passed, 331 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Survivor 16 is now caught by ``fcu_bank_tb`` ``test=hazard,seed=2`` and survivor 104 by
``test=tile_end,seed=4``. The top's draw with its own command
(``signoff run signoff/fcu.toml --only lock,design,bench,mutants,coverage -j 4``) is unchanged,
because the bank bench is not one of the top's benches::

   PASS  mutants      2 of 2 items passed, 422 s
           note: survivor 5 (all): rtl/bank/fcu_bank.sv:395: u_bank3.frag_stall stuck at 0

==========================  ===================  ===================  ===============
Draw                        Before               After                Survivors after
==========================  ===================  ===================  ===============
``fcu_bank``, all           28 of 30 (93.3%)     29 of 30 (96.7%)     12
``fcu_bank``, control       17 of 20 (85%)       18 of 20 (90%)       92, 96
``fcu``, all                29 of 30 (96.7%)     29 of 30 (96.7%)     5
``fcu``, control            20 of 20 (100%)      20 of 20 (100%)
==========================  ===================  ===================  ===============

At a release only the design's own bench counts, which gives the figures of the first column
for the bank, still above the bars.

What survives
-------------

No test at the ports can catch the remaining survivors.

92 and 96, the eviction unit's idle condition
   With 92 the unit counts as idle while an eviction is captured, issued or in the blender, and
   with 96 while it is captured or issued. Let the tile's last evicting fragment leave cycle 0 in
   bank cycle A. It is captured in A + 4, issues in A + 5, is in the blender in A + 6 and waits
   for its write-back from A + 7, so the mutants differ from the design only if the walk begins
   in A + 4 to A + 6 (A + 4 or A + 5 for 96). The output registers show bank cycle t at the
   ports in cycle t + 1, so the fragment's own stall pulses in A + 2, and every earlier cycle in
   which it or the tile-end fragment was held is a stall too. At most one stall-free cycle
   (A + 1) therefore follows the tile-end credit before A + 3, and the fifth comes no earlier
   than A + 6. ``drain_start`` follows in A + 7 at the earliest, and the bank registers it twice,
   so the walk begins no earlier than A + 9. Even a sender that counted the credit's own cycle
   and pulsed in the cycle of its fifth count would start the walk in A + 7, when the write-back
   is already pending and both mutants agree with the design. The ``tile_end`` run starts the
   drain at the earliest cycle the rule allows, and both mutants pass it.

12, the blender's clock gate with its test enable stuck at 1
   The gated clock then runs every cycle, and the stage-1 registers (``sum_row_q``,
   ``carry_row_q``, ``out_tag``) also load in cycles without a pass. They feed only
   ``out_color`` and ``out_tag``, and every reader of these (the lane accumulators, the
   operand register, the reorder stage and the eviction write-back) takes them only with
   ``out_valid``, which runs on the free clock. A cycle with ``out_valid`` at 1 follows a load in
   the design as well, so every output is the same in every cycle and only clock power differs.
   A bench may not look inside the design (``bench/inside``), so the extra clock activity cannot
   be checked.

Top survivor 5, bank 3's ``frag_stall`` stuck at 0
   At the top this output feeds only the tile sequencer's stall-free count, which still starts
   after bank 3's tile-end credit. A missing stall can only make ``drain_start`` come earlier,
   and the bank begins its walk only once its pipeline and eviction unit are idle, so the
   writeback keeps its values and order and at most comes a few cycles sooner. *Rieti-FCU
   interface* bounds that latency only from above, so no test at the top's ports can tell (R06).
   At the bank's ports the same fault fails every run of ``fcu_bank_tb`` on a patched copy, so
   a draw of it in the bank's own configuration would be caught.

Not run: gate-level simulation of the new bench and any sign-off check outside lock, design,
bench, mutants and coverage. The run logs are in the build folder and are not kept.
