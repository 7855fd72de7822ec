bench_06: the proof of mutant draw 28
=====================================

Draw 28 of the mutant check of release 1.4 (``runs/bench_05.rst``) holds ``!bist_active`` at 1 in
``lookup_valid`` of the harvester of slice 1 (``fme_harvester.sv:211``), so that
``lookup_valid = candidate_valid && !bist_active`` becomes ``lookup_valid = candidate_valid``. Its verdict
rested on the argument of ``runs/bench_02.rst`` (section Draw 27) and on an assertion in simulation. It is now
proved equivalent by ``make mutant-28``, and ``make mutant-28-case`` runs the failing case. Both are part of
``make mutant-proofs`` and ``make mutant-proofs-case``, which CI already runs, so CI runs them too.

The proof
---------

The two terms differ only in a cycle with a candidate while ``bist_active`` is 1. The proof shows on the
mutant that no such cycle follows a reset. Its ``lookup_valid``, which is the candidate itself, is never 1
together with ``bist_active``. In every state that the mutant core reaches, the original's term therefore has
the mutant's value. The mutant changes nothing else, so from the same reset and the same inputs the two cores
pass through the same states cycle by cycle and drive the same value on every net. This includes
``lookup_valid`` and ``lookup_index`` at the entry cache, their reader, and every port of the core.

The model (``tests/mutants/draw28_core.sv``) holds the harvester of slice 1 with the mutant, in a core of two
slices as built, beside the units that decide when a candidate can meet a BIST run. All of them come from the
source of the current release (``build/release14/source`` for 1.4):

===================================  ===========================================================
Part of the core                     In the model
===================================  ===========================================================
harvester of slice 1                 the source with the mutant, the ship stage's busy free
phase controller                     the source
BIST controller                      the source, the start level from the TAP free
four bitmap banks of slice 1         the source, with the macros as boxes of free read data and
                                     fail bits, the words read and the admission and forwarding
                                     choices free
register port, slice 0, change log,  left out, their outputs free inputs
entry cache, reorder buffer, egress
===================================  ===========================================================

The run starts with ``rst_n`` low for one cycle, after which ``rst_n`` is free, and registers without a reset
power up free. A free value only adds runs, so every run of the real core from a reset is a run of the model.
The assertions of the units are taken out (``draw28_env.patch``), since Yosys's reader takes no concurrent
assertions and the rest check their own units, and so are the harvester's (``draw28_base.patch``), as the
mutant check reads the source without them.

Twelve lemmas make the property inductive, and PDR proves them with it. They follow the argument of
``bench_02``. Every granted word holds a credit until it is dropped or released, and a harvester whose busy
register is low has nothing started or in flight. A start pulse comes with a settle count of 3, which the busy
register covers until the count runs out, so the work of a pass or replay ends only with the harvester idle.
The idle and tracking phases start nothing. A BIST run is accepted only with ``phase_idle``, so it starts with
no credit and no candidate, and it grants nothing while it lasts.

Runs
----

The targets ran on a clean clone of commit d3f3bf1 with the default ``RELEASE`` of 1.4, each alone and then
all the mutant proofs together::

    make mutant-28
    make mutant-28-case
    make -j4 mutant-proofs mutant-proofs-case

==================================  ===========================================  ======  =======
Target                              Result                                       Wall    Memory
==================================  ===========================================  ======  =======
``mutant-28``                       PASS, 13 of 13 properties (the property and  14 s    93 MB
                                    its lemmas), PDR 10.8 s
``mutant-28-case``                  FAIL as it must, the property at step 1042   73 s    607 MB
``mutant-proofs``,                  draws 97, 105 and 28 proved, and every case  56 s    -
``mutant-proofs-case``              failed as it should
==================================  ===========================================  ======  =======

The proof ends with::

    [draw28_core] summary: engine_0 (abc --keep-going pdr) returned PASS
    [draw28_core] DONE (PASS, rc=0)

The case takes ``!bist_active`` out of ``harvest_valid`` of the mutant (``draw28_case.patch``), so that the
harvester can be granted a word during a run::

    [draw28_core] summary: engine_0 (abc --keep-going pdr) returned FAIL
    [draw28_core] summary:   failed assertion harvest_core._witness_.check_3312 at draw28_core.sv:297.7-297.99 step 1040
    [draw28_core] summary:   failed assertion harvest_core._witness_.check_3312 at draw28_core.sv:297.7-297.99 step 1042
    [draw28_core] summary:   failed assertion harvest_core.no_lookup_in_bist at draw28_core.sv:229.7-229.67 step 1042
    [draw28_core] DONE (FAIL, rc=2)

The counterexample kept from the run of all targets, where the property failed at step 1043, runs the
zeroing after the reset until cycle 1031, where a BIST run is accepted in the idle phase. During the run a
``CONTROL`` write of 1 starts tracking, and a stop leads through stop drain to a replay at cycle 1036. The
replay takes a record of the change log, the harvester's request is granted at cycle 1038, a word with bits
arrives, and at cycle 1043 the candidate raises ``lookup_valid`` with ``bist_active`` still 1. Myeik-FME
interface, section Collisions, "BIST start during traffic", lets a pass or replay start during a run but no
harvest until the run ends, and the case takes that hold away. The lemma on the run (line 297) fails first,
when the grant's credit is counted. The steps move by a cycle or so between runs.

Other checks
------------

The same proof without the cut points, with only the macros free, passed in 41 s and 156 MB. It ran outside
the targets, in a copy of the clone's proof folder, with the line that cuts the wires taken out::

    sed -i '/^cutpoint w:/d' draw28_core.sby
    sby -f draw28_core.sby

Its case, run the same way before the commit on the same files, had no answer when it was stopped after 25
minutes, since PDR must then find a counterexample of more than a thousand cycles through the banks' full
logic. The targets therefore keep the cuts.

The equivalence checker was given the same units, in a model not kept in the project whose ports were the
harvester's outputs. It compared the reference with the original harvester against synthesis with the
mutant's, from a reset of one cycle with registers free, on 4 threads. It gave no answer after 861 s (exit 2), at 2.0 GB. An earlier run of it reported a difference at
``miss_index`` in the third cycle, and so did the original against its own synthesis, because synthesis had
taken the power-up value of a ship register without a reset as a constant. That verdict said nothing about
the mutant, and the run that gave no answer kept those power-up values.

Without the lemmas PDR gave no answer, on a miter of the original and the mutant harvester in the model without
cut points after 30 minutes, and on the model with its cut points after 20 minutes.

Not done
--------

* Nothing is claimed before the first core reset, where the state is free, as for draws 97 and 105.
* The miter of the two harvesters was not run again with the lemmas. The property on the mutant and the
  induction over cycles above stand for it.
* The proof ran on release 1.4's source only. The harvester is the same file in every release, but the phase
  controllers of 1.0 to 1.3 were not tried.
* Draw 2 still rests on reading the bank, the collar and the BIST controller (``bench_02``, section Draw 1).
* The sign-off's mutant check was not run again. Its figures of ``bench_05`` (28 of 30, 18 of 20) still count
  draw 28 as a survivor, since the check does not read this proof.
