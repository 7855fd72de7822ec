===========================
Myeik-FME integration notes
===========================

``myeik_fme`` is a hard block with its own power mesh on M8 and M9 and signals on M1 to M7. The NIC carries two
instances, one beside each match-action pipeline, and the two are independent. These notes list what the chip
must provide around one instance. The behaviour at the ports is specified in Myeik-FME interface, and the
design and floorplan in Myeik-FME specification.


Clocks
======

.. list-table:: Clocks to provide
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Needed for
   * - ``clk``
     - 640 ps
     - the match-action pipeline's core clock
     - all functional work
   * - ``reg_clk``
     - 4 ns
     - any, asynchronous to ``clk``
     - register access and the release of ``reg_rst_n``
   * - ``tck``
     - 20 ns
     - the chip's test controller, asynchronous to both
     - TAP and memory BIST control

None of the clocks is derived from another, and the block times them as unrelated. The port budgets count
from the clock edge at the block's own clock pin. The chip's clock tree must deliver ``clk`` to the
neighbouring port registers with their skew to that pin charged to the neighbour's share. The block's ``clk``
tree is rooted at its south pin.

In ``shift`` mode every clock pin must be driven at 8 ns from one tester source, because the scan chains pass
between the three clock domains through lockup latches that assume one source.


Resets
======

Each reset is active low, may be asserted at any time without a clock, and is released inside the block
through two stages of its own clock. The clock must run for at least two edges after the release before the
domain leaves reset.

.. list-table:: Resets to provide
   :header-rows: 1

   * - Port
     - Domain
     - Must be shared with
   * - ``rst_n``
     - core
     - the flow-table memory's request queue and credit return, and the egress receiver's packet state
   * - ``reg_rst_n``
     - register port
     - the register host, if it has state that expects an answer
   * - ``trst_n``
     - TAP
     - the chip's test controller

Sharing ``rst_n`` is a requirement. The block forgets every outstanding flow-table request and
restarts with a full set of credits, so the memory must drop its queued requests and its unreturned credits
at the same reset. The block abandons an open packet without ``eg_tlast``, so the receiver must discard
whatever part of a packet it holds, or it will join that part to the next packet and fail its CRC.

After power-up, assert all three resets with the clocks running, then release them in any order. Core
registers can be written once ``STATUS.core_ready`` reads 1, which follows the release of ``rst_n`` by the
zeroing of the macros. ``STATUS.core_reset_seen`` then reads 1 and can be cleared. While the TAP is not used,
``trst_n`` may be held low.

``test_mode`` and ``scan_en`` must be held at 0 in functional use. With ``test_mode`` at 1 each reset acts
straight from its pin.


Port budgets and pins
=====================

.. list-table:: Budgets and pin edges
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Clock
     - External budget, in and out
   * - Event bus
     - west
     - 130
     - ``clk``
     - 416 ps
   * - Egress
     - east
     - 611
     - ``clk``
     - 320 ps
   * - Flow-table memory
     - north, centre column
     - 161
     - ``clk``
     - 288 ps
   * - Register port
     - south, centre column
     - 75
     - ``reg_clk``
     - 1.6 ns
   * - TAP
     - south, centre column
     - 5
     - ``tck``
     - 8 ns
   * - Scan and test
     - south, centre column
     - 66
     - 8 ns shift clock
     - 3.2 ns in ``shift``
   * - Clocks and resets
     - south, centre column
     - 4
     -
     -

The external budget is what the neighbour may spend between its register and the block's pin, or between
the block's pin and its register, including the wire. The minimum external delay is 0, so the block meets
hold on its own. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to see 5 fF.
The north and south pins lie within the centre column of the block, because macros cover the rest of those
edges. The event bus is the tightest interface, since its 416 ps budget leaves the block only about 205 ps
for the pin and the first register.


Event source
============

The match-action pipeline must send an event only after the matching flow-table write is visible to
flow-table reads. ``evt_ready`` may stay low for up to 600 ``clk`` cycles after a core reset and for the
length of a memory BIST run, about 8,000 cycles. The source must hold its events in that time, since the block
takes none.


Flow-table memory
=================

The memory serves the block's requests on the north edge and must

* hold a request queue of 16 places, matching the credits the block starts with,
* return one ``ftm_req_credit`` pulse for every place freed, and never more than it received requests,
* answer every request exactly once, in any order, with the tag of the request,
* put the requested index into ``ftm_rsp_data[125:108]`` of every answer, also for an empty entry (state 0),
* return the entry as it holds it when read, with every write made before the event already visible,
* never expect back-pressure, since the block takes every response at once,
* share ``rst_n`` with the block, as described under Resets.

A response whose tag is not outstanding or whose index is wrong is dropped and counted in ``DROP_COUNT``, and
the wrong-index case is requested again. A memory that keeps to the list above never causes either.


Egress receiver
===============

The receiver takes standard AXI4-Stream beats of 512 bits on the east edge. It must

* treat ``eg_tkeep`` as marking whole entries of 16 bytes, from entry 0 upward,
* check ``eg_tuser`` on the last beat of each packet as the CRC-32 that zlib's ``crc32`` gives over the kept
  bytes, byte 0 of a beat being ``eg_tdata[7:0]``,
* share ``rst_n`` with the block and discard an unfinished packet when it is asserted.

The receiver may hold ``eg_tready`` low for as long as it needs. A pass or replay cannot end while it does,
because it ends only once its last beat has gone. At full rate the egress carries 512 bits every cycle.


Register host
=============

The host must wait for ``reg_ack`` before its next request. Every request is answered within 16 ``reg_clk``
cycles. A core register access made while the core is in reset or zeroing is refused, and the host sees
``reg_rdata`` 0 and ``STATUS.refused`` set. It should then retry after ``STATUS.core_ready`` reads 1.


Scan
====

The block holds 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, balanced within 2% of their mean
length. They may be joined to the chip's chains or brought to test pins directly. In ``shift`` mode
``test_mode`` and ``scan_en`` are both 1, and in ``capture`` mode ``test_mode`` is 1 and ``scan_en`` 0.
``scan_en`` is also the test enable of every clock gate in the block. The chains are stitched after
placement, so the RTL and the synthesized netlist have none, and the chain lengths are those of the final
netlist.


TAP
===

The TAP is a standard 1149.1 port with a 4-bit instruction register and the ``IDCODE`` ``32'h0F4E_0001``. Both
instances of the block return the same ``IDCODE``, so a chip that chains them tells them apart by their place
in the chain. ``tdo`` changes on the falling edge of ``tck`` and is always driven, so a chip that joins several
TAPs on one pin must select or chain ``tdo`` itself. Memory BIST is started and read through the ``MBIST_CTRL``
and ``MBIST_STATUS`` instructions, and it runs only while the block is idle.


Power
=====

The block's M8 and M9 mesh is fed straight from VDD and VSS bumps, each rail on a 50 um pitch, with the VDD
and VSS arrays offset by 25 um. The chip's bump map must land on that grid over the block. The block's static
drop limit is 2.4% at the peak workload's power, which is the specification's 3% at 1.25 times that power.
The drop before the bumps is not part of this budget. If the chip puts a grid level of its own between the
bumps and the block, the two drops add, and the block's share must be agreed and its limit lowered to match.
Chip signals cannot cross the block on M8 or M9.


Status
======

No layout of the block exists yet. The outline, pin positions and power figures above are the
specification's plan and estimates, and they are fixed when the outline is frozen at RTL freeze.
