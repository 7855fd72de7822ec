bench_02: mutant survivors of release 1.2
=========================================

Release 1.2 is signed off on the patched source of the ECO, which ``make eco-source`` writes to
``build/eco/source``. The mutant check of its configuration, ``signoff/myeik_fme_1_2.toml``, was run again at
commit 722d62b and its four survivors were judged against that source. None of them can be shown at a port
under inputs that Myeik-FME interface allows, so no extra bench was written. Draws 97 and 105 were proved
equivalent at the boundary of their modules, and draw 27 was checked by an assertion in every bench run.

Mutant check
------------

The check ran from the project's root into an output folder outside the project::

    signoff run signoff/myeik_fme_1_2.toml --only mutants --out OUT

It passed in 4 min 31 s of wall time (269 s for the check itself), with at most 2.0 GB resident and about five
cores busy on average, since no ``-j`` was given::

    PASS  mutants      2 of 2 items passed, 269 s
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The draw is the one the configuration lists. For each survivor the sign-off's own proof over the whole design
and its analysis for setting a mutant aside both ended without an answer, so none of the four was replaced or
set aside.

=====  ===================================================  ==================================================
Draw   Mutant                                               Verdict
=====  ===================================================  ==================================================
1      ``macro_addr[5]`` of bank 2 of slice 1 inverted at   survives, no port behaviour
       its flop (``fme_bitmap_bank.sv:174``)
27     ``!bist_active`` held at 1 in ``lookup_valid`` of    survives, no port behaviour, checked by an
       the harvester of slice 1 (``fme_harvester.sv:211``)  assertion in all 12 runs
97     ``miss_index`` of the harvester of slice 0 loaded    survives, equivalent at the reorder buffer, proved
       in every cycle (``fme_harvester_ship.sv:132``)
105    ``track_enable`` held at 1 in the start rule of the  survives, equivalent since the ECO, proved
       phase controller (``fme_phase_ctrl.sv:170``)
=====  ===================================================  ==================================================

Draw 26 of `bench_01 <bench_01.rst>`_ changed the same expression as draw 27 here, line 211 of the
harvester. In this draw number 25 is a mutant of the ECO's new ``track_next`` (caught by ``workload``) and
number 26 one of the bank's ``harvest_scan`` (caught).

============  ==================================  ==========================================
Draw          bench_01 (RTL before the ECO)       This run (patched source)
============  ==================================  ==========================================
1             survives, no port behaviour         survives, no port behaviour
26, now 27    survives, no port behaviour         survives, no port behaviour
97            survives, no port behaviour         survives, proved equivalent
105           survives, no specified behaviour    survives, proved equivalent
============  ==================================  ==========================================

Draw 1
------

The mutant inverts bit 5 of the address register at the bank's macro pins, so every functional read and write
of macro 6 goes to the word 32 places away and the bank sees a fixed permutation of its words. The BIST and the
zeroing after a core reset reach the macro through its collar with their own address, after that register.
Both write every word before they read any (March C- starts with ``up(w0)``), and both leave every word at
zero. A word that the bank wrote through the permutation is therefore only ever read back through it, and a
word that the BIST or the zeroing wrote holds 0 at both places. The bench's stuck bit acts on every word of a
macro alike, and no port gives a word's place in the macro. Note that this is the kind of mutant that the
sign-off may set aside (one address bit inverted at every access of a RAM), but here the BIST's accesses keep
their address and the analysis did not finish.

Draw 27
-------

``lookup_valid = candidate_valid && !bist_active`` becomes ``candidate_valid``, which differs only in a cycle
with a candidate while a BIST run or the zeroing is active. That cycle does not occur:

* A candidate comes only from a bank result, which needs a harvest grant, and ``harvest_valid`` is held low
  by the same ``bist_active``.
* The zeroing starts with the harvesters in reset, because both follow ``rst_n``.
* A run is accepted only while ``phase_idle`` is 1, a register that holds whether the phase was idle in the
  cycle before with no ``CONTROL`` write of 1 arriving. The phase reaches idle from a pass or replay only
  after ``work_done``, which needs every slice's busy low, and ``busy`` of a harvester holds while it has a
  request, an op in flight, a candidate, a cache lookup or a miss open. Tracking starts no harvest.
* A pass started during the run waits at ``harvest_valid`` until ``bist_active`` falls (Myeik-FME interface,
  section Collisions, "BIST start during traffic").

The argument spans the phase controller, the BIST controller, the harvesters and the banks, which is too much
for a proof here. Instead ``assert (!(candidate_valid && bist_active))`` was added to the harvester's checks in
a copy of the patched source outside the project, and the 12 bench runs were simulated on it with ``make
bench`` and that copy's design description. All 12 printed BENCH PASS with no failed assertion, in 31 s. The
same copy with ``!bist_active`` taken out of ``harvest_valid`` fails the ``bist`` run, with 22,516 failed
assertions in both harvesters and BENCH FAIL with 201 errors of the bench's own checks, so the assertion is
reached when a harvest is requested during a run.

Draw 97
-------

The mutant affects ``miss_index`` only, and ``slot_index`` keeps its enable. ``miss_valid`` and
``miss_index`` are loaded at the same edge in both versions, so in every cycle with ``miss_valid`` the two
hold the index of the allocation. The reorder buffer, the only reader, takes ``miss_index`` into
``arrive_index`` in every cycle but writes it into ``requested_index`` only with ``arrive_valid``, the copy
of ``miss_valid`` from the same edge, and nothing else reads ``arrive_index``.

This was proved on a miter of two copies of ``fme_harvester_ship`` (two slices, slice 0), with and without
the mutant, on shared inputs, from a start of zeros with ``rst_n`` low in the first cycle. Every other output
must agree in every cycle and ``miss_index`` in every cycle with ``miss_valid``. The proof used Yosys and
ABC's PDR through SymbiYosys and passed in 8.8 s. Comparing ``miss_index`` in every cycle fails at step 2, as
it must. The equivalence checker, run on the reference of the module against synthesis of the mutant with
``miss_index`` masked by ``miss_valid``, gave no answer after 260 s (exit 2), so the PDR proof stands in for it.
Unmasked, it reports a difference in 1.4 s.

Draw 105
--------

Before the ECO a ``CONTROL`` write that reached the core in the cycle a pass or replay ended set
``track_enable`` to the new value while the phase was chosen from the old one, which left the phase at
tracking with ``track_enable`` 0. The ECO chooses the phase from ``track_next``, the value written, and the
register takes the same value at the same edge. Myeik-FME interface, section Phases and commands, requires
that ``PHASE`` and ``CONTROL.track_enable`` agree once both have acted.

Tracking therefore implies ``track_enable``, by induction over one cycle. The reset gives idle with
``track_enable`` 0. Idle goes to tracking only on a ``CONTROL`` write of 1, which sets the register. Tracking
stays tracking only without a write of 0. The end of a pass or replay goes to tracking only with
``track_next`` 1, which is the register's next value. The term that the mutant removes from ``take_start``
is then 1 whenever ``phase == PHASE_TRACKING`` is, and the mutant changes nothing.

=====================================================  =======================  ==============================
Check, on the phase controller (two slices)            Patched source           Controller of release 1.0
=====================================================  =======================  ==============================
equivalence of the controller with and without the     equivalent, 1.1 s        differs, 2.5 s
mutant, from a reset of one cycle, registers unpaired
miter of the two, every output in every cycle          passed, 17 s             fails at step 16
(SymbiYosys, PDR)
tracking implies ``track_enable`` (SymbiYosys)         proved by induction at   fails at step 14 (PDR)
                                                       depth 2, 0.4 s
=====================================================  =======================  ==============================

The equivalence check compared the reference of the patched controller with synthesis of the mutant
controller, and its certificate was checked. The miter's counterexample on release 1.0's controller is the
case of bench_01: a ``CONTROL`` write of 0 in the cycle a replay ends leaves tracking with ``track_enable`` 0,
and a ``start_pass`` two cycles later moves the mutant to pass while the controller stays in tracking. The
controller's three handshake assertions were taken out of the copies, as the mutant check reads the RTL
without them. The sign-off's runs of draw 105 include ``registers``, which holds the ``control_end`` sequence
of `eco_01 <eco_01.rst>`_, and it passed with the mutant on.

Not done
--------

* No extra bench was written and no mutant check ran with one, because no survivor has port behaviour.
  An ``[[extra_bench]]`` would count for both checks but not at a release, so the release figures stay at 28
  of 30 and 18 of 20 in any case.
* The proofs, the assertion and the fault copies lie outside the project and are not run by CI.
* Draw 27 rests on the argument above and on simulation, not on a proof.
* Draw 1 was judged by reading the bank, the collar and the BIST controller, without a run of its own.
