Slice repair on the routed database
===================================

The repair after global route reads its parasitics from global-route estimates, which did not track the
routed wires closely enough to close the slice (its rounds swung between -54 and -170 ps on ``166e6a2``).
These trials ran on the routed database of ``166e6a2`` (``route.odb``, before fill), one session a corner,
to find a repair stage that works from the real wires.

Extraction
----------

OpenRCX with the kit's rules (``rcx_patterns.rules``) reads the routed slice as sign-off does:

.. list-table::
   :header-rows: 1

   * - Figure (``func``, SS)
     - Sign-off of ``166e6a2``
     - OpenRCX in a flow session
   * - worst setup slack
     - -147.8 ps
     - -147.82 ps
   * - setup TNS
     - -4,339 ps (47 endpoints)
     - -4,517.7 ps
   * - worst hold slack
     - -2.3 ps
     - -2.34 ps
   * - worst slew
     - 686.7 ps (``u_dispatch/place6363/A``)
     - 686.72 ps (same pin)

Repair with new cells
---------------------

A first session split five clock leaves in ``u_fab_rx`` with a second driver, repaired slew and fanout
(273 buffers) and setup, and reached -37.2 ps on placement estimates for the changed nets (490 nets to
route again). A hold session at FF in the merged mode added 1,522 cells and took hold there from -68.2 to
-17.3 ps, but left setup at SS at -57.5 ps over 10.2 ns of endpoints, since a fast-corner session sees no
slow-corner setup.

The changed nets could not be routed again in a reasonable time:

- ``global_route -start_incremental`` on the database read from disk stopped the resizer with GRT-0703
  (``estimate_parasitics -global_routing`` with RSZ-0074), and ``-end_incremental`` after edits made
  before it wrote no guides for them.
- A whole global route followed by the detailed router rerouted the layout: its first pass stood at 20%
  with 269,701 violations after 11 minutes on 4 threads.
- Guides written for each changed net (a trunk on the driver's row and a spur to every pin, three gcells
  wide), with every other net keeping its wires and guides, still made the detailed router sweep the whole
  die: its first pass stood at 60% with 661,611 violations after about 50 minutes on 4 threads.
- With only two nets' wires destroyed and their own guides kept, the first pass took 5.5 minutes for the
  first 10% of the die on 4 threads, with no violation, so the sweep alone costs about as much as a
  whole route.

Repair by flavor
----------------

A threshold-flavor swap keeps the footprint, every pin and every wire, so it needs no routing. The
resizer's own swap (``repair_timing -sequence vt_swap``) stopped with a segmentation fault in the global
router's callback (``GlobalRouter::addDirtyNet``) on its first swap, so ``flow/route_eco.tcl`` walks the
failing paths itself and swaps each LVT or RVT cell, from the launching register on, to its SLVT twin, in
rounds. A cell whose pin has less than 20 ps of hold slack at SS keeps its flavor.

.. list-table::
   :header-rows: 1

   * - ``166e6a2``, extracted again after the swaps
     - Setup (``func`` SS)
     - TNS
     - Hold (``func`` SS)
     - Hold (merged, FF)
   * - routed, no repair
     - -147.8 ps
     - -4,518 ps
     - -2.3 ps
     - not measured
   * - 208 swaps, no hold guard
     - -50.8 ps
     - -206 ps
     - -10.2 ps
     - not measured
   * - 204 swaps, 4 cells kept for hold
     - -50.8 ps
     - -206 ps
     - -2.3 ps
     - -45.9 ps

The remaining miss lies on wires, which a swap does not change. The stage is the one the flow keeps
(``flow/route_eco.sh``); hold at FF, slew and clock slew get no repair there.

Fourth run
----------

On the fourth routed slice (runs/slice_tree.rst) extraction read setup at -62.0 ps (TNS -172 ps) and hold
at SS at +25.7 ps. One swap step moved 125 cells to SLVT, after which setup holds in every mode at every
corner in sign-off, with hold at SS unchanged. Merged-mode hold at FF stood at -67.1 ps before and after.

.. code-block:: text

   reports/route_eco_0_swap_func_slow.txt   wns max -62.00, tns max -172.06, worst slack min 25.68
   route eco: round 0, 125 cells to SLVT, 0 kept for hold
   route eco: round 1, 0 cells to SLVT, 0 kept for hold
   reports/route_eco_1_report_func_slow.txt     wns max 0.00, worst slack min 25.68
   reports/route_eco_2_report_merged_fast.txt   worst slack min -67.13

The worst setup slack after the swaps, 0.00 ps, is on the top group's lockup latches, which borrow time;
the next endpoint has +4.7 ps.

The first version of the stage wrote the database from the session that had extracted it. Extraction drops
the detailed router's patches, and the sign-off of that database found 13,556 Min_Area markers on M2 and
3,200 more on M3 to M6, 1,855 Corner_Spacing markers on M2 to M5, and one M2 segment missing from the GDS, where KLayout's DEF
reader joined a 3 nm end segment. The stage now extracts in one session and swaps in another that reads the
SPEF on a database that was never extracted; the sign-off of its result finds no router marker and passes
``lvs``.
