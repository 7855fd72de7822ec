records_07: test records on the final netlist of release 1.6
============================================================

``make records RELEASE=1.6 RECORDS_DIR=build/records16`` and ``make x-after-reset RELEASE=1.6
OWN_DIR=build/records16/own`` ran on release 1.6's layout in the clone of its release run (``release_1_6``),
built at commit c5144e0. The working tree differed from that commit only in ``doc/layout_1_6.png``, drawn
again from the same layout, which no build reads. The files read were::

    6_final.v     sha256 859c85a6a618c3c4
    6_final.def   sha256 2a04d7a19b53cf30
    6_final.spef  sha256 390e941a13823ed1
    6_final.odb   sha256 80ed4124a91fdf6d

Every check passed. ``make records`` took about 27 minutes, beside the release run's command, and ``make
x-after-reset`` 6 s.

Scan chains
-----------

::

    SCAN PASS: 32 chains over 1121 shift cycles
    PASS chains: 32 chains traced from the scan outputs, 32 required
    PASS balance: 864 to 865 flops, mean 864.8, worst chain 10 at 0.09% (limit 2%)
    PASS lockups: 2 clock crossings, 1 latches
    PASS synchronizers: 7 synchronizer first stages are scan flops, and none may end a chain
    PASS once: 27796 scan flops, 27674 in chains, 122 spares out of them
    PASS excluded: 14 flops out of the chains, 14 listed in doc/scan_chains_1_6.rst
    PASS document: 32 chains in doc/scan_chains_1_6.rst, 0 unlike the layout

==========================  ===========  ===========
Item                        1.5          1.6
==========================  ===========  ===========
chains                      32           32
flops per chain             799 to 800   864 to 865
scan flops                  25,686       27,796
scan flops in chains        25,584       27,674
spare registers             102          122
shift cycles                1,056        1,121
==========================  ===========  ===========

1.6 has more flops than 1.5, mostly the replay's queues and the append pipeline of each slice, and 61 spare
clusters against 51, two spare registers each, which stay out of the chains.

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
    BIST PASS: 8 runs through the TAP, each fault reported with its macro

Every status word and cycle count is that of 1.4 and 1.5. The TAP's result fields now load once, as done
rises (design review R-1.6-6), and each run reads them after done.

Power of BIST and of the zeroing
--------------------------------

Each window's power comes from the activity of a gate-level run of 1.6's final netlist over that window, at
the typical corner, on the final extraction, as for 1.4 and 1.5::

    PASS session 1: 79.80 mW against the workload's 120.89 mW (-41.08); macros 48.52 against 59.10 mW (-10.58)
    PASS session 2: 79.98 mW against the workload's 120.89 mW (-40.91); macros 48.52 against 59.10 mW (-10.58)
    PASS session 3: 79.96 mW against the workload's 120.89 mW (-40.93); macros 48.52 against 59.10 mW (-10.58)
    PASS session 4: 80.14 mW against the workload's 120.89 mW (-40.74); macros 48.52 against 59.10 mW (-10.58)
    PASS session 5: 84.27 mW against the workload's 120.89 mW (-36.61); macros 52.73 against 59.10 mW (-6.37)
    PASS bist-power: 5 sessions, 0 at fault; each session must draw less than the peak workload, measured the same way
    PASS zeroing: 77.85 mW against the workload's 120.89 mW (-43.04); macros 48.30 against 59.10 mW (-10.80)
    PASS zeroing-power: 0 at fault; the zeroing must draw less than the peak workload, measured the same way

The workload's window is the stop-phase replay, which on 1.6 runs at one entry a slice a cycle, so its power
(120.89 mW here, 120.17 mW by the sign-off's power check) is far above 1.5's 87.03 mW and the margins against
it are wider than 1.5's. The BIST sessions draw 5.5 to 5.6 mW more than 1.5's (``records_06``), with the same
macro power; the difference was not broken down by group for this record. Power rests on activity without delays
and on the macros' typical-only views, so it is an estimate.

Control outputs after reset
---------------------------

::

    5 register acks, 88 events accepted, 19 ones on tdo
    RESET PASS: 38130 samples of the control outputs after every reset, none unknown

The counts are those of 1.4 and 1.5. The read data register of the core side of the crossing
(``cross_rdata``) has no reset and is unknown after power-up until the first core-register access; it reaches
no output, because the port loads it into ``reg_rdata`` only on an acknowledged access.
