Eighth slice run: routed balance, latch delay and hold at the endpoints
=======================================================================

Both runs of this record start from release 1.0's routed slice (``route.odb`` of ``3de542e``; every stage up
to detailed routing is unchanged since, and the stamps of ``make`` confirmed it). Only the routed repair and
the finish ran again, at 8 threads. The engine is release 1.0's.

Run A: the repair as committed after the release, with latches and hold added
-----------------------------------------------------------------------------

Run A began at ``a9dc08c`` (``make slice-final``). The repair's sessions source ``flow/route_fix.tcl`` and the
settings when each starts, so its fast step ran with ``77d944e``'s latch delay and hold at the endpoints.
Every step before that one behaves the same at both commits.

Step 0 (``fix merged slow``), from the routed database of release 1.0:

.. code-block:: text

   route fix: branch round 0, u_clk_rst/u_dispatch_gate/u_icg 433.1 ps, 96.7 ps before 529.8 ps
   ...
   route fix: branch round 4, u_clk_rst/u_dispatch_gate/u_icg 529.0 ps, 0.8 ps before 529.8 ps
   route fix: balance round 0, own registers 530.1 ps, block registers 528.9 ps
   port registers: 1 moved toward their clock's mean, 34 with no leaf in reach
   route fix: 16 balance buffers, 24 clock buffers, 567 slew buffers, 0 hold cells; ... 1058 nets to route again
   [INFO DRT-0267] cpu time = 04:45:43, elapsed time = 00:40:33, memory = 19845.10 (MB), peak = 22105.25 (MB)

Step 1 (``swap func slow``) read ``func`` setup at SS on the extraction of step 0's database as -106.32 ps
(TNS -11,203 ps), and moved 985 cells to SLVT in its eight rounds. Step 2 (``fix merged fast``) put 216 delay
cells ahead of 72 lockup latches and 254 hold cells at 242 endpoints. It left 56 endpoints under the margin
that it could not pad, since it padded instance pins only. A separate session on the database that the step
started from found 61 output ports among the endpoints under the margin, all ``fab_out_data`` (56 in
``func`` and 5 in the test modes); the worst read -1.08 ps, with the SDC read first, as the step read it.
The step's session was killed by the kernel's out-of-memory killer at the end of its detailed route
(27.7 GB resident), while run B's first sessions and the analysis sessions below ran beside it. The run
therefore has no final database. From then on, no other large session ran beside a detailed route.

Two findings came from run A's databases:

- The clock pins of ``u_stage_ctrl/queue[2]`` and ``queue[14]`` read 84.7 and 84.9 ps at TT on the
  extraction after step 0, against 60 ps. Step 0 judged them under its limit before its reroute.
- The swap step's -106 ps was not real. A session that reads the SDC before any parasitics, as every session
  of the repair did, chooses the port budgets' reference register on clock arrivals without wires. On step 1's
  database it chose ``u_dispatch/load_data[34]``, which arrives at 676.5 ps with the wires, against a mean of
  548.8 ps. Read in sign-off's order, wires first, the reference is ``u_slice_stats/finished[42]`` at 588.5 ps:

  .. code-block:: text

     SDC first:   chosen clk,u_dispatch/load_data[34]$_DFF_P_/CLK 676.465515   wns max -83.57   tns max -4337.89
     wires first: chosen clk,u_slice_stats/finished[42]$_SDFF_PN0_/CLK 588.527466   wns max 0.00   tns max 0.00

  The 0.00 is the top group's lockup latches, which borrow time; no endpoint misses (design review C20).

Run B: the same repair with the wires read first
------------------------------------------------

Run B is ``9b3a1a1``: run A's repair, plus three changes. The fast step repairs clock-pin slew again (at SS)
before its latches and hold. The hold at the endpoints also pads output ports. Every session reads the
extraction before its SDC and again after it.

Step 0 read ``func`` setup at SS as -4.3 ps on the merged constraints before its edits, then made the same
edits as run A's step 0. The swap step read -22.13 ps (TNS -102.8 ps) on its extraction and moved 184 cells to
SLVT in one round; no failing path had a cell left to swap after it. The fast step:

.. code-block:: text

   route fix: clock net clksplit1_clkbuf_3_7_0_clkcore_free0_net_net, 2 pins over the limit at slow, 2 loads to clkfix2_1_clksplit1_clkbuf_3_7_0_clkcore_free0_net (BUFx4_ASAP7_75t_L)
   route fix: latches, 216 delay cells at 72 lockup latches
   route fix: pin hold round 0, 443 endpoints under 10.0 ps at fast, 443 cells, 0 kept by setup at slow
   route fix: pin hold round 1, 12 endpoints under 10.0 ps at fast, 12 cells, 0 kept by setup at slow
   route fix: pin hold round 2, 3 endpoints under 10.0 ps at fast, 3 cells, 0 kept by setup at slow
   route fix: pin hold, 458 cells at 444 endpoints, 0 out again for setup
   route fix: 0 balance buffers, 1 clock buffers, 0 slew buffers, 216 latch clock cells, 458 hold cells; ... 1122 nets to route again

The hold cells stand at 200 fabric data registers (``u_fab_rx/data_q``, the test modes' input hold), 190
write data pins of the output memories, and 68 other endpoints. The staging memories' write data needed none:
the balance puts the stage branch that launches it as late as the branch that clocks the memories. The
detailed route of the fast step reached 0 violations (3,803 after its first pass). The run
finished at 10:08 UTC.

Sign-off of run B, ``signoff run signoff/denc_slice.toml --only parasitics,slack,clocks,electrical`` into a
folder of its own (``SIGNOFF PARTIAL``, not recorded):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run B
   * - Hold, ``func`` SS, TT, FF
     - -3.0, -21.5, -33.1 ps
     - +27.6, +16.9, +6.7 ps
   * - Hold, ``shift`` and ``capture`` SS, TT, FF
     - -25.7, -56.0, -71.4 ps
     - +16.1, +12.3, +6.7 ps
   * - Setup, ``func`` SS, TT, FF
     - -8.5 ps (one endpoint), met, met
     - -1,102.7 ps (39 endpoints), -600.5 ps (23), -351.5 ps (16), worst ``fab_in_data[81]`` into
       ``u_fab_rx/data_q[81]``
   * - Pins over 320 ps (SS)
     - 2, 331.9 ps (a clock net)
     - 54, worst ``u_fab_rx/data_q[88]/D`` at 1,593 ps
   * - Loads over their limit
     - none
     - 11, worst ``holdpad2_317_u_fab_rx_data_q_88_$_DFF_P__D/Y`` at 58.8 fF against 23.0 fF
   * - Clock-pin slew at TT
     - 2 pins over, 79.1 ps
     - none over, worst 51.0 ps
   * - Port registers outside the window
     - ``axi_phase`` 57.4 ps (SS)
     - 5 at SS (worst ``u_stage_ctrl/slot_free[1]`` 72.9 ps early), 3 at TT, ``axi_phase`` 49.0 ps at FF

Diagnosis of the setup and slew misses. The hold cells at the fabric data registers sit within 17.2 um of the
pin they drive (674 new cells, 3.5 um on average, none moved more than 20 um). The nets around them were
routed far longer than that: the net from ``holdpad2_317`` to ``u_fab_rx/data_q[88]/D`` extracts at 58.3 fF,
about 300 um of wire, and the fabric input nets ahead of the cells at 500 to 1,000 ps of slew. The cells went
among the fabric data registers, and every net through them was routed again; the step's global route ended
with congestion (GRT-0115), which the flow allows so that the detailed router can resolve local overflow. The cells fixed hold in every mode at every corner;
their wires cost 1.1 ns of setup. The step is therefore not usable as it stands: the fabric inputs' hold is to
be given with fewer cells where the nets have room, or at its cause, the test modes' input reference (design
review C16).

A second fault showed in the fast step's log: 2,000 warnings (the limit) of the form

.. code-block:: text

   [WARNING STA-1651] build/flow/denc_slice/eco/route_eco_2_balance.spef line 1054573, u_fab_rx/data_q\[214\]$_DFF_P_ not connected to net net10871.

The SPEF copy that keeps a padded pin's wire renames the pin on its net. It looked the instance up without
escaping the dollar sign that the SPEF writes (``u_fab_rx/data_q\[214\]\$_DFF_P_``), and the pin without
escaping its brackets (``wd_in\[5\]``). Every rename at a register or memory pin was skipped without a word,
so the hold rounds timed those nets with the pin that had left them; the clock pads of the balance, at gate
and buffer pins, were renamed. ``d31adc8`` escaped both and made the copy stop when an instance it is to
rename is not in the SPEF.

Run C (``d37338d``, hold cells left off the paths from input ports) stopped on that new check in its fast
step, after the same step 0 and swap as run B:

.. code-block:: text

   route fix: latches, 216 delay cells at 72 lockup latches
   route fix: pin hold round 0, 240 endpoints under 10.0 ps at fast, 240 cells, 0 kept by setup at slow
   Error: route_eco.tcl, 80 balance SPEF: u_fab_rx/pair_slot\[3\]$_SDFFE_PN0P_ is not in build/flow/denc_slice/eco/route_eco_2.spef

The database gives instance names with their brackets already escaped (``u_fab_rx/pair_slot\[0\]$_SDFFE_PN0P_``),
so ``d31adc8`` escaped them twice; and the SPEF writes pin names as they are (``*27042:wd_in[30]``), so its
escaping of the pin broke the memory pins' renames, which had worked in run B. The copy now takes escapes
off an instance name before it escapes brackets and dollar signs, and leaves pin names as they are. The fast
step's latches and hold rounds were run again without routing on run C's database (a session that read
the SDC first, so its endpoint counts differ from the flow's): 216 latch cells, then 297, 14 and 3 hold
cells in three rounds, and no STA-1651 warning, where run B's log had reached the 2,000 limit.

``scripts/clock_tree.sh`` on run B (the sign-off subset's parasitics):

.. code-block:: text

   slow   u_clk_rst/u_dispatch_gate/u_icg                     327    560.4    596.2    643.9
   slow   top registers 2133, mean 548.9, 10% 530.8, 90% 575.4 ps
   slow   engine registers mean 522.2 ps, top - engine 26.7 ps, branch mean spread 65.7 ps
   clock_tree: FAIL slow top - engine mean 26.7 ps (at most 25)
   clock_tree: FAIL slow branch mean spread 65.7 ps (at most 40)
   clock_tree: PASS slow top mean insertion 548.9 ps (at most 550)
   clock_tree: PASS fast top - engine mean 23.4 ps (at most 25)
   clock_tree: FAIL fast branch mean spread 52.8 ps (at most 40)
   clock_tree: PASS fast top mean insertion 341.9 ps (at most 350)

The balance in step 0 brought the dispatch branch to 529.0 ps on its SPEF copy, in which the dispatch tree's
first-level net, rewired by the clock repair just before (a BUFx8 for its 13 leaf buffers), was estimated.
Routed, that branch reads 596.2 ps: the estimate of the rewired net was 67 ps short, and the four balance
buffers on the dispatch gate overshoot by as much. The balance is to measure a rewired net once it is routed,
or the tree repair is to run a step ahead of it.

``scripts/stagger.sh`` on run B (the sign-off subset's netlist and parasitics, every register counted):

.. code-block:: text

   corner group clock            rise  earliest    latest  gap to next
   slow   top   scan_clk_top    0.000     0.899     1.211   1.603 ns to eng0
   slow   eng0  scan_clk_eng0   2.000     2.815     3.037   1.787 ns to eng1
   slow   eng1  scan_clk_eng1   4.000     4.824     5.044   1.729 ns to eng2
   slow   eng2  scan_clk_eng2   6.000     6.772     6.994   1.894 ns to eng3
   slow   eng3  scan_clk_eng3   8.000     8.888     9.035   1.864 ns to top
   fast   top   scan_clk_top    0.000     0.562     0.755   1.701 ns to eng0
   stagger: PASS

Against release 1.0's data measured the same way (1.454 ns top to eng0 at SS), eng0's earliest edge moves
from 2.591 to 2.815 ns, since its lockup latches no longer set it, and the top's latest moves from 1.137 to
1.211 ns with the balance.

The layout of run B, with mesh and fill hidden:

.. image:: images/slice_eighth_run.png
   :width: 600

The signed-off product remains release 1.0.
