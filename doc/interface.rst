Interface of the delta-encode slice
===================================

The slice ``denc_slice`` takes pairs of 4 KiB blocks on a 256-bit fabric input and returns their delta
instruction streams on a 256-bit fabric output. Four engines ``denc_engine`` work on the pairs. Software
controls and observes the slice through AXI4-Lite registers. This document gives everything that can be
seen at the ports of both levels, and is the reference for verification.

Slice ports
-----------

Fabric ports are on the south edge, AXI4-Lite ports on the north edge and test ports on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.067 GHz (0.937 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``clk_axi_en``
     - in
     - 1
     - ``clk``
     - phase of the divided AXI clock from the chip's clock unit
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - reset of the ``clk_axi`` domain, active low
   * - ``fab_in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``fab_in_ready``
     - out
     - 1
     - ``clk``
     - input beat accepted when high together with ``fab_in_valid``
   * - ``fab_in_data``
     - in
     - 256
     - ``clk``
     - 32 bytes of the pair, byte 0 in bits 7:0
   * - ``fab_in_tag``
     - in
     - 8
     - ``clk``
     - pair tag, sampled on beat 0
   * - ``fab_in_last``
     - in
     - 1
     - ``clk``
     - marks beat 255 of a pair
   * - ``fab_out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``fab_out_ready``
     - in
     - 1
     - ``clk``
     - output beat taken when high together with ``fab_out_valid``
   * - ``fab_out_data``
     - out
     - 256
     - ``clk``
     - two instruction words, the first in bits 127:0
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - ``clk_axi``
     - AXI4-Lite slave: ``awaddr[11:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``,
       ``araddr[11:0]``, ``rdata[31:0]``, ``rresp[1:0]`` and the valid and ready of each channel
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the scan clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     - shift enable, also the test enable of every clock gate
   * - ``scan_clk_top``, ``scan_clk_eng0`` to ``scan_clk_eng3``
     - in
     - 1 each
     -
     - scan clocks of the five shift groups, 100 MHz
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - scan clocks
     - scan chains; in the RTL ``scan_out`` is tied low and the chains are inserted in the layout

Engine ports
------------

The engine's load and instruction pins are on its south edge, ``cfg_*`` and ``stat_*`` on its north edge.
Every output of the engine comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``scan_clk``
     - in
     - 1 each
     - core clock and the engine's own scan clock
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the slice
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, already synchronized and registered by the slice
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - scan chains, ``scan_out`` tied low in the RTL
   * - ``load_valid``
     - in
     - 1
     - a load beat is present
   * - ``load_beat``
     - in
     - 8
     - beat index, 0 to 127 reference, 128 to 255 target
   * - ``load_tag``
     - in
     - 8
     - pair tag, valid with beat 0
   * - ``load_data``
     - in
     - 256
     - 32 bytes, as on the fabric input
   * - ``inst_valid``, ``inst_ready``
     - out, in
     - 1 each
     - instruction word handshake: ``inst_valid`` and ``inst_data`` hold until the word is taken, and
       ``inst_ready`` may be high when no word is offered
   * - ``inst_data``
     - out
     - 128
     - instruction word
   * - ``cfg_run_en``, ``cfg_cache_en``
     - in
     - 1 each
     - RUN detection and address caches enabled; sampled with load beat 0 and held for the pair
   * - ``stat_busy``
     - out
     - 1
     - rises at the edge at which load beat 0 is taken and falls at the edge at which the END word is
       transferred, so it is low while ``stat_done`` pulses
   * - ``stat_extend``
     - out
     - 1
     - high from the cycle after a COPY or RUN decision through the cycle after its cursor update
   * - ``stat_done``
     - out
     - 1
     - one-cycle pulse in the cycle after the END word is transferred
   * - ``stat_cycles``
     - out
     - 16
     - valid with ``stat_done``: cycles from the transfer of load beat 0 to that of the END word, modulo
       65,536, as is ``PAIR_CYCLES_MAX`` for a pair held up that long by ``fab_out_ready``

A pair is loaded as 256 beats in consecutive cycles, beat 0 first. The slice starts a load only on an engine
whose ``stat_busy`` is low and that has not been given a pair since its last ``stat_done``. The engine never
stalls a load.

Pair framing
------------

A pair is 256 beats of 32 bytes. Beats 0 to 127 carry the reference block and beats 128 to 255 the target
block. Byte ``i`` of a block is in beat ``i / 32`` of that block, bits ``8*(i mod 32)+7`` to ``8*(i mod 32)``.
``fab_in_tag`` is sampled on beat 0. ``fab_in_last`` must be high on beat 255 and low on every other beat.

The slice counts beats itself, and every pair closes on its own count:

* ``fab_in_last`` high on beat ``k`` below 255: the pair is dropped, including beat ``k``, and the next beat
  is beat 0 of a new pair.
* ``fab_in_last`` low on beat 255: the pair is dropped at beat 255, and the next beat is beat 0.

A dropped pair gives no output. It increments ``DROP_COUNT`` and sets ``ERROR.FRAME``. A good pair that
follows a dropped one is handled normally.

Flow control
------------

The source holds ``fab_in_valid`` and the beat's data, tag and last until the beat is taken.
``fab_in_ready`` is high while a staging slot is free or the pair in progress already owns a slot. With all
four slots holding pairs that wait for or are in dispatch, ``fab_in_ready`` is low between pairs, and rises
when a dispatch ends. The slice never drops a beat that it has accepted, except by the framing rules above or
a reset.

``fab_out_valid`` stays high until the beat is taken, with ``fab_out_data`` unchanged. The output FIFO holds
256 beats. When it is full, the engines' instruction buffers fill and the engines stall their scan, so
``fab_out_ready`` low for any time loses nothing.

Latency
~~~~~~~

On an idle slice, load beat 0 of a pair reaches the engine's load port at most 6 ``clk`` cycles after the edge
at which beat 255 is accepted on ``fab_in``. With ``fab_out_ready`` high, the output FIFO empty and no other
engine offering words, an END word is taken on ``fab_out`` at most 6 cycles after the engine transfers it on
its instruction port. For a single pair on an idle slice, ``PAIR_CYCLES_MAX`` is therefore at least S - 12
and at most S - 2, where S is the number of ``clk`` edges from the acceptance of beat 255 to the transfer of
the END word on ``fab_out``.

Instruction words
-----------------

Every word is 128 bits. The output of one pair is its words in the order below, ending with exactly one END
word. Words of one pair leave in order. Words of different pairs interleave freely, and the tag tells them
apart. The slice does not check tags, and a tag may be used again once the END word of its pair has left
``fab_out``. A beat carries two words, the earlier in bits 127:0. A beat with one word has a NOP word (all zero) in
bits 255:128. A NOP word is never in bits 127:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:125
     - ``opcode``
     - 0 NOP, 1 ADD, 2 COPY, 3 RUN, 4 END
   * - 124:117
     - ``tag``
     - pair tag (0 in a NOP)
   * - 116:104
     - ``length``
     - bytes of target covered: ADD 1 to 12, COPY and RUN 16 to 4096, END 0
   * - 103:99
     - reserved
     - 0
   * - 98:96
     - ``mode``
     - COPY only: 0 SELF, 1 HERE, 2 to 5 NEAR0 to NEAR3, 6 SAME0; 0 otherwise
   * - 95:0
     - ``payload``
     - ADD: literal bytes, the first in bits 7:0, unused bytes 0. COPY: the encoded address in bits 12:0.
       RUN: the byte in bits 7:0. END: the number of ADD, COPY and RUN words of the pair in bits 15:0.
       Every other bit is 0.

The words of a pair cover its target bytes 0 to 4095 exactly once, in order. Their content is fixed by the
encoding rules in the specification (Encoder) and does not depend on timing, backpressure or the engine
that ran the pair.

Registers
---------

AXI4-Lite, 32-bit data, 12-bit byte address. Address bits 1:0 are ignored, so an unaligned address reaches
its word. Accesses to unmapped addresses complete with ``SLVERR`` (2) and read 0. Writes to read-only
registers complete with ``OKAY`` and change nothing. ``CTRL`` honours the byte strobes. ``ERROR.FRAME`` is
cleared by a write with ``wstrb[0]`` and data bit 0 set. Any write to ``PAIR_CYCLES_MAX`` clears it. Counters
are 32 bits and wrap. In ``STATUS``, a slot holds a pair from its beat 0 until its dispatch ends, and the output FIFO is not empty while any beat is queued in it or in the
output registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44454E43
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000030F
     - 3:0 ``ENGINE_EN``, one bit per engine; 8 ``RUN_EN``; 9 ``CACHE_EN``; other bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 3:0 engine busy; 7:4 engine extending; 11:8 slot holds a pair; 12 input pair in progress;
       13 output FIFO not empty
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - 0 ``FRAME``: a pair was dropped
   * - 0x010
     - ``DROP_COUNT``
     - RO
     - 0
     - pairs dropped by the framing rules
   * - 0x014
     - ``PAIRS_IN``
     - RO
     - 0
     - good pairs staged
   * - 0x018
     - ``PAIRS_OUT``
     - RO
     - 0
     - END words sent on ``fab_out``
   * - 0x01C
     - ``PAIR_CYCLES_MAX``
     - RO, write clears
     - 0
     - largest ``stat_cycles`` of any engine since reset or the last write
   * - 0x020, 0x024, 0x028, 0x02C
     - ``EXT_CYCLES0`` to ``3``
     - RO
     - 0
     - ``clk`` cycles in which engine ``e`` extended
   * - 0x030
     - ``EXT_ALL_CYCLES``
     - RO
     - 0
     - ``clk`` cycles in which all four engines extended

``CTRL`` is held in the ``clk_axi`` domain and reset by ``axi_rst_n``. ``ERROR``, the counters and
``PAIR_CYCLES_MAX`` are held in the ``clk`` domain and reset by ``core_rst_n``.

``ENGINE_EN`` selects the engines that may be given new pairs. Clearing a bit lets that engine finish its
pair. ``RUN_EN`` and ``CACHE_EN`` are taken by an engine with load beat 0 and hold for that pair.

A read returns the registers as they stand just before the ``clk_axi`` edge at which the AR handshake
completes. That edge is also a ``clk`` edge, X below. The counters and ``ERROR`` change at the second ``clk``
edge after an event at the ports or a change of an engine's ``stat_*`` outputs, so a read at edge X holds the
events of edges up to X-3. ``PAIR_CYCLES_MAX`` changes at the fourth ``clk`` edge after an engine transfers
its END word. ``STATUS`` is live: bits 8 to 13 change at the edge of the event, and bits 0 to 7 one edge
after the engines' ``stat_busy`` and ``stat_extend``. The counters are thus sampled at a known ``clk`` edge,
and the difference of two reads of ``EXT_ALL_CYCLES`` equals the number of ``clk`` cycles between the two
sampling edges exactly when all four engines extended through that interval.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - All four slots hold pairs
     - ``fab_in_ready`` low from the cycle after beat 255 of the fourth pair until a dispatch ends
   * - Several full slots and one idle engine
     - the oldest pair is dispatched first
   * - Several idle engines
     - the lowest-numbered enabled idle engine is chosen
   * - No engine enabled
     - staged pairs wait; nothing is lost
   * - Two engines offer words in one cycle, or end pairs in one cycle
     - merge serves the engines with words waiting round robin, in engine order starting after the engine
       served last. It sees ``inst_valid`` through a register and registers its grant, so the transfers at
       the first two ``clk`` edges after an engine raises ``inst_valid`` are decided without that word. From
       then on, while several engines have words waiting, none is served a second time before each of the
       others has been served once. Each pair's order is kept, and the order between pairs is otherwise free
   * - Words of two pairs in one beat
     - allowed; each keeps its own tag
   * - A register written and read in one ``clk_axi`` cycle
     - the read returns the value before the write
   * - AW and W in different cycles
     - the write takes effect when both have been taken; ``awready`` and ``wready`` stay low while
       ``bvalid`` is high, so one write is outstanding at a time
   * - AR while ``rvalid`` is high
     - ``arready`` stays low until the read data is taken
   * - ``ERROR.FRAME`` cleared while a pair is dropped
     - a clear whose write completes at ``clk_axi`` edge W clears the drops at ``clk`` edges up to W-2; a
       drop at W-1 or later leaves ``FRAME`` set
   * - ``PAIR_CYCLES_MAX`` written while an engine ends a pair
     - a write that completes at ``clk_axi`` edge W drops the ``stat_cycles`` of pairs whose END word an
       engine transferred at ``clk`` edges up to W-4, and keeps those transferred from W-3 on
   * - ``CTRL`` written while engines run
     - running pairs keep their settings; the next dispatch uses the new ones. A write counts from the
       ``clk_axi`` edge at which it completes. Dispatch samples ``ENGINE_EN`` at the ``clk`` edge before the
       one at which it starts a pair, and the engine takes ``RUN_EN`` and ``CACHE_EN`` at the edge at which
       it takes load beat 0, three edges after that start. On an idle slice, with beat 255 accepted at edge
       A, ``ENGINE_EN`` is sampled at A+1, the dispatch starts at A+2 and the engine takes load beat 0 with
       ``RUN_EN`` and ``CACHE_EN`` at A+5

Clocks
------

``clk_axi`` is ``clk`` divided by two outside the slice. The chip's clock unit drives ``clk_axi_en`` high in
alternate ``clk`` cycles. A ``clk`` register samples it at the pin, and its output enables the AXI clock
gate, so ``clk_axi`` rises on the ``clk`` edge after the edge at which ``clk_axi_en`` was sampled high.
``clk_axi_en`` is never high in two consecutive ``clk`` cycles. While ``axi_rst_n`` is high it may stay low for
any number of cycles, and AXI transfers then wait. The AXI4-Lite ports are timed against ``clk_axi``. The phase register and the AXI clock gate belong to no reset,
so ``clk_axi`` runs at 533 MHz whenever ``clk_axi_en`` toggles, reset or not.

The scan clocks run only in test mode. ``test_mode`` is static within a mode and changes only while every
clock is stopped.

Resets
------

Both resets are asynchronous at the pins and are synchronized on assertion and release by three-stage
synchronizers, so every flop and every port enters and leaves reset on a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Enters reset
     - Leaves reset
   * - ``core_rst_n``
     - 16 ``clk`` cycles
     - by the 4th ``clk`` rising edge after the fall
     - by the 4th ``clk`` rising edge after the rise
   * - ``axi_rst_n``
     - 16 ``clk`` cycles (8 ``clk_axi`` cycles)
     - by the 4th ``clk_axi`` rising edge after the fall
     - by the 4th ``clk_axi`` rising edge after the rise

The minimum covers the synchronizer, the registered reset stages to and inside the engines, the clock gates, which are
forced on while their domain is in reset, and at least four further edges at every flop.

A fabric transfer can complete at the 4th ``clk`` rising edge after ``core_rst_n`` falls at the latest.
From the 5th edge on, ``fab_in_ready`` and ``fab_out_valid`` are low until the slice leaves reset, so no
fabric transfer completes. The same holds for ``awready``, ``wready``, ``bvalid``, ``arready`` and
``rvalid``, counted in ``clk_axi`` edges after ``axi_rst_n`` falls. A transfer completed before that
belongs to state that the reset then clears, so the fabric treats a core reset as the loss of every pair
in flight. Words of a pair that leave before the reset are correct as far as they go. An AXI write whose
address and data were both taken before ``axi_rst_n`` fell takes effect, and one that was not complete is
dropped without a response.

What each reset clears:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n`` alone
     - staged pairs, dispatch, engines, merge, the output FIFO, ``ERROR``, every counter,
       ``PAIR_CYCLES_MAX``
     - ``CTRL``; AXI transfers go on and read the cleared values
   * - ``axi_rst_n`` alone
     - ``CTRL`` to its reset value, the AXI channel state
     - every pair in flight; running pairs keep their settings, new dispatches use the reset ``CTRL``
   * - both
     - everything
     -

After the slice leaves core reset, the first beat offered on ``fab_in`` is accepted as beat 0 of a new
pair as soon as ``fab_in_ready`` rises, by the 3rd ``clk`` rising edge after the leaving edge at the latest.
After an AXI reset, ``awready`` and ``arready`` rise by the 2nd ``clk_axi`` rising edge after the leaving
edge.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``clk_axi``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk_top``, ``scan_clk_eng0`` to ``3``
   * - ``capture``
     - 1
     - 0
     - the same five clocks, one pulse each

The scan clocks rise at 0, 2, 4, 6 and 8 ns in a 10 ns period, in the order top, engine 0 to engine 3. Each
partition's clock root selects its scan clock when ``test_mode`` is high. The chains and their crossings are
described in the chain description that comes with each layout.
