Thirteenth run: merge's room rule mended, the slice rebuilt from synthesis and signed off again
==============================================================================================

The thirteenth run is ``make signoff`` (``scripts/signoff.sh``, 8 threads) on a fresh clone of ``7b50f9c`` with
an empty build folder, on a machine with no earlier build: both levels from their RTL to GDS, the sign-off
command at both levels (whole runs recorded), the project's own checks and the hand-off views. The engine's
flow, views and hand-off views were built in the same folder from the same commit just before, by ``make
engine-final views`` and ``make handoff-blocks``, so the run's own engine steps found them up to date. It
carries one change to RTL after the eleventh and twelfth runs, in ``merge`` (``03c8969``), and a new bench
run that fails without it (``f008255``). Flow, constraints and the engine's RTL are those of the twelfth run.

.. image:: images/slice_thirteenth_run.png
   :width: 640
   :alt: routed slice: four engines with their nine memories each in a row over the staging and output memories

The layout, with mesh and fill hidden (``flow/floorplan_image.py`` on the run's ``final.def``).

The fault
---------

Behind a slow consumer, merge put one word and a NOP in every beat. Its room rule counted each granted word
in flight as a beat of its own: ``held = fifo_count + beat_valid + low_valid + |inst_ready`` and ``room = held
< 256``. With the output FIFO one beat short of full, a freed entry admitted one grant; in the next cycle
``|inst_ready`` brought ``held`` to 256, so no partner was granted, and the word left with a NOP above it. A
word granted in the cycle after a low word goes into that word's beat and needs no room of its own. No word
was lost or reordered, but the output carried one word a beat exactly when the output was the limit, and the
FIFO held half as many words.

The mend (``03c8969``) leaves the word in flight out of the count: ``held = fifo_count + beat_valid +
low_valid``, ``room = held < 256``. A word granted while another is in flight and no low word waits either
joins that word in one beat or, when the word in flight is not taken, starts that beat itself, so one free
beat serves both; a word granted while a low word waits starts a new beat, and one free beat is again enough.
The form reads only registers, as before, so the engines' ``inst_valid`` stays out of the grant path. The
other form considered (counting the beat being formed, ``pairs_next = any_transfer &
~low_valid``) brings ``inst_valid`` into the grant path through ``any_transfer``, and was not taken.

A k-induction proof (SymbiYosys with Yices, depth 8) on a scratch copy of ``merge`` and ``out_fifo``, with
``inst_valid`` and ``fab_out_ready`` free, showed that no beat is overwritten, that the FIFO count stays at or
below 256, and that stored, leaving and forming beats together never exceed 256; with ``room = held <= 256``
the induction fails. That proof is not kept in the tree and was not run again in this run.

The same accounting occurs nowhere else: the engines' instruction buffers count words, not beats
(``eng_emit``), and ``out_fifo`` counts beats written.

The bench run
-------------

``+test=packing +seed=12`` (``f008255``) sends four no-match pairs to engines 0 to 3 with ``fab_out_ready``
low, waits 3,000 cycles, then lets one beat leave every 16 cycles. It judges every beat formed after the 258
that the FIFO and the output register already hold while each pair still has more than 17 words to send, and
fails if any of them carries one word, or if no beat was judged. Run through the sign-off command's bench
(``signoff run signoff/denc_slice.toml --only bench``) on a copy of main with ``merge.sv`` of ``6bdddfe``, and
in CI on ``7b50f9c``:

.. list-table::
   :header-rows: 1

   * - ``packing``
     - Room rule before (``6bdddfe``)
     - Mended (``03c8969``)
   * - beats judged
     - 259 to 957
     - 259 to 607
   * - beats with one word and a NOP
     - 699 of 699 (run fails)
     - 0 of 349 (run passes)
   * - clk cycles to the last word
     - 19,889
     - 14,093

The other eleven runs pass on both, with the same figures (``nomatch`` 3.4074 bytes a cycle and 4,803 cycles,
``workload`` 416 cycles), since none of them holds the FIFO full. In CI the twelve runs' simulations took
2.9 s of Verilator wall time together, and the sign-off command's bench check 41.8 s with the build.

What the run does not show:

- The 3,000-cycle stall was chosen from a probe that is not in the tree (FIFO full at edge 2,804, the
  engines' buffers full some 1,250 cycles before the reads start); the ports cannot show that the FIFO is
  full, so the bench only checks ``STATUS`` (four busy engines, output queued) before the reads.
- The 17-word tail, within which an engine may have nothing waiting, was taken as given, not
  derived.
- One read rate (one beat in 16 cycles), four pairs of equal length, no random timing.
- It fails on an empty window, not on a window shorter than expected.

The layout
----------

It ran from 10:48 UTC on 2026-12-28: the engine to its views and hand-off views by 11:30, then
``scripts/signoff.sh`` (run as ``bash scripts/signoff.sh``) to 14:28. Stage times of the slice at 8 threads:
synthesis 9 s, floorplan 7 s, power grid 169 s, placement 76 s, tree 55 s, the scan clocks' tree and hold 134 s, global route 86
s, its repair 474 s, detailed route 1,860 s, routed repair and finish 6,445 s, GDS 9 s; the slice's whole
sign-off 1,365 s. The engine's sign-off figures came out as release 1.0's; its files were not compared byte
for byte with release 1.0's build, which is not on this machine.

The top logic has 8,598 cells after synthesis (8,596 before the mend). Placement and the tree met setup
on their estimates. Global route ended without overflow (560,378 um of wire). After its repair the stage
report read ``func`` setup -20.9 ps at SS at ``u_clk_rst/u_stage_gate/u_icg/ENA``. The detailed route
reached 0 violations.

The routed repair (``reports/route_eco_*``, ``finish.log``):

.. code-block:: text

   route fix: 0 balance buffers, 9 clock buffers, 0 slew buffers, 0 latch clock cells, 0 hold cells; ...
   route fix: balance round 0, own registers 532.3 ps, block registers 527.3 ps
   route fix: 8 balance buffers, 0 clock buffers, 411 slew buffers, 0 latch clock cells, 0 hold cells; ...
   route fix: pin hold round 0, 557 endpoints under 10.0 ps at fast, 557 cells, 0 kept by setup at slow
   route fix: pin hold round 1, 65 endpoints under 10.0 ps at fast, 65 cells, 0 kept by setup at slow
   route fix: pin hold round 2, 0 endpoints under 10.0 ps at fast, 0 cells, 0 kept by setup at slow
   route fix: 0 balance buffers, 1 clock buffers, 0 slew buffers, 216 latch clock cells, 622 hold cells; ...

(the eleventh run: 5 clock pins over the limit, 7 balance buffers, 418 slew buffers, 519 hold cells). Its
report after the finish's extraction read ``func`` setup met at SS, hold +5.0 ps there, and hold -15.0 ps
in the merged mode at FF at ``u_stage_ctrl/queue[7]``.

Sign-off
--------

.. code-block:: text

   PASS engine_flow (1 s)         PASS engine_handoff_views (0 s)  PASS slice_flow (9325 s)
   PASS bumps_current (1 s)       PASS engine_signoff              PASS engine_shift_ir
   FAIL slice_signoff (1365 s)    PASS slice_shift_ir
   SIGNOFF PASS denc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL denc_slice (not signed off): 27 passed; failed: slack; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
           fail hold/func/FF: -0.015012 ns (at least 0), u_stage_ctrl/queue[11]$_DFFE_PP_/QN to u_stage_ctrl/queue[7]$_DFFE_PP_/D; 1 of 4577 endpoints miss
           fail hold/shift/FF: -0.015012 ns (at least 0), ...; 8 of 6844 endpoints miss, by 0.03111 ns in all
           fail rule/M4.W.3: 2430 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]

The script then stopped with ``PLATFORM_DIR: unbound variable`` as it started the DRC marker check: make
sets that variable for ``make signoff``, and the script was run without make. The checks it had started
beside it ran to their ends; the DRC marker check and ``make handoff`` were then run by hand with the
script's commands on the same build.

- ``denc_engine``: SIGNOFF PASS, 28 checks passed: setup +7.8 ps at ``func`` SS, hold +12.6 ps at FF, 29,733
  cells after synthesis, die 15,453 um2, 61.62 mW, as in release 1.0.
- ``denc_slice``: SIGNOFF FAIL, 27 checks passed. ``slack`` fails on hold at TT and FF in every mode (SS
  +5.0 ps): ``u_stage_ctrl/queue[7]/D`` -15.0 ps at FF and -5.6 ps at TT; at FF in ``shift`` and ``capture``
  also ``queue[7]/SI`` -8.8 ps, ``u_clk_rst/u_axi_sync/sync_q[0]/D`` from ``axi_rst_n`` -2.2 ps and five
  ``u_slice_stats/count`` scan inputs from ``u_axil_regs/axi_rdata`` -2.0 to -0.2 ps. Setup is met in every
  mode at every corner. ``drc`` is open on its ``tool:`` row alone: 2,430 M4.W.3 markers in the deck's 279
  windows, and no other rule that the command judges fails (it leaves out 246,317 markers in 16 rules
  that stock blocks break too); ``scripts/drc_markers.py`` places every one on a ``fakeram7_128x64`` pin
  shape (VDD 1,198, VSS 1,232). ``clocks`` passes: no clock pin over 60 ps at TT (worst 48.0 ps), no port
  register over 46.85 ps (worst 39.6 ps at SS). ``electrical`` passes (worst slew 297.4 ps at SS). IR drop
  ``func`` 1.314% VDD, 1.388% VSS; ``shift`` 1.313%, 1.388%. Mutants 28 of 30 and 19 of 20, the survivors 8,
  20 and 90 as before.
- The hold path: ``queue[11]`` launches at 291.1 ps at FF, and ``queue[7]``'s clock arrives at 401.7 ps
  through ``clkfix0_8`` (the repair's first step) and ``clkfix3_1`` (its fast step, which adds its clock
  buffers ahead of its hold cells, and judged hold on estimates of that buffer's new net before its own
  detailed route). No step after that route measures hold.
- Own checks: ``clock_tree`` fails: the top's registers stand 27.9 ps after the engines at SS (target 25
  ps; 22.9 ps at FF), while the routed balance measured them 5.0 ps apart; insertion 530.9 ps at SS and 329.6
  ps at FF, branches 28.5 and 18.2 ps apart. ``flat_timing`` fails: setup met in every mode at both corners,
  hold -15.0 ps at FF at ``queue[7]`` and -1 ps in ``func`` at FF through the engine ports
  (``u_engine1/u_ctrl/stat_cycles[3]`` to ``u_slice_stats/finished[19]``). Passing: four-state reset, scan
  flush of both levels (slice 24 chains of 987 to 992 flops), idle ratio 7.79%, stagger 1.666 ns at SS and
  1.743 ns at FF (top to eng0), SLVT 0.2% (top logic 1.8%), channels 10.812 um, the IR maps, the DRC
  marker check and the hand-off views (the slice's GDS and LEF 478.332 x 286.200 um, 690 signal pins,
  Liberty with 1,966 arc sets at each corner, SPEF at three corners, an SDC for each mode, each read back).

The hold misses and the clock-tree and flat-timing misses are rows of ``signoff/pending`` with these
figures. With them, ``signoff run signoff/denc_slice.toml --only parasitics,slack`` on the same build, into
a folder of its own, marks ``slack`` open; the whole run was not repeated. Next: a hold ECO on this routed
database as a scripted stage, padding the engines' clock pins in the same step.

``scripts/engine_inputs.sh``, which reads the engines' inputs through the flow's and the hand-off's views,
was not run on this layout.

