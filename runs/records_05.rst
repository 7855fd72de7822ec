records_05: test records on the final netlist of release 1.4
============================================================

``make records RELEASE=1.4 RECORDS_DIR=build/records14`` and ``make x-after-reset RELEASE=1.4`` ran on
release 1.4's layout in ``build/release14/layout``, built by ``make release14-layout`` at commit 096fbc2 with
the run records of this release not yet committed. The files read were::

    6_final.def  sha256 b0c6628944fc63f8

The clean checkout of the whole sign-off ``signoff_08`` built the same ``6_final.def`` bit for bit. Every
check passed, in 23 minutes for ``make records``. Release 1.4 keeps release 1.3's cells, chains and macros and
changes metal alone: six spares now drive nets of the fix, and none of them is a register.

Scan chains
-----------

::

    PASS balance: 799 to 800 flops, mean 799.5, worst chain 0 at 0.06% (limit 2%)
    PASS lockups: 2 clock crossings, 1 latches
    PASS once: 25688 scan flops, 25584 in chains, 104 spares out of them
    PASS document: 32 chains in doc/scan_chains_1_2.rst, 0 unlike the layout
    SCAN PASS: 32 chains over 1056 shift cycles

The shift run loads and unloads every chain of the final netlist through its scan pins. The fix's logic is
combinational and lies outside the chains, as the integration notes say of every metal-only fix: its six
spares are not observed by scan, so a stuck-at fault in them goes unseen by production test until a new layout
stitches the logic in.

Memory BIST through the TAP
---------------------------

::

    bist: FIGURE mbist_cycles 12806
    bist_fault: FIGURE mbist_cycles 12806
    run clean: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    run fault in macro 9, bit 64 stuck at 0: MBIST_STATUS 32060096, done 1 fail 1 refused 0 first failing macro 9, 12806 cycles
    run fault in macro 15, bit 127 stuck at 1: MBIST_STATUS 320600f6, done 1 fail 1 refused 0 first failing macro 15, 12806 cycles
    run fault in macro 2, bit 0 stuck at 0: MBIST_STATUS 32060026, done 1 fail 1 refused 0 first failing macro 2, 12806 cycles
    run fault in macro 5, bit 101 stuck at 1: MBIST_STATUS 32060056, done 1 fail 1 refused 0 first failing macro 5, 12806 cycles
    run fault in macro 18, bit 63 stuck at 1: MBIST_STATUS 32060126, done 1 fail 1 refused 0 first failing macro 18, 12806 cycles
    run fault in macro 21, bit 31 stuck at 0: MBIST_STATUS 32060156, done 1 fail 1 refused 0 first failing macro 21, 12806 cycles
    run clean again: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    BIST PASS: 8 runs through the TAP, each fault reported with its macro

A run takes 12,806 core cycles against the limit of 20,000, with a fault found in a macro of every session.

Power of BIST and of the zeroing
--------------------------------

Each window's power comes from the activity of a gate-level run of 1.4's final netlist over that window, at
the typical corner, on the final extraction, with sign-off's fixed 1.8 mW on each 256x128 macro. The workload
row is the bench's peak window measured the same way, and the zeroing window runs from the release of
``rst_n`` to the rise of ``evt_ready`` in the bench of ``tests/zeroing``.

=========  =======  =====  =======  =====  ======  =====  ==========
Window     Cycles   Cells  Collars  Clock  Macros  Total  Against
                                                          workload
=========  =======  =====  =======  =====  ======  =====  ==========
session 1  2,560    15.51  1.31     9.98   48.52   74.00  -12.93
session 2  2,560    15.63  1.50     9.98   48.52   74.12  -12.81
session 3  2,560    15.85  1.69     9.98   48.51   74.34  -12.59
session 4  2,560    16.01  1.87     9.98   48.52   74.51  -12.42
session 5  2,560    15.86  1.95     10.00  52.73   78.59  -8.34
zeroing    1,034    13.86  0.89     9.98   48.30   72.14  -14.79
workload   1,382    27.12  0.91     11.36  48.46   86.93
=========  =======  =====  =======  =====  ======  =====  ==========

::

    PASS bist-power: 5 sessions, 0 at fault; each session must draw less than the peak workload, measured the same way
    PASS zeroing: 72.14 mW against the workload's 86.93 mW (-14.79); macros 48.30 against 48.46 mW (-0.17)

Every session and the zeroing stay within 0.01 mW of release 1.3's figures (``records_04``), and the workload
within 0.01 mW too: the fix adds six switching cells to logic that hardly switches in these windows. Power rests on
activity without delays and on the macros' typical-only views, so it is an estimate.

Control outputs after reset
---------------------------

::

    5 register acks, 88 events accepted, 19 ones on tdo
    RESET PASS: 38130 samples of the control outputs after every reset, none unknown

The read data register of the core side of the crossing has no reset in 1.4 and is unknown after power-up
until the first core-register access. It reaches no output: the port loads it into ``reg_rdata`` only on an
acknowledged access.

Failing cases
-------------

The failing cases ran on 1.4's netlist and failed as they must (``make bist-netlist-case bist-power-case
zeroing-power-case RELEASE=1.4 RECORDS_DIR=build/records14``)::

    BIST FAIL: 1 errors in 8 runs
    FAIL session 3: activity of 75.0% of 400000 pins from the simulation, 95% needed
    FAIL session 2: 119.80 mW against the workload's 93.80 mW (+26.00); macros 68.80 against 48.80 mW (+20.00)
    FAIL zeroing: reset 2 of tests/cases/zeroing_open.log: no end, evt_ready still low after 4000 cycles
    FAIL zeroing: tests/cases/zeroing_unmarked.log shows no zeroing window
    FAIL zeroing: 119.80 mW against the workload's 93.80 mW (+26.00); macros 68.80 against 48.80 mW (+20.00)

The first is the BIST run with the fail flag of macro 15's collar cut; the others read made-up reports and
logs. The scan shift's failing case (a broken chain) runs in CI and in ``make own-checks-cases``.
