records_02: test records on the final netlist of release 1.1
============================================================

``make records`` and ``make x-after-reset`` ran on the ECO's layout in ``build/eco/layout``, which is now the
final layout, at commit 75088b0 (the working tree differed only in the sign-off configuration, which neither
target reads). The files read were::

    6_final.v    sha256 e074ca500e2e2082
    6_final.def  sha256 261e49c621a05eb4
    6_final.spef sha256 63c5e361820f9a63

The clean checkout of commit 02e0ed6 that the whole sign-off ``signoff_05`` ran on built the same
``6_final.def`` bit for bit. ``make records`` took 27 minutes and ``make x-after-reset`` 6 seconds. Every check
passed, with the same figures as ``records_01`` on release 1.0. The ECO added no flop, so the chains and the
BIST are those of 1.0.

Scan chains
-----------

::

    PASS balance: 799 to 800 flops, mean 799.5, worst chain 0 at 0.06% (limit 2%)
    PASS lockups: 2 clock crossings, 1 latches
    PASS once: 25584 scan flops, 25584 in chains
    PASS document: 32 chains in doc/scan_chains.rst, 0 unlike the layout
    chain table: 32 chains, 799 to 800 flops, 799 to 800 shift cycles
    SCAN PASS: 32 chains over 1056 shift cycles

Memory BIST through the TAP
---------------------------

::

    bist: FIGURE mbist_cycles 12806
    bist: BENCH PASS
    bist_fault: BENCH PASS
    run clean: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    run fault in macro 9, bit 64 stuck at 0: MBIST_STATUS 32060096, done 1 fail 1 refused 0 first failing macro 9, 12806 cycles
    run fault in macro 15, bit 127 stuck at 1: MBIST_STATUS 320600f6, done 1 fail 1 refused 0 first failing macro 15, 12806 cycles
    run fault in macro 2, bit 0 stuck at 0: MBIST_STATUS 32060026, done 1 fail 1 refused 0 first failing macro 2, 12806 cycles
    run fault in macro 5, bit 101 stuck at 1: MBIST_STATUS 32060056, done 1 fail 1 refused 0 first failing macro 5, 12806 cycles
    run fault in macro 18, bit 63 stuck at 1: MBIST_STATUS 32060126, done 1 fail 1 refused 0 first failing macro 18, 12806 cycles
    run fault in macro 21, bit 31 stuck at 0: MBIST_STATUS 32060156, done 1 fail 1 refused 0 first failing macro 21, 12806 cycles
    run clean again: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    BIST PASS: 8 runs through the TAP, each fault reported with its macro

A run takes 12,806 core cycles against the limit of 20,000.

BIST power by session
---------------------

=========  ==========  ============
Window     Power (mW)  Against the
                       workload
=========  ==========  ============
session 1  80.01       -13.62
session 2  80.22       -13.42
session 3  80.41       -13.23
session 4  80.54       -13.09
session 5  84.68       -8.95
workload   93.63
=========  ==========  ============

Power is at the typical corner from activity without delays and the macros' typical-only views, so it is an
estimate.

Control outputs after reset
---------------------------

::

    RESET PASS: 38130 samples of the control outputs after every reset, none unknown

The two failing cases of the records ran on the ECO's netlist too and failed as they must: with the fail flag
of macro 15's collar cut, the BIST netlist run reports ``BIST FAIL`` (``make bist-netlist-case``), and made-up
reports with session 2 above the workload and too little activity in session 3 fail the power check
(``make bist-power-case``).
