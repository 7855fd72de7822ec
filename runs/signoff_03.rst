signoff_03: whole sign-off run on the closure layout, SIGNOFF FAIL
=================================================================

The whole sign-off command ran with ``--record`` on commit c40e411, rebuilt from a clean checkout with
``make signoff SIGNOFF_ARGS=--record``. The layout is trial 3 of `closure_01 <closure_01.rst>`_ as the flow
of that commit builds it (the flow's final report read +8.3 ps of setup at SS and +6.9 ps of hold at FF, the
same as the trial). The flow took about 13 minutes and the command 71 minutes. The last line read::

    SIGNOFF FAIL myeik_fme (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command wrote its 19 figures to ``runs/signoff.csv`` but, as the run failed, they are kept only in this
record. The record of the next run replaces that file.

Figures
-------

==========================  ==================  ====================
Figure                      ``signoff_02``      ``signoff_03``
==========================  ==================  ====================
setup slack, SS             0.0 ps              +9.8 ps
hold slack, FF              +4.4 ps             +7.1 ps
placed cells                99,355              95,236
cell area                   17,014.6 um2        16,783.0 um2
wire length                 896 mm              1,108 mm
power at the workload       94.0 mW             97.8 mW
IR drop, worst rail         1.28%               1.52%
electrical                  25 of 25            13 of 25
==========================  ==================  ====================

Setup now has its margin: the lockup latch of ``signoff_02`` is gone, and the worst endpoints of every mode
at SS are event bus inputs at +9.8 to +12.2 ps. The worst hold endpoints at FF are event bus inputs too
(+7.1 ps). The worst ten endpoints of each mode are in ``runs/signoff_03_paths.txt`` with their classes.
Wire length grew by a quarter, mainly from scan wiring after the chains were reordered by clock net. Power at
the workload grew with it by 3.8 mW.

The electrical failure
----------------------

Every mode at SS, TT and FF failed the slew limit on the scan enable tree::

    fail slew/func/SS: 329 pins over; worst g_slice[1].u_slice.u_cache.clockgate$_86/SE 0.6675 ns (at most 0.32)
    fail slew/func/TT: 50 pins over; worst g_slice[1].u_slice.u_cache.clockgate$_86/SE 0.4244 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst u_egress.g_lane[0].u_lane.lane_mid_valid$_DFF_P_/SE 0.3412 ns (at most 0.32)

The pins hang on chains of ``INVx1`` repair buffers from ``scan_en``. Each mode holds ``scan_en`` and
``test_mode`` by case analysis, so the flow's electrical repair and its reports never saw those nets, while
sign-off limits the slew at every pin in every mode. ``signoff_02`` passed only because its buffers happened
to be strong enough. With the constraints as the flow reads them the layout showed no slew violator; with the
two ports freed it showed 367, 708 ps at worst.

The flow now runs electrical repair with both ports free in the functional mode, in placement, after the
clock tree, at global route and in the ECO stage, and the ECO also starts on slew or load violators counted
that way. The final flow check reports them as ``flow-electrical``. A layout of the changed flow showed none.

What was not run
----------------

Everything ran. DRC ran on the 139 of 693 windows that the command samples at this size. The BIST power
measurement on this layout, made with the test records, found two sessions above the workload, which led to
the five-session BIST of the next run (``runs/records_01.rst``).
