handoff_06: hand-off views of release 1.5
=========================================

``make handoff RELEASE=1.5 HANDOFF_DIR=build/handoff15`` wrote the hand-off views from release 1.5's database
(``build/release15/layout``, ``6_final.def`` sha256 ``9a703fbe45e62357``, built by ``make release15`` at commit
6b84d32 with a clean working tree) in 76 s. ``make handoff-check`` read each view back once and failed on one
input port, ``make handoff-case`` ran its failing case, and ``make handoff-spares`` wrote the spare list, each
with ``RELEASE=1.5 HANDOFF_DIR=build/handoff15``. Each corner's timing model was written in a session of its
own, from constraints without driving cells. Every timing figure rests on the macros' typical-only views, so
it is an estimate.

Read-back
---------

The abstract, both Liberty models and the netlist agree on the 1,052 signal pins: 741 shapes on M4 and 311 on
M5 at the edges of the 329.184 x 207.36 um outline, and the supply pins on M9 (84 VDD and 96 VSS shapes), with
every layer from M1 to M9 closed over the outline. A top built from the final netlist links with the abstract
and both models, and leaves only the 35 reset and scan inputs without a delay. The port timing of the models
against the extracted layout gave the figures below. The 1.4 columns are from the read-back of 1.4's views
described under the abstract, and equal those of ``handoff_05``.

=======  =======  ===  ==========  ===========  ==========
Corner   Figures  Off  Largest     Off in 1.4   Largest in
                       difference               1.4 (ps)
                       (ps)
=======  =======  ===  ==========  ===========  ==========
slow     104      2    3.42        0            0.79
fast     104      1    1.47        0            0.46
=======  =======  ===  ==========  ===========  ==========

``make handoff-check`` failed in 13 s. Every miss is the setup of ``eg_tready``, and the tolerance is 1 ps or
0.5%, whichever is more::

    corner slow
    FAIL eg_tready          clk     setup  rise     -21.64     -19.94     1.70
    FAIL eg_tready          clk     setup  fall     -22.53     -19.11     3.42
    104 figures, 2 off or missing, largest difference 3.42 ps
    corner fast
    PASS eg_tready          clk     setup  rise     -12.66     -11.85     0.81
    FAIL eg_tready          clk     setup  fall     -13.72     -12.25     1.47
    104 figures, 1 off or missing, largest difference 1.47 ps

The other 101 figures at SS lie within 0.54 ps of the layout and the other 103 at FF within 0.81 ps. In each
miss the model asks for more setup than the layout needs, so it errs on the safe side for the chip. A session
with the check's inputs at SS reported the worst setup paths from ``eg_tready``. The figure of the check is
the arrival less the required time plus the period (202.69 - 864.32 + 640 = -21.63 ps)::

     1    1.81    0.00    0.00    0.00 ^ eg_tready (in)
     2    3.32   18.81   27.10   27.10 ^ port_buffer_eg_tready15124/Y (BUFx4_ASAP7_75t_L)
     4    7.11   46.13   43.30   70.40 ^ u_egress._15501_/Y (AND3x2_ASAP7_75t_SL)
                 18.40    0.06  202.69 ^ u_egress.flush_wait[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                        247.42  887.42   clock network delay (propagated)
                        -23.09  864.32   library setup time
                                661.64   slack (MET)

The next two endpoints from a rising ``eg_tready``, ``u_egress.flush_done`` and ``u_egress.flush_wait[0]``,
come 2.5 and 3.6 ps later. No path in that report gives the model's -19.94 ps. On 1.4's views the model and
the layout agree exactly on this port (setup -14.83 and -15.36 ps at SS, -15.43 and -17.37 ps at FF, 0.00 ps
apart), so the difference came with 1.5's layout. Its cause was not traced. The views are therefore not
accepted by their own check, and ``eg_tready`` stays listed as a miss.

``make handoff-case`` raised the first setup value of a rising ``evt_valid`` in the slow model, and the
comparison failed on it, as it must (104 figures, 3 off, 69.86 ps, in 4 s). The other two lines off are the
misses of ``eg_tready`` above.

The abstract
------------

No make target compares two releases' abstracts, so the LEF files were compared with ``cmp``. Release 1.4's
layout could not be rebuilt in this tree, because ``make release14`` stopped in release 1.2's ECO stage
(``build/release12/layout/5_3_eco.odb``) when its process was killed. A second checkout at commit 84851ec,
running the whole sign-off of 1.5, had rebuilt it with ``6_final.def`` sha256 ``b0c6628944fc63f8``, the file
of ``handoff_05`` bit for bit. Release 1.4's views were written from that layout folder, read only, into
``build/handoff14`` (``make handoff RELEASE=1.4 HANDOFF_DIR=build/handoff14
FINAL_DIR=<checkout>/build/release14/layout``, 67 s), and ``make handoff-check`` on them passed with the
figures of ``handoff_05``.

``cmp build/handoff14/myeik_fme.lef build/handoff15/myeik_fme.lef`` found no difference, and neither did the
comparison of the two abstracts as written before the implant layers are dropped (``myeik_fme_raw.lef``).
Both LEF files have the sha256 ``d6a30791776bb923``, the value of 1.1 to 1.4:

===================  ===========================================  =======================
Item                 Release 1.4 and 1.5                          Difference
===================  ===========================================  =======================
size                 329.184 x 207.36 um                          none
signal pins          741 on M4, 311 on M5, at the outline         none, pin for pin
supply pins          VDD 84 and VSS 96 shapes on M9               none
obstructions         the whole outline on each of M1 to M9        none
implant layers       dropped from the abstract                    none
===================  ===========================================  =======================

The 1,052 signal pins also have the name, layer and rectangle of the pin table ``flow/release12/pins.txt``,
which the layouts of 1.2 and 1.5 read through 1.2's settings. The abstract that chip integration holds
therefore stays valid. The Liberty models, the netlists, the SPEF, the GDS and the mode SDCs are new.

Spare list
----------

``myeik_fme_spares.txt`` lists the 1,275 spare and tie cells of the 51 clusters with their master, origin,
state and nets, and the three free-running leaves nearest each cluster with their sinks, arrival and slew at
SS and FF, each read in a session of one corner (16 s)::

    spare list: 1275 cells in 51 clusters, 0 of them used, 88 free-running leaves, written to build/handoff15/myeik_fme_spares.txt

Every cell is marked ``free``. The spare check of ``make release15-spares`` was run directly with ``--list
build/handoff15/myeik_fme_spares.txt`` added, so that nothing was written into the layout folder, and it
passed::

    spares used: 0
    clk leaves below no clock gate: 253, of which 82 carry no port register and count as free-running (held inputs scan_en test_mode)
    clusters: nearest free-running clk leaf 0.1 to 39.9 um (median 7.9), rule 40 um; clusters with every spare register on an ungated clk net: 15
    clusters without a free-running clk leaf within the rule: 0 of 51

==================================  ===============  ===========================
Item                                1.4              1.5
==================================  ===============  ===========================
clusters                            52               51
spare and tie cells                 1,300            1,275
spares used                         6                0
spare registers                     104, all tied    102, 30 on their cluster's
                                                     ``clk`` leaf, 72 tied
free-running leaves in the list     70               88
nearest listed leaf driver from a   1.1 to 94.2 um   0.2 to 39.8 um
cluster centre
clusters with none within 40 um     16               0
==================================  ===============  ===========================

The list counts ``tck`` leaves among its free-running leaves, and 2 of its 75 distinct listed leaf nets are
``tck`` leaves. The spare check counts ``clk`` leaves alone. The 30 clocked spare registers are those of the
15 clusters whose registers the clock tree stage joined to a ``clk`` leaf of their own
(``clknet_spare_c04`` for cluster 4). The spare check takes them as free, and the list marks them free.

Not run
-------

* Release 1.4's views were written from a layout built in another checkout, not from ``build/release14`` of
  this tree. Its final DEF matches 1.4's bit for bit, and its other files were not compared.
* The cause of the setup difference on ``eg_tready`` was not traced, and ``make handoff-check`` fails on it.
* No top was built from the views beyond the read-back.
* The runs table of the folder's README does not list this record.
