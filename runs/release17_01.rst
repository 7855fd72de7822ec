release17_01: events through a replay that reads its log
========================================================

Release 1.6 took uniformly random events at half the stated rate or less while a stop-phase replay read its
log (design review R-1.7-1). A bank took a replay op ahead of any waiting event, and the log refills each
bank's queue at two records a cycle, so a bank with records waiting granted no event until they were gone.
The slice's input queue is in order, so its head event held every event behind it. Release 1.7's RTL
(``eco/release17/rtl.patch``) lets a replay op and an event that both wait take turns, and gives the bank's
write-back buffer four entries, of which harvest ops take at most two.

The sequence ``replay_events`` (``eco/release17/bench.patch``) holds the rule. It runs at the end of the bench
run ``replay``, after a core restart, since the sign-off allows the bench 12 runs, and alone as
``+test=replay_events``. In three cases it stops
tracking with the log's window full and then offers a learn event every cycle on uniformly random indices of
the whole table, from the stop's register access until the first ``PHASE`` read that finds the replay over.
Its records lie on words 0 and 1 of one bank of each slice (case 1), on 464 scattered words a slice, each on a
cache slot of its own (case 2), or were zeroed by a memory BIST run, so that each names index 0 of its slice
(case 3). ``eg_tready`` stays high and flow-table memory answers a cycle after each request. The run fails
under 0.9 events a cycle or where ``evt_ready`` stays low for more than 16 cycles in a row, against the 15
that release 1.4 shows in the first two cases. ``make release17-bench-cases`` shows the run ``replay`` failing on 1.6's RTL
(``BENCH FAIL 6 errors``) and passing on 1.7's.

Versions
--------

All figures are the simulator's, at seed 1 unless a range over seeds is given. The replay's figure counts
entries shipped a slice a cycle over the same window.

=====================  ==========================  ==========================  ==========================
RTL                    case 1: events, low,        case 2: events, low,        case 3: events, low
                       replay                      replay
=====================  ==========================  ==========================  ==========================
1.6                    0.2400, 266, 0.9907         0.2777, 92, 0.9869          0.3143, 240
turns, one entry kept  0.9647, 12, 0.7090          0.9940, 4, 0.7515           1.0000, 0
for events
same, seeds 8 to 40    0.888 to 1.000, up to 19    0.990 to 1.000, up to 7     0.952 to 1.000, up to 9
turns, two entries     1.0000, 0, 0.7571           1.0000, 0, 0.7119           1.0000, 0
kept (1.7)
1.7, seeds 1 to 40     0.994 to 1.000, up to 3     1.000, 0                    0.995 to 1.000, up to 1
=====================  ==========================  ==========================  ==========================

With one entry kept for events, case 1 failed at seeds 11, 20 and 38 (17, 17 and 19 cycles low, and 0.8879
events a cycle at seed 20). A trace of the banks at seed 20 showed the waits at the replay's bank, with both of the
replay's words buffered and the one free entry reserved::

    DBG ...g_slice[0].u_slice.g_bank[3].u_bank ... res=3 bv=011 ev_skip=0 ev_ok=0 rec_wins=1 urgent=0

An event holds its entry for six cycles, from its issue to its write-back, and that bank receives an eighth of
the events, so one entry was busy for three quarters of the time and the events of that bank queued behind
each other. With two entries kept, the bank's events hardly wait. The trace came from a copy of the bank with a
print added, which was not kept.

The workload run gives ``events_per_cycle`` 1.0000, ``entries_per_slice_cycle`` 1.0000 and
``replay_entries_per_slice_cycle`` 1.0000 on 1.7's RTL (0.9952 on 1.6's). Every other bench run passes on 1.7's
RTL, and on 1.6's RTL with the bench patch. The late urgent harvest case of the starvation run
(``tests/cases/bench_harvest_urgent_late_1_7.patch``) still fails on 1.7's bank.

Tests for the mutant survivors
------------------------------

The sign-off's mutant draws on 1.7's RTL left survivors in the bank's new rules, which the bench then got
sequences for, at the end of the run ``replay``:

* ``replay_one_bank`` replays 256 hits a slice on distinct words of one bank, with no events, for each bank
  in turn. A record costs a read and a write, and harvest ops hold at most two buffer entries, each for six
  cycles, so by the port order (a buffered write ahead of a harvest read) the bank takes a pair of records
  every 7 cycles, 0.2857 entries a slice a cycle, checked within 0.015. A harvest read ahead of an owed
  buffered write reads 0.3333 and fails.
* ``replay_turns`` replays 64 hits on word 0 of each bank of each slice in turn while events aimed at word 1
  of that bank arrive every cycle. Both streams skip their reads, so the bank issues one op a cycle and the
  turns give the replay half, checked at no less than 0.45 entries a cycle (0.5000 on every bank at seeds 1 to
  12). A replay op that gets no turn, in any one of the eight bank instances, issues only when it turns urgent
  and reads 0.0588 to 0.0619 on that bank.

With them the run ``replay`` takes 109,202 cycles (69.9 us of its 80 us watchdog).

Weaknesses
----------

* In cases 1 and 2 the replay ships 0.63 to 0.84 entries a slice a cycle on 1.7 over 40 seeds, against 0.99 on
  1.6. The events that now go in overwrite the cache slots of the window's entries, since the cache is
  direct-mapped, and those records then miss. The run asked flow-table memory 242 times on 1.7 against 44 on
  1.6. The stated rate holds on cache hits, and the workload's replay, whose events fall on resident entries,
  keeps 1.00. The run prints the figure and does not judge it.
* A private probe of the same replay with its records on three or four words of one bank found events at 1.00
  a cycle on 1.7, but the replay of four words took 7,350 cycles for 1,024 records (7,438 on 1.6), because
  harvest ops take at most two entries and each new word waits for a buffered one to leave. Records that
  crowd onto more than two words of one bank are not held to the rate.
* Release 1.4's RTL with the same bench fails case 3 at some seeds (0.857 to 0.94 events a cycle, up to 21
  cycles low), most likely because events wait while an aged replay op waits for admission.
* The four-slice build was not simulated.
