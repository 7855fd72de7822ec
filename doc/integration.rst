===========================
Myeik-FME integration notes
===========================

``myeik_fme`` is a hard block of 329.184 x 207.360 um with its own power mesh on M8 and M9 and signals on M2
to M7. The NIC carries two instances, one beside each match-action pipeline, and the two are independent.
These notes list what the chip must provide around one instance. The behaviour at the ports is specified in
Myeik-FME interface, and the design and floorplan in Myeik-FME specification.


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

None of the clocks is derived from another, and the block times them as unrelated. The ``clk`` tree is rooted
at the block's south pin.

The port budgets count from the mean arrival of each clock at the block's own registers, not from its clock
pin. The chip's tree must therefore clock the neighbouring registers level with that arrival, or charge the
difference to the neighbour's share of the budget. The registers on the ports of ``clk`` lie within 10 ps of
the mean. The ``reg_clk`` and ``tck`` trees are padded to arrive with ``clk``. Release 1.2 has new clock trees,
so its arrivals differ from those of releases 1.0 and 1.1.

.. list-table:: Mean clock arrival at the registers, routed layout
   :header-rows: 1

   * - Clock
     - 1.0 and 1.1, slow corner (ps)
     - 1.0 and 1.1, fast corner (ps)
     - 1.2, slow corner (ps)
     - 1.2, fast corner (ps)
   * - ``clk``
     - 287
     - 176
     - 284
     - 161
   * - ``reg_clk``
     - 291
     - 170
     - 291
     - 169
   * - ``tck``
     - 294
     - 172
     - 277
     - 162

In ``shift`` mode every clock pin must be driven at 8 ns from one tester source, because one scan chain passes
between the three clock domains through a lockup latch and a falling-edge flop that assume one source.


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

After power-up, assert all three resets with ``clk`` and ``reg_clk`` running, then release them in any order.
Core registers can be written once ``STATUS.core_ready`` reads 1, which follows the release of ``rst_n`` by
the zeroing of the macros. ``STATUS.core_reset_seen`` then reads 1 if ``reg_rst_n`` was released before
``core_ready`` rose, and can be cleared. While the TAP is not used, ``trst_n`` may be held low and ``tck``
stopped, from power-up on. ``trst_n`` must rise at least half a ``tck`` period before the first rising ``tck``
edge at which ``tms`` is 0.

``test_mode`` and ``scan_en`` must be held at 0 in functional use. With ``test_mode`` at 1 each reset acts
straight from its pin.


Port budgets and pins
=====================

.. list-table:: Budgets and pin edges
   :header-rows: 1

   * - Interface
     - Edge and span
     - Pins
     - Layer
     - Clock
     - External budget, in and out
   * - Event bus
     - west, from 86.8 to 117.1 um
     - 130
     - M4
     - ``clk``
     - 416 ps
   * - Egress
     - east, from 33.1 to 154.3 um
     - 611
     - M4
     - ``clk``
     - 320 ps
   * - Flow-table memory
     - north, from 139.2 to 173.2 um
     - 161
     - M5
     - ``clk``
     - 288 ps
   * - Register port
     - south, within 131.1 to 182.9 um
     - 75
     - M5
     - ``reg_clk``
     - 1.6 ns
   * - TAP
     - south, as above
     - 5
     - M5
     - ``tck``
     - 8 ns
   * - Scan and test
     - south, as above
     - 66
     - M5
     - 8 ns shift clock
     - 3.2 ns in ``shift``
   * - Clocks and resets
     - south, as above
     - 4
     - M5
     -
     -

Spans are measured along the edge from the die's south-west corner, y on the west and east edges and x on the
north and south edges. The north and south pins lie within the block's centre column (131.06 to 182.99 um),
because macros cover the rest of those edges. The event pins lie within the height of the band between the
macro rows, where the event broadcast runs.

The external budget is what the neighbour may spend between its register and the block's pin, or between
the block's pin and its register, including the wire. The minimum external delay is 0, so the block meets
hold on its own. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to see 5 fF.
The event bus is the tightest interface, since its 416 ps budget leaves the block only about 205 ps for the
pin and the first register.


Event source
============

The match-action pipeline must send an event only after the matching flow-table write is visible to
flow-table reads. ``evt_ready`` may stay low for up to 1,100 ``clk`` cycles after a core reset and for the
length of a memory BIST run, 12,806 cycles. The source must hold its events in that time, since the block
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

With two slices the block uses tags 0 to 31, and ``ftm_req_tag[5]`` is always 0. A response whose tag is not
outstanding or whose index is wrong is dropped and counted in ``DROP_COUNT``, and the wrong-index case is
requested again. A memory that keeps to the list above never causes either.

The block ships each slice's misses in the order of their requests. A response that comes late therefore
holds back the later misses of its slice, which are already answered. With two slices misses are sustained at
a third of a request per cycle at most, and the round trip up to which 16 credits keep that rate is derived in
Myeik-FME specification, section Event and harvest rates.


Egress receiver
===============

The receiver takes standard AXI4-Stream beats of 512 bits on the east edge. It must

* treat ``eg_tkeep`` as marking whole entries of 16 bytes, from entry 0 upward,
* check ``eg_tuser`` on the last beat of each packet as the CRC-32 that zlib's ``crc32`` gives over the kept
  bytes, byte 0 of a beat being ``eg_tdata[7:0]``,
* share ``rst_n`` with the block and discard an unfinished packet when it is asserted.

The receiver may hold ``eg_tready`` low for as long as it needs. A pass or replay that ships anything cannot
end while it does, because it ends only once its last beat has gone. With two slices the egress averages at
most two entries per cycle, 256 of its 512 bits each 640 ps cycle, or a full beat every second cycle, though
beats may come on consecutive cycles while the lane FIFOs drain.


Register host
=============

The host must wait for ``reg_ack`` before its next request. Every request is answered within 16 ``reg_clk``
cycles. A core register access made while the core is in reset or zeroing is refused, and the host sees
``reg_rdata`` 0 and ``STATUS.refused`` set. It should then retry after ``STATUS.core_ready`` reads 1.


Scan
====

The block holds 32 scan chains of 799 or 800 flops, from ``scan_in[k]`` to ``scan_out[k]``, with both ends of
every chain at the south edge. A full load therefore takes 800 shift cycles, 6.4 us at 8 ns. The chains may
be joined to the chip's chains or brought to test pins directly. In ``shift`` mode ``test_mode`` and
``scan_en`` are both 1, and in ``capture`` mode ``test_mode`` is 1 and ``scan_en`` 0. ``scan_en`` is also the
test enable of every clock gate in the block.

The chains are stitched after placement, so the RTL and the synthesized netlist have none. One chain starts
with the ``reg_clk`` and ``tck`` flops and continues with ``clk`` flops, through the block's one lockup
latch: chain 21 in releases 1.0 and 1.1, chain 24 in release 1.2. The 14 flops that are reset asynchronously,
in the reset synchronizers and the TAP's controller, are not scanned. Each layout lists its chains in a
document Scan chains of its own, and the chip's test patterns must be generated from the final netlist of
the release it uses.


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
and VSS arrays offset by 25 um in x and y and centred on the die: 28 VDD and 24 VSS bumps. The block's supply
pins are the M9 straps under each bump's 16 um footprint, and the chip's bump map must land on that grid over
the block. The block's static drop limit is 2.4% at the peak workload's power, which is the specification's
3% at 1.25 times that power. The drop before the bumps is not part of this budget. If the chip puts a grid
level of its own between the bumps and the block, the two drops add, and the block's share must be agreed and
its limit lowered to match. Chip signals cannot cross the block on M8 or M9.

Sign-off read the block's own static drop as 1.90% on VDD at the workload's power (run record
``signoff_04``), which is 2.4% at 1.25 times that power, so the chip's grid above the bumps has 0.6% of the 3%
left. The worst point lies at a clock buffer near a macro corner. The VSS drop is 0.91%.


Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the final layout of the release that
``RELEASE`` names, and ``make handoff-check`` reads the abstract and the timing models back (run records
``handoff_01`` to ``handoff_04``). Every timing figure rests on the macros' typical-only views and is an
estimate.

Release 1.2 is a new layout of release 1.1's function in the same outline, with the same pins and pin order.
Its LEF is the same file as 1.1's, byte for byte, so the abstract that the chip holds stays valid. Its Liberty
models, netlists, SPEF and mode SDCs are new and replace 1.1's, and its power at the peak workload is lower
(README, section Release 1.2). The scan chains of 1.2 differ from 1.1's and are listed in the document Scan
chains of release 1.2 (``doc/scan_chains_1_2.rst``).

Release 1.3 is release 1.2's layout with spare cells in its free sites, and no cell of 1.2 moved. Its LEF is
again the same file, byte for byte, and its chains are those of 1.2. Its netlists carry the spares, and
``make handoff-spares`` adds the spare list.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View file
     - Corner
     - Rests on
   * - ``myeik_fme.odb``, ``myeik_fme.def``, ``myeik_fme.gds``
     - any
     - copies of the final layout, with the macros as empty cells in the GDS
   * - ``myeik_fme.v``
     - any
     - final netlist without taps and fill
   * - ``myeik_fme_lvs.v``
     - any
     - final netlist with supply pins and taps, without fill, for LVS at the chip
   * - ``myeik_fme_slow.spef``, ``myeik_fme_fast.spef``
     - slow, fast
     - the platform's extraction rules, which hold one model, so both carry the same wires
   * - ``myeik_fme.lef``
     - any
     - outline, signal pins on M4 and M5, supply pins on M9, M1 to M9 closed over the outline
   * - ``myeik_fme_slow.lib``, ``myeik_fme_fast.lib``
     - SS, FF
     - ``func`` on the extracted layout, without driving cells
   * - ``myeik_fme_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_mbist.sdc``
     - both
     - each mode's constraints on the final netlist, port delays at the mean clock arrival
   * - ``myeik_fme_spares.txt`` (from release 1.3)
     - SS, FF
     - every spare with its master, origin and tie nets, and the three nearest free-running ``clk`` leaves
       of each cluster with their arrival and slew

The timing models carry no derate on their clock-to-output arcs, which the chip must apply, and keep the
``scan_out`` arcs that the block's constraints cut, which the chip must cut too. The mode SDCs name the SS
library in ``set_driving_cell``, which must be changed for another corner.


Spare cells and metal-only fixes
================================

From release 1.3 the block holds 52 clusters of spare cells, each of two scan flops, three AO22, three
inverters, two AND2, one each of AND3, OR2, NOR2, NAND2, AOI21, OAI21, XOR2 and BUFx4, and two hold delay
cells, with three tie-high and two tie-low cells of its own (Myeik-FME specification, section Spare cells).
Every flip-flop of the block lies within 40 um of a cluster. The clusters sit in all seven columns of the
floorplan, 12 of them in the centre column, and two beside each of the small units (phase controller and
register port, TAP and BIST controller, intake). The spare list gives their places.

A fix after tape-out is made on the routed database of the release, changing metal and vias alone:

1. The fix is written as the patched RTL, synthesized, and its difference from the released netlist found,
   as for release 1.1 (run record ``eco_01``).
2. The difference is mapped onto free spares of the nearest clusters. Each input used is lifted off its tie
   net, and each output connected. A spare register takes a free-running or gated ``clk`` leaf by the rule of
   the specification, with the cluster's hold delay cells as needed, and its scan enable moves to a tie-low
   net.
3. Only the nets whose pins changed lose their wires. They are routed again incrementally, and the rest of
   the layout stays. Fillers and every cell keep their places.
4. The result is signed off with a configuration whose frozen table starts from the released final DEF and
   keeps ``base_layers`` besides the ports, pins, pin order and outline, so that any change below the first
   metal fails. Routing may change M2 to M7 and the vias V1 to V6. M1 holds the cells' pins and rails, and
   M8 and M9 the power grid, so they stay as released.

Such a fix changes the netlists, the SPEF and the timing models, and leaves the LEF as it is. A spare that a
fix uses keeps its name and is marked used in the fix's spare list. The spares are out of the scan chains,
so the logic of a fix loses test coverage until a new layout stitches its registers.

Release 1.4 is such a fix (run record ``eco_02``). It takes six spares, an OR2, an AND3 and an AOI21 of
cluster 32 beside the phase controller, a NAND2 and a BUFx4 of cluster 15 in the centre column and an OR2 of
cluster 01 in the west band, and moves one pin of the base without a spare. Its spare list marks them used.
Every other kind is still within 35.6 um of every register, and a free OR2 within 45.7 um. The fix changed
M2 to M7 and V1 to V6, and nothing on M1, M8, M9 or below.


Errata
======

Release 1.0: ``CONTROL`` write at the end of a pass or replay
--------------------------------------------------------------

On a 1.0 block a ``CONTROL`` write that reaches the core in the cycle in which a pass or replay ends leaves the
phase chosen from the old ``track_enable``, while the register takes the value written. A stop pending in that
pass is judged by the old value too. The block is then in one of these states:

.. list-table:: Release 1.0 after the write
   :header-rows: 1

   * - Ends
     - Written
     - ``PHASE`` and ``CONTROL`` read
     - Effect
   * - pass or replay
     - 0
     - 1 (tracking), 0
     - ``start_pass`` and ``stop`` are ignored, and events are dropped while ``PHASE`` reads tracking
   * - pass or replay
     - 1
     - 0 (idle), 1
     - events are tracked and logged while ``PHASE`` reads idle, and ``start_pass`` is ignored
   * - pass with a stop pending
     - 0
     - 4 (stop drain), 0
     - the stop takes effect, and a replay runs and ends in idle
   * - pass with a stop pending
     - 1
     - 0 (idle), 1
     - the stop is lost, and events are tracked while ``PHASE`` reads idle

Only a write that arrives in the one core cycle of the end is affected, so it needs a ``CONTROL`` write while
``PHASE`` reads 2, 3 or 5. A live migration can then stall until the host writes ``CONTROL`` again. Host
software for a 1.0 block avoids it by writing ``CONTROL`` only while ``PHASE`` reads 0 or 1 and no
``start_pass`` is outstanding. Where that cannot be ensured, it reads ``PHASE`` and ``CONTROL`` back after
the write, and writes the same value to ``CONTROL`` again if the two disagree, which leaves idle for 0 or
tracking for 1. The stop pending case shows as a replay that ``REPLAY_COUNT`` counts, or as a stop that never
reaches stop drain, and the stop must then be given again. Release 1.1 corrects the phase controller by an
ECO, and the outcome is specified in Myeik-FME interface, section Phases and commands.

Releases 1.0 to 1.3: four collisions of commands, resets and BIST starts
------------------------------------------------------------------------

Blocks of releases 1.0 to 1.3 depart from Myeik-FME interface in the four cases below. The first, third and
fourth need two requests to meet within one or two core cycles or a few ``reg_clk`` cycles, and the second
needs ``CONTROL`` written 0 and then 1 while a stop is pending. The register access in each case is answered
with an ordinary ``reg_ack``, and no status bit flags the fault.

.. list-table:: Releases 1.0 to 1.3, departures from the interface
   :header-rows: 1
   :widths: 16 30 28 26

   * - Case
     - Reached when
     - The host reads
     - Effect
   * - Stop at the end of a pass
     - a ``stop`` reaches the core in the cycle in which a pass ends, with ``track_enable`` 1 and no stop
       pending
     - ``PHASE`` 1 (tracking), ``PASS_COUNT`` incremented, ``REPLAY_COUNT`` unchanged
     - the stop is lost, with no stop drain and no replay
   * - ``track_enable`` cleared and set with a stop pending
     - ``CONTROL`` is written 0 while ``PHASE`` reads 3, then 1 before the pass ends
     - ``PHASE`` 3 after the write of 0, then 4 and 5 at the end of the pass, ``REPLAY_COUNT`` incremented
     - the stop takes effect, where the write of 0 should have dropped it
   * - Read across a core reset
     - ``rst_n`` falls between the core's answer to a core register read and the port's sampling of it,
       while ``STATUS.core_ready`` still reads 1
     - ``reg_rdata`` 0, or a mix of the register's bits and 0, with ``STATUS.refused`` clear
     - the read returns a value that the register never held
   * - Events at a BIST start
     - a BIST start is accepted in the idle phase while events arrive, and a ``CONTROL`` write of 1 reaches
       the core in the same core cycle or the next
     - ``EVENT_COUNT`` one or two higher after the run than before the request, ``CONTROL`` 1
     - the events are counted, the run clears their dirty bits, and no pass or replay ships them

Without the write of 1 the second case ends as specified, with the stop dropped and the phase idle at the end
of the pass, but ``PHASE`` reads 3 until then.

Host software for these releases avoids the first case by giving a stop only while ``PHASE`` reads 1 and no
``start_pass`` is outstanding, which means waiting for a running pass to end. Where the stop must be given
during a pass, the host reads ``REPLAY_COUNT`` before the stop and ``PHASE`` after its ``reg_ack``. ``PHASE``
3, 4 or 5, or a higher ``REPLAY_COUNT``, shows the stop taken. ``PHASE`` 1 with ``REPLAY_COUNT`` unchanged
shows it lost, and the stop is given again, which in tracking takes effect at once.

To drop a pending stop, the host writes 0 to ``CONTROL`` and keeps it at 0 until ``PHASE`` reads 0, which the
pass reaches at its end, and only then writes 1. A write of 1 while ``PHASE`` still reads 3 revives the stop.

For the third case, the host clears ``STATUS.core_reset_seen`` once ``STATUS.core_ready`` reads 1 after each
core reset, and reads ``STATUS`` after every core register read whose value it uses. If ``core_ready`` then
reads 0 or ``core_reset_seen`` reads 1, the value is discarded, and the register is read again once the core
is ready, when it holds its reset value or a later one. A ``STATUS`` read made at once after the answer
already sees ``core_ready`` at 0 when the fault has occurred, because the port's synchronizer has by then
taken the fall.

The fourth case is avoided by keeping ``CONTROL`` writes away from the start of a run. The host requests a
run only while ``CONTROL`` reads 0 and no ``CONTROL`` write is waiting for its ``reg_ack``, and writes
``CONTROL`` to 1 only once ``PHASE[4]`` has read 1 after the request, which shows the run accepted, or
``MBIST_STATUS`` has shown the request refused. The block counts no event in the idle phase or during a run,
so for a run requested with ``CONTROL`` at 0, an ``EVENT_COUNT`` that is higher once done reads 1 than before
the request shows that the case was met. The entries of those events will not ship, and the migration must
be started again.

Release 1.4 corrects all four cases by a metal-only ECO on the routed layout of release 1.3. The outcomes are
specified in Myeik-FME interface, sections Phases and commands, Protocol and Collisions.

Releases 1.0 to 1.5: stale entries after tracking is cleared, and four more cases
----------------------------------------------------------------------------------

Blocks of releases 1.0 to 1.5 depart from Myeik-FME interface in the cases below. The first arises in an
ordinary restart of a migration. The second and third need a memory that breaks the channel's rules, and the
fourth and fifth a read in the few cycles around a core reset.

.. list-table:: Releases 1.0 to 1.5, departures from the interface
   :header-rows: 1
   :widths: 16 30 28 26

   * - Case
     - Reached when
     - The host reads
     - Effect
   * - Event with tracking off
     - an entry's bit is set while ``CONTROL`` is 1, ``CONTROL`` is written 0, and an event for the entry is
       taken before ``CONTROL`` is written 1 again
     - nothing unusual
     - the next pass or replay ships the entry's older word and clears its bit, so no later harvest ships the
       entry
   * - Early response
     - the memory answers a tag in the cycle before the block's request for it reaches the pins
     - ``DROP_COUNT`` and ``MISS_COUNT`` one higher
     - the response is taken as a wrong-index answer, or as the answer if it carries the requested index
   * - Unowed credits
     - the memory pulses ``ftm_req_credit`` while it owes no credit, in the cycles before requests reach the
       pins
     - nothing unusual
     - up to three requests more than 16 leave before a credit is owed
   * - Read at a core reset
     - a core register read is taken in the core cycle in which ``rst_n`` falls
     - ``reg_rdata`` 0, or a mix of the register's bits and 0, with ``STATUS.refused`` clear
     - the read returns a value that the register never held
   * - BIST result at a core reset
     - ``MBIST_STATUS`` is read within five ``tck`` cycles after ``rst_n`` falls, after a finished run
     - done 1 with the result fields 0 or a mix of the run's result and 0
     - the result read is wrong

A host avoids the first case by never writing ``CONTROL`` to 1 after it was cleared without a core reset or a
memory BIST run between, each of which clears every bit and cache slot. A migration that is aborted or that
completes is therefore followed by one of the two before the next one starts. A memory that answers each
request exactly once after it and returns only the credits it owes never meets the second and third cases.
For the fourth, the host keeps to the check of ``STATUS`` after each core register read that is given above
for the read across a core reset. For the fifth, it reads ``MBIST_STATUS`` again after a core reset, and
takes the result only when two reads agree.

Release 1.6 corrects all five cases in its RTL (Myeik-FME specification, section Release 1.6).

Release 1.6: events held back during a replay from the log
----------------------------------------------------------

While a stop-phase replay of release 1.6 reads its log, a bitmap bank with records waiting grants no event,
so uniformly random events go in at half the stated rate or less, and ``evt_ready`` can stay low for about
200 cycles at a time. No event is lost and every entry still ships, because the source holds an event until
``evt_ready`` takes it. A source that cannot hold its events for that long must buffer them in front of the
block for the length of the replay. Release 1.7
corrects this in its RTL (Myeik-FME specification, section Release 1.7).


Status
======

The README names the released design and gives the state of its layout and its sign-off, with the run
records of each release.
