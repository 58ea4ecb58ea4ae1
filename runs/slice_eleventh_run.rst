Eleventh slice run: the builder's buffers at their loads, port budgets read on wires
====================================================================================

The eleventh run rebuilds the slice from its clock tree (``make slice-final`` at 8 threads, flow of
``5defee5``); synthesis, floorplan, power grid and placement are the ninth run's, whose stamps ``make``
found unchanged, and the engine and its views are release 1.0's. Against the ninth run it carries:

- The clock-slew repair of the routed repair gives each cluster of pins over the limit a buffer of its own
  (``aba24f2``), with the steps' settings as simplified in ``9d91558`` and ``a3ca7a5``. A tenth run with this
  change alone, the routed repair on the ninth run's routed database, was stopped in its second step's
  detailed route when this run's route stage started, and nothing of it was measured.
- The tree stage moves the builder's buffers to the centroid of their loads, deepest level first, with the
  first level beside the branch's gate or buffer (design review C22).
- The tree stage and the global-route repair read the wires before the SDC, so that the port budgets count
  from the register that sign-off chooses (C20).
- The global-route repair no longer delays the engines' clock pins against the top on global-route wires,
  which read the top 72 to 80 ps late (C17); the routed balance alone sets that.

The tree stage
--------------

On the ninth run's tree database (placement estimates), 23 of the builder's 184 buffers stood 20 to 86 um
from the centroid of their loads. The builder places them on the points of an H-tree over each branch's box,
and legalizing moved those that landed on a memory to its edge:

.. code-block:: text

   far clkbuf_3_3_0_clkcore_free0_net   85.8 um from its 14 loads' centroid (3.2 125.5), at 80.0 116.4
   far clkbuf_1_0_0_clk_stage           67.3 um from its 11 loads' centroid (81.9 20.8), at 146.3 17.8
   far clkbuf_2_0__f_clk_dispatch       59.9 um from its 8 loads' centroid (47.1 33.2), at 74.0 66.2

On the ninth run's routed database the routed clock-slew repair had put a BUFx4 beside such far loads 25
times. ``clkfix0_24_clkbuf_1_0_0_clk_stage``, at (56.0, 42.7) um behind ``clkbuf_1_0_0_clk_stage`` at x
146.3 um, cost 113 ps at SS, and the 78 registers below it, fabric data registers (``u_fab_rx/data_q[85]``,
the ninth run's worst port register, among them), arrived at 709 to 718 ps, against 614 to 617 ps for the stage branch's leaves along the south edge east of x 130 um. The dispatch branch's registers are two groups on either
side of staging slots 1 and 2 (x 37 to 73 um and 134 to 182 um); its gate stood at x 146.3 um, the slots' east
edge, and drove the builder's first buffer at x 74.2 um through 72 um of wire.

A first try moved every buffer, the first level too, to the centroid of its loads. It left the dispatch
branch as it was (registers at 550.2 ps before trimming, ninth run 555.3 ps): the ICGx1 still drove 72 um to
its first buffer, 112 ps from the branch's entry to that buffer's output. With the first level beside its
gate or buffer (``reports/cts_latency.txt`` and the stage's log):

.. list-table::
   :header-rows: 1

   * - Placement estimates, SS
     - Ninth run
     - Eleventh run
   * - dispatch branch, entry and registers before trimming
     - 275.5, 555.3 ps
     - 274.0, 458.8 ps
   * - other branches' registers before trimming
     - 403.6 to 483.0 ps
     - 402.9 to 449.9 ps
   * - ``clk`` registers' mean, 10% and 90%, max
     - 508.1, 495.5, 527.9, 550.5 ps
     - 485.2, 473.9, 498.7, 531.3 ps
   * - ``clk`` registers' mean at FF
     - 311.6 ps
     - 301.5 ps
   * - port registers with no leaf in reach of their clock's mean
     - 69
     - 1

The builder's 184 buffers: 48 moved, the farthest 86.4 um. With the dispatch branch no longer the latest,
the engines' registers (484.7 ps) were later than the top's, and the tree stage put its delay in the top's
trunk.

Global route
------------

The global-route repair's first try stopped in its fast report step: it read the SDC before global routing
and again on the wires, and OpenSTA cannot replace an input delay with a reference pin (``core_rst_n`` in the
merged mode). It now reads the SDC once, after the wires. Global route ended without overflow (560,731 um of
wire; ninth run 555,262 um).

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Ninth run
     - Eleventh run
   * - ``func`` setup at SS before the repair (stage report, SDC read before the wires)
     - -70.5 ps
     - -226.4 ps
   * - ``func`` setup at SS after the balance and repair
     - -43.5 ps
     - -8.9 ps
   * - hold in the merged mode at FF after them
     - -58.4 ps
     - -59.9 ps
   * - the engines' clock pins against the top's registers
     - padded from 525.2 to 597.2 ps
     - 501.9 against 568.6 ps, left to the routed balance

The stage report before the repair (``reports/grt.txt``) still comes from a session that reads the SDC
before any wires (``flow/grt.tcl``, which the engine shares). It chose a port reference register that
arrives at 601.7 ps on the wires, against a capture register of the stage branch at 497.9 ps, and its -226.4
ps is the fabric input ``fab_in_last`` into ``u_stage_ctrl/slot_free[2]`` through that reference. The
repair's sessions, which read the wires first, end at -8.9 ps.

The detailed route reached 0 violations in 1,550 s (ninth run: 2,200 s).

Routed repair
-------------

Step 0 (``fix merged slow {clock}``) found 5 clock pins over the limit (ninth run: 25): four are the engines'
clock pins, each now driven by a BUFx4 beside it, and one a pin of the south free branch.

Step 1 (``fix merged slow {balance ports signal design}``) measured the branches on extracted wires:

.. code-block:: text

   route fix: branch round 0, clkcore_free0 542.5 ps, 0.0 ps before 542.5 ps
   route fix: branch round 0, clkcore_free1 516.8 ps, 25.7 ps before 542.5 ps
   route fix: branch round 0, u_clk_rst/u_dispatch_gate/u_icg 489.9 ps, 52.6 ps before 542.5 ps
   route fix: branch round 0, u_clk_rst/u_stage_gate/u_icg 511.0 ps, 31.5 ps before 542.5 ps
   route fix: branch round 0, u_clk_rst/u_merge_gate/u_icg 516.5 ps, 26.0 ps before 542.5 ps
   route fix: branch round 0, u_clk_rst/u_axi_gate/u_icg 492.7 ps, 49.8 ps before 542.5 ps
   route fix: balance round 0, own registers 537.8 ps, block registers 531.4 ps
   port registers: 3 moved toward their clock's mean, 42 with no leaf in reach

It added 7 balance buffers (ninth run: 21) and 418 slew buffers on long signal nets. Step 2 (``swap func
slow``) moved 142 cells to SLVT (ninth run: 157). Step 3 (``fix merged fast``) put 216 delay cells at the 72
lockup latches, as before, and 519 hold cells at 415 endpoints, in three rounds to no endpoint under the
10 ps margin, none kept back by setup at SS (ninth run: 824 cells at 754 endpoints, 24 kept back).

The routed repair's reports after the finish's extraction (``reports/route_eco_4`` and ``route_eco_5``):
``func`` at SS met setup and read hold +16.6 ps; the merged mode at FF met setup (+43.7 ps) and read hold
+10.0 ps. The finish took 5,210 s at 8 threads (ninth run: about 6,500 s).

Sign-off
--------

A subset of sign-off on the layout (``signoff run signoff/denc_slice.toml --only
parasitics,slack,clocks,electrical`` into a folder of its own, not recorded) passed every item of
``slack``, ``clocks`` and ``electrical``; each of the first two failed only on its pending row, which no
longer had a miss under it, and the rows went:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Ninth run
     - Eleventh run
   * - Setup, every mode and corner
     - -8.5 ps (``func`` SS, one endpoint)
     - met
     - met
   * - Hold, ``func`` SS, TT, FF
     - -3.0, -21.5, -33.1 ps
     - met at each
     - +16.6, +12.4, +10.0 ps
   * - Hold, ``shift`` and ``capture`` SS, TT, FF
     - -25.7, -56.0, -71.4 ps
     - -0.3 ps (1 endpoint), -15.0 ps (8), -31.1 ps (65 of 6,844)
     - +11.7, +11.1, +10.0 ps
   * - Pins over 320 ps, loads over their limit
     - 2 (331.9 ps, a clock net), none
     - none, none
     - none, none
   * - Clock-pin slew at TT
     - 2 pins over, 79.1 ps
     - 2 pins over, 100.6 ps
     - none over, 43.2 ps (``u_slice_stats/drop_seen``)
   * - Port registers outside the window (SS, TT, FF)
     - 1 (``axi_phase`` 57.4 ps at SS)
     - 92, 80, 21
     - 0, 0, 0 (worst ``u_stage_ctrl/slot_free[3]`` 40.3 ps early at SS, limit 46.85 ps)

``scripts/clock_tree.sh`` (the subset's parasitics):

.. code-block:: text

   clock_tree: PASS slow top - engine mean 18.0 ps (at most 25)
   clock_tree: PASS slow branch mean spread 24.1 ps (at most 40)
   clock_tree: PASS slow top mean insertion 544.0 ps (at most 550)
   clock_tree: PASS fast top - engine mean 15.9 ps (at most 25)
   clock_tree: PASS fast branch mean spread 12.9 ps (at most 40)
   clock_tree: PASS fast top mean insertion 342.1 ps (at most 350)

The clock tree meets every target of the specification for the first time on a routed slice; its pending
row went. ``scripts/stagger.sh`` (the subset's netlist and parasitics, every register counted):

.. code-block:: text

   corner group clock            rise  earliest    latest  gap to next
   slow   top   scan_clk_top    0.000     0.902     1.105   1.716 ns to eng0
   slow   eng0  scan_clk_eng0   2.000     2.821     3.046   1.774 ns to eng1
   slow   eng1  scan_clk_eng1   4.000     4.820     5.036   1.717 ns to eng2
   slow   eng2  scan_clk_eng2   6.000     6.753     6.970   1.918 ns to eng3
   slow   eng3  scan_clk_eng3   8.000     8.888     9.035   1.867 ns to top
   fast   top   scan_clk_top    0.000     0.550     0.696   1.768 ns to eng0
   stagger: PASS

The whole sign-off of the slice was then recorded (``signoff run signoff/denc_slice.toml --record -j 11``),
with the shift-mode power and drop run beside it. The first recorded run, from a work tree whose parent
folder held no lock, ended SIGNOFF OPEN with ``lock`` not applicable; it was run again with the lock in
place (the pending rows and flow files those of ``a9b94dc``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  slack        54 of 54 items passed, 79 s
   PASS  clocks       18 of 18 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 578 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  routing      6 of 6 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 1191 s
   OPEN  drc          3 of 4 items passed, 1605 s
           fail rule/M4.W.3: 2430 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN denc_slice (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures change against the ninth run in ``runs/signoff.csv``: hold slack +10.0 ps (was -31.1
ps), cell area 2,394.3 um2 (2,376.2), wire 534,630 um (534,146), power 297.2 mW (297.6). The shift-mode run
read 283.1 mW and 1.313% VDD, 1.388% VSS of drop. ``scripts/drc_markers.py`` places all 2,430 M4.W.3 markers
on ``fakeram7_128x64`` pin shapes, none off them (engine 0: 490, engine 1: 489, engine 2: 584, engine 3:
867). The project's own checks on the run's data:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/flat_timing.sh`` (the subset's netlist and extraction)
     - PASS in every mode at SS and FF: ``func`` setup met (``u_merge/inst_ready[0]`` into engine 0's
       ``u_emit/inst_data`` +37 ps, ninth run -25 ps), ``func`` hold +17 ps at SS and +10 ps at FF, ``shift``
       and ``capture`` hold +15 and +12 ps at SS, +10 ps at FF
   * - ``scripts/clock_tree.sh``
     - PASS (figures above)
   * - ``scripts/stagger.sh``
     - PASS, 1.716 ns at SS; doc/scan_chains.rst regenerated from this run
   * - ``scripts/scan_flush.sh`` (slice)
     - PASS, 24 chains of 987 to 992 flops
   * - ``scripts/slvt_share.sh``
     - PASS, slice with four engines 0.2% of cells, top logic 1.3%
   * - ``scripts/level_figures.sh``
     - PASS, die 478.332 x 286.200 um, channels 10.812 um
   * - ``scripts/xcheck.sh``
     - PASS
   * - ``scripts/idle_ratio.sh``
     - PASS, 7.62% (ninth run: 8.40%)
   * - ``scripts/ir_maps.sh`` (slice)
     - worst 9.197 mV VDD and 9.718 mV VSS in ``func`` against 14.0 mV; maps in runs/images/ir

``make handoff`` (4 threads) then wrote both levels' views from this run's build and read each back: the
slice's GDS with its four engines, its LEF (478.332 x 286.200 um, 690 signal pins), its netlists, Liberty
and SPEF at SS, TT and FF (21,202 of 21,235 nets annotated, the 33 others without load or wire) and an SDC for
each of ``func``, ``shift`` and ``capture``.

The engine's views and the slice's edges
----------------------------------------

The ninth run's flat timing missed ``func`` setup by 25 ps on ``u_merge/inst_ready[0]`` into engine 0, a
path that the slice's sign-off, timing the engine by its view, found met by +47.2 ps. The view's setup arc
at ``inst_ready`` is one value (72.1 ps at SS), written with ideal input edges, since the views' SDC leaves
out the driving cell. An engine session on the engine's final netlist and the view's extraction at SS, with
the views' constraints and the input transition at ``inst_ready`` set by hand, reads the setup slack from
that pin to ``u_emit/inst_data[123]``:

.. code-block:: text

   inst_ready input transition   0.0 ps: setup slack 79.9 ps
   inst_ready input transition  60.0 ps: setup slack 58.9 ps
   inst_ready input transition 100.0 ps: setup slack 48.7 ps
   inst_ready input transition 174.5 ps: setup slack 34.7 ps

At the 174.5 ps edge that the ninth run's slice delivered, the view reads this input 45 ps more kindly than
the engine's netlist, most of the 72 ps between the two figures; the rest was not traced. Hold reads
pessimistically the same way. The eleventh run meets the path flat (+37 ps), but the views do not bound it
(design review C23, open).

The layout, with mesh and fill hidden (``flow/floorplan_image.py`` on the run's ``final.def``):

.. image:: images/slice_eleventh_run.png
   :width: 600

The run's row is in runs/README.rst (slice eleventh run).
