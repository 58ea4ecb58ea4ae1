Slice mutant 8
==============

The mutation check of the slice at ``166e6a2`` left mutant 8 alive: bit 2 of ``queue_count - 3'd1`` in
``eng_index``'s ``write_slot`` stuck at 0, in engine 3. Sign-off's own equivalence attempt on this mutant
stopped at its CPU limits of 20 s and 36 s on the whole slice, so it counted as a survivor. No bench run can
catch it, because the bit is always 0 when it is used.

Cause
-----

``write_slot`` takes ``queue_count - 1`` only in a cycle with a pop. A new reference row is read only while
``reserved`` is at most ``QUEUE_DEPTH - 2`` (2), each read reserves two entries and each pop frees one, so
``reserved`` never exceeds 4. ``queue_count`` plus the entries still in the read pipeline equals
``reserved``, and the head entry leaves as soon as the queue is not empty, so ``queue_count`` never exceeds
3. With a pop, ``queue_count - 1`` is at most 2 and its bit 2 is always 0. This holds in every engine,
whatever the slice's ports do.

Proof
-----

``scripts/index_queue_proof.sh`` builds a miter of ``eng_index`` against the mutated copy
(``tests/formal/index_miter.sv``, every input free, all outputs compared every cycle, registers starting
at zero) and proves it with SymbiYosys (``abc pdr``). The same harness with bit 0 stuck instead is the
control, and it must fail.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
   * - mutant 8 (bit 2 stuck at 0)
     - PASS, outputs equal in every reachable state (about 75 s)
   * - control (bit 0 stuck at 0)
     - FAIL, counterexample at step 10

On a clean copy of the RTL with a monitor added, all 11 bench runs peaked at a ``queue_count`` of 3 and a
``reserved`` of 4 in every engine, and the bench passed on the mutated RTL, as the proof predicts.

Note
----

Slot 3 of the four-entry queue is never written, so a later draw may pick other mutants on that slot or on
bit 2 of the count that are equally invisible at the ports. ``QUEUE_DEPTH`` is left at 4, since the RTL is
frozen.
