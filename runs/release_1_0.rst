Release 1.0
===========

Release 1.0 is commit ``3de542e``. Its run started from a clean checkout of that commit, with ``build/``
empty, on a machine of 15 cores and 47 GB, at 8 threads, on 2026-12-27 from 01:12 to 05:37 UTC.

``denc_engine`` is signed off: its run under the release bars ends SIGNOFF PASS, with the lock and the
record compared. ``denc_slice`` is not signed off: its run under the release bars ends SIGNOFF FAIL, with
26 checks passed and ``drc``, ``slack``, ``clocks`` and ``electrical`` failed, each on items of
``signoff/pending``. Its recorded run ends SIGNOFF OPEN on the same items. ``signoff/pending`` now carries
this run's figures. The release goes out from this run's routed slice, with ``signoff/pending`` as it
stands.

What ran
--------

1. ``RELEASE=1 THREADS=8 make signoff`` (``scripts/signoff.sh`` of ``3de542e``) ran to its end:

   - engine layout and views in 2,488 s;
   - slice layout in 8,483 s (synthesis 13 s, floorplan 7, grid 256, placement 106, tree 70, scan clocks
     31, shift clocks 177, global route 276, repair rounds after global route 1,358, detailed route
     2,884, repair on the routed database and finish 3,285, GDS 19);
   - the check that the committed bump file is the routed slice's: pass;
   - the shift-mode drop of both levels: pass.

   Both levels' whole sign-off runs stopped at once with SIGNOFF ERROR ("CI and releases compare figures
   with the record; write it in a run of your own"). The script passed ``--record`` and ``--release``
   together, and the command refuses that. The project's own checks started at 04:32, while the slice's
   recorded run of step 2 was writing the outputs they read. The DRC marker check found no marker file,
   and the idle ratio no workload power. Flat timing, the clock tree and the stagger failed as they did
   when run again after it (below). The four-state reset, the scan flush of both levels, the SLVT share,
   the level figures and the IR maps passed, and the hand-off views were built and read back.

2. In the same checkout, by hand, in the order that ``d754ec6`` now gives ``scripts/signoff.sh``:

   - the engine's whole run with ``--record``, beside the slice's layout;
   - the engine's run with ``--release``, into a folder of its own;
   - the slice's whole run with ``--record``, once the slice's layout was done;
   - the project's own checks as the script runs them;
   - the slice's run with ``--release``, into a folder of its own.

   The engine's recorded run found no lock to compare (N/A); the three runs after it compared the lock
   and passed it.

The global route of this run ends at the seventh run's figures (``func`` SS WNS -35.78 ps, TNS
-42.48 ps, hold +9.27 ps). The routed repair differs from the seventh run's only in the slew repair of
``3de542e``, a chain of buffers along long routed paths, which placed 567 buffers where one at the middle
had placed 324.

Verdicts
--------

Each check's verdict in the four runs of the sign-off command, as their ``report.json`` gives them
(``build/signoff/denc_engine``, ``denc_engine_release``, ``denc_slice`` and ``denc_slice_release`` of the
release run). A recorded run writes ``runs/signoff.csv`` and does not compare it (``record`` N/A); the
runs under the release bars compare it and fail every open item. The shift-mode drop was judged in runs of
its own: engine 0.135% VDD and 0.120% VSS, slice 1.313% and 1.388% (pass).

The command's last lines, in the order the runs ended, and the end of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS denc_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS denc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN denc_slice (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL denc_slice (not signed off): 26 passed; failed: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

   make signoff: 13 passed, 7 failed, 224 minutes
   (failed: engine_signoff and slice_signoff with SIGNOFF ERROR; idle_ratio, flat_timing, clock_tree,
   stagger and drc_markers, started while the slice's recorded run was still writing)

.. list-table::
   :header-rows: 1

   * - Check
     - denc_engine, recorded
     - denc_engine, release bars
     - denc_slice, recorded
     - denc_slice, release bars
   * - ``lock``
     - N/A
     - pass (2 of 2)
     - pass (2 of 2)
     - pass (2 of 2)
   * - ``design``
     - pass (14 of 14)
     - pass (14 of 14)
     - pass (14 of 14)
     - pass (14 of 14)
   * - ``bench``
     - pass (15 of 15)
     - pass (15 of 15)
     - pass (19 of 19)
     - pass (19 of 19)
   * - ``coverage``
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
   * - ``mutants``
     - pass (2 of 2)
     - pass (2 of 2)
     - pass (2 of 2)
     - pass (2 of 2)
   * - ``gatesim``
     - pass (22 of 22)
     - pass (22 of 22)
     - pass (22 of 22)
     - pass (22 of 22)
   * - ``size``
     - pass (2 of 2)
     - pass (2 of 2)
     - pass (2 of 2)
     - pass (2 of 2)
   * - ``equiv``
     - pass (6 of 6)
     - pass (6 of 6)
     - pass (6 of 6)
     - pass (6 of 6)
   * - ``rtl``
     - pass (7 of 7)
     - pass (7 of 7)
     - pass (6 of 6)
     - pass (6 of 6)
   * - ``structure``
     - pass (7 of 7)
     - pass (7 of 7)
     - pass (7 of 7)
     - pass (7 of 7)
   * - ``crossings``
     - pass (4 of 4)
     - pass (4 of 4)
     - pass (6 of 6)
     - pass (6 of 6)
   * - ``frozen``
     - N/A
     - N/A
     - N/A
     - N/A
   * - ``placement``
     - pass (4 of 4)
     - pass (4 of 4)
     - pass (4 of 4)
     - pass (4 of 4)
   * - ``macros``
     - pass (7 of 7)
     - pass (7 of 7)
     - pass (15 of 15)
     - pass (15 of 15)
   * - ``grid``
     - pass (7 of 7)
     - pass (7 of 7)
     - pass (7 of 7)
     - pass (7 of 7)
   * - ``routing``
     - pass (6 of 6)
     - pass (6 of 6)
     - pass (6 of 6)
     - pass (6 of 6)
   * - ``antenna``
     - N/A
     - N/A
     - N/A
     - N/A
   * - ``power``
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
   * - ``ir``
     - pass (2 of 2)
     - pass (2 of 2)
     - pass (2 of 2)
     - pass (2 of 2)
   * - ``drc``
     - pass (3 of 3)
     - pass (3 of 3)
     - open (3 of 4)
     - fail (3 of 4)
   * - ``lvs``
     - pass (7 of 7)
     - pass (7 of 7)
     - pass (7 of 7)
     - pass (7 of 7)
   * - ``corners``
     - pass (14 of 14)
     - pass (14 of 14)
     - pass (14 of 14)
     - pass (14 of 14)
   * - ``parasitics``
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
   * - ``slack``
     - pass (54 of 54)
     - pass (54 of 54)
     - open (44 of 54)
     - fail (44 of 54)
   * - ``clocks``
     - pass (15 of 15)
     - pass (15 of 15)
     - open (12 of 18)
     - fail (12 of 18)
   * - ``electrical``
     - pass (19 of 19)
     - pass (19 of 19)
     - open (10 of 19)
     - fail (10 of 19)
   * - ``sdc``
     - pass (30 of 30)
     - pass (30 of 30)
     - pass (34 of 34)
     - pass (34 of 34)
   * - ``constrained``
     - pass (26 of 26)
     - pass (26 of 26)
     - pass (26 of 26)
     - pass (26 of 26)
   * - ``exceptions``
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
     - pass (3 of 3)
   * - ``rebuilt``
     - N/A
     - N/A
     - N/A
     - N/A
   * - ``levels``
     - N/A
     - N/A
     - pass (1 of 1)
     - pass (1 of 1)
   * - ``goals``
     - pass (1 of 1)
     - pass (1 of 1)
     - pass (3 of 3)
     - pass (3 of 3)
   * - ``faults``
     - N/A
     - N/A
     - N/A
     - N/A
   * - ``record``
     - N/A
     - pass (26 of 26)
     - N/A
     - pass (27 of 27)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN
     - SIGNOFF FAIL


The slice's four failing checks, under the release bars (``denc_slice`` recorded gives the same items as
open):

- ``slack``: setup -8.5 ps at ``func`` SS (``fab_in_data[192]`` into ``u_fab_rx/data_q[192]``); hold
  ``func`` -3.0 / -21.5 / -33.1 ps (SS / TT / FF, 126 endpoints at FF), ``shift`` and ``capture`` -25.7 /
  -56.0 / -71.4 ps (283 endpoints at FF).
- ``electrical``: two pins over 320 ps at every corner, the inputs of ``clkbuf_leaf_24_clk_dispatch`` and
  ``clkbuf_leaf_25_clk_dispatch`` (331.9 ps at SS).
- ``clocks``: ``axi_phase`` 57.4 / 52.0 / 47.8 ps from ``clk``'s mean (46.85 ps allowed); two clock pins
  over 60 ps at TT (79.1 ps, ``u_stage_ctrl/queue[14]``).
- ``drc``: 3,126 markers of M4.W.3, the ``tool:`` row.

Figures: engine setup +7.8 ps and hold +12.6 ps, power 61.62 mW, die 15,453 um2; slice die 136,899 um2
(goal at most 137,750), power 298.6 mW in ``func`` at TT, static drop 1.315% VDD and 1.388% VSS in
``func``, mutants 28 of 30 and 19 of 20 (engine 29 of 30 and 15 of 20).

Own checks
----------

The project's own checks, run again by hand after the slice's recorded run (``build/signoff_manual``), on
the release's final databases and sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - ``scripts/xcheck.sh``
     - pass
     - control outputs known in all 200 cycles after a reset of 16 cycles
   * - ``scripts/scan_flush.sh``, engine
     - pass
     - 24 chains of 225 and 226 flops, lengths and polarity exact
   * - ``scripts/scan_flush.sh``, slice
     - pass
     - 24 chains of 987 to 992 flops through the four engines, with their lockup latches
   * - ``scripts/idle_ratio.sh``
     - pass
     - 8.10% (at most 15%)
   * - ``scripts/slvt_share.sh``
     - pass
     - 0.2% of the cells of the slice with four engines
   * - ``scripts/level_figures.sh``
     - pass
     - channels 10.812 um; the engine outline at 54% and 12 um channels gives a die 3.4% over the measured
   * - ``scripts/drc_markers.py``
     - pass
     - every one of the 3,126 M4.W.3 markers lies on a ``fakeram7_128x64`` pin shape (1,544 VDD, 1,582 VSS)
   * - ``scripts/clock_tree.sh``
     - fail
     - insertion 474.4 and 300.4 ps (pass); engines 46.9 ps (SS) and 17.5 ps (FF) after the top (25 ps
       allowed); branch means 69.7 and 64.5 ps apart (40 ps allowed)
   * - ``scripts/stagger.sh``
     - fail
     - smallest gap 1.477 ns at SS (top to eng0; eng1 to eng2 1.498 ns), 1.640 ns at FF; writes
       doc/scan_chains.rst, doc/scan_chains.csv and doc/scan_clocks.csv
   * - ``scripts/flat_timing.sh``
     - fail
     - ``func`` setup -52 ps at SS on ``fab_in_data[192]``; engine ports +8 ps; hold ``func`` -3 ps SS and
       -33 ps FF, ``shift`` -28 ps FF, ``capture`` -26 ps SS and -71 ps FF
   * - ``scripts/ir_maps.sh``, both levels
     - drawn
     - runs/images/ir, labelled "make signoff at 3de542e"

The three that fail stand in ``signoff/pending`` (``clock_tree``, ``stagger``, ``flat_timing``).

Hand-off views
--------------

``make handoff`` built every view of both levels, and each was read back by the tool that consumes it
(doc/integration.rst, Hand-off views, has the figures): GDS in KLayout, the abstract and both netlists in
OpenROAD, the Liberty at SS, TT and FF, the SPEF at each corner and the SDC of each mode in OpenSTA. The
sessions took 554 s for the engine and 396 s for the slice.

Differences from the README before the release
----------------------------------------------

- The engine's figures are those of its sign-off on ``39d652e``, to the last digit.
- The slice's global route ended at the seventh run's figures. The chained slew buffers took the pins over
  320 ps from 10 to 2 (both on a clock net). Setup moved from -10.7 to -8.5 ps and ``func`` hold at FF from
  -32.5 to -33.1 ps. The clock-pin slew at TT moved from 61.4 to 79.1 ps on ``u_stage_ctrl/queue[14]``,
  whose split driver's net the routed repair left on other layers. ``axi_phase`` moved from 56.9 to 57.4 ps
  from the mean at SS. The engines' registers moved from 55.2 to 46.9 ps after the top's at SS.
- ``make signoff`` with ``RELEASE=1`` did not produce a signed-off run by itself (What ran, above);
  ``d754ec6`` fixes the script.
- The idle ratio is 8.10% (8.12% on the seventh run).

The release's layout, with mesh and fill hidden:

.. image:: images/slice_floorplan.png
   :width: 600
