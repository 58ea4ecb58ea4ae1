Runs
====

Each row is a run that decided something. Timing is at SS (0.63 V, 100 C) in ``func`` with 28 ps of setup
uncertainty and 5% derates; before the clock tree the clocks are ideal. Overflow and DRC are counted only
from global routing on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Core (um)
     - Record
   * - engine sizing
     - ``6b8b577``
     - synthesis
     - +119.5 (W 16), +127 (W 8)
     -
     -
     -
     -
     -
     - engine_sizing.rst
   * - engine placement 1
     - ``c77e7f5``
     - placement, scan stitched
     - +24.7
     - 0
     - not timed
     - not run
     - not run
     - 111.35 x 141.48
     - engine_place.rst
   * - slice placement 1
     - ``8a14930`` (before)
     - placement
     - -661.1
     - -5,910.9
     - not timed
     - not run
     - not run
     - 486.54 x 266.76
     - slice_place.rst
   * - slice placement 2
     - ``8a14930``
     - placement, scan stitched
     - +11.2
     - 0
     - not timed
     - not run
     - not run
     - 486.54 x 266.76
     - slice_place.rst
   * - engine tree trial 1
     - ``c77e7f5``
     - clock tree, setup and hold repair
     - -14.3
     - -14.3
     - -49 ps after 6,154 hold buffers
     - not run
     - not run
     - 111.35 x 141.48
     - engine_cts_trial.rst
   * - engine route 1
     - ``b4cc05e``
     - detailed route, 64 iterations
     - not extracted
     - not extracted
     - met at global route
     - 0
     - 7 (M4 spacing at memory foot pins)
     - 111.46 x 141.48
     - engine_route.rst
   * - engine route 2 and sign-off
     - ``10583c7``
     - GDS, sign-off of every mode
     - +13.9
     - 0
     - +2.5 ps (FF), all modes
     - 0
     - 0 (router and deck)
     - 111.46 x 141.48
     - engine_route.rst
   * - engine route 3 and sign-off
     - ``8a2edc1``
     - GDS, sign-off of every mode
     - +21.0
     - 0
     - +1.8 ps, all modes
     - 0
     - 0 (router and deck)
     - 111.46 x 141.48
     - engine_route.rst
   * - slice tree trials
     - ``1d2b6ea``
     - clock tree, on the placed engine's views
     - -731 to -24
     - -10,028 to -315
     - see record
     - 0 (global route trial)
     - not run
     - 486.54 x 288.36
     - clock_trees.rst
   * - slice route and sign-off 1
     - ``fe6079d``
     - GDS with four engines, sign-off of every mode
     - -103.8
     - -6,881
     - -104.4 ps (``func`` SS), -228.5 ps (``shift`` SS)
     - 0
     - 0 (router)
     - 486.97 x 288.36
     - slice_route.rst
   * - slice route and sign-off 2
     - ``95a438a``
     - GDS with four engines, sign-off of every mode (``make signoff``)
     - -312.7
     - -8,499
     - -102.9 ps (``func`` SS), -180.5 ps (``shift`` SS)
     - 0
     - 0 (router); 3,076 M4.W.3 (deck)
     - 486.97 x 288.36
     - slice_route.rst
   * - slice repair after global route
     - ``8571e40``
     - global route after three ``func`` repair rounds at SS (not routed in detail)
     - -101.1
     - -1,101
     - -22.9 ps (``func`` SS)
     - 0
     - not run
     - 486.97 x 288.36
     - slice_route.rst
   * - engine at the freeze outline
     - ``39d652e``
     - GDS, sign-off of every mode (SIGNOFF PASS, die goal met)
     - +7.8
     - 0
     - +12.6 ps (``func`` and ``shift`` FF)
     - 0
     - 0 (router and deck)
     - 108.76 x 137.16
     - engine_route.rst
   * - slice clock structure, global route
     - ``773de6f``
     - global route after the balance step and three ``func`` repair rounds at SS
     - -114.3
     - -2,480
     - +12.4 ps (``func`` SS)
     - 0
     - not run
     - 476.17 x 284.04
     - slice_tree.rst
   * - slice clock structure, routed
     - ``166e6a2``
     - GDS with four engines, sign-off of every mode
     - -147.8
     - -4,339
     - -26.0 ps (``func`` FF), -62.2 ps (``shift`` FF)
     - 0
     - 0 (router)
     - 476.17 x 284.04
     - slice_tree.rst
   * - slice fourth run, repaired on the routed database
     - ``c6201f2``
     - GDS with four engines, sign-off of every mode
     - met (-62.0 before the flavor swaps)
     - 0
     - -30.0 ps (``func`` FF), -68.2 ps (``shift`` FF)
     - 0
     - 0 (router)
     - 476.17 x 284.04
     - slice_tree.rst, slice_route_eco.rst
   * - slice fifth run, no port-register moves after the tree, repaired on the routed database
     - ``2dca337``
     - GDS with four engines, sign-off of every mode
     - -3.4 (-39.6 before the flavor swaps; -163.8 on the last global route)
     - -3.4
     - -25.7 ps (``func`` FF), -37.8 ps (``shift`` FF)
     - 0
     - 0 (router)
     - 476.17 x 284.04
     - slice_tree.rst
   * - slice sixth run, rebuilt; balance by the engines' mean tree path; fix step with new cells and flavor swaps on the routed database
     - ``2c5e383``
     - GDS with four engines, sign-off of every mode
     - met (-31.4 in the merged mode before the fix step; -22.5 on the last global route)
     - 0
     - -18.9 ps (``func`` FF), -30.3 ps (``shift`` FF)
     - 0
     - 0 (router)
     - 476.17 x 284.04
     - slice_tree.rst, slice_route_eco.rst
   * - slice seventh run A: engine views with their wires, transition limit on every pin from placement on
     - ``2c391f6``
     - detailed route (stopped)
     - -172.2 on the last global route
     - -1,127
     - -102.9 ps (merged FF, global route)
     - 0
     - 0 (router)
     - 476.17 x 284.04
     - slice_tree.rst
   * - slice seventh run B: engine views with their wires, the limit from the routed database on; fix step for slew on extracted wires, without hold
     - ``2c391f6`` to global route, ``357a3c3`` after
     - GDS with four engines, sign-off of every mode
     - -10.7 (one port path; -35.8 on the last global route)
     - -10.7
     - -32.5 ps (``func`` FF), -70.0 ps (``shift`` FF)
     - 0
     - 0 (router)
     - 476.17 x 284.04
     - slice_tree.rst, slice_route_eco.rst
   * - release 1.0, engine: rebuilt from a clean checkout
     - ``3de542e``
     - GDS, sign-off of every mode under the release bars (SIGNOFF PASS)
     - +7.8
     - 0
     - +12.6 ps (``func`` and ``shift`` FF)
     - 0
     - 0 (router and deck)
     - 108.76 x 137.16
     - release_1_0.rst
   * - release 1.0, slice: the seventh run's flow with chained slew buffers on the routed database
     - ``3de542e``
     - GDS with four engines, sign-off of every mode (recorded, then the release bars)
     - -8.5 (one port path; -35.8 on the last global route)
     - -8.5
     - -33.1 ps (``func`` FF), -71.4 ps (``shift`` FF)
     - 0
     - 0 (router)
     - 476.17 x 284.04
     - release_1_0.rst
   * - routed clock balance, tried on the seventh run's routed database (not a full run)
     - ``1e4d7aa``
     - routed repair and finish, sign-off of timing, clocks and electrical
     - -9.4
     - -9.4
     - -23.2 ps (``func`` FF), -65.1 ps (``shift`` FF)
     - 0
     - not run
     - 476.17 x 284.04
     - slice_route_eco.rst
   * - slice eighth run A: routed balance, tree repair, latch delay and hold at the endpoints (stopped)
     - ``a9dc08c`` (fast step ``77d944e``)
     - routed repair, killed in the fast step's detailed route (out of memory beside other sessions)
     - -106.3 read by the swap step, not real (reference chosen before the wires, C20)
     - -11,203
     - not measured
     - not measured
     - not measured
     - 476.17 x 284.04
     - slice_eighth_run.rst
   * - slice eighth run B: as A, with the wires read before the SDC, clock slew again and output ports in the fast step
     - ``9b3a1a1``
     - GDS with four engines, sign-off of timing, clocks and electrical (not recorded)
     - -1,102.7 (fabric inputs through hold cells)
     - -13,510
     - +6.7 ps (every mode at FF)
     - congestion in the fast step's global route (GRT-0115)
     - 0 (router)
     - 476.17 x 284.04
     - slice_eighth_run.rst
   * - slice eighth run C: as B, with the hold cells left off paths from input ports (stopped)
     - ``d37338d``
     - routed repair, stopped in the fast step by the SPEF copy's new check (instance names escaped twice)
     - as run B up to its fast step
     -
     - not measured
     - not measured
     - not measured
     - 476.17 x 284.04
     - slice_eighth_run.rst
   * - slice ninth run: rebuilt from the floorplan with the fabric input pins spread, clock repair routed ahead of the balance
     - ``9b52820`` (sign-off recorded at ``f64dede``)
     - GDS with four engines, whole sign-off recorded (SIGNOFF OPEN: slack, clocks, DRC ``tool:``)
     - met (every mode and corner)
     - 0
     - ``func`` met; ``shift`` and ``capture`` -31.1 ps at FF (65 endpoints)
     - 0 at global route
     - 0 (router)
     - 476.17 x 284.04
     - slice_ninth_run.rst
   * - slice tenth run: the routed repair and finish alone on the ninth run's routed database, clock-slew buffers by clusters (stopped)
     - ``47a54f0``
     - routed repair, stopped in its second step's detailed route when the eleventh run's route stage started
     - not measured
     -
     - not measured
     - as the ninth run
     - not measured
     - 476.17 x 284.04
     - slice_eleventh_run.rst
   * - slice eleventh run: from the tree, the builder's buffers at their loads, port budgets on wires, no engine padding at global route
     - ``5defee5``
     - GDS with four engines, whole sign-off recorded (SIGNOFF OPEN: DRC ``tool:`` only, 28 passed)
     - met (every mode and corner)
     - 0
     - met in every mode at every corner (+10.0 ps at FF)
     - 0 at global route
     - 0 (router)
     - 476.17 x 284.04
     - slice_eleventh_run.rst
   * - twelfth run: ``make signoff`` from a clean checkout, both levels; then the slice's sign-off with the engine's hand-off views
     - ``11998f2`` (flow of ``5defee5``); ``1b6719e``
     - GDS of both levels, as the eleventh run's byte for byte; engine SIGNOFF PASS; slice SIGNOFF OPEN (DRC ``tool:`` only, 28 passed), twice
     - met (every mode and corner)
     - 0
     - met in every mode at every corner (+10.0 ps at FF)
     - 0 at global route
     - 0 (router)
     - 476.17 x 284.04
     - slice_twelfth_run.rst
   * - thirteenth run: ``make signoff``'s steps from a clean checkout, both levels, with merge's room rule mended (``03c8969``)
     - ``7b50f9c`` (flow of ``5defee5``)
     - GDS of both levels; engine SIGNOFF PASS; slice SIGNOFF FAIL (27 passed; hold, and DRC ``tool:``)
     - met (every mode and corner)
     - 0
     - -15.0 ps at FF (``u_stage_ctrl/queue[7]``, 8 endpoints), -5.6 ps at TT; +5.0 ps at SS
     - 0 at global route
     - 0 (router)
     - 476.17 x 284.04
     - slice_thirteenth_run.rst
   * - fourteenth run: ``make signoff`` with the routed repair's closing rounds, the slice's routed repair on the thirteenth run's route
     - ``4b72756``
     - GDS of both levels; engine SIGNOFF PASS; slice SIGNOFF OPEN (28 passed; DRC ``tool:`` row) once the cleared pending rows were removed
     - met (every mode and corner)
     - 0
     - +5.1 ps at FF (``shift``, ``capture``), +10.3 ps ``func``; +14.6 ps at TT; +18.5 ps at SS
     - 0 at global route
     - 0 (router)
     - 476.17 x 284.04
     - slice_fourteenth_run.rst
