Slice DRC: M4.W.3 markers on the engines' memory pins
=====================================================

The sign-off DRC of the routed slice of commit ``95a438a`` (signoff 1.6d, first run and the later rerun)
lists 3,076 markers of M4.W.3, the rule that flags an M4 shape whose vertical width is an even multiple of
the 24 nm minimum. Both runs give the same list. scripts/drc_markers.py places every marker against the M4
pin shapes of the nine fakeram7_128x64 instances in each engine, taken from the memory's LEF and carried
through the memory's placement in the engine DEF and the engine's placement in the slice DEF.

.. code-block:: text

   $PYTHON_EXE scripts/drc_markers.py build/signoff/slice_drc_retry/drc/violations.txt \
       build/flow/denc_slice/final.def build/flow/denc_engine/final.def \
       $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef

   markers of M4.W.3 read from build/signoff/slice_drc_retry/drc/violations.txt: 3076
   on M4 pin shapes of fakeram7_128x64 in denc_engine instances of denc_slice: 3076 (3076 inside a pin shape, clear of its outline)
   off them: 0
   PASS every marker of M4.W.3 lies on a fakeram7_128x64 pin shape

.. list-table::
   :header-rows: 1

   * - Engine
     - Markers on fakeram7_128x64 pins
   * - u_engine0
     - 748
   * - u_engine1
     - 442
   * - u_engine2
     - 845
   * - u_engine3
     - 1,041
   * - Total (of 3,076 read, 0 off the pins)
     - 3,076

Of these, 1,510 lie on VDD stripes and 1,566 on VSS stripes. Every marker is a vertical edge 0.096 um long
that lies inside a pin stripe (16.624 x 0.096 um) and clear of the stripe's outline. The counts per memory
are uneven (from 0 to 360) because the deck ran on 294 of the die's 1,470 windows. The 294 window report
databases of the rerun, read one at a time, hold 4,342 markers of the rule, including the margin around each
window and repeats between windows, and every one of them lies on a pin stripe as well.

Two markers were inspected in the slice's final.gds of that commit. That GDS already contains the engine
layout, so no merge was made (its ``denc_engine`` cell has the same M4, V4 and M5 geometry as the engine's own
GDS, by an empty XOR), and its ``fakeram7_128x64`` cell is empty. At the pair at x = 259.896 and 260.112 um,
y = 271.680 to 271.776 um (u_engine2, u_bucket/u_ram, VDD), the only M4 shape is a 0.216 x 0.096 um
rectangle, the M4 enclosure of the engine grid's ``VIA_via4_5_216_96_2_1_250_58``, with its two V4 cuts and
the 0.216 um M5 strap above it. The pair at x = 484.160 and 484.376 um, y = 237.312 to 237.408 um
(u_engine3, u_tgt_bank1/u_ram, VSS) shows the same via and the same lone enclosure. The window GDS files that
the deck read (window38 and window206 of the rerun) hold the same shapes at both places and no memory stripe.
The enclosure's vertical edges are 0.216 um apart and 0.096 um long, which is the M4.W.3 marker pair.

The slice's own black boxes are drawn in those window files: window102 holds the fakeram7_256x256 stripes of
u_stage_ctrl/u_slot0 (33.154 x 0.096 um on M4), and the 294 window files hold 115 fakeram_256x128 stripes,
all below the engine row. No window file holds a 16.624 x 0.096 um M4 shape at or above y = 129.6 um,
where the engines sit. The
sign-off's note names only fakeram7_256x256 and fakeram_256x128 as black boxes taken as their LEF pins.

The script fails on a bad input. With one marker of the rerun's file moved 0.2 um up, off its stripe, it
reports ``off them: 1`` and ``FAIL 1 markers of M4.W.3 are not on a fakeram7_128x64 pin shape`` (exit 1). A
missing file, a short marker line, a file with no M4.W.3 marker, an unplaced engine, an unreadable LEF
rectangle and a LEF whose macro is not in the engine each stop it with ``ERROR`` (exit 2).

Not checked: the engine's own DRC does not cover its memory columns in either window draw made so far. In the
default draw and in ``--seed 7``, the V4 shapes of none of the 36 window files overlap any of the nine
fakeram7_128x64 outlines (x = 1.080 to 17.800 um and 95.816 to 112.536 um), although the grid's V4 vias
stand over every memory. Whether the engine's deck, with the memory pins drawn, is clean over the
memories has not been run. The script does not rerun any rule, and it was run only on the layouts of
``95a438a``.

The routed slice of ``166e6a2`` (engine of ``39d652e``) gives 3,269 markers of the rule in 279 windows, and
the script places every one on a memory pin again (1,610 on ``VDD`` stripes, 1,659 on ``VSS``):

.. code-block:: text

   markers of M4.W.3 read from build/signoff/denc_slice/drc/violations.txt: 3269
   on M4 pin shapes of fakeram7_128x64 in denc_engine instances of denc_slice: 3269 (3269 inside a pin shape, clear of its outline)
   off them: 0
   PASS every marker of M4.W.3 lies on a fakeram7_128x64 pin shape

Sixth run
---------

The sign-off of ``2c5e383`` (signoff 1.6d, 279 of the die's 1,392 windows) gives 3,126 markers of M4.W.3;
``scripts/drc_markers.py`` on ``build/signoff/denc_slice/drc/violations.txt`` with the final DEFs of both
levels places every one on a ``fakeram7_128x64`` pin shape (1,544 on VDD, 1,582 on VSS), none off them.


The sign-off of the seventh routed slice (signoff 1.6d) gives 3,126 markers of M4.W.3 again, and
``scripts/drc_markers.py`` places every one inside a ``fakeram7_128x64`` pin stripe of an engine (1,544 on VDD,
1,582 on VSS), none off them. The engine's layout is the same as in the sixth run, so the markers are too.

Release 1.0, tried again
------------------------

On 2026-12-27 the drc group ran once more on release 1.0's slice, from its clean checkout
(``signoff run signoff/denc_slice.toml --only drc``, signoff 1.6d, 2,180 s, the same 279 windows):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2180 s
           fail rule/M4.W.3: 3126 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...; stock blocks have none

``scripts/drc_markers.py`` on that run's ``drc/violations.txt`` with release 1.0's final DEFs:

.. code-block:: text

   pin             markers
   VDD                1544
   VSS                1582
   PASS every marker of M4.W.3 lies on a fakeram7_128x64 pin shape

The command gives the same markers as before, so the row stays ``tool:``.
