Slice route
===========

The slice of commit ``fe6079d`` was placed over the routed engine's views, given its tree as described in
clock_trees.rst, routed and streamed with the four engines' GDS (8 threads).

.. code-block:: text

   clock gates: round 4, target 736.3 ps, 2 branches padded
   clock balance: own registers 763.0 ps, block registers 751.6 ps
   clk      slow  registers 2043  min 426.7  mean 762.5  max 842.8  10% 751.6  90% 777.9
   clk_axi  slow  registers   70  min 753.2  mean 755.8  max 758.0

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Notes
   * - clock tree, after repair
     - -26.1
     - -2,294
     - output FIFO data registers behind ``fab_out_ready``
   * - global route, no repair
     - -210.8
     - -19,265
     - ``slice_stats`` counters and ``dispatch`` load data on global-route wires; overflow 0

The first attempt at this stage repaired setup and hold on global-route wires, as the engine's flow does.
Setup repair took the slice from -142.8 ps to +2.1 ps, and hold repair inserted 42 buffers in 16 minutes,
after which the incremental global route ran for more than 40 minutes without finishing and was stopped. Hold
repair there chased clk to clk_axi misses of up to 474 ps that exist only in a session holding two corners
(clock_trees.rst). The slice therefore keeps the repair made with its tree, and the misses that global-route
wires add stand until a repair on the routed, extracted database is in the flow.
