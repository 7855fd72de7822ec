bench_03: the proofs of mutant draws 97 and 105 in the repository
==================================================================

``runs/bench_02.rst`` gave draws 97 and 105 of the current mutant draw the verdict *equivalent*, on proofs
that ran outside the project. ``make mutant-proofs`` now runs them from the repository, and
``make mutant-proofs-case`` runs their failing cases; CI runs both beside the flow (``ci.mk``). Each mutant
is a patch (``tests/mutants/draw97.patch``, ``draw105.patch``) on a copy of the current source, after a
patch that takes the module's own assertions out, as the mutant check reads the source without them. A
patch that no longer applies, or a copy that the mutant leaves unchanged, fails the target.

Both targets ran side by side on the tree of commit 8dccdd5 (``make -j4 mutant-proofs mutant-proofs-case``),
and again in the clean CI run of that commit (``runs/ci_04.rst``), with the same verdicts:

=========================================  ===============================  ==================================
Check                                      Proof (must pass)                Case (must fail)
=========================================  ===============================  ==================================
draw 97: miter of ``fme_harvester_ship``   PASS, every output in every      FAIL at step 2 with ``miss_index``
(two slices, slice 0) with and without     cycle and ``miss_index`` with    compared in every cycle
the mutant, PDR of the open model checker  ``miss_valid``, about 8 s
draw 105: equivalence checker on the       EQUIVALENT (exit 0), registers   NOT-EQUIVALENT (exit 1) on release
phase controller of the patched source     free, from a reset of one cycle  1.0's controller with the mutant
(two slices) against synthesis of the
mutant
=========================================  ===============================  ==================================

Draw 97 uses the open model checker because the equivalence checker, which must then compare ``miss_index``
masked by ``miss_valid``, gave no answer after 260 s on this comparison (``runs/bench_02.rst``). Draw 105
uses the equivalence checker, which answers in about a second.

The arguments for both verdicts are those of ``runs/bench_02.rst``, sections Draw 97 and Draw 105. Not
brought in: the induction that tracking implies ``track_enable`` and the miter of draw 105 in the open model
checker, which the equivalence proof makes unneeded, and the assertion that stands for draw 27, which rests
on simulation, not on a proof.
