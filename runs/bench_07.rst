bench_07: bench runs for the faults of release 1.6 and the replay's rate
========================================================================

Release 1.6 mends three faults of release 1.4 that the bench can reach at zero delay (R-1.6-1 to R-1.6-3 in
the design review): an event taken with ``track_enable`` 0 left an older word in its cache slot, a response
one cycle ahead of its tag's request was taken as its answer, and credit pulses that arrived while requests
were on their way to the pins were counted. The fourth, a read across a core reset, cannot be shown at zero
delay. The tests are added by ``eco/release16/bench.patch``, which touches ``tb/fme_tb.sv``,
``tb/fme_tb_egress.sv``, ``tb/fme_tb_flow_memory.sv`` and ``model/fme_ref_pkg.sv`` and applies after 1.4's
patches, both with and without 1.6's RTL patch. ``make release16-bench`` runs a test on 1.6's RTL and
``make release16-bench-old`` the same bench on 1.4's.

The bench keeps its 12 plusargs entries. The new sequences run at the end of ``misses`` and ``replay``,
before their final pass and replay, and ``workload`` prints the rate of its replay. No existing check was
removed. Two sequences that relied on every event appending a record were changed for release 1.6's rule on
records (section Records), and one expectation of ``crossings`` follows 1.6's ``MBIST_STATUS`` after a core
reset (section BIST result after a core reset). Elsewhere the lines that the runs printed before are unchanged
up to the new sequences.

Tests
-----

Entry changed while tracking is off (``replay``)
  One entry per slice is set with tracking on, ``CONTROL`` is written 0 (``PHASE`` must read idle), the
  entry gets a second event, and after ``CONTROL`` = 1 a pass harvests it. A second entry per slice goes the
  same way but is harvested by a stop-phase replay that reads its log. Each must ship with the word that
  flow-table memory holds. A third entry per slice gets events with ``CONTROL`` 0 alone and must not ship, and
  ``EVENT_COUNT`` must not count them. Each event is followed by 256 quiet cycles. On 1.4 both harvests
  shipped the first word::

    ERROR at 18633.300 ns: pass after an event with CONTROL 0: entry 102674 shipped serial 7532, flow-table memory holds serial 7534
    ERROR at 19081.300 ns: replay after an event with CONTROL 0: entry 103714 shipped serial 7538, flow-table memory holds serial 7540

Credit pulses while none is owed (``misses``)
  With every credit returned and no request open, a pass misses 64 entries of one bitmap word. The memory
  holds back every credit it owes, pulses ``ftm_req_credit`` in each cycle in which it owes none, and answers
  requests after 2 to 8 cycles. Exactly 16 requests may leave before the held credits return, and the memory
  model flags any request sent without a credit at the pins. On 1.4 the pulses of the cycles before the first
  request reached the pins were counted::

    ERROR at 10180.480 ns: cycle 15907: flow-table request (tag 2, index 2084) without a credit
    misses: 19 requests with every owed credit held, 51 credit pulses while none was owed
    ERROR at 10309.120 ns: 19 flow-table requests left while the memory returned no credit it owed, expected 16

Response ahead of its request (``misses``)
  A single miss on an idle slice takes the lowest miss slot, so its tag (16 with two slices) is known before
  the request. The memory sends a response on that tag in every free cycle up to and including the cycle in
  which the request is at the pins, first with another slice's index and then with the requested index and
  its own cycle in the payload. The bench checks that strays reached the request's cycle and the one before.
  Each stray must be dropped and counted in ``DROP_COUNT``, the entry requested once and shipped from its
  answer. On 1.4 the stray of the cycle before the request was taken, as a wrong index that brought a second
  request, or as the answer itself::

    ERROR at 13017.300 ns: strays with another index: entry 3483 requested 2 times under tag 16, expected once
    ERROR at 13129.300 ns: DROP_COUNT reads 00000046, expected 00000045
    ERROR at 14609.300 ns: strays with the requested index: entry 3485 shipped the stray of cycle 20749, its request was at cycle 20750

On 1.4 ``misses`` ended with ``BENCH FAIL 13 errors`` and ``replay`` with ``BENCH FAIL 8 errors``. In
``misses`` the credit test gave 4 errors and the stray tests 9, among them the counter checks and the final
pass and replay, which miss the entry that shipped as a stray.

Replay rate
-----------

``workload`` records the cycle and running entry count of every beat of its stop-phase replay. After the
replay it takes the beats at which 10% and 90% of the replay's entries had shipped, and prints the entries
between them over the slices times the cycles between them, as it does for the pass. The figure is printed and
not judged by the run. On 1.4::

    workload: replay shipped 593 entries over 884.5 ns
    FIGURE replay_entries_per_slice_cycle 0.2188
    workload: replay window of 1088 cycles, 476 entries

This replay takes an event in every cycle, so it runs slower than a replay without traffic. The pass
figures of the run are the same as before. The peak window keeps its length and starts 175 cycles later,
because the pass now also fetches the entries that move the log tail (section Records). On 1.4 it runs from
4,231.680 to 5,116.160 ns, against 4,119.680 to 5,004.160 ns without the patch.

Model
-----

The reference model writes the cache slot of an event taken with ``track_enable`` 0, so that its check that a
resident entry is never requested follows 1.6's rule. It also keeps every event, tracked or not, and at each
pass start and each stop that starts a replay it takes those more than 256 cycles old as settled. A shipment
older than the last settled event of its index is an error. On 1.4 this check fails in ``replay`` beside the
test's own lines and in no other run::

    ERROR at 17823.360 ns: cycle 27850: entry 102674 shipped serial 7532, older than serial 7534 of its event at cycle 26666

Records
-------

From release 1.6 an event taken while tracking appends a record only where it sets a clear bit
(Myeik-FME specification, section Tracking), so a slice's log wraps only after more than 512 such events in
one window. The model counted every tracked event as an append, and the wrapped-log sequence of ``replay``
drew its 572 events at random from the 1,024 indices of words 0 and 1 of the last slice, so many of them
repeated an index. On 1.6's final RTL patch that slice did not wrap, and the run failed::

    ERROR at 12601.300 ns: cycle 19690: slice 1 log wrapped flag 0, expected 1 (572 appends, 110 uncertain, no replay since the pass start)
    ERROR at 12629.300 ns: PHASE after a replay of one wrapped log reads 00000001, expected 00000201

The model now follows every bit that a tracked event sets. A bit is clear after a core reset or BIST, and a
pass or replay clears it if the bit's last event came more than 256 cycles before the harvest began. While a
pass runs, and after a harvest for a bit whose event came later than that, the model cannot tell whether the
bit is still set. An event on a clear bit counts as an append and one on a bit known to be set counts as none.
Every other event counts as uncertain, and so does an event on a clear bit that may fall behind the stop
marker. The wrapped flag is judged where the appends and the uncertain events settle it, as before.

The wrapped-log sequence now sends its 572 events to distinct indices of those words, all cleared by the pass
before it, 300 before tracking is turned off and on and 272 after. The operations are drawn as before, and
the expectations are unchanged, ``PHASE`` 00000201 among them.

``workload`` sent 45 events a slice after its dense fill to leave the log tail off the ring boundary at the
pass start. On 1.6 they found their bits set and appended nothing, so the replay's window started at position
0. They now go to 45 indices a slice past the dense ones and are sent ahead of the fill, which takes their
cache slots. A probe of the change log in a copy of the bench, not kept, read a window start of 45 in both
slices and tails of 325 and 320 at the replay, so the comment on the replay's records now says about 280 a
slice. The pass fetches the 90 entries from flow-table memory after its last dense word, after the 90% mark
of its steady window.

A second copy of the model, not kept, printed both counts at every replay of the 12 runs on 1.6's RTL, 138
judgements of a slice's flag in all. No expectation turned from 0 or 1 to either. One turned from either to 0,
that of slice 0 at the wrapped-log replay of ``replay``, where 447 events are uncertain against 576 before.

BIST result after a core reset
------------------------------

In 1.6's final RTL the TAP loads fail, the first failing macro and the cycle count once, as done rises, and a
core reset leaves ``MBIST_STATUS`` reading busy, done and refused 0 with the result fields of the last
finished run (Myeik-FME interface, section Resets). ``crossings`` expected 0 after a start edge in core reset,
and failed on that RTL with the earlier bench patch::

    ERROR at 105076.140 ns: MBIST_STATUS after a start edge in core reset reads 32060000, expected 00000000

The run now keeps the status of its last accepted BIST run and expects that run's result fields, here 12,806
cycles with no failure, with busy, done and refused 0. The check still covers every bit of the register. On
1.4's RTL, which clears the result with the core, the run now fails with the reverse of that line.

Runs
----

The figures are from the working tree at 51b3cc0 with this patch, each run alone through ``make bench`` on
the copies that ``make release16-source`` builds. The wall times include compilation (about 1.1 s a run)
and were taken on a machine with a load average of 4 to 9, so they vary by up to 1 s between repeats of one
run.

==============  ===================  =====================  =================  ================
Run             Cycles before        Cycles after           Wall before        Wall after
==============  ===================  =====================  =================  ================
``misses``      18,258               25,671                 2.14 s             2.77 s
``replay``      28,846               32,702                 2.46 s             2.96 s
``workload``    10,808               10,808                 1.94 s             2.59 s
all 12          1,009,700            1,020,969              46.2 s             47.7 s
==============  ===================  =====================  =================  ================

The cycles are those of 1.4's RTL. A second pass over the 12 runs, before and after in turn for each run,
gave 46.7 s and 50.7 s, and three repeats of ``starvation``, whose cycles did not change, gave 4.5 to 5.3 s
before and 4.3 to 5.6 s after. The runs added 11,269 cycles, 1.1% of the bench. With the changes of section
Records, ``workload`` and ``replay`` on 1.4 take 175 cycles more each (10,983 and 32,877), and the 12 runs
1,021,319.

``make release16-bench-cases`` (``bench16.mk``) runs each of ``R16_NEW_RUNS`` (``misses replay``) on both
releases, prints one line per run and fails unless each ends in ``BENCH FAIL`` on 1.4 and passes on 1.6. With
``R16_NEW_RUNS=workload`` it failed, as it must, with ``workload: BENCH PASS on 1.4, expected BENCH FAIL``.

With the RTL patch of 5cedc9c (``eco/release16/rtl.patch``, sha256 ``27f33ae1``), all 12 runs passed,
``make release16-bench-cases`` passed, and the replay figure was 0.5662 (436 entries over 385 cycles)::

    misses: BENCH FAIL 13 errors on 1.4, BENCH PASS on 1.6
    replay: BENCH FAIL 8 errors on 1.4, BENCH PASS on 1.6

With the RTL patch of cfb7c5a (``eco/release16/rtl.patch``, sha256 ``8dd66b08``) and this bench patch
(sha256 ``db4a09a4``), all 12 runs passed. With the earlier bench patch ``replay`` failed with the two errors
shown in section Records and ``crossings`` with the one shown in the section after it. The wall times below
were taken with the earlier patch and this one in turn for each run, at a load average of 4 to 11.

=====================  =========  =========  ======  ======  ===================  ============
Run                    Cycles     Cycles     Wall    Wall    Result before        Result after
                       before     after      before  after
=====================  =========  =========  ======  ======  ===================  ============
``workload``           9,352      9,527      1.87 s  1.85 s  BENCH PASS           BENCH PASS
``collisions``         65,721     65,721     3.41 s  3.11 s  BENCH PASS           BENCH PASS
``misses``             25,658     25,658     2.25 s  2.15 s  BENCH PASS           BENCH PASS
``replay``             28,677     32,665     2.17 s  2.46 s  BENCH FAIL 2 errors  BENCH PASS
``starvation``         89,177     89,177     4.49 s  3.77 s  BENCH PASS           BENCH PASS
``resets``             22,096     22,096     2.44 s  2.35 s  BENCH PASS           BENCH PASS
``registers``          222,871    222,871    5.90 s  7.68 s  BENCH PASS           BENCH PASS
``bist``               143,440    143,440    5.39 s  4.95 s  BENCH PASS           BENCH PASS
``bist_fault``         43,490     43,490     2.76 s  2.32 s  BENCH PASS           BENCH PASS
``collisions`` seed 2  65,765     65,765     3.33 s  4.14 s  BENCH PASS           BENCH PASS
``phase_end``          131,633    131,633    4.56 s  4.99 s  BENCH PASS           BENCH PASS
``crossings``          167,508    167,508    5.72 s  6.09 s  BENCH FAIL 1 errors  BENCH PASS
all 12                 1,015,388  1,019,551  44.3 s  45.9 s  10 pass              12 pass
=====================  =========  =========  ======  ======  ===================  ============

The wrapped-log replay of ``replay`` now scans the last slice's bitmap, as it does on 1.4, which accounts for
its 3,988 added cycles. A first pass of the same kind on the RTL patch of 7bfacc1, before the ``crossings``
change, gave the same cycles and results except for ``crossings``, which passed there, and 45.7 s against
45.3 s. ``make release16-bench-cases`` passed, and on 1.4 the errors are those listed in section Tests, with
no wrapped-flag error::

    misses: BENCH FAIL 13 errors on 1.4, BENCH PASS on 1.6
    replay: BENCH FAIL 8 errors on 1.4, BENCH PASS on 1.6

On 1.4 with this patch ``crossings`` fails as given in the section before, and the other 9 runs pass. On 1.6
the workload gave::

    FIGURE events_per_cycle 1.0000
    FIGURE entries_per_slice_cycle 1.0000
    FIGURE peak_start_ns 4222.080
    FIGURE peak_end_ns 4391.040
    workload: replay shipped 520 entries over 169.0 ns
    FIGURE replay_entries_per_slice_cycle 0.9905
    workload: replay window of 210 cycles, 416 entries

Against the earlier bench patch the peak window starts and ends 112 ns later and the other figures are the
same. Further seeds on 1.6 (``replay`` 2, 3, 5 and 7, ``workload`` 2 and 3, seed 2 of ``misses``,
``starvation``, ``resets``, ``registers``, ``phase_end``, ``bist`` and ``crossings``, and seed 3 of
``collisions``) passed, each ``replay`` with ``PHASE`` 00000201 after its wrapped log.

Results on the release's RTL
----------------------------

The RTL patch of acb5db9, which registers the bank's answer and appends a record four cycles after dispatch,
is the release's. With it and this bench patch every run passed in the simulator, ``make
release16-bench-cases`` gave the two lines above, and the workload's replay figure was 0.9952. The sign-off's
own bench run of the same source, in ``make ci-function-16`` and in the whole sign-off run ``signoff_10``,
passed 17 of 17 items and read ``bench_replay_entries_per_slice_cycle`` 1.0000 (432 entries in a window of
216 cycles); its coverage check passed 3 of 3 items and its mutant check 29 of 30 and 18 of 20.

Not checked
-----------

* Before the release's RTL the sign-off's design, bench and coverage checks were not run. The bench still has
  12 plusargs entries and reads no net inside the design.
* The runs of this record were made on the RTL only, with two slices as built; the netlist runs are those of
  ``signoff_10``.
* The model cannot place a pass's scan in time, so events during a pass on bits set before it, or set earlier
  in it, count as uncertain. The wrapped flag of ``workload``'s replay is therefore not judged, as it was not
  before.
* The credit test meets the unowed pulses before the first request and, after the held credits return,
  whenever the count at the pins is back at 16. A pulse in the same cycle as a request is met only as the
  memory's ordinary returns fall, and is not placed on purpose.
* The stray test relies on the lowest free miss slot taking the miss. A request under another tag ends the
  test with an error, which did not occur.
