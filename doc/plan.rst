=======================
Myeik-FME specification
=======================

``myeik_fme`` is the flow-table incremental migration engine of the 800G SmartNIC. While a tenant's flow
state is migrated, it tracks the flow-table entries that hardware learning and aging change, streams the
changed entries to the migration transport, and replays the final delta in the stop phase. Each NIC carries
two engines, one beside each match-action pipeline. The block is one flat level in ASAP7, clocked at 640 ps
(1.5625 GHz), with 22 SRAM macros and about 90,000 placed cells.

The match-action pipeline sends one learn, age or delete event per cycle. Every event marks its entry dirty
in a bitmap and stores the entry in a direct-mapped cache, and an event that marks a clean entry appends a
record to a change log. Software then
runs pre-copy passes, in which harvesters read and clear the dirty bits and ship the marked entries, and
finally gives a stop command, after which the change logs are replayed to ship what changed since the last
pass. An entry that has left the cache is fetched from flow-table memory. Shipped entries leave in 512-bit
AXI4-Stream beats, with a CRC-32 for each packet.

The ports, the register map and the outcome of every request at the ports are specified in the document
Myeik-FME interface. The faults found when the plan was reviewed, and the runs that cover them, are listed in
Myeik-FME design review.


Sizing
======

Work is split among ``SLICES`` slices by the low bits of the entry index, so consecutive indices land in
different slices. ``SLICES`` is the only sizing parameter of the top and may be 2 or 4. The block is built
with two slices: ``BUILD_SLICES`` in ``rtl/fme_pkg.sv`` is 2 and is the default of the top's ``SLICES``. The
testbench, the layout and every figure in this document are those of two slices. Four slices still
elaborate but are not verified. The 22 macros are the same in both cases, divided evenly among the slices.

.. list-table:: Slice resources
   :header-rows: 1

   * - Item
     - ``SLICES = 2``, built
     - ``SLICES = 4``
   * - Slice of an index
     - ``index[0]``
     - ``index[1:0]``
   * - Slice-local index ``li``
     - ``index[17:1]``
     - ``index[17:2]``
   * - Bitmap macros (banks) per slice
     - 4
     - 2
   * - Cache macros per slice
     - 4
     - 2
   * - Change-log macros per slice
     - 2
     - 1
   * - Change-log ring per slice
     - 512 records
     - 256 records
   * - Bitmap bank, word and bit
     - ``li[8:7]``, ``li[16:9]``, ``li[6:0]``
     - ``li[7]``, ``li[15:8]``, ``li[6:0]``
   * - Cache slot, macro and macro address
     - ``li[9:0]``, ``li[1:0]``, ``li[9:2]``
     - ``li[8:0]``, ``li[0]``, ``li[8:1]``
   * - Reorder-buffer slots per slice
     - 16
     - 16

The 128 bits of one bitmap word are 128 consecutive slice-local indices, and the banks of a slice interleave
every 128 indices.

Two slices were chosen after trial synthesis of the full RTL (run record ``synth_01``), which gave 115,729
cells at four slices and 90,575 at two. With the cells that placement and the clock tree add, two slices come
nearer the 80,000 placed cells of the statement of work. A four-slice netlist would also exceed the roughly
110,000 synthesized cells that one sign-off run fits on the build machine, as the statement of work notes.

.. list-table:: Cells by unit, two slices
   :header-rows: 1

   * - Unit
     - Modules
     - Cells
     - Flops
   * - Slice, each of two
     - ``fme_slice``, ``fme_slice_queue``, ``fme_bitmap_bank``, ``fme_entry_cache``, ``fme_change_log``,
       ``fme_harvester``, ``fme_harvester_ship``
     - 28,459
     - 8,854
   * - Intake
     - ``fme_intake``
     - 405
     - 266
   * - Reorder buffer and miss channel
     - ``fme_rob``
     - 4,347
     - 1,380
   * - Egress packer and CRC-32
     - ``fme_egress``, ``fme_egress_lane``, ``fme_crc32``
     - 17,894
     - 5,668
   * - Phase controller and register port
     - ``fme_phase_ctrl``, ``fme_reg_port``
     - 1,474
     - 371
   * - TAP and memory BIST controller
     - ``fme_tap``, ``fme_mbist_ctrl``
     - 726
     - 192
   * - Reset synchronizers
     - ``fme_reset_sync``
     - 9
     - 6
   * - Top level, port inverters
     - ``myeik_fme``
     - 1,096
     - 0
   * - Synthesized
     -
     - 82,869
     - 25,591
   * - Placed, with scan flops and timing repair
     -
     - 89,516
     -
   * - Routed, with the clock trees and 11,383 hold buffers
     -
     - 102,695
     -

The counts are those of the run records ``synth_02``, ``place_02`` and ``route_02``. The planned size of the
block, corrected from the estimate of the statement of work, is that of the final layout, after hold buffering
was mended at its causes (run record ``closure_01``) and the scan enable tree was repaired for slew (run record
``signoff_03``), counted as placed cells without taps, fill and macros.
Cells that repair added or rebuilt are counted with the unit whose cells they join.

.. list-table:: Planned size, placed cells by unit, two slices
   :header-rows: 1

   * - Unit
     - Placed cells
   * - Egress packer and CRC-32
     - 19,744
   * - Bitmap banks, both slices
     - 19,096
   * - Entry caches, both slices
     - 17,822
   * - Harvesters, both slices
     - 8,516
   * - Slice queues, both slices
     - 6,186
   * - Change logs, both slices
     - 2,067
   * - Other slice logic, both slices
     - 8,403
   * - Reorder buffer and miss channel
     - 4,745
   * - Phase controller, register port, TAP, BIST controller, intake, synchronizers
     - 3,079
   * - Hold buffers
     - 3,285
   * - Clock trees
     - 952
   * - Port buffers and lockup latch
     - 999
   * - Other layout cells
     - 17
   * - Placed cells
     - 94,911

The block is 18.6% above the statement of work's estimate of 80,000 placed cells. The block is neither padded
nor cut to meet that estimate. Collars and wrappers are
counted in the unit that holds their macro. The counts exceed the estimate made before synthesis, 74,500
synthesized cells at four slices against the 115,729 measured, mostly because of register storage. Flops are
31% of the two-slice cells, and about 18,600 of them hold 128-bit words:

* the slice input queues, 4,096,
* the bitmap banks' read-data, write-stage, write-back buffer and macro write-data registers,
  5,120,
* the cache write queues, macro write-data registers and result buffers, 4,096,
* the egress lane FIFOs, lane stages, beat stages and carry-over register, 5,248.

Synthesis gates the clocks of enabled registers with 1,421 clock gates in all. Half of the hold buffers sit on
scan paths and most of the rest at the macro inputs (section Sizes and margins).


Data formats
============

An event and an entry share one 128-bit layout.

.. list-table:: Event and entry word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 127:126
     - opcode (event) or state (entry)
     - 0 empty, 1 learn, 2 age, 3 delete
   * - 125:108
     - entry index
     - 0 to 262,143
   * - 107:0
     - payload
     - opaque to the block

A cache word is the entry itself, so its index field is the tag. A cache read of index ``X`` hits when the
stored state is not 0 and the stored index equals ``X``. Every event writes its slot with the event word as
received. A learn stores the entry, and an age or a delete stores a tombstone, which is the event word with
state 2 or 3. A tombstone is a hit and ships as it is stored. After a core reset every cache word is zero,
so every slot is empty.

.. list-table:: Change-log record
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - entry index
   * - 19:18
     - opcode of the event
   * - 35:20
     - epoch at the time of the append
   * - 63:36
     - zero

A flow-table response is one entry word. Its index field always holds the requested index, also for an empty
entry. A response with state 0 is shipped with state 3 (delete), with the index and payload as received.


Units and pipelines
===================

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Modules
     - Region
   * - Intake
     - ``fme_intake``
     - west band
   * - Slice with its input queue, bitmap banks, entry cache, change log and harvester
     - ``fme_slice``, ``fme_slice_queue``, ``fme_bitmap_bank``, ``fme_entry_cache``, ``fme_change_log``,
       ``fme_harvester``, ``fme_harvester_ship``
     - its two stripes, and its change logs in the south of the centre column
   * - Reorder buffer and miss channel
     - ``fme_rob``
     - north of the centre column
   * - Egress packer and CRC-32
     - ``fme_egress``, ``fme_egress_lane``, ``fme_crc32``
     - east band
   * - Phase controller and register port
     - ``fme_phase_ctrl``, ``fme_reg_port``
     - south of the centre column
   * - TAP and memory BIST
     - ``fme_tap``, ``fme_mbist_ctrl``, ``fme_mbist_collar``
     - south of the centre column, collars at their macros

Every unit receives the synchronized core reset and uses it synchronously. The only asynchronous resets are
inside ``fme_reset_sync`` and on the TAP's state and instruction registers, because no ASAP7 scan flop has an
asynchronous reset.

Intake
------

The intake registers ``evt_valid`` and ``evt_data`` at the west pins and drives ``evt_ready`` from a
register. While tracking is off it drops every event. Otherwise it decodes the slice from the index and sends
the event east on one broadcast bus (``bcast_valid``, one bit per slice, with ``bcast_data`` and
``bcast_stop``) from a repeater register, which the placer puts along the route.

``evt_ready`` is high only while the core is ready and no BIST runs, and it falls when any slice reports
almost full. A slice raises ``afull`` from a register when 6 of the 16 entries of its input queue are in use.
The rise reaches ``evt_ready`` through two registers, so besides the event already on the broadcast bus at
most 3 more events reach the slice (section Sizes and margins).

When a stop takes effect, the intake puts a stop marker on ``bcast_stop`` behind every event accepted at the
pins up to and including that cycle. The marker goes to every slice in order with the events. It may share a
beat with an event, and then it counts as behind that event.

Slice input
-----------

Each slice takes every broadcast beat that carries its own event or a stop marker into its input queue of 16
entries. An event leaves the queue when its bank accepts its set op and its cache macro's write queue has
room. In that cycle its cache write enters the write queue. Three cycles later the bank merges the set op,
and a register takes whether it found the bit clear. If it did, the event's record is appended to the change
log in the next cycle, unless the slice's log tail is held. A record is therefore never appended before its
set op is in the bank, so every record that lies before a pass's window start belongs to a set that the pass
will see. Four cycles after the stop marker leaves the queue, the slice holds its log tail.

Bitmap bank
-----------

Each bank is one 1RW ``fakeram_256x128``. It serves three kinds of op:

* event set, which sets bit ``b`` of word ``w``,
* scan harvest, which reads and clears the whole word and returns its bits,
* replay harvest, which reads and clears bit ``b`` of word ``w`` and returns whether it was set.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - port arbitration, registers at the macro pins loaded
   * - A
     - macro access
   * - R
     - read data registered beside the macro
   * - M
     - forwarding compare and merge, in one cycle
   * - W
     - merged word registered
   * - B
     - four-entry write-back buffer, written to the macro when the port is free

The port goes first to an event op's read, then to a buffered write, then to a harvest op's read. A replay op
and an event op that can both issue take turns, so that neither the replay nor the slice's input queue waits
behind the other. Once a harvest op has waited 16 cycles, no event op issues until it has. Buffered writes
then drain, and the harvest op issues at most 23 cycles after it was first presented, even when admission
refuses it at first. An assertion in the bank holds this bound. A pass, a replay and a pending stop therefore
finish under any event load.

An op whose word is in A, R, M, W or B skips its read and takes the word by forwarding at M, from W first and
then from B. A buffer entry is not written back while an op on the same word is between I and W or waits at
I. A skipped read therefore always finds its word in W or B, even when the port was free in the cycle it
skipped. The merge is

* new word = (base and not clear) or set,
* harvested bits = base and clear,

so a set wins over a clear in one merge. An event op that needs a new buffer entry enters only if the entries
in use plus the ops in flight that will need one come to less than 4, and a harvest op only if they come to
less than 2. Two entries are kept for events because a buffered word stays while ops on it are in flight, so
replay ops on two words of a bank can hold two entries for as long as the replay lasts. An event on another
word holds its entry for six cycles, from its issue to its write-back, so with one entry left the events of
such a bank would queue behind each other. A word read from the macro and left unchanged
needs no write-back unless another op on it is in flight, and then frees its place at W. An event op that
cannot enter holds the slice input queue, and the queue's ``afull`` turns that into back-pressure on
``evt_ready``.

Entry cache
-----------

Each slice has four ``fakeram_256x128`` cache macros, direct-mapped on ``li[9:0]``. The macro is chosen by
``li[1:0]``, so that the reads of one dense bitmap word rotate over the four macros. Each macro has a
two-entry write queue that forwards to harvest reads, so a harvest read always sees every cache write queued
before it. The slot written by an event evicts whatever entry held it, and a later harvest of the evicted
index costs a miss.

Change log
----------

Each slice has two ``fakeram_256x64`` macros, used as one ring of 512 records: even positions lie in the first
macro and odd ones in the second, so that a replay reads two neighbouring records a cycle. The slice keeps a
tail pointer, a window start, an append count and a held flag.

.. list-table:: Change-log pointers
   :header-rows: 1

   * - Event
     - Tail
     - Window start
     - Append count
   * - Core reset
     - 0
     - 0
     - 0
   * - Record appended
     - advances
     - unchanged
     - +1, held once past 512
   * - Pass start
     - unchanged
     - takes the tail
     - restarts
   * - Replay end
     - unchanged, released
     - unchanged
     - set past 512
   * - Tracking start or end
     - unchanged
     - unchanged
     - unchanged

The tail is held from the moment the stop marker leaves the slice input queue until replay ends. A slice
whose append count is past 512 when the marker arrives has wrapped, because records of its window were
overwritten, and its replay scans the whole bitmap. Events behind the stop marker set their bits without a
record until replay ends. The append count is therefore set past 512 at replay end, so that a replay that
follows a replay with no pass or core reset between also scans the whole bitmap of each slice.

Harvester
---------

In a pass, the harvester sends a scan harvest for every word of its slice's banks, once. In replay it reads
the change log from the window start to the held tail and sends a replay harvest for each record. A slice
that wrapped scans its whole bitmap instead, as in a pass. For each harvested bit, in order, the harvester
reads the cache after the bit has been cleared. A hit goes to the lane, and a miss allocates one of the
slice's 16 reorder-buffer slots and requests the entry from flow-table memory. The harvester sends no new op
while BIST runs.

A hit or a miss of an index waits while an earlier slot of that index is open in the slice, including a slot
allocated in the same cycle. The lane carries up to one entry per cycle to the egress from a register. The
slice sends no new entry in a cycle in which ``lane_stop`` is high. Completed misses come back from the
reorder buffer into one return register. The slice puts a returned entry on the lane in a cycle without a
hit, frees its slot, and hands the return credit back.

Reorder buffer and miss channel
-------------------------------

The reorder buffer holds 64 slots of 128 bits, 16 for each of up to four slices, in two ``fakeregfile_64x64``
halves (low and high 64 bits) at the slot's address. With two slices only addresses 0 to 31 are used. The tag
of a request is ``{slice, slot}``. Each slot keeps an outstanding bit, its requested index and a completed bit,
and each slice's slots are kept in a ring in the order of their allocation. A miss arbiter issues one request
per cycle while a flow-table credit is held, in allocation order within a slice and round robin over the
slices. A request asked again after a wrong index goes ahead of new ones.

Responses are checked against the slot state. A response whose tag is not outstanding is dropped and counted.
A response whose index differs from the requested one is dropped, counted and requested again under the same
tag. A good response is written at the tag's address, with state 0 replaced by 3, and the slot becomes
completed.

Each slice's completed slots are returned in allocation order. A completed slot waits until every older slot
of its slice has been returned, so a later miss of an index never returns before an earlier one, however its
response is ordered. The returns are read out one per cycle, round robin over the slices, and each is sent to
its slice only while that slice holds its return credit. Since the slice holds back any later shipment of an
index while an earlier slot of it is open, the single return register never holds an entry that must wait.

Egress packer and CRC-32
------------------------

Each lane passes through one register stage into an 8-entry lane FIFO in the east band. The egress raises
``lane_stop`` from a register when the FIFO's fill after the current cycle reaches 4, and the stop reaches the
slice through the lane's register stage. The packer takes up to one entry from each lane per cycle, in lane
order, and packs them with a carry-over register into dense 512-bit beats. It closes packets by the rules of
the interface document, section Egress. Because a beat is never empty, the packer keeps the newest full beat
of an open packet until it knows whether the packet goes on, so that an idle close or a flush has a beat to
carry ``eg_tlast``. The ``eg_*`` outputs are registers at the east pins.

The CRC unit pipelines the data term of a beat over two stages and keeps only the 32 by 32 state update in
the loop. Each lane position has its own term, so that a partial last beat advances the CRC by its kept bytes
alone.

Phase controller and register port
----------------------------------

The register port runs on ``reg_clk``. It answers ``ID``, ``STATUS`` and the unmapped addresses itself and
passes the core registers to the core with a four-phase handshake. It raises ``cross_req`` with address, write
flag and data held stable, waits for the synchronized ``cross_ack``, captures the read data held by the core,
pulses ``reg_ack``, lowers ``cross_req`` and waits for ``cross_ack`` to fall before the next crossing. The
core side synchronizes ``cross_req``, acts on its rising edge and holds ``cross_ack`` and the read data until
``cross_req`` falls. While the core is not ready it answers nothing, and the port side refuses the access.

The phase controller holds ``CONTROL``, ``EPOCH`` and the counters, runs the phases, and sends one-cycle
pulses to every slice at a pass start, a replay start and a replay end. It learns from each slice when its
work is done and when its tail is held, asks the egress to flush when all slices are done, and ends the pass
or replay when the egress reports the packet closed. A replay starts only after every slice's held flag has
been seen low since the previous replay ended, so a stop right after a replay does not meet the old levels.

TAP and memory BIST
-------------------

The TAP is an IEEE 1149.1 controller on ``tck`` with the instructions and data registers of the interface
document, section TAP. The BIST controller runs on ``clk``. It drives one BIST bus to every macro's collar,
and each collar holds a multiplexer on the macro's inputs and a comparator on its outputs that flags a read
which differs from the expected all-zero or all-one word. The same controller and collars write every bitmap
and cache word to zero after a core reset.

The start level, ``MBIST_CTRL[0]``, reaches the controller through a synchronizer that no reset clears. Busy,
done and refused return to the TAP as synchronized levels. Fail, the first failing macro and the cycle count
are held by the controller from the end of a run, and the TAP captures them while its synchronized done is
high.

Memories and wrappers
---------------------

.. list-table:: Memories
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Ports used
   * - Dirty bitmap, 256K entries
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - 1RW
   * - Entry cache
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - 1RW
   * - Change log
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42
     - 1RW
   * - Reorder buffer, low and high halves
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28
     - 1R1W, both clocks on ``clk``

A ``fakeram`` gives the word at the address one clock after a cycle with chip enable, and a write cycle also
reads the old word. Its output is undefined after a cycle without chip enable. The model of
``fakeregfile_64x64`` that comes with the platform has the wrong ports, so the project keeps its own
simulation model.

Macros, clock gates and synchronizers are used only through their wrappers: ``fme_sram_256x128``,
``fme_sram_256x64`` and ``fme_regfile_64x64`` (macro, collar and clock gate), ``fme_clock_gate``
(``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``), ``fme_sync`` (two-stage level synchronizer) and
``fme_reset_sync`` (asynchronous assertion, release after two edges, and the reset pin passed straight through
in ``test_mode``). A functional path into a macro starts at a register placed at the macro's pins, with only
the collar multiplexer between them. Macro outputs are registered beside the macro. Each macro's clock is
gated by its registered chip enable.


Ordering rules
==============

These rules close every hazard in which an event and a harvest meet on one word or one entry. The design must
keep all six.

1. For one event, the cache write enters the cache no later than the bitmap set, so a harvester that sees the
   bit reads the new slot.
2. In one merge, a set wins over a clear.
3. A harvester clears its bits before it reads the cache for them.
4. A shipment of index ``X``, hit or miss, waits while any earlier reorder-buffer slot of the same slice that
   holds ``X`` has not yet left on the lane. Hits of other indices may overtake misses.
5. Flow-table memory is the truth. An event reaches the block only after its flow-table write is visible, and
   an evicted cache slot costs a miss, never a stale entry.
6. A response with a tag that is not outstanding, or with an index other than the requested one, is dropped
   and counted.

A hit held by rule 4 leaves the lane free for returns. Otherwise the hit would wait for a return that waits
for the lane.


Operation
=========

Tracking
--------

Writing 1 to ``CONTROL.track_enable`` starts tracking. From then on, every accepted event sets its bit in the
bitmap and writes its cache slot. An event that finds its bit clear also appends a log record with the current
epoch, unless the slice's tail is held. One that finds its bit set appends none, because the bit's earlier
record, or the pass that will still harvest it, ships the entry. The bank finds the bit's state three cycles
after the event leaves the input queue, and the record is appended a cycle later. An event accepted while tracking
is off writes its cache slot alone, so a bit that was set earlier never harvests a word older than that
event. An accepted event reaches the harvester within 6
cycles when its bank is free (section Sizes and margins).

Clearing ``track_enable`` stops recording at once. A pass or replay that is running completes, and the phase
then returns to idle. A stop pending in that pass is dropped. A ``CONTROL`` write that reaches the core in the
cycle in which a pass or replay ends acts before the end, so the phase that follows and a pending stop take
the value written (from release 1.1, Myeik-FME interface, section Phases and commands).

Pre-copy passes
---------------

``COMMAND.start_pass`` in the tracking phase starts a pass. The epoch increments, each slice sets its window
start to its log tail and restarts its append count, and every harvester scans every word of its slice once. A
bit set before the pass started is harvested by the pass. A bit set during the pass is harvested by it if the
scan reaches the word later, and otherwise stays set for the next pass. The pass ends when every slice has
scanned all its words and shipped every entry it harvested, misses included, and the egress has closed the
packet with ``eg_tlast`` if the pass shipped anything. The phase then returns to tracking and ``PASS_COUNT``
increments.

Stop and replay
---------------

``COMMAND.stop`` in the tracking phase takes effect at once. During a pass it takes effect when the pass
ends, and the phase shows a pending stop meanwhile. When the stop takes effect, the intake sends the stop
marker, and each slice holds its tail four cycles after the marker leaves its input queue, as the records
of the events ahead of it are appended (stop drain). Every event accepted before the stop took effect that
set a clear bit is therefore in the log, even one still queued in a slice.

When every slice holds its tail, replay starts. Each slice reads its log from the window start to the held
tail. The window start is the log tail at the start of the last pass, or position 0 if no pass has run since
the last core reset. For each record whose bit is still set, replay clears the bit and ships the entry, from
the cache or else from flow-table memory. The log's positions alternate between a slice's two log macros, and
a replay reads two records a cycle (section Event and harvest rates). Replay ends when every slice is done and
the egress has closed the packet, if the replay shipped anything. ``REPLAY_COUNT`` increments, the tails are
released, and the phase returns to tracking, or to idle if ``track_enable`` was cleared.

A slice scans its whole bitmap instead of reading its log, as in a pass, in two cases:

* its log wrapped, with more than 512 appends in the window,
* the replay follows an earlier replay with no pass or core reset between.

The tails stay held until replay ends, so events accepted during stop drain and replay set their bits but
append nothing. The next pass finds them, and so does the next replay if no pass comes first, because it
scans the bitmap. ``PHASE[11:8]`` shows each slice that scanned its bitmap in the last replay as wrapped.


Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and released through two stages of
``fme_reset_sync``. What each does alone is listed here, and what is seen at the ports is in the interface
document, section Resets.

Core reset
----------

``rst_n`` ends tracking and clears ``CONTROL``, ``EPOCH``, the counters, the phase, the credits (back to
16), the reorder buffer, every queue and the packer. An unfinished packet is abandoned without ``eg_tlast``.
The egress receiver and the flow-table memory's request queue and credit return share ``rst_n``, so both drop
their own state with it. The log tail, window start and append count of every slice restart at 0.

After release, ``evt_ready`` stays low while the BIST controller writes every bitmap and cache word to zero
through the collars, four macros at a time: the bitmap macros of slice 0 and then of slice 1, then the cache
macros of slice 0 and of slice 1, 256 cycles each and 1,024 in all. ``STATUS.core_ready`` rises when the
zeroing ends. The change logs and the reorder buffer are not zeroed, because nothing reads them outside a
window or a completed slot.

Register-port reset
-------------------

``reg_rst_n`` resets the register port and the sticky bits of ``STATUS``. Core state is untouched, including
``CONTROL``, ``EPOCH``, the counters and tracking.

TAP reset
---------

``trst_n`` resets the TAP alone. The controller enters Test-Logic-Reset and selects ``IDCODE`` at once. Two
``tck`` edges later the TAP's synchronized reset has also cleared ``MBIST_CTRL``, the TAP's copy of the last
BIST result (fail, first failing macro and cycles), the synchronizers of busy, done and refused, and ``tdo``.
The core, and a BIST run in progress in it, are not affected. ``MBIST_STATUS`` reads 0 until its synchronizers
take the core's levels again, by the fifth rising ``tck`` edge after ``trst_n`` rises. A run in progress then
reads busy 1, and a finished run's done and result read as before. The TAP can be accessed from the first
``tck`` rising edge after ``trst_n`` rises, when ``trst_n`` rises at least half a ``tck`` period before it.


Test
====

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 640 ps, ``reg_clk`` 4 ns, ``tck`` 20 ns
   * - ``shift``
     - 1
     - 1
     - every clock pin at 8 ns from one tester source
   * - ``capture``
     - 1
     - 0
     - as ``func``
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the collars selected by case analysis on the BIST select register

In ``test_mode`` each reset synchronizer passes its reset pin straight through, so the tester controls every
reset. ``scan_en`` is also the test enable of every clock gate. No generated or virtual clocks are used.

Scan
----

Every flop is scanned except the 14 that are reset asynchronously, because the kit has no scan twin for
them: the six flops of the three reset synchronizers and the eight state and instruction flops of the TAP.
From release 1.3 the spare registers (section Spare cells) also stay out of the chains.
Scan flops are swapped in after the floorplan and stitched by location after placement into 32 chains of 799
or 800 flops, 25,577 in all. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and both ends of every
chain lie at the south edge.

The ``reg_clk`` and ``tck`` flops lead one chain, ahead of its ``clk`` flops. A lockup latch follows the last
``reg_clk`` flop. The last ``tck`` flop captures on the falling edge and hands its bit to the first ``clk`` flop
half a period before that flop's rising edge, so it needs no latch, and one lockup latch serves the whole
design. Each synchronizer's first stage is followed in
its chain by its own second stage, so no chain ends on a first stage. The chains, the latches and the flops
left out are listed in the document Scan chains, which the flow writes from the placed layout. The RTL leaves
``scan_in`` unconnected and ties ``scan_out`` low.

Memory BIST
-----------

BIST runs March C-, {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}, on all 22 macros in
five sessions so that its power stays under the peak workload:

1. the cache macros 8 to 11,
2. the cache macros 12 to 15,
3. the bitmap macros 0 to 3,
4. the bitmap macros 4 to 7,
5. the 4 change logs and the two reorder-buffer halves, which are accessed only where the top two address bits
   are 0.

A run is requested through the TAP and starts only while the phase controller is idle with nothing running.
Otherwise the request is refused and the refusal is reported. During a run ``evt_ready`` is low and the
harvesters are stopped. March C- ends with every word at zero, so tracking can start again afterwards. The run
reports busy, done, fail, the first failing macro and its own length in core cycles.


Floorplan
=========

Outline
-------

The core is a 1.6:1 landscape rectangle at 63% starting utilization. Utilization counts the cell area of the
first placed netlist, with its flops at the size of their scan twins, plus the 25,749 um2 of the macros' LEF
outlines, over the core area. The outline is fixed at RTL freeze from that netlist. Until then it follows the
present netlist, and the figures below are those of the netlist of ``synth_02``.

The cells take 15,377 um2 with scan flops, so the core must hold (15,377 + 25,749) / 0.63 = 65,280 um2. The
height is sqrt(65,280 / 1.6) = 202.0 um, rounded up to a multiple of 2.16 um, which keeps the M4 pins of the
north macros on track: 203.040 um. The width is 1.6 times that, 324.864 um, and the starting utilization
62.3%. A margin of 2.16 um on every side gives a die of 329.184 x 207.360 um.

Columns
-------

Data flows west to east. The 84 um macros stand in two rows flush with the north and south core edges, which
leaves a middle band of 203.04 - 2 x 84 = 35.04 um between them. The middle band carries the event broadcast
and the egress lanes, and M5 to M7 also run over the macros, whose obstructions stop at M4.

Each slice takes two stripes, slice 0 west of the centre and slice 1 east of it. A stripe or the centre is two
macro columns of 16.72 um facing a pin channel. The west band (25 um) and the east band (40 um) are set, and
the five pin channels share the rest of the width: (324.864 - 65 - 10 x 16.72) / 5 = 18.53 um, rounded down
to the site grid with room to align each column, 18.47 um. Each column is then 51.91 um wide, and the east
band 40.14 um.

.. list-table:: Columns, west to east
   :header-rows: 1

   * - Column
     - Width (um)
     - North row
     - South row
   * - West band
     - 25.0
     - intake
     - intake
   * - Slice 0, first stripe
     - 51.91
     - bitmap banks 0 and 1
     - cache macros 0 and 1
   * - Slice 0, second stripe
     - 51.91
     - bitmap banks 2 and 3
     - cache macros 2 and 3
   * - Centre
     - 51.91
     - reorder-buffer halves at the two corners, miss arbiter, credit counter
     - change logs in two stacks of two, slice 0's on the west side and slice 1's on the east, phase
       controller, register port, TAP, BIST controller
   * - Slice 1, first stripe
     - 51.91
     - bitmap banks 0 and 1
     - cache macros 0 and 1
   * - Slice 1, second stripe
     - 51.91
     - bitmap banks 2 and 3
     - cache macros 2 and 3
   * - East band
     - 40.14
     - egress packer, CRC and output registers
     - egress

The macro pins are on one vertical edge, so the left macro of each pair is placed ``MY`` and the right one
``R0``. Each slice's logic sits in its pin channels and the middle band. The mouths of the channels carry
every wire between a channel and the middle band, so the placer is kept out of their first 3 um. Each half
channel, beside one macro pair, must keep 101 to 108 um2 free for the hold buffers of its 276 to 296 macro
inputs (five ``BUFx2`` each) out of 1,486 um2. The floorplan check holds the placement to that room.

Pins
----

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Span
   * - West
     - event bus
     - 130
     - the height of the middle band
   * - East
     - egress
     - 611
     - the whole edge
   * - North
     - flow-table memory
     - 161
     - the centre column
   * - South
     - register port, TAP, scan and test, clocks and resets
     - 150
     - the centre column

The north and south pins sit within the centre column, since macros cover the rest of those edges. The event
pins stay within the middle band's height, where the broadcast leaves the intake, and their 130 registers are
fenced into a strip 6 um deep beside them.

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power only. SLVT cells may be at most 25% of
the cells.


Clocking
========

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - Core
     - ``clk``
     - 640 ps
     - everything but the two below
   * - Register port
     - ``reg_clk``
     - 4 ns
     - ``fme_reg_port``
   * - TAP
     - ``tck``
     - 20 ns
     - ``fme_tap`` and its data registers

The three clocks are asynchronous to one another. One ``clk`` tree is rooted at the south pin, and its skew is
bounded to 25 ps in releases 1.0 and 1.1 (from release 1.2, see Clock trees from release 1.2). The macros'
clock pins join the register tree behind their gates, so the macros are not clocked early against their flops.
Each macro's clock is gated by its chip enable in its wrapper, and register groups with an enable get a gate
of their own.

The ``reg_clk`` and ``tck`` trees are much shorter than the ``clk`` tree. Buffers at their roots delay them
until their mean arrival at the fast corner lies within 8 ps of the ``clk`` mean. The paths between domains
that ``shift`` times as ordinary paths then need no hold buffers.

Clock trees from release 1.2
----------------------------

Release 1.2 is a new layout of release 1.1's function with its own clock trees. In release 1.1 the ``clk``
tree drew 14.5 mW in 906 buffers over 11 levels, mostly BUFx12f at the leaves, whose input takes 2.44 fF
against 0.55 fF for a BUFx4. Its 25 ps skew bound made the tree builder keep 48 ps back for legalizing and
routing and balance every branch (run record ``power_01``). The 1.2 trees are built as follows.

* The ``clk`` tree is bounded to 50 ps of skew, and its leaves aim at a 55 ps slew at the slow corner, within
  the 60 ps that the clock pins may see at the typical corner.
* The tree is built of BUFx4 and BUFx8 in LVT, with a BUFx12f at the root.
* Clock gates are ICGx1 to ICGx5. The dual-drive ICGx5p33DC to ICGx8DC are barred, because their clock pin
  takes 6.17 fF against 2.27 fF. A gate that drives more than one of these can takes a buffer behind it,
  which switches only while the gate is open.
* Placement prices power by the workload's activity and draws registers together by their clock, which cut
  the routed clock wire from 54.2 mm to about 44 mm in trials.
* Port registers must stay within 32 ps of their clock's mean arrival at every corner. The 50 ps bound does not
  hold that window by itself, so the finishing stage and sign-off check it on the final layout at every
  corner. The macros' gates still take their clock one buffer level up, and from release 1.5 as many levels as
  their lead asks (section Release 1.5).
* The ``reg_clk`` and ``tck`` trees keep their delay buffers at the roots, which draw 0.02 mW. Their number is
  found anew at each layout's clock tree stage, against that layout's ``clk`` mean at the fast corner. The
  paths between domains that ``shift`` times as ordinary paths get hold repair like any other.

The event bus inputs have the least margin of the block. Their budget counts from the mean arrival, and
neither the reference nor the port register shares a clock path with the other, so both derates count in
full. Setup at SS and hold at FF together leave about 23 ps on each event input (setup slack plus 1.8 times
hold slack), against 19 ps for the aims of 10 ps and 5 ps. The port buffers are LVT, whose delay at SS is 1.8
times that at FF, against 1.9 for RVT. A timing session with both corners reads the mean arrival from one
reference register for both corners, and on these ports that reading parted from a session of one corner
by up to 14 ps. The last repair after routing therefore balances setup against hold on the event bus in
sessions of one corner each, as sign-off reads it, by the threshold voltage of the buffers and delay cells
on each path. A step to a faster voltage gains about 3 ps of setup for each picosecond of hold that it
costs.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Signals
     - From, to
     - Scheme
   * - ``cross_req``
     - ``reg_clk``, ``clk``
     - two-stage synchronizer
   * - ``cross_write``, ``cross_addr``, ``cross_wdata``
     - ``reg_clk``, ``clk``
     - held stable while ``cross_req`` is high
   * - ``cross_ack``, ``core_ready``
     - ``clk``, ``reg_clk``
     - two-stage synchronizer
   * - ``cross_rdata``
     - ``clk``, ``reg_clk``
     - held stable while ``cross_ack`` is high
   * - BIST start level (``MBIST_CTRL[0]``)
     - ``tck``, ``clk``
     - two-stage synchronizer
   * - BIST busy, done and refused
     - ``clk``, ``tck``
     - two-stage synchronizer
   * - BIST fail, first failing macro, cycle count
     - ``clk``, ``tck``
     - held stable while done is high, captured while the synchronized done is high
   * - ``rst_n``, ``reg_rst_n``, ``trst_n``
     - pin, own domain
     - ``fme_reset_sync``


Power grid and IR drop
======================

The grid is drawn before placement and sized by a static IR analysis of the floorplan.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - rails
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.7 over macros
     - straps over cells and macros, joined to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.2
     - 5.0
     - mesh, centred on the bump rows
   * - M9
     - vertical
     - 1.2
     - 5.0
     - mesh, centred on the bump columns, and the supply pins

The straps of M5 to M7 are centred on the core. M6 and M8 both run horizontally, so the M7 straps are the
only link between them and cannot be left out. The M5 straps are 2.7 um apart over the macros because the
8.36 um reorder-buffer halves would otherwise be crossed by only one strap of each net.

The VDD and VSS bumps each lie on a 50 um pitch, with the two arrays offset by 25 um in x and y and centred
on the die, which gives 28 VDD and 24 VSS bumps. Each bump feeds the grid at points 1 um apart along the M9
straps of its net under its 16 um footprint, and the same shapes are the block's supply pins.

The specification's 3% static drop holds at 1.25 times the peak workload's power. Static drop is linear in
current, so the limit is 3% / 1.25 = 2.4% at the workload's own power.

The peak workload is stop-phase replay with every slice harvesting and an event every cycle. The fakeram
views charge 4.2 mW per macro at one access per cycle with a gated clock. That covers the 4 mW of a 256x64 and
the 2 mW of a 64x64, and 1.8 mW is added to every 256x128 to reach its 6 mW. Every macro at one access per
cycle would draw 16 x 6 + 4 x 4 + 2 x 2 = 116 mW. The early IR analysis charges each macro its specified power
at the highest access rate of its role in the bench's power window at two slices (0.24 for the bitmap banks,
0.19 for the caches and the logs, 0 for the reorder buffer), plus the fixed 1.8 mW of each 256x128, 52.5 mW in
all. The cells' 45.2 mW, the sign-off figure of that window less its macros, are spread over the rows. These
are estimates, from typical-only macro views.

.. list-table:: Static drop of the grid before placement, frozen outline, two slices
   :header-rows: 1

   * - Net
     - 0.70 V
     - 0.63 V
     - Limit
   * - VDD
     - 1.48%
     - 1.82%
     - 2.4%
   * - VSS
     - 0.96%
     - 1.19%
     - 2.4%

The worst places are among the cells, and the bitmap row reads 0.39% on VDD. Sign-off's IR check reads the
drop again with placed power.


Power plan
----------

Release 1.1 draws 93.6 mW at the peak workload. The macros take 48.5 mW, which the access pattern and the
per-access figures fix. The other 45.1 mW was never planned for power, and most of it is clock: 17.9 mW in the
registers, 14.5 mW in the clock tree buffers and 3.0 mW in the clock gates (run record ``power_01``). Release
1.2 must draw at most 88.9 mW at the same workload, 5% less, with no margin given away.

.. list-table:: Power levers of release 1.2
   :header-rows: 1

   * - Lever
     - Basis
     - Expected saving
   * - Looser ``clk`` tree of BUFx4 and BUFx8 (section Clocking)
     - 906 tree buffers drew 14.5 mW; trial trees of 360 to 650 buffers drew 8.7 to 9.8 mW
     - 4 to 5 mW
   * - Registers drawn together by their clock, placement priced by the workload's activity
     - routed clock wire 54.2 mm, about 44 mm in trials
     - 1 to 2 mW
   * - No dual-drive clock gates
     - 141 such gates drew 0.53 mW, twice a plain gate each
     - 0.3 mW
   * - Downsizing and higher threshold voltages after routing, beyond 10 ps of setup slack
     - 5,411 cells resized in a trial, 0.6 mW less at SS
     - 0.3 mW

Levers that were measured and left out:

* Smaller clock-gated groups. Synthesis gates 21,030 of the 21,214 enabled register bits already. Four bits
  a gate in place of 16 gated 183 more bits with 2,223 more gates.
* Registers in RVT. Their clock energy is 2.7% under LVT's, about 0.4 mW, and every path would lose setup.
* Threshold voltage for leakage. The cells leak 0.26 mW at the typical corner, SLVT 0.16 mW of it.
* Fewer hold buffers. All 3,285 draw 0.18 mW. Delay cells in LVT alone, which would serve the event bus,
  drew 0.50 mW in 6,081 hold buffers of a trial, so hold repair keeps both LVT and RVT delay cells.

The memory BIST sessions must stay under the peak workload. On release 1.1 they drew 80.0 to 84.7 mW
against 93.6 mW, 16.0 mW of it in the clock network. The new trees save about as much in every session as at
the workload, so the margin of at least 4 mW is expected to hold, and the test records measure each session
again against 1.2's own workload figure. Static drop is taken at the workload's power, so the lower power
lowers it. Registers drawn together by their clock raise the local current density, which sign-off's drop
check reads on the final layout.

Spare cells
===========

From release 1.3 the block carries spare cells in its base layers, so that a fix found after tape-out can be
made by changing metal and via masks alone. The spares are inserted into release 1.2's routed layout, in sites
that its fillers held, and no cell of 1.2 moves. They serve no function until a fix connects them, which is
the one exception to every cell serving the function. The plan's numbers are kept in
``flow/release13/spares.txt``.

Kinds and numbers
-----------------

Every cluster holds the same 20 spares. Release 1.1's fix needed three inverters, two AND2, one AND3, one OR2,
one NOR2 and three AO22 in the phase controller, and one cluster holds all of them. A missed state bit needs a
register, a select to hold it and a gate for its reset, a missed condition needs gates of two and three
inputs, a long reconnection needs a buffer, and a register that joins the clock tree needs hold delay. ASAP7
has no 2:1 multiplexer, so a select is an AO22 with an inverter on the select.

.. list-table:: Spares of one cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Number
     - Use
   * - ``sdfh``
     - ``SDFHx1``
     - 2
     - missed state bits
   * - ``ao22``
     - ``AO22x1``
     - 3
     - 2:1 selects
   * - ``inv``
     - ``INVx1``
     - 3
     - polarity, select inversion
   * - ``and2``, ``and3``, ``or2``, ``nor2``, ``nand2``
     - ``AND2x2`` (2), ``AND3x1``, ``OR2x2``, ``NOR2x1``, ``NAND2x1``
     - 6
     - conditions and synchronous resets
   * - ``aoi21``, ``oai21``
     - ``AOI21xp5``, ``OAI21xp5``
     - 2
     - conditions in one stage
   * - ``xor2``
     - ``XOR2xp5``
     - 1
     - parity and CRC terms
   * - ``buf``
     - ``BUFx4``
     - 1
     - long reconnections
   * - ``delay``
     - ``HB1xp67``
     - 2
     - hold delay for a register that joins the tree

The kinds were chosen from the logic of the units. Registers are 22 to 32% of the logic cells in every unit
but the intake, so each cluster holds two. The egress holds 3,450 XOR and XNOR gates of its 17,672 cells,
which a fix there is likely to need, and the slices and the reorder buffer are mostly AND-OR and OR-AND gates
of three to eight inputs, which the selects and the complex gates stand in for. The clusters are alike, so the
mix of a region follows from its number of clusters. Every spare is LVT, because a metal-only fix cannot
change a cell's threshold voltage and most of the timing-critical cells are LVT. The spares leak under 1 uW at
the typical corner.

No spare clock gate is planned. Synthesis gates 21,030 of the 21,214 enabled register bits, so a new register
in a gated group takes the leaf behind that group's gate, and a new enable can be a select that holds the
register's own output. A spare gate would need a branch of its own, which metal alone cannot balance against
the 50 ps skew bound of the tree.

Placement
---------

Clusters are spread in proportion to the logic of each unit. A unit's logic cells are the cells of release
1.2's final layout whose instance names lie in the unit, so clock, port and repair buffers at the top count
for no unit. Each unit gets one cluster for each 2,000 logic cells or part of them, and at least two, placed
at the k-means centres of its cells. The units are slice 0, slice 1, the reorder buffer, the egress, the phase
controller with the register port, the TAP with the BIST controller, and the intake. A centre without room for
a cluster within 6 um moves to the nearest point that has it. Clusters are then added at the farthest
register until the distance rule holds with a tenth to spare.

Spares take only filler sites outside the event register fence and the placement blockages at the channel
mouths. A cluster takes about 3 um2, against more than 80 um2 of free sites within 10 um of every cluster
centre on release 1.2, so the room for hold buffers in the channels stays as the floorplan left it.

.. list-table:: Clusters of release 1.3
   :header-rows: 1

   * - Unit
     - Logic cells
     - Clusters by share
     - Added for distance
   * - Slice 0
     - 27,479
     - 14
     - 3
   * - Slice 1
     - 27,500
     - 14
     - 2
   * - Egress
     - 17,672
     - 9
     - 1
   * - Reorder buffer
     - 4,415
     - 3
     - 0
   * - Phase controller and register port
     - 1,476
     - 2
     - 0
   * - TAP and BIST controller
     - 738
     - 2
     - 0
   * - Intake
     - 405
     - 2
     - 0

The 52 clusters hold 1,040 spares and 260 tie cells, 1,300 cells in all.

The centre of a cluster is the centroid of its cells' centres. Every distance is Manhattan, between cell
centres. Distance rule: every flip-flop of the final netlist that is not a spare lies within 40 um of the
centre of a cluster, and every cell of a cluster lies within 6 um of its centre. The rule keeps a
reconnection as short as the nets of the logic around it. The distance to the second-nearest cluster is
reported beside it, because a fix can use up a cluster.

Ties
----

Each cluster ties its inputs through tie cells of its own, at most 12 inputs a tie cell, so that a fix lifts
one input off a short net. Each input is held at the state of least mean leakage in the Liberty figures of
the typical corner, and every output, which is left open, stays still.

.. list-table:: Tie states
   :header-rows: 1

   * - Cell
     - Inputs at 1
     - Inputs at 0
   * - ``SDFHx1``
     - ``CLK``, ``SE``
     - ``D``, ``SI``
   * - ``AO22x1``, ``INVx1``, ``OR2x2``, ``NOR2x1``, ``AOI21xp5``, ``XOR2xp5``
     - all
     - none
   * - ``AND2x2``, ``AND3x1``, ``NAND2x1``, ``OAI21xp5``, ``BUFx4``, ``HB1xp67``
     - none
     - all

A register tied so sees no clock edge, and the timer finds no path to or from it.

Spare registers
---------------

The spare registers are scan flops with their clock, data, scan input and scan enable tied. They stay out of
the scan chains, so the 32 chains of release 1.2 and their lockup latches are unchanged. Stuck-at faults on
spare pins cannot be tested, because every input is tied and every output is open, and the fault coverage
counts them as untestable. A spare register that a fix brings into use joins no chain, so its value is
unknown to the tester and the logic that it drives loses coverage until a new layout stitches it.

A fix that uses a spare register moves its scan enable from the tie-high net to a tie-low net, or feeds its
data to the scan input, since with the enable at 1 the register loads the scan input. Its clock joins a leaf
net of the ``clk`` tree within the distance rule, chosen as follows: a leaf that no port register and no
macro gate hangs on, whose slew at the typical corner stays under the 60 ps limit with the added pin, and
whose fast-corner arrival is not later than that of the registers that launch into the new one. The hold
delay cells of the cluster then cover the rest of the skew. The spare
list that the hand-off carries gives each cluster's leaves with their arrivals at both corners.

Event bus paths
---------------

No fix adds logic between an event pin and its first register, because the event inputs keep only about 4 ps
beyond their aims and a reconnection to a cluster outside the fence would cost more. A fix behind the first
register uses the intake's clusters like any other.

Reconnections
-------------

A reconnection longer than 40 um takes the cluster's buffer at its far end. ASAP7's technology LEF states no
antenna rules, so sign-off's antenna check passes any length. A long reconnection is still taken up a layer
next to the gate that it reaches.

Names and protection
--------------------

Every spare is named ``spare_cNN_KIND_N``, with the cluster number NN from 01, the kind as the table above
names it and N from 1. Tie cells are ``spare_cNN_tiehi_N`` and ``spare_cNN_tielo_N`` and drive nets named
after them with ``_net`` added. All are dont_touch, so no repair sizes, buffers or removes them. A spare that a
fix uses keeps its name, and the fix's spare list marks it as used.

Release 1.5
===========

Release 1.5 is a new base layout of release 1.4's function. The RTL is the locked release 1.0 RTL with 1.1's
and 1.4's patches, synthesized anew, so the four fixes of 1.4 become ordinary logic that is placed, timed and
stitched into the scan chains, and no function rides on a spare. The outline, ports, pins and pin order are
1.4's, and the LEF keeps 1.4's size, pins and layers. Only what lies inside the abstract changes: cells,
obstructions and wires. The power plan of release 1.2 (sections Clocking and Power plan) stands, and every
change below is judged against it.

The first layout of release 1.2 taught four things, which the records of its hold buffers, its spare list and
its metal fix give with their figures:

* Its 5,616 hold buffers are 2,331 more than 1.1's 3,285, and 3,413 of them sit on paths that meet hold
  without them. The 256x128 macro inputs took 1,565 against 763.
* The clock tree stage's step that takes each RAM's gate up the tree found no gate in 1.2's tree, because the
  tree builder put a root buffer (BUFx12f) between each gate and its macro. The 256x128 macros were clocked
  2.3 ps after the median register, where 1.1 clocked them 10.4 ps before it.
* The hold ends share less of their clock path: the median common path credit fell from 22.1 ps on 1.1's tree
  to 16.4 ps on 1.2's, and the median check difference rose from 2.8 ps to 4.6 ps.
* 21 of the 52 spare clusters have no free-running ``clk`` leaf within 40 um (16 if ``tck`` and ``reg_clk``
  leaves are counted, as the spare list does), and 1.4's fix left the nearest
  free OR2 45.7 um from some registers.

Macro clocks
------------

Each macro's clock pin is driven by the macro wrapper's clock gate, through the root buffer that the tree
builder puts behind every gate that it buffers. After the tree is built, the clock tree stage walks back from
each macro clock pin through buffers to the gate, and takes the gate's clock input up the tree one buffer level
at a time. It stops at the first level at which the macro's clock arrives at least 20 ps ahead of the median
clock arrival of the registers that drive the macro's inputs, read at the fast corner on placement estimates,
or after three levels. The root buffer stays where the tree builder sized it, and a gate that drives more
than one macro is moved once.

The lead of 20 ps is twice 1.1's 10.4 ps. A macro input must be held 50 ps after the macro's clock, 55 ps with
the 10% macro derate, plus the 8 ps of hold uncertainty, so every picosecond of lead is one less picosecond of
delay for the registers' paths to cover. The setup side of the same paths gives up about 1.8 times the lead at
the slow corner, 36 ps for a lead of 20 ps at the fast corner. A move that would lead by more than 30 ps is
taken back, and after the clock tree stage's setup repair a gate whose macro inputs keep less than 10 ps of
setup at SS goes back one level. The first bound was 35 ps. On the first tree of 1.5, which had the spare
registers as sinks, one level was worth 40 to 70 ps at the macros and no gate could move under a bound of 35
ps. With a bound of 70 ps on the later tree, 15 of 24 gates went up two levels, to leads of up to 50 ps, and
the clock tree stage's setup repair of the gates' enables cost 0.38 mW at the workload against a bound of 30
ps, under which 20 gates went up one level and 2 two (run record ``respin_01``), hence 30 ps. The read paths
from the macro outputs gain the lead.

A gate taken up the tree brings its wire to a net of a higher level, whose buffer the tree builder sized for
the loads that it gave it. On trial G of ``respin_01`` three gates on one level-2 net of 152 um took that net's
slew to 139 ps and made its whole branch late, a port register 75 ps after the mean arrival at the clock tree
stage. After each level of moves, the buffer that drives a net that gained a gate is therefore sized up through
the tree's buffer cells, BUFx4, BUFx8 and BUFx12f, while the slew at its output is over the clock slew limit
of 60 ps; the log names each such buffer with its old and new cell.

The arrivals planned, and the hold that they leave, are these:

.. list-table:: Macro clock arrivals, fast corner, against the median register of the same clock
   :header-rows: 1

   * - Macro
     - 1.1
     - 1.2
     - 1.5 plan
   * - ``fakeram_256x128`` (16)
     - -10.4 ps
     - +2.3 ps
     - -20 ps or earlier
   * - ``fakeram_256x64`` (4)
     - -13.0 ps
     - -6.8 ps
     - -20 ps or earlier
   * - ``fakeregfile_64x64`` (2, 4 clock pins)
     - -0.1 ps
     - +1.6 ps
     - -20 ps or earlier

With a 20 ps lead the hold check difference at the 256x128 inputs is about 10 ps below 1.1's, so their
hold buffers are planned at no more than 1.1's 763. A macro that its setup keeps one level lower is listed with
its lead in the clock tree stage's log.

Judging the tree
----------------

The ``clk`` tree keeps 1.2's build: a 50 ps skew bound, a 55 ps slew aim at the leaves, BUFx4 and BUFx8 in
LVT and a BUFx12f at the root. It is judged at the clock tree stage by two figures beside the skew bound, both
read over every hold end between registers or macros of ``clk`` in ``func`` at the fast corner on placement
estimates:

* the median common path credit, and
* the median check difference, the late capture arrival less the credit and the early launch arrival.

Both are compared with the same figures of 1.0's and 1.2's clock tree databases, read in the same way
(``make hold-arrivals`` on each stage's database): a credit of 22.0 ps and a check difference of 3.0 ps on
1.0's tree, which 1.1 kept, and 16.4 ps and 4.8 ps on 1.2's. The final layouts gave 22.1 and 2.8 ps for 1.1
and 16.4 and 4.6 ps for 1.2, so the two readings agree within 0.2 ps. The final layout is compared with the
final figures.

The rule is taken in order. A tree whose check difference is no larger than 1.2's, and whose clock network
power at the workload is no higher than 1.2's 11.2 mW plus the 0.25 mW that the spare registers are allowed
below, is kept. If its check difference is larger than 1.0's, one tree with larger leaf clusters is tried at
the clock tree stage, since a pair of registers on one leaf shares the whole path above it, and it replaces
the first only if it meets the same rule with a smaller check difference. If neither tree meets the rule,
the one with the smaller check difference is routed and the miss is listed as open. The clock network power
is that of the flow's power estimate (``make release12-power``) by class: the tree buffers, the clock gates
and the clock pins of registers and macros, on the same basis as 1.2's figure.

Hold aims
---------

The flow's timer reads hold with the constraints that sign-off reads, with their 5% early cell derate, 10%
macro derate and 8 ps uncertainty, so no stage adds margin for the derates. Sign-off's margin for this release
is its 5 ps hold goal, and the routed stages add 1 ps for the difference between the flow's extraction and
sign-off's. The stages aim at it as follows:

.. list-table:: Hold aim by stage
   :header-rows: 1

   * - Stage
     - 1.2
     - 1.5
     - Reason
   * - Clock tree, placement estimates
     - 4 ps
     - 0 ps, no padding
     - ends that meet narrowly are mended after routing on extracted wires
   * - Global route
     - 4 ps
     - 0 ps, no padding
     - as above; in 1.2 this stage padded 1,733 ends that met narrowly
   * - Routed repair, extracted wires
     - 6.5 ps
     - 6 ps
     - sign-off's margin and 1 ps for the extraction
   * - Area recovery and hold buffer removal
     - none
     - 6 ps
     - as above
   * - Event bus, a corner a session
     - 5 ps and 1.5 ps guard
     - 5 ps and 1.5 ps guard, and 3 ps more after the removal
     - sign-off read it 1.5 to 3 ps under the flow on 1.2 and 1.4
   * - Scan inputs, after the removal
     - none
     - 6 ps more
     - they read 3.6 ps a corner a session after a removal; shift has 300 ps of setup

The flow and sign-off extract the same wires with different tools. The gap between the two readings is
measured on the first routed layout of 1.5 with sign-off's slack check alone, at the ends that the flow reads
within 2 ps of the aim, and every routed aim rises by the worst gap found beyond the 1 ps.

Every hold repair pads only the ends that miss its aim. On 1.5's first layouts the repair kept time in hand at
ends that met: global route added 474 buffers where 2 ends missed, and the removal stage's repair put back
1,617 of the 1,599 buffers that it had taken out, at ends that met the aim once more.

The clock tree stage's setup repair keeps the synthesized logic, in all four modes, and only the ends that
still miss after it may have their logic rebuilt. On the first layouts that repair wrote 11,000 cones of logic
anew where 1.2's had rebuilt 392, for 1,800 more cells and 0.75 mW at the workload.

The hold buffers are judged before routing by a projection: the buffers already placed at global route, plus
the hold ends that global route reads under the routed aim of 6 ps at the fast corner, one buffer each. A
layout is routed only if, at global route, it has no overflow, its setup at SS on the estimates is no worse
than -10 ps, and the projection keeps within the goal of 2,800 buffers.

After the routed repair and the area recovery, a stage takes out hold buffers whose paths keep the aim without
them. For each hold buffer it reads the worst hold slack through its input over all four modes at both corners
on the routed extraction, and the buffer's own delay. A buffer whose slack less its delay stays at least 2 ps
above the aim goes, but only the last buffer of a chain, and only one buffer a round for the ends that its
output reaches, so that no end loses two buffers on one reading. A buffer with no timed path stays. The 2 ps
allow for the load and wire that change when a buffer goes, which the estimate leaves out. Buffers on paths
from ports stay, because the event bus balance and the port budgets of the routed repair rest on them. The
nets of removed buffers are routed again and extracted, slew and load are repaired where a driver took on a
buffer's loads, hold is repaired again at the aim, and the new cells are routed in the same way. This makes a
round, and the stage makes at most three, each on a new extraction.

Area recovery
-------------

A stage on the routed database, after the routed repair, sizes down cells on paths with setup slack to spare.
A cell qualifies if the worst setup slack through its output over all four modes is at least 40 ps, four
times the setup margin. It takes the next smaller drive of the same function and threshold voltage from the
cells that the flow may use. All qualifying cells change at once, and each change is then judged on the timing
that all of them give together: it is taken back if the slack through the cell falls under 30 ps, if hold
through it falls under the aim, or if one of its nets breaks a slew or capacitance limit. Two rounds are made.
Registers, whose clock pins load the tree, clock tree cells, clock gates, spares and their ties, cells at a
port, hold buffers and dont_touch cells stay; the event bus paths, with about 18 ps of setup, never qualify.
Resized cells keep their place, their nets are routed again, and the stage's record gives the recovered area by
class (logic gates, buffers, inverters). The routed repair of 1.2, with its power recovery by size and
threshold voltage, runs before this stage unchanged.

Spares before the clock tree
----------------------------

The spare plan of release 1.3 stands with one change: the same 20 spares a cluster, spread by the logic of
each unit, names and ties as in section Spare cells. 1.3 added clusters at the farthest register until every
register lay within 36 um of a cluster centre, which leaves a register up to 42 um from a cell 6 um off that
centre. 1.5 measures to the cells: after the clusters are placed, a cluster is added at the register farthest
from its nearest spare of some kind until every register lies within 36 um, a tenth under the rule, of a spare
of every kind. The number of clusters is what the procedure gives on 1.5's placement, about 52 with 1,040
spares and 260 ties, and the spare plan report gives it. The plan is placed on 1.5's placement after the scan
chains are stitched and before the clock tree, as a stage of the flow, so the spare registers stay out of the
chains and the tree can serve them. Spares are placed fixed, so no later legalization moves them, and, as in
1.3, they take no site in the event register fence or in the blockages at the channel mouths.

The spare registers keep their ties while the tree is built. Once it stands, the clock tree stage runs the
spare check's leaf rule on the tree as built. A free-running ``clk`` leaf is a net that a tree buffer below no
clock gate drives, whose loads are register clock pins alone, none of them a port register's. The spare
registers of each cluster that the check finds with no such leaf within 40 um get a leaf of their own: a BUFx4
placed at the centre of the cluster's spare registers, driven from the lowest buffered net of the tree nearest
to them, a net that a tree buffer drives and whose loads are no tree buffers, and driving those registers
alone. Buffer and net are kept from later repair. The other clusters have a leaf within reach, as section
Spare registers asks, and keep their registers tied, so that they draw no clock power. A first version
measured the distance itself, with its own notion of a port register, and missed 3 of the 10 clusters that the
check then failed. A second joined each far register to the nearest free-running leaf, with wires of up to 80
um that took 116 clock pins over the clock slew limit (trial G of ``respin_01``). On the leaf of its own the
register's clock pin lies on a net of the tree through buffers alone, and the spare check takes such a
register as free, since a fix only ties its data input to a new source. A joined register's data and scan
inputs stay tied low and its scan enable high, so it loads 0 every cycle and its output stays still, and the
spare list gives its arrival at both corners beside those of the cluster's other leaves. The first layouts of
1.5 gave every spare register to the tree builder as a sink instead. That tree had 126 more leaf buffers and
one more level than the same placement's tree without the spares, latency of 295.7 to 348.5 ps against 283.8
to 318.8 ps and 52.8 ps of skew against 35.0 ps at SS, and the event bus, whose budget counts from the mean
clock arrival, lost about 20 ps of its margin. At the typical corner a spare SDFHx1 takes about 1 fJ a cycle
in its clock pin, 1.6 uW at 1.5625 GHz, so a joined cluster costs about 3 uW and its leaf wire. The power goal
leaves 0.39 mW over 1.4's 87.01 mW. Each change is read at the clock tree stage and on the final layout
against this table:

.. list-table:: Power changes against release 1.4 at the workload
   :header-rows: 1

   * - Change
     - Planned
     - Basis
   * - spare registers on the tree
     - +0.05 mW
     - 1 fJ a cycle a clock pin and the leaf wire, for the clusters without a leaf within reach
   * - hold buffers, 5,616 to 2,800
     - -0.15 mW
     - 1.2's buffers drew 0.30 mW
   * - macro gates higher in the tree
     - 0 to +0.05 mW
     - 20 gates on nets one to three levels up
   * - area recovery on paths with slack
     - 0 to -0.1 mW
     - smaller drives on cells whose switching is unchanged
   * - in all
     - -0.10 mW, 86.91 mW
     - the goal is 87.4 mW

If the spare registers cost more than the table allows, they keep their clock and the miss of the power goal,
if any, is listed; the spare rule is not given up for power.

The spare check of release 1.3 gains a second rule: every cluster lies within 40 um of a free-running ``clk``
leaf, or its spare registers are already clocked by one. It must fail on 1.4's layout, where 21 clusters
have neither. The first rule stands as the check measures it: every register lies within 40 um of a free spare
of every kind. From release 1.5 the section Spare registers reads with this change: a spare register of a
cluster without a leaf within reach is clocked already, so a fix that takes it moves no clock pin, and the
leaf rule there applies to the other spare registers, which a fix moves from their tie to a leaf.

Goals
-----

.. list-table:: Goals of release 1.5
   :header-rows: 1

   * - Figure
     - 1.4
     - Goal
     - Measured by
   * - setup at SS, hold at FF, every mode
     - +17.7 ps, +8.6 ps
     - at least +10 ps, +5 ps
     - sign-off
   * - power at the workload
     - 87.01 mW
     - at most 87.4 mW
     - sign-off
   * - cell area, spares included
     - 16,717.4 um2
     - at most 16,550 um2 (1% less)
     - sign-off
   * - hold buffers, all and at the 256x128 inputs
     - 5,616 and 1,565
     - at most 2,800 and 763
     - ``make hold-buffers``, by class and by stage
   * - spare rules
     - 45.7 um for OR2, 21 clusters without a leaf
     - 40 um, every cluster
     - the spare check
   * - scan chains, memory BIST
     - 32 within 0.06%, 12,806 cycles
     - 32 within 2% with their lockups, 20,000 cycles
     - the test records on 1.5's final netlist

The locked limits stand, among them the SLVT share, which rises a little as hold buffers in LVT and RVT go,
static IR, the layers and the outline. Ideas are judged at the clock tree stage or at global route, where the
hold buffers, the macro clock arrivals and the credit are already measured, and only a layout that meets the
global route rule of section Hold aims is routed. A goal that three different,
well-founded attempts miss is listed as open with its best figure and its cause.


Release 1.6
===========

Release 1.6 mends four faults of release 1.4 (design review R-1.6-1 to R-1.6-4) and lets a replay that reads
its log take one record per slice per cycle, up from about one in three. The RTL is release 1.4's with a patch
of its own, synthesized anew and laid out by the flow of release 1.5 (section Release 1.5) in 1.4's outline,
ports, pins and pin order, so the LEF keeps 1.4's abstract.

* The intake dropped an event taken while tracking was off before it reached a slice, so the event's cache
  slot kept an older word. A bit set before tracking stopped then harvested that word and shipped it as the
  last copy of the entry. Every event taken while events are enabled now reaches its slice with a tracking
  flag, and one taken while tracking is off writes its cache slot alone (section Tracking).
* The reorder buffer marked a tag outstanding when its request left the issue register, a cycle before the
  request reached the pins, while it checks each response a cycle after the pins. A response one cycle ahead
  of its request was taken as the answer. A tag now turns outstanding in the cycle after its request was at
  the pins, from copies of the pin registers.
* A credit is spent at the grant, two cycles before the request reaches the pins, and the cap of 16 applied to
  that count, so credit pulses that arrived while requests were on their way were counted. The cap now adds
  the requests on their way, so the count at the pins never exceeds 16.
* The read data register of the core crossing loaded 0 for an access in a cycle of core reset. The reset
  reaches flops at different times within its bound, so such an access could be acknowledged with 0 or a mix
  of bits and no refusal. The register's enable and data no longer see the reset, so the access returns the
  value read before it. The waiver of the core reset's crossings names the registers for which its reason
  holds, and the register port's handshake registers have their own. The same cause reached the TAP's copy
  of the BIST result, which loaded while the synchronized done was high, so in the two ``tck`` cycles after a
  core reset it could take a cleared or mixed result while done still read 1. It now loads once, as done
  rises.

A replay from the log sent one single-bit harvest per record through the two word slots that a pass uses, and
a slot's credit came back about six cycles after its grant, so a slice took a record about every third cycle.
Besides, every event appended a record, so in the workload's replay 45% of the records found their bit
already cleared by an earlier record of the same index, and even a record a cycle would ship 0.56 entries per
slice per cycle. Records now bypass the word slots: the log alternates between its two macros and is read two
records a cycle, each bank queues the records for it and the set bits found, and a bank takes a replay op
ahead of an event. An event appends its record only where it sets a clear bit (section Tracking). The log
then wraps only after more than 512 events that set clear bits in one window.

The layout adds one stage to release 1.5's flow, after hold buffer removal: the event bus trim. The event bus's
pin registers stand at the west edge, far from the clock root, and their clock arrives early at SS and late at
FF against the mean arrival that the port budgets count from, so each bit needs hold delay at FF whose delay
at SS takes its setup. An RVT cell is about 2.5 times as slow at SS as at FF, an LVT cell 2.25 times and an
SLVT buffer 2.15 times, derates included, so a bit whose cells are RVT pays the most setup for its hold. The
stage gives each bit under the port check's aims of 10 ps of setup and 5 ps of hold, plus a guard of 1.5 ps,
the buffers and delay cells of any drive and flavour that the flow allows that best raise the lesser margin,
one or two cells at a time, timed in a session calibrated to the readings of one corner a session, and routes
the changed nets again, in up to three rounds, ending at the first round that changes no cell. The cell at each
port stays a buffer, and delay cells stay out of SLVT.

A second stage after it holds the release's hold goal as the sign-off reads it. The router's timer and the
sign-off's part by a few picoseconds of hold on some ends, among them port paths whose budget counts from
another reference register in a session of both corners, so OpenROAD's timer reads hold at FF on its own
extraction of the layout, one mode a session, and each end under 6 ps gets a hold uncertainty at its clock
pin that brings the router's reading to it; a hold repair at a margin of 0 then pads those ends alone, in up
to three rounds, ending at the first round that adds no cell.

The frozen table compares the final layout with 1.4's floorplan (die, rows, tracks, macros and pins), written
from 1.4's final layout and committed, so that 1.6's build lays out no earlier release.

The removal check of ``trst_n`` against ``tck`` stays cut. Its reason is the condition of the integration
notes, that ``trst_n`` rises at least half a ``tck`` period before the first rising ``tck`` edge at which
``tms`` is 0.

The goals of release 1.6 are the sign-off's slack of +10 ps at SS and +5 ps at FF in every mode, the locked
limits, and the locked goal ``bench_replay_entries_per_slice_cycle`` of at least 0.99. The power at the
workload is measured over a replay that now runs faster than 1.4's, so it is not held to 1.4's figure, and the
locked static IR limit at that power bounds it.


Release 1.7
===========

Release 1.7 keeps events going in at the stated rate while a replay reads its log (design review R-1.7-1).
In release 1.6 a bank took a replay op ahead of any waiting event, and the log refills each bank's queue at
two records a cycle, so a bank with records waiting granted no event until they were gone. The slice's input
queue is in order, so its head event held every event behind it, and uniformly random events went in at
half the stated rate or less, with ``evt_ready`` low for up to 200 cycles at a time. A replay op and an event
that both wait now take turns, and the write-back buffer has four entries, two of them kept for events
(section Bitmap bank).

The RTL is release 1.6's with a patch of its own, synthesized anew and laid out by release 1.6's flow
(section Release 1.6) in 1.4's outline, ports, pins and pin order, so the LEF keeps 1.4's abstract. The goals
are 1.6's: the sign-off's slack of +10 ps at SS and +5 ps at FF in every mode, the locked limits and goals,
and the static IR limit at the workload's power.

The layout adds one stage to release 1.6's flow, between the event bus trim and the hold margin stage: the
port clock stage. The tree builder balances all sinks alike, and on 1.7's first layout four port registers of
the flow-table response sat on a leaf one buffer level deeper than the leaves a micron or two beside them,
32.6 ps off the port registers' mean clock arrival at SS against the specification's window of 32 ps. The
stage reads the clock arrival of every port register at SS, midway between early and late, and moves each
that lies further off the mean than the window less a guard of 6 ps to the clock leaf that brings it within
that aim with the least change of its arrival: a leaf of the same clock within 10 um, driven through buffers
alone from the same net as the register's own, which takes at most four such registers. It adds no cell, and
the two nets of each move are routed again. The earlier clock shortens hold on the moved registers' outputs,
which the hold margin stage after it reads and pads.


Sizes and margins
=================

Timing budgets
--------------

Setup uncertainty is 3% of each period (19.2 ps on ``clk``) and hold uncertainty 8 ps. OCV is 5% at the slow
and fast corners. The SRAM views are typical only, so 10% is added to their delays and constraints, and every
figure below that rests on them is an estimate.

.. list-table:: Margins at the ports
   :header-rows: 1

   * - Interface
     - Period
     - External budget
     - Left inside the block
   * - Event bus
     - 640 ps
     - 416 ps
     - 640 - 416 - 19 = 205 ps
   * - Egress
     - 640 ps
     - 320 ps
     - 640 - 320 - 19 = 301 ps
   * - Flow-table memory
     - 640 ps
     - 288 ps
     - 640 - 288 - 19 = 333 ps
   * - Register port
     - 4 ns
     - 1.6 ns
     - 4 - 1.6 - 0.12 = 2.28 ns
   * - TAP inputs
     - 20 ns
     - 8 ns
     - 20 - 8 - 0.6 = 11.4 ns
   * - ``tdo``, launched on the falling edge
     - 20 ns
     - 8 ns
     - 10 - 8 - 0.6 = 1.4 ns
   * - Scan pins in ``shift``
     - 8 ns
     - 3.2 ns
     - 8 - 3.2 - 0.24 = 4.56 ns

The budgets count from the mean arrival of each clock at the block's registers. The event bus is the tight
one. Its 205 ps must cover the pin's input buffer, the wire and the setup of the first register, so the
intake's input and ready registers sit within 20 um of the west pins.

An SRAM read takes 218 ps in the typical view, 240 ps with the 10% added. That leaves 640 - 240 - 19 = 381 ps
for the wire to the read-data register beside the macro and its setup. A write path is a register at the
macro's pins and the collar multiplexer, against the macro's 50 ps setup (55 ps with 10%), which leaves about
565 ps. The same 50 ps hold at every corner needs hold buffers on all 2,788 macro inputs (16 x 138 + 4 x 74 + 2
x 142).

The event broadcast and the egress lanes cross up to about 260 um, from the west band to slice 1's second
stripe and from slice 0's first stripe to the east band. A wire of that length with repeaters does not fit
in one cycle beside the logic at both ends, so each has one register stage on the way.

Placed slow-corner timing, with scan flops, clock gates, OCV and uncertainty, must come within 5% of the
period (32 ps on ``clk``) before routing starts.

Event latency
-------------

An accepted event reaches the harvester in 6 cycles when its bank is free:

1. input register at the west pins,
2. repeater register of the broadcast,
3. head register of the slice input queue, with the op entering the bank at I,
4. macro read (A),
5. read-data register (R),
6. merge with forwarding (M), where a harvest op on the same word sees the set.

Slice input queue
-----------------

``afull`` is registered from the count that the queue will hold after the current cycle, so it rises with the
sixth entry. The event on the broadcast bus in that cycle enters behind them. The rise then takes two cycles,
through the intake's registers, to lower ``evt_ready``, and in that time the event in the input register and
two more transfers at the pins still reach the slice, 3 events. With a stop marker the queue holds at
most 6 + 1 + 3 + 1 = 11 of its 16 entries.

Lane FIFO depth
---------------

The stop register is loaded from the fill that the lane FIFO will have after the current cycle, so it rises
with the fourth entry, and ``lane_stop`` reaches the slice through the lane's register stage one cycle later.
Three more entries can still arrive: the one in the lane's register stage, the one in the slice's lane
register, and one that the slice loads before it sees the stop. The FIFO therefore never holds more than
4 + 3 = 7 of its 8 entries. It fills only while the packer is stalled by
``eg_tready``, since it drains one entry per lane per cycle otherwise.

Event and harvest rates
-----------------------

The sustained rate is one event in per cycle and one 128-bit entry out per slice per cycle, on cache hits.
With two slices the egress then carries 2 x 128 = 256 bits per cycle, a full 512-bit beat every second cycle.

Each event costs its bank one read and one write. With eight banks, uniformly random events at one per cycle
give each bank two accesses every eight cycles, a quarter of its port. Without a write-back buffer an op reads
three cycles before it writes, so an event three cycles behind another in the same bank would read in the
cycle of the earlier write. That happens for one event in eight, and a one-cycle stall for each gives 1 / (1 +
1/8) = 0.889 events per cycle against the 0.99 required. The write-back buffer lets the write wait for a free
port cycle, and the skipped read means a second op on a word in flight costs no read at all.

A scan harvest costs a word read and a write for all the entries of the word. On dense words that is 2/128 of
a port cycle per entry, so the pass leaves the events their full share. On sparse words it does not. With a
mean of one dirty bit per word, placed at random, a word is dirty with probability 1 - 1/e = 0.63. Every word
costs a read and every dirty word a write, so each entry costs 1.63 port cycles. The rate is therefore
specified on dense words, where a pass's word reads and dirty-word writes fit beside the events.

Each shipped hit costs one cache read. Because the macro is chosen by ``li[1:0]``, the reads of a dense word
rotate over the slice's four cache macros, a quarter of a read per cycle each, beside an eighth of a cycle of
event writes. If the macro were chosen by bits that are constant across a word, one macro would need a read
every cycle plus the writes, which caps the rate at 1 - 1/8 = 0.875.

A replay that reads its log ships an entry for each record whose bit is still set, and a record whose bit a
pass cleared costs a bank op but no cache read. Each record costs its bank one op, and each set bit one cache
lookup, which a slice makes once a cycle. With two slices each slice has two log macros, whose positions
alternate, so the replay reads two records a cycle and its bank ops spread over four banks. Each bank holds
its request and four more records. The set bits wait in a queue of eight a bank, so a lookup can be made
every cycle while the records ahead still pass the banks. Because an event that finds its bit set appends no
record, the records of a window are mostly for set bits. The workload's replay ships 1.00 entries per slice
per cycle (section Measured figures). With four slices a slice has one log macro and reads one record a cycle.

Events keep their rate through a replay. Uniformly random events at one per cycle bring each bank an event
every eight cycles, and a bank whose records wait grants that event within two cycles, since the two take
turns. Where every record of a slice falls on two words of one bank, those words hold two buffer entries for
the whole replay, and the other two let the events on other words of that bank through. The slice's input
queue then rarely fills, and ``evt_ready`` stays high but for a few cycles at a time.

Misses are not held to the rate. A slice takes back a completed miss from the reorder buffer at most once
every six cycles, the round of the buffer's read and of the slice's return credit. Misses are therefore
sustained at one request every six cycles per slice, a third of a request per cycle with both slices missing.
At that rate 16 credits cover 16 x 3 = 48 cycles, of which the block's registers on the request and credit
paths take 4, so the rate holds while the memory's round trip, from a request to its credit, is 44 cycles or
less. Because each slice's misses return in allocation order, a slow response also holds the completed misses
behind it in its slice.

Reset to ready
--------------

After ``rst_n`` rises, ``evt_ready`` rises at the 1,034th ``clk`` edge: 2 edges in the reset synchronizer,
1,024 cycles of zeroing, 6 cycles in which the last compare drains, and the registers of ``core_ready`` and
``evt_ready``. The interface document allows 1,100 cycles.

Memory BIST length
------------------

March C- makes 10 accesses per address, so one session over 256 addresses takes 10 x 256 = 2,560 cycles. The
five sessions take 12,800 cycles, and 6 more cycles let the last compare reach the result, 12,806 cycles in
all against the specification's limit of 20,000.

The session size is set by measured power, not by the macros' specified figures alone. Three sessions of 8, 8
and 6 macros (48, 48 and 20 mW of macros by the specified figures) were measured on the final layout of the
closure work, from gate-level activity over each session's window at the typical corner, with the clock tree
and the collars. The two sessions of eight 256x128 macros drew 101.6 and 101.9 mW against 97.5 mW for the peak
workload measured the same way, because every macro of a session is accessed in every cycle, where the
workload spreads its accesses. Four such macros (24 mW) take about 18 mW off a session, which leaves it well
under the workload. The zeroing after a core reset uses the w0 element alone on the same four-macro groups,
4 x 256 = 1,024 cycles. The measured power of each session is in the BIST power record in ``runs/``.


Protocol models
===============

The tracking protocol and the bitmap bank pipeline are model-checked in Murphi. The models, their sizes, what
they leave out, what their writer had to decide, the results and the tests made from each counterexample are
described in the document Protocol models.


Measured figures
================

The workload run of the testbench prints the figures that the sign-off goals hold.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Measured over
     - Bound
   * - ``events_per_cycle``
     - a pre-copy pass over dense words of resident entries, with an event every cycle on a uniformly random
       resident entry
     - at least 0.99
   * - ``entries_per_slice_cycle``
     - the same window
     - at least 0.99
   * - ``replay_entries_per_slice_cycle``
     - the steady part of the stop-phase replay below, from 10% to 90% of its entries, a replay that reads its
       log
     - at least 0.99
   * - ``peak_start_ns``, ``peak_end_ns``
     - stop-phase replay with every slice busy and an event every cycle, the power window
     -
   * - ``mbist_cycles``
     - the cycle count read from ``MBIST_STATUS`` after a full run
     - at most 20,000
