Houting-NPU test protocol
=========================

The NPU is tested in two ways. Full scan covers the logic of the top and the eight tiles through eight
chip chains, shifted at 100 MHz and captured at the core period. The 160 SRAM macros are tested by a
built-in March C- run that is started, polled and read through the IEEE 1149.1 TAP. The TAP itself is on
no chain. These notes give the settings and sequences that a tester needs for both.

The chain order, lengths and polarity, and the macro order of the MBIST flags, are in "Scan chains and
MBIST flags", which is generated from the final netlists by the same parser that the netlist scan
shift and MBIST simulations use. We do not repeat those figures here.

Pins
----

=============  ===============================================  ==================================
Pin            Scan test                                        MBIST
=============  ===============================================  ==================================
``test_mode``  1 for the whole test                             0
``scan_en``    1 in shift, 0 in capture                         0
``clk``        100 MHz in shift, 937.5 MHz pulses in capture    937.5 MHz, running
``reg_clk``    same tester clock as ``clk`` in shift            free, not needed
``tck``        held low                                         up to 50 MHz
``trst_n``     held low                                         high after a TAP reset
``rst_n``      no effect while ``test_mode`` is 1               high, released before the start
``reg_rst_n``  no effect while ``test_mode`` is 1               any
``scan_in``    chain data                                       not read
``scan_out``   chain data in shift, 0 outside shift             0
=============  ===============================================  ==================================

``test_mode`` and ``scan_en`` are static in every timing mode, so they must only change while ``clk``
and ``reg_clk`` are stopped, at least one shift period (10 ns) before the next clock edge.

TAP
---

The TAP follows IEEE 1149.1 as given in the interface specification, section TAP. Its instruction
register is 4 bits, and every register shifts least significant bit first. ``tms`` and ``tdi`` are
sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling edge. The block keeps 8 ns of
each ``tck`` period for the tester on each of these pins.

We checked every code, length and captured value below against the RTL of the TAP controller.

============  ======  ======  ===============================  =========================================
Instruction   Code    Length  Captured in Capture-DR           Update-DR
============  ======  ======  ===============================  =========================================
IDCODE        0b0001  32      0x1000_6A3B                      none
MBIST_START   0b1000  1       0                                a 1 requests an MBIST run
MBIST_STATUS  0b1001  4       ``{fail_any, refused, done,``    none
                              ``running}``, bit 0 ``running``
MBIST_RESULT  0b1010  160     fail flags, zero until ``done``  none
BYPASS        0b1111  1       0                                none
============  ======  ======  ===============================  =========================================

Every other code also selects the 1-bit bypass register. Capture-IR loads 0b0001 into the instruction
shift register. ``tdo`` is driven low outside Shift-IR and Shift-DR and is never at high impedance, so a
board that joins several TDO pins on one line needs its own tri-state buffer.

Reset
~~~~~

The TAP can be reset in two ways, with the same result:

- ``trst_n`` low resets the state machine, the instruction register and ``tdo`` asynchronously, with
  ``tck`` stopped.
- Five ``tck`` cycles with ``tms`` high reach Test-Logic-Reset from any state, and the next edge in
  that state loads IDCODE.

Either way IDCODE is selected, and no MBIST request is left standing. An MBIST run in progress is not
touched by a TAP reset.

Scan
----

Every ``clk`` and ``reg_clk`` flop of the top and the tiles is a scan flop on a chain, except the reset
synchronizers. The TAP's registers run on ``tck`` and stay off the chains. Chip chain ``i`` runs from
``scan_in[i]`` through top segment ``i`` and chain ``i`` of tiles 0 to 7 to ``scan_out[i]``, with a lockup
latch at each crossing between levels and between ``clk`` and ``reg_clk``.

Set-up
~~~~~~

- Hold ``trst_n`` low for the whole scan test. The TAP then stays in Test-Logic-Reset and its MBIST
  start request is held at 0, so the MBIST start synchronizer on the chain captures a known value.
- Set ``test_mode`` to 1. It holds the outputs of the reset synchronizers inactive, so ``rst_n`` and
  ``reg_rst_n`` have no effect. The only resets that still act are the pipelined tile resets, whose
  registers are scan flops loaded like any other.
- Keep ``test_mode`` at 1 until the last unload has finished. Dropping it with ``rst_n`` low resets the
  core flops on the next edges, which destroys the chain contents.

Shift
~~~~~

- ``scan_en`` is 1. It selects the scan input of every scan flop and holds every clock gate open.
- ``clk`` and ``reg_clk`` run at 100 MHz from one tester clock, in phase. The chain crossings between
  them are timed as one clock through their lockup latches, so the two pins must never be driven from
  separate sources in shift.
- A new ``scan_in`` bit must be stable from 2 ns after a rising edge of ``clk`` until the next rising
  edge. ``scan_out`` is strobed in the last 2 ns before each rising edge.
- Every chain shifts on the same edges. A load takes as many shift cycles as the longest chip chain,
  and the shorter chains take don't-care bits first, which leave the chain before the load ends.
- A bit applied to ``scan_in[i]`` before rising edge ``k`` is seen on ``scan_out[i]`` before rising edge
  ``k + L``, where ``L`` is the length of chain ``i``. Lockup latches add no cycle.
- Every scan flop passes its data on through ``QN``, so flop ``n`` of a chain holds its scan-in bit
  inverted ``n - 1`` times. Whether a chain's output is true or inverted is listed with its length.
- ``scan_out`` leaves the block through an AND with ``scan_en``, so it reads 0 outside shift.

Capture
~~~~~~~

- ``scan_en`` is 0. Each clock gate then follows its functional enable, which is loaded by scan, so the
  gate enables are tested in capture. ``scan_en`` falls while the clocks are stopped and before the
  first capture pulse, because the gates sample it while their clock is low.
- Capture is at speed. For ``clk`` a launch and a capture pulse are 1.0667 ns apart (937.5 MHz), and for
  ``reg_clk`` 4 ns apart (250 MHz). A stuck-at pattern uses the capture pulse alone.
- Pulse one of the two clocks per pattern, and hold the other. The paths between ``clk`` and
  ``reg_clk`` are only bounded by a maximum delay in capture and have no hold check.
- Hold the functional inputs constant across the launch and capture pulses, and strobe the functional
  outputs only after the capture pulse. At the core period the stream budgets (0.48 ns in, 0.43 ns
  out) leave no room for a tester.
- ``scan_in`` is not read in capture.

Leaving scan test
~~~~~~~~~~~~~~~~~

The scan flops have no asynchronous reset, and the state left by the last pattern is arbitrary:

1. Stop the clocks with ``scan_en`` at 0.
2. Assert ``rst_n`` and ``reg_rst_n``, then set ``test_mode`` to 0.
3. Run ``clk`` and ``reg_clk`` at their functional rates with both resets low for at least 16 core cycles.
   This covers the reset synchronizer and the pipelined reset to the registers of the farthest tile.
4. Release the resets and pulse ``trst_n``. ``s_axis_tready`` rises on the 16th or 17th rising ``clk``
   edge after ``rst_n`` is released.

MBIST
-----

A run writes and reads every word of every macro at once with March C- (up (w0); up (r0, w1); up (r1,
w0); down (r0, w1); down (r1, w0); up (r0)). The controller takes one cycle to clear the flags, 2,560
command cycles for the 10 operations on 256 words, and 32 cycles for the last compare and for the flags
to travel down the spine, 2,593 core cycles in all from acceptance to ``done``. The MBIST netlist
simulation on the final netlists measured the same 2,593 cycles in both of its runs, and its testbench
read ``done`` through the TAP 3,144 and 3,193 core cycles after the start request.

Conditions
~~~~~~~~~~

- ``test_mode`` and ``scan_en`` are 0, and ``clk`` runs at 937.5 MHz throughout.
- ``rst_n`` has been released and ``s_axis_tready`` has risen. ``clk`` must run while the start request
  is issued, because the request is one ``tck`` period long, from the rising edge that leaves
  Update-DR, and is taken by a synchronizer in ``clk``.
- The block is idle. A run is refused while a tile computes, a packet is open, or a beat is in the input
  buffer or the broadcast pipeline. The simplest way is to hold ``s_axis_tvalid`` low after reset.

Sequence
~~~~~~~~

1. Reset the TAP (``trst_n`` pulse or five cycles with ``tms`` high), then go to Run-Test/Idle.
2. Load MBIST_START, then shift a 1 through its 1-bit data register and pass Update-DR.
3. Load MBIST_STATUS. Go through Capture-DR and shift out its 4 bits. Right after a start, ``running``
   (bit 0) is 1, or ``refused`` (bit 2) is 1 if the block was not idle.
4. Wait in Run-Test/Idle for at least 150 ``tck`` cycles at 50 MHz (3 us), then capture MBIST_STATUS
   again. When the run has ended it reads 0b0010 for a pass and 0b1010 for a fail. While ``running``
   is still 1, wait and capture again.
5. A run that has not set ``done`` 20,000 core cycles (1,067 ``tck`` cycles at 50 MHz) after its start
   has failed. This is the specification's limit.
6. Load MBIST_RESULT and shift out 160 bits. The first bit on ``tdo`` is bit 0. Bit ``20*t+m`` is the
   fail flag of macro ``m`` of tile ``t``, where macro ``m`` is bank ``m`` for ``m`` of 0 to 15 and weight
   buffer ``m-16`` for ``m`` of 16 to 19. "Scan chains and MBIST flags" names each macro instance.

The status is also readable on the register port, in STATUS bit 8 (running) and bit 9 (done since the
last start). Refused starts are counted in MBIST_REFUSED.

A run leaves every lane unloaded and the banks holding test patterns, so a weight load and a fill are
needed before the next token group.

Resets during a test
--------------------

=============  ===============================  ================================  =================================
Reset          Scan test (``test_mode`` 1)      MBIST run                         TAP access
=============  ===============================  ================================  =================================
``rst_n``      no effect                        abandoned, with ``running`` and   not affected, but MBIST_STATUS
                                                ``done`` cleared, so it must be   captures 0
                                                started again after release
``reg_rst_n``  no effect                        not affected                      not affected
``trst_n``     held low throughout, and the     continues, and its result can be  ends the access and selects
               TAP is on no chain               read once MBIST_STATUS is loaded  IDCODE
                                                again
TAP reset by   not used, since ``tck`` is held  continues, as for ``trst_n``      as for ``trst_n``, on the fifth
``tms``                                                                           ``tck`` edge
=============  ===============================  ================================  =================================

The fail flags of an abandoned run are not valid, and MBIST_RESULT captures zeros until a later run sets
``done``. A start request whose ``tck`` pulse begins before ``rst_n`` is released, or within two core
cycles after, is not seen, because the start synchronizer leaves reset at 1 as if the request had
already been taken.

Verification
------------

- The netlist scan shift simulation shifts random data through all eight chains of the tile netlist
  and of the top netlist, with the tiles as shift registers of their traced chains, and checks each
  chain's length and polarity against the traced chains and against "Scan chains and MBIST flags".
- The MBIST netlist simulation runs the testbench's MBIST test on the final netlists of the top and the
  eight tiles. It checks that the macro order traced from the tile netlist and listed in "Scan chains
  and MBIST flags" is the testbench's, then starts runs through the TAP, injects stuck cells in every
  macro of tile 0 and in one macro of each other tile, and expects exactly those flags in MBIST_RESULT.
- On the final netlists both passed. The scan shift runs found the tile's chains at 803 and 804 cycles
  and the chip chains at the lengths and polarity listed, and the MBIST run flagged exactly the faulted
  macros.
- Capture, ATPG pattern generation and fault coverage have not been run, and the protocol has not
  been tried on a tester.
