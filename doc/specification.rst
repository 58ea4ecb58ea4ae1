Delta-encode slice specification
================================

The delta-encode slice turns pairs of 4 KiB blocks into delta instruction streams for the storage replication
offload chip. Each pair is a reference block and a target block that the similarity detector has paired with
it. The slice stages pairs from a 256-bit fabric input, encodes them on four identical engines, and merges the
instruction streams onto a 256-bit fabric output. The chip holds four slices. The design is built in the
ASAP7 kit with a core clock of 1.067 GHz (0.937 ns). Ports, registers, framing and resets are given in the
interface document (Interface of the delta-encode slice).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Kind
     - Instances
     - Cells (estimate)
   * - ``denc_engine``
     - hardened partition, routed on M1 to M6
     - ``u_engine0`` to ``u_engine3``
     - 24,000
   * - ``denc_slice``
     - top, routed to M7, power on M8 and M9
     - one
     - 14,000 outside the engines

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``fab_rx``
     - slice
     - registers the input, counts beats, applies the framing rules, writes beats into a staging slot
   * - ``stage_ctrl``
     - slice
     - owns the four slots, hands free slots to ``fab_rx`` and full slots to ``dispatch`` oldest first
   * - ``dispatch``
     - slice
     - reads a full slot row by row and drives the load bus to the chosen engine
   * - ``merge``
     - slice
     - takes words from the engines round robin, packs two per beat, queues beats in the output FIFO
   * - ``slice_stats``
     - slice
     - error bit and counters in the ``clk`` domain
   * - ``axil_regs``
     - slice
     - AXI4-Lite slave and ``CTRL``
   * - ``clk_rst``
     - slice
     - clock mux, AXI phase register and clock gate, reset synchronizers, reset distribution
   * - ``eng_load``
     - engine
     - writes load beats into the reference and target banks
   * - ``eng_index``
     - engine
     - fingerprints each aligned 16-byte reference block and inserts it into its bucket
   * - ``eng_scan``
     - engine
     - rolls the fingerprint over the target a byte per cycle and reads the bucket at every position
   * - ``eng_verify``
     - engine
     - compares tags, reads the candidate's 16 reference bytes and compares them with the window
   * - ``eng_extend``
     - engine
     - extends a hit backward into pending literals and forward ``EXTEND_BYTES`` bytes a cycle, and
       extends runs
   * - ``eng_emit``
     - engine
     - holds pending literals, forms ADD, COPY, RUN and END words, keeps the address caches, buffers words
   * - ``eng_ctrl``
     - engine
     - sequencing, bank port arbitration, the root clock gate, status

SRAMs, clock gates, clock muxes and synchronizers are reached only through the wrappers ``sram_128x64``,
``sram_256x256``, ``sram_256x128``, ``clock_gate``, ``clock_mux`` and ``reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_128x64``
     - 36
     - 16.72 x 21.60
     - per engine: reference banks 0 to 3, target banks 0 to 3, bucket memory
   * - ``fakeram7_256x256``
     - 4
     - 33.25 x 84.00
     - staging slots
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.00
     - output FIFO, one 128-bit half of each beat each

Every macro is single-port with a registered read: read data appears after the clock edge that follows the
access and is valid for that one cycle. A write returns the old word. Read data is undefined after a cycle
with the chip enable low, so every unit registers what it needs. The project's own models of the three
macros are in ``rtl/lib``. Their Liberty views are typical only.

The engine's banks are interleaved by 64-bit word. Word ``w`` of a block (bytes ``8w`` to ``8w+7``) is in
bank ``w mod 4`` at row ``w / 4``. A load beat therefore writes one row of all four banks of its kind.

Encoder
-------

The encoder's output is fixed by the rules in this section alone. The reference model (``model/denc.py``)
implements them and is bit-exact on the instruction stream. ``R`` is the reference block and ``T`` the target
block, both of 4096 bytes.

Fingerprint
~~~~~~~~~~~

The fingerprint of a 16-byte window ``x[0..15]`` is a 32-bit cyclic polynomial:

``H(x) = XOR over i of rotl(E(x[i]), 15 - i)``

where ``rotl`` rotates a 32-bit word left and ``E`` is the linear byte expansion
``E(b) = XOR of C[k] for every bit k set in b``, with

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``C[k]``
     - 428A2F98
     - 71374491
     - B5C0FBCF
     - E9B5DBA5
     - 3956C25B
     - 59F111F1
     - 923F82A4
     - AB1C5ED5

Moving the window one byte on, from ``x[0..15]`` to ``x[1..16]``, gives
``H' = rotl(H, 1) XOR rotl(E(x[0]), 16) XOR E(x[16])``. Both forms are XOR trees and give the same value.
The bucket is ``H[6:0]`` and the tag ``H[14:7]``.

Index
~~~~~

The bucket memory has 128 rows, one a bucket, each of four 16-bit entries. Entry ``e`` is in bits
``16e+15`` to ``16e``, tag in the upper byte and block number in the lower. A fill count of 0 to 4 per
bucket, held in flops, tells which entries are valid. Every fill count is cleared when a pair's reference
starts to load.

For each aligned reference block ``k`` from 0 to 255, with ``h = H(R[16k..16k+15])``: if the fill count of
bucket ``h[6:0]`` is below 4, the entry ``{h[14:7], k}`` is written at that count and the count is
incremented. A full bucket keeps its first four entries.

Scan and choice of instruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target is processed from position ``t = 0`` with an empty literal buffer that starts at ``lit = 0``. Only
positions ``t`` up to 4080 are probed, because a window must lie inside the block. At each probed position:

1. **Probe.** With ``h = H(T[t..t+15])``, the valid entries of bucket ``h[6:0]`` are searched in entry
   order for the first whose tag equals ``h[14:7]``. If there is one, with block ``k``, and
   ``R[16k..16k+15]`` equals ``T[t..t+15]``, position ``t`` is a hit with ``r = 16k``. Only the first
   matching tag is verified.
2. **COPY.** On a hit, the match is extended backward by ``b`` bytes, the largest ``b`` of at most 16 with
   ``t - b >= lit``, ``r - b >= 0`` and ``T[t-j] = R[r-j]`` for ``j`` from 1 to ``b``. It is extended
   forward to length ``f``, the largest with ``f <= min(4096 - t, 4096 - r)`` and ``T[t+j] = R[r+j]`` for
   ``j`` below ``f`` (``f`` is at least 16). The literals ``T[lit..t-b-1]`` are flushed, then one COPY of
   ``b + f`` bytes from reference address ``a = r - b`` is sent. Then ``t = t + f`` and ``lit = t``.
3. **RUN.** With no hit, ``RUN_EN`` set and the 16 bytes ``T[t..t+15]`` all equal, a run starts. Its length
   ``n`` is the largest with ``t + n <= 4096`` and ``T[t+j] = T[t]`` for ``j`` below ``n``. The literals
   ``T[lit..t-1]`` are flushed, then one RUN of ``n`` bytes of ``T[t]`` is sent. Then ``t = t + n`` and
   ``lit = t``. A COPY therefore wins over a RUN at the same position.
4. **Literal.** Otherwise ``t = t + 1``. If ``t - lit`` has reached 28, one ADD of the 12 bytes
   ``T[lit..lit+11]`` is sent and ``lit = lit + 12``, so at least 16 literals stay pending for a backward
   extension.

When ``t`` passes 4080 the literals ``T[lit..4095]`` are flushed and an END word is sent. A flush sends ADD
words of 12 bytes from ``lit`` onward, the last one shorter. A pair that ends in a COPY or a RUN flushes
nothing. Positions 4081 to 4095 never start a COPY or a RUN, so their bytes are literals unless a COPY or RUN
from an earlier position covers them.

Address caches
~~~~~~~~~~~~~~

COPY addresses are encoded as in RFC 3284 (The VCDIFF Generic Differencing and Compression Data Format),
section 5.3, with four near slots and one same block of 256 entries. The caches are cleared at the start of
each pair: the four near slots hold 0, the next near slot is 0, and every same entry holds 0. The reference
is the source segment, so the current address is ``here = 4096 + (t - b)``.

For a COPY from address ``a``, the candidate values are SELF ``a``, HERE ``here - a``, NEARi ``a - near[i]``
where that is not negative, and SAME0 ``a mod 256`` where ``same[a mod 256] = a``. The smallest value wins,
and a tie goes to the lower mode number. This differs from the sample encoder in the RFC, which takes SAME
whenever it hits. Both streams decode alike. After the choice, ``near[next] = a``,
``next = (next + 1) mod 4`` and ``same[a mod 256] = a``.

With ``CACHE_EN`` clear, every COPY is sent in SELF mode with value ``a``, and the caches are not used.

The END word carries the number of other words of its pair.

Engine microarchitecture
------------------------

The engine's sizing parameter is ``EXTEND_BYTES`` (W), the bytes compared per cycle in forward extension. It
is the module default, chosen from the first synthesis within 8 to 24 as the value whose cell count comes
nearest 24,000.

Load and index
~~~~~~~~~~~~~~

``eng_load`` writes beat ``j`` below 128 into row ``j`` of the four reference banks and beat ``j`` from 128
into row ``j - 128`` of the four target banks. From beat 128 on, ``eng_index`` reads the reference back a row
at a time (two 16-byte blocks, one row of all four banks) and computes both fingerprints with the parallel
form. It inserts the two blocks in order. A first insert into a bucket is a plain write of the entry at slot
0. A later one is a read of the bucket row, then a write of the row with the new entry merged from the
registered read data, three cycles in all. Inserts never overlap, so a read never sees an outdated bucket.
The worst case, every block landing in a bucket that is already in use, takes about 640 cycles; the index
then needs about 700 cycles after the reference arrives and the target load overlaps it.

Probe pipeline
~~~~~~~~~~~~~~

Each probe passes these registered stages. The scan issues one position a cycle and never stalls inside
the pipeline.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - bucket address registered at the bucket memory (fingerprint of the window at ``t``)
   * - 1
     - bucket row registered at the macro output
   * - 2
     - tag compare; reference row address of the first match registered at the two banks that hold its
       16 bytes
   * - 3
     - reference words registered at the macro outputs
   * - 4
     - 16-byte compare with the window, run check, verify decision registered
   * - 5
     - decision acted on: squash of younger positions, start of extension or literal commit

Bucket read to decision is five cycles, inside the six allowed. The window bytes of each position travel
with it through the stages. On a hit the four younger positions in flight are squashed.

The scan issues a position only when ``eng_emit`` has room for every word that the positions in flight can
still produce: at most three ADD words, one COPY or RUN and the END word for a hit, and one ADD word for each
literal step.
The instruction buffer holds at least eight words, so a no-match pair never waits for room while
``fab_out_ready`` is high.

Extension
~~~~~~~~~

At the hit, ``eng_extend`` computes the room ``min(4096 - t, 4096 - r)`` in 13 bits. Bytes beyond the room
count as mismatches, so no read wraps past either block's end. Backward extension compares the 16 bytes
before the hit, read in the verify cycle from the two reference banks that verify leaves idle, with the
target bytes before the window, and stops at ``lit``, at byte 0 of either block and after 16 bytes. Forward
extension reads W bytes of target and W bytes of reference a cycle through byte aligners (three banks of each
kind for W up to 17, four above), compares them and stops at the first mismatch. Reads are issued ahead and
squashed on a mismatch. A RUN is extended the same way against its byte, reading the target banks alone.

The target cursor is updated in one cycle from the extend result, a 12-bit add and a select, and its carry
ends the target. Lengths are 13 bits. After a COPY or RUN the scan restarts at the new cursor, with the
window's fingerprint computed by the parallel form from the 16 bytes read there.

Emit
~~~~

``eng_emit`` holds the pending literals (at most 27 bytes at a hit, 28 before an ADD leaves), forms ADD words
by the rules above, COPY words through the address caches, RUN and END words, and queues them in a buffer of
eight words and an output register toward ``merge``. The near cache is four 12-bit registers. A same entry
holds only the upper four bits of its address, cleared to 0 at each pair, since its index gives the lower
eight. An entry never written then reads as address ``a mod 256`` for an address ``a`` below 256, where the
SAME value equals the SELF value and SELF wins the tie, so no written flag is needed. A word enters the
buffer within a few cycles of the decision that makes it. The scan's room rule reserves six entries: three
ADD words, one COPY or RUN, the END word that follows one reaching byte 4095, and one more because the room
signal is registered, so the buffer never overflows.

``eng_ctrl`` opens the engine's root clock gate from load beat 0 until the END word has left, and while
``rst_n`` is low. SRAM chip enables are low whenever a bank is not accessed.

Cycle budget of a pair with no match, from load beat 0:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - Reference load
     - 128
   * - Index, worst case (reads and writes of later inserts)
     - 640
   * - Target load
     - overlaps the index
   * - Scan, one position a cycle, positions 0 to 4080
     - 4,081
   * - Pipeline drain, last ADD words, END
     - about 20
   * - Total
     - about 4,870, against the limit of 5,000

Four engines at this rate give ``4 * 4096 / 4870 = 3.36`` target bytes a cycle, above the required 3.2. The
index of random data fills about 90 buckets with a first insert and the rest in three cycles, so a typical
pair takes about 4,700 cycles.

Slice data path
---------------

``fab_rx`` registers the input beat and writes it into row ``beat`` of the slot that ``stage_ctrl`` gave the
pair at beat 0. At beat 255 with ``fab_in_last`` high the slot joins the queue of full slots; a dropped pair
returns its slot. ``dispatch`` takes the oldest full slot when an enabled engine is idle, reads its rows 0 to
255 in consecutive cycles and drives ``load_valid``, ``load_beat``, ``load_tag`` and ``load_data`` to that
engine, one beat a cycle, through registers on the load bus. The slot is freed after its last read. One pair
is loaded at a time.

``merge`` takes one word a cycle from the engines, round robin among those with ``inst_valid``. It packs two
words into a beat, or one word and a NOP when no second word comes within the next cycle, and writes beats
into the output FIFO. The FIFO's two single-port macros hold the lower and upper halves of 256 beats. The FIFO
alternates write and read cycles, which gives one beat every two cycles each way, over three times the
no-match output rate of four engines. A two-beat output register after the FIFO drives ``fab_out``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Waveform (ns)
     - Reaches
   * - ``clk``
     - port ``clk``
     - 0.937
     - 0, 0.4685
     - everything in ``func``
   * - ``clk_axi``
     - generated at the AXI clock gate's output, edges 1, 2 and 5 of ``clk``
     - 1.874
     -
     - ``axil_regs`` and the AXI reset synchronizer
   * - ``scan_clk_top``
     - port
     - 10
     - 0, 5
     - top in ``shift`` and ``capture``
   * - ``scan_clk_eng0`` to ``3``
     - ports
     - 10
     - rise at 2, 4, 6, 8
     - engine 0 to 3 in ``shift`` and ``capture``

``clk`` and ``clk_axi`` share one tree, so paths between them are ordinary synchronous paths of one ``clk``
period. Each partition has a ``clock_mux`` at its clock root, selected by ``test_mode``, between ``clk``
and its own scan clock; the engine's mux is inside the engine. The AXI clock gate sits beside ``axil_regs``
in the north strip, deep in the top's tree, so that its enable path is internal and the AXI registers
arrive near the tree's mean. Clock gates take ``scan_en`` as their test enable. The scan clocks' rising
edges are 2 ns apart at the ports, leaving 0.5 ns for differences between the trees against the required
1.5 ns.

Functional clock gates are forced on while their domain's synchronized reset is asserted, so gated flops
see the reset. The AXI clock gate is the exception: it makes the divided clock and follows
``clk_axi_en`` alone, since forcing it on would clock ``axil_regs`` at twice its timed rate.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge and drives a root buffer in the strip between the band and the engine row,
at the centre of the four engines' clock pins. The root drives one buffer for each pair of engines and the
functional input of the root mux. The root mux is a single cell at the centre of the top's registers, with
its select inverter and scan clock gate beside it. Below it a trunk buffer drives six branches through the
same number of buffers: one branch for each clock gate (staging, dispatch, merge and AXI), each gate at the
centre of its registers, and two for the free-running registers, below the engines' top edge and in the
north strip. Only the leaves below each branch's gate or buffer are left to the tree builder, and its
buffers are then moved to the centroid of their loads, deepest level first, with its first level beside
the branch's gate or buffer, so that no buffer drives its loads from a point of the builder's H-tree or from
the edge of a memory it was legalized to. The top's scan
clock reaches the scan clock gate through a buffered line from its port, so ``shift`` and ``capture`` see
the same tree below the mux as ``func``.

An engine's registers see its pin's arrival plus the engine's own insertion, 270 to 322 ps at SS and 155 to
183 ps at FF in the engine's views with their extracted wires. The pins lie about 300 um of wire and three
buffers from the port, which puts the engines' registers near 500 ps at SS. The top's own path (port, root, mux, trunk, three
distribution buffers, a gate and three or four leaf levels) comes to about the same, and whichever of the two
is shorter gets the difference as one delay in its trunk. In that place it is common to every top-to-top (or
engine-to-engine) path, and common path pessimism removal takes it out of them.

.. list-table::
   :header-rows: 1

   * - Figure (``func``, routed, extracted)
     - SS
     - FF
   * - Mean insertion of the top's registers
     - at most 550 ps
     - at most 350 ps
   * - Mean of the top's registers against the mean of the engines' registers
     - within 25 ps
     - within 25 ps
   * - Spread of the branches' mean arrivals
     - at most 40 ps
     - at most 40 ps
   * - Slew at every register and memory clock pin
     - at most 60 ps at TT
     -

The project's clock script (``scripts/clock_tree.sh``) measures these figures on the routed layout, with the
engines' insertion from their hand-off timing views, which sign-off reads.

Resets
------

Both resets pass through ``reset_sync`` (three stages, asserting and releasing on the clock edge), which test
mode bypasses. Flops use synchronous reset, because no ASAP7 scan flop has an asynchronous one. The engines
get the core reset through one more register stage in ``clk_rst``. The synchronized reset also forces the
fabric and AXI handshake outputs low from a register, so ports change only on clock edges. The minimum reset
lengths and what each reset clears are in the interface document (Resets).

Scan
----

Scan flops and chains are added in the layout. Each partition is a shift group on its own scan clock: top,
engine 0, engine 1, engine 2 and engine 3, in the order of their clock edges. Each engine has 24 chains of
equal length. Slice chain ``c`` runs from ``scan_in[c]`` through a segment of top flops, then through chain
``c`` of engine 0, 1, 2 and 3 in turn, to ``scan_out[c]``. Every chain therefore holds the same number of
flops within one, and at most 1,200. A crossing into the next group goes through a DLLx1 lockup latch on the
upstream group's clock. No chain crosses from engine 3 back to top, because a latch there would add a stage,
and no chain ends on a synchronizer's first stage. ASAP7 scan flops have only QN, so data inverts along a
chain.

Floorplan
---------

The four engines stand in one row, engine 0 to the west, with channels of at most 12 um. Below them the
south band holds the data path: the staging macros and ``fab_rx`` under the west half near the ``fab_in_*``
pins, ``dispatch`` in the middle, ``merge`` and the output FIFO macros under the east half near the
``fab_out_*`` pins. Every engine's south edge faces this band. A strip above the engines holds ``axil_regs``
next to the AXI pins on the north edge, and the test pins are on the west edge.

Inside an engine the reference banks stand in a column on the west edge (MY, pins east), the target banks in
a column on the east edge (R0, pins west) and the bucket macro at the top of the west column. Macros are
flush with the core edge. The verify and extend data path lies between the columns, load and emit logic along
the south edge. The engine's core is sized from its placed cell and macro area at 54% utilization with an
aspect of at most 1.5. Macros are placed R0 or MY only, with the pin edge facing the logic.

Power
-----

The engine grid uses M1 rails with M2, M5 and M6, and exports M6 straps as its pins. The top connects them
with M7 straps over the engines and carries a mesh on M8 and M9. Bumps stand on a 50 um grid over the die,
VDD and VSS in a checkerboard, each a 25 um landing pad, modelled as feed points on its own rail's M9 straps
under the pad.

The IR limit of 3% at 1.25 times each mode's peak is 2.4% at the peak itself. It is shared as 0.4% for the
engine, measured from its M6 pins, and 2.0% for the top, measured from the bumps. In the checkerboard each
VDD bump feeds about 5,000 um2, about 9 mA at an estimated peak of 160 mW. The functional peak is the
sustained workload with all engines extending; the shift peak is every chain shifting random data. Macros
count 2.0 mW (128x64), 6 mW (256x256) and 4 mW (256x128) each, as if accessed every cycle.

Idle power is cut by the engine's root clock gate, SRAM chip enables held low when idle, and gates on the
top's staging, dispatch and merge branches. The AXI domain runs freely and is small.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk`` period, uncertainty
     - 0.937 ns, 28 ps setup, 8 ps hold, 5% OCV, SS 0.63 V 100 C (hold also FF)
   * - Fabric ports
     - input delay 420 ps, output delay 380 ps, against ``clk``, from the mean register arrival
   * - ``clk_axi_en``
     - input delay 420 ps against ``clk``
   * - Port environment
     - every slice port driven by BUFx4_ASAP7_75t_R and loaded with 10 fF
   * - AXI4-Lite ports
     - 0.937 ns each way (50% of 1.874 ns), against ``clk_axi``
   * - SLVT
     - at most 35% of cells, per level and over the slice
   * - Idle standard-cell power
     - at most 15% of the sustained workload's
   * - Engine utilization, aspect
     - 54%, at most 1.5
   * - Channels between engines
     - at most 12 um
   * - IR drop at peak
     - engine 0.4%, top 2.0% of the supply
   * - No-match pair
     - at most 5,000 cycles from dispatch; slice over 3.2 target bytes a cycle
   * - Scan
     - chains of at most 1,200 flops, within 2%; group edges at least 1.5 ns apart at the registers

The fabric budgets count from the mean clock arrival at the registers, so the insertion delay cancels except
for its 5% derate on each side (about 25 ps). With 420 ps outside, an input has about 937 - 420 - 28 - 25,
or 460 ps, to its first register, and an output 937 - 380 - 28 - 25, or 500 ps, from its last, so the fabric
registers stand next to their pins.
