Engine sizing: EXTEND_BYTES from the first synthesis
====================================================

The engine's sizing parameter ``EXTEND_BYTES`` is set from the first synthesis as the legal value (8 to 24)
whose cell count comes nearest the estimate of 24,000 cells. The engine RTL of commit ``6b8b577`` was
synthesized with Yosys and ABC against the SS LVT and RVT libraries, macros as black boxes, before scan and
buffering.

.. list-table::
   :header-rows: 1

   * - EXTEND_BYTES
     - Cells
     - Flops
     - Worst slack after buffering (ps)
   * - 8
     - 32,093
     - 5,409
     - +127
   * - 16
     - 32,484
     - 5,471
     - +119.5
   * - 24
     - 34,788
     - 5,602
     - +131

The value is set to 8. Every legal value is about 34% over the estimate, and the width moves the count by
less than 10%. The largest users of flops are the SAME address cache (1,024 flops), the instruction buffer
and its output register (about 1,050), the verify window stages (512), the bank output registers (576) and
the load register (256). None of them depends on the width, and none can be cut without cutting the function,
so the engine stands over its estimate and the README says so.

With 8 bytes a cycle a fully matching target is extended in 512 cycles. The bench (signoff ``design,bench``
on the slice with the value at 8) passed every run: the ``workload`` run's window with all four engines
extending grew from 212 to 416 cycles, the ``nomatch`` run gave 3.407 target bytes a cycle and a longest
pair of 4,803 cycles.
