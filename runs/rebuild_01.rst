rebuild_01: earlier releases and 1.6's last stages rebuilt after release 1.6
===========================================================================

Each layout below was built from committed files alone, in a fresh clone with an empty build folder unless
its section below says otherwise, and its ``6_final.def`` compared by sha256 with the one that the reference
records.

==========  ===============================  ==========  ====================  ====================  =======
Release     Command                          Commit      ``6_final.def``       Reference             Wall
==========  ===============================  ==========  ====================  ====================  =======
1.2         ``make release14 RELEASE=1.4``   9f2bd18     ``8c45dbff99c4dcea``  ``release_1_2``       23.7 min
1.3         (same make)                      9f2bd18     ``b060c7ecd8155dbc``  ``release_1_3``       (same)
1.4         (same make)                      9f2bd18     ``b0c6628944fc63f8``  ``release_1_4``       (same)
1.5         ``make release15 RELEASE=1.5``   9f2bd18     ``9a703fbe45e62357``  ``signoff_09``        32.5 min
1.6         the trim to GDS, see below       4ecc15d     ``2a04d7a19b53cf30``  ``handoff_07``        17.9 min
==========  ===============================  ==========  ====================  ====================  =======

Every layout came out bit for bit like the one its reference records (1.5, set aside, has no release run).
Between the release commit of 1.6, c5144e0, and 9f2bd18, the files other than documents changed in the default
of ``RELEASE`` (``eco.mk``), which each command names, and in targets that these builds do not run
(``mutants.mk``, ``flow/handoff.mk``, ``flow/handoff_probe.tcl``).

Release 1.5
-----------

The make built 1.5's patched source, synthesis, workload activity and new base layout to GDS; its
``6_final.def`` is the one that ``signoff_09`` signed off, the layout of trial H in ``respin_01``. The wall
time in the table is the second attempt's, from the clock tree stage on; the first had taken 9.7 minutes to
that stage. Its largest session took 21.3 GB.

The first attempt ran beside the make of 1.2 to 1.4, and the kernel stopped it for want of memory in its
clock tree stage, whose session had reached 20.8 GB; the make of 1.2 to 1.4 went on and passed. The second
attempt ran alone in the same clone and build folder, where the stages up to the spares had been built at the
same commit.

Release 1.6, from the trim
--------------------------

Commit 4ecc15d ends the event bus trim and the hold margin stage at the first round that changes no cell,
since a round after it reads the same wires. The two files, byte for byte as then committed, were copied into
the clone of ``ci_07`` (commit 5421f1d, whose layout is the released one) and ``make --eval='t: ; $(MAKE) -j1
release15-stage R15_STAGE=gds $(R16_AS_R15)' t`` redid the trim, the margin stage, finishing and GDS. The trim
ran two rounds (56 cells changed, then none) and the margin stage two (2 hold cells, then none, with
``pin_data[28]`` left at 5.948 ps by OpenROAD's reading, as before). The third readings that they no longer
make took 1.9 minutes in the release build (the trim) and 3.6 minutes in ``ci_07`` (the margin stage). The
four stages took 17.9 minutes with the machine otherwise idle, and their largest session 13.2 GB.

A first version of the change, which judged a margin round by the nets it routed again, stopped after the
first round although that round had added two hold cells: the nets of new cells hold no wires to destroy, so
the count was 0. Its DEF still came out the same, since the second round adds nothing on this layout, but it
read too little, and the stage now counts added, changed and moved cells.
