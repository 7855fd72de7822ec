records_04: test records on the final netlist of release 1.3
============================================================

``make records RELEASE=1.3 RECORDS_DIR=build/records13`` and ``make x-after-reset RELEASE=1.3`` ran on
release 1.3's layout in ``build/release13/layout``, built by ``make release13-spares`` at commit ab43b96 with
the run records of this release not yet committed. The files read were::

    6_final.v    sha256 1c6d70c8a19eaae3
    6_final.def  sha256 b060c7ecd8155dbc
    6_final.spef sha256 7f2c42c2d52f4440

The clean checkout of the whole sign-off ``signoff_07`` built the same ``6_final.def`` bit for bit. Every
check passed. Release 1.3 keeps release 1.2's cells, chains and macros, and adds 1,300 spare and tie cells
whose inputs are tied and whose outputs are open.

Scan chains
-----------

::

    PASS balance: 799 to 800 flops, mean 799.5, worst chain 0 at 0.06% (limit 2%)
    PASS lockups: 2 clock crossings, 1 latches
    PASS once: 25688 scan flops, 25584 in chains, 104 spares out of them
    PASS document: 32 chains in doc/scan_chains_1_2.rst, 0 unlike the layout
    SCAN PASS: 32 chains over 1056 shift cycles

The shift run loads and unloads every chain of the final netlist through its scan pins. The 104 spare
registers stay out of the chains, as the specification plans; the check fails when one of them is chained
(``make chains-case``).

Memory BIST through the TAP
---------------------------

::

    bist: FIGURE mbist_cycles 12806
    bist: BENCH PASS
    bist_fault: BENCH PASS
    run clean: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    run fault in macro 9, bit 64 stuck at 0: MBIST_STATUS 32060096, done 1 fail 1 refused 0 first failing macro 9, 12806 cycles
    run fault in macro 15, bit 127 stuck at 1: MBIST_STATUS 320600f6, done 1 fail 1 refused 0 first failing macro 15, 12806 cycles
    run fault in macro 21, bit 31 stuck at 0: MBIST_STATUS 32060156, done 1 fail 1 refused 0 first failing macro 21, 12806 cycles
    run clean again: MBIST_STATUS 32060002, done 1 fail 0 refused 0 first failing macro 0, 12806 cycles
    BIST PASS: 8 runs through the TAP, each fault reported with its macro

A run takes 12,806 core cycles against the limit of 20,000. Three of the six fault runs are shown.

Power of BIST and of the zeroing
--------------------------------

Each window's power comes from the activity of a gate-level run of 1.3's final netlist over that window, at
the typical corner, on the final extraction, with sign-off's fixed 1.8 mW on each 256x128 macro. The workload
row is the bench's peak window measured the same way. The zeroing window runs from the release of ``rst_n``
to the clock edge at which ``evt_ready`` rises, in a bench of its own (``tests/zeroing``) that resets the
core twice and measures the second reset, when every node is known.

=========  =======  =====  =======  =====  ======  =====  ==========
Window     Cycles   Cells  Collars  Clock  Macros  Total  Against
                                                          workload
=========  =======  =====  =======  =====  ======  =====  ==========
session 1  2,560    15.52  1.31     9.98   48.52   74.01  -12.92
session 2  2,560    15.64  1.50     9.98   48.52   74.13  -12.80
session 3  2,560    15.86  1.69     9.98   48.51   74.35  -12.58
session 4  2,560    16.02  1.87     9.98   48.52   74.52  -12.41
session 5  2,560    15.87  1.95     10.00  52.73   78.60  -8.33
zeroing    1,034    13.88  0.89     9.98   48.30   72.15  -14.78
workload   1,382    27.11  0.91     11.35  48.46   86.93
=========  =======  =====  =======  =====  ======  =====  ==========

::

    PASS bist-power: 5 sessions, 0 at fault; each session must draw less than the peak workload, measured the same way
    PASS zeroing reset 2: 16 macros in 4 groups, 737.3 to 1398.7 ns, 1034 cycles (1100 allowed)
    PASS zeroing: the window accesses the 16 zeroed macros alone, 256 times each
    PASS zeroing: 72.15 mW against the workload's 86.93 mW (-14.78); macros 48.30 against 48.46 mW (-0.17)

The figures equal release 1.2's to the hundredth of a milliwatt, because the spares neither switch nor load a
net of the design. The zeroing draws 1.9 mW less than the lightest BIST session, with less logic switching,
since only its write-zero element runs. The macros are idle in 10 of the zeroing window's cycles, so the
zeroing alone draws about 1% more than the window's average; that share was not measured. Power rests on
activity without delays and on the macros' typical-only views, so it is an estimate.

Control outputs after reset
---------------------------

::

    RESET PASS: 38130 samples of the control outputs after every reset, none unknown

The spare registers' outputs are open, so their unknown state after power-up reaches no output.

Failing cases
-------------

The failing cases ran on 1.3's netlist and failed as they must: with the fail flag of macro 15's collar cut,
the BIST netlist run reports ``BIST FAIL`` (``make bist-netlist-case``); made-up reports with session 2 above
the workload and too little activity in session 3 fail the power check (``make bist-power-case``); and a
zeroing window that never closes, a log without its markers and a figure above the workload fail the zeroing
check (``make zeroing-power-case``).
