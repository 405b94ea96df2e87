R24 A counter load executed again after a core reset
====================================================

A one-line fault in ``rtl/common/fcu_sync.sv`` passed every CI test: line 17,
``sync_stage2 <= '0;``, replaced by an empty statement, so the second flop of the synchronizer
keeps its value through a reset instead of clearing. This record gives what the fault changes
at the ports of ``fcu``, the bench added for it and its runs on the RTL of commit 321c9ab. No RTL
changed.

What the fault changes
----------------------

Two of the eight synchronizer instances have a reset. Both sit on the core side of a
four-phase handshake and take the core reset: ``u_request_sync`` of the settings crossing and
``u_request_sync`` of the counter command channel. The others take ``rst_n`` tied high, so the
fault cannot change them.

* Counter command channel. The request is high in the synchronizer's second flop for several
  core cycles around the command's execution, until the fabric drops it after seeing the
  acknowledge. If the core reset falls in that window, the faulty flop holds the request through
  the reset. When the core leaves reset, its acknowledge is clear, so it executes the held
  command once more. A load then writes its value into the counter after the reset has cleared
  it. The interface (Resets, Core reset) says the counters read 0 after a core reset, so a read
  of that counter shows the fault.
* Settings crossing. The held request makes the core take the settings at its first edge out of
  reset instead of two edges later. The settings word is the same one, and ``frag_ready`` rises
  only after every bank has cleared its metadata (128 cycles), so no port shows this instance
  alone. The counter channel's instance shows the shared module's fault.

The test
--------

The top bench and its model are locked files, so the test is a bench of its own,
``tb/fcu_reset_tb.sv``, an extra bench of ``fcu`` in ``signoff/fcu.toml`` with two runs
(``+lead_ns=0.3`` and ``+lead_ns=0.8``: how far ahead of a ``clk`` edge ``rst_n`` falls). It holds
the fragment port idle and the writeback port ready. It first loads each counter and reads the
load back with no reset between, so a channel that drops every load cannot pass, then checks
that a core reset clears the counters. It then makes 15 counter loads, each followed by a core
reset: load k (0 to 14) writes ``0xC0DE0100 + k`` to ``DISCARD_EMPTY``, ``DISCARD_OCCLUDED`` and
``EVICTIONS`` in turn, the bench waits k core cycles, resets the core for the minimum 16 cycles,
waits for ``frag_ready`` and reads the counter, which must be 0. Across the sweep the reset meets
the load's request in each flop of the synchronizer, at its execution and after it. A run prints
how many of the 15 counters read 0.

``tests/faults/run.sh`` (``make test-faults``, part of ``make test`` and so of CI) builds this
bench with its own Verilator command on the RTL and on a copy with the fault, and requires BENCH
PASS on the RTL and BENCH FAIL on the fault. The generated C++ is compiled at ``-O0``, where at
``-O1`` one long generated function took the compiler over ten minutes.

What was run
------------

* ``tests/faults/run.sh`` at ``THREADS=4`` on the changed tree took 43 s and printed
  ``faults: sync_stage2_reset (rtl/common/fcu_sync.sv line 17): caught by fcu_reset_tb
  +lead_ns=0.3`` and ``faults: PASS``. Its runs printed, on the RTL, ``15 of 15 counters loaded
  just before a core reset read 0 after it`` and BENCH PASS, and on the fault ``8 of 15`` with
  seven errors (loads 0 to 6, each reading back its loaded value) and BENCH FAIL.
* ``signoff run signoff/fcu.toml --only lock,design,coverage`` on the changed tree passed. Both
  runs of the new bench printed ``15 of 15`` and BENCH PASS. Line and branch coverage stayed at
  100%.
* Before the bench was moved to a file of its own, the same sweep was added to the top bench's
  ``test=core_reset``. A local run of ``.ci/run`` failed on it in sign-off's ``lock`` check,
  since ``tb/fcu_tb.sv`` is locked, and that change was taken back.

The local run of ``.ci/run`` on the landed commit is given in the closing note of the change.

Not checked
-----------

* The new bench runs on the RTL only. Sign-off's ``bench`` and ``gatesim`` checks run the
  design's own bench and not an extra bench, so no gate-level run of it was made.
* On the fault, loads 7 to 14 still read 0: for them the reset fell after the request had
  dropped from the synchronizer's second flop. The run at
  ``+lead_ns=0.8`` was not run on the fault.
