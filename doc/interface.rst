===================
Myeik-FME interface
===================

``myeik_fme`` takes events from the match-action pipeline on the west edge, ships changed entries to the
migration transport on the east edge, fetches entries that have left its cache from flow-table memory on the
north edge, and is controlled through a register port and a TAP on the south edge. This document specifies
what is seen at those ports. The design behind them is in Myeik-FME specification.


Ports
=====

Ports are on ``clk`` unless the table gives another clock. The budget is the external delay allowed at the
port, for inputs and outputs alike. Every pin is taken as driven by a ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF.

.. list-table:: Clocks and resets (south edge)
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 640 ps
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - core reset, active low, asserted asynchronously, released through two ``clk`` stages
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register port clock, 4 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - none
     -
     - register port reset, active low, released through two ``reg_clk`` stages

.. list-table:: Event bus (west edge)
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``evt_valid``
     - in
     - 1
     - ``clk``
     - 416 ps (65%)
     - an event is offered
   * - ``evt_ready``
     - out
     - 1
     - ``clk``
     - 416 ps (65%)
     - the block takes an event, driven from a register
   * - ``evt_data``
     - in
     - 128
     - ``clk``
     - 416 ps (65%)
     - event word

.. list-table:: Egress, AXI4-Stream (east edge)
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``eg_tvalid``
     - out
     - 1
     - ``clk``
     - 320 ps (50%)
     - a beat is presented
   * - ``eg_tready``
     - in
     - 1
     - ``clk``
     - 320 ps (50%)
     - the receiver takes the beat
   * - ``eg_tdata``
     - out
     - 512
     - ``clk``
     - 320 ps (50%)
     - four entry positions
   * - ``eg_tkeep``
     - out
     - 64
     - ``clk``
     - 320 ps (50%)
     - byte enables, in groups of 16 bytes
   * - ``eg_tlast``
     - out
     - 1
     - ``clk``
     - 320 ps (50%)
     - last beat of a packet
   * - ``eg_tuser``
     - out
     - 32
     - ``clk``
     - 320 ps (50%)
     - CRC-32 of the packet on its last beat, zero on the others

.. list-table:: Flow-table memory (north edge)
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ftm_req_valid``
     - out
     - 1
     - ``clk``
     - 288 ps (45%)
     - one request in this cycle
   * - ``ftm_req_index``
     - out
     - 18
     - ``clk``
     - 288 ps (45%)
     - entry index requested
   * - ``ftm_req_tag``
     - out
     - 6
     - ``clk``
     - 288 ps (45%)
     - reorder-buffer slot, ``{slice[1:0], slot[3:0]}``, 0 to 31 with two slices
   * - ``ftm_req_credit``
     - in
     - 1
     - ``clk``
     - 288 ps (45%)
     - a one-cycle pulse returns one credit
   * - ``ftm_rsp_valid``
     - in
     - 1
     - ``clk``
     - 288 ps (45%)
     - one response in this cycle
   * - ``ftm_rsp_tag``
     - in
     - 6
     - ``clk``
     - 288 ps (45%)
     - tag of the request answered
   * - ``ftm_rsp_data``
     - in
     - 128
     - ``clk``
     - 288 ps (45%)
     - entry word

.. list-table:: Register port (south edge)
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 1.6 ns (40%)
     - one-cycle request pulse
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1.6 ns (40%)
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - 1.6 ns (40%)
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 1.6 ns (40%)
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 1.6 ns (40%)
     - one-cycle answer pulse
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 1.6 ns (40%)
     - read data, valid while ``reg_ack`` is high, zero for a write

.. list-table:: TAP (south edge)
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``tck``
     - in
     - 1
     -
     -
     - test clock, 20 ns, asynchronous to the other clocks
   * - ``trst_n``
     - in
     - 1
     - none
     -
     - TAP reset, active low
   * - ``tms``
     - in
     - 1
     - ``tck``
     - 8 ns (40%)
     - test mode select, sampled on the rising edge
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - 8 ns (40%)
     - test data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - 8 ns (40%)
     - test data out, changes on the falling edge

.. list-table:: Scan and test (south edge)
   :header-rows: 1
   :widths: 14 6 6 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``scan_in``
     - in
     - 32
     - shift clock
     - 3.2 ns (40%)
     - input of chain ``i`` on bit ``i``
   * - ``scan_out``
     - out
     - 32
     - shift clock
     - 3.2 ns (40%)
     - output of chain ``i`` on bit ``i``
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - 3.2 ns (40%)
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - scan test, resets taken straight from the pins

The scan budgets apply in ``shift`` mode. Outside it the scan pins carry no timed data.


Event bus
=========

An event is transferred at a rising ``clk`` edge at which ``evt_valid`` and ``evt_ready`` are both high.
``evt_ready`` comes from a register and does not depend on ``evt_valid``. The block places no rule on
``evt_valid`` between transfers and reads ``evt_data`` only at a transfer.

``evt_ready`` is low while the core is in reset, while the macros are zeroed after a core reset, and while a
memory BIST runs. It also falls when a slice's input queue is almost full, which uniformly random events
rarely cause in any phase, a replay that reads its log included, but events aimed at one bitmap bank do, since
a bank then takes about one event every two cycles.

While ``CONTROL.track_enable`` is 1, every transferred event sets the entry's dirty bit, writes the entry's
cache slot with the event word, and ``EVENT_COUNT`` increments. Outside stop drain and replay, an event that
finds the bit clear also appends a log record, and one that finds it set appends none, because the bit's
earlier record or the running pass ships the entry. While it is 0, a transferred event only writes the entry's cache slot, so that a bit set before
tracking stopped never ships an older word than the event's. The events that meet the start of a memory BIST
run are the one exception, given in section Collisions. An event with opcode 0 is handled like the
others, so its slot then holds an empty word and the entry later ships from flow-table memory.

The source must send an event only after the matching flow-table write is visible to flow-table reads, because
the block may fetch the entry from flow-table memory at any time after the event.

The same entry may be sent in any cycle, including consecutive ones. The outcomes are listed in section
Collisions.


Egress
======

Beats
-----

Entries leave four to a beat. Entry position ``k`` occupies ``eg_tdata[128k+127:128k]``, and positions fill
from ``k = 0`` upward. A beat is never empty, and every beat but the last of a packet is full.

.. list-table:: ``eg_tkeep`` by entries in the beat
   :header-rows: 1

   * - Entries
     - ``eg_tkeep``
   * - 1
     - ``64'h0000_0000_0000_FFFF``
   * - 2
     - ``64'h0000_0000_FFFF_FFFF``
   * - 3
     - ``64'h0000_FFFF_FFFF_FFFF``
   * - 4
     - ``64'hFFFF_FFFF_FFFF_FFFF``

Bytes whose ``eg_tkeep`` bit is 0 carry no defined value. Once ``eg_tvalid`` is high, it and every other
``eg_*`` output stay unchanged until a rising edge at which ``eg_tready`` is high. ``eg_tvalid`` does not
depend on ``eg_tready``. The receiver may hold ``eg_tready`` low for any time, and the harvesters then stop
while events are still taken.

Packets
-------

A packet is 1 to 16 beats. ``eg_tlast`` is set on the last beat of a packet, which is

* the 16th beat,
* the beat that holds the last entry of a pre-copy pass or of a replay,
* the beat that closes an open packet after 32 consecutive cycles in which no new entry has reached the egress.

A packet never holds entries of two passes, or of a pass and a replay.

``eg_tuser`` carries, on the last beat, the CRC-32 of IEEE 802.3 (the value that zlib's ``crc32`` returns)
over every kept byte of every beat of the packet, in order. Byte 0 of a beat is ``eg_tdata[7:0]``. On every
other beat ``eg_tuser`` is zero.

Content and order
-----------------

A cache hit ships the cached word as stored, which for an age or a delete is its tombstone. A miss ships the
flow-table response, with state 0 replaced by 3 and the index and payload as received. ``SHIP_COUNT`` counts
the entries of every transferred beat.

Entries of one index leave in the order in which their dirty bits were harvested. Misses of one slice leave in
the order of their first requests. Entries of different slices, and hits and misses of different indices, may
leave in any order.

A pre-copy pass ships every index whose bit was set when the pass started, exactly once. An index set during
the pass ships in it at most once, and otherwise keeps its bit for the next pass.

A replay's window holds the log records of a slice from the start of the last pass, or from the last core
reset if no pass has run since, up to the stop. A replay ships an index once for each record in the window
whose bit was set when replay reached it, so an index ships more than once only when an event arrived after
its previous shipment had been harvested. A slice scans its bitmap instead, and ships each set index once as a
pass does, when its window holds more than 512 records (its log wrapped) and in a replay that follows another
replay with no pass or core reset between. Events taken after a stop takes effect and before its replay ends
leave no record, and the next pass, or the scan of the next replay, ships them. Every shipment carries the
entry as the cache or flow-table memory holds it when it is read, so the last shipment of an index is never
older than the last event on it that preceded its harvest.


Flow-table channel
==================

Requests and credits
--------------------

A request is one cycle of ``ftm_req_valid`` with ``ftm_req_index`` and ``ftm_req_tag``. There is no ready
signal. The block sends at most one request per cycle and only while it holds a credit. After ``rst_n`` is
released it holds 16 credits, the depth of the memory's request queue. Each request spends one, and each
cycle of ``ftm_req_credit`` returns one. The count never exceeds 16, and a pulse that would raise it further
is ignored. A pulse in the cycle of a request counts after that request. ``MISS_COUNT`` counts every request, repeated ones included.

The tag names a reorder-buffer slot, ``{slice, slot}``. A tag is not used for a new request until its entry
has left the slice, and a repeated request keeps its tag.

Responses
---------

A response is one cycle of ``ftm_rsp_valid`` with ``ftm_rsp_tag`` and ``ftm_rsp_data``. Responses are never
stalled and may come in any order, at most one per cycle. A tag is outstanding from the cycle after its request
until its answer, so a response in the cycle of the request or before it finds the tag not outstanding. Every response carries the requested index in
``ftm_rsp_data[125:108]``, also for an empty entry (state 0).

.. list-table:: Response checks
   :header-rows: 1

   * - Response
     - Outcome
   * - Tag outstanding, index as requested
     - written to the slot, later shipped
   * - Tag not outstanding (never sent, already answered, or sent before a core reset)
     - dropped, ``DROP_COUNT`` increments, slot states unchanged
   * - Tag outstanding, other index
     - dropped, ``DROP_COUNT`` increments, and the same index is requested again under the same tag once a
       credit is held. The tag is outstanding again from the cycle after that repeated request, and a
       response before then is dropped as above.

The memory must answer every request exactly once, with the entry as it holds it when read, and return a
credit when a place in its request queue frees. It shares ``rst_n`` with the block.


Register port
=============

Protocol
--------

The host drives ``reg_req`` for one ``reg_clk`` cycle with ``reg_write``, ``reg_addr`` and ``reg_wdata``
valid in that cycle. The block answers with one cycle of ``reg_ack``, with ``reg_rdata`` valid in that cycle
and zero for a write. The host sends no new request before the answer to the previous one. Every access is
answered within 16 ``reg_clk`` cycles of its ``reg_req``. ``ID``, ``STATUS`` and the unmapped addresses are
answered by the port itself, with ``reg_ack`` three ``reg_clk`` cycles after ``reg_req``. The core registers,
from ``CONTROL`` to ``REPLAY_COUNT``, cross into the core domain and take longer.

While the core is not ready (``rst_n`` low, or the zeroing after it not done), an access to a core register is
answered at once with ``reg_rdata`` 0, its write is dropped, and ``STATUS.refused`` is set. An access that the
core has not yet taken when it enters reset is answered the same way.

An access that the core took before it entered reset is answered in one of two ways. If the port receives the
core's acknowledge while ``STATUS.core_ready`` still reads 1, the answer is an ordinary ``reg_ack``, and a read
returns the value that its access read, which is the register's value before the reset. If ``core_ready``
reads 0 by the ``reg_clk`` cycle in which the acknowledge arrives, the access is refused as above, with
``reg_rdata`` 0 and ``STATUS.refused`` set. A read never returns any other value without ``STATUS.refused``. A
write answered either way may have acted in the core, and the reset then returns the register to its reset
value.

Register map
------------

Every register is 32 bits. Bits not listed read 0 and ignore writes. Addresses not listed read 0 and ignore
writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 16 10 12 14 40

   * - Address
     - Name
     - Access
     - Reset by
     - Reset value
     - Contents
   * - ``0x00``
     - ``ID``
     - RO
     -
     - ``32'h4D46_4D45``
     - constant
   * - ``0x04``
     - ``STATUS``
     - see fields
     - ``reg_rst_n``
     - see fields
     - core state seen from the port
   * - ``0x10``
     - ``CONTROL``
     - RW
     - ``rst_n``
     - 0
     - ``[0] track_enable``
   * - ``0x14``
     - ``COMMAND``
     - WO, reads 0
     -
     -
     - ``[0] start_pass``, ``[1] stop``
   * - ``0x18``
     - ``PHASE``
     - RO
     - ``rst_n``
     - 0
     - phase, BIST busy, log wrap flags
   * - ``0x1C``
     - ``EPOCH``
     - RW
     - ``rst_n``
     - 0
     - ``[15:0]`` epoch written into each log record
   * - ``0x20``
     - ``EVENT_COUNT``
     - RO
     - ``rst_n``
     - 0
     - events taken while tracking
   * - ``0x24``
     - ``SHIP_COUNT``
     - RO
     - ``rst_n``
     - 0
     - entries shipped
   * - ``0x28``
     - ``MISS_COUNT``
     - RO
     - ``rst_n``
     - 0
     - flow-table requests sent
   * - ``0x2C``
     - ``DROP_COUNT``
     - RO
     - ``rst_n``
     - 0
     - flow-table responses dropped
   * - ``0x30``
     - ``PASS_COUNT``
     - RO
     - ``rst_n``
     - 0
     - pre-copy passes completed
   * - ``0x34``
     - ``REPLAY_COUNT``
     - RO
     - ``rst_n``
     - 0
     - stop-phase replays completed

Counters are 32 bits and wrap.

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 8 18 12 62

   * - Bits
     - Field
     - Access
     - Meaning
   * - 0
     - ``core_ready``
     - RO
     - 1 while the core is out of reset and the zeroing is done, read live through a synchronizer
   * - 1
     - ``core_reset_seen``
     - W1C
     - set in every ``reg_clk`` cycle in which the synchronized ``core_ready`` is 0, so it reads 1 after
       every core reset, and after power-up if ``reg_rst_n`` is released before ``core_ready`` rises
   * - 2
     - ``refused``
     - W1C
     - set when a core access is refused because the core is not ready

.. list-table:: ``COMMAND``, ``PHASE`` and ``EPOCH`` fields
   :header-rows: 1
   :widths: 16 10 74

   * - Register
     - Bits
     - Meaning
   * - ``COMMAND``
     - 0
     - ``start_pass``, 1 starts a pass in the tracking phase
   * - ``COMMAND``
     - 1
     - ``stop``, 1 gives a stop. With both bits set the stop acts and ``start_pass`` is ignored.
   * - ``PHASE``
     - 2:0
     - phase: 0 idle, 1 tracking, 2 pass, 3 stop pending in a pass, 4 stop drain, 5 replay
   * - ``PHASE``
     - 4
     - ``bist_busy``, 1 while a memory BIST runs
   * - ``PHASE``
     - 11:8
     - bit ``8 + s`` is 1 when slice ``s`` scanned its bitmap at the last replay, because its log had
       wrapped or because that replay followed another with no pass or core reset between. With two slices
       bits 10 and 11 read 0.
   * - ``EPOCH``
     - 15:0
     - epoch, incremented at each pass start, wrapping at 16 bits

Phases and commands
-------------------

Writing 1 to ``track_enable`` in the idle phase moves to tracking, and writing 0 in tracking moves back to
idle. A pass or replay that is running when ``track_enable`` is cleared completes. A write that clears
``track_enable`` in stop pending drops the stop, because tracking is over, and returns the phase to pass, so
``PHASE`` then reads 2. A write of 1 later in the same pass does not restore the stop, and the pass ends
without stop drain or replay. Events taken while ``track_enable`` is 0 are not tracked, so a migration in
which it was cleared, also to drop a stop, starts again with a new copy of the flow table. A stop given in a
pass after ``track_enable`` was cleared stays pending through further writes of 0, which change nothing, and
takes effect at the end if a write of 1 has set ``track_enable`` by then. When a pass or replay ends, the
phase goes to tracking if ``track_enable`` is 1 and to idle otherwise.

A ``CONTROL`` write that reaches the core in the cycle in which a pass or replay ends acts before the end. The
phase that follows the end is chosen from the value written, and a stop pending in that pass takes effect
only if the value written is 1. ``PHASE`` and ``CONTROL.track_enable`` therefore agree once both have acted,
and the commands that follow act as the table below gives for the resulting phase. The host reads these
values after such a write, with ``PASS_COUNT`` or ``REPLAY_COUNT`` incremented once for the end:

.. list-table:: ``CONTROL`` write in the cycle in which a pass or replay ends
   :header-rows: 1

   * - Ends
     - ``track_enable`` before
     - Written
     - ``PHASE[2:0]`` after
     - ``CONTROL`` after
   * - pass
     - 1
     - 0
     - 0, idle
     - 0
   * - pass
     - 0
     - 1
     - 1, tracking
     - 1
   * - pass with a stop pending
     - 1
     - 0
     - 0, idle, the stop is dropped and no replay runs
     - 0
   * - pass with a stop pending
     - 0
     - 1
     - 4, stop drain, then 5, replay, and 1, tracking, when the replay ends
     - 1
   * - replay
     - 1
     - 0
     - 0, idle
     - 0
   * - replay
     - 0
     - 1
     - 1, tracking
     - 1

A write of the value that ``track_enable`` already holds changes nothing, and the end acts as usual.

.. list-table:: Commands by phase
   :header-rows: 1

   * - Phase
     - ``start_pass``
     - ``stop``
   * - idle
     - ignored
     - ignored
   * - tracking
     - the pass starts, the phase goes to pass
     - takes effect at once, the phase goes to stop drain
   * - pass
     - ignored
     - pending, the phase goes to stop pending
   * - stop pending
     - ignored
     - ignored, the stop is already pending
   * - stop drain
     - ignored
     - ignored
   * - replay
     - ignored
     - ignored

A pass or a replay ends after the egress has sent its last beat with ``eg_tlast``, and ``PASS_COUNT`` or
``REPLAY_COUNT`` then increments. A pass or replay that ships nothing ends without a beat. A pending stop
takes effect when its pass ends if ``track_enable`` is then 1, and is dropped otherwise. Stop drain lasts
until every slice has logged every event taken before the stop, and replay then starts. A command is judged by
the phase in the core cycle in which it arrives, so a command that arrives as a pass or replay ends may meet
either phase. The host learns which from ``PHASE``.

Both the pass and the tracking phase take a stop, so a stop that arrives in the cycle in which a pass ends
takes effect at the end, as a pending stop does. With ``track_enable`` at 1, ``PASS_COUNT`` increments once for
the pass, ``PHASE`` reads 4 (stop drain) and then 5 (replay), and when the replay ends ``REPLAY_COUNT``
increments and the phase goes to tracking or idle by ``track_enable``. If a stop was already pending, the two
give one stop and one replay.

For the events around a register write, the write acts between its ``reg_req`` and its ``reg_ack``. Events
transferred before the ``reg_req`` of a ``CONTROL`` write or of a stop in tracking are handled under the old
setting, and events transferred after its ``reg_ack`` under the new one. An event transferred before the
``reg_req`` of a ``start_pass`` is harvested by that pass, or keeps its bit for the next pass or replay if it
was still queued in its slice when the pass started. For a stop given during a pass, events transferred before
the pass's last beat are logged, and events transferred after a read of ``PHASE`` that returns stop drain or
replay are not.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register, shifted least significant bit first.
Capture-IR loads ``4'b0001``. Test-Logic-Reset, entered by ``trst_n`` or by five cycles of ``tms`` high,
selects ``IDCODE``. ``tdo`` is driven at all times and carries defined data only in Shift-IR and Shift-DR.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``4'b0001``
     - ``IDCODE``
     - 32 bits, captures ``32'h0F4E_0001``
   * - ``4'b0010``
     - ``MBIST_CTRL``
     - 8 bits, ``[0]`` start level, ``[7:1]`` stored and captured with no function
   * - ``4'b0011``
     - ``MBIST_STATUS``
     - 32 bits, read only, loaded at Capture-DR
   * - ``4'b1111``
     - ``BYPASS``
     - 1 bit, captures 0
   * - any other
     - ``BYPASS``
     - as ``BYPASS``

``MBIST_CTRL`` is written at Update-DR, captures its own value at Capture-DR, and is cleared in
Test-Logic-Reset, whether that is entered by ``trst_n`` or by ``tms``.

.. list-table:: ``MBIST_STATUS`` fields
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 0
     - busy
     - a run is in progress
   * - 1
     - done
     - a run has finished, held until the next accepted start
   * - 2
     - fail
     - some macro read back a wrong word
   * - 3
     - refused
     - the last start request was refused, held until the next accepted start
   * - 8:4
     - first failing macro
     - id of the first macro that failed, the lowest id when several fail in one cycle
   * - 31:16
     - cycles
     - core cycles of the whole run

Bits not listed read 0.

Busy, done and refused are synchronized levels and reach the register three to four ``tck`` cycles after
they change in the core. Fail, the first failing macro and the cycle count are held by the core from the end of
a run, and the TAP loads them on the same ``tck`` edge on which done reaches the register. They are valid
whenever done reads 1.

.. list-table:: Macro ids
   :header-rows: 1

   * - Macros
     - Ids
   * - bitmap, slice ``s``, bank ``b``
     - ``4s + b``, 0 to 7
   * - cache, slice ``s``, macro ``m``
     - ``8 + 4s + m``, 8 to 15
   * - change log, slice ``s``, macro ``l``
     - ``16 + 2s + l``, 16 to 19
   * - reorder buffer, low and high halves
     - 20 and 21

The ids are those of two slices (with four slices, ``2s + b``, ``8 + 2s + m`` and ``16 + s``).

A run tests the macros in five sessions of 2,560 cycles, in this order: ids 8 to 11, 12 to 15, 0 to 3, 4 to 7,
and 16 to 21. With the final compare a run takes 12,806 core cycles. A failing macro of an earlier session is
therefore named ahead of any failing macro of a later session, whatever their ids.

A run is requested by a rising edge of ``MBIST_CTRL[0]``, as seen in the core after synchronization. The host
writes 1, polls ``MBIST_STATUS`` until done reads 1, and writes 0 before it requests another run. A run is
accepted only in the idle phase with no pass, replay, zeroing or other run in progress. The run takes the
macros from the functional logic, holds ``evt_ready`` low, and leaves every macro at zero, which clears every
dirty bit and every cache slot.


Scan and test
=============

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, and every clock pin is driven at 8 ns from one tester
source. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The 32 chains hold 799 or 800 flops each, so
800 shift cycles load every chain. One chain passes from ``reg_clk`` flops to ``tck`` flops and then to
``clk`` flops, through a lockup latch and a falling-edge flop, which rely on the single tester source. In ``capture`` mode
``test_mode`` is 1, ``scan_en`` is 0, and the clocks run as in functional mode. In ``test_mode`` the three
resets act straight from their pins, so the tester must hold them high except when it means to reset. In
functional mode ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` is ignored.


Resets
======

No port accepts a transfer while the logic behind it is in reset. A unit enters reset at the first rising
edge of its clock after its reset pin falls, and leaves it two edges after the pin rises.

.. list-table:: Each reset alone, at the ports
   :header-rows: 1
   :widths: 12 30 30 28

   * - Ports
     - ``rst_n``
     - ``reg_rst_n``
     - ``trst_n``
   * - Event bus
     - ``evt_ready`` low until the zeroing ends, at most 1,100 ``clk`` cycles after ``rst_n`` rises. An event
       transferred at the first edge of the reset is lost with the rest of the tracking state.
     - no effect
     - no effect
   * - Egress
     - ``eg_tvalid`` low. An open packet is abandoned without ``eg_tlast``, and the first beat after the
       reset starts a new packet.
     - no effect
     - no effect
   * - Flow-table channel
     - ``ftm_req_valid`` low. ``ftm_rsp_valid`` and ``ftm_req_credit`` are ignored. After release the block
       holds a full set of credits and no request is outstanding.
     - no effect
     - no effect
   * - Register port
     - Core register accesses are refused, and the port answers the rest. ``STATUS.core_ready`` reads 0
       and ``core_reset_seen`` is set. Core registers return to their reset values.
     - ``reg_ack`` low and ``reg_req`` ignored. ``STATUS`` sticky bits cleared. An access cut off by the reset
       gets no answer, and its write may or may not have taken effect.
     - no effect
   * - TAP
     - a BIST run in progress is abandoned, and ``MBIST_STATUS`` then reads busy 0, done 0 and refused 0, with
       the result fields of the last finished run
     - no effect
     - Test-Logic-Reset with ``IDCODE`` selected, ``MBIST_CTRL`` cleared, and ``MBIST_STATUS`` reads 0 until
       its synchronizers take the core's levels again, by the fifth rising ``tck`` edge after ``trst_n``
       rises, and a finished run's done and result then read as before. A BIST run in progress completes, and
       its result is then read as after any run.

After each reset the first access is served as usual. The first event transferred when ``evt_ready`` rises
is taken, and dropped because tracking is off after a core reset. A register access in the first ``reg_clk``
cycle after the port leaves reset, two edges after ``reg_rst_n`` rises, is answered, after any crossing cut
off by the reset has settled. A TAP access that starts at the first rising ``tck`` edge after ``trst_n`` rises
works, when ``trst_n`` rises at least half a ``tck`` period before it, since no data register is captured
sooner than three cycles after Test-Logic-Reset.


Collisions
==========

Requests that meet on one bitmap word, cache slot, index, register or macro have the outcomes below. Where the
order is free, each allowed outcome is listed.

Event and harvest on one bitmap word in one cycle
  The bank orders them. If the harvest is ordered first, it returns the word without the event's bit and the
  bit stays set for the next pass or replay. If the event is ordered first, the harvest takes the bit and
  ships the entry with the event's word or a later one. Either way no set is lost, and the index ships after
  the event at least once.

Event and harvest read on one cached entry in one cycle
  If the harvest took this event's bit, it reads the event's word or a later one, because the cache write goes
  in no later than the bit. Otherwise it may read the old or the new word, and the event's bit stays set, so
  the entry ships again with the new word. A harvest read of an index whose slot an event has just given to
  another index is a miss and goes to flow-table memory.

Two events to one word on consecutive cycles
  Both bits are set, and the record of each event that found its bit clear is appended in the order of the
  events. Two events on one index leave the slot holding the second event's word.

A hit and an outstanding or completed miss of one index
  The hit is shipped after the earlier miss, however long its response takes. Two misses of one index are
  shipped in the order of their requests, whatever the order of their responses. In general, entries of one
  index leave in the order of their harvest.

Response with an unexpected tag or a wrong index
  As in the table of section Responses. The pass or replay still ends, because the repeated request gets its
  own answer.

Register access while the core is in reset
  As in section Protocol. ``ID``, ``STATUS`` and the unmapped addresses are answered as usual. A read that
  the core took just before the reset is answered with the value it read or refused, as section Protocol
  gives.

BIST start during traffic
  A start requested in any phase but idle, or while a pass, replay, zeroing or run is in progress, is refused.
  ``MBIST_STATUS.refused`` is set, and tracking, passes and the egress go on undisturbed. A start in the idle
  phase while events arrive is accepted, and ``evt_ready`` falls one cycle later. Up to two events are transferred
  in that time, at the edge that accepts the run and at the next one. They are dropped, neither recorded nor
  counted in ``EVENT_COUNT``, also when a ``CONTROL`` write of 1 reaches the core in the cycle of the acceptance
  or the next, after which ``CONTROL`` reads 1 and ``PHASE`` reads 1 with ``bist_busy`` set. Such a write has not
  yet been acknowledged, and section Phases and commands lets events transferred before the acknowledge be handled
  under the old setting. ``CONTROL`` and ``COMMAND`` writes during a run act as usual, but no event is taken
  and no harvest starts until the run ends, so a pass started during a run finds every bit clear. The
  synchronizer of the start level is not reset by ``rst_n``, so a level held high across a core reset makes no
  new request, and a rising edge that arrives while ``rst_n`` is low is lost without a refusal.

Stop command during a pass
  The stop waits for the pass to end (phase stop pending), then takes effect. The pass ships everything it
  would have shipped without the stop. A stop that arrives in the cycle in which the pass ends, and a
  ``CONTROL`` write that clears ``track_enable`` with the stop pending, act as section Phases and commands
  gives.

``CONTROL`` write in the cycle in which a pass or replay ends
  The write acts first, and the end chooses the phase from the value written, as in section Phases and
  commands. A pending stop is taken only if the value written is 1.

Stop with events still queued
  Every event transferred before the stop took effect is logged before its slice holds its tail, even if it
  was still queued in the slice, and is covered by the replay.

``start_pass`` and ``stop`` in the other phases
  As in the table of section Phases and commands. An ignored command changes no register and no counter.
