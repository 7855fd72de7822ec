bench_05: mutant survivors of release 1.4
=========================================

Release 1.4 is signed off on the source that ``make release14-source`` writes to ``build/release14/source``:
1.1's patched copy with 1.4's RTL and bench patches. The mutant check of its configuration,
``signoff/myeik_fme_1_4.toml``, ran at commit 2d9a27b with the bench of ``bench_04``::

    signoff run signoff/myeik_fme_1_4.toml --only mutants --out build/signoff_mut14

It passed in 328 s::

    PASS  mutants      2 of 2 items passed, 328 s
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The whole sign-off run ``signoff_08`` drew the same mutants with the same verdicts.

The draw
--------

1.4's RTL adds expressions that the draw reaches: its number 1 is now ``pass_over`` inverted in the new end
term of ``take_stop``, caught by ``replay``, so the first two survivors of ``bench_02`` moved up by one. The
four survivors are the mutants that ``bench_02`` judged, in modules that 1.4 left as they were, apart from
the phase controller, whose start rule the fix does not touch. The column Before gives each one's number in
``bench_02``:

=====  ===================================================  ======  ==================================================
Draw   Mutant                                               Before  Verdict
=====  ===================================================  ======  ==================================================
2      ``macro_addr[5]`` of bank 2 of slice 1 inverted at   1       survives, no port behaviour (``bench_02``)
       its flop (``fme_bitmap_bank.sv:174``)
28     ``!bist_active`` held at 1 in ``lookup_valid`` of    27      survives, no port behaviour, checked by an
       the harvester of slice 1 (``fme_harvester.sv:211``)          assertion in every run (``bench_02``)
97     ``miss_index`` of the harvester of slice 0 loaded    97      survives, equivalent at the reorder buffer, proved
       in every cycle (``fme_harvester_ship.sv:132``)               by ``make mutant-97``
105    ``track_enable`` held at 1 in the start rule of the  105     survives, equivalent, proved on 1.4's controller
       phase controller (``fme_phase_ctrl.sv:170``)                 by ``make mutant-105 RELEASE=1.4``
=====  ===================================================  ======  ==================================================

Draw 105 was proved again on 1.4's controller, since 1.4 changed the phase rules around it. With the fix the
tracking phase still implies ``track_enable`` = 1: a write that clears it leaves tracking at once, and a pass
or replay ends in tracking only with ``track_next`` = 1. The proof reads 1.4's controller since the commit
that made ``mutant-105`` follow ``RELEASE`` (``EQUIVALENT``, and ``NOT-EQUIVALENT`` on 1.0's controller, as
its failing case must). Its patch lost its context lines, since the lines after ``take_start`` differ
between releases. Draw 97's module is the same file in every release.

None of the four can be shown at a port under inputs that the interface allows, so no bench run was added.
Draw 28 rests, as in ``bench_02``, on an argument and on simulation, not on a proof.
