Slice route
===========

.. image:: images/slice_final.png
   :width: 500

The slice of commit ``fe6079d`` was placed over the routed engine's views, given its tree as described in
clock_trees.rst, routed and streamed with the four engines' GDS (8 threads).

.. code-block:: text

   clock gates: round 4, target 736.3 ps, 2 branches padded
   clock balance: own registers 763.0 ps, block registers 751.6 ps
   clk      slow  registers 2043  min 426.7  mean 762.5  max 842.8  10% 751.6  90% 777.9
   clk_axi  slow  registers   70  min 753.2  mean 755.8  max 758.0

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Notes
   * - clock tree, after repair
     - -26.1
     - -2,294
     - output FIFO data registers behind ``fab_out_ready``
   * - global route, no repair
     - -210.8
     - -19,265
     - ``slice_stats`` counters and ``dispatch`` load data on global-route wires; overflow 0

The first attempt at this stage repaired setup and hold on global-route wires, as the engine's flow does.
Setup repair took the slice from -142.8 ps to +2.1 ps, and hold repair inserted 42 buffers in 16 minutes,
after which the incremental global route ran for more than 40 minutes without finishing and was stopped. Hold
repair there chased clk to clk_axi misses of up to 474 ps that exist only in a session holding two corners
(clock_trees.rst). The slice therefore keeps the repair made with its tree, and the misses that global-route
wires add stand until a repair on the routed, extracted database is in the flow.

Detailed routing converged from 5,563 markers after the first pass to none, and the stream merged the four
engines' GDS. The first whole sign-off run of the slice gave, among the checks finished when this record was
written:

.. code-block:: text

   fail setup/func/SS: -0.10379 ns, u_dispatch/idle[2] to u_dispatch/idle[3]; 227 of 4557 endpoints miss, by 6.881 ns in all
   fail hold/func/SS: -0.10438 ns, u_slice_stats/count[171] to u_axil_regs/axi_rdata[11]; 272 of 4553 endpoints miss
   fail hold/shift/SS: -0.22851 ns, axi_rst_n to u_clk_rst/u_axi_sync/sync_q[0]; 411 of 6844 endpoints miss
   fail slew/func/SS: 448 pins over; worst u_scan_lockup_20_3/CLK 1.399 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst u_dispatch/_0851_/Y 97.31 fF (at most 92.16)
   fail macros: 96 of 2574 macro inputs differ from the synthesised netlist: u_engine3/scan_in[0] ...

The setup misses are the ones global-route wires added (above). The hold misses between ``clk`` and
``clk_axi`` are real at one corner too: the hold repair with two corners loaded saw them 450 ps worse and
gave up on them. The scan clock nets were never given a tree, because the tree is built in ``func`` where
they are held low, so the lockup latches see the raw port slew. The engines' ``scan_in`` pins differ from the
synthesized netlist because the chains are stitched into them, which the configuration does not yet list as
inserted. Each stands in ``signoff/pending``.

The drop analysis of the same run, fed at the bump points of ``signoff/denc_slice.bumps.toml``, gave 6.29%
on VDD at engine 1 and 13.3% on VSS at engine 3, against the top's 2%. Flat timing of both levels with their
parasitics (``scripts/flat_timing.sh``) agrees with the slice's own run within a few ps and shows the
engine boundary's worst paths: instruction data into ``merge`` (-63 ps setup) and load data into engine 0
(-76 ps hold) at SS. Both scan flushes pass on the final netlists. The stagger misses at the top group,
whose lockup latches sit on the untreed scan clock at 0.05 ns while its registers arrive up to 1.15 ns after
the edge.

The whole run ended after 38 minutes, most of it in the DRC deck, with no marker beyond the kit's stock
ones, an LVS trace without opens or shorts, the bench passing on the final netlist, mutants at 27 of 30 and
19 of 20, and 296.3 mW in ``func`` with the four engines at their own run's power:

.. code-block:: text

   SIGNOFF FAIL denc_slice (not signed off): 7 passed; open: equiv, rtl, structure, crossings, ir, slack,
   clocks, electrical, levels, record

Every other failure of that run was a pending row written before the run, since removed.

Repair trials after the first run
---------------------------------

Two ways of repairing the slice on realistic wires were tried on the first run's layout (4 threads) and
left out of the flow.

An ECO on the routed database extracted the wires, padded the early clock branches, and repaired slew,
load, setup and hold in sessions by mode and corner. The timing looked right on the extracted wires with
the new cells unrouted:

.. code-block:: text

   clock sources: u_clk_rst/u_merge_gate/u_icg   939 registers, 647.4 to 663.1 ps, mean 654.8
   clock sources: u_engine0                      block, mean 755.1
   [INFO RSZ-0038] Inserted 228 buffers in 270 nets.
   setup    final ... WNS 7.690 ps
   hold     0 | -46.652 ... final | 10.058

Its incremental global route of the 985 changed nets ran for 26 minutes in ``mazeRouteMSMD`` (a stack
taken with gdb) and was stopped; a whole global route of the changed nets with congestion allowed took 13
seconds. The detailed route that followed reported 343,363 markers at 30% of its first pass, since it
routed every net again, and was stopped.

Repair on global-route parasitics, session by session, reached the same maze stage from inside the
resizer: each repeater of ``repair_design`` routed its nets again through the incremental router, and the
first repair had not finished after ten minutes. The padding of the clock branches on global-route delays
works without the resizer and stays in the flow. On the second placement it found the AXI branch about
190 ps behind the others:

.. code-block:: text

   clock sources: u_clk_rst/u_merge_gate/u_icg   939 registers, 813.0 to 856.5 ps, mean 843.9
   clock sources: u_clk_rst/u_axi_gate/u_icg      70 registers, 1024.0 to 1030.0 ps, mean 1027.3
   clock sources: u_engine1                      block, mean 794.4
   clock balance: target 1027.3 ps

Second run and sign-off
-----------------------

The picture at the top of this record shows this second run's layout, where M8 and M9 cover most of the
die. The slice of commit ``95a438a``'s flow (``make signoff``, 8 threads) was placed over the signed-off engine's
views, with the rebuilt grid (M8 and M9 straps 2.0 um wide at 6.25 um pitch, M7 aligned to the engines'
middles), the scan clock chains and the clock padding after global route. Detailed routing took 64 minutes
and ended with no marker; the stream merged the four engines.

.. code-block:: text

   scan clocks: top registers at 1306.6 ps
   scan clocks: u_engine0 registers 1313.7 ps, latches 1294.9 ps
   scan clocks: u_engine2 registers 1403.7 ps, latches 1360.2 ps
   [INFO DRT-0199]   Number of violations = 0.
   ir     drop/VDD 1.2377 %, drop/VSS 1.3693 % (func, at most 2); 0.420% VDD and 0.582% VSS (shift)
   slack  setup/func/SS -0.31273 ns, u_dispatch/idle[2] to u_dispatch/idle[3]; 236 of 4581 endpoints miss
          hold/func/SS -0.10292 ns, fab_in_data[76] to u_fab_rx/data_q[76]
          hold/shift/SS -0.18049 ns, u_axil_regs/axi_rdata[21] to u_slice_stats/count[248] SI
   drc    rule/M4.W.3: 3076 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   SIGNOFF FAIL denc_slice (not signed off): 23 passed; failed: ir, drc, levels, record;
          open: slack, clocks, electrical

The failures of ``ir``, ``levels`` and ``record`` are pending rows that nothing fails under any more, since
removed: the drop passes in both modes, the engine's run now passes, and the run wrote its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup, ``func`` SS
     - -103.8 ps, 227 endpoints
     - -312.7 ps, 236 endpoints
   * - Hold, ``func`` SS and FF
     - -104.4 ps, -63.4 ps
     - -102.9 ps, -74.4 ps
   * - Hold, ``shift`` and ``capture`` SS
     - -228.5 ps
     - -180.5 ps
   * - Slew over 320 ps (SS)
     - 448 pins, 1.40 ns at the lockup latches
     - 364 pins, 1.33 ns at the root mux copy's select pins
   * - Scan clock trees
     - none
     - every scan clock, every latch under 60 ps
   * - Drop, ``func`` VDD and VSS
     - 6.29%, 13.3%
     - 1.238%, 1.369%
   * - Drop, ``shift`` VDD and VSS
     - 6.25%, 13.4%
     - 0.420%, 0.582%
   * - DRC markers beyond the stock rules
     - 0
     - 3,076 (M4.W.3)
   * - Power, ``func``
     - 296.3 mW
     - 296.5 mW

The setup miss grew because nothing repairs the slice after its tree: the worst path leaves
``u_dispatch/idle[2]`` through a 251 ps AO221 and long wires that reach the capture pin with 0.67 ns of slew.
The padding after global route lined the branches up at the AXI branch's 1027 ps, so hold between branches
improved in the test modes, while the fabric inputs' hold, measured from the mean register, is unchanged.
The DRC markers lie inside the engines' memory columns, in pairs 0.216 um apart. The slice's deck draws
only the slice's own black-box SRAMs as their LEF pins, not the ``fakeram7_128x64`` inside the engines, so the
engine grid's via enclosures over those memories stand alone on M4 there. The engine's own deck draws them
and found no marker in its whole run or in a second draw of windows (``--seed 7``, 314 s).

The slew misses at the copy of the root mux come from its select pins: the test-mode inverter and the scan
clock AND gate drive both copies of the mux across the die without a buffer, on nets that the tree builder
leaves alone and that are constant in every mode's timing.

Repair after global route
-------------------------

.. image:: images/slice_grt_repair.png
   :width: 500

The picture is the placement of the flow of ``8571e40`` after its last repair round.

The slice's misses above come from wires that the placement estimate does not see. The worst path's last
net had 27 fF estimated and 48 fF on global-route wires, and its slew at the capture pin went from 210 ps to
500 ps. The incremental global router still stalls on this layout, so each repair round in
``flow/eco.tcl`` routes the whole layout globally, reads the global-route parasitics over placement
estimates scaled by 1.5, repairs, and leaves the measure to the next round's global route (doc/flow.rst,
Repair after global route). Figures are at SS on global-route parasitics, each at the start of the named
session, before its repair.

.. code-block:: text

   (first repair round, flow of 8571e40)
   clock balance: target 1027.3 ps
   clock pads: clksel_clone_1_u_clk_rst_u_clk_mux__4__A2, 8 buffers
   clock nets: clknet_3_3_0_clk_core split, 7 of 13 loads to a second driver
   port registers: 5 moved toward their clock's mean, 8 with no leaf in reach
   [INFO RSZ-0034] Found 253 slew violations.
   [INFO RSZ-0038] Inserted 418 buffers in 243 nets.
   [INFO RSZ-0032] Inserted 133 hold buffers.
   (last global route, flow of 8571e40)
   wns max -101.10
   tns max -1100.92
   u_fab_rx/data_q[155]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1833.73 1934.83 -101.10 (VIOLATED)
   u_slice_stats/finished[28]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1116.77 1093.87  -22.90 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Session
     - Trial 1 (``e867902``)
     - Trial 2 (``3595f72``)
     - Flow of ``8571e40``
   * - after the tree, no repair
     - -281.2 ps, TNS -2,199 ps, hold -193.0 ps
     - same
     - same
   * - 1, ``func`` SS (after the padding)
     - -310.1 ps, TNS -13,070 ps, hold -100.7 ps
     - same
     - same
   * - 2, ``func`` SS
     - -104.3 ps, TNS -3,854 ps, hold -20.1 ps
     - -70.6 ps, TNS -9,561 ps, hold -27.8 ps
     - same as trial 2
   * - 3, ``func`` SS
     - -124.2 ps, TNS -283 ps, hold -16.9 ps
     - -143.2 ps, TNS -542 ps, hold -47.8 ps
     - same as trial 2
   * - 4
     - ``func`` SS: -40.5 ps, TNS -231 ps, hold -16.5 ps
     - ``func`` FF: setup met, hold -53.3 ps
     - the last global route, ``func`` SS: -101.1 ps, TNS -1,101 ps, hold -22.9 ps
   * - 5
     - ``func`` FF: -36.5 ps, hold -46.2 ps
     - ``shift`` SS: hold -87.5 ps
     -
   * - later
     - after hold rounds in ``shift`` and one in ``capture`` (-222.5 ps), ``func`` SS: -1,172.3 ps, TNS
       -54,815 ps
     - after two ``shift`` rounds, the global route did not end in 26 minutes
     -

Trial 1 buffered both select nets of the root mux's copies and ran four ``func`` rounds at SS, one at FF, two
in ``shift``, one in ``capture`` and a last one in ``func``. The -1,172 ps at the last one is put down to the
``capture`` round, whose hold buffers sit on functional paths whose setup its session does not time. Trial 2
left the scan clock's net to the copies alone and dropped ``capture``. Its global route after the two
``shift`` rounds stayed in FastRoute's maze stage (a stack taken with gdb) until it was stopped, and so did
the one after the FF round in a rerun that ended with it, 15 minutes in. The flow therefore keeps three
``func`` rounds at SS.

On the flow of ``8571e40`` the last global route (no congestion report, which the router writes only on
overflow) leaves 61 pins over the 320 ps slew limit, against 344 after the padding; the worst are still the
scan clock's inputs of the root mux's copies (1.67 ns), whose net the flow leaves unbuffered. The worst setup
endpoints are now fabric input registers (``u_fab_rx/data_q[155]``, -101.1 ps), whose paths carry 420 ps of
outside delay and the hold buffers of the earlier rounds, then ``dispatch``'s load registers (-36.2 ps). Hold
misses by up to 22.9 ps at the statistics counters. The same layout timed on global-route wires in its other
sessions (one mode and corner each) gives hold -53.3 ps in ``func`` at FF, -90.1 ps and -68.0 ps in ``shift``
at SS and FF, and -202.1 ps in ``capture`` at SS, with setup met in all of them. Detailed routing is started
only with timing nearly met, so this layout was not routed in detail.

Setup does not settle between rounds: a repair that clears its own estimate (-31.6 ps after session 1 of trial
1) leaves -70 to -140 ps on the next global route, and a late round can make the endpoint worse by its own
measure (session 4 of trial 1 went from -40.5 ps to -127.1 ps in the resizer's report). Through the rounds the
endpoint that stays is ``u_dispatch/idle[3]``. Its launch register sits under one copy of the root mux and its
capture register under the other, and in the routed slice of ``95a438a`` the launch clock arrived 157 ps after
the capture clock (1.033 ns against 0.875 ns at SS). Hold at the fabric inputs needs a round at FF, and
shift-mode hold a round in ``shift``, that the global router can take.