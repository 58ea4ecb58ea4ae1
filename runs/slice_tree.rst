Slice clock structure
=====================

The earlier slice tree (runs/clock_trees.rst, runs/slice_route.rst) let the builder clone the root mux,
hung every gate at the root and padded each branch with BUFx4 chains to the latest one, the AXI branch at
1,027 ps. The top carried 0.8 to 1.0 ns of insertion at SS, the 5% derates on those chains cost setup and
hold at every port and boundary, and ``u_dispatch/idle[2]`` to ``idle[3]`` crossed two copies of the mux
with 157 ps of skew. ``flow/slice_tree.tcl`` builds the structure instead (Specification, Clock tree).

Trials
------

Five trials ran on the placement of the earlier flow (engine views of ``95a438a``), with 4 threads. Each
decided a change in the script.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Change
   * - 1
     - The mux could not be marked do-not-touch before its pins were moved (ODB-0370). The builder skips a
       net whose only loads are gates and buffers ("has 1 sinks"), and placement repair then cloned the
       trunk buffer and strung wire buffers from the mux. A delay chain placed toward one engine pair put a
       240 um wire on a BUFx4 and added 104 ps instead of 37.
     - The mark is set after the structure is built; the distribution to the branches is built by the
       script with equal stages; trunk delays stand together at the trunk's start with a strong last buffer.
   * - 2
     - With the free registers cut in groups of at most 200 um, four branches had 8 to 29 registers and
       needed 160 ps of trim.
     - Free registers form two branches, below the engines' top edge and in the north strip.
   * - 3
     - Trims of 18 ps a buffer overshot by up to 38 ps; branches then spread 497 to 519 ps.
     - Trims in rounds of about 25 ps a buffer.
   * - 4
     - The top's scan clock reached its registers at 778 ps, earlier than engine 2's buffered line
       (880 ps), so that engine could not be padded to it.
     - The top's scan clock lags by 250 ps at its port, and every engine line is buffered first.
   * - 5
     - Branch means 484.2 to 501.1 ps at SS, top and engines at 456.0 and 455.8 ps with the fitted wire
       figures; the review of this build gave C1 to C11 (Design review).
     - Supplies before the mark, the select cells' inputs repaired, latches on their engine's chain, the
       engines counted at their mean.

Flow runs
---------

The first run with the structure (flow of ``1e161b3`` with the gates left free of the do-not-touch mark,
8 threads) built the tree, balanced the top and the engines at 460.5 and 454.2 ps, and routed globally
with no overflow. Setup on global-route wires was -127.4 ps (TNS -4,262 ps) before any repair after global
route. The worst paths were the dispatch gate's enable (-127.4 ps, launched at 539 ps and captured at the
gate at 311 ps) and load data from the staging memories into ``u_dispatch`` (-98.7 ps). The repair round
that followed used the figures fitted to extraction. It found one setup miss where the global route had
shown 203, and the next global route read -244.2 ps (TNS -12,149 ps) with slews up to 1.07 ns in
``u_dispatch`` and ``u_fab_rx``. The run was stopped there, and the rounds went back to the scaled M3
estimate.

The hold repair after the tree ran in the merged mode with both corners loaded in that run. It inserted 686
buffers and ended on misses of -435 ps on the AXI registers' scan inputs, which a one-corner session does
not show (runs/slice_merged_mode.rst): the fast corner took the slow latency up to the AXI gate. The second
run (``7534d86``) repairs hold one corner a session. The slow session inserted 237 buffers and the fast one
2,560, ending at -22.1 ps (``axi_phase``) and -85.4 ps (a scan input in ``u_dispatch``) at FF. Global route
then read -135.5 ps (TNS -12,070 ps), again with no overflow. The fabric output registers now led the list
(``fab_out_data`` at -111.2 ps): their branch reached them at 458.6 ps against the clock's mean of 538 ps,
and three hold buffers for FF stood on ``fab_out_ready``. The branches had moved apart on global-route
wires, so the balance step at global route came back, now with entries at the structure's gates and free
buffers.

Routed run
----------

.. image:: images/slice_166e6a2.png
   :width: 600

The third run (flow of ``166e6a2``, 8 threads) kept the global route of the second with the balance step:
the branches stood at 493.3 to 525.2 ps on global-route delays and got one buffer each but the dispatch
branch's, and three repair rounds then read -154.0, -53.9 and -170.6 ps at their starts and -114.3 ps (TNS
-2,480 ps, no overflow) at the end. The rounds do not converge, because each one repairs on estimates for
the nets it changes, and the next global route finds other nets longer. The layout was routed in detail to
measure the structure on a routed layout, not as a closure attempt. The first detailed route stopped on
DRT-0222 at 14 clock leaf buffers that drove nothing after their registers had moved to other leaves; the
route stage now removes such buffers first (16 at the slice), and the second detailed route converged to 0
markers in 4,400 s.

.. code-block:: text

   fail setup/func/SS: -0.14782 ns (at least 0), u_dispatch/fetch_slot[3]$_SDFF_PN0_/QN to u_dispatch/load_data[82]$_DFF_P_/D; 47 of 4581 endpoints miss, by 4.339 ns in all
   fail hold/func/FF: -0.02603 ns (at least 0), fab_in_data[193] to u_fab_rx/data_q[193]$_DFF_P_/D; 174 of 4577 endpoints miss, by 0.7122 ns in all
   fail hold/shift/FF: -0.062236 ns (at least 0), fab_in_data[193] to u_fab_rx/data_q[193]$_DFF_P_/D; 420 of 6844 endpoints miss, by 5.215 ns in all
   fail slew/func/SS: 99 pins over; worst u_dispatch/place6363/A 0.6867 ns (at most 0.32)
   fail slew/func/TT: 83.492 ps (at most 60), u_fab_rx/data_q[221]$_DFF_P_/CLK; 17 of 2127 pins over
   fail port_skew/func/SS/clk: 0.052741 ns (at most 0.04685), u_fab_rx/data_q[221]$_DFF_P_/CLK at 0.5151, mean 0.4624; 6 of 545 port registers over
   clock_tree: PASS slow top - engine mean 7.2 ps (at most 25)
   clock_tree: FAIL slow branch mean spread 252.5 ps (at most 40)
   clock_tree: PASS slow top mean insertion 462.2 ps (at most 550)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``95a438a``
     - ``166e6a2``
   * - Setup, ``func`` SS
     - -312.7 ps, 236 endpoints, -8.50 ns
     - -147.8 ps, 47 endpoints, -4.34 ns
   * - Hold, ``func``
     - -102.9 ps SS, -74.4 ps FF
     - -2.3 ps SS, -26.0 ps FF
   * - Hold, ``shift`` and ``capture``
     - -180.5 ps SS
     - -57.6 ps SS, -62.2 ps FF
   * - Pins over 320 ps (SS)
     - 364, worst 1.33 ns
     - 99, worst 686.7 ps
   * - Clock-pin slew at TT
     - 79.6 ps, 26 pins
     - 83.5 ps, 17 pins
   * - Port registers outside the window
     - 1 (``axi_phase``, 71.3 ps)
     - 6 (``u_fab_rx``, 52.7 ps)
   * - Top's mean insertion, SS and FF
     - 938.2 and 557.4 ps
     - 462.2 and 291.0 ps
   * - Branch means apart, SS
     - 80.1 ps
     - 252.5 ps (56 ps without the three registers on the trunk)
   * - Die
     - 486.97 x 288.36 um
     - 478.33 x 286.20 um

The worst setup path launches at the fetch-slot select in ``u_dispatch``, which one BUFx3 drives to 51
loads at 287 ps, and then crosses a mux wire of 42 fF into ``load_data``. The hold misses are at the fabric
inputs at FF, where the fast session's hold buffers were measured against setup at FF only. The clock
script shows three registers left on the trunk net below the mux at 255.8 ps, more than 200 ps ahead of
the rest. The south free branch (62 registers, 508.3 ps) lags the merge branch (452.6 ps) by 56 ps on the
routed tree, which the balance step on global-route delays did not foresee.

Fourth run
----------

.. image:: images/slice_c6201f2.png
   :width: 600

The fourth run (flow of ``c6201f2``, 8 threads) rebuilt the slice from its power grid with the M7 straps
centred on the engines, the free groups split at the engine row's middle, the memories hung below the
builder's leaves, the structure's nets fixed during electrical repair, no clock-net repair after it, a
fanout limit of 20 and leaves of at most 16 registers within 30 um. Global route after the balance step and
three rounds read -12.4 ps (TNS -23 ps), against -114.3 ps before. The detailed router ended with no
violation in 4,091 s. Extraction of the routed database read setup at -62.0 ps (TNS -172 ps), and the
repair on the routed database (runs/slice_route_eco.rst) moved 125 cells to SLVT, after which no setup
path fails in any mode at any corner.

The first sign-off of this layout failed ``routing`` with 13,556 Min_Area markers on M2 and ``lvs`` on one
M2 segment: the repair stage had written the database after extracting it, which drops the detailed
router's patches. The stage now extracts and repairs in separate sessions, and the run was finished
again from the same routed database (the finish and stream were run by hand with the stage's recipe,
since ``grt.odb`` had been rebuilt and deleted after a stamp's date changed). Its sign-off is the one
recorded in runs/signoff.csv:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   OPEN  slack        46 of 54 items passed
           fail hold/func/FF: -0.030013 ns (at least 0), fab_in_data[240] to u_fab_rx/data_q[240]$_DFF_P_/D; 73 of 4577 endpoints miss
           fail hold/shift/FF: -0.068158 ns (at least 0), fab_in_data[240] to u_fab_rx/data_q[240]$_DFF_P_/D; 347 of 6844 endpoints miss
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 61 pins over; worst wire7956/A 0.5554 ns (at most 0.32)
   OPEN  clocks       14 of 18 items passed
           fail slew/func/TT: 118.81 ps (at most 60), u_fab_rx/data_q[246]$_DFF_P_/CLK; 20 of 2127 pins over
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 3269 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   FAIL  ir           2 of 3 items passed
           drop/VDD pass 1.314 % (at most 2), 9.2 mV at u_engine0 (56.562, 199.077)
           fail pending/*: nothing fails under the pending row denc_slice:ir: remove the row
   SIGNOFF FAIL denc_slice (not signed off): 24 passed; failed: ir; open: drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - ``166e6a2``
     - Fourth run
   * - Setup, every mode, SS to FF
     - -147.8 ps (``func`` SS)
     - met
   * - Hold, ``func``
     - -2.3 ps SS, -26.0 ps FF
     - met at SS, -15.3 ps TT, -30.0 ps FF (73 endpoints)
   * - Hold, ``shift`` and ``capture``
     - -57.6 ps SS, -62.2 ps FF
     - -60.5 ps SS, -64.2 ps TT, -68.2 ps FF (347 endpoints)
   * - Pins over 320 ps (SS)
     - 99, worst 686.7 ps
     - 61, worst 555.4 ps
   * - Clock-pin slew at TT
     - 83.5 ps, 17 pins
     - 118.8 ps, 20 pins
   * - Port registers outside the window
     - 6 (52.7 ps)
     - 6 (47.7 ps against 46.85 ps)
   * - Static drop, ``shift``
     - 2.428% VDD, 2.159% VSS
     - 1.313% VDD, 1.388% VSS
   * - Branch means apart, SS and FF
     - 252.5 ps (SS)
     - 39.4 and 47.7 ps
   * - Top against engines, SS and FF
     - 7.2 and 3.6 ps
     - 32.4 and 23.0 ps
   * - Top's mean insertion, SS and FF
     - 462.2 and 291.0 ps
     - 446.0 and 282.9 ps

The worst clock slew is on one leaf of the staging branch (``clknet_leaf_23_clk_stage``, 10 registers)
that spans 80 by 25 um, three times the builder's 30 um: the repair rounds after global route move port
registers to a leaf near their clock's mean up to 80 um away (``align_port_registers 20 80`` in
``flow/eco.tcl``), after the hold repair. The same moves put chain neighbours in ``u_fab_rx`` on
different leaves, which gives the ``shift`` hold miss from ``data_q[250]`` to ``data_q[211]/SI`` at TT.
The fabric input holds (``fab_in_data`` into ``u_fab_rx``) remain, since no step after global route
repairs hold at FF. The slew misses are on the fetch-slot select net in ``u_dispatch`` and one long-wire
repeater. The top now meets the engines 32.4 ps late at SS: the engines' clock pins are reached about 40 ps
earlier than in ``166e6a2`` (175 to 195 ps), while the trunk delay was set on estimates before routing.
The south free branch is still the latest, at 472.6 ps against 436.8 ps for the north one.

Fifth run
---------

.. image:: images/slice_2dca337.png
   :width: 600

The fourth run's sign-off misses trace to three causes, each read from its paths:

- One staging leaf (``clknet_leaf_23_clk_stage``) carried every fabric-input hold miss at FF in ``func``
  (7 of the 73 endpoints; -30.0 ps), in ``shift`` and ``capture`` (-68.2 ps), the ``shift`` miss at TT, the
  clock slew and the port skew. Its buffer and wire put 95 ps between the trunk and the registers, against
  about 30 ps on its neighbours, after the rounds after global route had moved port registers onto it from
  up to 80 um away.
- The other 65 ``func`` misses at FF were at the staging memories' write data (-19.4 ps), which no step after
  the tree repairs at FF. The sign-off's SDC reproduces these figures in a flow session on the sign-off
  parasitics; the flow's own SDC picks another reference register for the port delays and does not.
- The slew misses are on nets that global route and the detailed router take two to three times the length
  of the resizer's Steiner estimate, so ``repair_design`` leaves them: ``u_dispatch/net6363`` has 44.7 fF of
  global-route wire for a tree of about 90 um between ``u_dispatch`` and x = 146 um, and ``net8170`` runs
  from the band across the engine row to the top strip.

Trials at global route, each a whole run of ``flow/eco.sh`` from the same ``grt.odb`` (8 threads, func SS
setup as each round's global route reads it before the round repairs):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Round 1
     - Round 2
     - Round 3
     - Merged FF hold before and after the hold step
   * - a
     - port registers moved only within 15 um (none found a leaf), fast-corner hold step, post-legalization
       repair
     - -170.7 ps
     - -81.7 ps
     - -28.8 ps (TNS -35 ps)
     - -35.9 to -23.2 ps (188 buffers); the last report -63.5 ps setup
   * - b
     - as a, with moves within 30 um (16 moved)
     - -170.7 ps
     - -81.7 ps
     - -226.7 ps (TNS -956 ps)
     - -33.0 to -19.8 ps (26 buffers)
   * - c
     - as b, with the split clock drivers kept in place
     - -170.7 ps
     - -109.7 ps
     - -138.4 ps (TNS -2,370 ps)
     - not reached
   * - d
     - no moves, split drivers in place, fast-corner hold step and one more ``func`` round after it
     - -170.7 ps
     - -65.6 ps
     - -26.1 ps (TNS -26 ps)
     - -51.6 to -30.5 ps (14 buffers); the next round began at -281.2 ps (TNS -27.7 ns), and after it the
       merged report at FF read hold -84.2 ps and setup -33.2 ps

Two more trials on the same database, four threads, stopped after their first rounds: a 60 um wire-length
limit for ``repair_design`` inserted 4,917 buffers in 2,980 nets and then 1,203 more after legalization;
a buffer halfway to the far loads of each of the 31 nets that ``repair_design`` had left over the slew limit
gave 100 slew violations at the next global route, against 104 without, and setup 26 ps worse (-107.8 ps).

In run a the hold step stopped at -23.2 ps (RSZ-0064): the worst endpoint, ``u_slice_stats/drop_seen``,
is clocked through a split driver that the round had moved to its half's centroid, 82 ps behind its net at
FF, and the net above it carried 71.8 fF. The split drivers now stay beside the first.

The run of this record (flow of ``2dca337``, 8 threads) is trial d without its last two steps: no
port-register moves after the tree, split drivers in place, the engines' clock pins padded after the balance
step when the top leads them by 15 ps or more (10.4 ps here, so none), slew repaired again after legalizing,
and hold at FF reported in the merged mode but repaired only with the tree. Its first four sessions are
those of trial d.

Global route after the three rounds read -163.8 ps at SS (TNS -1,114 ps), against -26.1 ps where the third
round began: one path from staging slot 3's memory through two long wires (``rd_out[81]`` drives 49.5 fF,
379.6 ps in the next AO222; ``u_dispatch/wire12495`` drives 42.7 fF, 256.5 ps in the next AO21) into
``u_dispatch/load_data[81]``, then 29 endpoints of ``u_out_fifo/fab_out_data`` at about -20 ps. Pins over
the slew limit: 42 (worst ``u_dispatch/_1391_/B``, 532.9 ps). Merged-mode hold at FF: -51.0 ps
(``u_clk_rst/axi_phase``). Each round's repair leaves new long nets whose global-route wires are two to
three times the estimate, so the rounds do not converge: setup at the start of rounds one to three and
after them read -170.7, -65.6, -26.1 and -163.8 ps. Detailed routing was started on this state, which is not
near timing closure, since no further global-route iteration fitted in the session.

The detailed router ended with no violation in 3,932 s on 8 threads. The routed wires were kinder than the
global routes: extraction read setup at -39.6 ps (TNS -1,026 ps) and no pin over the slew limit at SS, and
the repair on the routed database moved 258 cells to SLVT, none kept by the hold guard at SS or FF, after
which the flow's own report read -3.4 ps at SS in ``func`` and merged-mode hold at FF of -40.2 ps, at the
staging memories' write data and three top lockup latches.

.. code-block:: text

   reports/route_eco_0_swap_func_slow.txt   wns max -39.57, tns max -1026.00
   route eco: round 0, 258 cells to SLVT, 0 kept for hold
   reports/route_eco_1_report_func_slow.txt wns max -3.36, tns max -3.36
   reports/route_eco_2_report_merged_fast.txt   worst slack min -40.23

Sign-off of the fifth run (recorded in runs/signoff.csv):

.. code-block:: text

   OPEN  slack        44 of 54 items passed
           fail setup/func/SS: -0.003357 ns (at least 0), u_stage_ctrl/u_slot3/u_ram/rd_out[81] to u_dispatch/load_data[81]$_DFF_P_/D; 1 of 4581 endpoints miss
           fail hold/func/FF: -0.025677 ns (at least 0), u_dispatch/load_data[203]$_DFF_P_/QN to u_scan_lockup_9_0/D; 82 of 4577 endpoints miss
           fail hold/shift/FF: -0.037757 ns (at least 0), clk_axi_en to u_clk_rst/axi_phase$_DFF_P_/D; 291 of 6844 endpoints miss
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 35 pins over; worst wire7956/A 0.5386 ns (at most 0.32)
   OPEN  clocks       15 of 18 items passed
           fail slew/func/TT: 129.05 ps (at most 60), u_stage_ctrl/queue[5]$_DFFE_PP_/CLK; 33 of 2127 pins over
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 3269 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   SIGNOFF OPEN denc_slice (not signed off): 25 passed; open: drc, slack, clocks, electrical

``scripts/drc_markers.py`` places all 3,269 markers on the engines' fakeram7_128x64 pin stripes (1,610 VDD,
1,659 VSS). Own checks on this layout: ``scripts/clock_tree.sh`` fails (top against engines 28.3 ps at SS,
branch spread 43.9 ps at FF), ``scripts/flat_timing.sh`` fails (``func`` setup -6 ps, hold to -38 ps at FF),
``scripts/scan_flush.sh``, ``scripts/stagger.sh`` (smallest gap 1.508 ns), ``scripts/idle_ratio.sh``
(7.99%), ``scripts/slvt_share.sh`` (0.3% of cells), ``scripts/level_figures.sh`` and the bump file check pass.
The shift-mode drop and the IR maps were not run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (``c6201f2``)
     - Fifth run (``2dca337``)
   * - Setup, every mode, SS to FF
     - met
     - -3.4 ps, one endpoint (``func`` SS)
   * - Hold, ``func`` FF
     - -30.0 ps (73 endpoints)
     - -25.7 ps (82 endpoints)
   * - Hold, ``shift`` and ``capture`` FF
     - -68.2 ps (347 endpoints)
     - -37.8 ps (291 endpoints)
   * - Pins over 320 ps (SS)
     - 61, worst 555.4 ps
     - 35, worst 538.6 ps
   * - Clock-pin slew at TT
     - 118.8 ps, 20 pins
     - 129.1 ps, 33 pins
   * - Port registers outside the window
     - 6 (47.7 ps)
     - none
   * - Top against engines, SS and FF
     - 32.4 and 23.0 ps
     - 28.3 and 19.6 ps
   * - Branch means apart, SS and FF
     - 39.4 and 47.7 ps
     - 34.8 and 43.9 ps
   * - Static drop, ``func``
     - 1.314% VDD, 1.388% VSS
     - 1.314% VDD, 1.388% VSS

Sixth run
---------

The build folder was lost with the machine, so the sixth run (8 threads) rebuilt both levels from the
committed files. The engine's rebuild reproduced its sign-off of ``39d652e`` exactly (SIGNOFF PASS, setup
+7.8 ps, hold +12.6 ps, 221,840 um of wire). The slice's flow up to global route is the fifth run's with one
change: the balance after global route counts the engines' registers at the mean of their view's shortest
and longest tree path (``block_insertion``), as the tree stage and ``scripts/clock_tree.sh`` do.

.. code-block:: text

   grt_eco.log   clock balance: own registers 498.5 ps, block registers 459.8 ps
                 (the engines' clock pins get chains of about 31 ps)
                 clock balance: own registers 573.4 ps, block registers 565.9 ps  (placement estimates)

Global route, func at SS as each round's global route reads it before the round repairs:

.. list-table::
   :header-rows: 1

   * - Session
     - WNS
     - TNS
     - Hold (SS)
     - Pins over the slew limit
   * - balance
     - -144.4 ps
     - -8,442 ps
     - +30.5 ps
     - 172
   * - round 1
     - -168.3 ps
     - -4,653 ps
     - +21.5 ps
     - 162
   * - round 2
     - -56.5 ps
     - -3,797 ps
     - +30.4 ps
     - 133
   * - round 3
     - -5.0 ps
     - -10 ps
     - +3.3 ps
     - 45
   * - last global route
     - -22.5 ps
     - -988 ps
     - +13.0 ps
     - 27

The merged-mode report at FF after the rounds read hold -54.0 ps. The rounds took 17 minutes and the
detailed route 33 (from 35 and 65 minutes in the fifth run); the route ended with no violation. The
repair on the routed database follows in runs/slice_route_eco.rst (sixth run).

Seventh run
-----------

The engine's timing views now carry its extracted wires (``2c391f6``, runs/slice_route_eco.rst, probes of
the sixth run), so the tree stage and the balance after global route see the engines' registers 270 to
322 ps after their pins at SS instead of 200 to 256 ps. Two runs (8 threads up to the tree, 6 after) started
from the same synthesis and engine views, and differ only in the slice's SDC: run A set the 320 ps transition
limit on every pin from placement on, so that ``repair_design`` buffered the load bus into the engines there;
run B, the SDC of the sixth run, left those nets to the routed database.

.. code-block:: text

   run A  grt_eco.log  clock balance: target 630.3 ps
                       clock balance: own registers 635.5 ps, block registers 558.7 ps
                       clock balance: own registers 670.7 ps, block registers 674.2 ps
   run B  grt_eco.log  clock balance: target 542.6 ps
                       clock balance: own registers 529.8 ps, block registers 503.0 ps
                       clock balance: own registers 611.0 ps, block registers 597.8 ps

Global route, func at SS as each round's global route reads it before the round repairs (pins over 320 ps
counted once each):

.. list-table::
   :header-rows: 1

   * - Session
     - Run A WNS
     - Run A TNS
     - Run A pins over
     - Run B WNS
     - Run B TNS
     - Run B pins over
   * - balance
     - -203.5 ps
     - -6,573 ps
     - 489
     - -421.2 ps
     - -52,989 ps
     - 139
   * - round 1
     - -287.4 ps
     - -4,244 ps
     - 508
     - -423.2 ps
     - -52,065 ps
     - 155
   * - round 2
     - -88.4 ps
     - -4,315 ps
     - 199
     - -169.0 ps
     - -2,382 ps
     - 62
   * - round 3
     - -202.7 ps
     - -7,117 ps
     - 121
     - -2.6 ps
     - -7 ps
     - 42
   * - last global route
     - -172.2 ps
     - -1,127 ps
     - 138
     - -35.8 ps
     - -42 ps
     - 36

The merged-mode report at FF read hold -102.9 ps in run A and -48.9 ps in run B. Run A's worst path at the
last global route runs from ``u_dispatch/fetch_slot[3]`` through the load-data select into
``u_dispatch/load_data[238]``: its leaf clock arrives 149 ps after the capturing one's, a BUFx5 on the
select takes 276 ps behind an input slew of 570 ps, and an AO21x1 drives 13 fF of wire in 246 ps. Run A
placed 3,236 buffers in placement's repairs against 3,779 in run B, and the two placements differ from the
first repair on; which of run A's buffers pushed the dispatch logic apart was not isolated. Run B's worst are the load data from the staging
memories into ``u_dispatch`` (-35.8 ps), as in the sixth run. Run A was stopped after its detailed route,
since its last global route was far from met; run B went on to the routed repair, where the fix step judges
the engine inputs on extracted wires. The committed SDC applies the limit from the routed database on
(``0bf2cef``), which gives run B's flow.

On their estimates both balances put the top's registers well above the specification's 550 ps mean
insertion at SS: the engines' registers sit about 300 ps behind their pins, and the chains at the pins and the
branch pads stack on that. Routed and extracted, run B's top mean is 474.9 ps at SS, with the engines' 55.2 ps
later (runs/slice_route_eco.rst, seventh run).
