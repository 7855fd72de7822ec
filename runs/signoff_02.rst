signoff_02: whole sign-off run, SIGNOFF PASS
============================================

The whole sign-off command ran with ``--record`` on the layout rebuilt after
`signoff_01 <signoff_01.rst>`_ (the stitch stage keeping its port buffers),
with commit 437bf72's RTL, constraints, bench, flow and configuration. It took 64
minutes and wrote ``runs/signoff.csv``. The last line read::

    SIGNOFF PASS myeik_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing and power rest on the macros' typical-only views, which sign-off
derates by 10%, so those figures are estimates.

==============  ========  =====================================================
Check           Verdict   Figures and items
==============  ========  =====================================================
slack           PASS      78 of 78 in four modes at SS and FF; setup 0.0 ns
                          worst, hold +4.4 ps worst
clocks          PASS      44 of 44; skew 40 ps, latency 295 ps
electrical      PASS      25 of 25, a buffer at every switching port
sdc             PASS      40 of 40
constrained     PASS      33 of 33
exceptions      PASS      27 exceptions, each matching paths with its reason
crossings       PASS      15 of 15 in func, capture and mbist
structure       PASS      2 lockup latches and 16 write-data bits listed
power           PASS      94.0 mW, 48.8 mW of it in the macros
ir              PASS      1.28% worst, against 2.4%
routing         PASS      896 mm of wire, no violation, open or short
drc             PASS      128,271 markers, all in rules that stock blocks break
lvs             PASS      7 of 7
placement       PASS      99,355 placed cells, 65.3% utilization
equiv, rtl      PASS      the final netlist equals the synthesized one and the RTL
bench           PASS      12 runs, 1.00 events and 1.00 entries a slice a cycle
gatesim         PASS      24 runs on the synthesized and final netlists, BIST
                          7,686 cycles
coverage        PASS      99.6% of lines, 98.9% of branches
mutants         PASS      bars met; 5 survivors named below
goals           PASS      events, entries and BIST cycles within their bounds
==============  ========  =====================================================

Excerpts of the report's notes::

    PASS  slack        78 of 78 items passed, 1616 s
            note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed, 1141 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1764 s
            note: static, with ideal supplies: VDD over its 84 pin shapes on M9; VSS over its 96 pin shapes on M9

The mutant survivors are an address bit of one bitmap bank inverted at every
access, the TAP reset synchronizer's release stuck high, the harvester's
lookup not held during BIST, the miss index loaded every cycle, and a
redundant term of the phase controller's start rule. None changes a behaviour
that the specification defines; the reasons are in the record of the bench.

The project's own scripts then ran on the same layout: scan shift through all
32 chains, no unknown control output after any reset, chain balance and
lockups, SLVT 9.8%, layout figures, and macro power (22 macros, 48.8 mW, each
between its specified figure at its measured access rate and at one access
per cycle). All passed.

Setup slack is 0.0 ns at the slow corner, so there is no margin beyond the
derates and uncertainty that sign-off already applies. DRC ran on a sample of
139 windows, as sign-off does for a die of this size. Not checked here: the
four-slice build, and any silicon behaviour of the typical-only macro views.
