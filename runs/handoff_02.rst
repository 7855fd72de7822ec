handoff_02: hand-off views of release 1.1, and the slow model's eg_tready miss
==============================================================================

``make handoff`` wrote the hand-off views from the ECO's database (``build/eco/layout``, ``6_final.def``
sha256 ``261e49c621a05eb4``, built by ``make eco`` at commit 02e0ed6), and ``make handoff-check`` read each of
them back once, as ``handoff_01`` did for release 1.0. The views are those of ``handoff_01``, with the ECO's
eleven cells in the netlists and the timing models. Every timing figure rests on the macros' typical-only
views, so it is an estimate. Both targets and the case took 65 s with 4 threads.

Read-back
---------

The abstract, both Liberty models and the netlist agree on the 1,052 signal pins, the signal pins lie on M4
and M5 at the outline's edges, the supply pins on M9, and every layer is closed over the outline. A top built
from the final netlist links with the abstract and both models, and leaves only the 35 reset and scan inputs
without a delay. The port timing of the models against the extracted layout gave:

=======  =======  ========  ==========  ====================================
Corner   Figures  Off       Largest     Off
                            difference
                            (ps)
=======  =======  ========  ==========  ====================================
slow     104      2         2.60        ``eg_tready`` setup, rising and
                                        falling input (2.60, 1.29)
fast     104      0         0.43        none
=======  =======  ========  ==========  ====================================

::

    FAIL eg_tready          clk     setup  rise     -29.20     -26.60     2.60
    FAIL eg_tready          clk     setup  fall     -29.00     -27.71     1.29
    104 figures, 2 off or missing, largest difference 2.60 ps

So ``make handoff-check`` still fails, on the same two figures as on 1.0's final layout (2.59 and 1.28 ps). The
ECO did not touch the ``eg_tready`` paths.

The miss traced
---------------

On 1.0's first hand-off layout the worst ``eg_tready`` path ended at a clock gate's enable, and the difference
went away with the derates removed, so it was put down to the model writer's derating of that check. On the
final layouts of 1.0 and 1.1 the worst path ends at the flop ``u_egress.eg_tuser[0]``, and the cause is
another. The slow model was written again with each subset of the derates on 1.0's final layout, and the
layout's figure timed the same way:

=================================  ==============  ==============  ==========
Derates                            Layout (ps)     Model (ps)      Difference
=================================  ==============  ==============  ==========
all (the constraints' own)         -29.19          -26.60          2.59
none                               -51.84          -49.24          2.60
late only                          -42.57          -39.98          2.59
early only                         -38.46          -35.86          2.60
cells only                         -31.72          -29.12          2.60
nets only                          -49.31          -46.72          2.59
=================================  ==============  ==============  ==========

The difference does not depend on the derates, so the model writer's derating is not its cause and there is
nothing to mend in it. With the derates removed, setting the wire delay from the ``clk`` pin to the root
buffer ``clkbuf_0_clk`` (1.96 ps) to zero in the layout's timing moved the layout's figure to -49.88 ps, 0.64
ps from the model's, which points at how the model takes the clock's port net. The fast model, though, agrees
within 0.43 ps over the same wire, so that is not shown to be the cause, and the cause was not found. The
model is pessimistic for setup by these amounts at the slow corner only. The miss stays listed in the README.

Failing case
------------

``make handoff-case`` on the ECO's slow model sets the first setup value of a rising ``evt_valid`` to -60 ps,
and the comparison fails on it, as it must::

    FAIL evt_valid          clk     setup  rise    -129.98     -60.00    69.98
    FAIL eg_tready          clk     setup  rise     -29.20     -26.60     2.60
    FAIL eg_tready          clk     setup  fall     -29.00     -27.71     1.29
    104 figures, 3 off or missing, largest difference 69.98 ps
