Fourteenth run: the routed repair measured after its own route, hold and the engine balance closed
===================================================================================================

The fourteenth run is ``make signoff`` (``scripts/signoff.sh``, 8 threads) at ``4b72756`` in the build
folder of the thirteenth run, whose stamps all matched the committed files before it. It carries one
change to the flow after the thirteenth run and none to RTL or constraints: the routed repair's closing
rounds, the engine balance counted at the clock pin's mean arrival, and the hand-off engine views in the
slice's routed repair (``4b72756``). The slice's sign-off was run once more as a whole after the pending
rows that no longer failed were removed.

.. image:: images/slice_fourteenth_run.png
   :width: 640
   :alt: routed slice: four engines with their nine memories each in a row over the staging and output memories

The layout, with mesh and fill hidden (``flow/floorplan_image.py`` on the run's ``final.def``).

The fault
---------

In the thirteenth run the slice missed hold at TT and FF (-15.0 ps at FF at ``u_stage_ctrl/queue[7]/D``),
the top's registers stood 27.9 ps after the engines' at SS (``scripts/clock_tree.sh``, target 25 ps), and
flat timing read the same hold miss. Three causes lay in the routed repair:

- Its fast step gives clock pins over the slew limit a buffer of their own and then places its hold cells,
  judging hold on the estimate of that buffer's new net. ``queue[7]``'s clock passed two such buffers and
  arrived 110 ps after ``queue[11]``'s at FF. The step's report after its own route showed the -15.01 ps,
  but no step acted on it.
- The balance counted an engine's registers from its clock pin's late arrival, which carries the 5% derate,
  while the top's registers count from the middle of early and late. It read the engines 13 ps late and
  found them 5.0 ps from the top, within its 10 ps tolerance.
- The slice's routed repair read the flow's engine views, one value an input at an ideal edge without
  derates, where the slice's sign-off reads the hand-off views.

The engine's flow has no routed repair; its hold is judged on global-route parasitics and nothing after its
detailed route measured it.

The fix
-------

``flow/route_eco.sh`` now ends with closing rounds at both levels (``flow/route_close.tcl``). A round
extracts the last database and times it in ``func``, ``shift`` and ``capture`` at SS, TT and FF, a session
each with one corner loaded, three side by side. An endpoint under 5 ps of hold, or top and engines more
than 20 ps apart at SS or FF, calls for a repair step in the merged mode at FF (``engines``, ``listed_hold``
and ``pin_hold``), and the next round measures its route. ``block_register_latency`` counts the engine's
clock pin midway between early and late, and the slice's routed sessions read the engine's hand-off views.

Before the run, one closing round was tried on the thirteenth run's last database in a scratch folder. Its
nine sessions read what sign-off had read: ``queue[7]/D`` -15.01 ps at FF and -5.59 ps at TT,
``sync_q[0]/D`` -2.17 ps in ``capture`` at FF, the five ``count`` scan inputs, and the top 530.92 ps against
the engines 503.03 ps at SS (27.9 ps apart). Its repair gave the engines' clock pins one BUFx4 each (503.0
to 527.4 ps) and 23 hold cells. The trial was stopped in its detailed route, since two routers side by side
need about 40 GB; it is not a result of the tree.

The layout
----------

The engine's finish ran its closing round and found no endpoint under the floor (hold 12.61 ps at FF,
setup 7.78 ps at SS), so its ``final.odb``, ``final.def`` and ``final.v`` came out byte for byte as the
thirteenth run's. Its views were written again, since their stamp reads the engine's settings, and the slow
view differed in the order of one pin's timing groups (the open item on OpenSTA's model writer). The slice's
floorplan and placement therefore ran again, gave the same databases byte for byte, and the tree, global
route and detailed route were not repeated. The slice's routed repair and finish took 8,332 s (thirteenth
run: 6,445 s).

.. code-block:: text

   route fix: balance round 0, own registers 532.3 ps, block registers 513.9 ps
   route fix: balance round 1, own registers 532.3 ps, block registers 538.4 ps
   route fix: 12 balance buffers, 0 clock buffers, 411 slew buffers, 0 latch clock cells, 0 hold cells; ...
   route eco: 151 cells to SLVT
   route fix: 0 balance buffers, 1 clock buffers, 0 slew buffers, 216 latch clock cells, 641 hold cells; ...
   route eco: closing round 0
     func fast worst_hold -4.11 ps, capture fast worst_hold -12.22 ps
     slow balance: own 529.3 ps, blocks 527.8 ps, 1.5 ps apart
     fast balance: own 328.4 ps, blocks 320.9 ps, 7.5 ps apart
     18 hold endpoints under the floor
   route fix: listed hold, 18 cells, 0 endpoints left
   route fix: 0 balance buffers, 0 clock buffers, 0 slew buffers, 0 latch clock cells, 19 hold cells; ...
   route eco: closing round 1, nothing misses
     capture fast worst_hold 5.08 ps, func fast 10.27 ps, func typical 20.19 ps, func slow 32.35 ps

The balance now padded the four engines' clock pins in the second step (four BUFx4 beside the eight branch
buffers), and the swap step took the setup paths it changed to SLVT. The fast step again gave
``queue[7]``'s clock a buffer of its own ahead of its hold cells and left the same endpoints short
(``queue[7]/D`` -4.1 ps, ``queue[7]/SI`` -12.2 ps at FF), which the first closing round measured and
repaired.

Sign-off
--------

.. code-block:: text

   PASS engine_flow (288 s)       PASS engine_handoff_views (222 s)  PASS slice_flow
   PASS bumps_current (2 s)       PASS engine_signoff                PASS engine_shift_ir
   FAIL slice_signoff             PASS slice_shift_ir
   SIGNOFF PASS denc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL denc_slice (not signed off): 27 passed; failed: slack; open: drc; ...
           fail pending/hold/func/FF: nothing fails under the pending row denc_slice:slack:hold/func/FF: remove the row

``slack`` failed only on the six hold rows of ``signoff/pending`` under which nothing failed any more. With
them removed, the slice's whole sign-off (``signoff run signoff/denc_slice.toml --record -j 11``) on the same
build gave:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 52 s
   PASS  bench        20 of 20 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 891 s
   OPEN  drc          3 of 4 items passed, 1378 s
   SIGNOFF OPEN denc_slice (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Hold is met in every mode at every corner, the worst +5.1 ps in ``shift`` and ``capture`` at FF
(``u_slice_stats/count[172]/SI``). ``drc`` is open on its ``tool:`` row alone: 2,430 M4.W.3 markers, all on
``fakeram7_128x64`` pin shapes (VDD 1,198, VSS 1,232, ``scripts/drc_markers.py``), and no other rule that
the command judges fails (it leaves out 246,337 markers in 16 rules that stock blocks break too). Mutants
28 of 30 and 19 of 20, the survivors 8, 20 and 90 as before. The bench's twenty runs pass, ``packing``
among them.

The project's own checks all passed, ``clock_tree`` and ``flat_timing`` among them, as did the scan flush
of both levels (slice 24 chains of 987 to 992 flops), the four-state reset, SLVT 0.2% (top logic 1.8%),
channels 10.812 um, the IR maps and the hand-off views (the slice's GDS and LEF 478.332 x 286.200 um, 690
signal pins, Liberty with 1,966 arc sets at each corner, each view read back).

.. list-table::
   :header-rows: 1

   * - Figure
     - Thirteenth run
     - Fourteenth run
   * - slice hold at FF, every mode
     - -15.0 ps (8 endpoints in ``shift`` and ``capture``)
     - +10.3 ps ``func``, +5.1 ps ``shift`` and ``capture``
   * - slice hold at TT
     - -5.6 ps
     - +20.2 ps ``func``, +14.6 ps ``shift`` and ``capture``
   * - slice hold at SS
     - +5.0 ps
     - +32.3 ps ``func``, +18.5 ps ``shift`` and ``capture``
   * - slice setup at FF (``func``)
     - +22.4 ps
     - +24.9 ps
   * - top after the engines (``scripts/clock_tree.sh``)
     - 27.9 ps SS, 22.9 ps FF
     - 1.5 ps SS, 7.5 ps FF
   * - insertion, top registers
     - 530.9 ps SS, 329.6 ps FF
     - 529.2 ps SS, 328.3 ps FF
   * - branch means apart
     - 28.5 ps SS, 18.2 ps FF
     - 26.1 ps SS, 18.1 ps FF
   * - flat timing hold
     - -15.0 ps at FF
     - +5 ps at FF (``shift``, ``capture``), +10 ps ``func``
   * - worst slew
     - 297.4 ps SS
     - 308.6 ps SS (``u_merge/_1430_/A2``)
   * - clock-pin slew at TT
     - 48.0 ps
     - 47.8 ps
   * - port registers from their clock's mean
     - 39.6 ps SS, 25.1 ps TT
     - 36.9 ps SS, 23.5 ps TT
   * - shift stagger, top to eng0
     - 1.666 ns SS, 1.743 ns FF
     - 1.662 ns SS, 1.740 ns FF
   * - idle ratio
     - 7.79%
     - 7.81%
   * - IR drop ``func``
     - 1.314% VDD, 1.388% VSS
     - 1.314% VDD, 1.388% VSS
   * - DRC
     - 2,430 M4.W.3 (``tool:`` row)
     - 2,430 M4.W.3 (``tool:`` row)

Three figures came out slightly worse than the thirteenth run's, each within its limit. The worst slew
rose by 11.2 ps to 308.6 ps at SS (limit 320 ps), at the far pin of ``u_merge/place7145``, a BUFx2 of
placement that drives one load 119 um away; the signal step judges slew before the later steps' reroutes,
and the closing rounds measure hold and the balance, not slew. The stagger's smallest gap lost 4 ps at SS
and 3 ps at FF (the top's latest scan-clock register 1.137 ns against 1.133), and the idle ratio 0.02
points. None was repaired in this run.

``scripts/engine_inputs.sh`` on this layout, with the sign-off run's extraction, in ``func`` at SS: the
engines' inputs read setup +75.9 ps at worst with the hand-off views (``u_engine3/load_data[92]``;
``u_engine0/inst_ready`` +88.7 ps) and +116.6 ps with the flow's, hold +141.1 and +135.3 ps.

Not checked: the scratch trial's repaired database was never routed to its end.
