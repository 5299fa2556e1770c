Top ECO on the ea94720 route: trunk balance, tck leaves and repair
==================================================================

The top built at ea94720 (``runs/npu_top_build_ea94720.rst``) missed the chip's clock insertion
(601.3 ps against 595), hold at FF (-8.0 ps on 15 endpoints), slew on 5 pins and, by the own
arrival script below, the 60 ps clock slew on one ``tck`` leaf. From 5401c03 the top's final views
come from the ECO stage (``make npu_top-eco``), which works on the routed database with the
parasitics extracted from it, and a hook of the top's (``flow/npu_top/eco_clock.tcl``) adjusts the
clock tree there before the repair.

Trunk sides
-----------

Arrivals at the output of the tile leaf buffers (``clkbuf_tile_u_tileN``, one beside each tile's
clock pin) on the final database of ea94720 with its extracted SS parasitics, without derates. The
columns after the first swap a trunk buffer from ``BUFx24_ASAP7_75t_L`` to
``BUFx24_ASAP7_75t_SL`` in the same session (``replace_cell``, parasitics kept):

======================  ==============  ======================  =========================
Leaf output (ps)        ea94720         ``trunk_north`` SLVT    ``trunk_north_mid`` too
======================  ==============  ======================  =========================
tiles 0, 1 (row 0, 1)   301.8, 302.0    302.0, 301.8            302.0, 301.8
tiles 4, 5 (row 0, 1)   301.8, 301.6    (not read)              (not read)
tiles 2, 6 (row 2)      314.2, 314.2    306.1, 306.2            298.3, 298.3
tiles 3, 7 (row 3)      310.7, 310.3    302.7, 302.3            294.8, 294.5
row 2 tap               319.4           311.4                   303.6
latest top register     599.3           591.4                   583.5
======================  ==============  ======================  =========================

The latest top register is ``gen_row[2].u_merge.u_right_buffer.read_pointer[1]_reg``. The tile
adds 251.9 to 286.1 ps from its pin, so with the northern side buffer alone in SLVT the chip's
latest flop would sit about 1.7 ps inside the 595 ps limit, too little for a second route.

The hook therefore swaps both side buffers, which keeps the sides' relation, and then swaps the
mid buffer of the side whose leaves are still later on average by more than 4 ps. In the ECO run,
on the flow's constraints with their 5% late derate, it read:

=====================  ==================  ==================
Leaf outputs (ps)      South               North
=====================  ==================  ==================
before                 316.7 to 317.1      325.8 to 329.9
both side buffers      308.5 to 308.8      317.4 to 321.5
north mid buffer too   308.5 to 308.9      309.2 to 313.2
=====================  ==================  ==================

The cause in the route, which the swap compensates and does not remove, is unchanged: the northern
side buffer's net is 21.6 um of M5 and an M7 run that jogs between two tracks through M6 a dozen
times, where the southern one has 4.2 um of M5 and three M7 pieces (``clknet_clkbuf_trunk_north``
and ``clknet_clkbuf_trunk_south`` in ``7_route.odb``). Its global-route guides are M6 and M7 only
apart from the pin stacks.

tck leaves
----------

Clock slew at the registers' clock pins, from a session with TT Liberty and the final SS parasitics
of ea94720: 14 ``tck`` pins over 60 ps (worst 80.1 ps, ``u_tap.data_next[38]_reg/CLK``), all on one
leaf, ``clknet_4_6__leaf_tck``. Its BUFx24 stood in the spine at (170.3, 285.9) um and its 14 TAP data
registers 37 to 57 um north of it, at the end of 71 um of M3. The worst ``clk`` pin read 54.8 ps
(``gen_row[0].u_status.above_fail[47]_reg/CLK``) and the worst ``reg_clk`` pin 19.9 ps. The SS
session gave 81.4 ps: the edge is set by the M3 wire, not by the buffer.

The hook moves each ``tck`` or ``reg_clk`` buffer that drives registers only and stands more than
20 um from their centre to that centre; the long wire is then its input's, with one load. It moved
five ``tck`` leaf buffers::

  eco_leaf_move clkbuf_4_15__f_tck clknet_4_15__leaf_tck 6 sinks 27.7 um
  eco_leaf_move clkbuf_4_13__f_tck clknet_4_13__leaf_tck 5 sinks 24.0 um
  eco_leaf_move clkbuf_4_7__f_tck clknet_4_7__leaf_tck 10 sinks 32.9 um
  eco_leaf_move clkbuf_4_6__f_tck clknet_4_6__leaf_tck 14 sinks 52.4 um
  eco_leaf_move clkbuf_4_5__f_tck clknet_4_5__leaf_tck 10 sinks 20.9 um

The clock stage's far-sink rule splits a leaf by its sinks' spread only; the distance of the driver
from them is not bounded there yet.

ECO runs on the ea94720 route
-----------------------------

All three runs repaired the same database in the same way (``8_eco.log``)::

  [INFO RSZ-0034] Found 931 slew violations.
  [INFO RSZ-0039] Resized 310 instances.
  [INFO RSZ-0038] Inserted 675 buffers in 727 nets.
  [INFO RSZ-0094] Found 3 endpoints with setup violations.
  [INFO RSZ-0046] Found 1598 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1032 hold buffers.
  ECO: 1707 new cells, 2028 new, moved or resized, 4 nets in router markers, 3904 nets routed again

On the flow's constraints and the extracted parasitics (estimates for the changed nets), the repair
took the worst setup slack from +7.7 to +4.9 ps (10 ps margin) and hold from -11.1 ps (-126.0 ps
total) to +10.0 ps. The hold count is large because the hold margin is 10 ps and the trunk swap moved
every tile and row tap 8 ps earlier against the band's registers, which hang on the spine centre.

==========  ===========================================================================
Run         Route
==========  ===========================================================================
bf65d6b     Wires of untouched nets kept from the route stage. 28,905 markers after the
            first iteration; stopped in the third on DRT-1231, a pin without an access
            point (``u_stream_in.entries[811]_reg/SI``, a net that the repair had not
            touched, its cell neither moved nor resized).
8e0fb23     Every signal wire destroyed ahead of the route (60,024 nets), guides kept.
            Markers 19,762, 4,289, 2,872 after the first three iterations and 246 after
            the eighth (106 shorts, 75 end-of-line keep-out, 28 spacing, 21 cut spacing,
            16 end-of-line spacing), in 74 minutes at about 34 GB. The fill's placement check
            then failed on 55 overlaps, each a register beside an inverter that the repair
            had sized up: the legalization had locked every cell that kept its location,
            resized ones too.
38f7d62     Resized cells are left free in the legalization.
==========  ===========================================================================

One marker group comes back in every route of this floorplan: ``gen_row[3].u_broadcast.data[106]``
runs on M4 to M6 at x = 152.8 um, inside the edge of tile 2's outline, and shorts to the tile's
obstruction there (613.8 um in the route stage; 798.6 um at tile 3 in the second ECO route).

The third run (``make npu_top-eco`` at 38f7d62, then ``make npu_top-final`` with the final views
taken from ``8_eco``) routed in 4,540 s at a peak of 34.8 GB and ended the eighth iteration with 117
markers (64 shorts, 27 end-of-line keep-out, 16 spacing, 5 end-of-line spacing, 3 cut spacing, 2
cut shorts). 104 of them lie within 20 um of the die's south edge between x = 160 and 190 um, around
the stream input's registers beside their ports, where most are shorts to VDD and VSS on M2 to M4;
the route stage had none there. Of the other 13, 7 are the ``data[106]`` shorts at tiles 2 and 3 and
6 are M3 spacing faults at the spine's VSS stacks.

Results
-------

==============================  ====================  =======================================
Figure                          Route stage, ea94720  ECO, 38f7d62
==============================  ====================  =======================================
Cells                           61,933                63,640
Router markers                  7                     117
Setup, flow's final report      +7.7 ps               -74.4 ps (-108.1 ps total)
Hold, flow's final report       -11.1 ps              -5.2 ps (-10.2 ps total)
Tile clock pins, SS             302.2 to 315.2 ps     294.3 to 301.0 ps
Top registers, SS               520.8 to 599.3 ps     510.0 to 585.8 ps
Chip insertion (limit 595)      601.3 ps              587.1 ps
Chip skew (limit 100)           80.5 ps               77.1 ps
SLVT share, top and chip        6.6%, 8.4%            6.5%, 8.4%
==============================  ====================  =======================================

Clock figures are from ``scripts/check_clock_tree.tcl`` (``make check-clock-top``) and the shares
from ``scripts/check_vt_share.py`` on each final database. The final report's worst setup path is the
row reset (``gen_row[2].u_broadcast.reset_n_reg`` to ``gen_row[1].u_status.above_retire[24]_reg``):
read without derates on the ECO's extracted parasitics it has +17.0 ps, and its data path holds
buffers that the ECO's slew repair added with a slow edge, such as ``wire34381`` (a BUFx2 driving
24.0 fF at 159.6 ps slew). The next worst is the MBIST fail flag into the TAP (-29.5 ps against the
1 ns crossing bound).

Sign-off's timing group and its layout checks without drc, on the ECO's final views at 38f7d62
(``--only timing`` and ``--only placement,macros,grid,routing,power,ir,lvs``, each run alone with
``-j 5``), and the project's flat timing (``make check-flat-timing``):

==========================  ====================================================================
Check                       ECO, 38f7d62
==========================  ====================================================================
setup, SS                   -69.0 ps in func, capture and mbist on 19 endpoints (the row reset
                            path above); -26.9 ps in shift on the MBIST fail flag into the TAP
hold, FF                    -2.4 ps on 2 endpoints in every mode (``u_tile1/drain_data[97]`` to
                            ``gen_row[1].u_merge.u_left_buffer.entries[424]_reg``); was -8.0 ps
                            on 15 at ea94720
slew, SS                    15 pins over 0.32 ns, worst ``wire34992/Y`` at 0.4052 ns, one of the
                            ECO's slew-repair buffers
corners                     pass
lvs                         20 shorts, among them VDD and VSS to signal nets and nets to
                            ``s_axis_tdata[108]`` and ``[109]`` at the south-edge ports
routing                     21 of 25 items fail, every listed fault between x = 162 and 168 um
                            and y = 3.8 and 5.4 um, beside the ``s_axis_tdata`` ports (cut
                            shorts on V2, cut spacing on V3 and V4, end-of-line and spacing on
                            M2 to M5)
placement, macros, grid     pass
power, ir                   pass
clocks                      pass, 45 of 45 items: worst clock slew 51.6 ps at TT (the moved
                            ``tck`` leaves), port skew 71.4 ps
flat timing                 setup -74.3 ps at SS, hold +1.3 ps at FF (func, capture, mbist);
                            shift passes (hold +4.9 ps at FF)
==========================  ====================================================================

The drc check was not run on this build.

The ECO met the insertion limit with margin and took the tile pins within 6.7 ps of each other, but
its second full route and its repair cost more than they gained: 110 more markers, and a setup miss
on the reset path that the route stage did not have. From the commit after 38f7d62 the final views
come from the route stage again and the ECO stage is run by hand (``make npu_top-eco``).

Open in the ECO stage:

- The repair at a 10 ps hold margin added 1,032 hold buffers, where the route stage's final report
  had about 30 endpoints below zero; many sit at the stream input beside its ports, where the second
  route left 104 markers. A smaller margin for the ECO alone, or a place for those buffers, is not
  yet tried.
- The slew repair's wire buffers (BUFx2) on long nets: their edges were not checked against the
  extraction before the route.
- The router does not keep the route stage's wires, so every ECO costs a full route.
- The ``data[106]`` short at the tile edge: its guide drops from M7 to M6 in the global-route cell
  that straddles the edge of tiles 2 and 3, inside their M4 to M6 obstruction.
