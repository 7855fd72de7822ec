signoff_01: first whole sign-off run on the routed layout
=========================================================

The whole sign-off command ran on the layout of `route_02 <route_02.rst>`_ as
rebuilt with the halo gaps between macro columns (99,445 placed cells, no
router violations), on commit 2e990c0's RTL, constraints and bench. It took
66 minutes, most of it in the routing check (29 minutes) and the timing
checks. The verdict was SIGNOFF FAIL, with 23 checks passed, five failed and
one error.

==============  ========  =====================================================
Check           Verdict   Figures and items
==============  ========  =====================================================
slack           PASS      78 of 78, setup 0.0 ns and hold +2.3 ps worst
clocks          PASS      skew 39 ps, latency 294 ps
electrical      FAIL      24 of 25: ``reg_rst_n`` meets logic with no buffer
power, ir       PASS      93.9 mW (48.8 mW macros), drop 1.39%
drc, lvs        PASS      127,665 stock markers of the kit's deck, none counted
routing         PASS      889 mm of wire, no violation, open or short
gatesim, rtl    PASS      24 gate-level runs; the final netlist matches the RTL
bench, mutants  PASS      12 runs; mutant bars met
coverage        PASS      99.6% of lines, 98.9% of branches
structure       FAIL      2 lockup latches and 16 unread write-data bits unlisted
crossings       FAIL      2,184 crossings in func and mbist, 657 in capture
constrained     FAIL      scan pins without delays in func, capture and mbist
exceptions      FAIL      the two scan-pin false paths matched no path
record          ERROR     no row in ``runs/signoff.csv`` yet
==============  ========  =====================================================

Diagnosis and fixes
-------------------

The crossings were all expected structures that the configuration did not
yet list: the three reset synchronizers, the asynchronous clear of the TAP's
state and instruction registers, the core reset's asynchronous assertion
reaching every flop's synchronous reset through its synchronizer, the
handshake and status levels, and the data they qualify. Each now has an entry
with its reason, and a run of the crossings check alone passed 15 of 15
items.

The lockup latches and the upper half of ``reg_wdata``, which no register
field uses, are allowed with their reasons; the structure check then passed.

Repair after the stitch stage had removed the port buffer on ``reg_rst_n``,
because the reset has no port delay. The stitch stage now marks its port
buffers as not to be touched, and the rebuilt layout has a buffer there.

Sign-off wants a delay on every pin in every mode, and a false path from a pin
without one matches nothing. Outside shift the scan inputs are now bounded as
asynchronous inputs to one core period with no hold check, because the first
flop of a chain may be on ``reg_clk``, and the scan outputs get the core
clock's 40% and stay cut. The early check of the rebuilt layout then passed in
every mode.

The rebuilt layout (the same scripts with the port buffers kept) meets setup
and hold in every mode at both corners by the flow's own extraction: func
+12.7 ps setup at SS and +4.8 ps hold at FF. The second whole run,
``signoff_02``, runs on it with ``--record``.
