bench_04: bench runs for the four faults of release 1.4
=======================================================

Release 1.4 fixes four faults of release 1.3 at collisions of the interface (R-1.4-1 to R-1.4-4 in the
design review). Two bench runs reach the core cycles of these collisions and judge what the host and the
egress see against Myeik-FME interface, sections Protocol, Phases and commands, Resets and Collisions.
``phase_end`` covers a stop in the end cycle of a pass and a ``CONTROL`` write of 0 with a stop pending,
and ``crossings`` covers a core reset across a core-register read and a BIST start against a ``CONTROL``
write. They are added by ``eco/release14/bench.patch``, which touches only ``tb/fme_tb.sv`` and
``design.json`` and applies after 1.1's patches, both with and without 1.4's RTL patch.
``make release14-bench`` runs a test on 1.4's RTL and ``make release14-bench-old`` the same bench on 1.3's
RTL.

The bench reads no net inside the design. Every stimulus is placed from the ports, and each sweep moves it
one core cycle a step across a range that contains the collision. A run on 1.3's RTL fails exactly where a
try meets the faulty cycle, and that failure is the evidence that the sweep reaches it.

Runs
----

Every figure below is from the working tree after fd7522e with this patch, one run at a time, except the
``phase_end`` row, which is from the working tree after 60078d8 with its tries at releases 14 to 16.

===============  =====================  ===========  =======  ==========
Run (plusargs)   1.3's RTL              1.4's RTL    Cycles   Wall time
===============  =====================  ===========  =======  ==========
``phase_end``    BENCH FAIL, 16 errors  BENCH PASS   131,633  6.0 s
``crossings``    BENCH FAIL, 28 errors  BENCH PASS   167,508  6.1 s
===============  =====================  ===========  =======  ==========

The cycles are those of 1.4's RTL, and the wall times those of ``make release14-bench``, compilation
included. The four runs that these two replace took 646,990 cycles together (``reset_read`` alone 286,140).

phase_end
  The access leaves at one ``reg_clk`` phase against ``clk`` while the last beat of a held pass waits, and
  ``eg_tready`` rises 12 to 18 core cycles later, so that the end of the pass moves from three cycles before
  the access's arrival to three after it. The ``registers`` run finds that a ``PASS_COUNT`` read meets the
  end at release 15 (``control_end``). A stop at every release must be followed by exactly one replay, and
  the next pass must ship only its own three entries. The stop with a stop already pending and start_pass
  with a stop pending are tried at releases 14 to 16, the end cycle and the cycles on either side, with the
  same checks. At release 14 the command reaches the core in the first cycle of stop drain, and
  ``make release14-cover`` counts one stop and one start_pass there. Release 18 was not added, because its
  command arrives three cycles before the end and meets stop pending. A trial of releases 12 to 18 with the
  monitor printing each command's phase showed stop drain at 12 to 14 and stop pending at 15 to 18.

  A stop is then given with ``CONTROL`` = 0 before or after it, followed by no set, a set before the end, or
  a set timed by releases 12 to 18. ``PHASE`` must read 2 after the write of 0, no replay may run, and a
  later pass must ship the events that were logged for it. On 1.3 the stop at release 15 is lost, ``PHASE``
  reads 3 after every write of 0, and a set that reaches the core by the end (releases 15 to 18, and the set
  before the end) revives the stop::

    ERROR at 12069.300 ns: stop at the end of a pass, release 15: REPLAY_COUNT went from 3 to 3, expected 1 replay
    ERROR at 13465.300 ns: start_pass after stop at the end of a pass: the pass shipped 7 entries, expected 3
    ERROR at 45981.300 ns: PHASE after CONTROL 0 with a stop pending, stop then CONTROL 0, no CONTROL 1 reads 00000003, expected 00000002
    ERROR at 53985.300 ns: stop then CONTROL 0, CONTROL 1 before the end: REPLAY_COUNT went from 0 to 1, expected 0 replays
    ERROR at 74885.300 ns: stop then CONTROL 0, CONTROL 1 at the end, release 15: REPLAY_COUNT went from 0 to 1, expected 0 replays

  The tries with a stop pending pass on 1.3 as well, since 1.3 takes a pending stop in every cycle around
  the end. They were seen to fail on two edits of 1.4's phase controller in a scratch copy that was not
  kept, one that starts a pass on start_pass in stop drain and one that leaves stop drain for tracking on a
  stop. Each failed at release 14 (3 and 2 errors) and passed the bench with the tries at release 15 alone::

    ERROR at 25045.300 ns: stop at the end of a pass with a stop pending, release 14: REPLAY_COUNT went from 7 to 7, expected 1 replay

  The four tries at releases 14 and 16 add 20,500 core cycles to the run (111,133 before).

crossings
  ``rst_n`` falls a given number of core cycles after the request of a read of ``PASS_COUNT`` (1, after one
  pass) and of ``EPOCH`` (``A5C3``). The delay steps by 4 cycles while the read is refused, then goes back to
  the last refused delay and steps by one cycle until the reset falls after ``reg_ack``. Each answer must be
  the value before the reset with ``STATUS.refused`` clear, or 0 with it set. Both releases refuse the read
  up to 20 cycles and answer from 21, and the sweep ends at 38 for both registers (25 resets each). On 1.3
  the resets at 21 to 33 cycles return 0 without ``refused``, 13 for each register::

    ERROR at 17297.300 ns: read of 30 with rst_n low 21 clk cycles after the request, STATUS 00000002 reads 00000000, expected 00000001
    ERROR at 66737.300 ns: read of 1c with rst_n low 33 clk cycles after the request, STATUS 00000002 reads 00000000, expected 0000a5c3

  The BIST start comes at the update-dr edge of a scan whose ``tck`` is held low for 4 to 6 core cycles
  past a base, against a ``CONTROL`` = 1 write that leaves at a fixed time, under a distinct event in every
  cycle. A start that reaches the core before the write is accepted in idle, and a later one is refused in
  tracking. The steps must give accepted runs and then refusals, with at least one of each. Steps 4 and 5
  were accepted and step 6 refused, on both releases. The indices that the next pass ships must be exactly
  as many as ``EVENT_COUNT``, which in turn must lie between the events after the write's acknowledge and
  those after its request. On 1.3 the events of the cycles after the acceptance are counted and their bits
  are then zeroed by the run::

    ERROR at 84165.300 ns: bist start with CONTROL 1 at step 4: 563 events counted, 562 of them shipped by the next pass
    ERROR at 97045.300 ns: bist start with CONTROL 1 at step 5: 560 events counted, 558 of them shipped by the next pass

  A start edge raised while ``rst_n`` is low must leave ``MBIST_STATUS`` at 0 and start no run, and does on
  both releases.

Changes to the bench
--------------------

=====================================  ========================================================================
Change                                 Reason
=====================================  ========================================================================
Probes of ``dut`` removed              The sign-off's design check allows no reference inside the design, and
                                       the bench also runs on netlists, where the names do not exist
``stop_end`` and ``stop_drop`` folded  The sign-off allows at most 12 runs
into ``phase_end``, ``reset_read``
and ``bist_control`` into
``crossings``
``+test=misses +seed=3`` and           They repeated their runs of seed 1 cycle for cycle (18,408 and 29,102
``+test=replay +seed=4`` removed       cycles), because ``+seed`` seeds only the bench's main process
Collision counts moved to              They read the core's nets, so they are compiled only by
``tb/fme_tb_cover.sv``                 ``make release14-cover`` and never by the sign-off's bench
``control_end`` clears                 See below
``track_enable`` before its stop
=====================================  ========================================================================

The ``control_end`` sequence of the ``registers`` run gave the stop and then wrote ``CONTROL`` = 0 before
the timed write of 1, and expected the stop to survive. That was the behaviour of 1.3 that R-1.4-2
removes, and it contradicts the interface, section Phases and commands, where clearing ``track_enable``
drops a pending stop. Without the change ``registers`` failed on 1.4's RTL with 4 errors::

    ERROR at 88877.300 ns: CONTROL 1 at the end of a pass with a stop pending, release 15: 0 replays, expected 1 for a write that reaches the core by the end

The sequence now writes 0 first and then gives the stop, which is the row of that section's table for a
pass with a stop pending and ``track_enable`` 0. The old order's specified outcome is checked by
``phase_end``.

Checks
------

``signoff run signoff/myeik_fme_1_4.toml --only design,bench,coverage --out build/signoff_fn14`` gave
SIGNOFF PARTIAL with all three checks passed::

    PASS  design       14 of 14 items passed, 38 s
    PASS  bench        17 of 17 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 128 s

The design check reports 12 runs (at most 12) and 0 places where the bench reaches inside the design. The
12 runs took 10.2 s of simulation together, and ``bench_max_cycles`` is 222,958 (``registers``), where it was
286,140 (``reset_read``).

Every plusargs entry passed on 1.4's RTL through ``make release14-bench``, and the ten entries that were in
the bench before passed on 1.3's through ``make release14-bench-old``. ``make release14-bench-cases`` runs
the two new runs on both releases and fails unless they pass on 1.4 and end in ``BENCH FAIL`` on 1.3.
It passed in 25 s, and in 22 s with the tries of ``phase_end`` at releases 14 to 16::

    phase_end: BENCH PASS on 1.4, BENCH FAIL 16 errors on 1.3
    crossings: BENCH PASS on 1.4, BENCH FAIL 28 errors on 1.3

With ``R14_NEW_RUNS=workload`` it failed, as it must, with ``FAIL release14-bench-cases: workload passes
on 1.3's RTL``. ``make release14-cover`` passed in 30 s, and failed on every run while the monitor did not
compile.

Collisions
----------

The counts come from ``make release14-cover``, which compiles the bench with ``tb/fme_tb_cover.sv``, a
monitor bound into the bitmap banks, the slices and the top, runs every plusargs entry of the 1.4 copy and
prints the counts of each run. Each count is of core cycles or events at the exact cycle of a row. The
cache and miss rows are counted at the cache's write and lookup and at the bench's flow-table memory, which
approximates the harvest read and the outstanding miss.

=============================================  =====================================================================
Row of section Collisions                      Runs that hit its exact cycle
=============================================  =====================================================================
Event and harvest on one bitmap word in one    ``starvation`` 99 cycles, ``workload`` 75, ``collisions`` 51
cycle
Event and harvest read on one cached entry in  ``collisions`` 5 cycles, all on one entry. A slot taken by another
one cycle                                      index: ``starvation`` 101, ``replay`` 14
Two events to one word on consecutive cycles   ``starvation`` 9,325 events, ``collisions`` 6,945
A hit and an outstanding or completed miss of  ``misses``, one harvest read of an index with its request open
one index
Response with an unexpected tag or a wrong     ``misses``, 3 wrong-index and 2 stray responses (the bench's own
index                                          summary line)
Register access while the core is in reset     ``registers`` (access in reset, access waiting at a reset) and
                                               ``crossings`` (the reset at every cycle of a read)
BIST start during traffic                      ``bist`` (refused in tracking, accepted under events),
                                               ``bist_fault`` (level held across a core reset), ``crossings``
                                               (acceptance against a ``CONTROL`` write, and an edge in core reset)
Stop command during a pass                     ``phase_end`` 21, ``registers`` 14, ``replay`` and ``starvation``
                                               1 each
``CONTROL`` write in the cycle in which a       ``registers`` (``control_end``, release 15 for a pass and a replay)
pass or replay ends                            and ``phase_end`` (releases 12 to 18)
Stop with events still queued                  ``replay``, ``starvation`` and ``workload``, one stop marker each
``start_pass`` and ``stop`` in the other       ``registers`` (idle, tracking, pass and a stop in replay) and
phases                                         ``phase_end`` (two of each in stop pending, one of each in stop
                                               drain, start_pass in replay)
=============================================  =====================================================================

Not checked
-----------

* The sign-off's design, bench and coverage checks were not run again after the tries of ``phase_end`` at
  releases 14 to 16 were added, so its figures above (10.2 s of simulation) predate them. The bench still has
  12 plusargs entries, the change adds no reference inside the design, and the run's 131,633 cycles stay
  below the 222,958 of ``registers``, the longest run.
* Only release 14 gives a command in stop drain, one cycle after the end. The later cycles of stop drain are
  not met with a stop pending.
* The collision counts are printed, not checked, and nothing fails when a run stops meeting a row. They
  were taken with the project's simulator, not with the sign-off's, and differ from the counts that the
  earlier bench printed by a few cycles in some rows.
* The sweeps of ``phase_end`` rest on ``control_end``'s finding that release 15 meets the end. The span
  checks of ``crossings`` (refused then answered, accepted then refused) were not seen to fail.
* The runs were made on the RTL only, not on 1.4's netlist, and the mutant check was not run with them. The
  runs table of the folder's README does not list this record.
