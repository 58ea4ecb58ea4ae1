Twelfth run: make signoff from a clean checkout, and the engine views that sign-off reads
=======================================================================================

The twelfth run is ``make signoff`` (``scripts/signoff.sh``, 8 threads) on a fresh clone of ``11998f2`` with an
empty build folder, whose flow files are those of the eleventh run (``5defee5``): both levels from their RTL
to GDS, the sign-off command at both levels (whole runs recorded), the project's own checks and the hand-off
views. It ran from 22:15 UTC on 2026-12-27 to 01:55 on 2026-12-28, 220 minutes, and ended ``20 passed, 0 failed``. After it,
the slice's sign-off was switched to the engine's hand-off views (design review C23, ``1b6719e``); the
engine's hand-off views were written on the same build and the slice's whole sign-off run again with them,
recorded.

The layout is the eleventh run's, byte for byte:

.. image:: images/slice_eleventh_run.png
   :width: 640
   :alt: routed slice: four engines with their nine memories each in a row over the staging and output memories

Reproduction
------------

Every stage gave what the builds of the eleventh run and of release 1.0 had given:

- the engine: ``synth.v``, ``final.def`` and ``final.v`` equal byte for byte to release 1.0's build, which
  the eleventh run used;
- the slice: the reports of placement, the tree, global route and its repair (``reports/place.txt``,
  ``cts.txt``, ``cts_latency.txt``, ``grt.txt``, ``eco_1_repair_func_slow.txt``) equal to the eleventh
  run's, the detailed route with the same 179,206 vias, ``final.def`` and ``final.v`` equal byte for byte,
  and the GDS of the same size, differing in its header's date;
- every figure of both whole sign-off runs equal to those recorded before, the engine's in release 1.0 and
  the slice's in the eleventh run (``runs/signoff.csv`` came out unchanged).

One view is not byte for byte the same: the flow's typical engine view has its timing groups in another
order, with the same content, since OpenSTA's model writer does not keep their order from run to run. The
slice's stamps, which hash the views, therefore differ from the eleventh run's build, though no result did.
The hand-off's views are now written in a fixed order (``af4709b``); the flow's are not, since changing
``flow/views.tcl`` would change every slice stamp on existing builds.

Stage times at 8 threads, with other work on the machine at the same time: the engine 2,188 s to its views;
the slice's global-route repair 511 s, detailed route 1,798 s (eleventh run 1,550 s), routed repair and
finish 5,652 s (5,210 s); the slice's whole sign-off 1,541 s.

make signoff
------------

.. code-block:: text

   PASS engine_flow (2188 s)      PASS slice_flow (8559 s)       PASS bumps_current (2 s)
   PASS engine_signoff            PASS engine_shift_ir           PASS slice_signoff (1541 s)
   PASS slice_shift_ir            PASS xcheck                    PASS scan_flush_engine
   PASS scan_flush_slice          PASS idle_ratio                PASS flat_timing
   PASS clock_tree                PASS stagger                   PASS slvt_share
   PASS level_figures             PASS ir_maps_engine            PASS ir_maps_slice
   PASS drc_markers               PASS handoff
   20 passed, 0 failed, 220 minutes

The sign-off command's last lines, the engine's and the slice's whole runs in ``make signoff``, then the
slice's whole run again at ``1b6719e`` (its M4.W.3 line, cut here):

.. code-block:: text

   SIGNOFF PASS denc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN denc_slice (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
           fail rule/M4.W.3: 2430 of 'M4 vertical width may not be an even integer multiple of its minimum
           width' at (249.34, 266.64) in denc_slice, (251.82, 266.64) in denc_slice, ... and 2427 more;
           stock blocks have none [open: tool: ...]
   SIGNOFF OPEN denc_slice (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

- ``denc_engine``: SIGNOFF PASS, 28 checks passed (setup +7.8 ps at ``func`` SS, hold +12.6 ps, 29,733
  cells after synthesis, die 15,453 um2, 61.62 mW), as in release 1.0.
- ``denc_slice``: SIGNOFF OPEN, 28 checks passed, open only ``drc`` (the ``tool:`` row): 2,430 M4.W.3
  markers in the deck's 279 windows, and ``scripts/drc_markers.py`` places every one on a
  ``fakeram7_128x64`` pin shape (VDD 1,198, VSS 1,232). With signoff 1.6d, as the eleventh run.
- Own checks: flat timing passes in every mode at both corners (the boundary path into
  ``u_engine0/u_emit/inst_data[123]`` +37 ps at SS; through the engine ports at FF, hold +13 ps from
  ``u_engine1/u_ctrl/stat_extend``); the clock tree within every target (insertion 544.0 ps SS, 342.1 ps FF;
  top against engines 18.0 and 15.9 ps; branches 24.1 and 12.9 ps apart); stagger 1.716 ns at SS and 1.768
  ns at FF; idle ratio 7.62%; SLVT 0.2% (top logic 1.3%); 24 chains of 987 to 992 flops flushed; four-state
  reset clean; channels 10.812 um.
- ``scripts/stagger.sh`` wrote ``doc/scan_clocks.csv`` with the eleventh layout's windows; the committed
  file had been an older run's, and is now this run's.

The engine views that sign-off reads
------------------------------------

The engine's views that the slice reads (``make views``) give each input's setup and hold as one value
(design review C23). ``write_timing_model`` takes that value at the edge that the session sets on the input,
ideal in the views, and leaves out the derates, which the engine's own sign-off puts on every path behind
the pin and which a level above does not apply to a setup or hold value. In the engine's hand-off session at SS
(``build/handoff/denc_engine/edges``), with ``inst_ready`` at a 160 ps edge and an input delay of 0, the
rising input's worst setup slack gives 112.0 ps of setup without the derates and 144.8 ps with them, and its
worst hold slack 169.7 ps of hold without and 191.7 ps with them; the model written in that session gives
112.0 ps and 169.7 ps.

The hand-off's views (``flow/handoff.tcl``, ``flow/view_edges.py``, ``7a232ce`` to ``af4709b``) are written
at seven input edges from 5 to 320 ps, and at each edge each input's worst setup and hold slack to each clock
is taken without and with the SDC's derates. The joiner checks that the slack without derates gives the
model's own value within 1 ps (it stopped on a slack moved by 5 ps, and on a model that lacked an arc or
differed by 1 ps in a clock-to-output value), adds the derates' difference and writes tables over the input's
transition. ``test_mode``, static in every mode, keeps the model's values. At SS:

.. list-table::
   :header-rows: 1

   * - Hand-off views, SS
     - Engine
     - Slice
   * - setup at 320 ps against 5 ps, without derates
     - +32.9 to +65.1 ps
     - +18.5 to +79.5 ps
   * - hold at 320 ps against 5 ps, without derates
     - -32.9 to -66.7 ps
     - -18.8 to -79.6 ps
   * - the derates' difference at 160 ps, setup
     - +18.3 to +37.6 ps
     - +31.3 to +89.4 ps
   * - the derates' difference at 160 ps, hold
     - +19.4 to +28.6 ps
     - +33.9 to +76.8 ps

A single value at the slowest edge, as the design review first planned, would read hold up to 66.7 ps too
kindly at a fast edge, so the tables were taken instead, and the slice's SDC needs no bound on the engines'
edges beyond its 320 ps limit.

With ``1b6719e`` the slice's sign-off reads the engine's hand-off views (``make handoff-blocks``, which
``make signoff`` now runs before the slice's sign-off); the slice's flow still reads the flow's views. The
twelfth run's engine hand-off views were written on its build, and the slice's whole sign-off run again with
them (``signoff run signoff/denc_slice.toml --record -j 11``): SIGNOFF OPEN, 28 checks passed, open only
``drc`` with the same 2,430 markers, all on ``fakeram7_128x64`` pin shapes. Its figures equal the first
whole run's, ``runs/signoff.csv`` unchanged, but for the worst setup in ``shift`` and ``capture``, which
stays on ``u_merge/inst_ready[0]`` to ``u_engine0/inst_ready``: 1.032, 1.236 and 1.348 ns at SS, TT and FF,
against 1.103, 1.291 and 1.391 ns with the flow's views; flat timing reads that mode's worst setup 1.037 ns
at SS.

``scripts/engine_inputs.sh`` on the routed slice and the whole run's extraction, ``func``:

.. list-table::
   :header-rows: 1

   * - Engines' inputs
     - Flow's views
     - Hand-off views
     - Flat timing (to the engine's register)
   * - setup at SS, worst
     - +101.7 ps (``u_engine0/inst_ready``, 125.7 ps edge)
     - +34.2 ps (``u_engine0/inst_ready``)
     - +37.0 ps (``u_engine0/u_emit/inst_data[123]``)
   * - hold at SS, worst
     - +168.8 ps (``u_engine1/load_data[70]``)
     - +173.6 ps (``u_engine1/load_beat[7]``)
     -
   * - setup at FF, worst
     - +392.4 ps
     - +350.7 ps
     - +351 ps
   * - hold at FF, worst
     - +85.9 ps (``u_engine2/load_valid``)
     - +83.2 ps (``u_engine2/load_valid``)
     -

``make handoff`` at ``af4709b`` on the twelfth run's build read back both levels' views. The engine's
hand-off Liberty is the same, group for group, as the one that the second whole sign-off read, which came
from ``1b6719e`` before the groups were put in order. The slice's hand-off Liberty has 1,966 arc sets at
each corner, against 1,982 when its sessions read the flow's engine views: ``test_mode`` lost its 16
clock-gating arcs to the engines' scan clocks, which the engine's hand-off views do not carry (their
session gave ``test_mode`` no arc before this change either); its setup and hold are the same either way.

With the hand-off views the slice's sign-off reads the engines' inputs within 3 ps of flat timing, where the
flow's views read them 65 ps more kindly. The slice's own repair still reads the flow's views; they take the
same method when the slice is next rebuilt from its floorplan (design review C23, open for the flow).
