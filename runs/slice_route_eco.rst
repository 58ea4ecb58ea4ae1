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

Sixth run
---------

The sixth routed slice (runs/slice_tree.rst) is repaired on its routed database with new cells as well as
by flavor (``flow/route_fix.tcl``, doc/flow.rst, Repair on the routed database). Extraction of the routed
database read, in the merged mode at SS, setup -31.4 ps (TNS -1,237 ps), hold -22.4 ps and 36 pins over the
slew limit.

Trials of the fix step, in the order run:

- All three corners in one session: the hold repair read -400.4 ps at ``u_axil_regs/axi_rdata[3]`` (SI)
  and stopped with RSZ-0064 after 54 buffers. With several corners loaded, a clock generated at a gate gets
  the slow latency up to its gate at the fast corner too ('signoff help closing'); sign-off, one corner at a
  time, has no such miss. Each fix step now loads its own corner alone.
- The first version read the clock pins' slew in the wrong unit and flagged every clock net (211); read in
  ps, 21 nets carry the 32 pins over 60 ps at TT, and the same nets read 3 to 7% more at SS (the wire sets
  their slew), so the step judges them at SS against 57 ps.
- The detailed router stopped with DRT-1231 on ``u_fab_rx/beat_count[5]`` (SE), a net the edits did not
  touch. Run again in the same session after destroying that net's wires, it kept the stopped pass's
  partial wires: 437 violations (342 shorts) stood through all 64 iterations. The session now lists the pin
  and exits, and a new session repeats the edits and routes that net again as well; that route ended with
  no violation.
- A second fix step at FF (merged mode, hold) started at -33.3 ps over 597 endpoints (worst
  ``u_clk_rst/axi_phase``, D) and stopped at -14.3 ps (RSZ-0064, ``u_stage_ctrl/queue[13]``, SI, a register
  whose clock the SS step had buffered); it added 998 BUFx2, mostly on the fabric inputs, and the incremental
  global route of its 1,991 changed nets ended in congestion (GRT-0116). Run again from the same database
  with congestion allowed (4 threads), its first detailed pass left 20,192 violations, and it was stopped
  for time. The flow leaves the step out.

The fix step at SS, as the flow runs it:

.. code-block:: text

   route fix: 23 clock buffers; cells added by master: BUFx4_ASAP7_75t_L 23 BUFx16f_ASAP7_75t_R 4
     BUFx6f_ASAP7_75t_L 14 BUFx12f_ASAP7_75t_R 14 BUFx2_ASAP7_75t_R 4; 6 resized; 127 nets to route again
   [ERROR DRT-1231] Pin u_fab_rx/beat_count\[5\]$_SDFFE_PN0P_/SE does not have access point
   route fix: no access point on u_fab_rx/beat_count\[5\]$_SDFFE_PN0P_/SE in an earlier session, net8700 routed again
   [INFO DRT-0199]   Number of violations = 1487.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.      (fourth pass)

``repair_design`` left the worst slew misses where they were. They are on the long-wire repeaters' nets:
``net12588`` runs from ``wire12624`` (BUFx16f at x = 236 um) to ``wire7956`` at x = 120 um, and its
extraction gives 7.44 kOhm and 44.0 fF, against about 3.6 kOhm and 25 fF that the estimate gives for its
124 um, so its routed RC is about 3.7 times what the resizer buffers for; it reads 555.3 ps at SS after the
step. ``u_stage_ctrl/net8477`` and its neighbours from the staging memories' corner (6.36 kOhm, 57.0 fF) are
the same case.

After the fix step, extraction read setup -39.5 ps in ``func`` at SS (TNS -2,288 ps), hold -0.9 ps at SS
and 23 pins over the slew limit; the swap step then moved 382 cells to SLVT:

.. code-block:: text

   reports/route_eco_1_swap_func_slow.txt     wns max -39.53, tns max -2288.07, worst slack min -0.92
   route eco: round 0, 382 cells to SLVT, 0 kept for hold
   route eco: round 1, 0 cells to SLVT, 0 kept for hold
   reports/route_eco_2_report_func_slow.txt   wns max -1.70, tns max -4.96, worst slack min -0.92
   reports/route_eco_3_report_merged_fast.txt worst slack min -33.26

.. image:: images/slice_2c5e383.png
   :width: 600

Sign-off of the result (``signoff run signoff/denc_slice.toml --record``, 11 jobs, signoff 1.6d):
SIGNOFF FAIL with 25 checks passed; ``slack``, ``electrical`` and ``drc`` open under their rows, and
``clocks`` failed only on its pending row, which no longer covered a miss (``--only clocks`` with the row
removed: 18 of 18 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run (``2dca337``)
     - Sixth run (``2c5e383``)
   * - Setup, every mode, SS to FF
     - -3.4 ps, one endpoint (``func`` SS)
     - met
   * - Hold, ``func`` SS, TT, FF
     - -0.002, -15.3, -25.7 ps (82 endpoints at FF)
     - -0.9, -7.2, -18.9 ps (117 endpoints at FF)
   * - Hold, ``shift`` and ``capture`` SS, TT, FF
     - -25.9, -29.3, -37.8 ps (291 endpoints at FF)
     - -25.5, -27.2, -30.3 ps (340 endpoints at FF)
   * - Pins over 320 ps (SS)
     - 35, worst 538.6 ps
     - 23, worst 558.6 ps
   * - Clock-pin slew at TT
     - 129.1 ps, 33 pins
     - every pin within 60 ps
   * - Port registers outside the window
     - none
     - none
   * - Top against engines, SS and FF (``scripts/clock_tree.sh``)
     - 28.3 and 19.6 ps (top late)
     - 28.9 and 7.5 ps (engines late)
   * - Branch means apart, SS and FF
     - 34.8 and 43.9 ps
     - 51.4 and 52.5 ps
   * - Shift stagger, smallest gap (SS, FF)
     - 1.508 and 1.687 ns
     - 1.497 and 1.681 ns
   * - Flat timing, ``func`` setup at SS
     - -6 ps
     - -58 ps (engine instruction data into ``u_merge``, -46 ps)
   * - DRC M4.W.3 (all on engine memory pin stripes)
     - 3,269
     - 3,126 (279 of 1,392 windows)
   * - Static drop, ``func``
     - 1.314% VDD, 1.388% VSS
     - 1.315% VDD, 1.388% VSS
   * - Idle ratio
     - 7.99%
     - 8.09%

The fix step closed the clock-pin slew and, with the swaps, setup; it buffered the far loads of 23 clock
nets, which puts those registers later and spreads the branch means (the ``clkcore_free0`` branch now
485.8 ps at SS against 434.4 to 461.2 ps for the others) and moves the hold misses at SS and TT in the test
modes onto one of them (``u_stage_ctrl/queue[13]``). The balance after global route, now by the engines'
mean tree path, overshot: its chains at the engines' clock pins were judged on placement estimates, and the
pins arrive about 65 ps later than in the fifth run, which costs the flat timing's boundary into ``u_merge``
and 11 ps of the stagger gap.

Probes of the sixth run's database
----------------------------------

Two faults that the sixth run's sign-off could not show were found on its database (``final.odb``, flow of
``2c5e383``) afterwards.

The engines' timing views had no wires. ``flow/views.tcl`` called ``extract_parasitics`` and wrote the model
straight after it, but in this OpenROAD build the extraction annotates nothing until its SPEF is read back
(37,948 engine drivers unannotated). The views were therefore the engine timed without wires. Read against
the engine with its sign-off parasitics, the slow view's clock tree path was 199.6 to 256.2 ps where the
registers sit 280.9 to 311.1 ps after the pin, and the arc from ``clk`` to ``inst_data[25]`` read 382.3 ps
against 518.8 ps (design review, C13). Every balance against the engines, the slice's sign-off across the
engine boundary and ``scripts/clock_tree.sh`` rested on those views, while flat timing, which reads both
netlists with their own parasitics, showed the boundary at -46 ps. The view and hand-off sessions now write
the SPEF and read it back before the model (``2c391f6``); the typical view's tree path went from 145.6 to
188.0 ps to 196.4 to 232.8 ps.

The engines' views also carry no transition limit on their pins, and the slice's SDC set none, so neither
``repair_design`` nor sign-off's ``max_slew`` judged the slice's nets into the engines. With the 320 ps limit
set on the whole design, an OpenROAD session on the extracted database read 560 pins over it at SS, 537 of
them engine inputs (``u_engine3`` 261, ``u_engine2`` 235, ``u_engine1`` 35, ``u_engine0`` 6), worst
``u_engine3/load_data[42]`` at 899.7 ps. They are the load bus, one driver near the west end fanning out
along the row's south edge to three or four engines over 260 to 370 um of route. The SDC now sets the limit
on every pin (``2c391f6``), so placement's repair buffers the bus and sign-off checks it.

The same session tried the routed fix step's new slew repair on that database (``fix_signal_slew`` in
``flow/route_fix.tcl``, limit 290 ps). It found 295 nets (296 once the SDC carried the limit and the clock and
slew repairs shared their buffer insertion, ``903d32a``), put a BUFx12f at the middle of each net's routed
path to its slowest pin (T junctions split, points inside a block skipped), and legalized them with every
other cell locked (largest move 4.0 um). It was not routed.

Seventh run
-----------

The seventh run's routed database is run B of runs/slice_tree.rst (seventh run): the engine views with
their wires, and no transition limit on the engines' inputs before the routed database. Its detailed route
ended with no violation. The fix step (``flow/route_fix.tcl``, merged mode at SS) now judges slew on the
extracted wires first (``fix_signal_slew``, 290 ps), and its global limit of 320 ps on every pin brings the
engines' inputs into the later ``repair_design`` too.

With hold among the fix step's actions (flow of ``0bf2cef``):

.. code-block:: text

   route fix: merged at slow: signal clock design hold
   route fix: 23 clock buffers, 324 slew buffers; cells added by master: BUFx12f_ASAP7_75t_L 324
     BUFx4_ASAP7_75t_L 23 BUFx16f_ASAP7_75t_R 162 BUFx6f_ASAP7_75t_L 19 BUFx12f_ASAP7_75t_R 2
     BUFx2_ASAP7_75t_R 109; 8 resized; 1107 nets to route again
   route_eco_0_droute.log   Number of violations = 11440 (first pass) ... 22 ... 0

.. list-table::
   :header-rows: 1

   * - Extracted, after
     - ``func`` SS WNS
     - ``func`` SS TNS
     - Pins over 320 ps (SS)
     - merged FF hold
   * - detailed route (merged SS)
     - met
     - 0
     - not counted
     - hold at SS -18.1 ps
   * - fix step
     - -378.9 ps
     - -3,660 ps
     - 28
     -
   * - 164 flavor swaps
     - -240.5 ps
     - -2,294 ps
     - 48
     - -59.7 ps

The fix step's own hold repair caused the setup misses. It put 109 BUFx2 on the fabric inputs for the
merged mode's input holds at SS (design review C16), and their wires, routed, came out far longer than the
placement estimate it judged them on (``hold13987/A`` at 1,023.7 ps of slew), so ``u_fab_rx/data_q[28]``
missed by 240.5 ps after the swaps. The slew that remains is on those hold buffers and on the first half of
the longest nets that the slew repair split once. This database was not signed off. The fix step now leaves
hold to the repairs before routing (``357a3c3``), and the step ran again on the same routed database.

Without hold in the fix step (flow of ``357a3c3``), on the same routed database:

.. code-block:: text

   route fix: merged at slow: signal clock design
   route fix: 23 clock buffers, 324 slew buffers; cells added by master: BUFx12f_ASAP7_75t_L 324
     BUFx4_ASAP7_75t_L 23 BUFx16f_ASAP7_75t_R 162 BUFx6f_ASAP7_75t_L 19 BUFx12f_ASAP7_75t_R 2;
     8 resized; 889 nets to route again
   route_eco_0_droute.log   Number of violations = 10726 (first pass) ... 0
   route eco: 68 cells to SLVT

.. list-table::
   :header-rows: 1

   * - Extracted, after
     - ``func`` SS WNS
     - ``func`` SS hold
     - Pins over 320 ps (SS)
     - merged FF hold
   * - fix step
     - -18.1 ps (one endpoint)
     - -1.7 ps
     - 7
     -
   * - 68 flavor swaps
     - -18.1 ps
     - -1.7 ps
     - 9
     - -70.0 ps

The one setup miss is ``fab_in_data`` into ``u_fab_rx/data_q[192]``, a port path that the swaps leave. The
slew left at SS is on the first half of four nets that one buffer did not split enough (worst
``slewfix_224_place6305/A`` at 367.5 ps), a ``u_merge`` gate input and two dispatch leaf buffers' inputs.
The whole repair with the finish took 47 minutes (8 threads). The routed slice, with its mesh and fill hidden:

.. image:: images/slice_357a3c3.png
   :width: 600


Sign-off of the result (``signoff run signoff/denc_slice.toml --record``, 11 jobs, signoff 1.6d), with the
engine views carrying their wires and the transition limit on every pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth run (``2c5e383``, views without wires)
     - Seventh run
   * - Setup, every mode, SS to FF
     - met
     - -10.7 ps, one endpoint (``func`` SS)
   * - Hold, ``func`` SS, TT, FF
     - -0.9, -7.2, -18.9 ps (117 endpoints at FF)
     - -1.7, -20.8, -32.5 ps (108 endpoints at FF)
   * - Hold, ``shift`` and ``capture`` SS, TT, FF
     - -25.5, -27.2, -30.3 ps (340 endpoints at FF)
     - -24.0, -54.5, -70.0 ps (273 endpoints at FF)
   * - Pins over 320 ps (SS)
     - 23, worst 558.6 ps (engine inputs not checked; 537 over)
     - 10, worst 367.5 ps (every pin checked)
   * - Clock-pin slew at TT
     - every pin within 60 ps
     - 2 pins over, worst 61.4 ps
   * - Port registers outside the window
     - none
     - ``axi_phase``, 56.9 ps at SS
   * - Top against engines, SS and FF (``scripts/clock_tree.sh``)
     - 28.9 and 7.5 ps (engines late, on the views without wires)
     - 55.2 and 23.8 ps (engines late)
   * - Branch means apart, SS and FF
     - 51.4 and 52.5 ps
     - 70.6 and 65.5 ps
   * - Top mean insertion, SS and FF
     - 443.4 and 280.8 ps
     - 474.9 and 301.2 ps
   * - Static drop, ``func`` and ``shift``
     - 1.315% VDD, 1.388% VSS (``func``)
     - 1.315% VDD, 1.388% VSS (``func``), 1.313% and 1.388% (``shift``)

Routing, the LVS trace, the die goal, the mutants (28 of 30, 19 of 20) and the static drop pass. The worse
hold and clock figures are in part the engines' real timing, which the sixth run did not see, and in part the
balance after global route, which now pads both the top's branches and the engines' pins (runs/slice_tree.rst,
seventh run).

Routed clock balance, tried on the seventh run's database
---------------------------------------------------------

Cause. The balance after global route judges the tree on global-route parasitics. On the seventh run these
read the top's registers 72 to 80 ps later than extraction of the same tree, and the engines' only 25 ps
later (runs/rc_calibration.rst, Global-route parasitics against extraction). The balance therefore left the
engines' registers 59 ps after the top's once routed. It had padded the branches to the latest one on those
figures, so the branches came out as far apart as the figures' errors differ (70.6 ps at SS).

Fix. The fix step on the routed database (``flow/route_fix.tcl``) gains two actions ahead of its slew
repairs:

- ``balance`` measures the branch means and the engines against the top on the extracted wires at SS. It
  puts one BUFx4 a round beside the clock pin at the head of each early branch: the gate's clock pin, or
  the input of the free branch's buffer. A branch stops within 10 ps of the latest, when it comes closer
  than half its last buffer's step, or when that buffer took it further past the latest than it was
  before; that last buffer then comes out again. The engines are then set against the top by the same
  rules, at the root mux's functional input or at the engines' clock pins. The wire ahead of a padded pin
  keeps its extracted parasitics. The pin is renamed to the new buffer's input in a copy of the SPEF,
  since the buffer stands where the pin was. In a first trial without that copy, the timer dropped the
  wire's delay to the buffer (STA-1651): one buffer on the dispatch gate showed no delay at all, and a
  balance that followed a moving target ran the top to 559 ps.
- ``ports`` moves a port register whose leaf is more than 30 ps from its clock's mean to a leaf of the
  same branch source within 80 um (``align_port_registers``, as after the tree).

The slew repair now puts a chain of buffers along the routed path, one for every 120 um past the first
(``3de542e``).

The trial ran the seventh run's route repair and finish on its routed database (``route.odb`` of run B)
with these settings. It ran on 6 threads, in a separate folder, and used 21 GB at most in the detailed
route. The fix step's log:

.. code-block:: text

   route fix: branch round 0, clkcore_free0 530.3 ps, 0.0 ps before 530.3 ps
   route fix: branch round 0, clkcore_free1 465.7 ps, 64.6 ps before 530.3 ps
   route fix: branch round 0, u_clk_rst/u_dispatch_gate/u_icg 489.7 ps, 40.6 ps before 530.3 ps
   route fix: branch round 0, u_clk_rst/u_stage_gate/u_icg 467.0 ps, 63.3 ps before 530.3 ps
   route fix: branch round 0, u_clk_rst/u_merge_gate/u_icg 455.6 ps, 74.7 ps before 530.3 ps
   route fix: branch round 0, u_clk_rst/u_axi_gate/u_icg 465.5 ps, 64.8 ps before 530.3 ps
   ...
   route fix: branch round 3, clkcore_free1 537.6 ps, -7.3 ps before 530.3 ps
   route fix: branch round 3, u_clk_rst/u_dispatch_gate/u_icg 519.0 ps, 11.3 ps before 530.3 ps
   route fix: branch round 3, u_clk_rst/u_stage_gate/u_icg 538.9 ps, -8.6 ps before 530.3 ps
   route fix: branch round 3, u_clk_rst/u_merge_gate/u_icg 527.5 ps, 2.8 ps before 530.3 ps
   route fix: branch round 3, u_clk_rst/u_axi_gate/u_icg 537.5 ps, -7.2 ps before 530.3 ps
   route fix: balance round 0, own registers 528.5 ps, block registers 524.8 ps
   port registers: 2 moved toward their clock's mean, 344 with no leaf in reach
   route fix: 13 balance buffers, 22 clock buffers, 567 slew buffers; ... 1053 nets to route again
   route eco: 177 cells to SLVT

Each buffer moved its branch by 24 to 29 ps. The engines then stood within the tolerance, and no buffer went
to them. The trial was signed off with ``signoff run signoff/denc_slice.toml --only
parasitics,slack,clocks,electrical``, and the project's clock, stagger and flat timing scripts were run on
it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run (``357a3c3``)
     - Trial
   * - Setup, every mode, SS to FF
     - -10.7 ps, one endpoint (``fab_in_data[192]``)
     - -9.4 ps, one endpoint (``u_dispatch/idle[2]`` into the dispatch gate's enable)
   * - Hold, ``func`` SS, TT, FF
     - -1.7, -20.8, -32.5 ps (108 endpoints at FF)
     - met, -13.8, -23.2 ps (49 endpoints at FF)
   * - Hold, ``shift`` and ``capture`` SS, TT, FF
     - -24.0, -54.5, -70.0 ps (273 endpoints at FF)
     - -39.2, -48.9, -65.1 ps (273 endpoints at FF)
   * - Pins over 320 ps (SS)
     - 10, worst 367.5 ps
     - 2, the inputs of two dispatch leaf buffers at 331.3 ps (a clock net)
   * - Clock-pin slew at TT
     - 2 pins over, worst 61.4 ps
     - 2 pins over, worst 79.0 ps (``u_stage_ctrl/queue[14]``, on a split twin's 90 um net that the
       repair's reroute of its neighbours left on other layers)
   * - Port registers outside the window
     - ``axi_phase``, 56.9 ps at SS
     - ``u_stage_ctrl/slot_free[1]`` and one more, 57.3 ps at SS; none at TT and FF
   * - Top against engines, SS and FF (``scripts/clock_tree.sh``)
     - 55.2 and 23.8 ps (engines late)
     - 13.0 and 17.3 ps (top late): pass
   * - Branch means apart, SS and FF
     - 70.6 and 65.5 ps
     - 38.1 and 25.9 ps: pass
   * - Top mean insertion, SS and FF
     - 474.9 and 301.2 ps
     - 534.4 and 335.2 ps: pass (550 and 350)
   * - Smallest stagger gap, SS (``scripts/stagger.sh``)
     - 1.477 ns (top to eng0)
     - 1.429 ns (top to eng0); eng1 to eng2 1.498 ns
   * - Flat timing, ``func`` setup SS (``scripts/flat_timing.sh``)
     - -60 ps on the port path ``fab_in_data[192]``; engine ports +10 ps
     - -18 ps, ``u_merge/inst_ready[0]`` into engine 0's ``inst_data`` registers, since the merge branch is
       now 72 ps later and the engines are not
   * - Flat timing, hold ``func`` FF, ``shift`` FF, ``capture`` FF
     - -32, -28, -70 ps
     - -23, -18, -65 ps

The top's scan clock passes the same branch heads, so the pads also delay the top's latest register in
``shift`` by 48 ps, and the gap from the top to engine 0 shrinks by as much. The staging memories' write
data hold at FF (``u_fab_rx/data_q`` into ``u_slot1``), the worst ``func`` miss of the seventh run, no
longer shows, since the stage branch that launches it is now as late as the south free branch that clocks
the memories. The trial's layout, with mesh and fill hidden:

.. image:: images/slice_routed_balance.png
   :width: 600

The trial shows a database, not a run of the flow. The flow's next full run builds the tree and global route
as the seventh run did, then applies these actions. The release run on ``3de542e`` ended its global route
at the seventh run's figures (``func`` SS WNS -35.78 ps, TNS -42.48 ps, hold +9.27 ps).

The trial's sign-off also showed what drives the dispatch branch's spread (460.8 to 576.2 ps at SS). The
net of the dispatch tree's first level, ``clknet_1_1__leaf_clk_dispatch``, reaches its 13 leaf buffers
70 to 100 um from its driver, with 260 um of M4 and M5, at 245 to 331 ps of slew at SS on their inputs.
Two of them are the two pins over 320 ps, and one of its leaves carries ``u_dispatch/tag[6]``, the worst
test-mode hold at FF (-65.1 ps, with 138.6 ps in that leaf buffer). The fix step's clock repair looked only
at register clock pins. It now also takes the inputs of the tree's own buffers over 150 ps at SS
(``fix_clock_tree_slew_limit``; the fixed structure's cells aside), and it runs ahead of the balance, so
that the balance measures the tree as it will be routed. A net that the clock repair rewires is left out of
the balance's copy of the SPEF and estimated.

Tried without legalizing or routing on the same database (a session that runs the fix step's edits and
stops before legalizing), the clock repair gave 24 buffers, among them a BUFx8 at the centroid of the 13
leaf buffers. On its estimates the dispatch branch's mean fell from 489.7 to 433.1 ps. The balance then
gave 16 buffers (four at the dispatch gate, three at each of four other heads), which put the branch means
at 527.5 to 538.9 ps and the top at 530.1 ps against 528.9 ps for the engines. The port alignment found 34
port registers off the window instead of 344 and moved one. This order has not been routed: the next full
run is its test.
