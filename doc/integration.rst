Integration notes
=================

The slice ``denc_slice`` is delivered as one hard block, placed four times on the chip. It holds four
instances of the hard block ``denc_engine``, four fakeram7_256x256 and two fakeram_256x128 memories of its
own, routes signals up to M7 and carries its supply on M8 and M9. Its ports, registers and resets are
specified in Interface of the delta-encode slice, and its design in Delta-encode slice specification. This
note gives what chip integration needs beyond them.

Every figure names the run (commit) that made it. The views that integration receives are those of release
1.0 (``3de542e``, runs/release_1_0.rst): the engine at 110.916 x 139.320 um, signed off, and the slice around
it at 478.332 x 286.200 um, not signed off (README, Open). Both are at the outline of RTL freeze. Figures of
``95a438a`` belong to the earlier, larger layouts and are kept where no newer run exists.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/denc_engine/`` and
``build/handoff/denc_slice/`` from each level's routed database (``build/flow/LEVEL/final.odb``). Each
corner is written in one OpenROAD session and each mode in another, and every file is also a make target of
its own. In the table, LEVEL is ``denc_engine`` or ``denc_slice``, CORNER is ``slow``, ``typical`` or
``fast`` (the kit's SS, TT and FF) and MODE is ``func``, ``shift`` or ``capture``.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - Written by
     - Read back by
   * - Layout
     - ``build/handoff/LEVEL/LEVEL.gds``
     - a copy of the level's ``final.gds``, which KLayout streams from the routed DEF with the kit's cell
       GDS and, at the slice, the engine's GDS
     - KLayout: a single top cell, and at the slice four placed engines with their layout
   * - Abstract
     - ``build/handoff/LEVEL/LEVEL.lef``
     - ``write_abstract_lef`` in the typical session, with the whole outline obstructed on every routing
       layer up to M6 (engine) or M9 (slice)
     - OpenROAD with the kit's technology LEF: outline, signal pins, a POWER and a GROUND pin,
       obstructions
   * - Netlist
     - ``build/handoff/LEVEL/LEVEL.v``
     - ``write_verilog`` in the typical session, without the cells that have supply pins only (fill,
       decap, taps)
     - OpenROAD, linked against the kit's LEFs, the memories' and at the slice the engine's abstract
   * - Physical netlist
     - ``build/handoff/LEVEL/LEVEL_physical.v``
     - ``write_verilog -include_pwr_gnd`` in the typical session, every cell with its supply connections,
       for LVS
     - as the netlist
   * - Timing model (Liberty)
     - ``build/handoff/LEVEL/LEVEL_CORNER.lib``
     - ``write_timing_model`` in the corner's session, with the parasitics extracted there, once at
       each input edge of 5, 10, 20, 40, 80, 160 and 320 ps, with each input's worst slack with and
       without the level's derates, joined by ``flow/view_edges.py``
     - OpenSTA: the cell, its pins and arcs at each corner, and mean cell delays that order slow,
       typical, fast
   * - Parasitics
     - ``build/handoff/LEVEL/LEVEL_CORNER.spef``
     - ``extract_parasitics`` in the corner's session
     - OpenSTA on ``LEVEL.v``: every driver annotated except those of nets with a driver alone
   * - Constraints
     - ``build/handoff/LEVEL/LEVEL_MODE.sdc``
     - the level's SDC in that mode, read with all three corners' parasitics loaded and written by
       ``write_sdc``
     - OpenSTA on ``LEVEL.v`` with the slow libraries, with no warning while reading
   * - Read-back record
     - ``build/handoff/LEVEL/readback.txt``
     - ``scripts/handoff_readback.sh``, one line a view
     -

``make handoff`` ends when both read-back records are written. The script fails on a missing or empty
file, a session that fails or gives no result, a warning while a SPEF or SDC is read, a driver left
unannotated, or corners whose delays are out of order. The slice's record waits for the engine's, since the
slice's read-back links the engine's hand-off views.

The timing models are written from a timing context set up in the session, not from the level's SDC. The
session puts a 937 ps clock on ``clk`` and a 10 ns clock on each scan clock pin, propagates them, holds
``scan_en`` low and leaves ``test_mode`` free, so that the functional and the scan clock pins both get
arcs. Port delays, drivers and loads are left out. The level's SDC is not used because its ``func`` mode
times the AXI4-Lite ports against ``clk_axi``, a clock generated on an internal pin, and declares the scan
paths false, which would leave the AXI and scan ports without arcs. Two things follow for the chip's timing:

- The AXI4-Lite pins have their arcs on ``clk``, since the AXI clock gate passes ``clk`` pulses. The chip
  times them as two-cycle paths of ``clk``, with hold checked at the launching edge, which is what
  ``clk_axi`` gives in the slice's ``func`` constraints.
- A pin can have arcs on ``clk`` and on a scan clock, and no arc depends on ``test_mode``. The chip's
  constraints therefore stop the scan clocks in ``func`` and ``clk`` in the test modes, as the slice's own
  do.

Each data input's setup and hold are tables over the input's own transition, from 5 to 320 ps (the
transition limit of the specification), and carry the level's own derates (design review C23):

- OpenSTA's ``write_timing_model`` gives each setup and hold as one value, taken at the edge that the
  session sets on the input, so the session writes a model at each of the seven edges and
  ``flow/view_edges.py`` joins them. It stops if anything other than those values differs between the
  models by over 0.05 ps. At SS on the twelfth run's routed slice, the slice's inputs need 18.5 to 79.5
  ps more setup at a 320 ps edge than at a 5 ps one, and 18.8 to 79.6 ps less hold.
- ``write_timing_model`` also leaves out the derates (5% early and late on cells and nets, 10% on the
  memories, as the level's SDC sets them), which the level's own sign-off puts on every path behind the pin, and
  a level above does not derate a setup or hold value. At each edge the session therefore takes each
  input's worst setup and hold slack to each clock, with an input delay of 0 on that clock alone, without
  and with the SDC's ``set_timing_derate`` lines. Without them the slack must give the model's own value
  within 1 ps, or the joiner stops; with them, the difference is added: at a 160 ps edge at SS, 18.3 to
  37.6 ps of setup and 19.4 to 28.6 ps of hold at the engine, 31.3 to 89.4 ps and 33.9 to 76.8 ps at the
  slice. ``test_mode`` keeps the model's values: it selects the clock at every root mux and is static in
  every mode, and its arcs are the muxes' clock-gating checks, which its worst slack does not give.
- The slice's sessions read the engine's hand-off views in place of the flow's. Every slice input reaches
  a slice register before an engine, so the slice's setup and hold came out the same with either, but
  ``test_mode`` lost its 16 arcs to the engines' scan clocks (1,966 arc sets at each corner against 1,982,
  twelfth run): the engine's hand-off views give ``test_mode`` no arc, as they did before, where the
  flow's views, written with the engine's SDC, give it the root mux's clock-gating checks. ``test_mode``
  is static in every mode, so no check of the chip's uses them.

The clock-to-output arcs and the insertion carry no derate: a level above derates them as the delays of a
cell (at the slice, 5% on the engine's clock-to-output arcs). The clock pins keep ideal edges, so a clock
pin's arcs and insertion are those of an ideal edge there.

Each clock pin carries its insertion delay as its minimum and maximum clock tree path. The slice's
sign-off times the engines from the engine's hand-off views (``make handoff-blocks``). The slice's own flow
reads the views of ``make views``, which come from the same routed engine and still carry one value an
input, at an ideal edge and without derates (design review C23).

The three SPEF corners come from the kit's single extraction model (``rcx_patterns.rules``, one process
corner), so their parasitics are the same and the corners differ in the cell libraries alone. In the views
of ``95a438a`` the three files differ only in their date line. The slice's SPEF and netlists hold the
slice's own nets and cells, with each engine as an instance that its own views complete.

The fakeram memories have no layout. The GDS holds them as empty cells, and the abstracts, netlists and
parasitics see them only through their LEF (pins and obstructions) and their Liberty.

What the read-back reported for the views of release 1.0 (``make handoff`` in the release run of ``3de542e``,
554 s of sessions for the engine and 396 s for the slice):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``denc_engine``
     - ``denc_slice``
   * - Outline (abstract and GDS)
     - 110.916 x 139.320 um
     - 478.332 x 286.200 um
   * - Signal pins
     - 477
     - 690
   * - Instances, netlist and physical netlist
     - 37,076 and 88,443
     - 18,192 and 209,760
   * - GDS
     - one top cell, 488,179 instances
     - one top cell, 567,885 instances, four ``denc_engine`` placed with their layout
   * - SPEF nets, annotated
     - 37,948, 37,575 (373 without load or wire)
     - 20,517, 20,484 (33 without load or wire)
   * - SDC commands, ``func``, ``shift``, ``capture``
     - 1,437 each
     - 2,085, 2,092, 2,092
   * - Mean cell delay in the Liberty views, slow, typical, fast
     - 529.9, 375.6, 288.3 ps
     - 970.9, 720.0, 574.5 ps

Three further items come with the views. The chain description of each level
(``build/flow/LEVEL/reports/scan_chains.tsv``) is written by the flow when it stitches the chains and is set
out in Scan chains and shift stagger, which ``scripts/stagger.sh`` writes. The bump feed points are
``signoff/denc_slice.bumps.toml`` (Power, below). The IR maps of both levels in ``func`` and ``shift`` are
drawn by ``scripts/ir_maps.sh`` in ``make signoff`` into ``build/own_sta/ir_maps/``.

Clocks at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period (ns)
     - Rising edge (ns)
     - Mode
     - Reaches
   * - ``clk``
     - 0.937
     - 0
     - ``func``
     - every register of the top and the engines
   * - ``clk_axi_en``
     - an input on ``clk``
     -
     - ``func``
     - the AXI phase register at the pin
   * - ``scan_clk_top``
     - 10
     - 0
     - ``shift``, ``capture``
     - the top's registers
   * - ``scan_clk_eng0`` to ``scan_clk_eng3``
     - 10
     - 2, 4, 6, 8
     - ``shift``, ``capture``
     - the registers of engine 0 to 3

The chip's clock unit drives ``clk`` and the AXI phase ``clk_axi_en``, which is high in alternate ``clk``
cycles (Interface of the delta-encode slice, Clocks). A ``clk`` register at the pin samples it and enables
the AXI clock gate beside ``axil_regs`` in the north strip, so ``clk_axi`` rises on the ``clk`` edge after
the one that sampled ``clk_axi_en`` high. ``clk`` and ``clk_axi`` share one tree, and no other clock is
divided or generated inside.

``clk`` enters on the south edge and drives a root buffer below the engine row, at the centre of the four
engines' clock pins. The root drives one buffer for each pair of engines and the functional input of the
top's root mux. That mux is a single cell at the centre of the top's registers, with its select inverter
and the scan clock gate beside it. A trunk below it drives six branches through equal buffer stages: one
for each clock gate (staging, dispatch, merge and AXI), each gate at the centre of its registers, and two
for the free-running registers. Whichever trunk leads, top or engines, carries one delay that matches the
top's mean register arrival to the engines' (Delta-encode slice specification, Clock tree, and
Implementation flow, Clock trees).

``scan_clk_top`` runs from the west edge through a buffered line to the scan clock gate at the root mux and
then through the same tree as ``clk``, and the top's lockup latches hang on that tree. Each engine's scan
clock is buffered to its pin and padded so that the engine's registers arrive with the top's. The lockup
latches on an engine's scan clock hang beside the engine's pin on the same line, so they close ahead of the
engine's registers by the engine's own insertion.

Insertion is the mean arrival at the registers' clock pins after the edge at the slice's pin, and skew the
latest less the earliest arrival, on the routed layout with the sign-off's parasitics and propagated
clocks, in ``func`` for ``clk`` and ``clk_axi`` and in ``shift`` for the scan clocks. For the scan clocks
``scripts/stagger.sh`` reports the earliest and the latest arrival of each group, and the table gives their
middle as the insertion.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Insertion, FF (ps)
     - Skew, FF (ps)
     - Measured by
   * - ``clk``
     - the top's registers and memories
     - 474.4
     - 170.2
     - 300.4
     - 139.1
     - ``scripts/clock_tree.sh``
   * - ``clk``
     - the engines' registers (pin arrival and the engine view's insertion)
     - 521.3
     - 93.2
     - 318.0
     - 51.6
     - ``scripts/clock_tree.sh``
   * - ``clk_axi``
     - ``axil_regs`` and the AXI reset synchronizer
     - 472.9
     - 6.6
     - 300.7
     - 6.3
     - ``scripts/clock_tree.sh`` (the AXI gate's branch)
   * - ``scan_clk_top``
     - the top's registers
     - 1000
     - 229
     - 630
     - 151
     - ``scripts/stagger.sh``
   * - ``scan_clk_eng0``
     - engine 0
     - 815
     - 447
     - 468
     - 246
     - ``scripts/stagger.sh``
   * - ``scan_clk_eng1``
     - engine 1
     - 825
     - 440
     - 474
     - 240
     - ``scripts/stagger.sh``
   * - ``scan_clk_eng2``
     - engine 2
     - 764
     - 442
     - 442
     - 245
     - ``scripts/stagger.sh``
   * - ``scan_clk_eng3``
     - engine 3
     - 969
     - 126
     - 560
     - 73
     - ``scripts/stagger.sh``

The specification's targets for ``clk`` are a mean insertion of the top's registers of at most 550 ps at SS
and 350 ps at FF, the top's mean within 25 ps of the engines', and branch means within 40 ps of each other.
The scan groups' edges must stay at least 1.5 ns apart at the registers at both corners. The chip's tree
balances its own registers at the far end of each port path to the slice's insertion, since every port
budget counts from it.

Every row comes from the routed slice of release 1.0 (``3de542e``) with its engine, whose views carry the
engine's wires. The scan clock rows are in ps after each clock's own rising edge at its port, and skew is the
latest less the earliest arrival. On this layout the engines' mean trails the top's by 46.9 ps at SS (target
25 ps), and the branch means spread 69.7 ps at SS and 64.5 ps at FF (target 40 ps). The eleventh run after
the release (``5defee5``, runs/slice_eleventh_run.rst), which is not a release, meets every target: the top's
mean insertion is 544.0 ps at SS and 342.1 ps at FF, the engines stand 18.0 and 15.9 ps from the top, and the
branch means lie 24.1 and 12.9 ps apart. The fourteenth run (``4b72756``, runs/slice_fourteenth_run.rst),
not a release either, gives a mean insertion of 529.2 ps at SS and 328.3 ps at FF, engines 1.5 and 7.5 ps
from the top, and branch means 26.1 and 18.1 ps apart.

Port budgets
------------

Every budget is the time outside the level, set against the clock's mean arrival at the level's registers.
The SDC names the register nearest that mean at every corner, and the hand-off SDCs carry it as
``-reference_pin``. The insertion therefore cancels, except for its 5% derate on each side. Uncertainty is
28 ps for setup and 8 ps for hold. Cells and nets carry 5% early and late derates, the memories 10%.

.. list-table:: Slice (``denc_slice``), in ps
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input max, min
     - Output max, min
   * - ``fab_in_valid``, ``fab_in_data``, ``fab_in_tag``, ``fab_in_last``, ``fab_out_ready``
     - ``func``
     - ``clk``
     - 420, 0
     -
   * - ``clk_axi_en``
     - ``func``
     - ``clk``
     - 420, 0
     -
   * - ``fab_in_ready``, ``fab_out_valid``, ``fab_out_data``
     - ``func``
     - ``clk``
     -
     - 380, 0
   * - AXI4-Lite inputs (``axi_awaddr``, ``axi_awvalid``, ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``,
       ``axi_bready``, ``axi_araddr``, ``axi_arvalid``, ``axi_rready``)
     - ``func``
     - ``clk_axi``
     - 937, 0
     -
   * - AXI4-Lite outputs (``axi_awready``, ``axi_wready``, ``axi_bresp``, ``axi_bvalid``,
       ``axi_arready``, ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``)
     - ``func``
     - ``clk_axi``
     -
     - 937, 0
   * - ``core_rst_n``, ``axi_rst_n``
     - ``func``
     - none
     - at most 937 to the synchronizer's first stage, no hold check
     -
   * - ``scan_in``, ``scan_out``
     - ``func``
     - ``clk``
     - 420, 0 (false path)
     - 380, 0 (false path)
   * - every input but the clocks, ``test_mode`` and ``scan_en``
     - ``shift``, ``capture``
     - ``scan_clk_top``
     - 5000, 0
     -
   * - fabric and AXI4-Lite outputs
     - ``shift``, ``capture``
     - ``scan_clk_top``
     -
     - 5000, 0
   * - ``scan_out``
     - ``shift``, ``capture``
     - ``scan_clk_eng3``
     -
     - 5000, 0

The scan paths are false in ``func`` because no scan flop captures its scan input while ``scan_en`` is low
and nothing outside samples ``scan_out``. ``test_mode`` and ``scan_en`` are held constant in every mode and
are not timed. The AXI4-Lite budgets are half of the 1.874 ns ``clk_axi`` period each way.

.. list-table:: Engine (``denc_engine``), in ps
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input max, min
     - Output max, min
   * - ``rst_n``, ``load_*``, ``cfg_*``, ``scan_in``
     - ``func``
     - ``clk``
     - 450, 20
     -
   * - ``inst_ready``
     - ``func``
     - ``clk``
     - 400, 20
     -
   * - ``inst_valid``, ``inst_data``
     - ``func``
     - ``clk``
     -
     - 600, 0
   * - ``stat_*``, ``scan_out``
     - ``func``
     - ``clk``
     -
     - 550, 0
   * - every input but the clocks, ``test_mode`` and ``scan_en``
     - ``shift``, ``capture``
     - ``scan_clk``
     - 8500, 2000
     -
   * - every output
     - ``shift``, ``capture``
     - ``scan_clk``
     -
     - 8500, 0

Only the slice drives the engine's pins, so the engine's budgets concern the chip only where it reuses the
engine's views. Every input of both levels is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF. The engine views that the slice's flow reads are written without drivers, since a view would count
the clock pin's driver into every arc.

Power
-----

The slice has one supply pair, ``VDD`` and ``VSS``, and no switched domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid
   * - ``denc_engine``
     - ``VDD``, ``VSS`` on M6 straps
     - M1 and M2 rails, M5 and M6 straps, and a grid of M5 straps over each memory joined to M6
   * - ``denc_slice``
     - ``VDD``, ``VSS`` on M9 straps
     - M1 and M2 rails, M5 and M6 straps, M7 straps over the engines that meet their M6 pins, M8 and M9
       straps for power only

The widths and pitches are in Implementation flow, Power grid, and in ``flow/settings/LEVEL/pdn.tcl``.

The slice is fed from bumps on a 50 um grid over the die, ``VDD`` and ``VSS`` alternating in a
checkerboard, each a 25 um landing pad on the M9 straps of its own net. ``scripts/bumps.tcl`` derives the
pattern from the routed slice: it centres the array on the die, shifts it by up to a quarter pitch to where
the pads cover the most straps of their net, and writes feed points along every strap of the net that runs
across the whole pad. ``signoff/denc_slice.bumps.toml`` is that output, and ``make signoff`` fails when the
committed file differs from what the routed slice gives. For the die of ``166e6a2`` it holds 1,196 ``VDD``
and 1,144 ``VSS`` feed points. The drop figures hold only for a
chip bump map with a pad of the same net at each of these positions.

The limit of 3% of the supply at 1.25 times each mode's peak is 2.4% at the peak itself. It is shared as
0.4% for the engine, measured from its M6 pins, and 2.0% for the top, measured from the bumps. The chip's
own drop, in the package, the bumps and any grid above M9, adds to these and is not part of them.

.. list-table:: Static drop at peak, sign-off of ``39d652e`` (engine) and ``c6201f2`` (slice)
   :header-rows: 1

   * - Level
     - Share
     - ``func``
     - ``shift``
   * - engine, from its M6 pins
     - 0.4%
     - 0.334% ``VDD``, 0.372% ``VSS``
     - 0.135% ``VDD``, 0.120% ``VSS``
   * - top, from the bumps
     - 2.0%
     - 1.314% ``VDD``, 1.388% ``VSS``
     - 1.313% ``VDD``, 1.388% ``VSS``

The ``func`` drop is taken over the window of the sustained workload in which all four engines extend,
where an engine draws 61.62 mW (``39d652e``). The top's drop is worst inside the engines, where each engine
counts with its own run's power. On ``166e6a2`` it read 2.431%, because the slice's M7 strap pairs no
longer stood on the engines' middles after the engine shrank to the outline of RTL freeze; the straps now
follow the engine pitch (doc/flow.rst, Power grid).

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous active-low inputs, each held low for at least 16 ``clk``
cycles. ``clk`` must run while either is low, and ``clk_axi_en`` must toggle while ``axi_rst_n`` is low, since
both resets pass clocked synchronizers. Entry and exit edges, what each reset clears and the first access
after release are given in Interface of the delta-encode slice, Resets. In the test modes the synchronizers
are bypassed and both resets are tester inputs timed against ``scan_clk_top``. The engines' ``rst_n`` is
driven inside the slice.

Scan and shift stagger
----------------------

The slice is tested through 24 scan chains and five shift groups, each on its own clock in the order of its
edge: top, engine 0, engine 1, engine 2, engine 3. The tester must drive the five scan clocks from one
source at fixed offsets, with a 10 ns period, rising at 0, 2, 4, 6 and 8 ns and falling 5 ns after each
rise.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``shift``
     - 1
     - 1
     - all five, every period
   * - ``capture``
     - 1
     - 0
     - one pulse each, in the same order and at the same offsets

``test_mode`` changes only while every clock is stopped. The constraints hold ``scan_en`` constant in every
mode, so it changes only in a scan period without clock pulses: it falls at least one period before the
first capture pulse and rises at least one period after the last. The tester applies ``scan_in`` and every
other input but ``scan_en`` and ``test_mode`` from 0 to 5 ns after the rise of ``scan_clk_top`` and strobes
``scan_out`` from 5 ns after the rise of ``scan_clk_eng3`` to its next rise. Both windows count from the clock's mean register arrival, so the
insertion in the table above moves them against the tester's edges.

Chain ``c`` runs from ``scan_in[c]`` on the west edge through a segment of top flops, then chain ``c`` of
engine 0, 1, 2 and 3 in turn, to ``scan_out[c]``. Each crossing into the next group passes a DLLx1 lockup
latch on the upstream group's clock, four to a chain, and adds no shift cycle. No chain returns from engine 3
to the top. The scan flops have only QN, so data inverts at every flop. The reset synchronizers' stages are in
no chain. Scan chains and shift stagger lists each chain's segments, length and latches (Slice chains, Engine
chains) and each group's edge window at the registers (Edge windows at the registers). On the fourteenth run's layout the chains hold
987 to 992 flops, the flush of known data through every chain on the final netlists
(``scripts/scan_flush.sh``) passes with exact lengths and polarity, and the smallest gap between groups is
1.662 ns at SS and 1.740 ns at FF. doc/scan_chains.csv and doc/scan_clocks.csv hold the same tables for a
test program, written by ``scripts/stagger.sh`` in the fourteenth run.

Estimates
---------

The memories have typical-only Liberty and abstracts without layout, so the figures below are estimates.

.. list-table::
   :header-rows: 1

   * - Figures
     - Rest on
   * - Setup and hold of every path through a memory, in every mode at SS and FF, at both levels and
       across them (flat timing, shift stagger)
     - the typical Liberty at every corner, with a 10% derate
   * - Arcs of the Liberty views whose paths pass a memory, and the clock insertion, whose memory clock
       pins load the tree with their typical capacitance
     - the typical Liberty
   * - Power, static drop and the IR maps
     - the specification's fixed figure for each memory (2.0 mW for a 128x64, 6 mW for a 256x256, 4 mW
       for a 256x128), which the sign-off reports as an estimate
   * - DRC, LVS and extraction over the memories
     - the abstracts: pins and obstructions only, no shapes inside (Slice DRC: M4.W.3 markers on the
       engines' memory pins)

Open items
----------

The slice of release 1.0 is not signed off. Each open miss stands in ``signoff/pending`` under its key
(``denc_slice:slack``, ``denc_slice:electrical``, ``denc_slice:clocks``, ``denc_slice:drc``, ``clock_tree``,
``stagger`` and ``flat_timing``) with its figure, and the README's Open list gives their state and cause.
For integration this means: hold at the slice's fast corner is short by up to 33 ps in ``func`` and 71 ps in
the test modes, two clock-tree pins are 12 ps over the slew limit, and the shift stagger inside the slice is
1.477 ns where 1.5 ns is specified. The engine is signed off at the outline of RTL freeze, under the release
bars in release 1.0. On main after the fourteenth run (``4b72756``), which is not a release, the slice's
only pending row is the DRC ``tool:`` row (``denc_slice:drc:rule/M4.W.3``).
