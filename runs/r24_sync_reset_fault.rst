R24 A counter load executed again after a core reset
====================================================

A one-line fault in ``rtl/common/fcu_sync.sv`` passed every CI test: line 17,
``sync_stage2 <= '0;``, replaced by an empty statement, so the second flop of the synchronizer
keeps its value through a reset instead of clearing. This record gives what the fault changes
at the ports of ``fcu``, the test added for it and the runs on commit 321c9ab's RTL with the
changed bench. No RTL changed.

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

``test=core_reset`` of the top bench now ends with 15 counter loads, each followed by a core
reset. Load k (0 to 14) writes ``0xC0DE0100 + k`` to ``DISCARD_EMPTY``, ``DISCARD_OCCLUDED`` and
``EVICTIONS`` in turn. The bench then waits k core cycles, resets the core for the minimum 16
cycles, waits for ``frag_ready`` and reads the counter, which must be 0. Across the sweep the
reset meets the load's request in each flop of the synchronizer, at its execution and after it.
The run prints how many of the 15 counters read 0.

What was run
------------

The top bench was built from the changed tree with the command line of sign-off's bench, once
with ``rtl/common/fcu_sync.sv`` and once with a copy carrying the fault, and run with
``+test=core_reset +seed=7 +period_ns=1.04167``:

* Fault-free RTL: ``15 of 15 counters loaded just before a core reset read 0 after it`` and
  BENCH PASS.
* Faulty RTL: ``9 of 15 counters loaded just before a core reset read 0 after it``, six errors
  (loads 0, 1, 2, 3, 4 and 6 read back their loaded values) and BENCH FAIL.

``make check-faults`` (``tests/faults/run.sh``) repeats this from committed files with its own
Verilator command: it builds the bench on the fault-free RTL and on a copy with the fault, and
requires BENCH PASS and then BENCH FAIL of the named run. Its run at ``THREADS=8`` printed
``faults: sync_stage2_reset (rtl/common/fcu_sync.sv line 17): caught by +test=core_reset
+seed=7`` with the first three of the errors above, and ``faults: PASS``. It took 21 minutes, almost
all in the C++ compiler on one large generated file, so it stays outside CI.

``signoff run signoff/fcu.toml --only lock,design,bench,mutants,coverage`` and the same at the
bank level run in CI on every landing; the local run of ``.ci/run`` on this commit is given in
the closing note of the change.

Not checked
-----------

* The new part of ``test=core_reset`` ran on the RTL only. Sign-off's ``gatesim``, which runs
  every bench run on the synthesized and the final netlists, was not repeated, since release
  2.0's netlists were not rebuilt for this change.
* Loads 5 and 7 to 14 did not catch the fault in the faulty run: for them the reset fell before
  the request reached the second flop or after it had dropped there. Six of the 15 catch it at
  this seed and clock phase.
