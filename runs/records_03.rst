records_03: test records on the final netlist of release 1.2
============================================================

``make records RELEASE=1.2`` and ``make x-after-reset RELEASE=1.2`` ran on release 1.2's layout in
``build/release12/layout``, built by ``make release12`` at commit 9175be5. The files read were::

    6_final.v    sha256 56f09f5fe2b85f58
    6_final.def  sha256 8c45dbff99c4dcea
    6_final.spef sha256 fed48a46bedc6aac

The clean checkout of the whole sign-off ``signoff_06`` built the same ``6_final.def`` bit for bit. Every
check passed. Release 1.2 keeps release 1.1's flops and macros, so the BIST run and its length are those of
1.1; the chains were stitched anew on the new placement.

Scan chains
-----------

::

    PASS balance: 799 to 800 flops, mean 799.5, worst chain 0 at 0.06% (limit 2%)
    PASS lockups: 2 clock crossings, 1 latches
    PASS once: 25584 scan flops, 25584 in chains
    PASS document: 32 chains in doc/scan_chains_1_2.rst, 0 unlike the layout
    chain table: 32 chains, 799 to 800 flops, 799 to 800 shift cycles
    SCAN PASS: 32 chains over 1056 shift cycles

The shift run loads and unloads every chain of the final netlist through its scan pins.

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

Each window's power comes from the activity of a gate-level run of 1.2's final netlist over that window, at
the typical corner, on the final extraction, with sign-off's fixed 1.8 mW on each 256x128 macro. The workload
row is the bench's peak window measured the same way, so each session is held against 1.2's own workload
figure:

=========  =====  =======  =====  ======  =====  ==========
Window     Cells  Collars  Clock  Macros  Total  Against
                                                 workload
=========  =====  =======  =====  ======  =====  ==========
session 1  15.52  1.31     9.97   48.52   74.01  -12.92
session 2  15.64  1.50     9.97   48.52   74.13  -12.80
session 3  15.86  1.69     9.97   48.51   74.35  -12.58
session 4  16.02  1.87     9.97   48.52   74.52  -12.41
session 5  15.87  1.95     10.00  52.73   78.60  -8.33
workload   27.11  0.91     11.35  48.46   86.93
=========  =====  =======  =====  ======  =====  ==========

::

    PASS bist-power: 5 sessions, 0 at fault; each session must draw less than the peak workload, measured the same way

Against release 1.1 (``records_02``) the clock network draws 6.0 mW less in every session (16.0 to 10.0 mW)
and 6.2 mW less at the workload (17.5 to 11.4 mW), so the margin of the worst session is about the same
(8.95 to 8.33 mW). Power rests on activity without delays and the macros' typical-only views, so it is an
estimate.

Control outputs after reset
---------------------------

::

    RESET PASS: 38130 samples of the control outputs after every reset, none unknown

The two failing cases of the records ran on 1.2's netlist too and failed as they must: with the fail flag of
macro 15's collar cut, the BIST netlist run reports ``BIST FAIL`` (``make bist-netlist-case``), and made-up
reports with session 2 above the workload and too little activity in session 3 fail the power check
(``make bist-power-case``).
