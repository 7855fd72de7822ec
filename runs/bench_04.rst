bench_04: bench runs for the four faults of release 1.4
=======================================================

Release 1.4 fixes four faults of release 1.3 at collisions of the interface (R-1.4-1 to R-1.4-4 in the
design review). Four bench runs now reach the core cycles of these collisions and judge what the host and the
egress see against Myeik-FME interface, sections Protocol, Phases and commands, Resets and Collisions. They
are added by ``eco/release14/bench.patch``, which touches only the bench and ``design.json`` and applies after
1.1's patches, both with and without 1.4's RTL patch. ``make release14-bench`` runs a test on 1.4's RTL and
``make release14-bench-old`` the same bench on 1.3's RTL.

Every run was made on the working tree after 85dc754, with ``eco/release14/rtl.patch`` as committed there,
one run at a time, each in 3 to 7.5 s of wall time.

Runs
----

=================  ======================  ===========  ===========
Run (plusargs)     1.3's RTL               1.4's RTL    Cycles
=================  ======================  ===========  ===========
``stop_end``       BENCH FAIL, 2 errors    BENCH PASS   118,202
``stop_drop``      BENCH FAIL, 14 errors   BENCH PASS   68,215
``reset_read``     BENCH FAIL, 26 errors   BENCH PASS   286,140
``bist_control``   BENCH FAIL, 2 errors    BENCH PASS   174,440
=================  ======================  ===========  ===========

Each run places its stimulus from the ports: the access leaves at one ``reg_clk`` phase against ``clk``, as
in ``control_end``, and ``eg_tready`` or ``tck`` moves the other side one core cycle a step. Probes of the
core's own signals (the crossing's acknowledge, ``PASS_COUNT``, the BIST busy and refused levels) only name
the cycle each try met, as an offset of the access from the end of the pass or from the BIST start. A run
fails when its tries do not reach offsets -1, 0 and 1. The checks read registers, ``MBIST_STATUS`` and the
egress, and the reference model checks every shipment.

stop_end
  A stop is timed by releases 12 to 18 of a held pass's last beat, which put its arrival from 3 cycles before
  the end to 3 after, first alone and then with a stop already pending. start_pass is timed the same way with
  a stop pending, and a last try gives start_pass in a replay held at its last beat. Offset 0 was release 15,
  the release at which ``control_end`` finds an access meeting the end. Every stop at offsets -3 to 3 is
  followed by exactly one replay on 1.4. On 1.3 the stop in the end cycle is lost, and the next pass ships the
  four events that the replay should have shipped::

    ERROR at 12645.300 ns: stop at the end of a pass, release 15 (offset 0): REPLAY_COUNT went from 3 to 3, expected 1 replay
    ERROR at 14237.300 ns: start_pass after stop at the end of a pass: the pass shipped 7 entries, expected 3

  With a stop already pending, and for start_pass, 1.3 passes as well.

stop_drop
  A held pass gets a stop and then ``CONTROL`` = 0, or the two in the other order, and then no set, a set
  before the end, or a set timed by releases 12 to 18. On 1.4 ``PHASE`` reads 2 after the write of 0, no
  replay runs and a later pass ships the events that were logged for it. On 1.3 ``PHASE`` reads 3 in all nine
  tries, and a set that reaches the core by the end revives the stop (offsets 0 to -3, and the set well before
  the end)::

    ERROR at 2401.300 ns: PHASE after CONTROL 0 with a stop pending, stop then CONTROL 0, no CONTROL 1 reads 00000003, expected 00000002
    ERROR at 10797.300 ns: stop then CONTROL 0, CONTROL 1 before the end: REPLAY_COUNT went from 0 to 1, expected 0 replays
    ERROR at 32657.300 ns: stop then CONTROL 0, CONTROL 1 at the end, release 15 (offset 0): REPLAY_COUNT went from 0 to 1, expected 0 replays

  A stop given after the write of 0 is pending and is taken by a set before the end, on both releases.

reset_read
  ``rst_n`` falls 0 to 9 ``reg_clk`` cycles and then 0 to 5 ``clk`` cycles after the request of a read of
  ``PASS_COUNT`` (1, after one pass) and of ``EPOCH`` (``A5C3``), 60 resets for each. Each answer must be the
  value before the reset with ``STATUS.refused`` clear, or 0 with it set. Both releases give refused up to 3
  ``reg_clk`` and 1 ``clk`` cycles and an answer after that, and the last reset of each register falls after
  the answer. On 1.3 the 13 resets from 3 ``reg_clk`` and 2 ``clk`` cycles to 5 and 2 return 0 without
  ``refused``, for both registers::

    ERROR at 45985.300 ns: read of 30 with rst_n low 3 reg_clk and 2 clk cycles after the request, STATUS 00000002 reads 00000000, expected 00000001

bist_control
  The start comes at the update-dr edge of a scan whose ``tck`` is held low for 12 steps of one core cycle,
  against a ``CONTROL`` = 1 write that leaves at a fixed time, and a distinct event is offered in every cycle.
  The tries met offsets 5 to -6. At -1 and below the start is refused in tracking, and from 0 up the run is
  accepted, with ``PHASE`` reading ``11`` hex and ``CONTROL`` 1 during it. Every index is sent once, so the
  indices that the next pass ships must be exactly as many as ``EVENT_COUNT``, which in turn must lie between
  the events after the write's acknowledge and those after its request. On 1.3 the events of the two cycles
  after the acceptance are counted and their bits are then zeroed by the run::

    ERROR at 64729.300 ns: bist start with CONTROL 1 at offset 1: 559 events counted, 558 of them shipped by the next pass
    ERROR at 77545.300 ns: bist start with CONTROL 1 at offset 0: 566 events counted, 564 of them shipped by the next pass

  A start edge raised while ``rst_n`` is low leaves ``MBIST_STATUS`` at 0 and starts no run on both releases.

Runs already in the bench
-------------------------

The 12 plusargs lines that were in ``design.json`` were run on 1.4's RTL. Without this patch ``registers``
failed there with 4 errors, in the ``control_end`` sequence::

    ERROR at 88877.300 ns: CONTROL 1 at the end of a pass with a stop pending, release 15: 0 replays, expected 1 for a write that reaches the core by the end

That sequence gave the stop and then wrote ``CONTROL`` = 0 before the timed write of 1, and so expected the
1.3 behaviour that R-1.4-2 removes, since the write of 0 drops the pending stop. It now writes 0 first and
then gives the stop, which is the row of the table of section Phases and commands for a pass with a stop
pending and ``track_enable`` 0. The other order is judged by ``stop_drop``. With the patch all 16 lines pass
on 1.4's RTL, and the 12 older ones also pass on 1.3's.

Collisions
----------

Each run prints how often it met the exact cycle of the collisions that probes can see, counted at the banks,
the caches, the slice queues and the crossing's acknowledge. The counts below are from the runs on 1.4's RTL.

=============================================  =====================================================================
Row of section Collisions                      Run that hits its exact cycle
=============================================  =====================================================================
Event and harvest on one bitmap word in one    ``collisions``, 43 cycles (``starvation`` 99, ``workload`` 75)
cycle
Event and harvest read on one cached entry in  ``collisions``, 8 cycles, all on one entry. A slot taken by another
one cycle                                      index: ``replay`` 14 cycles, ``starvation`` 101
Two events to one word on consecutive cycles   ``collisions``, 6,973 events
A hit and an outstanding or completed miss of  ``misses``, one harvest read of an index with its request open, and
one index                                      the entry requested twice in one replay
Response with an unexpected tag or a wrong     ``misses``, 3 wrong-index and 2 stray responses
index
Register access while the core is in reset     ``registers`` (access in reset, access waiting at a reset) and
                                               ``reset_read`` (the reset across the whole read)
BIST start during traffic                      ``bist`` (refused in tracking, accepted under events),
                                               ``bist_fault`` (level held across a core reset), ``bist_control``
                                               (acceptance against a ``CONTROL`` write at offsets -6 to 5, and an
                                               edge in core reset)
Stop command during a pass                     ``replay`` and ``starvation``, one stop in a pass each;
                                               ``stop_end`` (end cycle) and ``stop_drop`` (write of 0 pending)
``CONTROL`` write in the cycle in which a       ``registers`` (``control_end``, release 15 for a pass and a replay)
pass or replay ends                            and ``stop_drop`` (offset 0)
Stop with events still queued                  ``replay``, ``starvation`` and ``workload``, one stop marker each
                                               queued behind events
``start_pass`` and ``stop`` in the other       idle, tracking, pass and a stop in replay in ``registers``; stop
phases                                         pending, stop drain and start_pass in replay in ``stop_end``
=============================================  =====================================================================

Every row has a run, so no run was added for the table alone, apart from start_pass in replay, which
``stop_end`` now gives. The rows on the cache and on misses are counted at the cache's write and lookup and at
the bench's flow-table memory, which approximates the harvest read and the outstanding miss.

Not checked
-----------

* The coverage checks of ``stop_end`` and ``bist_control`` were seen to fail with the core clock moved
  (``+period_ns=0.5`` and ``0.25``). The check that the resets of ``reset_read`` span the read was not seen to
  fail.
* The collision counts are printed, not checked, and nothing fails when a run stops meeting a row.
* The probes name the phase controller's ``phase`` and ``pass_count`` and top-level nets of the core, so a
  patch that renames them stops the bench from compiling.
* ``misses +seed=3`` and ``replay +seed=4`` repeat their runs of seed 1 cycle for cycle (18,258 and 28,846
  cycles), because the seed reaches only the bench's main process. This was not changed.
* The runs were made on the RTL only, not on 1.4's netlist, and the mutant check was not run with them. The
  runs table of the folder's README does not list this record.
