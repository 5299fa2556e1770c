Interface of npu_top
====================

The NPU takes activation fills and weight lists on a 512-bit AXI4-Stream input, computes ternary-weight
layers four tokens at a time, and returns requantized INT8 results on a 128-bit AXI4-Stream output. A
register port carries configuration, status and counters, and an IEEE 1149.1 TAP starts the memory
built-in self-test and reads its results. This note gives everything that is seen at the ports of
``npu_top``, and the boundary of ``npu_tile`` as the top uses it.

Ports
-----

All ports are synchronous to the clock named in the table, except the resets, which are asynchronous
at the pin. ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` also fall at once, without a clock edge,
when a reset behind them asserts (``rst_n``, and for ``reg_ack`` also ``reg_rst_n``).

============================  =====  =========  ===============================================
Port                          Dir    Clock      Function
============================  =====  =========  ===============================================
``clk``                       in     --         core clock, 937.5 MHz
``rst_n``                     in     async      core reset, active low
``s_axis_tvalid``             in     clk        input stream valid
``s_axis_tready``             out    clk        input stream ready
``s_axis_tdata[511:0]``       in     clk        input stream data
``s_axis_tdest[3:0]``         in     clk        packet destination (see below)
``s_axis_tlast``              in     clk        last beat of a packet
``m_axis_tvalid``             out    clk        output stream valid
``m_axis_tready``             in     clk        output stream ready
``m_axis_tdata[127:0]``       out    clk        output stream data
``m_axis_tlast``              out    clk        end of a token group
``reg_clk``                   in     --         register port clock, 250 MHz
``reg_rst_n``                 in     async      register port reset, active low
``reg_req``                   in     reg_clk    access request
``reg_we``                    in     reg_clk    1 for a write
``reg_addr[11:0]``            in     reg_clk    byte address
``reg_wdata[31:0]``           in     reg_clk    write data
``reg_ack``                   out    reg_clk    access acknowledge
``reg_rdata[31:0]``           out    reg_clk    read data, valid while ``reg_ack`` is high
``tck``                       in     --         test clock, 50 MHz
``trst_n``                    in     async      TAP reset, active low
``tms``                       in     tck        test mode select, sampled on the rising edge
``tdi``                       in     tck        test data in, sampled on the rising edge
``tdo``                       out    tck        test data out, changes on the falling edge
``scan_en``                   in     static     scan shift enable, 0 in functional operation
``test_mode``                 in     static     scan test mode, 0 in functional operation
``scan_in[7:0]``              in     clk        scan chain inputs
``scan_out[7:0]``             out    clk        scan chain outputs
============================  =====  =========  ===============================================

The three clocks are mutually asynchronous. In functional operation ``scan_en`` and ``test_mode`` are
held at 0 and ``scan_in`` is ignored.

Data formats
------------

Activations
~~~~~~~~~~~

An activation word is one feature of four tokens, ``{tok3, tok2, tok1, tok0}``, each an INT8 in two's
complement, ``tok0`` in bits [7:0]. Feature ``f`` (0 to 4,095) is held in bank ``f[3:0]`` at word
``f[11:4]`` of every tile.

Weight entries
~~~~~~~~~~~~~~

A weight entry is 16 bits:

========  ==================================================================
Bits      Meaning
========  ==================================================================
[11:0]    input feature index
[12]      sign: 0 adds the activation, 1 subtracts it
[13]      end of list
[14]      null: the entry contributes nothing (used only by an empty list)
[15]      reserved, written 0 and ignored
========  ==================================================================

Lane regions and lists
~~~~~~~~~~~~~~~~~~~~~~

A tile has eight lanes and four weight buffers of 256 words of 128 bits. Lane ``2b`` owns the even words of
buffer ``b`` and lane ``2b+1`` the odd words, so each lane has a region of 128 words of eight entries,
1,024 entries in all. Entry ``n`` of the region of lane ``l = 2b+p`` is held in buffer ``b``, word
``2*(n/8)+p``, bits ``[16*(n%8)+15 : 16*(n%8)]``.

=========  ==================================================================================
Entry      Meaning
=========  ==================================================================================
0          list count: number of lists in the region (0 to 511)
1          entry total: number of entries that follow the header, scale words included
2 onwards  the lists, one after another
=========  ==================================================================================

Each list is a scale word (16-bit unsigned requantization scale) followed by its weight entries, the last
of which has end of list set. A list with no nonzero weight is a scale word followed by one entry with
null and end of list set. The entry total is used only for load balancing, so a wrong total changes
timing and never results.

A lane walks its lists in order. It stops when it has finished the number of lists in entry 0, or when it
has used entry 1,023 of its region without finishing them. In the second case the list that was in
progress gives no result, and the tile's lane-error counter is incremented. A lane with a list count of 0
gives no result.

Computation
~~~~~~~~~~~

For each list, the lane computes four 20-bit signed sums, one per token,
``acc[t] = sum over entries (sign ? -a[index][t] : a[index][t])``, where null entries add nothing. A
list has at most 1,021 weight entries, so a sum lies within plus or minus 130,688 and never wraps. The
result is then requantized at the top, per token:

``y[t] = sat8((acc[t] * scale + round) >>> shift)``

where ``scale`` is the list's scale word (unsigned), ``shift`` is the CONFIG register's field (0 to 31),
``round`` is ``1 << (shift - 1)`` for ``shift`` of 1 or more and 0 for ``shift`` of 0, ``>>>`` is an
arithmetic shift of the exact product, and ``sat8`` clamps to -128 to 127.

Input stream
------------

Packets
~~~~~~~

A packet is a run of beats ending with the beat that has ``s_axis_tlast`` set. The destination is taken
from ``s_axis_tdest`` of the first beat, and the beats are numbered from 0.

========  ===========================================================================================
TDEST     Packet
========  ===========================================================================================
0 to 7    Weight load for tile TDEST. Beat ``k`` writes ``s_axis_tdata[128*b+127 : 128*b]`` into word
          ``k`` of weight buffer ``b`` of that tile, for ``b`` of 0 to 3.
8         Activation fill for every tile. Beat ``k`` writes ``s_axis_tdata[32*j+31 : 32*j]`` into word
          ``k`` of bank ``j`` of every tile, for ``j`` of 0 to 15, that is feature ``16*k+j``.
9 to 15   Not defined. The packet is accepted and discarded, and STREAM_ERRORS is incremented once.
========  ===========================================================================================

Beats past number 255 of a packet are accepted and discarded, and STREAM_ERRORS is incremented once for
the packet. A packet may be shorter than 256 beats. Words it does not reach keep their contents.

A weight load marks every lane of its tile unloaded when its first beat is written. A lane becomes loaded
when its header word is written: beat 0 loads lanes 0, 2, 4 and 6, and beat 1 loads lanes 1, 3, 5 and 7.
An unloaded lane gives no result and is idle in every later token group, until a load reaches it.

The TLAST beat of an activation fill starts every tile on a token group, also when it lies past beat 255
and is discarded. Each tile runs all its loaded lanes over the lists in their regions. Weights are held
in the tiles, so the same lists run on every later fill until a weight load replaces them.

Acceptance rules
~~~~~~~~~~~~~~~~

The input keeps one busy flag per tile. A flag is set when a fill's TLAST beat leaves the input buffer. It is cleared
when every result of that tile for the group has passed down the drain collection into the
requantization pipeline, and this happens exactly once for every start, including for a tile with no
loaded lane.

The input has a two-beat buffer, and ``s_axis_tready`` is a registered output. It is low in each of
these cases, and high otherwise:

- ``rst_n`` is asserted, or its release has not yet been followed by 16 or 17 rising ``clk`` edges
  (section Resets);
- an MBIST run has been accepted and has not yet finished;
- the input buffer is full.

A beat leaves the buffer and is written into the tiles in order. The first beat of a fill waits in the
buffer while any busy flag is set, and the first beat of a weight load for tile ``t`` waits while flag
``t`` is set, so the buffer fills and the stream is held. Later beats of a packet never wait for a busy
flag. Writes to a bank or a weight buffer therefore never happen while its tile is computing. A packet is
open from the acceptance of its first beat until its TLAST beat has left the buffer.

Output stream
-------------

Each beat carries either one lane result or the end of a token group.

=========  ==========================================================================================
Bits       Result beat
=========  ==========================================================================================
[31:0]     ``{y3, y2, y1, y0}``, the four requantized results, ``y0`` in [7:0]
[34:32]    lane, 0 to 7
[37:35]    tile, 0 to 7
[46:38]    list number within the lane's region, from 0
[47]       group parity
[48]       0
[127:49]   0
=========  ==========================================================================================

=========  ==========================================================================================
Bits       End-of-group beat
=========  ==========================================================================================
[46:0]     0
[47]       group parity
[48]       1
[127:49]   0
=========  ==========================================================================================

``m_axis_tlast`` is 1 on the end-of-group beat only. The group parity is 0 for the first fill after
``rst_n`` and alternates with each later fill. Each lane's results come in list order. The order of
results from different lanes and tiles is free. Every result of a group comes before that group's
end-of-group beat, and the end-of-group beat comes before any result of the next group. A group in which
no lane has a list still has its end-of-group beat.

``m_axis_tvalid`` and ``m_axis_tdata`` follow AXI4-Stream: once ``m_axis_tvalid`` is high, the beat is
held until ``m_axis_tready`` takes it. The block never drops a result while ``m_axis_tready`` is low. A
long stall holds the tiles' drains, which delays the clearing of the busy flags and so the next fill.
Each lane holds one finished result while it waits for the drain, and meanwhile walks its next list up to,
but not including, that list's end-of-list entry, where it stops until the held result leaves. RETIRED
counts those entries as they are walked.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake in ``reg_clk``. The requester raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` when the access is done, with
``reg_rdata`` valid for a read, and holds it while ``reg_req`` is high. The requester then lowers
``reg_req``, and the block lowers ``reg_ack`` in the next cycle or later. A new request must wait for
``reg_ack`` to be low. Reads of write-only or unmapped addresses, and bits that the register table does
not list, return 0. Writes to read-only or unmapped addresses are ignored, and every access is
acknowledged. ``reg_addr[1:0]`` is ignored.

An access crosses into the core clock and back, so it takes about eight ``reg_clk`` cycles.

Registers
~~~~~~~~~

Counters are 32 bits, count up from 0 after ``rst_n``, and wrap. No read or write has a side effect other
than the written value, so every access is safe to repeat. Every register is reset by ``rst_n`` only.

===========  =================  ====  ==================================================================
Address      Name               Type  Contents
===========  =================  ====  ==================================================================
0x000        ID                 RO    0x4E505501
0x004        CONFIG             RW    [4:0] requantization shift, reset 0
0x008        STATUS             RO    [7:0] busy flags of tiles 7 to 0, [8] MBIST running,
                                      [9] MBIST done since the last start, [10] a packet is open
0x00C        STREAM_ERRORS      RO    packets with TDEST 9 to 15, plus other packets longer than
                                      256 beats
0x010        MBIST_REFUSED      RO    MBIST starts refused
0x014        GROUPS             RO    token groups completed (end-of-group beats taken on ``m_axis``)
0x020+4t     BUSY_CYCLES[t]     RO    core cycles in which the busy flag of tile ``t`` was set
0x040+4t     RETIRED[t]         RO    weight entries retired by the lanes of tile ``t``, null entries
                                      included, scale words and headers excluded
0x060+4t     LANE_ERRORS[t]     RO    lane stops at the end of a region in tile ``t``
===========  =================  ====  ==================================================================

The lowest tile's throughput over a run is RETIRED[t] / BUSY_CYCLES[t].

TAP
---

The TAP follows IEEE 1149.1. The instruction register is 4 bits and captures 0b0001. IDCODE is selected
after ``trst_n`` and in Test-Logic-Reset. The TAP state machine and instruction register are reset
asynchronously by ``trst_n``, so no TCK edge is needed. ``tdo`` is 0 outside the Shift-IR and Shift-DR
states. Data registers shift least significant bit first.

===========  ============  ======  =============================================================
Code         Instruction   Length  Data register
===========  ============  ======  =============================================================
0b0001       IDCODE        32      0x1000_6A3B
0b1000       MBIST_START   1       Update-DR with 1 requests a run: a pulse from the rising ``tck``
                                   edge that leaves Update-DR to the next rising edge. 0 does
                                   nothing.
0b1001       MBIST_STATUS  4       captured ``{fail_any, refused, done, running}``, bit 0 running
0b1010       MBIST_RESULT  160     captured fail flags, bit ``20*t+m`` for macro ``m`` of tile ``t``
0b1111       BYPASS        1       bypass
others       BYPASS        1       bypass
===========  ============  ======  =============================================================

Macro ``m`` of a tile is bank ``m`` for ``m`` of 0 to 15 and weight buffer ``m-16`` for ``m`` of 16 to 19.

MBIST
-----

A requested run is accepted when no busy flag is set, no packet is open, the input buffer and the
broadcast pipeline are empty and no run is in progress, all seen in the core clock. Otherwise it is refused: MBIST_REFUSED is
incremented, ``refused`` is set in MBIST_STATUS, and nothing else changes. Accepting a run clears
``refused``, ``done`` and every fail flag, and sets ``running``.

A run applies March C- to all 160 macros at once, over all 256 words and all bits:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). It takes under 2,700 core cycles
from acceptance to ``done``. A fail flag is set by any read that differs from its expected word, and stays
set until the next accepted run. ``fail_any`` is the OR of the 160 flags. The flags and ``fail_any`` are
valid while ``done`` is 1.

From acceptance until the run has finished, ``s_axis_tready`` is low. The run leaves every lane of every
tile unloaded and the banks holding test patterns, so a weight load and a fill are needed before the next
token group. Results of earlier groups have all left the tiles before a run is accepted, and the run does
not disturb the output stream.

Resets
------

Each reset can be asserted alone, at any time.

``rst_n`` resets the core clock domain: the input stream, busy flags, tiles, drain, requantization, output
stream, control registers and MBIST controller. It asserts asynchronously, so ``s_axis_tready`` and
``m_axis_tvalid`` fall at once, and no beat is accepted or offered while it is low. Open packets on both
streams are abandoned. The source of the input stream and the sink of the output stream share ``rst_n`` in
the SoC fabric, so each restarts with a new packet, and the sink discards the partial token group. After
release, the first packet is numbered from beat 0, every lane is unloaded, bank and weight-buffer contents
are kept but undefined for use, the next fill has group parity 0, and ``s_axis_tready`` rises on the 16th
or 17th rising ``clk`` edge after ``rst_n`` is released. The register-port handshake is also held in reset
while ``rst_n`` is low, and the TAP is not affected, except that an MBIST run in progress is abandoned
with ``running`` and ``done`` cleared.

``reg_rst_n`` resets only the register-port handshake, on both sides of its crossing. ``reg_ack`` falls at
once when ``rst_n`` or ``reg_rst_n`` asserts. The control registers keep their values. An access in
progress when either ``rst_n`` or ``reg_rst_n`` asserts is either done or not done, and is not
acknowledged. A ``reg_req`` that is still high, or rises, after both resets have been released is a new
access, done and acknowledged. Because every access is safe to repeat, a requester that holds its
request through a reset sees the same result as one that starts again.

``trst_n`` resets the TAP controller and instruction register asynchronously, with or without TCK. An
MBIST run in progress continues, and its results can be read after ``trst_n`` is released.

Test
----

With ``test_mode`` at 1, the reset synchronizers are held inactive, so the core and register-port resets
come from scan flops. ``scan_en`` selects shift in every scan flop and holds every clock gate open, so
functional clock-gate enables are tested in capture. Chain ``i`` runs from ``scan_in[i]`` through top
segment ``i`` and chain ``i`` of tiles 0 to 7 to ``scan_out[i]``. The TAP controller and its instruction
register are not on a chain. Shift runs at 100 MHz on ``clk`` and ``reg_clk`` together, with ``tck``
held.

Tile boundary
-------------

``npu_tile`` is hardened once and placed eight times. Every tile port is registered inside the tile, and
every port that the top drives or reads is registered at the top too, so each path between the levels is
from register to register. Ports are on the tile's spine edge.

=======================  =====  ==================================================================
Port                     Dir    Function
=======================  =====  ==================================================================
``clk``                  in     core clock
``rst_n``                in     synchronous reset from the top's reset pipeline, active low
``in_valid``             in     a broadcast beat; the other ``in_*`` inputs are ignored while it
                                is 0
``in_act``               in     the beat belongs to an activation fill (every tile)
``in_weight``            in     the beat belongs to a weight load for this tile
``in_first``             in     with ``in_weight``, first beat of a weight load for this tile: marks
                                every lane unloaded
``in_last``              in     last beat; with ``in_act`` it starts the tile
``in_index[7:0]``        in     beat number, the word written
``in_data[511:0]``       in     beat data
``drain_valid``          out    a drain beat
``drain_data[108:0]``    out    drain beat, below
``drain_credit``         in     one pulse returns one drain credit
``retire_count[3:0]``    out    weight entries retired in this cycle, 0 to 8
``lane_error``           out    one pulse for each lane stop at the end of a region
``mbist_mode``           in     MBIST owns the macros
``mbist_write``          in     write ``mbist_data`` to word ``mbist_addr`` of every macro
``mbist_read``           in     read word ``mbist_addr`` of every macro and compare it with ``mbist_data``
``mbist_addr[7:0]``      in     word address
``mbist_data``           in     background bit, written to or expected in every bit of the word
``mbist_clear``          in     clears the 20 fail flags and marks every lane unloaded
``mbist_fail[19:0]``     out    sticky fail flag of each macro
``scan_en``              in     scan shift enable, also the clock gates' test enable
``scan_in[7:0]``         in     scan chain inputs
``scan_out[7:0]``        out    scan chain outputs
=======================  =====  ==================================================================

A drain beat is either a lane result or the tile's done token. A tile sends exactly one done token for
every start, after its last result for that group, including when no lane is loaded.

=========  ==================================================================================
Bits       Drain beat
=========  ==================================================================================
[79:0]     four 20-bit sums, token ``t`` in ``[20*t+19 : 20*t]``
[95:80]    the list's scale word
[104:96]   list number
[107:105]  lane
[108]      1 for the done token, whose other bits are 0
=========  ==================================================================================

A tile leaves reset with four drain credits, spends one on every drain beat, and sends only while it
holds one. The top holds a four-entry buffer for each tile and returns a credit when it takes a beat out.

The MBIST commands reach every tile at once, one per core cycle. A read is compared two cycles after it
is applied at the macro, against the word made of the ``mbist_data`` bit that came with it.
