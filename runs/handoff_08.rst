handoff_08: where the slow model's setup of ``eg_tready`` parts from the layout
==============================================================================

``make handoff-check`` fails on release 1.6's hand-off views (``handoff_07``) on the setup of ``eg_tready``
alone: at SS the model asks for 1.14 ps more on the rising edge and 7.71 ps more on the falling edge than the
extracted layout needs. This record traces where that comes from. ``make handoff-probe RELEASE=1.6
HANDOFF_DIR=build/handoff16`` (``flow/handoff_probe.tcl``, defaults ``PROBE_PORT=eg_tready`` and
``PROBE_CORNER=slow``) ran at commit 9f2bd18 on the views of ``handoff_07`` in the clone of the release run
(``6_final.def`` sha256 ``2a04d7a19b53cf30``). Each variant is a session of one corner; it took 25 s in all.

The layout's ends
-----------------

The layout, timed as the read-back times it (zero input delay, no uncertainty, the block's derates), has 145
setup ends from ``eg_tready``. The worst rising one is a clock gate's enable and the worst falling one a scan
flop's data pin (figure = arrival - required + the capture edge, in ps)::

    probe ends slow eg_tready rise: 145 ends
      -60.675  u_egress.clockgate$_67/ENA
      -60.794  u_egress.clockgate$_66/ENA
    probe ends slow eg_tready fall: 145 ends
      -51.662  u_egress.eg_tuser[3]$_DFFE_PP_/D
      -57.007  u_egress.eg_tuser[21]$_DFFE_PP_/D

Without the derates the same ends lead, at -78.664 and -76.585 ps, and without the case analysis of
``scan_en`` and ``test_mode`` every figure is as with it. Neither variant comes near the model's -59.53 and
-43.95 ps.

The path to ``eg_tuser[3]`` runs through the port buffer, an AO21, two hold buffers, an inverter, an AND2 and
an OA332 into the D pin of an SDFHx1 (``report_checks`` in a one-off session outside the repository): 208.76 ps
of data against a capture clock at 924.66 ps and 24.24 ps of library setup on the falling edge, and 203.13 ps
against 16.63 ps on the rising edge, which gives -64.90 ps there.

The model written again
-----------------------

The model writer was run again in the same session three times::

    probe model: eg_tready, 144 ends cut, u_egress.eg_tuser[3]$_DFFE_PP_/D kept
    probe model: the timer now finds 1 rising and 1 falling ends
    probe model: eg_tready, every end cut
    probe model: the timer now finds 0 rising and 0 falling ends
    probe model: the setup check of u_egress.eg_tuser[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) from CLK to D taken out
    probe model: the timer now finds 144 rising and 144 falling ends

and each model was compared with the layout's figures of ``handoff_07`` as the read-back compares:

=============================================  ==============  ==============  ============
Model                                          setup rise      setup fall      hold, both
=============================================  ==============  ==============  ============
hand-off view (``handoff_07``)                 -59.53          -43.95          as layout
144 of 145 ends cut by false paths             -59.53          -43.95          as layout
every end cut by false paths                   -59.53          -43.95          as layout
no cut; ``eg_tuser[3]``'s setup check out      -60.68          -52.48          as layout
layout, every end                              -60.675         -51.662
=============================================  ==============  ==============  ============

What this shows:

* The model writer does not time through the session's path exceptions: with every end cut the timer finds
  none, and the model's tables come out the same. Models of ports that carry exceptions (the resets and scan
  inputs, which the read-back leaves out) therefore do not show them.
* Both setup figures of the model come from ``eg_tready``'s path to the scan flop ``eg_tuser[3]``. With that
  flop's check taken out, the rising figure is the clock gate's, equal to the layout's within 0.01 ps, and
  the falling one drops to -52.48 ps.
* At that flop the model is 5.37 ps (rising, against -64.90) and 7.71 ps (falling) more demanding than the
  layout. With it out, the falling figure stands 4.47 ps above the layout's next end, ``eg_tuser[21]``, also
  a scan flop's data pin, if that is the end the model took; that was not shown. At the clock gate's enable
  the two agree.

In two more one-off sessions outside the repository, the model written with ``eg_tready``'s input delay set
to 0 and with every clock's uncertainty at 0 had the same ``eg_tready`` tables.

Not found
---------

Why the model writer times the data pins of these scan flops more strictly than the timer does was not found.
SDFHx1's D pin has three setup arcs in the kit's Liberty (under ``!SE * SI``, under ``!SE * !SI``, and one
without a condition); which of them the model writer takes, and at which slews, was not looked into. The
model stays on the safe side for the chip, and ``make handoff-check`` still fails on it: ``eg_tready`` stays
a listed miss.
