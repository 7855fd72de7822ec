route_01: first routes, and macros that abut
============================================

The layouts of `cts_01 <cts_01.rst>`_ (the trial, repaired in ``func`` and
``shift``) and of the first run of `cts_02 <cts_02.rst>`_ (repaired in every
mode) were routed with ``make grt`` and ``make route`` on 8 threads, then taken
through the ECO and finish stages. Signals use M2 to M7, with a quarter of the
tracks held back in global routing. Slack after detailed routing is read on
wires extracted with the platform's rules, and rests on the macros' typical
views. The router's messages are in ``tools/logs/route_01.txt``.

Results
-------

====================================  ==============  ==============
Figure                                trial           every mode
====================================  ==============  ==============
global route: gcell edges over        68, with free   79, with free
the adjusted capacity                 tracks          tracks
setup slack at global route (ps)      +4.3            +1.4
hold slack at global route (ps)       +8.8            +7.3
detailed route: router violations     10              10
setup slack, extracted (ps)           +4.0            +0.1
hold slack, extracted (ps)            +8.4            +8.8
markers of the full rule check        2,642           2,642
wire length (mm)                      925             922
detailed route, wall time             39 s            91 s
====================================  ==============  ==============

Global routing left no gcell short of tracks, and the fullest places are the
middle band between the macro rows and the south edge by the scan pins. The
router closed every net. At global route the worst ends are the event bus
inputs::

    u_intake.pin_data[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  869.82  868.41    1.40 (MET)
    u_intake.pin_data[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  869.91  868.44    1.47 (MET)

Each of these paths holds a port buffer and two or three hold buffers,
because the input is due from the mean clock arrival and its register is
clocked early within the derates. Setup and hold on these ports pull against
each other, so the second layout kept only 0.1 ps of setup.

Macros that abut
----------------

The 10 router violations, and all 2,642 markers of the rule check after fill,
are M4 spacing between macros that touch. The floorplan starts each column
of macros where the previous one ends, rounded up to the site (0.02 um
apart), and stacks the change logs edge to edge::

    violation type: Metal Spacing
        srcs: inst:g_slice\[0\].u_slice.u_cache.g_macro\[1\].u_sram.u_macro inst:g_slice\[0\].u_slice.u_cache.g_macro\[2\].u_sram.u_macro
        bbox = (79.0900, 2.1600) - (79.1100, 86.1600) on Layer M4

The M4 supply pins of one macro run to its edge, against the obstruction of
the next. A floorplan trial with 0.8 um (two halos) between columns and 2 um
between stacked macros, run through all stages with the same settings,
routed with no violation and left no marker after fill, with +1.0 ps of
setup and +7.9 ps of hold. The floorplan's own check refuses that trial
because the stacked logs no longer touch, so the check must accept the gap
too. Until the floorplan changes, every routed layout carries these markers.

Other findings
--------------

An ECO trial on the first layout asked for 15 ps of hold. It added 8,762
buffers, raised the worst hold slack by only 0.3 ps, and left the routing
clean apart from the same 10 violations. The ECO stage works, but a hold
margin above what the earlier stages kept is costly, so it pads only real
misses.

After that ECO, ``capture`` and ``mbist``, read into the session after
``func`` and ``shift``, missed setup by 3.4 ps on an event bus input, where
``func`` met by 0.6 ps. Their input delays count from a reference pin that
``at_mean_arrival`` chose in a session with other scenes, so the same layout
reads a few picoseconds apart from one session to the next. This led to the
10 ps setup margin and to timing every mode (`cts_02 <cts_02.rst>`_).

Not run: sign-off's checks, DRC and LVS of the GDS.
