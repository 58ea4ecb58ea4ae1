Clock trees
===========

Engine
------

The second engine tree (``flow/cts.tcl`` of commit ``b4cc05e``, 8 threads) takes the nine memories' clock
pins off the clock net before the tree is built and gives each a buffer fed from the net above the leaf
buffer nearest to it. The port reset is registered inside the engine (commit ``b31df9f``), so the root
gate's enable now starts from a register on the tree.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 904 hold buffers.
   clk  slow  registers 5419  min 356.0  mean 367.2  max 389.2
   clk  fast  registers 5419  min 196.9  mean 204.5  max 219.9

.. list-table::
   :header-rows: 1

   * - Engine tree
     - Trial 1
     - Trial 2
   * - Setup WNS at SS after repair
     - -14.3 ps (root gate enable from ``rst_n``)
     - +3.6 ps
   * - Hold after repair
     - -49.1 ps at a bucket input
     - met, 904 buffers (6,154 in trial 1)
   * - Register clock arrival at SS
     - 182 to 431 ps
     - 356 to 389 ps
   * - Shift-mode hold after its own repair
     - not run
     - met, worst +10.7 ps at a scan input

Slice
-----

The slice's tree was tried on a copy of the slice placed over the engine views of the placed engine, in
``build/slice_try``, before the routed engine existed.

With the builder's own latency balancing (the default, which reads the engines' clock tree latency from
their views), it chained 60 buffers ahead of the AXI clock gate and put the AXI registers at 1,355 ps, while
the core registers spread from 267 to 835 ps. Setup missed by 731 ps. With ``-no_insertion_delay`` the tree
has no chain, but the three branch gates sit at leaves of the root tree and their registers arrive 180 to
270 ps after the ungated ones.

``flow/clock.tcl`` now balances the slice after the builder. Every gate, the root mux and any copy of the
mux that the builder made hang from the root through a buffer of their own, and each branch is padded by
buffer chains in up to five rounds until its registers' mean is within 12 ps of the latest. Registers on
port paths that stay more than 20 ps from their clock's mean move to a leaf of the same branch within
60 um whose registers are. Last, the slice tree or the engines' branch off the clock port is padded so that
the slice's registers meet the engines' internal registers, whose latency comes from the views.

.. list-table::
   :header-rows: 1

   * - Slice tree trial (SS)
     - Builder's balancing
     - No balancing
     - Own balancing
   * - Register means by branch
     - 417 to 1,355 ps
     - 417 to 691 ps
     - 748 to 767 ps
   * - Slice registers against the engines' registers
     - not balanced
     - 604 against 731 ps
     - 816 against 788 ps
   * - Setup WNS after repair
     - -731 ps
     - -111 ps
     - -24 ps

The remaining setup misses are the output FIFO's data registers, whose enable fans out from
``fab_out_ready`` to 256 flops, and the slot logic behind ``fab_in_valid``, which was restructured before
this trial (commit ``a5090c4``). The trial's hold report also shows a clk to clk_axi miss of 487 ps at the
fast corner. It comes from the two-corner session, in which the AXI clock takes the slow corner's latency
up to its gate, so that the fast corner's capture edge lands 450 ps late. The sign-off times one corner at
a time and does not see it.
