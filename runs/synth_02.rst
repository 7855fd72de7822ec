synth_02: two slices, clock met by the estimate
===============================================

This run synthesized the working tree at two slices, the top's new default,
after the unit owners had reworked the paths that missed the clock in
`synth_01 <synth_01.rst>`_. It used ``make synth`` with 2 threads and the
settings of ``synth_01``, and its netlist is the one in ``build/synth`` that
the layout reads.

Figures
-------

===============================  ===========  ===========
Figure                           synth_01     synth_02
===============================  ===========  ===========
cells                            90,575       82,869
registers                        29,183       25,591
cell area (um2)                  15,059       13,513
SLVT share of cells              6.8%         7.9%
synthesized clock gates          1,651        1,421
slack by the layout estimate     -60 ps       +8 ps
placed cells, plan's additions   100,600 to   92,900 to
                                 108,600      100,900
===============================  ===========  ===========

=====================  ========  ======
Unit                   Cells     Flops
=====================  ========  ======
slice, each            28,459    8,854
intake                 405       266
reorder buffer         4,347     1,380
egress and CRC-32      17,894    5,668
phase controller and   1,474     371
register port
TAP and BIST           726       192
controller
reset synchronizers    9         6
top level              1,096     0
=====================  ========  ======

Worst paths
-----------

=====================================================  ===================================================  ==========
From                                                   To                                                   Slack (ps)
=====================================================  ===================================================  ==========
``g_slice[1].u_slice/g_bank[2].u_bank/merge_bit[3]``   ``g_slice[1].u_slice/u_harvester/word_credits[0]``   8
``g_slice[0].u_slice/u_harvester/slot_read_pointer``   ``g_slice[0].u_slice/u_harvester/candidate_index``   9
``g_slice[1].u_slice/u_queue/head_index[10]``          ``g_slice[1].u_slice/u_queue/afull``                 9
``eg_tready``                                          ``u_egress/eg_tuser[11]``                            28
``u_intake/evt_ready``                                 ``evt_ready``                                        59
=====================================================  ===================================================  ==========

The clock is met with 8 ps to spare by the estimate, which leaves little for
the 3% by which layouts part from it. The slice's paths into the harvester's
credit count and the input queue's almost-full flag are the first to watch
after placement. The report lines are kept in ``tools/logs/synth_02.txt``.

Open items
----------

- The working tree held uncommitted edits of ``fme_bitmap_bank.sv`` and
  ``fme_change_log.sv`` when this run was made.
- No equivalence check, layout or simulation of this netlist was run here.
