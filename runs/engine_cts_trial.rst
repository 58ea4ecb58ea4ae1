Engine clock tree, trial 1
==========================

``flow/cts.tcl`` built the engine's tree on the placed database of commit ``c77e7f5`` (the flow as of this
record, with THREADS 6), with the slow and fast corners loaded, clock wires estimated on M5 and BUFx4 to
BUFx12 LVT buffers, then read the constraints again with the tree built and repaired setup and hold with
propagated clocks. It ran in about 13 minutes. The first attempt stopped on a missing dummy load cell
(``CTS-0118``), so the tree is built with ``-dont_use_dummy_load``.

The tree builder split the engine's clock into four nets: the free-running root (277 registers), the gated
branch behind the root gate (5,132 registers) and a macro tree for each (the nine SRAMs behind the gate).

.. code-block:: text

   [INFO RSZ-0046] Found 4931 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6154 hold buffers.
   tns max -14.31
   wns max -14.31
   u_ctrl/u_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1012.42 1026.74  -14.31 (VIOLATED)
   u_bucket/u_ram/wd_in[9] (fakeram7_128x64)  362.82  313.76  -49.06 (VIOLATED)
   Design area 8467 um^2 54% utilization.

Two causes stand out.

* The root gate's enable comes from ``stat_busy``, a register at 515 ps of insertion, while the gate samples
  it at 176 ps, at the root. The gating check loses the difference, 354 ps of skew, and misses by 14 ps. The
  register that opens the gate must be clocked from the early, free-running branch, next to the gate.
* The SRAMs sit on their own macro tree, which clocks them far from the registers that drive their inputs,
  and each input needs 50 ps of hold. Hold repair then spent 6,154 buffers, 54% utilization against 49.8%
  at placement, and still left the bucket's write data 49 ps short. The SRAMs' clock pins are to be taken
  off the tree before it is built and hung on the register tree after it, as the closing notes of the
  sign-off command advise for ASAP7.

Both fixes go into the next tree run. Not run: global and detailed routing, extraction, shift and capture
modes, and the sign-off.
