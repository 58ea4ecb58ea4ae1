Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own
hazards. Each row below is a fault that was shown with a failing case, with the fix that the specification now
carries and the test or run that covers it. R1 to R13 come from the first review of the plan, S1 to S3 from
a second review of the plan and the specification, and C1 to C11 from a review of the slice's clock structure
(Specification, Clock tree), worked on a trial build of it with placement estimates through ``func``,
``shift`` and ``capture`` at SS and FF. C12 onward come from a review of the routed structure of the sixth
routed run (flow of ``2c5e383``) with sign-off parasitics, worked through ``func``, ``shift`` and ``capture``
at SS and FF, and the Fix cells of C6 and C8 to C11 carry that run's figures. C18 to C21 were found on
release 1.0's data and the eighth routed run, C22 and C23 on the ninth run's, each with the failing case in
its row. A fix marked open has
not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At power-up no pair has been dispatched, so the engine's root gate and the merge gate stay closed
       through reset. Their flops leave reset unknown and merge can forward a word that was never made.
     - serious
     - Every functional gate is forced on while its domain's reset is asserted. The minimum reset length
       covers synchronizer, distribution stage and gate latency.
     - four-state Icarus simulation after reset with every gate closed at the start; gate-level runs from
       random starts; the bench's reset run
   * - R2
     - The core reset falls 0.3 ns into a cycle. A synchronously reset ``fab_in_ready`` stays high to the
       next edge, where the beat is handshaken while ``fab_rx`` clears, and the beat is lost. In the AXI
       domain a handshaken write never gets its response.
     - serious
     - Ports accept nothing while the logic behind them is in reset: the registered, synchronized reset
       forces every ready and valid at the ports low from the edge at which the logic enters reset (revised
       by S2).
     - the bench's reset run, which asserts each reset in every cycle of a transfer and fails on a handshake
       completed in reset
   * - R3
     - With the target equal to the reference the 12-bit cursor wraps from 4080 to 0 and the COPY never
       ends. A rotated target reads past the reference. A hit at reference 0 with pending literals extends
       backward into byte 4095.
     - serious
     - The room ``min(4096 - t, 4096 - r)`` is computed at the hit in 13 bits, bytes beyond it are
       mismatches, backward extension stops at byte 0 of either block, the cursor's carry ends the target,
       lengths are 13 bits.
     - model self-test and the bench's case run: identical blocks, rotated target, hit at reference 0 after
       literals, match to the last byte
   * - R4
     - A lockup latch on a crossing from engine 3 back to top holds the value launched 2 ns earlier, so the
       chain is one bit longer than its flop count.
     - serious
     - Chains cross only forward (top, engine 0 to 3), never from engine 3 back to top.
     - the shift simulation through every chain on the final netlist; the chain description
   * - R5
     - Pair P1 is sent without ``fab_in_last``. Under a rule that beat 0 follows the next last, the good
       pair P2 is discarded with P1, without a count or an END.
     - serious
     - Every pair closes on its own beat count; an early or missing last drops that pair only.
     - the bench's protocol-error run: missing last, then early last, each followed by a checked good pair
   * - R6
     - With up to 28 literals pending and a four-word instruction buffer, each ADD costs about two stall
       cycles: 5,375 cycles a pair and 3.05 bytes a cycle.
     - serious
     - The engine's buffer holds at least eight words, the scan reserves room only for what positions in
       flight can still produce, and the cycle budget has a zero-stall line.
     - the ``nomatch`` run's figures against 5,000 cycles and 3.2 bytes a cycle; the backpressure run
   * - R7
     - Identical pairs never make all four engines extend at once, so power and IR would be judged at a
       quarter of the defined peak.
     - serious
     - The ``workload`` run sends bursts with a shared reference and targets whose non-matching prefixes
       of 768, 512, 256 and 0 bytes offset the dispatch order, and bounds the window with FIGURE lines.
     - the ``workload`` run, which asserts from ``EXT_ALL_CYCLES`` that all four engines extend through the
       window; the power run over that window
   * - R8
     - ``clk_axi_en`` into a gate at the clock root misses setup by 51 ps before any wire.
     - serious
     - ``clk_axi_en`` is registered at the pin and the AXI gate sits beside ``axil_regs`` deep in the tree.
     - placed and signed-off timing of that path in ``func`` at SS
   * - R9
     - The top's share of 1.8% of IR drop does not close at 1.3 W/mm2 with one bump per 5,000 um2.
     - serious
     - Shares of 0.4% for the engine and 2.0% for the top; M8 and M9 straps under each pad sized for 9 mA.
     - ``signoff`` ir at both levels in ``func`` and ``shift`` with the bumps as sources
   * - R10
     - The bench runs on RTL and the synthesized netlist, which have no chains, so a bench run that expects
       data through the chains fails.
     - serious
     - Scan ports stand in the RTL with outputs tied low and are listed as inserted. The bench's ``shift``
       run only drives shift mode; the flush through every chain is a script on the final netlist.
     - that script; the shift-mode power and IR run
   * - R11
     - 448 index cycles assume the insert's write data is formed from the macro's unregistered output.
     - minor
     - The index takes three cycles for a later insert, 640 cycles in the worst case, about 4,870 cycles a
       pair in all.
     - the ``nomatch`` run's worst pair
   * - R12
     - Backward and first forward reads of a hit share two banks and cost a cycle a hit.
     - minor
     - The backward words are read in the verify cycle from the two banks that verify leaves idle.
     - the ``workload`` run's cycle counts
   * - R13
     - A 450 ps insertion subtracted from the 529 ps left after the output budget.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, so the insertion cancels except for
       its derate. The fabric registers stay next to their pins.
     - signed-off port timing
   * - S1
     - Reference and target repeat one 8-byte record and target byte 4087 is changed. After a COPY to 4086
       the scan restarts at 4087; the window at 4088 wraps to bytes 0 to 7, matches, and a 16-byte COPY with
       8 bytes left makes the pair decode to 4,104 bytes.
     - serious
     - Only positions up to 4080 are probed, after a restart too. Later positions never start a COPY or a RUN.
     - model self-test; the bench's case run with that target
   * - S2
     - Only ``core_rst_n`` falls just before a ``clk`` edge. An asynchronous force of ``fab_in_ready``
       reaches the fabric inside its setup window, and ``axi_rst_n`` alone changes ``cfg_*`` flops at an
       arbitrary time.
     - serious
     - Both resets are synchronized on assertion as well as release, and the registered reset both resets
       the flops and forces the port handshakes low, so every change happens on a clock edge.
     - the bench's reset run; timing of the reset paths from the synchronizers
   * - S3
     - With the AXI gate forced on in reset, ``clk_axi`` pulses on every ``clk`` edge and may run a cycle of
       0.937 ns at release, where ``axil_regs`` is timed for 1.874 ns.
     - serious
     - The AXI gate is not forced on by reset and its phase register is in no reset, so ``clk_axi`` always
       follows ``clk_axi_en``.
     - the bench's reset run with ``axi_rst_n`` released at both phases of ``clk_axi``
   * - C1
     - The structure's buffers were marked do-not-touch before the supplies were connected, and global
       connection skips such a cell: 50 supply pins of 25 clock buffers stayed unconnected.
     - serious
     - Supplies are connected before the mark is set.
     - LVS trace of the routed slice
   * - C2
     - The root mux's select inputs moved with the mux to the centre of the top, while their drivers stayed:
       992 ps and 713 ps of slew at SS against 320 ps.
     - serious
     - ``test_mode`` and ``scan_en`` are freed from case analysis for one electrical repair after the
       structure is built.
     - slew at SS in sign-off
   * - C3
     - The stage gate's enable follows ``fab_in_valid`` in the same cycle. The port's budget counts from the
       mean register arrival, and the gate samples at its branch entry, 150 ps earlier: setup -28.9 ps at SS.
       At global route the dispatch gate's enable misses by 127 ps the same way.
     - serious
     - Open: an enable from a register, or the gate's enable logic beside it. On the fourth routed slice
       (``c6201f2``) the gate enables meet setup after the flavor swaps on the routed database, with the
       cause left in place.
     - ``func`` setup at SS of the four gate enables
   * - C4
     - Each engine's lockup latches had a clock chain of their own from the port, so no path into them had a
       common clock path: hold -34.4 ps at SS and -47.1 ps at FF in ``shift``.
     - serious
     - The latches hang one buffer beside the engine's scan clock pin, on the net that feeds the engine's
       last chain buffer, and close ahead of the engine's registers by its own insertion (+149 ps at the
       tree stage).
     - ``shift`` and ``capture`` hold at SS and FF
   * - C5
     - In ``shift`` the case value on ``scan_en`` reaches the clock gates' test enable, and OpenSTA then
       passes no clock through them: 1,665 of 2,213 register clock pins had no arrival, and hold repair in
       ``shift`` never saw them.
     - serious
     - Hold after the tree is repaired in the merged mode, where ``scan_en`` is free and every gate passes
       its clock. Sign-off keeps the per-mode constraints and times the gated registers itself.
     - hold in ``shift`` at SS and FF in sign-off
   * - C6
     - The top's scan clock lags by 250 ps at its port and every engine group is padded to it, about 1.1 ns
       of insertion in ``shift`` with 161 buffers, while the edge gaps leave 193 to 487 ps over 1.5 ns.
     - moderate
     - Open: pad a group only where its gap to a neighbour would fall under 1.5 ns. On the sixth routed run
       (``2c5e383``) the scan clocks carry 93 buffers, the top group sees 887 to 1,102 ps in ``shift`` at SS,
       and the smallest gap is 1.497 ns at SS, from engine 1's latest register to engine 2's lockup latches,
       which lead that engine's registers by 320 ps. Between registers alone the gaps are 1.816 to 1.906 ns.
     - edge gaps at the registers (``scripts/stagger.sh``)
   * - C7
     - The trunk balance compared the top's mean with the engines' latest arrival, which left the engines
       39 ps early and put a pad in each trunk.
     - moderate
     - The engines' registers count at the pin's arrival plus the mean of the view's shortest and longest
       tree path, and one trunk is padded.
     - ``scripts/clock_tree.sh``
   * - C8
     - Twelve trim buffers stand at branch entries, padding per branch, and the branches meet within 13 ps
       only on the fitted wire figures.
     - moderate
     - Open: size or place the distribution stages per branch. On the sixth routed run (``2c5e383``) the
       branches carry 11 trim and 6 balance buffers (BUFx4), 45 to 111 ps per branch at SS, and their means
       are 51.4 ps apart at SS and 52.5 ps at FF. Padded with cells at SS, the branches drift apart at FF,
       where wire counts for more: dispatch against merge is 22.9 ps at SS and 42.5 ps at FF.
     - branch means in ``scripts/clock_tree.sh``
   * - C9
     - ``axi_phase`` stands beside its pin and hangs on a leaf 130 um away: hold from ``clk_axi_en``
       -52.9 ps at FF.
     - moderate
     - Hold repair at FF in the merged mode. A leaf beside it is open. On the sixth routed run (``2c5e383``)
       ``axi_phase`` hangs on a fix-step buffer 45 um away (C14), and its clock arrives 78.9 ps after the
       reference register's at FF. With eight hold buffers the path holds by +6.6 ps in ``func`` at FF and
       misses by -30.3 ps in ``shift`` and ``capture`` at FF (C16).
     - ``func`` hold at FF in sign-off
   * - C10
     - The merge gate's register centroid lies inside a FIFO memory, and legalization moved the gate 25 um.
     - minor
     - Open. On the sixth routed run (``2c5e383``) the merge gate stands 23.1 um from its centroid, which
       still lies in ``u_fifo_lo``, and the stage gate's centroid lies in ``u_slot2``, 38.3 um from that gate.
     - the structure's log
   * - C11
     - The trunk nets are single segments of up to 249 um (193 ps of slew at SS).
     - minor
     - Open: a buffer at mid-span. On the sixth routed run (``2c5e383``) the net from the root's delay buffer
       to the two pair buffers spans 243 um and reads 119.4 ps of slew at SS, and the trunk buffer's net to
       the six branches reaches 101 um with 118.8 ps.
     - slew at SS in sign-off
   * - C12
     - On the sixth routed run (``2c5e383``) the top group's 24 lockup latches stand at the west edge, 4 um
       below engine 0's scan inputs and about 180 um from the buffer of the south free branch, on whose tree
       they hang. The tree reaches them over wires of about 80 um, and fix buffers stand ahead of 16 of them,
       most behind split drivers as well (C14). Their clocks arrive at 525.1 ps on average at SS, against
       462.1 ps for the branch's other 40 sinks. Hold from ``u_dispatch/load_data[203]`` into
       ``u_scan_lockup_9_0`` is -10.1 ps at FF in ``shift``, ``capture`` and ``func``, with the latch's clock
       130.6 ps after the launching register's. The latches also raise the branch's mean to 485.8 ps, which
       leaves the branch means 51.4 ps apart at SS (27.7 ps without them).
     - serious
     - Open: each latch is to stand beside the top flop that feeds it, on that flop's leaf.
     - ``shift`` and ``capture`` hold at FF in sign-off, branch means in ``scripts/clock_tree.sh``
   * - C13
     - The engines' Liberty views are written without wire parasitics. In this OpenROAD build
       ``extract_parasitics`` leaves the timer's nets unannotated (37,948 drivers in the engine), and the view
       session writes the model after it without reading the parasitics back. On the sixth routed run
       (``2c5e383``) the slow view gives a clock tree path of 199.6 to 256.2 ps, while the engine with its
       sign-off parasitics puts its registers 280.9 to 311.1 ps after its pin at SS (159.5 to 178.8 ps at FF,
       against 115.0 to 149.4 ps). The arc from ``clk`` to ``inst_data[25]`` at its 21.6 fF reads 382.3 ps at
       SS in the view, as in the engine timed without wires, and 518.8 ps with the parasitics. Timed flat, the
       four engines' registers arrive at means of 545.4 to 558.5 ps at SS against 443.3 ps for the top's,
       about 106 ps late (48.7 ps at FF), where ``scripts/clock_tree.sh`` reads 28.9 and 7.5 ps from the
       views. Flat ``func`` setup is -58 ps at SS, with ``inst_data[25]`` of engine 3 into
       ``u_merge/high_word[25]`` at -46.2 ps, a path that the slice's sign-off on the views passes by
       +112.8 ps.
     - serious
     - The view and hand-off sessions write the extracted parasitics and read them back before the model
       (``2c391f6``). The slow view's tree path is now 270.4 to 322.2 ps, the specification's engine insertion
       (Clock tree) follows it, and every balance against the engines reads the new views from the seventh
       routed run on.
     - flat timing across the levels (``scripts/flat_timing.sh``), ``func`` setup at SS
   * - C14
     - After global route a clock net with too much slew gets a twin driver on the spot of the first, and
       later rounds split the twins again. On the sixth routed run (``2c5e383``) eight drivers of one leaf net
       (``clkbuf_3_3_0_clkcore_free0_net`` and its twins) stand together at x = 78 to 79 um, the twins each
       driving one or two loads 80 to 86 um away, and the net above them has 22 loads instead of 7 and
       134.9 ps of slew at SS. The routed fix step then put 23 buffers (``clkfix``) at far loads. Registers
       behind both stages are late against their neighbours: ``u_stage_ctrl/queue[13]`` sees its clock at
       535.4 ps at SS, ``queue[12]`` 6 um away at 469.3 ps. Hold from ``u_dispatch/fetch_tag[3]`` into the
       scan input of ``queue[13]`` is -27.6 ps at FF and -25.5 ps at SS in ``shift`` and ``capture``. One fix
       buffer stands midway between ``axi_phase`` and ``u_dispatch/idle[0]``, about 90 um apart, and hold from
       ``u_dispatch/given[0]`` into ``idle[0]`` is -0.9 ps at SS in ``func``.
     - serious
     - Open: the far loads of a leaf are to get a driver of their own at their place, built and balanced with
       the branch, in place of the split twins and the fix buffers.
     - ``shift`` and ``capture`` hold at SS and FF and ``func`` hold at SS in sign-off, branch means in
       ``scripts/clock_tree.sh``
   * - C15
     - The balance after global route gives each engine's clock pin a chain of BUFx4 counted at 20 ps a buffer
       and spaced along the way from its pair buffer. On the sixth routed run (``2c5e383``) it asked for 31 ps
       (two buffers a pin), but a stage with its wire takes 36 to 41 ps at SS, and the chains add 77.5 to
       89.0 ps at SS (44.4 to 50.5 ps at FF) from their first buffer to the pin. The next round judged them on
       placement estimates (573.4 against 565.9 ps) and stopped. On the views the engines' registers arrive
       28.9 ps after the top's at SS, over the 25 ps limit.
     - moderate
     - Open: a chain is to be sized from the stage delay with its wire, on the parasitics that measured the
       need, and checked on the same parasitics.
     - top against engines in ``scripts/clock_tree.sh``, flat timing across the levels
   * - C16
     - In ``shift`` and ``capture`` every input counts from the mean arrival of the top's scan clock, which
       reaches the root mux about 306 ps later than ``clk`` at FF through the 250 ps lag and the line from the
       west edge. That path is not common to the port's reference register and the capturing one, so its
       derate lands in every input's hold check. On the sixth routed run (``2c5e383``) hold from
       ``fab_in_data[0]`` into ``u_fab_rx/data_q[0]`` is +9.4 ps in ``func`` and -27.5 ps in ``shift`` and
       ``capture`` at FF, and +43.1 ps in ``func`` and +38.7 ps in ``shift`` with the derate taken off.
       ``clk_axi_en`` into ``axi_phase`` reads -30.3 ps and ``core_rst_n`` into the core reset synchronizer
       -26.4 ps the same way.
     - serious
     - Open: a shorter path from the scan clock pin to the root mux (C6).
     - ``shift`` and ``capture`` hold at FF in sign-off
   * - C17
     - The balance after global route judges the tree on global-route parasitics. On the seventh run these read
       the top's registers 72 to 80 ps later than extraction of the same tree, branch by branch, and the
       engines' 25 ps later (runs/rc_calibration.rst). Routed, the engines' registers arrived 59 ps after the
       top's, and the branch means lay 70.6 ps apart at SS.
     - serious
     - A balance on the extracted wires in the fix step on the routed database (``balance`` in
       ``flow/route_fix.tcl``). Tried on the seventh run's database (runs/slice_route_eco.rst), it gave
       13 buffers at four branch heads. The engines then stand 13.0 ps before the top at SS and 17.3 ps at
       FF, and the branch means 38.1 and 25.9 ps apart. The pads also delay the top's latest register in
       ``shift`` by 48 ps, which takes the smallest stagger gap from 1.477 to 1.429 ns (C6). In the eighth
       run B the balance measured the dispatch branch with its first-level net, rewired by the clock repair
       of the same step, still estimated, and routed that branch stood 67 ps past the others. From
       ``9b8a343`` the clock repair is a routed step of its own ahead of the balance; in the ninth run
       (``9b52820``) the branch means lie 26.5 ps apart at SS and the engines 11.0 ps from the top, but the
       late south free branch sets a mean insertion of 599.2 ps. From ``5defee5`` the repair after global
       route no longer pads the engines' clock pins against the top, which the ninth run did by 72 ps on
       global-route wires (three BUFx4 at each pin, 100 ps routed), and the routed balance alone sets the two;
       in the eleventh run the engines stand 18.0 ps from the top at SS and the mean insertion is 544.0 ps.
     - ``scripts/clock_tree.sh``, ``scripts/stagger.sh``
   * - C18
     - In ``shift`` the SDC holds ``scan_en`` at 1, and OpenSTA passes no rising edge through an ICG whose
       test enable is held at 1. The stagger script's session therefore gave no clock arrival to any register
       behind a clock gate and skipped those registers without a word. On release 1.0 it measured 468 of the
       top's 2,127 registers and 302 of each engine's 5,426, and reported 1.477 ns top to eng0 at SS. The
       flat timing script's ``shift`` sessions left the same registers untimed.
     - serious
     - The project's flat sessions hold the scan enable at the scan flops' SE pins in ``shift``, not at the
       port, so the clock passes the gates (``scripts/own/flat_design.tcl``). The stagger session fails when
       a register clock pin has no arrival. On release 1.0's data the check then fails with the old
       constraint, and with the new one it measures every register: the top's latest edge moves from 1.114 to
       1.137 ns, and top to eng0 is 1.454 ns at SS.
     - ``scripts/stagger.sh``, ``scripts/flat_timing.sh``
   * - C19
     - A lockup latch on an engine's scan clock stands at this level on that clock's net to the engine. It
       takes the clock at the engine's pin, while the engine's registers take it the view's scan-clock
       insertion later (328 ps at SS). On release 1.0 the 24 latches of each of eng0, eng1 and eng2 were their
       groups' earliest edges, 0.591 ns after eng0's edge against 0.909 ns for its earliest register. This
       set the two gaps under 1.5 ns: top to eng0 at 1.454 ns and eng1 to eng2 at 1.498 ns.
     - serious
     - The routed repair's fast step puts delay cells ahead of each such latch's clock pin, one HB4 a round,
       until the latch is within 60 ps of its engine's pin arrival plus that insertion (``latches`` in
       ``flow/route_fix.tcl``). Without routing on release 1.0's database, this took 216 cells at 72 latches,
       three each, and moved eng0's latches from 2,665 to 2,927 ps against a target of 2,969 ps.
     - ``scripts/stagger.sh``, ``shift`` hold at the latches in sign-off
   * - C20
     - The flow's sessions read the SDC before any parasitics. The SDC chooses the port budgets' reference
       register, the one nearest the mean clock arrival, when it is read, so the choice is made on clock
       arrivals without wires. On the eighth run's routed database after its swap step, a session in that
       order chose ``u_dispatch/load_data[34]``, which arrives at 676.5 ps with the extracted wires against a
       mean of 548.8 ps. It read ``func`` setup at SS as -83.6 ps (TNS -4.3 ns), all on port paths. Read as
       sign-off reads it, with the wires first, it chose ``u_slice_stats/finished[42]`` at 588.5 ps and found
       no setup miss. The swap step had moved 985 cells to SLVT after the phantom misses.
     - serious
     - The routed repair's sessions read the extraction before the SDC and again after it (``9b3a1a1``). Open:
       the sessions of the tree and global-route stages still read the SDC before any parasitics, and their
       port-path repairs aim at a reference that sign-off does not use. From ``5defee5`` the tree stage
       estimates the wires before it reads the SDC with the tree built, and each session of the repair after
       global route reads the SDC once, after its wires. Open: the global-route stage's own session and the
       hold sessions, which the engine shares, still read it first; in the eleventh run the first chose a
       reference register at 601.7 ps against a capture register at 497.9 ps and reported -226.4 ps, where the
       repair's first session read -192.9 ps and its last -8.9 ps.
     - the routed repair's reports against sign-off's
   * - C21
     - The placer packs each pin group two M5 tracks apart, so the slice's 267 fabric input pins stand in
       25 um of the south edge (104.0 to 129.6 um). Release 1.0's hold repairs before routing put six BUFx2 on
       each of the 256 fabric data paths, and with the 256 ``u_fab_rx/data_q`` registers and their input
       buffers they crowd a box of about 35 by 10 um at the pins. In the eighth run B the routed repair's
       200 delay cells went there too, its global route ended with congestion, and the nets through them
       were routed up to about 300 um (``func`` setup -1,102.7 ps at SS).
     - serious
     - The slice's plan places the fabric input pins one by one, 0.57 um apart, from the first staging slot's
       write pins to the last slot's (``2326504``). In the ninth run (``9b52820``) the routed repair's hold cells
       at the fabric inputs routed without overflow, setup is met in every mode and no pin is over its slew
       limit; the fabric data registers, now spread, stand up to 70.2 ps late against ``clk``'s mean at SS.
     - ``func`` setup and hold in sign-off, the routed repair's log
   * - C22
     - The tree builder puts its buffers on the points of an H-tree over each branch's box, and legalizing
       moves those that land on a memory to the memory's edge. On the ninth run's tree stage 23 of them stood
       20 to 86 um from the centroid of their loads: a third-level buffer of the south free branch at x 80 um
       drove 14 lockup latches at x 3 um, the stage branch's west half was driven from x 146 um (the edge of
       staging slot 2) with its registers at x 35 to 92 um, and the dispatch gate (ICGx1) drove 72 um of wire
       to the builder's first buffer, 112 ps from the branch's entry to that buffer's output. The routed
       clock-slew repair then put 25 BUFx4 beside such far loads, 40 to 110 ps each, the balance padded every
       branch to the latest, and the fabric data registers stood up to 70 ps after ``clk``'s mean.
     - serious
     - After the builder, each of its buffers moves to the centroid of its loads, deepest level first, and its
       first level beside the branch's gate or buffer (``flow/slice_tree.tcl``). On the eleventh run's tree
       stage the dispatch branch's registers arrive at 458.8 ps before trimming (ninth: 550.2 ps), the top's
       mean is 485.2 ps at SS (508.1 ps), and 1 port register has no leaf in reach (69). Routed, the clock-slew repair found 5 pins over its limit (ninth:
       25), the top's mean insertion is 544.0 ps at SS and 342.1 ps at FF (599.2 and 362.4 ps), every port
       register is within ``clk``'s window (92 out at SS; worst 40.3 ps against 46.85 ps), the worst clock pin
       reads 43.2 ps at TT (100.6 ps), and hold is met in every mode at every corner (+10.0 ps at FF).
     - ``scripts/clock_tree.sh``, ``clocks`` in sign-off
   * - C23
     - The engine's timing views are written with ideal input edges, since their SDC leaves out the driving
       cell, which the view writer would count into every arc, and each input's setup and hold arc is a single
       value. The slice drives ``u_engine0/inst_ready`` with a 174.5 ps edge on the ninth run at SS.
       In an engine session on its final netlist and extraction at SS, the setup slack from ``inst_ready`` to
       ``u_emit/inst_data[123]`` is +79.9 ps at a 0 ps input transition and +34.7 ps at 174.5 ps, so the view
       reads that input 45 ps more kindly than the engine's netlist at the slice's edge; that is most of the
       72 ps by which flat timing and the slice's sign-off disagree on the path (runs/slice_ninth_run.rst).
       Hold is pessimistic the same way and safe.
     - serious
     - Made for sign-off and the hand-off, open for the slice's flow. A second cause turned up: ``write_timing_model``
       also leaves out the derates, and a level above does not derate a setup or hold value, so the views
       left out 5% of the engine's own paths behind each pin. The hand-off's views (``flow/handoff.tcl``)
       carry each input's setup and hold as a table over its transition, from models written at seven edges
       from 5 to 320 ps, each value with the difference that the SDC's derates make to the input's worst
       slack: at a 160 ps edge at SS that adds 18.3 to 37.6 ps of setup and 19.4 to 28.6 ps of hold at the
       engine. One value at the slowest edge, as first planned, would read hold too kindly at faster edges
       (32.9 to 66.7 ps less hold at 320 ps than at 5 ps, engine at SS), so the slice's SDC needs no bound
       beyond its 320 ps limit. The slice's sign-off reads the engine's hand-off views (``make
       handoff-blocks``; ``-D engine_views=build/flow/denc_engine/views`` reads the flow's). With them the
       twelfth run's whole sign-off of the slice (the eleventh run's layout) passes every check but the DRC
       ``tool:`` row (runs/slice_twelfth_run.rst), and at SS in ``func`` the engines' inputs read setup +34.2 ps at worst
       (``u_engine0/inst_ready`` at a 125.7 ps edge; flat timing +37.0 ps; the flow's views +101.7 ps) and
       hold +173.6 ps (the flow's views +168.8 ps). The slice's routed repair reads the hand-off views too
       (``4b72756``, runs/slice_fourteenth_run.rst). Open: the flow's own engine views, which the slice's
       stages up to global route read and whose repair therefore sees the engines' inputs more kindly than
       sign-off, take the same method when the slice is next rebuilt from its floorplan.
     - ``scripts/flat_timing.sh``, ``scripts/engine_inputs.sh``
