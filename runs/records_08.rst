records_08: test records on the final netlist of release 1.7
============================================================

``make records RELEASE=1.7 RECORDS_DIR=build/records17`` and ``make x-after-reset RELEASE=1.7
OWN_DIR=build/records17/own`` ran on release 1.7's layout D (``runs/release17_03.rst``), built at commit
4186621 with a clean working tree, beside that commit's release run. The files read were::

    6_final.v     sha256 da732cb3563848ef
    6_final.def   sha256 e9ae9cfd10f74e46
    6_final.spef  sha256 b641e9e198942816
    6_final.odb   sha256 3e005e7dfae8d28a

Every check passed. ``make records`` took 41 minutes beside the release run's command, and ``make
x-after-reset`` 8 s.

Scan chains
-----------

::

    SCAN PASS: 32 chains over 1191 shift cycles
    PASS chains: 32 chains traced from the scan outputs, 32 required
    PASS balance: 934 to 935 flops, mean 934.3, worst chain 11 at 0.07% (limit 2%)
    PASS lockups: 2 clock crossings, 1 latches
    PASS synchronizers: 7 synchronizer first stages are scan flops, and none may end a chain
    PASS once: 30014 scan flops, 29898 in chains, 116 spares out of them
    PASS excluded: 14 flops out of the chains, 14 listed in doc/scan_chains_1_7.rst
    PASS document: 32 chains in doc/scan_chains_1_7.rst, 0 unlike the layout

==========================  ===========  ===========
Item                        1.6          1.7
==========================  ===========  ===========
chains                      32           32
flops per chain             864 to 865   934 to 935
scan flops                  27,796       30,014
scan flops in chains        27,674       29,898
spare registers             122          116
shift cycles                1,121        1,191
==========================  ===========  ===========

1.7 has more flops than 1.6, mostly the banks' two more write-back entries (section Bitmap bank of the
specification), and 58 spare clusters against 61, two spare registers each, which stay out of the chains.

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

Every status word and cycle count is that of 1.6.

Power of BIST and of the zeroing
--------------------------------

Each window's power comes from the activity of a gate-level run of 1.7's final netlist over that window, at
the typical corner, on the final extraction, as for 1.6::

    PASS session 1: 80.15 mW against the workload's 120.97 mW (-40.83); macros 48.52 against 59.00 mW (-10.48)
    PASS session 2: 80.36 mW against the workload's 120.97 mW (-40.61); macros 48.52 against 59.00 mW (-10.48)
    PASS session 3: 80.44 mW against the workload's 120.97 mW (-40.53); macros 48.52 against 59.00 mW (-10.48)
    PASS session 4: 80.65 mW against the workload's 120.97 mW (-40.32); macros 48.52 against 59.00 mW (-10.48)
    PASS session 5: 84.73 mW against the workload's 120.97 mW (-36.24); macros 52.73 against 59.00 mW (-6.27)
    PASS bist-power: 5 sessions, 0 at fault; each session must draw less than the peak workload, measured the same way
    PASS zeroing: 78.28 mW against the workload's 120.97 mW (-42.70); macros 48.30 against 59.00 mW (-10.71)
    PASS zeroing-power: 0 at fault; the zeroing must draw less than the peak workload, measured the same way

The BIST sessions draw 0.35 to 0.49 mW more than 1.6's (``records_07``), with the same macro power, and the
workload's window 0.08 mW more (120.97 against 120.89 mW); the difference was not broken down by group. Power
rests on activity without delays and on the macros' typical-only views, so it is an estimate.

Control outputs after reset
---------------------------

::

    5 register acks, 88 events accepted, 19 ones on tdo
    RESET PASS: 38130 samples of the control outputs after every reset, none unknown

The counts are those of 1.6.
