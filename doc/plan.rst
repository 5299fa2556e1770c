Houting-NPU plan
================

The Houting-NPU is the inference accelerator of an edge-AI SoC. It runs ternary-weight layers (weights
of -1, 0 and +1) on INT8 activations, four tokens at a time, in ASAP7 at 937.5 MHz. Only the nonzero
weights are stored, as one list of input indices per output channel, so a zero weight costs no cycle.
As in Cambricon-X (AI high-performance computing: the Cambricon NPU, section Cambricon-X), the zeros
are removed from the weights ahead of time and the activations that the remaining weights need are
selected by index at run time. Here every lane gathers its own activations from banked SRAM.

The design is eight identical hardened tiles (``npu_tile``) and a top level (``npu_top``). Every
activation fill is broadcast to all tiles. Each tile keeps its own weight lists and walks them, so the
tiles compute different output channels of the same layer. What is seen at the ports, the data formats
and the registers are given in the interface specification (Interface of npu_top) and are not repeated
here.

Units
-----

Tile
~~~~

The tile has eight lanes (parameter ``LANES``, even, 6 to 8 accepted after trial synthesis). Weight
buffers each serve a pair of lanes, so the buffer count is ``LANES/2``. A tile built with fewer lanes
ignores the weight data of the buffers it lacks (bits ``128*LANES/2`` and up of a weight beat), and their
fail flags read 0.

=====================  ========================================================================
Unit                   Contents
=====================  ========================================================================
Port band              A register on every tile port, in a band along the spine edge
Fill                   Writes one activation beat into all 16 banks, or one weight beat into all
                       four weight buffers, in a cycle. Writes happen only while the tile is idle.
Weight buffers         4 x ``fakeram_256x128``. Buffer ``b`` holds lane ``2b`` on even words and
                       lane ``2b+1`` on odd words, and its reads alternate between the two lanes.
Entry FIFOs            One per lane, 16 entries, written a word (8 entries) at a time, read one
                       entry a cycle
Address generators     One per lane. Decodes the FIFO head into the request register
                       ``{valid, bank, word, sign, eol}``.
Arbiters               One per bank at the centre of the tile, round-robin over the lanes, with
                       priority requesters served first
Load balancing         A registered priority bit per lane, set while the lane has more entries
                       left than the tile average (from the entry total in its header)
Address crossbar       Granted word address and chip enable, registered, then out to each bank
                       through the MBIST mux beside the macro
Activation banks       16 x ``fakeram7_256x32``, one feature of four tokens per word
Data crossbar          Bank read registers, then a 16:1 mux per lane, selected by the bank number
                       carried down the lane pipeline
Lanes                  Four 20-bit add/subtract accumulators and a result register, so that the
                       next list can start while the last result waits for the drain
Drain                  Round-robin over the result registers, one drain beat a cycle, sent on
                       drain credit, with the done token after the last result
MBIST slave            Applies each MBIST command to all 20 macros at once, compares the read
                       data and keeps a sticky fail flag per macro
=====================  ========================================================================

The two lanes on one weight buffer each get a word of eight entries every other cycle at most, four
times what a lane can use. A lane asks for the next word once eight places in its FIFO are free. The
word arrives within four cycles, counting the wait for the partner lane's slot, while at least eight
entries are still queued, so the FIFO does not run dry in steady state.

Top
~~~

=====================  ========================================================================
Unit                   Contents
=====================  ========================================================================
Stream input           Two-beat input buffer, TDEST decode, one busy flag per tile, packet and
                       error tracking
Broadcast spine        512-bit bus up the spine, registered only where one cycle cannot reach a
                       tile row, feeding the left and right tile of each row
Drain collection       A four-entry buffer per tile with its credit return, and one merged drain
                       bus down the spine. At each row a stage merges the two tiles with the bus
                       from above, weighted by the number of tiles behind each input.
Requantization         Four 20 x 16 multipliers (one per token), round, shift and saturate,
                       pipelined over two cycles
Output stream          FIFO and the 128-bit output register
Control registers      Register-port slave in ``reg_clk``, toggle handshake into ``clk``,
                       registers and counters in ``clk``
TAP                    IEEE 1149.1 controller, 4-bit instruction register, IDCODE, BYPASS and the
                       three MBIST data registers
MBIST controller       March C- sequencer in ``clk``, started from the TAP, broadcasting
                       ``{op, word, data}`` to all tiles, 160 fail flags and a done flag
=====================  ========================================================================

Memories
--------

All memories are ASAP7 fakeram macros behind the wrappers ``npu_sram_256x32`` and
``npu_sram_256x128``. Sizes are from the platform LEF. Both macros have their signal pins on one long
side, on M4, so they are placed in R0 or MY only.

======================  ==============  ===========  ========  ========  ==============
Macro                   Size (um)       Area (um2)   Per tile  Chip      Area per tile
======================  ==============  ===========  ========  ========  ==============
``fakeram7_256x32``     8.36 x 42.0     351.12       16        128       5,617.92
``fakeram_256x128``     16.72 x 84.0    1,404.48     4         32        5,617.92
Total                                                20        160       11,235.84
======================  ==============  ===========  ========  ========  ==============

The timing view of both macros is typical-only, with 218 ps from clock to read data and 50 ps of
setup. Figures that rest on it are estimates.

Tile pipeline
-------------

A lane's request and its bank's grant close a one-cycle loop. The lane that is granted pops its FIFO
and loads its next request in the same cycle, and a lane that loses presents the same request again.
We keep that loop inside the centre of the tile by placing the arbiters beside the lanes, and we
register the granted address there. The cross-tile address wire and the MBIST mux at the macro then
get a cycle of their own and stay out of the loop.

======  ==========================================================================  ====================
Cycle   Work                                                                        Registered at end
======  ==========================================================================  ====================
C0      Request register to the bank's arbiter, round-robin grant with priority,    address register,
        grant back to the lane, FIFO pop and next request                           next request
C1      Address register across the tile, through the MBIST mux, to the bank's      address in the macro
        address and chip-enable pins
C2      SRAM read (218 ps), to the bank read register                               bank read register
C3      16:1 data crossbar to the lane                                              lane data register
C4      Add or subtract into the four accumulators                                  accumulators
======  ==========================================================================  ====================

A gathered activation therefore reaches its accumulator 5 cycles after its request, which is exactly
the limit of 5. No stage can be added to this path, and a change that needs one needs a new review.

The tightest stage outside the loop is C1. The farthest bank pins lie within about 150 um (Manhattan)
of the address registers at the centre, and the budget is 1,067 ps less 32 ps of uncertainty and 50 ps of macro
setup, so 985 ps for the wire, its repeaters and the MBIST mux.

Throughput
----------

A fill waits for the slowest of the 64 lanes, so the figure that counts is each tile's retired entries
from the end of one fill to the start of the next, and the lowest tile is reported. Lanes with uneven
list counts leave whole tiles idle at the end of a group. The sustained workload therefore gives every
lane the same number of lists, and the entries-left priority bit keeps the lanes of a tile level within
a group.

The figures below come from the cycle model (``python3 model/throughput.py``, seed 1). It runs 8 tiles
over 30 fills with 896 inputs at 20% weight density and random indices. It models held requests, the
round-robin arbiters with the priority bit, the 16-entry FIFOs refilled a word at a time from the paired
weight buffers, header and scale entries, and a drain of one result a cycle. The start and done round
trip is taken as 10 cycles until the RTL is measured, and back-pressure from the output stream is left
out. The target is 0.7 entries per lane per cycle, so 5.6 for a tile of 8 lanes and 4.2 for 6.

.. Figures from python3 model/throughput.py, seed 1.

=====  ============  ========  ==========  ===========  ===========  ======  ======
Lanes  Lists a lane  Priority  Per lane    Mean tile    Lowest tile  Target  Margin
=====  ============  ========  ==========  ===========  ===========  ======  ======
8      4             on        0.767       6.13         6.03         5.6     +7.7%
8      4             off       0.742       5.94         5.69         5.6     +1.6%
8      4 or 5        on        0.764       6.11         5.90         5.6     +5.4%
8      4 or 5        off       0.698       5.58         5.21         5.6     -7.0%
6      4             on        0.822       4.93         4.84         4.2     +15%
=====  ============  ========  ==========  ===========  ===========  ======  ======

The first row is the sustained workload. With uneven list counts and no priority bit, every one of the
30 fills had a tile under the target, which is the case that set the equal list counts and the priority
bit. At 10 lanes the model gives 0.715 a lane, too close to 0.7 to be of use. The margin of 7.7% at 8
lanes must cover what the model leaves out, and the workload run of the top-level testbench measures it.

The testbench prints ``FIGURE tile_entries_per_cycle`` (lowest tile) and
``FIGURE lane_entries_per_cycle`` (that figure over the lane count), held at 5.6 and 0.7.

Clocks and crossings
--------------------

===========  ===========  ===========  ==============================================
Clock        Function     Shift        Drives
===========  ===========  ===========  ==============================================
``clk``      1.0667 ns    10 ns        datapath, control registers, MBIST controller
``reg_clk``  4 ns         10 ns        register-port slave
``tck``      20 ns        held         TAP controller and its data registers
===========  ===========  ===========  ==============================================

The three clocks are mutually asynchronous. Setup uncertainty is 32 ps and hold 8 ps in every mode.
The timing modes are ``func``, ``shift``, ``capture`` and ``mbist`` at both levels. Every crossing goes
through ``npu_sync`` (two flops) or the register-port toggle handshake. The MBIST fail flags are
static once ``done`` is set, so ``tck`` reads them qualified by the synchronized done flag.

The fabric's stream registers hang on the same ``clk`` root at the insertion limit, 595 ps at SS. The
block's own registers are clocked earlier on average, so a stream input is launched, and a stream
output captured, later than the block's mean arrival by the difference. The SDC adds that difference
to every stream input's maximum delay and takes it from every stream output's minimum delay. The
input minimum and output maximum stay counted from the block's mean, which is the stricter side for
them. The other ports' partners (register requester, tester, TAP controller) have no clock point in
the specification, so their budgets count from the block's mean.

At TT and FF we take the fabric's insertion as 595 ps scaled by the corner ratio of the block's own
tree. LVT clock buffers (BUFx4 to BUFx24, middle of their Liberty tables) run at 57% of their SS delay
at FF and 73% at TT, while wire delay is the same at every corner, since ASAP7 has one RC set. The
top registers' mean arrival at FF was 0.675 times that at SS in the fast-corner record
(``runs/npu_top_clock_ff.rst``), so about a quarter of the tree's SS delay is wire. That gives ratios
of 0.68 at FF and 0.80 at TT. A session with several corners uses the largest difference, which is
the stricter one for both checks.

Resets
------

- ``rst_n``, ``reg_rst_n`` and ``trst_n`` are asynchronous at the pins. ASAP7 scan flops have no
  asynchronous reset, so functional flops use a synchronous reset.
- The ``clk`` and ``reg_clk`` resets pass through ``npu_reset_sync``, which asserts at once and
  releases on the second edge. Its flops stay out of the chains.
- ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are gated by the synchronizer outputs, so they
  fall with the reset behind them.
- Tiles get a pipelined synchronous reset from the top. The input holds ``s_axis_tready`` low until
  the 16th or 17th rising ``clk`` edge after release, which covers that pipeline to the farthest tile.
- The register-port handshake is held in reset on both sides while either reset is asserted, each
  reset being synchronized into the other domain.
- The TAP controller and instruction register use asynchronous-reset flops on ``trst_n``, so the TAP
  resets with ``tck`` stopped.

Test
----

Scan
~~~~

- Full scan on every ``clk`` and ``reg_clk`` flop, except the reset synchronizers. The TAP controller
  and instruction register stay out because they set up the test.
- Eight chains per tile and eight top segments. Chip chain ``i`` runs from ``scan_in[i]`` through top
  segment ``i``, then chain ``i`` of tiles 0 to 7, to ``scan_out[i]``.
- Each chain is within 5% of its level's mean length and stitched in placement order. Scan nets must
  stay within 6% of routed signal wirelength.
- A lockup latch sits at every crossing between levels (top to tile 0, tile to tile, tile 7 to the
  output) and between ``clk`` and ``reg_clk``.
- Shift runs at 100 MHz on ``clk`` and ``reg_clk`` together, and capture at speed.

MBIST
~~~~~

March C- has 10 operations a word: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
up (r0). Over 256 words that is 2,560 command cycles, and with the pipeline to the tiles and the
compare the run stays under 2,700 core cycles. All 160 macros run together, so the limit of 20,000
cycles leaves a factor of seven. A run leaves every lane unloaded.

Floorplan
---------

Tile
~~~~

The tile is drawn with its spine edge on the west. Its area is set by the macros, the cells and the
utilization of 52%, macros included, at an aspect of 1:1.5 (width to height).

================================  =================  ====================================
Item                              Value              Derivation
================================  =================  ====================================
Macros                            11,236 um2         table above
Cells, first estimate             3,750 um2          25,000 cells at about 0.15 um2
Cells, placed                     4,825 um2          28,272 cells after placement
Macros and cells                  16,061 um2
Core area at 52%                  30,887 um2         16,061 / 0.52
Width                             145.8 um           sqrt(30,887 / 1.5) = 143.5, plus the
                                                     1.08 um core margin each side, on the
                                                     0.054 um site grid
Height                            218.7 um           1.5 x 145.8, on the 0.27 um row grid
Outline                           145.8 x 218.7 um   core 143.64 x 216.54 um, 51.6% utilized
Area left for cells               15,043 um2         cell density about 32%
================================  =================  ====================================

The first outline, 139 x 208 um, was drawn from the 25,000-cell estimate. The placed cells took
4,825 um2 and filled 57% of its core, so the outline was redrawn from the placed area (run record Tile
placement on the first tile RTL).

The low cell density is deliberate. The crossbar and the address wires need the room, and most cells
sit in the centre between the bank rows.

Macro placement, from west to east:

- Port band, 10 um wide, holding the port registers and every tile pin.
- West bank column, four banks in MY with pins facing the lanes.
- Centre, with four banks in the north row and four in the south row as two facing pairs each, sharing
  a pin channel. The lanes, arbiters and crossbars lie between the two rows.
- East bank column, four banks in R0 with pins facing the lanes.
- The four weight buffers as two facing columns of two along the east edge, sharing a pin channel.

Each column of four banks is 168 um high and each column of two weight buffers 168 um, inside the
218.7 um height. The two weight-buffer columns and their channel take 16.72 + 7.56 + 16.72 = 41 um.

Tile pins are all on the west edge, the clock pin at mid-height, and power pins are on M6 over the
area. The west edge is vertical, so pins go on the horizontal layers M4 and M6, one pin every second
track.

========================  ==================================================================  =====
Group                     Ports                                                               Pins
========================  ==================================================================  =====
Clock and reset           ``clk``, ``rst_n``                                                  2
Broadcast                 ``in_valid``, ``in_act``, ``in_weight``, ``in_first``,              525
                          ``in_last``, ``in_index[7:0]``, ``in_data[511:0]``
Drain                     ``drain_valid``, ``drain_data[108:0]``, ``drain_credit``            111
Counters                  ``retire_count[3:0]``, ``lane_error``                               5
MBIST                     ``mbist_mode``, ``mbist_write``, ``mbist_read``,                    33
                          ``mbist_addr[7:0]``, ``mbist_data``, ``mbist_clear``,
                          ``mbist_fail[19:0]``
Scan                      ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                    17
Total, west edge                                                                              693
North, south, east                                                                            0
========================  ==================================================================  =====

=====  ===========  ===================  ===============  ==============
Layer  Pitch (nm)   Tracks on 218.7 um   Pin slots (1:2)  Edge per pin
=====  ===========  ===================  ===============  ==============
M4     48           4,556                2,278            96 nm
M6     64           3,417                1,708            128 nm
Total                                    3,986
=====  ===========  ===================  ===============  ==============

The 693 pins take 17% of the slots. Spread over both layers they need about 38 um of edge, so they can
be grouped opposite the spine taps without crowding.

Top
~~~

Tiles stand in two columns of four either side of a vertical spine, the left column mirrored (MY) so
that every tile's spine edge faces the spine. The south band under the tiles holds the stream input,
requantization, output FIFO, control registers, TAP and MBIST controller.

========================  ======================  ==========================================
Item                      Value (um)              Derivation
========================  ======================  ==========================================
Width                     345.9                   1.08 + 6.05 + 145.8 + 40.01 + 145.8 + 6.05
                                                  + 1.08
Height                    956.1                   1.08 + 42.12 + 4 x 218.7 + 3 x 10.26 + 6.21
                                                  + 1.08
South band                345.9 x 43.2            y 0 to 43.2
Tile rows                 y 43.2, 272.2, 501.1,   channels of 10.26 um between rows
                          730.1
Spine                     40 x 906                x 152.9 to 192.9
Outline area              330,700 um2
Tiles                     255,114 um2             77% of the outline
========================  ======================  ==========================================

The top's own cells, 41,741 after synthesis at about 0.15 um2 (15,000 in the first estimate), need
about 6,300 um2, which sits in the spine, the channels and the south band. The top outline is set by
the tiles and the spine tracks.

Top pins are counted from the port table of the interface specification.

================================  ================================================  =====  =======
Group                             Ports                                             Pins   Edge
================================  ================================================  =====  =======
Stream in                         ``s_axis_*``                                      519    south
Stream out                        ``m_axis_*``                                      131    south
Core clock                        ``clk``                                           1      west, mid-height
Core reset                        ``rst_n``                                         1      west, south band
Register port                     ``reg_*``                                         81     west, south band
TAP                               ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``    5      west, south band
Test                              ``scan_en``, ``test_mode``, ``scan_in[7:0]``,     18     west, south band
                                  ``scan_out[7:0]``
Total                                                                               756
================================  ================================================  =====  =======

The south edge is horizontal, so its pins go on the vertical layers M5 and M7. On the west edge they go
on M4 and M6 within the 42 um of the south band, except ``clk``.

======  ======  ===========  ===================  ===============  ======  ========
Edge    Layer   Pitch (nm)   Tracks               Pin slots (1:2)  Pins    Used
======  ======  ===========  ===================  ===============  ======  ========
South   M5      48           7,206 on 346 um      3,603
South   M7      64           5,404 on 346 um      2,702
South   both                                      6,305            650     10%
West    M4      48           875 on 42 um         437
West    M6      64           656 on 42 um         328
West    both                                      765              105     14%
======  ======  ===========  ===================  ===============  ======  ========

The 650 stream pins need about 36 um of edge on M5 and M7 together, so they are placed under the
spine, next to the input register and the output FIFO.

Spine tracks
~~~~~~~~~~~~

The south end of the spine carries the most wires.

================================================  =======
Signals at the south end of the spine             Wires
================================================  =======
Broadcast data, index, valid, act, first, last    524
Weight-load select, one per tile                  8
Merged drain bus with tile number, valid, ready    114
Retire counts and lane errors of eight tiles      40
MBIST command                                     13
MBIST fail flags                                  160
Scan chains up and back, ``scan_en``, reset       18
Total                                             877
================================================  =======

=====  ===========  ==================
Layer  Pitch (nm)   Tracks on 40 um
=====  ===========  ==================
M3     36           1,111
M5     48           833
M7     64           625
Total               2,569
=====  ===========  ==================

The 877 wires use 34% of the vertical tracks. With half of M7 given to power straps and the clock
trunk, 2,256 tracks remain and the use is 39%. Eight separate drain buses would have added about 770
wires and pushed the use to 73%, which is why the drain is merged row by row. The top global route with
tile abstracts checks this figure.

Clock tree
----------

The insertion limit is 595 ps from the ``clk`` pin to any flop and 350 ps inside a tile from its clock
pin, with 100 ps of skew. The first plan gave the top 200 ps to the tile pins and the tile 320 ps. The
routed top of the fbb99d4 build took 343 to 349 ps to the tile pins at SS, extracted, and the tile
225 to 313 ps, so the chip reached 702 ps. We measured each trunk stage on that build and set the
budget below from those figures.

=====================================  ===========  ================================================
Trunk stage, fbb99d4 build, SS         Delay (ps)   Note
=====================================  ===========  ================================================
Entry buffer at the ``clk`` pin        29
Wire to the spine centre, 171 um       22
Centre buffer                          43           drives both sides
Wire to a side buffer, 230 um          79           the longest wire
Side buffer                            63
Wire to a row buffer, 115 um           28
Row buffer                             45           taken out in the next build
Tile leaf buffer (BUFx8) and pin       31           the driver that the tile's sign-off assumes
Total to the tile pins                 343 to 349
=====================================  ===========  ================================================

The row buffer cost 45 ps for the 115 um it drove. Without it each side buffer drives both rows of its
side, and the trunk wires run at three times the minimum width instead of twice, so their resistance
falls by a third. We expect about 300 ps to the tile pins.

==================================  ==========  ==========
Segment                             Plan (ps)   Limit (ps)
==================================  ==========  ==========
``clk`` pin to each tile clock pin  300
Tile clock pin to flop              290         350
Total                               590
Spare                               5
Root to flop                        595         595
==================================  ==========  ==========

The spare is small, so the tile's tree must come down from 313 ps to 290 ps and its skew from 88 ps to
under 60 ps. That is the tile's next change, and until it lands the chip insertion misses by the
difference.

- ``clk`` enters on the west edge at y = 473 um, in the channel between rows 1 and 2. BUFx24 stages run
  east to the middle of the spine and from there to a buffer halfway between the two rows on either
  side, which drives both rows' tile leaf buffers and row taps. Every tile pin is then the same
  distance from the pin, so the pins match at every corner without delay buffers.
- The trunk nets carry a non-default rule of three times the minimum width and twice the spacing. The
  deck forbids widths that are even multiples of the minimum on M4 to M7.
- The top's registers are split into regions of at most 60 um, each with a hub buffer. Each hub is
  delayed so that its registers' mean lands 8 ps before the tile pins' arrival plus the tile's mean
  insertion, because every path between the levels is register to register. The 8 ps cover the hubs'
  extracted arrival, which came out 2 to 17 ps after the clock stage's estimate on the 3df9b2d build,
  so that the latest top register stays inside the 595 ps limit.
- The clock stage leaves every cell in its row's orientation. Cells mirrored there were turned back
  by the legalization after the global-route stage's repair, and the incremental route of their nets
  moved the trunk to the northern rows from M7 to M5, 38 ps slower (runs/npu_top_trunk_route.rst).
- The south band is 250 to 400 um from the side buffers. It branches off at the spine centre and runs
  down the spine through a trunk buffer every 100 um to a band buffer at its foot, which drives a tap
  for each band group of at most 120 um. Fed from row 0, its registers had arrived up to 80 ps after
  the rest.
- The registers that capture a tile output, the drain buffers' entries, have hubs of their own aimed
  30 ps early. A tile's drain outputs change 274 ps after its pin at SS, about when the top's registers
  are clocked, so every such bit needed hold buffers.
- ``tck`` and ``reg_clk`` get ordinary trees from the tree builder. A leaf whose sinks span more than
  100 um is then cut into groups of at most 60 um, each with a copy of its driver fed through a
  repeater every 60 um. One ``tck`` leaf had driven the TAP's registers in the south band from the
  spine, 383 um away, at 485 ps of slew.
- Each side's trunk repeater and side buffer are SLVT BUFx24, because with LVT buffers there the
  chip's insertion comes out above 595 ps.
- A ``tck`` or ``reg_clk`` leaf buffer that stands more than 20 um from its registers' centre is moved
  to that centre. One ``tck`` leaf had stood 52 um from the TAP's data registers, with 80 ps of clock
  slew at TT.
- Clock buffers are LVT at both levels, named in the flow, apart from the top's SLVT trunk buffers.
- In the tile the tree is built with leaves of at most 40 um, eight clock gates to a leaf, and each
  gated subtree padded to the latest subtree's mean. The SRAM clock pins have a branch of their own
  (a buffer at each pin, a group buffer for the pins within 60 um, a trunk fed beside the clock pin),
  padded like a subtree. This is the tile's next build (``runs/npu_tile_closure.rst``), aimed at 260
  to 295 ps from its pin.

Power
-----

- The tile has M1 and M2 rails, M5 and M6 straps and its power pins on M6. Every row end that faces a
  macro's halo gets an M5 strap pair of its own, so that no row is fed from one side only.
- The top has M7 straps joining the tile pins and a wide, dense M8 and M9 mesh. Over each tile the M7
  straps are 0.16 um wide at 5.4 um per net, so every tile M6 pin meets a strap of its net every
  5.4 um. Elsewhere they are 0.544 um at 10.8 um. M8 and M9 are 2.0 um at 6.0 um per net. The first
  grid, with 0.544 um M7 straps at 10.8 um over the tiles and M8 and M9 at 1.6 um and 10.8 um, read
  2.99% in sign-off. More than a third of that lay along the tile pins between straps and most of the
  rest in M8 and M9 (runs/npu_top_ir.rst). Bumps sit on a 50 um
  grid with VDD and VSS alternating in a checkerboard, so each rail's bumps are about 71 um apart. A
  bump is modelled as points on the M9 straps under its pad.
- SLVT at most 35% of cells.

Static drop scales with current, so the limit of 3% per rail at 1.25 times workload power is
3 / 1.25 = 2.4% at workload power, the power at which sign-off measures it. The levels' drops add, so
the 2.4% is split between them.

=======  ==============  ============================
Level    Drop at         Fed from
         workload power
=======  ==============  ============================
Tile     0.4%            its own M6 pins
Top      2.0%            bumps, down to the tile pins
Total    2.4%
=======  ==============  ============================

The SRAMs alone draw 16 x 1.5 + 4 x 3.5 = 38 mW a tile at full rate, 1.31 W/mm2 over the 28,912 um2
tile. With the logic we expect 1.7 to 2.1 W/mm2, about 50 to 60 mW a tile. The block holds about 108
bump sites, so about 54 per rail.

Decisions on ordering, resets and test
--------------------------------------

The interface specification closes six cases that the second review of the plan found. The rules
are as follows.

- Every start of a tile, that is every fill, is answered by exactly one done token on the tile's drain,
  sent after the tile's last result for the group, even when no lane is loaded. Only that token
  clears the tile's busy flag, so a tile with nothing to do cannot hold off later fills.
- A busy flag clears only when every result of its tile has passed the drain merge stages into the
  requantization pipeline, and the next fill waits for all flags. The end-of-group beat is sent after
  the last result of its group, so it comes before every result of the next group.
- ``rst_n`` abandons open packets on both streams. The source of the input stream and the sink of the
  output stream share that reset, and both restart at beat 0 of a new packet.
- An MBIST start is refused while a packet is open or beats are in the input buffer or the broadcast
  pipeline, as well as while a busy flag is set. ``s_axis_tready`` is held low for the whole run.
- Every register access is safe to repeat, and a request that is still high after either reset is
  treated as a new access. A requester that holds its request through a reset sees the same result
  as one that starts again.
- The test enable of every clock gate is ``scan_en``, so the gates are open in shift and their
  functional enables are exercised and tested in capture. ``test_mode`` only holds the reset
  synchronizers inactive.

Sign-off levels
---------------

===========================  ===================  ===================
Item                         Tile                 Top
===========================  ===================  ===================
Configuration                ``npu_tile``         ``npu_top``
Signal layers                M1 to M6             M1 to M7
Supply layers                M1 to M6             M1 to M9
Cells, estimate and ceiling  25,000 and 50,000    15,000 and 30,000
Static drop at workload      0.4%                 2.0%
===========================  ===================  ===================

RTL freeze
----------

The RTL is frozen at commit 9991bad. Both levels were synthesized, placed and taken through the back
end from it, and the last change (the arming of the tile's write assertion, which synthesis drops)
left the synthesized tile netlist byte for byte as it was. From here an RTL change needs a reason from
a report, a review or a failing test, written in its commit message.

Changes since the freeze:

- The tile's write check declares its edge counter in a form that Icarus accepts, under
  ``__ICARUS__``, since the four-state reset run had stopped building at 9991bad. Synthesis and
  Verilator read the same text as before, and the synthesized tile netlist is byte-identical.
- Synthesis keeps state machines in their RTL encoding (a flow setting, not an RTL change), so that
  sign-off's comparison with the RTL finds a partner for every register of the top.
- Each row's drain merge selects its output from the row's own choice (its turn and its buffers'
  heads), and the ready from the row below only enables the grant, the pops and the output
  register's clock gate (fa081ff). In the top built at 7a001f1 that ready, which crosses the channel
  between the rows, reached the 112-bit select in the same cycle and missed setup by 11.5 ps on 5
  endpoints (``runs/npu_top_signoff_7a001f1.rst``). The output register is clocked only on a grant,
  so what it captures is unchanged; the top's bench, coverage and mutant runs pass on the change.
- Each row's drain merge keeps its choice in a register, set one cycle ahead from the next turn and
  the buffers' next head flags, and each drain buffer gives that next head flag in place of its
  present one. In the top's global route at ff7cfee the choice was still decoded from the buffers'
  counts in the cycle of use, and row 3's select into its 112 output registers, spread over five clock
  regions, missed setup by 59.8 ps. The register holds exactly what the decode gave, so the grants,
  the pops and the data are unchanged cycle by cycle.
