Wire RC of the placement estimates against extraction
=====================================================

The flow repairs timing on placement estimates. The clock tree stage estimates with
``set_wire_rc -signal -layer M3`` and ``set_wire_rc -clock -layer M5``. The placement stage
estimates with the platform's ``setRC.tcl`` figures. Later, global-route parasitics take over.
On the slice, the placement estimate of the worst net was 27 fF where global route gave 48 fF.
Since then, the repair after global route has scaled the M3 figures by ``estimate_detour 1.5``.
This run measures the estimate net by net against extraction of the routed engine and slice of
commit 95a438a, and derives per-level figures for ``set_wire_rc``.

Method
------

``scripts/rc_correlation.tcl`` loads a routed database. The session is set up as in the flow:
slow libraries, ``setRC.tcl``, routing layers, func constraints and propagated clocks. The script
runs ``estimate_parasitics -placement`` with the given ``set_wire_rc`` options and extracts with
``extract_parasitics`` and the platform's ``rcx_patterns.rules``, as the views stage does. Both
results are written as SPEF. For every net with two or more placed pins, the total wire
capacitance and the summed resistance are compared. Pin capacitance is not included. The script
fails when the database or a parasitics file is missing, when no net matches, or when more than
1% of the nets are missing from a parasitics file. A parasitics file from another layout still
shares many generic net names with this one, so the last check catches it.

The script's extraction is identical to the sign-off SPEF (``build/signoff/LEVEL/parasitics/SS.spef``).
The only differing line is ``*DIVIDER``, and a run on the sign-off SPEF prints the same tables.

Nets fall into three kinds because of how the estimate is built. The estimate uses the clock
figures only for non-leaf clock nets, which are nets of type CLOCK with no register clock pin.
Leaf nets of the tree (``clock leaf``) and every other net use the signal figures. The ratio in
the tables is summed extracted over summed estimate, so long nets weigh more. p10 and p90 are
quantiles of the per-net ratio. r is the Pearson coefficient of the capacitances before
calibration. The slice classes are set by the engine row. ``south band`` and ``north strips`` are
nets wholly below or above it, ``across engine row`` spans it, and ``at engine row`` covers the
rest, mostly nets to the engines' pins and in the channels.

Findings
--------

The engine's estimate is close to extraction. Extracted signal capacitance is 10% above the
estimate, and resistance agrees within 1%. On the slice, extracted signal capacitance is 29% above
the estimate overall and 35 to 46% above it on nets longer than 50 um. Those nets are routed 14 to
22% longer than their Steiner trees and carry more capacitance per micron (0.172 to 0.197 fF/um
against 0.154 for M3). Up to a third of their length is on M6. The same upper layers put their
extracted resistance 14 to 35% below the estimate. The load bus nets are the largest, for example
``net6575`` (58.0 fF estimated, 96.2 fF extracted) and ``load_tag[4]`` (58.0 fF, 90.2 fF). On
both levels, extracted capacitance of the non-leaf clock nets is about 20% below the M5 estimate
(ratio 0.79 and 0.81), and their resistance agrees within 3 to 6%.

Routed length per layer comes from the DEF's routed segments, with M1 left out of the shares. That
summation is a one-off and not part of the repository.

==========================  ==============  ================  =========  ===============
slice class                 routed/Steiner  ext fF/routed um  M2/M3 (%)  M4/M5/M6/M7 (%)
==========================  ==============  ================  =========  ===============
signal bbox 0-10 um                   1.02             0.163      36/46         12/6/0/0
signal bbox 25-50 um                  1.05             0.147      40/19         36/2/3/0
signal bbox 50-100 um                 1.22             0.172      29/24       17/14/13/4
signal bbox 100-200 um                1.17             0.177      28/14        24/7/25/2
signal bbox >=200 um                  1.14             0.197       23/6        29/7/34/0
clock (non-leaf)                      1.00             0.139        1/2        52/37/6/2
==========================  ==============  ================  =========  ===============

Calibration
-----------

A fit on each kind's summed Steiner length gives these per-micron figures (kohm/um, fF/um), with the
pin vias modelled as in the clock tree stage:

===========================  ===================  ===================
level                        signal R, C          clock R, C
===========================  ===================  ===================
denc_engine                  3.67e-02, 1.70e-01   2.16e-02, 1.35e-01
denc_slice                   2.89e-02, 1.99e-01   1.83e-02, 1.39e-01
flow now (M3 and M5 layers)  3.63e-02, 1.54e-01   1.93e-02, 1.72e-01
===========================  ===================  ===================

The clock fits of the two levels agree, so one clock line serves both (R of M5, C 0.137). The
signal figures differ because the slice's long nets detour and climb to M6. With
``set_wire_rc -layer``, the estimate adds the via stack from each pin up to that layer. A later
``set_wire_rc -resistance -capacitance`` keeps that layer. The recommended lines therefore name
the layer first and then give the figures. Figures given without a layer get a single average
cut per pin. That needs a higher resistance (4.75e-02 for the engine and 3.09e-02 for the slice),
and the median net's extracted resistance then stays 37 to 48% above its estimate, so it is not
used.

The tables were recomputed on the same databases with these lines:

.. code-block:: tcl

   set_wire_rc -clock -layer M5
   set_wire_rc -clock -resistance 1.93e-02 -capacitance 1.37e-01
   set_wire_rc -signal -layer M3
   set_wire_rc -signal -resistance 3.67e-02 -capacitance 1.70e-01   ;# denc_engine
   set_wire_rc -signal -resistance 2.89e-02 -capacitance 1.99e-01   ;# denc_slice

Slice, before (flow settings) and after (the lines above). C est and C ext are the mean
capacitances before calibration in fF. The spread is that of the per-net ratio after calibration.
Calibration scales every ratio within a kind by one factor, so the spread before is the same
divided by that factor.

========================  =====  =====  =====  ======  =====  =========  =====  ========  =======  =========
class                      nets  C est  C ext  before  after    p10-p90      r  R before  R after    p10-p90
========================  =====  =====  =====  ======  =====  =========  =====  ========  =======  =========
signal all                15739   4.56   5.90    1.29   1.00  0.57-1.16  0.963      0.81     1.00  0.73-1.37
signal fanout 1           10950   3.47   4.48    1.29   1.00  0.55-1.17  0.941      0.83     1.02  0.74-1.34
signal fanout 2-3          3949   7.35   9.65    1.31   1.02  0.60-1.18  0.973      0.76     0.94  0.69-1.38
signal fanout 4-8           628   4.69   5.87    1.25   0.97  0.69-1.03  0.991      0.86     1.04  1.04-1.49
signal fanout >8            212   8.51   9.04    1.06   0.82  0.66-1.06  0.931      1.14     1.30  1.06-1.54
signal bbox   0-10 um      9650   0.44   0.47    1.07   0.83  0.57-1.05  0.957      1.01     1.14  0.81-1.38
signal bbox  10-25 um      1264   2.64   2.73    1.04   0.80  0.57-1.07  0.863      0.93     1.12  0.77-1.37
signal bbox  25-50 um      1529   6.11   6.09    1.00   0.77  0.52-1.10  0.586      0.82     1.01  0.65-1.24
signal bbox  50-100 um     1791  11.79  16.05    1.36   1.05  0.57-1.60  0.464      0.86     1.07  0.62-1.48
signal bbox 100-200 um     1248  18.28  24.65    1.35   1.04  0.72-1.38  0.465      0.75     0.94  0.56-1.27
signal bbox >=200 um        257  42.44  62.04    1.46   1.13  1.01-1.28  0.769      0.65     0.82  0.56-1.08
signal south band         12628   5.32   6.96    1.31   1.01  0.57-1.19  0.965      0.80     0.99  0.71-1.36
signal north strips        3020   1.05   1.07    1.02   0.79  0.57-1.01  0.976      0.99     1.15  0.80-1.43
signal at engine row         79  13.63  13.91    1.02   0.79  0.39-1.03  0.837      0.94     1.17  1.05-1.28
signal across engine row     12  33.00  44.62    1.35   1.05  0.74-1.50  0.716      1.01     1.26  0.97-1.62
clock all                   538   2.44   1.98    0.81   1.02  0.60-1.49  0.940      0.97     0.97  0.60-1.04
clock leaf all              290   2.43   2.23    0.92   0.71  0.56-0.97  0.943      0.97     1.12  0.89-1.37
========================  =====  =====  =====  ======  =====  =========  =====  ========  =======  =========

Engine, before and after:

======================  =====  =====  =====  ======  =====  =========  =====  ========  =======  =========
class                    nets  C est  C ext  before  after    p10-p90      r  R before  R after    p10-p90
======================  =====  =====  =====  ======  =====  =========  =====  ========  =======  =========
signal all              32582   0.98   1.08    1.10   1.00  0.70-1.26  0.984      1.01     1.00  0.73-1.25
signal fanout 1         20229   0.52   0.55    1.06   0.96  0.66-1.28  0.979      0.88     0.87  0.70-1.19
signal fanout 2-3        9542   1.10   1.21    1.11   1.00  0.80-1.25  0.978      0.97     0.96  0.85-1.26
signal fanout 4-8        1907   2.09   2.41    1.15   1.04  0.89-1.25  0.987      1.13     1.12  0.96-1.33
signal fanout >8          904   7.73   8.75    1.13   1.03  0.91-1.17  0.981      1.19     1.18  0.98-1.33
signal bbox   0-10 um   28591   0.33   0.36    1.11   1.01  0.69-1.27  0.977      1.03     1.03  0.74-1.24
signal bbox  10-25 um    2177   2.94   3.34    1.14   1.03  0.83-1.20  0.962      1.10     1.09  0.69-1.30
signal bbox  25-50 um    1210   7.08   7.85    1.11   1.00  0.83-1.15  0.963      1.09     1.08  0.66-1.28
signal bbox  50-100 um    501  11.91  12.62    1.06   0.96  0.73-1.15  0.723      0.75     0.74  0.56-1.02
signal bbox 100-200 um    103  16.64  16.81    1.01   0.92  0.72-1.11  0.115      0.67     0.66  0.55-0.77
clock all                  96   5.68   4.48    0.79   0.99  0.82-1.17  0.957      1.06     1.06  0.99-1.13
clock leaf all            607   1.42   1.54    1.08   0.98  0.83-1.14  0.942      1.12     1.12  1.02-1.22
======================  =====  =====  =====  ======  =====  =========  =====  ========  =======  =========

After calibration, the summed ratio of each calibrated kind is 1.00 on both levels (slice clock
1.02). A single figure cannot follow the slice's length dependence. Its nets under 50 um are now
estimated about 20 to 30% above extraction (ratio 0.77 to 0.83). On the load bus and other nets
over 200 um, extraction is still 13% above the estimate, and at least 1% above it on nine nets
in ten. The slice's leaf clock nets take the signal figures, so their capacitance is now
estimated 40% above extraction (ratio 0.71), because they run on M4 and M5 with little coupling.
``set_wire_rc`` has no separate setting for them.

Placement stage and the repair after global route
-------------------------------------------------

The placement stage uses ``setRC.tcl``'s signal figures (3.23e-02, 1.73e-01) without a layer.
With them, the capacitance ratio is 1.15 on the slice and 0.98 on the engine. The engine's
resistance ratio is 1.38, because each pin gets one average cut instead of a via stack. Clocks
are ideal there, and the estimate skips nets driven by an ideal clock. The placement stage
therefore needs only the two signal lines above.

The repair after global route estimates the nets that it changes with M3 times 1.5 and no layer
(R 5.45e-02, C 2.31e-01). The clock nets keep ``setRC.tcl``'s clock figures there. On the slice,
this puts the capacitance estimate 16% above extraction overall (ratio 0.86), but it matches
the nets over 200 um (ratio 0.97). The resistance estimate is 1.7 times the extracted value
overall and 2.3 times on the nets over 200 um. On non-leaf clock nets, it is 1.8 times. With
the calibrated lines (layer first), the 1.5 factor is no longer needed. The calibrated slice
capacitance already carries a factor of 1.29 over M3.

=======================  ==============  ==============  ==========  ==========
slice, summed ratio      signal C        signal R        clock C     clock R
=======================  ==============  ==============  ==========  ==========
clock tree stage (now)   1.29            0.81            0.81        0.97
placement stage (now)    1.15            0.96            ideal       ideal
repair after GRT (now)   0.86            0.58            0.96        0.55
calibrated               1.00            1.00            1.02        0.97
=======================  ==============  ==============  ==========  ==========

Commands
--------

The figures were made by ``scripts/rc_correlation.tcl`` on top of 5bed477, on the layouts of
95a438a. The runs start from the repository root, with the databases copied to
``build/rc_calibration`` and the engine views taken from ``build/old_95a438a``.

.. code-block:: sh

   LEVEL=denc_slice ODB=build/rc_calibration/denc_slice/final.odb \
     OUT=build/rc_calibration/final/denc_slice_before FLOW_DIR=build/old_95a438a \
     openroad -no_splash -threads 4 -exit scripts/rc_correlation.tcl
   LEVEL=denc_slice ODB=build/rc_calibration/denc_slice/final.odb \
     OUT=build/rc_calibration/final/denc_slice_after FLOW_DIR=build/old_95a438a \
     SPEF=build/rc_calibration/final/denc_slice_before/extracted.spef \
     SIGNAL_RC="-layer M3; -resistance 2.89e-02 -capacitance 1.99e-01" \
     CLOCK_RC="-layer M5; -resistance 1.93e-02 -capacitance 1.37e-01" \
     openroad -no_splash -threads 4 -exit scripts/rc_correlation.tcl

The engine runs are the same with ``LEVEL=denc_engine`` and its signal figures. A run with
extraction takes about 75 s on the engine and 45 s on the slice. The script fails on a missing
database::

   rc_correlation: FAIL: no database build/rc_calibration/denc_slice/missing.odb

The script also fails on the slice's database with the engine's SPEF::

   rc_correlation: FAIL: 16045 nets of build/rc_calibration/denc_slice/final.odb missing from a parasitics file

It fails as well on a SPEF with a header and no nets::

   rc_correlation: FAIL: no net of build/rc_calibration/denc_engine/final.odb matched in both parasitics files

Use in the flow
---------------

The slice takes the calibrated lines (``estimate_rc`` in its clock tree settings) from its tree onward:
in ``flow/slice_tree.tcl`` after the builder has made the leaves, and in the repair rounds after global
route, where they replace the 1.5 factor. The placement stage and the engine keep the platform's figures,
since the placement script is shared with the engine, whose estimate is within 10% of extraction. The
effect on the slice is in runs/slice_tree.rst.

Global-route parasitics against extraction
------------------------------------------

Seventh routed slice, one tree. After the last of the repair steps that follow global route, the global
route database (``grt.odb``) holds the tree that detailed routing then routes. Its parasitics from
``estimate_parasitics -global_routing`` use the platform's per-layer figures (``setRC.tcl``), and the
last step writes them (``eco_5.spef``). Before the routed fix step, the flow extracts the routed layout
with ``rcx_patterns.rules`` (``route_eco_0.spef``). A one-off script, which is not part of the
repository, summed each net's capacitance and resistance in both files. Nets are classed as clock by
``USE CLOCK`` in the routed DEF. The ratio is extracted over global route, summed over the class.

===================================  ======  ===========  ===========  =====  ============  ============  =====
class                                  nets  C grt (fF)   C ext (fF)   ratio  R grt (kohm)  R ext (kohm)  ratio
===================================  ======  ===========  ===========  =====  ============  ============  =====
clock, built by the tree (clknet)       181      1,239.5        963.9   0.78         380.9         304.6   0.80
clock, split twins (clksplit)            32        443.7        359.9   0.81         106.5          74.6   0.70
clock, trunk, gates and chains          142        809.1        614.9   0.76         116.4         102.5   0.88
signal                               19,454    102,813.8     98,707.6   0.96      20,275.1      16,430.2   0.81
===================================  ======  ===========  ===========  =====  ============  ============  =====

Mean clock arrival at SS in ``func`` of the top's registers by the gate or mux above them
(``latency_by_source`` in ``flow/clock.tcl``), and of the engines' registers (clock pin plus the
view's insertion). The global-route sessions (``global_route`` on ``grt.odb``, then
``estimate_parasitics -global_routing``) ran once with the platform's figures. They ran again with
every layer's capacitance scaled by 0.80 and resistance by 0.78, the clock classes' ratios above. The
routed session read the extraction of the routed layout.

======================================  ===========  ===================  ======================
registers                               routed (ps)  global route (ps)    global route scaled
======================================  ===========  ===================  ======================
free branches (root mux)                      469.8                546.1                   486.0
dispatch gate                                 489.7                551.7                   477.4
stage gate                                    467.0                538.7                   480.7
merge gate                                    454.3                534.5                   487.3
AXI gate                                      465.5                537.5                   482.2
top, all (``own_register_latency``)           465.5                540.5                   484.4
engines                                       524.8                549.6                   508.5
func setup WNS, SS                                -             -35.8 ps                -15.4 ps
======================================  ===========  ===================  ======================

Global route puts the top's registers 72 to 80 ps late on every branch, and the engines 25 ps late.
The balance after global route, judged on these figures, therefore left the engines 59 ps after the
top once routed. It also left the branches as they were routed: the branches had been padded to the
latest branch by the global-route figures, which miss by different amounts on each branch. A uniform
scale closes most of the offset, but it leaves a spread of its own. The merge branch reads 33 ps late
and the dispatch branch 12 ps early against routing, and the engines 16 ps early. The uniform scale
would put the engines 24 ps after the top, where routing puts them 59 ps after. Long nets that climb
to M6 and M7, such as the trunk towards the engines, extract at or above their global-route
capacitance (``clkroot_west_net`` 1.28). The top's leaf nets extract at about 0.8. One factor per
layer cannot separate the two, since both use the same layers.

The flow therefore balances the tree again on the extracted wires, in the fix step on the routed
database (``flow/route_fix.tcl``, the ``balance`` action; runs/slice_route_eco.rst). The global-route
figures stay as they are, so the repair rounds after global route keep their margin.

Not checked
-----------

Global-route parasitics were compared with extraction only on the seventh routed slice (above), not
on the engine. The 48 fF net of the slice's global route was not traced.
With the calibrated figures, the load bus nets would read about 75 fF against 85 to
96 fF extracted. Only the slow-corner session and the func mode were run. Extraction has one
corner in this kit. The figures come from the layouts of 95a438a. The engine is being rebuilt
at a smaller outline, and denser routing can raise the capacitance per micron. The fits should
be taken again on the new routed databases before they are relied on. Timing was not rerun with
the new figures, so the effect on repair (buffer count, slack at global route) is unknown.
``-h_resistance``/``-v_resistance`` splits and the ``-layers`` average were not evaluated.
In this version, ``-layers`` takes plain layer names and averages each direction with equal
weights, so it cannot express a routed layer mix.
