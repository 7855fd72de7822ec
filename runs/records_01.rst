records_01: scan chain, memory BIST and BIST power records on the final netlist
===============================================================================

``make records`` ran at commit f3e76f7 (clean tree) on the final layout that the flow of that commit builds.
The layout files read were::

    6_final.v    sha256 f3cb91fac4fb2e7d
    6_final.def  sha256 6ee2fb1c24123602
    6_final.spef sha256 cd3758df0d890295

The same two files came out bit for bit alike from the clean checkout of the sign-off run
``signoff_04``, so the records hold for its layout. The whole target took 24 minutes. Each check ended as
shown below, and each of its cases failed as it must.

Scan chains
-----------

``make chains-record`` shifts a random pattern through all 32 chains of ``6_final.v`` at once and runs the
chain checks on ``6_final.def``. The chains are listed, flop by flop at their ends, in the document Scan
chains (``doc/scan_chains.rst``), which the stitch stage wrote for this layout and which the check found
identical to it::

    PASS balance: 799 to 800 flops, mean 799.5, worst chain 0 at 0.06% (limit 2%)
    PASS lockups: 2 clock crossings, 1 latches
    PASS once: 25584 scan flops, 25584 in chains
    PASS document: 32 chains in doc/scan_chains.rst, 0 unlike the layout
    chain table: 32 chains, 799 to 800 flops, 799 to 800 shift cycles
    chain 30: 800 flops, 800 shift cycles, 256 bits out as shifted in
    chain 31: 799 flops, 799 shift cycles, 257 bits out as shifted in
    SCAN PASS: 32 chains over 1056 shift cycles

The one lockup latch sits in chain 24 behind the last ``reg_clk`` flop. The falling-edge ``tdo`` flop hands
the other crossing to the first ``clk`` flop.

Memory BIST through the TAP
---------------------------

``make bist-record`` runs the testbench's two BIST tests on the final netlist, then a netlist testbench of
its own that starts March C- through the TAP eight times: clean, with one stuck bit in a macro of each of the
five sessions (macros 9, 15, 2, 5, 18 and 21, two in the last session), and clean again. Every run reads ``MBIST_STATUS`` back
through the TAP::

    bist: FIGURE mbist_cycles 12806
    bist: BENCH PASS
    bist_fault: BENCH PASS
    run clean: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    run fault in macro 9, bit 64 stuck at 0: MBIST_STATUS 32060096, done 1 fail 1 refused 0 first failing macro 9, 12806 cycles
    run fault in macro 5, bit 101 stuck at 1: MBIST_STATUS 32060056, done 1 fail 1 refused 0 first failing macro 5, 12806 cycles
    run fault in macro 21, bit 31 stuck at 0: MBIST_STATUS 32060156, done 1 fail 1 refused 0 first failing macro 21, 12806 cycles
    run clean again: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    BIST PASS: 8 runs through the TAP, each fault reported with its macro

A run takes 12,806 core cycles against the limit of 20,000. The accesses that the testbench saw at each
macro's pins give the sessions::

    PASS session 1: 4 macros (ids 8,9,10,11), 1176.6 to 2815.0 ns, 2560 cycles
    PASS session 2: 4 macros (ids 12,13,14,15), 2815.0 to 4453.4 ns, 2560 cycles
    PASS session 3: 4 macros (ids 0,1,2,3), 4453.4 to 6091.8 ns, 2560 cycles
    PASS session 4: 4 macros (ids 4,5,6,7), 6091.8 to 7730.2 ns, 2560 cycles
    PASS session 5: 6 macros (ids 16,17,18,19,20,21), 7730.2 to 9368.6 ns, 2560 cycles

The case (``bist-netlist-case``) cuts the fail flag of macro 15's collar in a copy of the netlist. The same
run then fails with ``stuck bit in macro 15 not found``.

BIST power
----------

The power of each session is measured over its window in a gate-level run of the final netlist (the cells as
traced modules, without delays), with the routed parasitics and the typical libraries, and compared with the
peak workload's window (stop-phase replay, 4,119.7 to 5,004.2 ns of the workload test) measured the same way.
The macros count as their views give them at the simulated activity, plus the limits' fixed 1.8 mW on each
256x128 macro. All figures are in mW.

Three sessions, commit c40e411 (the layout of ``signoff_03``):

==========  =====  =======  =====  ======  ======
Window      Cells  Collars  Clock  Macros  Total
==========  =====  =======  =====  ======  ======
session 1   16.84  1.56     19.34  65.40   101.58
session 2   17.18  1.93     19.34  65.39   101.91
session 3   16.20  1.99     19.27  52.73   88.19
workload    28.12  0.93     20.74  48.58   97.45
==========  =====  =======  =====  ======  ======

Sessions 1 and 2, eight 256x128 macros each, drew 4.1 and 4.5 mW more than the workload, so the check failed
them. Each macro of a session is accessed every cycle, where the workload spreads fewer accesses over all of
them. Those sessions were split by macro id into halves of four, and a run now takes 12,806 cycles.

Five sessions, commit f3e76f7:

==========  =====  =======  =====  ======  ======
Window      Cells  Collars  Clock  Macros  Total
==========  =====  =======  =====  ======  ======
session 1   15.49  1.31     16.00  48.52   80.01
session 2   15.70  1.49     16.00  48.52   80.22
session 3   15.89  1.66     16.00  48.52   80.41
session 4   16.02  1.83     16.00  48.52   80.54
session 5   15.92  1.92     16.03  52.73   84.68
workload    27.60  0.91     17.51  48.52   93.63
==========  =====  =======  =====  ======  ======

::

    PASS bist-power: 5 sessions, 0 at fault; each session must draw less than the peak workload, measured the same way

Every session is at least 8.9 mW under the workload. The macros of sessions 1 to 4 match the workload's to
0.01 mW, because four 256x128 macros accessed every cycle make about as many accesses as the sixteen at the
workload's rates. The simulation gave activity to all 392,251 pins in every window. Against the sign-off
command's workload figure, 97.8 mW in ``signoff_03``, the margin is wider still. The case
(``bist-power-case``) reads made-up reports in which session 2 exceeds the workload and session 3 has
activity on too few pins, and fails both.

Not covered
-----------

The power figures rest on the macros' typical-only views and on activity without cell delays, so glitch
power is left out and they are estimates. The zeroing after a core reset uses the same four-macro groups
but was not measured. The BIST runs use stuck-at bits of the behavioural macro models. No other memory
fault was injected.
