handoff_01: hand-off views and their read-back
==============================================

``make handoff`` wrote the block's hand-off views from the final layout, and
``make handoff-check`` read each of them back once. The layout was a copy of
``build/layout`` as the flow left it after ``make gds`` (``6_final.odb`` sha256
``8e905f818d17466b...``, ``6_final.def`` ``edaebd9f9bee5cab...``), with 98,826
cells and 22 macros, and its final report gave +8.9 ps of setup at the slow
corner and +6.8 ps of hold at the fast corner in ``func``. Both targets ran with
4 threads, ``make handoff`` in 97 s and ``make handoff-check`` in 12 s. Every
timing figure rests on the macros' typical-only views, so it is an estimate.

Views
-----

=============================  =====================================================================
File in ``build/handoff``      Contents
=============================  =====================================================================
``myeik_fme.odb``, ``.def``,   byte-identical copies of ``6_final.odb``, ``6_final.def`` and
``.gds``                       ``6_final.gds``
``myeik_fme.v``                netlist without taps and fill, 98,848 instances, identical to the
                               flow's ``6_final.v``
``myeik_fme_lvs.v``            netlist with supply pins, for LVS at the chip: the same instances
                               and the 10,475 tap cells, without fill
``myeik_fme_slow.spef``,       extracted parasitics for the slow and the fast corner, 101,631 nets
``myeik_fme_fast.spef``
``myeik_fme.lef``              abstract: outline, signal pins, M9 supply pins, obstructions
``myeik_fme_slow.lib``,        timing model of ``func`` at SS and at FF, one cell of 1,052 signal
``myeik_fme_fast.lib``         pins and two supply pins
``myeik_fme_<mode>.sdc``       constraints of ``func``, ``shift``, ``capture`` and ``mbist`` as they
                               apply to the final netlist
=============================  =====================================================================

The tap cells stay in the LVS netlist because they tie the wells to the
supplies. The kit's netlist gives them an empty subcircuit, and it has none at
all for the fill cells, which hold no device.

Parasitics
~~~~~~~~~~

The platform's extraction rules hold a single model (model 0), and the
extraction refuses model 1. Each corner's session therefore extracts with the
same model, so the two SPEF files carry the same wires and the corners differ
only in the Liberty views that time them. The files are not byte-identical.
Each net has the same total capacitance in both (159.0 pF over all nets), while
60 nets split their couplings differently among neighbours, by up to 0.26 fF,
and 19 nets their resistors. The flow's own ``6_final.spef`` differs from both
in the same nets by the same amounts, so this is the extraction's run-to-run
spread with its threads, not a corner. Vias take the resistances that the flow's
final extraction sets.

Abstract
~~~~~~~~

The abstract is written with every layer the block uses closed over the whole
outline, as the platform's memory views are, so that no chip wire runs through
gaps between the block's own wires. Written with the default growth of shapes
instead, the obstructions covered only 41% (M7) to 81% (M4) of the outline on
M3 to M7. One change is made afterwards by ``scripts/handoff_abstract.py``: the
writer also gives obstructions on the six threshold-voltage implant layers,
which no router reads, and these are dropped.

======================  ==================================================
Item                    Abstract
======================  ==================================================
outline                 329.184 x 207.36 um
signal pins             741 on M4 (west and east), 311 on M5 (north and
                        south), all at the outline
supply pins             VDD 84 and VSS 96 shapes on M9
obstructions            the whole outline on each of M1 to M9
======================  ==================================================

The layout has its supply pins on M9 alone, the straps under each bump's
footprint, so M8 appears only as an obstruction and the M9 obstruction also
covers the supply pins.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session that loads that corner's
libraries only, from a copy of the constraints without ``set_driving_cell``.
The model holds setup and hold tables for every timed input, early and late
clock-to-output tables, clock tree latencies and minimum periods.

==================  ================  ================
Clock pin           Minimum period,   Minimum period,
                    slow (ps)         fast (ps)
==================  ================  ================
``clk``             617.2             442.9
``reg_clk``         627.5             371.3
``tck``             1,986.7           1,622.5
==================  ================  ================

The clock tree latency of ``clk`` at zero slew is 257.8 ps early and 293.1 ps
late at SS, and 157.8 and 183.2 ps at FF.

The model writer leaves out exceptions given with ``-through`` or ``-to``. The
model therefore keeps clock-to-output arcs on ``scan_out[*]``, which the block
cuts with ``set_false_path -to``, and the chip must cut them too. The resets and
``scan_in[*]`` have setup arcs only, and ``test_mode`` and ``scan_en`` have no
arc, since ``func`` holds them constant.

Constraints
~~~~~~~~~~~

Each mode's constraints are read in a session of their own on the final
netlist, with both corners defined, and written back. The port delays name the
register nearest the mean clock arrival (2,024 delays with a reference pin in
``func``, ``capture`` and ``mbist``, 2,088 in ``shift``), and ``mbist`` lists its
44 collar select pins under case analysis. The writer names the slow library
in every ``set_driving_cell`` line (``-library
asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``), so that option must be removed
before the files are used at another corner.

Read-back
---------

Abstract and models under a top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top generated from the final netlist's ports holds the block as one
instance. A fresh session read the technology LEF, the abstract and both
models, linked the top and timed it with the block's ``func`` constraints less
their environment, at both corners.

======================================  =========================================
Check                                   Result
======================================  =========================================
ports, netlist against abstract         1,052 and 1,052, same names and directions
ports, netlist against each model       1,052 and 1,052, same names and directions
link                                    block as a macro of 1,054 pins, its
                                        Liberty cell found, no unresolved cell
constraint check                        35 inputs without input delay and 35
                                        unconstrained ends, all of them the three
                                        resets and 32 scan inputs
worst setup slack, slow and fast        +57.9 ps and +137.9 ps
worst hold slack, slow and fast         +50.0 ps and +22.4 ps
======================================  =========================================

The resets and scan inputs are bounded in the block's constraints by a maximum
delay from the pin alone, so they have no input delay at the top either.

Model against the extracted layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each corner, a fresh session timed the extracted final layout with the
model's constraints, with the port delays counted from the clock pins, zero
input delay on the sampled inputs and no clock uncertainty, which the models
leave to the chip. The sample is 13 inputs and 13 outputs from every interface.
Each input gives a setup and a hold constraint for a rising and a falling
input, read from the worst path out of the pin. Each output gives the late and
the early delay from its clock pin for each edge, with the external load of
5 fF. ``scripts/handoff_compare.py`` looks each figure up in the model at zero
slew on clock and data, and at the pin's capacitance plus 5 fF, and allows a
difference of 1 ps or 0.5%, whichever is more.

The models' clock-to-output arcs carry no derate, so that the chip can derate
them as it derates any cell, while their setup and hold tables keep the block's
derates. The outputs are therefore compared with the layout's derates removed.
With them left in, every output was about 5% apart, the derate of the
constraints.

=======  =======  ========  ==========  ====================================
Corner   Figures  Outside   Largest     Miss
                  the       difference
                  tolerance (ps)
=======  =======  ========  ==========  ====================================
slow     104      1         3.98        ``eg_tready`` setup, rising input
fast     104      0         0.40        none
=======  =======  ========  ==========  ====================================

::

    FAIL eg_tready          clk     setup  rise     -41.83     -37.84     3.98
    PASS eg_tready          clk     setup  fall     -39.40     -39.40    -0.00
    PASS evt_valid          clk     setup  rise    -128.59    -128.59     0.00
    PASS tdo                tck     max    rise     498.22     498.54     0.32

The miss stands, and ``make handoff-check`` fails on it. The model asks 3.98 ps
more setup than the layout needs, so it is pessimistic there. The worst path
from the rising ``eg_tready`` ends at the enable of the clock gate
``u_egress.clockgate$_62``. Written and timed with the derates removed, model
and layout agree exactly (-59.70 ps), so the difference lies in how the model
writer derates a clock gate's enable check. It was not traced further. All
other input figures agree within 0.01 ps, and the outputs within 0.53 ps,
which is the linear lookup between the load points of the tables.

Failing case
~~~~~~~~~~~~

``make handoff-case`` applies ``tests/cases/handoff_model_fault.sed`` to the
slow model, which sets the first setup value of a rising ``evt_valid`` to
-60 ps. The comparison fails on it, as it must::

    FAIL evt_valid          clk     setup  rise    -128.59     -60.00    68.59
    FAIL eg_tready          clk     setup  rise     -41.83     -37.84     3.98
    104 figures, 2 off or missing, largest difference 68.59 ps

Not compared
------------

The models cover ``func`` only. No model was written for ``shift``,
``capture`` or ``mbist``. The sample covers 26 of the 1,052 pins, at zero
slew, and the model's tables were not checked at other slews or loads. The
mode constraints were written, not read back into a later session. The LVS
netlist was not run through LVS, the abstract was not placed or routed in a
chip, and the GDS, DEF and database copies were compared byte for byte only.

On the final layout
-------------------

``make handoff handoff-check`` ran again on the final layout of commit f3e76f7 (``6_final.odb`` sha256
``1830dcf3a939b826...``, 94,911 cells), the layout of ``signoff_04``, in 113 s. The LEF, both models and the
wrapper read back as before (1,052 signal pins, 741 on M4 and 311 on M5, supply pins on M9, every layer
closed). The fast model agreed within 0.43 ps on all 104 figures. The slow model again asks more setup on
``eg_tready`` than the layout needs, now at both edges, and ``make handoff-check`` fails on it::

    FAIL eg_tready          clk     setup  rise     -29.19     -26.60     2.59
    FAIL eg_tready          clk     setup  fall     -28.99     -27.71     1.28
    104 figures, 2 off or missing, largest difference 2.59 ps

The failing case was not run again on this layout.
