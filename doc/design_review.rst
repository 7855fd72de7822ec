=======================
Myeik-FME design review
=======================

The plan was reviewed before any design work, against the statement of work and the plan alone. The reviewers
worked concrete cases through it, recomputed its budgets, and reported only faults they could show with a
failing case. The first review gave DR-1 to DR-12. A second review of the same plan gave six further cases,
R2-1 to R2-6, and every one of them held for the plan. The Murphi models of the document Protocol models found
two more, M-1 and M-2, and E-1 was found after release 1.0 and fixed by its first ECO. The power plan of
release 1.2 (Myeik-FME specification, sections Clocking and Power grid and IR drop) changes the clock
structure, so it had a review of its own, against the statement of work and the plan alone, which gave R3-1 to
R3-5. The spare cells of release 1.3 (Myeik-FME specification, section Spare cells) had a review of the same
kind, which gave R4-1 to R4-14 on the first text of that section. The RTL of release 1.3 was then read against
Myeik-FME interface, collision by collision and cycle by cycle, which gave R-1.4-1 to R-1.4-4, fixed in
release 1.4 by a metal-only ECO. The fixes are part of Myeik-FME specification and Myeik-FME interface. The
RTL of release 1.4 gave four more faults, R-1.6-1 to R-1.6-4, a fifth of the same cause as R-1.6-4, R-1.6-6,
and a replay from the log short of the stated rate, R-1.6-5, all mended in release 1.6. The plan of release
1.5 (Myeik-FME specification, section Release 1.5) had a review of the same kind as the power plan's, against
the statement of work and the specification alone, which gave R5-1 to R5-12 on the first text of that section.
The same review found an arithmetic slip outside it, in section Clock trees from release 1.2: the event bus
aims of 10 and 5 ps need 19 ps by that section's own measure, not 15, which leaves about 4 ps on the event
inputs beyond their aims, not 8. Both sections now read so.

The last column names the runs that cover each finding:

* bench runs of the testbench ``tb/fme_tb.sv``, by the test names that ``design.json`` lists (workload,
  collisions, misses, replay, starvation, resets, registers, bist, bist_fault),
* the Murphi models tracking and bitmap_bank, and the variants that must fail, as the document Protocol
  models, section Results, lists them,
* the run records of synthesis, the floorplan, the early IR analysis and placement,
* the bench runs of release 1.4, phase_end and crossings, which run on 1.4's RTL and must fail on 1.3's
  (``make release14-bench-cases``), and the Murphi model phase_ctrl with its variants for 1.3's rules.

A run marked planned has not been run.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Each bitmap op reads its word and writes it three cycles later on the single port, so an op three
       cycles behind in the same bank meets the write. Stalling gives 0.889 events per cycle against 0.99,
       and letting the read go first loses a set.
     - high
     - Two-entry write-back buffer per bank, read skipped for a word in flight or buffered, port order event
       read, buffered write, harvest read, forwarding at the merge from the write stage and the buffer, and
       back-pressure from the slice input queue's almost-full level.
     - bitmap bank model, bench run collisions (one word on consecutive cycles, every event aimed at one
       bank), ``events_per_cycle`` of the workload run (1.00)
   * - DR-2
     - A replay window of 250 records leaves 6 free words. If replay stalls on ``eg_tready`` or on a miss
       while events keep appending, unread records are overwritten and their entries never ship. With every
       event aimed at one slice, replay gets no read cycle at all.
     - high
     - The log tails are held until replay ends. Events in that time set their bits and append nothing.
     - bench run replay (``eg_tready`` mostly low while events flood one slice), tracking model
   * - DR-3
     - A bit set before pass k starts, in a word that pass k has not reached when the stop arrives, lies
       outside the replay window and is never shipped.
     - medium
     - A stop given during a pass takes effect when the pass ends.
     - bench runs replay and starvation (a stop given during a pass), tracking model
   * - DR-4
     - ``rst_n`` clears only the flops. Bits and cache slots from before the reset survive, and the next pass
       ships the old entry and clears its bit. At power-up the macros hold random words.
     - high
     - A core reset ends tracking, and after release every bitmap and cache word is zeroed, eight macros at a
       time, with ``evt_ready`` low. Log pointers restart, and ``STATUS.core_reset_seen`` records the reset.
     - bench run resets (``rst_n`` in mid-traffic, an event offered through the reset and taken in the first
       cycle that ``evt_ready`` allows), bench run registers (accesses during a core reset), sign-off's
       gate-level runs of the bench (``signoff_02``)
   * - DR-5
     - Twenty misses are outstanding at ``rst_n``. Their late responses fill reallocated slots with the wrong
       entries, and their late credits raise the count above the memory's queue.
     - high
     - The memory's request queue and credit return share ``rst_n``, and the block ignores responses in
       reset. Each slot keeps an outstanding bit and its index, and a response with a stale tag or a wrong
       index is dropped and counted.
     - bench run resets (misses outstanding, a stray response while ``rst_n`` is low), bench run misses
       (three wrong-index responses, two stray tags)
   * - DR-6
     - A BIST started through the TAP while events arrive every cycle takes the macros, drops the sets and
       merges in flight, and leaves every word at zero.
     - medium
     - A start is accepted only while the phase controller is idle, and a refusal shows in
       ``MBIST_STATUS``. During a run ``evt_ready`` is low and the harvesters stop. The run leaves every macro
       at zero.
     - bench run bist (a start refused while tracking, then five sessions with events offered, 12,806
       cycles), bench run bist_fault (a stuck bit named by its macro id, a macro of the first session named
       ahead of later ones, a core reset during a run)
   * - DR-7
     - With random events 9 to 21% of harvested entries miss. In strict harvest order a slice waits out each
       flow-table round trip, ships about 0.2 entries per cycle, and pre-copy never converges.
     - medium
     - Order is kept per entry. A hit may pass the slice's outstanding misses unless one of them holds its
       index, with up to 16 misses outstanding per slice.
     - bench run misses (response latency of 1 to 80 cycles, two misses of one entry in one replay),
       tracking model
   * - DR-8
     - A pass over one dirty bit per word costs 1.63 bitmap port cycles per entry, capping the rate at 0.92.
       A cache macro chosen by an index bit that is constant across a bitmap word would cap it at 0.875.
     - medium
     - The cache macro is chosen by the lowest slice-local index bits (``li[1:0]`` with two slices). The
       rate is specified on dense words of resident entries, and the workload run uses them.
     - ``events_per_cycle`` and ``entries_per_slice_cycle`` of the workload run (1.00 and 1.00), bench run
       collisions (events on one cache macro while its slice harvests dense words), sign-off goals
       (``signoff_02``)
   * - DR-9
     - The fakeram views already charge 4.2 mW per macro at one access per cycle. Adding the specified 6, 4
       and 2 mW on top doubles the macro power, and leaving it out under-counts each 256x128 by 1.8 mW.
     - medium
     - 1.8 mW is added to every 256x128 and nothing to the others, whose views already exceed the specified
       figures.
     - ``ir_early_01``, which charges the specified figures, then a comparison of each macro's reported
       power with its specified figure at its measured access rate (the own check macro-power), and sign-off's
       power and IR checks (``signoff_02``)
   * - DR-10
     - About 150 mW on 0.058 mm2 is 2.6 W/mm2, and a bitmap stripe reaches about 3.8 W/mm2. Scaling a drop of
       1.3% at 1.6 W/mm2 with 50 um bumps gives about 2.2% on average and about 3% over the bitmap row,
       against 2.4%.
     - medium
     - The specification states the power budget. A static IR analysis of the floorplan's grid sizes the
       straps before placement, and M7 carries straps under M8.
     - ``ir_early_01``, ``ir_early_02`` at two-slice rates (1.48% on VDD at TT against 2.4%), and sign-off's
       IR check (1.28% in ``signoff_02``)
   * - DR-11
     - The locked ceiling of 160,000 cells lets a synthesis of up to 240,000 cells pass the size check.
     - medium
     - No change. The ceiling is twice the estimate because synthesis settings alone move the count by half.
       The planned size is held by the sizing rule, and the README reports placed cells against it.
     - ``synth_01``, ``synth_02`` and ``place_02`` (82,869 synthesized and 89,516 placed cells), the README's
       row of placed cells
   * - DR-12
     - The 2,788 macro inputs need hold buffers at every corner, scan paths need some too, and the CRC-32 data
       term alone is about 8,000 XOR2 cells. Placed cells come to 85,000 to 95,000, not 80,000.
     - medium
     - The block is built with two slices, chosen from trial synthesis. Every pin channel keeps room for the
       hold buffers at its macro inputs, and the floorplan check holds the placement to it.
     - ``synth_01`` (the slice count), ``floorplan_01`` (the hold room), ``place_02`` (89,516 placed cells),
       ``route_02`` (11,383 hold buffers)
   * - R2-1
     - Index ``X`` is logged twice and its slot is evicted. Replay requests ``X`` under tag A (memory holds
       v1), an event writes v2 and evicts the slot again, and the second record requests ``X`` under tag B
       (v2). B answers first and ships v2, then A ships v1. The destination keeps v1 with the bit clear. The
       plan held back only hits.
     - high
     - Every shipment of an index, hit or miss, waits while an earlier reorder-buffer slot of the slice holding
       that index is open. The reorder buffer returns each slice's completed slots in allocation order, so
       the single return register never holds an entry that must wait.
     - bench run misses (the first response held back 400 cycles while the second harvest of the index
       hits), tracking model and its variant tracking_rule4_hits_only
   * - R2-2
     - Word W, with many bits set, sits in the write-back buffer of an idle bank. An event on W skips its
       read, and the free port writes W back in the same cycle. At the merge W is in no stage or buffer entry
       and no read was made, so the merge uses unrelated data and loses up to 127 bits.
     - high
     - A buffer entry is not written back while an op on the same word is in flight or waiting to issue, so a
       skipped read always finds its word.
     - bench run collisions (one word with short gaps behind its write-back), bitmap bank model and its
       variant bitmap_bank_early_write_back, the bank's forwarding assertions in every bench run
   * - R2-3
     - Eight events for distinct words of one bank wait in a slice queue, about 16 cycles of work. Software
       sees the last one accepted and writes the stop, which crosses in fewer cycles. The tails are held at
       the command, the queued events are never logged, and replay ends without them.
     - high
     - The stop goes to each slice as a marker behind every event already accepted, and the slice holds its
       tail when the marker leaves its input queue.
     - bench run replay (a stop while one slice has events queued for one bank), tracking model and its
       variant tracking_tail_held_at_command
   * - R2-4
     - Events to distinct words of one bank every cycle keep its port busy with event reads and buffered
       writes. Harvest reads, last in priority, are never served, so the pass and a pending stop never finish.
       Uniformly random events load a port to 25% and do not show it.
     - high
     - Once a harvest op has waited 16 cycles, no event op issues until it has.
     - bench run starvation (events to distinct words of one bank through a pass with a stop pending),
       bitmap bank model and its variant bitmap_bank_unbounded_wait
   * - R2-5
     - A delete's tombstone is evicted and the harvest misses. A memory that clears deleted entries returns an
       all-zero word, with index 0. Rule 6 drops it, the slot stays outstanding and the pass hangs, and the
       deletion is never sent because its bit is already clear.
     - high
     - Every response carries the requested index, also for an empty entry, and state 0 ships as a delete of
       that index.
     - bench run misses (a memory that stores deletions as empty entries), tracking model and its variant
       tracking_empty_index_zero
   * - R2-6
     - The egress has sent 7 beats of 16 when ``rst_n`` is asserted alone. A receiver that keeps its open
       packet joins the next 16 beats to it, the CRC fails, and 64 entries whose bits were cleared are
       discarded.
     - high
     - The egress receiver shares ``rst_n`` and discards an unfinished packet.
     - bench run resets (a core reset with a packet half sent, which the bench's receiver discards)
   * - M-1
     - Second stop after a replay. Events accepted after a stop set their bits but append nothing, because
       the tails are held. A second stop with no pass between replays a window that holds none of them, and
       they never ship.
     - high
     - At replay end each slice sets its append count past the ring, so a replay that follows a replay with no
       pass between scans the whole bitmap of each slice, as for a wrapped log. ``PHASE[11:8]`` shows such a
       slice as wrapped.
     - tracking model and its variant tracking_window_after_replay, bench runs replay (stops that follow a
       replay with no pass between) and registers
   * - M-2
     - Harvest op refused by admission. A harvest op turns urgent while two other words of its bank hold both
       buffer entries and events on them keep an op in flight, so neither entry can be written back. The
       urgent op needs a new entry and is refused, the events keep issuing, and its wait has no bound.
     - high
     - While a harvest op has waited 16 cycles, no event op issues, also when admission refuses it. The
       buffer drains, and the harvest op issues at most 23 cycles after it is first presented (21 with the
       two buffer entries of releases before 1.7). An assertion in the bank holds this bound.
     - bitmap bank model (three-word run) and its variant bitmap_bank_urgent_refused, the bank's assertion in
       every bench run, and the bench run starvation, whose second part alternates events on two words of one
       bank while the harvester needs a third, sees the urgent op refused and holds its wait to 21 cycles
   * - E-1
     - A ``CONTROL`` write reaches the core in the cycle in which a pass or replay ends. The phase is chosen
       from the old ``track_enable`` while the register takes the new value, so a write of 0 leaves the phase
       at tracking with ``track_enable`` 0 and a write of 1 leaves it idle with ``track_enable`` 1. A pending
       stop is judged by the old value. ``start_pass`` is then ignored, and in the second state events are
       tracked while ``PHASE`` reads idle. Found after release 1.0 by reading the phase controller for a
       surviving mutant, which holds ``track_enable`` at 1 in the start rule.
     - medium
     - Release 1.1, an ECO on 1.0's routed layout: the end of a pass or replay chooses the phase from the value
       that the write leaves in ``track_enable``, and a pending stop is taken only for 1. The outcome is
       specified in Myeik-FME interface, section Phases and commands, and 1.0's erratum is in Myeik-FME
       integration notes.
     - bench run control_end, which the bench run registers also runs (writes of 0 and 1 at the end of a pass,
       of a pass with a stop pending and of a replay, then ``start_pass`` and ``stop``). It fails on the RTL of
       release 1.0 and passes on the ECO's (``eco_01``).

   * - R3-1
     - A 50 ps skew bound lets a port register sit more than 32 ps from its clock's mean arrival, for example
       36 ps early with most sinks 45 to 50 ps after the earliest and the register on a short branch. The
       event bus loses that much more setup and the port-register window fails, where release 1.1's 25 ps
       bound held the window by itself.
     - medium
     - The specification states that the bound does not hold the window, and the finishing stage and
       sign-off check it at every corner on the final layout.
     - the finishing stage's report of the 1.2 layout (``6_final_checks.rpt``) and the clocks check of
       ``signoff_06`` (port registers of ``clk``, ``reg_clk`` and ``tck`` at SS, TT and FF)
   * - R3-2
     - In ``shift`` one tester clock drives all three trees. A crossing from a ``reg_clk`` register to the
       first synchronizer stage on ``clk`` needs up to 66 ps of delay at FF with a 50 ps spread, where a
       clock-to-Q and a short wire give 15 to 25 ps, so the claim that these paths need no hold buffers fails.
       The root delays of release 1.1 would also miss 1.2's ``clk`` mean.
     - medium
     - The root delays are found anew at each layout's clock tree stage against its own ``clk`` mean, and
       these paths get hold repair in ``shift`` like any other. The claim is gone from the specification.
     - hold in ``shift`` at FF and SS in ``signoff_06``
   * - R3-3
     - With the 50 ps bound, a macro's gate one level up may clock 14 to 25 ps later against its pin
       registers than release 1.1 allowed, which takes a sixth BUFx2 on each macro input. The room that the
       floorplan keeps at the macro pins (101 to 108 um2 a half channel) holds five.
     - medium
     - None in the plan. The kept room guides placement and is no limit: hold repair puts in what each input
       needs, and the placer legalizes the cells nearby.
     - hold at FF at the macro inputs, legal placement and a clean route in ``signoff_06``, and the hold
       buffers by class in ``power_02``
   * - R3-4
     - The levers leave about 0.9 mW below the 88.9 mW goal. Four percent more clock-pin energy at the
       slower leaf edges and one more hold buffer a macro input cost 0.99 mW, which takes 1.2 to 88.99 mW.
     - medium
     - Each trial is judged by the whole block's power at the workload, every cell counted, and the goal
       stands only on the sign-off figure.
     - the trials of ``power_02`` and the power check of ``signoff_06``
   * - R3-5
     - The 60 ps clock-pin slew limit is stated at the typical corner. Read at SS, the 55 ps aim leaves 5 ps,
       and a leaf net routed 10% over its estimate reaches 60.5 ps.
     - none
     - Not a fault: sign-off limits clock-pin slew at the typical corner, and the finishing stage holds the
       worst slew over all corners to 60 ps as well.
     - the finishing stage's report of the 1.2 layout and the clocks check of ``signoff_06``

   * - R4-1
     - A missed state bit whose register joins the nearest ``clk`` leaf can be clocked up to 50 ps after the
       register that feeds it. Hold at FF then needs about five more stages, and a cluster held one buffer and
       no delay cell. The plan named no rule for the leaf, its slew room or its arrival.
     - high
     - Two ``HB1xp67`` delay cells a cluster, and a rule for the leaf: no port register or macro gate on it,
       slew under the limit with the added pin, arrival not later than the launching registers'. The spare
       list gives each cluster's leaves.
     - the spare check of ``spares_01`` and the cluster figures there; the leaf rule is applied only when a
       fix uses it
   * - R4-2
     - The phase controller and register port had one cluster. Release 1.1's fix uses all of its gates of
       those kinds, so a second fix there finds no AO22, inverter or AND2 near, and the plan bounded no second
       cluster.
     - medium
     - At least two clusters a unit, and the distance to the second-nearest cluster reported beside the rule.
     - ``spares_01`` (two clusters in each small unit, second-nearest distance)
   * - R4-3
     - The intake's one cluster sat between its fenced event registers and the broadcast repeaters, near
       neither, and the plan did not say whether a fix may add logic on an event input, which keeps about 8 ps.
     - medium
     - The intake gets two clusters, one beside the fence. No fix adds logic between an event pin and its
       first register.
     - ``spares_01`` (cluster places); event bus setup and hold in ``signoff_07``
   * - R4-4
     - Spares could take sites in the channel mouths' keep-out, in the event register fence or in the room
       kept for hold buffers.
     - medium
     - Spares take filler sites outside the fence and the blockages only. A cluster takes about 3 um2
       against more than 80 um2 free within 10 um of every centre.
     - ``spares_01`` (free room by cluster); placement and routing checks of ``signoff_07``
   * - R4-5
     - A reconnection of 46 to 92 um from an xp5 output has no stated bound for slew or antennas, and a
       metal-only fix cannot add a diode.
     - medium
     - A reconnection over 40 um takes the cluster's buffer. ASAP7's technology LEF states no antenna rules,
       and a long reconnection is taken up a layer next to its gate.
     - none until a fix is made; a metal-only fix is signed off on its own layout
   * - R4-6
     - The scan section still said that all but 14 flops are scanned, and a spare register that a fix uses
       is never loaded or read by the tester.
     - medium
     - The scan section names the spare registers as out of the chains, and the spare section says what
       that leaves untested.
     - the chain check on release 1.3 (``records_04``)
   * - R4-7
     - The cluster centre, the distance measure, the count basis and the registers that the rule covers were
       undefined, so a check could not decide the rule, and the totals were nowhere.
     - medium
     - The centre is the centroid of the cluster's cells, distances are Manhattan between cell centres, the
       count reads release 1.2's final layout, the rule covers every flip-flop that is not a spare, and the
       totals are given by unit.
     - ``make spare-check`` (``spares_01``), which fails on release 1.2's layout
   * - R4-8
     - With its scan enable tied at 1, a spare register whose clock alone is reconnected loads the scan
       input, and a new state bit also needs a reset.
     - low
     - The spare section says to move the enable to a tie-low net or to use the scan input, and counts gates
       for the reset.
     - none until a fix is made
   * - R4-9
     - The Clocking section gave a 25 ps bound and the 1.2 subsection 50 ps.
     - low
     - The 25 ps bound is marked as that of releases 1.0 and 1.1.
     - none needed
   * - R4-10
     - "The mix follows the units" contradicted identical clusters, and the egress gets about ten XOR2.
     - low
     - The text says the kinds were chosen from the units' logic and the mix of a region follows from its
       number of clusters.
     - none needed
   * - R4-11
     - The plan did not say how the timer treats registers with a tied clock.
     - low
     - A tied register sees no edge and the timer finds no path to or from it.
     - the timing and structure checks of ``signoff_07``
   * - R4-12
     - The statement of work asks that every cell serves the function, and spares do not.
     - low
     - The spare section names spares as the one exception, kept for a metal-only fix.
     - none needed
   * - R4-13
     - The column widths add to 324.69 um against a core of 324.864 um, so the east band is 40.31 um wide.
     - low
     - None in release 1.3, whose outline is release 1.2's. The figure stays open in the floorplan section.
     - none
   * - R4-14
     - The naming rule left KIND and the first N undefined, and a used spare could not be told from an
       unused one.
     - low
     - KIND is the kind column of the spare table, NN and N count from 1, and a fix's spare list marks used
       spares.
     - ``make spare-check`` reads every spare name

   * - R-1.4-1
     - With ``CONTROL`` at 1, ``start_pass`` is given and then a ``stop`` whose core access falls in the cycle
       in which the pass ends. The pass case sets stop pending, but the end then takes the phase from the stop
       rule, whose pass-end term needs the old phase to be stop pending. The phase goes to tracking,
       ``PASS_COUNT`` increments, and no stop marker or replay follows, while the access gets an ordinary
       ``reg_ack``. Both phases that the stop may meet take it.
     - high
     - The stop rule also takes a stop that arrives in the end cycle of a pass (one OR2). It takes effect at
       the end as a pending stop does, and a stop already pending still gives one stop.
     - bench run phase_end (a stop at each cycle from three before the end of a pass to three after it),
       Murphi model phase_ctrl and its variant phase_ctrl_1_3 (``bench_04``, ``eco_02``)
   * - R-1.4-2
     - A stop is pending in a pass, and ``CONTROL`` is written 0 and then 1 before the pass ends. The phase
       stays at stop pending, and the stop takes effect at the end, where the interface drops a pending stop
       once ``track_enable`` is cleared.
     - medium
     - A ``CONTROL`` write of 0 in stop pending returns the phase to pass (a few gates). ``PHASE`` reads 2
       after it, a later write of 1 does not revive the stop, and the pass ends without marker or replay.
     - bench run phase_end (``CONTROL`` cleared before or after the stop and set before, at or after the
       end), Murphi model phase_ctrl and its variant phase_ctrl_1_3_clear (``bench_04``, ``eco_02``)
   * - R-1.4-3
     - A read of ``PASS_COUNT`` (``0x30``) is answered by the core, its acknowledge is synchronized into the
       ``reg_clk`` domain, and ``rst_n`` falls 1 ns later. The reset clears the core's read data register
       within one core cycle while the port's synchronized ready is still 1, so the port answers 0 without
       ``STATUS.refused``, or samples bits that change at its edge.
     - high
     - The read data register has no reset and loads only on an access, so the port returns the value that
       the access read. If the port sees the core leave ready first, the read is refused.
     - bench run crossings (a core reset moved one core cycle at a time across reads of ``PASS_COUNT`` and
       ``EPOCH``) (``bench_04``, ``eco_02``)
   * - R-1.4-4
     - In the idle phase with an event every cycle, a TAP BIST start is accepted in core cycle T and a
       ``CONTROL`` write of 1 reaches the core in cycle T or T+1. The idle flag that gates the start is
       registered, so the start is accepted, and ``evt_ready`` falls only at T+2. The events transferred at
       T+1 and T+2 are recorded with ``track_enable`` 1 and counted, and the run then clears their bits, so no
       pass or replay ships them.
     - high
     - An event is recorded only while events are enabled, with the core ready and no run active (an AND2
       becomes an AND3; in the metal fix, an OR2 on the ``~track_enable`` input of the event's NOR). The events
       arrive before the write's ``reg_ack``, where the interface allows the old setting, so dropping them
       meets it.
     - bench run crossings (a BIST start moved one core cycle at a time against a ``CONTROL`` write of 1,
       under an event every cycle) (``bench_04``, ``eco_02``)
   * - R-1.6-1
     - With ``CONTROL`` at 1 an event sets an index's bit and writes its cache slot. ``CONTROL`` is written 0,
       flow-table memory changes the entry, and the pipeline sends an event for it, which the block takes and
       drops. After ``CONTROL`` = 1 the next pass harvests the bit, hits the cache and ships the older word,
       and no later pass or replay ships the index again. In a migration restarted after an abort this
       overwrites the destination's fresh copy with older words.
     - high
     - An event taken while tracking is off reaches its slice with a tracking flag and writes its cache slot
       alone, setting no bit, appending no record and not counted.
     - bench run replay (an event with ``CONTROL`` 0 before a pass and before a replay, and an index with
       only such events) (``bench_07``)
   * - R-1.6-2
     - A response comes one cycle before the request of its tag reaches the pins. The reorder buffer marks a
       tag outstanding a register stage ahead of the pins but checks responses a cycle after them, so it takes
       the response as a wrong-index answer, counts a drop and requests the index again, which leaves two
       requests outstanding under one tag. With the requested index the stray is written and shipped.
     - medium
     - A tag turns outstanding in the cycle after its request was at the pins, from copies of the pin
       registers, so a response in the cycle of the request or earlier is dropped as never sent.
     - bench run misses (a stray on the tag of a lone miss in every cycle up to its request, with another
       index and with the requested one) (``bench_07``)
   * - R-1.6-3
     - With 16 credits and no request outstanding, a pass starts on 64 misses while the memory pulses
       ``ftm_req_credit`` in every cycle in which it owes none. A credit is spent at the grant, two cycles
       ahead of the pins, and the cap applies to that count, so the pulses of those cycles count and 19
       requests leave before any credit is owed.
     - high
     - The cap adds the grants still on their way to the pins, so the count at the pins never exceeds 16.
     - bench run misses (every owed credit held back, a pulse in every cycle with none owed) (``bench_07``)
   * - R-1.6-4
     - The read data register of the core crossing loads 0 for an access in a cycle in which the core reset
       is low. The reset reaches the flops of the phase controller at different times within its bound, so the
       access can load 0, or a mix inside the setup window, while the acknowledge rises and ready stays high
       for one cycle, and the port returns it without ``STATUS.refused``. Zero-delay simulation cannot show it.
     - medium
     - The register's enable and data no longer see the reset, so such an access returns the value read
       before it. The waiver of the core reset's crossings names the registers its reason holds for, and the
       acknowledge and ready registers have one of their own.
     - the crossings check of the sign-off, with the narrowed waivers (``signoff_10``)
   * - R-1.6-6
     - The same cause as R-1.6-4 in the TAP: its copy of the BIST result loads while the synchronized done is
       high. A core reset clears done and the result together, and done reaches the TAP two ``tck`` edges
       later, so in those cycles the copy can take a cleared or mixed result while ``MBIST_STATUS`` still reads
       done 1.
     - low
     - The copy loads once, as the synchronized done rises. After a core reset the fields keep the last
       finished run's result while done reads 0.
     - bench runs bist, bist_fault and resets (the result read after runs and resets); the skew itself is
       not shown at zero delay (``bench_07``)
   * - R-1.6-5
     - A stop-phase replay that reads its log ships cache hits at about a third of an entry per slice a cycle,
       while the stated rate is one, because each record takes a word slot of the pass whose credit returns
       about six cycles later, and because every event appends a record, so many records find their bit
       already cleared.
     - medium
     - Records bypass the word slots and are read two a cycle from the two log macros, each bank queues its
       records and set bits, a bank takes a replay op ahead of an event, and an event appends a record only
       where it sets a clear bit.
     - workload run, figure ``replay_entries_per_slice_cycle`` (``bench_07``, ``signoff_10``)
   * - R-1.7-1
     - While a stop-phase replay reads its log, a bank takes a replay op ahead of any waiting event, and the
       log refills its queue at two records a cycle, so the bank grants no event until its records are gone.
       The head event of the slice's input queue holds every event behind it, and uniformly random events go
       in at half the stated rate or less, with ``evt_ready`` low for up to 200 cycles. Where the records fall
       on two words of one bank, those words hold both buffer entries for the whole replay, so an event on
       another word of that bank is refused by admission as well.
     - medium
     - A replay op and an event that both wait take turns, and the write-back buffer has four entries, of
       which harvest ops take at most two.
     - the sequence replay_events of bench run replay, which fails on 1.6's RTL and passes on 1.7's
       (``release17_01``)

   * - R5-1
     - The tree rule was unordered: a first tree at 5.0 ps of check difference failed it, a larger-leaf tree at
       4.8 ps beat the first and was kept although it failed too, and nothing said what is routed when both
       fail. The 11.2 mW limit was 1.2's tree without the 104 spare sinks that 1.5 adds.
     - medium
     - An ordered rule, the power limit raised by the spare allowance, the better tree routed and the miss listed
       when neither passes, and the clock network power defined as 1.2's.
     - the clock tree figures of the trial layouts (``respin_01``), where trials E and F met the rule
   * - R5-2
     - The credit and check difference at the clock tree stage, on estimates, were compared with 1.1's and 1.2's
       figures of the final extraction.
     - medium
     - The clock tree stage is compared with 1.0's and 1.2's clock tree databases read in the same way (22.0 and
       3.0 ps, 16.4 and 4.8 ps), the final layout with the final figures.
     - ``make hold-arrivals`` on the 1.0, 1.2 and 1.5 clock tree databases (``respin_01``)
   * - R5-3
     - The power budget was incomplete: the leaf wire to the spare registers was left out, and area recovery was
       said to replace 1.2's power recovery by size and threshold voltage, a lever of the power plan that stands.
     - medium
     - A power table with one line a change, read at the clock tree stage and on the final layout; 1.2's power
       recovery runs before the area recovery unchanged.
     - the power figures of trial H at the clock tree stage and on the final layout, and sign-off's power
       check on it (87.03 mW, ``respin_01``)
   * - R5-4
     - With the routed aim equal to the 5 ps goal, ends repaired to 5.0 to 5.4 ps read under 5 ps at sign-off
       with a gap of 0.4 ps, below the 0.5 ps that would have raised the aim.
     - medium
     - Routed aims of 6 ps (1 ps for the extraction), raised by the worst gap found beyond it at the ends within
       2 ps of the aim.
     - sign-off's slack check on trial H's routed layout (hold +6.0 ps at FF, ``respin_01``)
   * - R5-5
     - Two hold buffers on one path that are not a chain (R1, H1, NAND2, H2, R2 with 13 ps of slack and 6 ps
       buffers) both passed the removal test on one reading and left about 1 ps. Removal checked no slew or load
       limit.
     - medium
     - One buffer a round for the ends that its output reaches, a new extraction each round, and slew and load
       repaired after the removal; area recovery judges each change on the timing of all changes together.
     - the hold buffer removal stage on trials C to F (``respin_01``)
   * - R5-6
     - With aims of 0 ps before routing, the buffer count at global route said little of the final count, and
       "look closed" was not defined.
     - medium
     - A projection (buffers placed plus ends under the routed aim at global route) and a rule for routing: no
       overflow, setup no worse than -10 ps on estimates, projection within the goal.
     - the global route figures of trial A (``respin_01``), where the projection foretold 2,294 buffers and
       the routed stages added 1,049 more; a better projection is open
   * - R5-7
     - 1.3's procedure put registers within 36 um of a cluster centre, and a cell may sit 6 um from the centre,
       so a register could lie 41.9 um from the single OR2 of its cluster while the procedure passed. The fixed
       count of 52 is not what the procedure gives on a new placement.
     - medium
     - Clusters are added until every register lies within 36 um of a spare of every kind, measured to the
       cells, and the count is what the procedure gives.
     - the spare plan report (51 clusters on 1.5's placement, ``respin_01``) and the spare check on trial H's
       final layout, which meets its goals (``respin_01``, ``handoff_06``)
   * - R5-8
     - Spares placed before the tree could be moved by later legalization past their 6 um radius, or take room
       kept for hold buffers in the channels.
     - low
     - Spares are placed fixed, and take no site in the event register fence or the channel mouths' blockages.
     - the spare check on trial H's final layout (``respin_01``)
   * - R5-9
     - The tree now picks the spare registers' leaf before any fix, and section Spare registers, which has the
       fix choose a leaf, was not amended.
     - low
     - The spare list gives each spare register's arrival at both corners, and section Release 1.5 amends the
       leaf rule of section Spare registers.
     - the spare list of trial H (``handoff_06``)
   * - R5-10
     - Section Clocking said the macros' gates take their clock one level up, against up to three in 1.5.
     - low
     - Section Clocking now refers to section Release 1.5.
     - the text
   * - R5-11
     - The macro hold check was given as 58 ps, without the 10% macro derate (63 ps), the setup cost of the lead
       was given at the fast corner (about 36 ps at SS for 20 ps at FF), and the lead had no upper bound.
     - low
     - Corrected figures, and a bound on the lead: 35 ps at first, then 70 ps and 30 ps after the first
       layouts, where one level of the tree was worth 20 to 70 ps at the macros and the larger leads cost power
       in the repair of the gates' enables.
     - the clock tree stage's logs of the trial layouts (``respin_01``)
   * - R5-12
     - Removal read ``func`` and ``shift`` alone, so a buffer on a path that only ``mbist`` times read no slack and
       could go. Area recovery and the macro setup check named no mode.
     - low
     - Removal and area recovery read all four modes at both corners, and a cell with no timed path stays.
     - the hold buffer removal and area recovery stages of trials C to H (``respin_01``)

The review of the plan of release 1.5 found these cases sound: the arithmetic of the hold buffers, the lead,
the power margin and the spare clock pins, the area goal if the hold buffer goal is met, the buffer goals, the
paths that the macro lead touches (macro read paths, clock gate enables, macro write paths), hold at the slow
corner, the spare registers' clocked behaviour and their place outside the chains, and the test and outline
goals. It noted that the SLVT share rises as hold buffers go, which the sign-off reads.

The review of the spare plan found these cases sound: release 1.1's fix from one cluster, a missed state bit
in a harvester from its slice's clusters, the tie arithmetic and fanout, outputs that stay still, a clock pin
tied at 1, no spare clock gate, dont_touch, the unchanged chains, and power and drop.

The review of the power plan found these cases sound: event bus setup and hold while the port-register window
holds, the crossings in ``func``, the lockup latch and the falling-edge hand-off in ``shift``, the BIST sessions
against 1.2's lower workload (80.4 mW at worst against at least 86.0 mW), the static drop (about 1.7% against
2.4%), the barred dual-drive gates and downsizing beyond the setup margin.

The first review also checked the following and found them sound: the 6-cycle event latency, set over clear
and the cache-before-bit rule for same-cycle and near collisions, out-of-order responses into tagged slots,
freedom from deadlock between ship queues, slots and credits, the outline and row widths, pin counts per edge,
the port and SRAM path budgets at the slow corner, the wire stages, the BIST cycle count, and the locked
periods, uncertainties, port budgets, modes, layers and goals.

Every bench run named above is one of the runs that the sign-off bench check makes on the RTL, and all of
them pass there, on the synthesized netlist and on the final netlist (the sign-off record signoff_01). The
goals, power and IR checks of the same run passed. The bench runs of release 1.4 are not part of that record.
