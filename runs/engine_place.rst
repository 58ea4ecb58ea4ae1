Engine placement 1
==================

The engine of commit ``c77e7f5`` (EXTEND_BYTES 8, 24 scan chains) was taken through synthesis, floorplan,
power grid and placement by ``make engine THREADS=4``. Stage times were 62 s, 12 s, 40 s and 188 s.

.. image:: images/engine_place.png
   :width: 400

The reference banks and the bucket stand in the west column (MY, pins east), the target banks in the east
column (R0, pins west), both flush with the core edge. The core is 111.35 x 141.48 um (aspect 1.27), sized
for 54% with a growth factor of 1.30 for scan, tree and repair; placed utilization is 49.8%. The placed
design has 30,943 cells, 98.9% LVT, 1.1% RVT and no SLVT. Scan replaced all 5,409 flops and stitched them
into 24 chains of 225 and 226 flops.

From ``reports/place.txt`` (ideal clocks):

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 24.70
   u_extend/copy_start[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  872.93  848.23   24.70 (MET)
   u_ctrl/cycle_count[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  878.28  837.24   41.05 (MET)

The worst path runs from the verify decision through the backward-extension length into the COPY start
address, 20 cells deep. It meets timing with 24.7 ps to spare before wires to the clock tree are known, so it
is the first path to watch after the tree.

``scripts/check_floorplan.tcl`` on this database passed all 13 checks (routing layers, utilization setting
and measure, aspect, macro orientation and edge, keep-outs, pin sides, scan flops, chains, chain length and
balance). Its first run on the unstitched database of the same flow failed the three chain checks, as it
should. Early sign-off (``signoff run signoff/denc_engine.toml --early``) gave SIGNOFF PARTIAL with every
constraint and tap item passed.

Not run: clock tree, routing, hold, extraction and the whole sign-off. Hold is not timed before the tree.
