synth_01: first synthesis and the slice count
=============================================

The first synthesis of the full RTL was run at four slices, the top's default,
and again with ``SLICES`` set to 2, to choose the slice count. Both runs used
``make synth`` with 8 threads on the working tree as it stood when every unit
first elaborated. The file list was that of ``design.json`` with three files
that it did not list at the time (``fme_harvester_ship.sv``,
``fme_slice_queue.sv`` and ``fme_egress_lane.sv``). Synthesis read the slow-corner libraries of LVT, RVT
and SLVT, the macros' typical views and ``constraints/func.sdc``, with ideal
clocks. Each run took about 20 seconds.

Cells by unit
-------------

The plan's column is the plan's synthesized estimate (section Sizing).
Collars are counted in the unit that holds their macro.

==================================  ======  ========  ===============  ========
Unit                                Plan    4 slices  Flops, 4 slices  2 slices
==================================  ======  ========  ===============  ========
slice, each                         13,000  20,670    7,351            32,473
intake                              2,000   414       270              405
reorder buffer                      3,000   6,901     2,173            4,312
egress and CRC-32                   14,000  22,441    8,020            17,605
phase controller and register port  2,000   1,450     379              1,470
TAP and BIST controller             1,500   738       192              740
reset synchronizers                         9         6                9
top level (port inverters)                  1,096     0                1,088
total                               74,000  115,729   40,444           90,575
==================================  ======  ========  ===============  ========

=================================  ========  ========
Figure                             4 slices  2 slices
=================================  ========  ========
registers                          40,444    29,183
cell area (um2)                    19,958    15,059
macro area by Liberty (um2)        25,226    25,226
SLVT share of cells                5.1%      6.8%
synthesized clock gates            2,231     1,651
slack by the layout estimate (ps)  -132      -60
=================================  ========  ========

Every flop is a ``DFFHQN`` of LVT but for 14 ``DFFASRHQN`` (reset
synchronizers and the TAP's state and instruction registers) and one
``DFFLQN`` (``tdo``). At four slices 34,766 flops sit behind the synthesized
clock gates, 9 to 16 behind each.

Worst paths
-----------

By the layout estimate of synthesis, at four slices:

====================================================  ===============================================  ==========
From                                                  To                                               Slack (ps)
====================================================  ===============================================  ==========
``g_slice[0].u_slice/u_harvester/scan_active``        ``g_slice[0].u_slice/u_queue/head_stop``         -132
``g_slice[2].u_slice/u_harvester/slot_read_pointer``  ``g_slice[2].u_slice/u_harvester/word_credits``  -130
``eg_tready``                                         ``u_egress/eg_tkeep[23]``                        -96
``u_intake/evt_ready``                                ``evt_ready``                                    22
====================================================  ===============================================  ==========

At two slices:

====================================================  ===============================================  ==========
From                                                  To                                               Slack (ps)
====================================================  ===============================================  ==========
``g_slice[0].u_slice/u_harvester/slot_read_pointer``  ``g_slice[0].u_slice/u_harvester/word_credits``  -60
``g_slice[0].u_slice/u_harvester/scan_active``        ``g_slice[0].u_slice/u_queue/afull``             -54
``g_slice[1].u_slice/g_bank[0].u_bank/merge_kind``    ``g_slice[1].u_slice/u_harvester/slot_count``    -53
``eg_tready``                                         ``u_egress/eg_tkeep[50]``                        -32
====================================================  ===============================================  ==========

The harvester's scan control reaches the slice input queue and its own credit
count through 17 to 19 cells, and ``eg_tready`` drives the ``eg_tkeep``
registers through about 370 ps of logic behind its 320 ps budget. At four
slices synthesis found the clock out of reach and relaxed every path of that
clock, so these paths must be cut before the figures of the other units can
be trusted. The report lines are kept in ``tools/logs/synth_01.txt``.

Slice count
-----------

The plan expects placement to add 10,000 to 18,000 cells (hold buffers at the
macro inputs and on scan paths, and the clock tree). That gives 125,700 to
133,700 placed cells at four slices and 100,600 to 108,600 at two. Two slices
come nearer the 80,000 planned, so ``SLICES`` is 2, and the top's default was
changed to 2 after these runs. The four-slice netlist would also exceed the
110,000 synthesized cells that one sign-off run fits on the build machine, as
the statement of work notes.

At two slices the cell area is about 15,100 um2 against the 11,000 um2 of the
floorplan section. With the scan flops (11 to 13% more) and the macros at 63%,
the core comes to about 67,700 um2, against 58,000.

Constraints
-----------

The early sign-off run on the four-slice netlist read the four modes at three
corners in 8 minutes. The constraints passed the checks on clocks, budgets,
drivers, loads, derates, unconstrained paths and crossings, and every exception
has its reason. Two exceptions matched no path: the cuts of ``scan_in`` and
``scan_out`` outside shift, because the chains are not stitched before
placement.

Open items
----------

- The clock is missed at both sizes. No layout or simulation of these
  netlists was run.
- The equivalence check of the four-slice netlist against the RTL gave no
  answer, without and with the resets named (30 minutes with 2 threads), as
  about 6,900 registers of the reference found no partner. The check is not
  set up yet.
- Synthesis warns that ``fme_bitmap_bank.sv`` reads pipeline signals inside a
  function rather than through its arguments (lines 99 to 107), where
  simulation and the netlist can differ, and that reads in
  ``fme_entry_cache.sv`` (lines 264 and 265) and ``fme_change_log.sv`` (line
  187) can pass the end of their arrays.
