spares_02: the clock leaf rule of the spare check on releases 1.3 and 1.4
=========================================================================

Release 1.5 places its spares before the clock tree, and its spare check holds a second rule (Myeik-FME
specification, section Release 1.5): every cluster lies within 40 um of a free-running ``clk`` leaf, or its
spare registers are already clocked by one. ``scripts/check_spares.py`` applies the rule when it is given a
clock port and the function-mode constraints::

    python3 scripts/check_spares.py DEF --table flow/release13/spares.txt --lef LEFS \
        [--list SPARE_LIST] --clock-leaves clk --sdc constraints/func.sdc

Without ``--clock-leaves`` the check is the one of ``spares_01`` and ``eco_02``. The runs below were made at
commit 9556010 on 1.3's ``6_final.def`` (sha256 ``b060c7ecd8155dbc``) and 1.4's (sha256
``b0c6628944fc63f8``), with the outputs written to ``build/sparecheck``.

The rule
--------

The check reads the DEF alone and defines the terms as the spare list does:

* A leaf of ``clk`` is a net reached from the ``clk`` port through buffers and inverters only, driven by a
  cell, whose every load is a flip-flop clock pin. A clock gate ends a branch, and so does any other cell.
* A leaf is free-running when none of its registers is a port register. A port register is one that a block
  input reaches, or that reaches a block output, through combinational cells. The clock inputs and the inputs
  that ``constraints/func.sdc`` holds by case analysis (``scan_en``, ``test_mode``) are left out, as in the
  timer's fanout search. Constants are not carried through gates.
* A cluster is measured from its centre, the centroid of its cells' centres, to the centre of the cell that
  drives the leaf, by Manhattan distance. The limit is the spare table's ``distance_um`` (40 um).
* A cluster is clocked when every spare register in it has its ``CLK`` pin on a net of the ``clk`` tree
  with no clock gate between it and the port. In 1.3 and 1.4 the spare registers' clocks are tied high, so
  no cluster is clocked.

On 1.4 the check finds 224 ``clk`` leaves below no clock gate, and 65 of them carry no port register. These
65 are the same nets as the ``clk`` leaves that the spare list of ``handoff_05`` counts as free-running. The
spare list takes the centroid of the cells' origins, so its distances differ from the check's by at most
0.34 um, and the same clusters fail.

Results
-------

The rule fails on both layouts with the same 21 clusters and the same figures, as 1.4's fix moved no cell
and took no spare register. From the check's report on 1.4 (``make spare-leaf-case``)::

    clk leaves below no clock gate: 224, of which 65 carry no port register and count as free-running (held inputs scan_en test_mode)
    clusters: nearest free-running clk leaf 1.5 to 99.8 um (median 29.7), rule 40 um; clusters with every spare register on an ungated clk net: 0
    clusters without a free-running clk leaf within the rule: 21 of 52 (05, 10, 13, 15, 16, 20, 23, 24, 28, 32, 33, 34, 36, 38, 39, 41, 42, 43, 46, 48, 50)
    FAIL spares: cluster 05 lies 55.2 um from the nearest free-running clk leaf (clknet_leaf_257_clk), over 40 um, and its spare registers are not on an ungated clk net

=======  ========================  ===============
Cluster  Nearest free-running      Distance (um)
         ``clk`` leaf
=======  ========================  ===============
05       ``clknet_leaf_257_clk``   55.2
10       ``clknet_leaf_210_clk``   47.1
13       ``clknet_leaf_210_clk``   89.2
15       ``clknet_leaf_255_clk``   40.7
16       ``clknet_leaf_373_clk``   62.0
20       ``clknet_leaf_315_clk``   45.4
23       ``clknet_leaf_334_clk``   57.5
24       ``clknet_leaf_257_clk``   70.4
28       ``clknet_leaf_373_clk``   99.8
32       ``clknet_leaf_257_clk``   93.3
33       ``clknet_leaf_380_clk``   54.1
34       ``clknet_leaf_373_clk``   88.9
36       ``clknet_leaf_373_clk``   53.7
38       ``clknet_leaf_351_clk``   47.1
39       ``clknet_leaf_345_clk``   41.2
41       ``clknet_leaf_315_clk``   62.0
42       ``clknet_leaf_257_clk``   97.0
43       ``clknet_leaf_257_clk``   68.3
46       ``clknet_leaf_257_clk``   43.2
48       ``clknet_leaf_230_clk``   44.1
50       ``clknet_leaf_373_clk``   94.2
=======  ========================  ===============

``handoff_05`` and the specification give 16 clusters. The spare list counts every leaf below no clock gate,
whatever its clock, so its 70 free-running leaves include four ``tck`` leaves and one ``reg_clk`` leaf.
Clusters 20, 24, 32, 42 and 43 have one of these within 40 um and no ``clk`` leaf, which makes 21 with
``clk`` alone. A register of the ``clk`` domain cannot join a ``tck`` or ``reg_clk`` leaf, so the spare list
of 1.3 and 1.4 names leaves among each cluster's nearest that a fix in the ``clk`` domain cannot use.

The port registers decide most of the result. With all 224 leaves below no clock gate, three clusters
would fail (05 at 46.2 um, 38 at 47.1 um and 39 at 41.2 um). This count was made on 1.4 with the check's
own functions from a script outside the repository.

Without the option the earlier targets pass as before, and their reports are the same, line for line, as
those that the check wrote before the change:

=============================  ========================  ===================================
Target                         Layout                    Result
=============================  ========================  ===================================
``make release13-spares``      1.3                       PASS, report unchanged
``make release14-spares``      1.4 with its spare list   PASS, report unchanged
``make spare-check-case``      1.2                       fails as it must
``make spare-list-case``       1.4 with a bad list       fails as it must
``make spare-leaf-case``       1.4 with its spare list   fails as it must, 21 FAIL lines, all
                                                         of the leaf rule
=============================  ========================  ===================================

``make release14-spares`` and both cases on 1.4 were run with ``R14_SPARES_DIR=build/sparecheck/spares14``.
The second run of ``make release13-spares`` was made in a working tree whose ``flow/finish.tcl`` and
``scripts/spare_plan.py`` held uncommitted edits. It remade 1.3's spare plan and finishing stage, and the
final DEF came out the same (sha256 ``b060c7ecd8155dbc``). Release 1.4's layout now predates its base, so
the next build of 1.4's layout will rerun its ECO.

Where the rule passes
---------------------

Neither layout holds a clocked spare register, so the pass side of the rule was tried on edited copies of
1.4's DEF, with the moved registers marked used in a copy of its spare list. The copies were made by a
script in ``build/sparecheck`` and are not kept in the repository:

=====================================================  ====================================
Edit                                                   Result
=====================================================  ====================================
all 104 spare registers on ``clknet_leaf_176_clk``     PASS, 52 clusters clocked
all 104 on a leaf below a clock gate                   21 clusters fail, none clocked
one register of cluster 05 on ``clknet_leaf_176_clk``  21 clusters fail
both registers of cluster 05 on it                     20 clusters fail, cluster 05 clocked
=====================================================  ====================================

The check also fails on a port that is not in the DEF and on constraints with no case analysis, and it stops
with a usage error when ``--clock-leaves`` is given without ``--sdc``.

Not run
-------

Release 1.5 has no layout yet, so the rule has not been run where it must pass. The check measures distance
alone. The slew and arrival terms of the leaf rule in section Spare registers of the specification are still
applied only when a fix uses a leaf. The spare list and ``scripts/spare_leaves.tcl`` are unchanged and still
list ``tck`` and ``reg_clk`` leaves. The check does not carry case-analysis constants through gates. On 1.4
this made no difference to the set of leaves, but it was not checked on any other netlist.
