Ninth slice run: fabric input pins spread, clock repair ahead of the balance
===========================================================================

The ninth run rebuilds the slice from its floorplan (``make slice-final`` at 8 threads); synthesis and the
engine are release 1.0's, whose stamps ``make`` found unchanged. It carries three changes against the eighth
run B:

- The slice's plan places the 267 fabric input pins one by one, in bus order and 0.57 um apart, from the
  first staging slot's write pins (34.3 um) to the last slot's (187.2 um). ``place_pins`` had packed them as
  one group into 25 um of the south edge (104.0 to 129.6 um), and the fabric data registers, the six BUFx2
  hold buffers that the repairs before routing put on each of their paths, and in run B the routed repair's
  200 delay cells, crowded into that corner of the band (design review C21).
- The routed repair's clock-slew repair is a step of its own, routed before the balance measures the tree
  (``9b8a343``, C17), and its hold at the endpoints covers paths from input ports again (``1160daa``).
- The tree builder no longer clones a branch head (see below).

Floorplan to global route
-------------------------

The first try of the tree stage stopped on the structure's own check:

.. code-block:: text

   clock structure: clkcore_free0 at 129774 116068 for 65 registers
   [INFO CTS-0010]  Clock net "clkcore_free0_net" has 24 sinks.
   Error: slice_tree.tcl, 347 clock structure: 1 loads on the trunk: clone_1_clkcore_free0

The tree builder clones the driver of each clock net it is given when the net's loads form clusters far
apart, unless the driver is fixed. With the pins spread, the south free branch's 65 registers lay in two
such clusters, and the copy of its buffer hung on the trunk beside the six branch heads. The branch heads
(gates and free buffers) are now fixed while the builder runs, and a clone stops the stage.

The tree stage then ran through. The dispatch gate now stands at (112.1, 64.4) um, where release 1.0 had it
at (95.3, 99.6) um, and its branch reaches its registers 280 ps after its entry (release 1.0: 200 ps), so the
other branches are padded to it and the top's mean insertion on placement estimates rises
(``reports/cts_latency.txt``):

.. list-table::
   :header-rows: 1

   * - ``clk`` registers, placement estimates
     - Release 1.0
     - Ninth run
   * - mean at SS
     - 479.9 ps
     - 508.1 ps
   * - mean at FF
     - 301.2 ps
     - 311.6 ps
   * - dispatch branch, entry and registers at SS
     - 295.5, 496.0 ps
     - 275.5, 555.3 ps

The fabric data paths now stay beside their own pins. Each still runs through its input buffer and six hold
buffers; on the routed database, 142 of the 256 paths from ``fab_in_data`` keep all seven within 5 um of
their register (release 1.0: 9, whose paths ran back and forth across the 35 by 10 um box), and in the others
the register stands further up, towards a staging channel, with the buffers spread along the way. Global route ended without overflow
(555,262 um of wire). Against release 1.0 at the same points:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Release 1.0
     - Ninth run
   * - ``func`` setup at SS before the repair
     - -417.0 ps
     - -70.5 ps (engines' instruction data into ``u_merge/high_word``)
   * - ``func`` setup at SS after the clock padding and repair
     - -35.8 ps
     - -43.5 ps
   * - hold in the merged mode at FF after them
     - -48.9 ps
     - -58.4 ps

The detailed route reached 0 violations in 36 minutes (release 1.0: 48 minutes).

Routed repair
-------------

Step 0 (``fix merged slow {clock}``) gave 25 BUFx4 to clock nets with pins over the limit, 16 of them in the
south free branch (``clkcore_free0``), and routed its 50 changed nets again; the step took 35 minutes, most
of it in the detailed router.

Step 1 (``fix merged slow {balance ports signal design}``) measured every branch on extracted wires. The
latest branch was now the south free branch, and the balance padded the others up to it:

.. code-block:: text

   route fix: branch round 0, u_clk_rst/u_merge_gate/u_icg 502.3 ps, 101.8 ps before 604.1 ps
   ...
   route fix: branch round 4, u_clk_rst/u_dispatch_gate/u_icg 600.4 ps, 3.7 ps before 604.1 ps
   route fix: balance round 0, own registers 598.3 ps, block registers 584.1 ps
   route fix: balance round 1, own registers 598.3 ps, block registers 610.9 ps
   port registers: 43 moved toward their clock's mean, 218 with no leaf in reach
   route fix: 21 balance buffers, 0 clock buffers, 426 slew buffers, ...

The south free branch holds every register below the engine row's middle that no gate clocks (69 loads on
the routed database): the top group's 24 lockup latches at the west edge (x 1 to 3 um, y 125 um), the
staging queue and slot flags (x 172 to 181 um), the four staging memories' clocks (y 11 um, x 1 to 187 um),
the core reset synchronizer (x 237 um), the dispatch idle and given flags (x 185 um, y 125 um) and the merge's
waiting flags (x 375 um). One buffer feeds loads spread over 375 by 115 um, five to six stages deep, so
this branch arrives last and sets the top's insertion: the settings never split it (``free_group_width``
480 um, the die's width).

Step 2 (``swap func slow``) read ``func`` setup at SS on step 1's extraction as -2.06 ps, with the wires read
before the SDC, and moved 157 cells to SLVT in one round (run B: -22.13 ps, 184 cells). Step 3 (``fix merged
fast``):

.. code-block:: text

   route fix: latches, 216 delay cells at 72 lockup latches
   route fix: pin hold round 0, 739 endpoints under 10.0 ps at fast, 736 cells, 3 kept by setup at slow
   route fix: pin hold round 1, 120 endpoints under 10.0 ps at fast, 115 cells, 5 kept by setup at slow
   route fix: pin hold round 2, 25 endpoints under 10.0 ps at fast, 1 cells, 24 kept by setup at slow
   route fix: pin hold round 3, 24 endpoints under 10.0 ps at fast, 0 cells, 24 kept by setup at slow
   route fix: pin hold, 824 cells at 754 endpoints, 28 out again for setup

The 24 endpoints left under the margin all had positive hold (1.7 to 5.7 ps), fabric data registers and
output FIFO registers whose setup slack at SS kept the guard. The repair's reports after the finish's
extraction (``reports/route_eco_4`` and ``route_eco_5``): ``func`` at SS met setup and hold (+14.1 ps); the
merged mode at FF met setup and read hold -31.2 ps at ``u_fab_rx/data_q[194]`` (20 endpoints). The whole
finish took 109 minutes at 8 threads.

Sign-off
--------

A subset of sign-off on the ninth run's layout (``signoff run signoff/denc_slice.toml --only
parasitics,slack,clocks,electrical`` into a folder of its own, not recorded), against release 1.0 and the
eighth run B:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Eighth run B
     - Ninth run
   * - Setup, every mode and corner
     - -8.5 ps (``func`` SS, one endpoint)
     - -1,102.7 ps (``func`` SS, 39 endpoints)
     - met
   * - Hold, ``func`` SS, TT, FF
     - -3.0, -21.5, -33.1 ps
     - +27.6, +16.9, +6.7 ps
     - met at each
   * - Hold, ``shift`` and ``capture`` SS, TT, FF
     - -25.7, -56.0, -71.4 ps
     - +16.1, +12.3, +6.7 ps
     - -0.3 ps (1 endpoint), -15.0 ps (8), -31.1 ps (65 of 6,844)
   * - Pins over 320 ps, loads over their limit
     - 2 (331.9 ps, a clock net), none
     - 54 (1,593 ps), 11
     - none, none
   * - Clock-pin slew at TT
     - 2 pins over, 79.1 ps
     - none over, 51.0 ps
     - 2 pins over, 100.6 ps (``u_fab_rx/data_q[194]``)
   * - Port registers outside the window (SS, TT, FF)
     - 1 (``axi_phase`` 57.4 ps at SS)
     - 5, 3, 1
     - 92, 80, 21 (worst ``u_fab_rx/data_q[85]`` 70.2 ps late at SS)

The worst test-mode hold path ends at ``u_fab_rx/data_q[194]``, which stands at (148.0, 52.7) um in the
staging channel. Its clock comes from ``clkfix3_4_clkbuf_leaf_16_clk_stage``, a BUFx8 that the FF step's
clock repair put at the centroid of the far loads of a staging leaf, at (92.8, 9.5) um: 98 um of wire, 100.6
ps of slew at TT. The port-register misses are the fabric data registers: spread along their pins over
153 um, they hang on the staging branch's leaves, whose nets run 40 to 100 um in the band, and the routed
alignment found no leaf in reach for 218 of the port registers it looked at. The electrical check passes; its
pending row was removed.

``scripts/clock_tree.sh`` (the subset's parasitics):

.. code-block:: text

   clock_tree: PASS slow top - engine mean 11.0 ps (at most 25)
   clock_tree: PASS slow branch mean spread 26.5 ps (at most 40)
   clock_tree: FAIL slow top mean insertion 599.2 ps (at most 550)
   clock_tree: PASS fast top - engine mean 12.8 ps (at most 25)
   clock_tree: PASS fast branch mean spread 24.8 ps (at most 40)
   clock_tree: FAIL fast top mean insertion 362.4 ps (at most 350)

The balance holds for the first time on a routed slice; the insertion fails because the south free branch
sets the level every other branch is padded to (see the routed repair above).

``scripts/stagger.sh`` (the subset's netlist and parasitics, every register counted):

.. code-block:: text

   corner group clock            rise  earliest    latest  gap to next
   slow   top   scan_clk_top    0.000     0.951     1.246   1.615 ns to eng0
   slow   eng0  scan_clk_eng0   2.000     2.860     3.089   1.764 ns to eng1
   slow   eng1  scan_clk_eng1   4.000     4.853     5.081   1.707 ns to eng2
   slow   eng2  scan_clk_eng2   6.000     6.789     7.012   1.898 ns to eng3
   slow   eng3  scan_clk_eng3   8.000     8.910     9.060   1.891 ns to top
   fast   top   scan_clk_top    0.000     0.592     0.759   1.728 ns to eng0
   stagger: PASS

The whole sign-off of the slice was then recorded (``signoff run signoff/denc_slice.toml --record -j 11``,
at ``f64dede``, whose flow files are those of ``9b52820``, with the pending rows brought to the subset's
figures and the electrical row removed), and the shift-mode power and drop run beside it:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 73 s
   OPEN  slack        48 of 54 items passed, 74 s
   OPEN  clocks       12 of 18 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 547 s
   PASS  routing      6 of 6 items passed, 666 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 958 s
   OPEN  drc          3 of 4 items passed, 1403 s
           fail rule/M4.W.3: 2430 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN denc_slice (not signed off): 26 passed; open: drc, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures change against release 1.0 in ``runs/signoff.csv``: setup slack 0 (was -8.5 ps), hold
slack -31.1 ps (was -71.4 ps), cell area 2,376.2 um2 (2,427.9), wire 534,146 um (591,348), power 297.6 mW
(298.6). ``scripts/drc_markers.py`` places all 2,430 markers on ``fakeram7_128x64`` pin shapes (1,198 on VDD,
1,232 on VSS). The project's own checks on the run's data:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_flush.sh`` (slice)
     - PASS, 24 chains of 987 to 992 flops
   * - ``scripts/slvt_share.sh``
     - PASS, slice with four engines 0.2% of cells, top logic 1.4%
   * - ``scripts/level_figures.sh``
     - PASS, die 478.332 x 286.200 um, channels 10.812 um
   * - ``scripts/stagger.sh``
     - PASS, 1.615 ns at SS; doc/scan_chains.rst regenerated from this run
   * - ``scripts/clock_tree.sh``
     - FAIL on the top's insertion only (599.2 / 362.4 ps)
   * - ``scripts/xcheck.sh``
     - PASS
   * - ``scripts/ir_maps.sh`` (slice)
     - worst 9.200 mV VDD and 9.719 mV VSS in ``func`` against 14.0 mV; maps in runs/images/ir
   * - ``scripts/idle_ratio.sh``
     - PASS, 8.40% (release 1.0: 8.10%)
   * - ``scripts/flat_timing.sh``
     - FAIL: ``func`` setup -25 ps at SS (TNS -0.75 ns) on ``u_merge/inst_ready[0]`` into engine 0's
       ``u_emit/inst_data`` registers, which the slice's sign-off (the engine by its Liberty view) finds met;
       ``func`` hold -8 ps at FF (fabric inputs); ``shift`` -29 ps and ``capture`` -31 ps at FF

The flat session's worst setup path leaves ``u_merge/inst_ready[0]`` at 639.8 ps, runs through a fanout
buffer of 20 loads (171 ps of slew) and ``place5577`` (BUFx3), whose 30.6 fF net reaches engine 0's input
hold buffer at 140 ps of slew after 100 ps, and inside the engine fans out to 46 enables of
``u_emit/inst_data`` (1,480.9 ps at the register). The slice's sign-off times the same pin against the
engine's Liberty view and finds it met. The same path in a ``func`` session at SS on the sign-off's netlist
and extraction ends at the pin ``u_engine0/inst_ready`` at 1,087.9 ps with 174.5 ps of slew; the view's
setup there is 72.1 ps against the engine's ``clk`` pin at 1,224.7 ps, for a slack of +47.2 ps. Flat, the
path runs 393.0 ps further inside the engine and misses by 25 ps, so the view reads this pin 72 ps more
kindly than the engine's own netlist does. Whether that comes from the view's tables at a 174.5 ps edge or
from the derates, which the view's single arcs do not carry over the engine's internal paths, was not
traced in this session, and the path is not fixed.

The 65 endpoints that miss hold in ``shift`` at FF, listed by a session on the sign-off's netlist and FF
extraction with the shift constraints: 58 are ``u_fab_rx/data_q`` pins (``D`` from the fabric inputs and
``SI`` from the chains), 6 ``u_slice_stats/count`` and 1 ``u_stage_ctrl/queue``. The fabric data registers
are the same ones that stand late against ``clk``'s mean in the ``clocks`` check: a capture clock 50 to 70 ps
late adds that much to every hold requirement into them. The FF step's hold cells could not cover it at
these registers, since a delay cell costs about twice its FF delay at SS (``fix_hold_cells``) and their setup
slack at SS was 31 to 44 ps, under the guard once padded (24 endpoints left at 1.7 to 5.7 ps in the step's
own measure, before its reroute). So the late leaves of the fabric data registers are the common cause of
the test-mode hold misses and of the port-register misses; the next step is to clock those registers from
leaves at ``clk``'s mean, which the routed alignment could not reach (218 port registers with no leaf in
reach).

What the run decided
--------------------

- The spread fabric pins answer the eighth run B's failure: the routed repair's hold cells at the fabric
  inputs routed clean (no overflow, 0 router markers), setup is met everywhere and no pin is over its slew
  or load limit. The run's sign-off is SIGNOFF OPEN with 26 checks passing, against release 1.0's FAIL.
- The clock repair routed ahead of the balance lets the balance hold on the routed layout (26.5 ps between
  branch means, 11.0 ps between top and engines at SS), the first routed slice within both.
- Left open, each with its cause: the test modes' input hold at FF (C16, the scan clock's reference path),
  the top's insertion set by the south free branch (never split by region), the fabric data registers' leaves
  (late against ``clk``'s mean, one clock pin 98 um from its buffer), and the boundary path from
  ``u_merge/inst_ready[0]`` into engine 0 that flat timing finds 25 ps short.

The layout, with mesh and fill hidden:

.. image:: images/slice_ninth_run.png
   :width: 600

A trial after the run: the south free branch split by region
------------------------------------------------------------

The tree stage was run once more on the ninth run's placement with ``free_group_width`` at 160 um instead
of 480 um, in a scratch folder and without routing (judged on placement estimates, as the stage itself
reports). The free registers then form 11 branches (4 to 202 registers each), and the distribution from
the trunk needs 3 buffers to each of 15 branch heads (ninth run: 2 to each of 6). Every branch entry comes
25 to 75 ps later, the dispatch branch stays the latest (590.3 ps, against 555.3 ps), and the top's mean on
placement estimates rises from 508.1 to 555.4 ps at SS. Splitting the free branch alone therefore does not
bring the insertion under 550 ps; the dispatch branch's 280 ps from its gate to its registers and the
distribution's depth set it. The setting stays at 480 um.

After the run: the clock-slew repair by clusters
------------------------------------------------

The FF step's clock repair gave all pins over the limit on a net one buffer at their centroid, which put
``u_fab_rx/data_q[194]`` 98 um from its new buffer. From ``aba24f2`` the pins over the limit form clusters of
at most ``fix_clock_cluster_reach`` (30 um) around their centroids, each with a buffer of its own. Tried
without legalizing or routing on the database and extraction that the ninth run's FF step started from
(``route_eco_2.odb``, ``route_eco_3.spef``), the repair alone gives 10 buffers where the run gave 6; the
staging leaf ``clknet_leaf_16_clk_stage``, whose ten pins went to one BUFx8, now gets three buffers (for 1, 1
and 8 pins). A tenth run of the routed repair and finish alone, on the ninth run's routed database, was
started with it.
