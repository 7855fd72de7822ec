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
removed or changed, and the lines that the runs printed before are unchanged up to the new sequences.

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

This replay takes an event in every cycle, so it runs slower than a replay without traffic. The other
``FIGURE`` lines of the run, the peak window included, are the same as before.

Model
-----

The reference model writes the cache slot of an event taken with ``track_enable`` 0, so that its check that a
resident entry is never requested follows 1.6's rule. It also keeps every event, tracked or not, and at each
pass start and each stop that starts a replay it takes those more than 256 cycles old as settled. A shipment
older than the last settled event of its index is an error. On 1.4 this check fails in ``replay`` beside the
test's own lines and in no other run::

    ERROR at 17823.360 ns: cycle 27850: entry 102674 shipped serial 7532, older than serial 7534 of its event at cycle 26666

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
before and 4.3 to 5.6 s after. The runs added 11,269 cycles, 1.1% of the bench.

``make release16-bench-cases`` (``bench16.mk``) runs each of ``R16_NEW_RUNS`` (``misses replay``) on both
releases, prints one line per run and fails unless each ends in ``BENCH FAIL`` on 1.4 and passes on 1.6. With
``R16_NEW_RUNS=workload`` it failed, as it must, with ``workload: BENCH PASS on 1.4, expected BENCH FAIL``.

With the RTL patch of 5cedc9c (``eco/release16/rtl.patch``, sha256 ``27f33ae1``), all 12 runs passed,
``make release16-bench-cases`` passed, and the replay figure was 0.5662 (436 entries over 385 cycles)::

    misses: BENCH FAIL 13 errors on 1.4, BENCH PASS on 1.6
    replay: BENCH FAIL 8 errors on 1.4, BENCH PASS on 1.6

**Results on 1.6's final RTL patch: not yet entered.**

Not checked
-----------

* The sign-off's design, bench and coverage checks were not run, so the 40 s limit was not judged by the
  sign-off's own measurement. The bench still has 12 plusargs entries and reads no net inside the design.
* The runs were made on the RTL only, not on a netlist, with two slices as built. The mutant check was not run.
* The credit test meets the unowed pulses before the first request and, after the held credits return,
  whenever the count at the pins is back at 16. A pulse in the same cycle as a request is met only as the
  memory's ordinary returns fall, and is not placed on purpose.
* The stray test relies on the lowest free miss slot taking the miss. A request under another tag ends the
  test with an error, which did not occur.
* The runs table of the folder's README does not list this record.
