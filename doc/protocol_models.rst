Protocol models
===============

Two Murphi models were checked before the RTL of the tracking path and the bitmap bank was written. The first is
a message model of one slice's tracking protocol. In it, events, harvests, flow-table requests and responses,
shipments and the stop and replay commands interleave freely. The second is a cycle-by-cycle model of one bitmap
bank with its stages, write-back buffer, port priority, admission and forwarding. Both are checked with the Rumur
model checker (Debian package ``rumur``). The models live in ``model/murphi`` and ``make model`` runs them
through ``model/murphi/run.sh``. This is kept outside CI.

Message model
-------------

``tracking.m`` follows one slice from event acceptance to the destination. The flow-table memory is the truth.
An accepted event first writes the memory, which bumps that index's version, and then enters the slice input
queue. Versions are counted per index, so an entry's age can be compared directly.

.. list-table:: Contents and sizes
   :header-rows: 1

   * - Part
     - Model
   * - Indices
     - 2, both mapped to one cache slot so that each evicts the other, and both in one bitmap word
   * - Events
     - 5 in all, each a learn or a delete (age behaves as delete)
   * - Slice input queue
     - 3 beats, carrying events and the stop marker in order
   * - Change log
     - window of 2 records; a third append marks the window as wrapped
   * - Reorder buffer
     - 2 slots, each free, requested, answered or completed, with its index and allocation age
   * - Harvester
     - one, with one hit register
   * - Phases
     - tracking, pass, stop pending, stop drain, replay, finished; at most 1 pass and 2 stops

The slice takes an event at the head of its queue in one step. That step writes the cache slot, sets the bitmap
bit and appends a log record unless the tail is held. The stop marker holds the tail when it reaches the log.
A scan harvest clears the whole word, and a replay harvest clears the bit of one log record. Every bit that was
set is then read from the cache in a separate step. A hit goes to the hit register. A miss allocates a
reorder-buffer slot and issues its request. The memory answers a request at any time with the entry as it is
then, and the response reaches the reorder buffer later, in any order. A response whose index differs from the
requested one is dropped, and the request is issued again for the same tag. A shipment delivers the entry to the
destination.

Every message has the states in which it is expected. A stop marker that arrives outside stop drain, or while
the tail is already held, is an error, and so is a second access to the bank's port in one cycle in the bank
model.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Per-entry order
     - every shipment of an index carries the next harvest number of that index
   * - No stale shipment
     - a shipped entry is not older than the newest set that its harvest cleared
   * - No lost set
     - in every state, an index whose destination copy differs from the memory has its bit set, an event
       queued, a harvested bit awaiting its cache read, or an entry in the hit register or the reorder buffer
   * - Final delta
     - at the end of every replay, the destination holds each index at least as new as the last event accepted
       before that stop
   * - Deadlock
     - no reachable state without an enabled rule
   * - Replay ends
     - from every reachable state, the end of the last replay can still be reached

Left out
~~~~~~~~

The model has one slice, so "all slices hold" is that slice's hold. The flow-table credits are not modelled,
because 16 credits never bind with two slots. Epochs, counters, ``track_enable`` and BIST are left out, and so are
core reset and responses with a stray tag, so a response for a slot that is not outstanding cannot occur. The
bitmap set and clear act in one step. The bank model shows that the pipeline gives the same results as ops
applied one at a time in issue order. The cache write queue is folded into the cache, because it forwards to
harvest reads. The egress is a single ordered channel. The lane FIFO and the packer keep one slice's entries in
order, and packet boundaries and flushes do not change which entries arrive.

Bitmap bank model
-----------------

``bitmap_bank.m`` advances the bank by one clock per rule. In each cycle, the slice input queue can present an
event set and the harvester a scan harvest or a replay harvest, each on any word and bit. A presented op is held
until it issues. The stages are I, A, R, M and W, one cycle each, followed by a four-entry write-back buffer B.
The macro is read or written at A.

.. list-table:: Contents and sizes
   :header-rows: 1

   * - Part
     - Model
   * - Words
     - 2 words of 1 bit; also 1 word of 2 bits, and 3 words of 1 bit without the drain check
   * - Buffer
     - 4 entries, oldest first, of which harvest ops take at most 2
   * - Harvest wait bound
     - 16 cycles, as specified
   * - Event wait bound
     - 8 cycles, in the runs of 1 and 2 words
   * - Reference
     - each word's value with ops applied in issue order, and each op's expected base captured at issue

One op issues per cycle. An urgent harvest op (one that has waited 16 cycles) comes first. A replay harvest op
that can issue and an event op that can issue take turns. Otherwise an event op comes next, then a harvest op
that skips its read, then a harvest op that needs the macro, which a replay op does only while no buffered
word is owed a write. An op skips its read when its
word is held by an op in A, R, M or W or by a buffer entry. The port goes to the issuing op's read if it has one,
and otherwise to the oldest buffer entry whose word has no op in I to W. A buffered write frees its entry in the
cycle it is granted and writes the macro at A. An event op that needs a new entry issues only while the entries
in use plus the words in flight that will take one are fewer than four, and a harvest op only while they are
fewer than two. At M, the base is the word in W, then the buffer entry, then the op's own read data.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Data and forwarding
     - at M, the base equals the word as left by every earlier op in issue order
   * - Skipped read
     - an op that skipped its read finds its word in W or B at M
   * - Idle word
     - a word with no op in flight has its reference value in B, in the write at A, or in the macro
   * - Bounded wait
     - a presented harvest op waits at most 16 + 7 cycles
   * - Event wait
     - a presented event op waits at most 8 cycles
   * - Drain
     - from every reachable state, the bank can return to empty stages and an empty buffer

Left out
~~~~~~~~

Words have one or two bits, not 128. The harvested bits are checked at M and are not passed on. The BIST select
and the undefined macro output after a cycle without chip enable are left out. Use of a word that was never read
is an error in the model. With two words, admission never refuses an op. Refusals therefore happen only in the
three-word run, whose drain check was turned off because the liveness pass took longer than five minutes, and
whose event wait is not counted, since the counter multiplies its states. No run has more words than a harvest
op may hold entries plus one, so the model does not show a replay whose records crowd onto more words of one
bank.

Decisions
---------

The models had to settle points that the specification leaves open. Each point below must hold in the RTL.

* The event op is ahead of a harvest op at issue even when the event skips its read. With one op per cycle, this
  is what makes the bounded wait necessary.
* The write-back grant must see the op that issues in the same cycle, including a harvest op that skips its
  read. The first version of the model chose that harvest op after the grant. It lost the word in seven cycles:
  a scan of a buffered word skipped its read while the same word's entry was written back.
* A buffered write at A does not make its word count as "in flight". An op on that word reads the macro one
  cycle after the write.
* An urgent harvest op that is refused by admission holds every event op until it issues. Without this the wait
  has no bound (see below). With it, the model shows a wait of at most 16 + 7 cycles with four buffer entries
  (16 + 6 with two).
* A replay op that goes ahead of every event holds the events for as long as its records keep coming (see
  below). A replay op and an event op that can both issue therefore take turns, and the model shows an event
  wait of at most 8 cycles.
* After a replay, the next replay without a pass in between must scan the whole bitmap, as for a wrapped log.
  The tails are held during replay, so the bits that events set then are in no log window (see below).
* A hit waits while any reorder-buffer slot of its index is busy, whether outstanding or completed. A completed
  slot waits for every older busy slot of its index. The harvester stalls while its hit waits, so every busy
  slot is older than the hit.

Running
-------

``make model`` calls ``model/murphi/run.sh``. For each run, the script copies the model to ``build/murphi``,
sets the run's constants and generates the verifier with Rumur. It compiles the C with ``-O2 -mcx16`` and runs
it with two threads (``MURPHI_THREADS``) under a limit of 300 s. A model that is specified must pass. A variant
must fail with its own message, so the script shows that the model still finds each fault. The script fails on
any other result or on a run that reaches the limit.

Results
-------

These results come from one run of the script with four threads. A variant stops at its first error, so the number
of states it explores depends on thread timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the specified model
     - States
     - Seconds
     - Result
   * - ``tracking``
     - none
     - 1,574,544
     - 38
     - no error
   * - ``tracking_rule4_hits_only``
     - only outstanding slots hold a hit, and completed slots leave in any order
     - 55,969
     - 0
     - per-entry order fails
   * - ``tracking_tail_held_at_command``
     - tail held at the stop command, with no marker
     - 772
     - 0
     - final delta fails
   * - ``tracking_empty_index_zero``
     - memory returns index 0 for an empty entry
     - 1,503,612
     - 30
     - replay-ends property fails
   * - ``tracking_window_after_replay``
     - no full scan after a replay
     - 15,728
     - 1
     - final delta fails
   * - ``bitmap_bank``
     - none
     - 661,720
     - 69
     - no error
   * - ``bitmap_bank_one_word``
     - 1 word of 2 bits
     - 117,216
     - 8
     - no error
   * - ``bitmap_bank_three_words``
     - 3 words, no drain check, no event wait count
     - 42,924,274
     - 1,053
     - no error
   * - ``bitmap_bank_early_write_back``
     - buffer written back while an op on its word is in flight
     - 33,760
     - 0
     - skipped read finds no word
   * - ``bitmap_bank_unbounded_wait``
     - no harvest priority
     - 573,801
     - 6
     - bounded wait fails
   * - ``bitmap_bank_urgent_refused``
     - 3 words, events issue while an urgent harvest op is refused
     - 41,062,661
     - 879
     - bounded wait fails
   * - ``bitmap_bank_replay_first``
     - a replay op goes ahead of every event op
     - 179,743
     - 2
     - event wait fails

The whole script takes about 36 minutes on four threads, most of it in the two three-word runs.

Counterexamples and bench tests
-------------------------------

Each counterexample below is given as the shortest form of the trace. Each one is a directed test for the
testbench. X and Y are two indices in one slice that share a cache slot.

Two shipments of one index out of order
  A stop is issued and X is logged before it. During replay, X's record clears the bit and misses, because Y has
  evicted the slot. The memory answers the miss with the current version. A new event on X then rewrites the
  slot and sets the bit. A later record of X clears the bit again and hits. The response completes, and the hit
  is shipped ahead of the completed slot, which then ships the older entry. In a longer trace, found with the
  order check removed, the destination ends with the older entry while the bit is clear. Test: log X twice,
  evict it, hold the response for the first miss until the second harvest of X hits, and check per-entry order
  and the destination's final copy.

Events queued at the stop are missing from the replay
  One event on X is accepted. The stop is issued before the slice takes the event. The tail is held at once,
  the replay ends at once, and X is never shipped. Test: fill a slice input queue with events on distinct words
  of one bank, issue the stop while they are queued, and check that every accepted event is shipped by the
  replay.

Response for an empty entry carries index 0
  A delete of X writes a tombstone and sets the bit, and an event on Y evicts the slot. The harvest of X misses.
  The memory returns the empty entry with index 0, which is dropped, and the same tag is requested again. Every
  later response is the same, so the replay never ends. Test: let the bench memory clear deleted entries, then
  run delete, evict and harvest, and check that X ships as a delete and the pass ends.

Second stop after a replay without a pass
  A stop is issued, and an event on X is accepted behind the marker. It sets the bit but appends nothing. The
  replay ends without X, as it should, and tracking resumes. A second stop is issued before any pass. Its replay
  reads a window that does not hold X, so X is not shipped. Test: stop, send events during the replay, stop again
  without a pass, and check that those events are shipped.

Buffer written back under a skipped read
  A harvest op on word 1 reads the macro. Three cycles later, another op on word 1 issues and skips its read,
  because the first op is in M. The first result enters the buffer and is written back while the second op is
  in R. At M, the second op finds word 1 neither in W nor in B. Test: two ops on one word at spacings of 1 to 8
  cycles, with the bank otherwise idle and other bits of the word set, then a scan harvest that returns every
  bit.

Harvest op starved by events
  A harvest op is presented while an event op on word 0 issues in every cycle. The event ops take the issue slot
  each cycle, so the harvest op waits past 16 cycles without a bound. Test: one event per cycle to one bank
  during a pass, and check that the pass ends and that no harvest op waits more than 21 cycles.

Urgent harvest op refused by admission
  With three words, a harvest op on word 0 turns urgent while words 1 and 2 hold both buffer entries. An event
  op on one of them is in flight, so neither entry can be written back, and word 0 needs a new entry. The urgent
  op is refused, the events keep issuing, and the wait passes 16 + 6 cycles. Test: keep events alternating on
  two words of one bank every cycle while the harvester needs a third word, and check the same bound.

Events held by a replay
  The harvester presents a replay op in every cycle, and a replay op goes ahead of any event op, as in release
  1.6. The event op waits for as long as replay ops keep coming. Test: the sequence replay_events of the bench
  run replay, which offers an event every cycle through replays whose records lie on two words of one bank, on
  scattered words and at index 0, and checks the events taken a cycle and the longest stretch of ``evt_ready``
  low.

Phase controller model
----------------------

``phase_ctrl.m`` advances the phase controller of the core by one clock per rule. It holds the command,
``CONTROL`` and end rules of sections Phases and commands and Collisions of the Myeik-FME interface, as the RTL
of release 1.4 implements them. With ``RELEASE_1_4`` false it takes the rules of releases 1.1 to 1.3, and with
``CONTROL_AT_END`` also false those of release 1.0, in which the phase after an end follows ``track_enable`` as
it was before a ``CONTROL`` write in the same cycle.

.. list-table:: Contents
   :header-rows: 1

   * - Part
     - Model
   * - Phase
     - idle, tracking, pass, stop pending, stop drain, replay
   * - ``track_enable``
     - written by ``CONTROL``
   * - Stop marker
     - ``stop_mark``, set in the cycle after a stop is taken
   * - Pass or replay
     - its work and flush steps are not modelled, so it can end in any cycle
   * - Stop drain
     - can finish in any cycle, and replay then starts
   * - Register access
     - at most one in a cycle, a ``CONTROL`` write of 0 or 1, ``COMMAND.start_pass`` or ``COMMAND.stop``

In each cycle the model chooses the access, or none, and whether the running pass or replay ends or the drain
finishes. Every combination is allowed. The design part computes ``track_next``, ``take_start`` and
``take_stop`` as the RTL does and updates the phase, ``track_enable`` and ``stop_mark`` from them.

A reference beside the design follows the interface. It judges each command by the phase of its cycle, with
pass and stop pending taken as one running pass. A stop in tracking is due in its own cycle. A stop during a
pass, its end cycle included, becomes pending, and a ``CONTROL`` write that clears ``track_enable`` during the
pass drops it. A write of the value that ``track_enable`` already holds changes nothing. When the
pass ends, the pending stop is due if ``track_enable`` is 1 after the write of that cycle. A stop in idle,
stop drain or replay is ignored, and so is one in the end cycle of a replay.

A stop given during a pass after tracking was turned off stays pending through a further write of 0, as the
interface's rule for a write of the value held gives, and is taken if a write of 1 reaches the core by the
end cycle. 1.4's RTL keeps it so. A first version of 1.4's RTL dropped it on any write of 0, and on that
version this model failed "stop lost" in six cycles: start a pass, write 0, stop, write 0, then write 1 in the
end cycle.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Stop at the end of a pass
     - a stop that arrives in the end cycle of a pass and is due is taken in that cycle
   * - Stop lost
     - every other stop that is due is taken in the cycle in which it is due
   * - Dropped stop
     - a stop dropped by a write that clears ``track_enable`` is not taken, even after a write of 1 later in the
       same pass
   * - Marker without a stop
     - no stop is taken that is not due
   * - One marker for each replay
     - the phase is stop drain or replay exactly when one stop has been taken since the last replay ended
   * - ``PHASE`` and ``track_enable``
     - in idle and tracking, the phase is tracking exactly when ``track_enable`` is 1, which covers the phase
       after every end

Together, the first two and the fifth mean that a stop which is due gives one marker and moves to stop drain,
from which only replay follows. The deadlock check of the script is on but cannot fire, because a cycle with
no access is always enabled. The three properties that no variant breaks were each seen to fail once on a
hand-edited copy of the model (a stop in tracking not taken, a stop in replay taken, and stop drain not
entered after a stop). Those copies are not kept in the script.

Results
~~~~~~~

These results come from one run of ``make model`` with two threads, on the commit that added this model. Each
run took less than a second. The four runs were repeated by the same commands with one thread after the rule for a write
of the value held was added to both the design and the reference, and gave the same states and results.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - States
     - Result
   * - ``phase_ctrl``
     - 1.4
     - 22
     - no error
   * - ``phase_ctrl_1_3``
     - 1.1 to 1.3
     - 6
     - stop at the end of a pass fails
   * - ``phase_ctrl_1_3_clear``
     - 1.1 to 1.3, no stop in the end cycle of a pass
     - 14
     - dropped stop fails
   * - ``phase_ctrl_1_0``
     - 1.0, no stop in the end cycle of a pass
     - 5
     - ``PHASE`` and ``track_enable`` fails

The traces are short enough to give in full.

Stop in the end cycle of a pass (1.1 to 1.3)
  Write 1, start a pass, and give the stop in the cycle in which the pass ends. The stop sets stop pending, but
  the end moves the phase to tracking in the same cycle. ``take_stop`` looks only at the old phase, which is
  pass, so no marker is sent and the stop is lost.

Stop revived by ``CONTROL`` (1.1 to 1.3)
  Write 1, start a pass, stop, then write 0, which leaves the phase in stop pending. A write of 1 in the end
  cycle takes the stop, so a replay runs for a stop that the interface says was dropped.

Phase after a write at the end (1.0)
  Write 1, start a pass, and write 0 in the cycle in which it ends. The phase goes to tracking while
  ``track_enable`` is 0.

Left out
~~~~~~~~

The model has no events, slices, egress or bitmap, so it shows the order of phases and markers and nothing of
what a replay ships. The register crossing is folded into the core cycle in which the access takes effect,
and its timing and handshake are left out. The settle count after a start, the slices' held and busy levels and
the flush are replaced by the free choice of the end and of the drain's finish, so the model does not show that
a drain or a replay ends. Event handling, ``EPOCH``, the counters, ``phase_idle``, the BIST and core reset are
left out, and so is the read data of 1.4's register port.
