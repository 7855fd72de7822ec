bench_01: bench runs for M-2 and the TAP reset, mutant survivors
================================================================

Two sequences were added to the bench, ``harvest_refused`` for finding M-2 of
Myeik-FME design review and ``tap_reset`` for Myeik-FME specification, section
TAP reset. The first passed on the RTL. The second found a fault of the TAP,
which has been fixed in the TAP RTL. Both sequences now run inside existing
bench runs, so that the design keeps its 12 runs. The sign-off function checks
were run again and the mutant survivors of `signoff_02 <signoff_02.rst>`_ were
judged.

harvest_refused
---------------

Events alternate on words 254 and 255 of bank 1 of slice 0 at one event a
cycle, which keeps both write-back buffer entries of the bank in use, while a
pass scans the bank. Every other word of the bank holds one entry stored
empty, so its harvest misses the cache and its flow-table request leaves
``ftm_req_index`` a fixed number of cycles after the bank grants the harvest
op. The streamed bits stay off cache macro 0, where those entries lie. Three
passes are run: without events, with events on word 254 alone, and with events
alternating on both words. The wait of each harvest op is its request spacing
less the spacing of the quiet pass. The sequence fails when no op waits past 16
cycles with two words streaming, since an urgent op that admission accepts
issues at once, and when any op waits more than 21. The reference model checks
every event and entry through the passes and the closing pass and replay.

=========================  =======================  ==========================
Pass                       Longest wait (cycles)    Ops waiting past 16
=========================  =======================  ==========================
one word streaming         16                       0 of 253
two words streaming        21                       253 of 253
=========================  =======================  ==========================

The figures were the same alone and after the starvation sequence, with
simulator seeds 1, 2 and 3 and in the sign-off's Verilator run. The wait taken
from the ports was compared once, in a copy of the bench outside the project,
with the bank's own request and grant read from inside the design: all 253
waits agreed, and that copy counted 254 ops refused when urgent, for 5 cycles
each. That probe is not kept, because the sign-off design check refuses a bench
that reaches inside the design.

tap_reset
---------

A pass under traffic is met by ``trst_n`` alone, and an IDCODE read starts at
the first rising edge of ``tck`` after the release. A first BIST run is read to
its end (7,686 cycles, no fail). A second run is met by ``trst_n`` alone for
three ``tck`` cycles while ``PHASE.bist_busy`` reads 1 before and after. Then
IDCODE is read with no instruction scan, ``MBIST_STATUS`` must read busy 1 and
zero in every other field, and ``MBIST_CTRL`` must capture 0. When the run ends,
the status must give done, no fail and the first run's cycle count, and again
400 cycles later. Five more runs, each met by ``trst_n``, capture
``MBIST_STATUS`` at 247 to 251 ``tck`` edges after the start, with the TAP's
random pauses off so that every run keeps the same edges. The captures must
straddle the end of the run, and any capture with done 1 must hold the result.
``tdo`` must read 0 from the second edge of each reset. Tracking and a closing
pass and replay follow.

On the earlier RTL the capture at edge 249, the first to see done, read done 1
with the cycle count still 0, in every seed and in both simulators::

    ERROR at 37133.100 ns: MBIST_STATUS captured 249 tck edges after the start reads 00000002, expected 1e060002
    tap_reset: 2 captures before the end of the run, 3 after
    BENCH FAIL 1 errors

In ``fme_tap`` the held fail, first failing macro and cycle count were loaded
at the edge after the synchronized done rose, while the status word showed that
done at once. A capture at that edge took the fields of before: zero after
``trst_n``, and otherwise the previous run's result. With random pauses the
same fault showed at the end of the second run with seed 1. Myeik-FME
interface, section TAP, says that these fields are valid while done reads 1.

In the fix, the TAP passes busy, done and refused through one more ``tck``
register, so that done reaches the status word on the same edge on which the
result fields are loaded. The interface now gives three to four ``tck`` cycles
for the status bits. Edge 250 is now the first capture to see done, and it
holds the result (three captures before the end of the run, two after). Every
check of the sequence passes.

Folding into existing runs
--------------------------

The sign-off design check allows 12 bench runs, and the two sequences as runs
of their own made 14. The ``starvation`` run now runs the starvation sequence
and then ``harvest_refused``, and the ``bist`` run runs the BIST sequence and
then ``tap_reset``. Between the two sequences the bench asserts ``rst_n`` for
20 cycles, waits for ``evt_ready``, clears and checks ``STATUS`` and checks that
``PHASE`` reads idle. Its traffic, flow-table and egress settings go back to
their power-on values. The reset zeroes the bitmaps and the cache, so that
every harvest op of ``harvest_refused`` misses as it does after power-on. It
also clears the done of the earlier BIST run, which the first status read of
``tap_reset`` would otherwise take as the end of its own run. Every check of
the four sequences is kept. ``make bench TEST=harvest_refused`` and
``TEST=tap_reset`` still run each sequence alone from power-on.

======================  ==============  ===========  ===============
Run                     Core cycles     Time (us)    Sign-off
======================  ==============  ===========  ===============
``starvation``          88,183          56           BENCH PASS
``bist``                101,308         65           BENCH PASS
======================  ==============  ===========  ===============

Two deliberate faults were applied to a copy of the RTL outside the project,
and the folded runs were seen to fail on them in the simulator. The patches
are kept as test cases. With the TAP fix reversed, the ``bist`` run fails at
the same capture as before (``ERROR at 49373.100 ns: MBIST_STATUS captured 249
tck edges after the start reads 00000002, expected 1e060002``). With a harvest
op turning urgent after 20 cycles instead of 16, the ``starvation`` run fails
in its ``harvest_refused`` part (``harvest op on word 1 of bank 1 waited 25
cycles with two words streaming``), and the bank's assertion fails as well.

Function checks
---------------

The sign-off command ran with ``--only lock,design,bench,mutants,coverage``
from the project's root, into an output folder outside the project. The before
column is the run before the new sequences, with 12 runs and the earlier TAP.

==================  ======================  ======================
Figure              Before                  After
==================  ======================  ======================
bench runs          12, all pass            12, all pass
design check        PASS                    PASS, 12 runs of 12
line coverage       99.6%                   99.6% (1,449 of 1,455)
branch coverage     98.9%                   98.9% (652 of 659)
mutants, all        27 of 30 (90%)          28 of 30 (93%)
mutants, control    18 of 20 (90%)          18 of 20 (90%)
RTL simulation      9.8 s                   7.9 s
wall time           5 min 56 s              6 min 1 s
==================  ======================  ======================

The RTL simulation figure is the sign-off's time for all bench runs, against a
budget of 40 s. All five checks passed. The other sign-off checks were not
run.

Survivors
---------

=====  ===============================================  =====================================================
Draw   Mutant                                           Verdict
=====  ===============================================  =====================================================
1      ``macro_addr[5]`` of bank 2 of slice 1 inverted  survives, no port behaviour
19     ``u_tap_reset_sync.release_n`` stuck at 1        killed by the ``bist`` run
26     ``!bist_active`` in the cache lookup of a        survives, no port behaviour
       harvester held at 1
97     ``miss_index`` loaded in every cycle             survives, no port behaviour
105    ``track_enable`` held at 1 in the start rule     survives, no specified port behaviour, no test
=====  ===============================================  =====================================================

Draw 1 inverts one address bit of every read and every write that the bank
makes, so it permutes the macro's words. BIST and the zeroing after a core
reset reach the macro through its collar with their own address and leave
every word at zero, and the bank then reads only words that it wrote through
the same permutation. No port shows a word's place in the macro, and the
bench's stuck-bit fault applies to every word alike.

Draw 19 leaves the TAP's synchronized reset high, so ``trst_n`` no longer
clears the held result. The ``bist`` run reads ``1e060001`` where it expects
``00000001`` after ``trst_n`` in a BIST run, and ``1e060000`` where it expects
0 in three of the captures.

Draw 26 lets a harvester's candidate reach the cache during BIST. A candidate
comes only from a bank result, which needs a harvest grant, and harvest
requests are held off by the same ``bist_active``. A run is accepted only in
the idle phase, and the phase leaves a pass or replay only once no slice is
busy, so every harvester is empty when a run starts. The zeroing after a core
reset starts with the harvesters reset. The candidate is therefore never valid
while ``bist_active`` is high.

Draw 97 loads ``miss_index`` in every cycle instead of with each allocation.
Its only reader, the reorder buffer, copies it in every cycle but stores it
into a slot only in the cycle after ``miss_valid``, when both versions hold
the index loaded with the allocation.

Draw 105 removes ``track_enable`` from the start rule, which is redundant as
long as the tracking phase implies ``track_enable``. Reading the phase
controller shows one case where it does not: a ``CONTROL`` write that reaches
the core in the very cycle in which a pass or replay ends. The phase is then
chosen from the old ``track_enable`` while the register takes the new value, so
a write of 0 leaves the phase at tracking with ``track_enable`` 0 (and a write
of 1 leaves it idle with ``track_enable`` 1). In that state the RTL ignores
``start_pass`` and the mutant starts a pass. Myeik-FME interface, section
Phases and commands, does not define this state, so no test was written for it.
This reading was not simulated.

Open
----

* The same-cycle ``CONTROL`` write at the end of a pass or replay is
  unchecked, as described for draw 105.
* The bank's assertion holds the 21-cycle bound in every bench run. The mutant
  runs read the RTL without its assertions, and there the bound is held only by
  the ``starvation`` run, for bank 1 of slice 0.
* The ``bist`` run lasts 65 us against the bench's watchdog of 80 us.
* No make target applies the two fault patches, so CI does not run them.
* ``make bench`` exits 0 when the bench prints ``BENCH FAIL``, because the
  reference model reports errors by ``$display``. Only an RTL assertion makes
  it fail. The sign-off reads the verdict line.
