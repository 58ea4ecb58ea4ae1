Slice placement 1 and 2
=======================

The slice of commit ``8a14930`` was placed over the abstracts of the placed engine, with engine timing views
written one corner per session from a trial tree built in the view session.

.. image:: images/slice_place.png
   :width: 500

The four engines stand in a row with channels of 10.81 um. The staging slots sit in facing pairs under the
west half, the output FIFO halves under the east half. The core is 486.54 x 266.76 um. The top has 11,514
placed cells, 94.6% LVT and 5.4% RVT.

The first placement missed setup badly:

.. code-block:: text

   tns max -5910.86
   wns max -661.10
   worst slack max -661.10

``test_mode`` and ``scan_en`` are held by case analysis in ``func``, and the port buffering and electrical
repair skip inputs under case analysis, so both nets, which reach every scan flop and clock gate, stayed
unbuffered and their slews ruined every path that they touch. The fix frees the case analysis of these two
ports while the ports are buffered and the nets repaired, and sets it again for timing repair.

The second placement met setup:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 11.20
   scan_out[0] (output)                  909.00  897.80   11.20 (MET)

The worst endpoint is a scan output timed as a fabric output. A later commit (``735770c``) makes the scan
paths false in ``func`` once the chains are stitched, since in that mode nothing captures ``scan_in`` and
nothing samples ``scan_out``.

``scripts/check_floorplan.tcl`` on this database passed every check: routing layers, macro orientation,
keep-outs, engine row and channels, pin sides, 2,097 scan flops (the six synchronizer stages stay plain), 24
chains of 987 to 992 flops with lockup latches on ``scan_clk_top`` and ``scan_clk_eng0`` to ``2``.

Not run: clock tree, routing, hold, extraction and the whole sign-off.
