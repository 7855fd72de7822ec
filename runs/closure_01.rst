closure_01: worst paths, flow against sign-off, and hold buffers at their causes
==================================================================================

The layout of ``signoff_02`` was rebuilt from commit b6ad65e (``make gds``), and
sign-off's timing was run on it alone (``signoff run ... --only slack``, 1,787 s,
PASS, setup 0.000 ns, hold 0.0034 ns). Three trial layouts followed, each from the
floorplan with every change of its row below. The figures of the trials are the
flow's own, on its extraction of the routed wires.

Worst paths
-----------

``closure_01_paths.txt`` lists the ten worst setup endpoints of each mode at SS and
the ten worst hold endpoints at FF from sign-off's report, each with its class and
the flow's slack of the same endpoint. By class:

=====================  ==============================================================
Class                  Sign-off, rebuilt ``signoff_02`` layout
=====================  ==============================================================
scan lockup latch      0.0 ps setup in every mode, ``scan_lockup_25_1/D`` from ``u_tap.tdo``
event bus input        8.5 to 10.2 ps setup, ``evt_data[*]`` to ``u_intake.pin_data[*]``
macro input            4.4 to 6.6 ps hold at the cache macros' write data
scan                   6.8 to 7.7 ps hold at scan inputs; 3.4 ps from ``scan_in[19]``
other classes          more than 10 ps of setup and 8 ps of hold
=====================  ==============================================================

Where flow and sign-off part
----------------------------

* Sign-off's worst setup slack, 0.0 ps, is the lockup latch behind the falling-edge
  flop ``u_tap.tdo``. The latch opens on the edge on which that flop launches, so the
  path borrows and shows zero slack. The flow's reports pass over latch ends, so its
  worst was the event bus at +8.9 ps.
* On the twenty event bus and macro endpoints of the main mode the setup slacks agree
  within 1.0 ps, the flow's being the better. Clock latency, input slew and the
  derates are the same in both, because both read the same constraints.
* Hold at the cache macros' inputs read 4.4 to 6.6 ps at sign-off and 9.0 to 10.3 ps
  in the flow. The technology LEF gives the cut layers no resistance, so the flow's
  extraction took every via as ideal, where sign-off sets the kit's values
  (17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9). The flow now sets the same
  values, which are the platform's RC settings, before each extraction.

Causes and fixes
----------------

.. list-table:: Causes and fixes
   :header-rows: 1

   * - Class
     - Cause
     - Fix
   * - scan lockup latch
     - a latch behind a falling-edge flop
     - no latch there, because the falling-edge flop hands its bit over half a period early (one latch remains)
   * - scan hold
     - neighbours in a chain on different clock branches, each with the derates of its own branch
     - after the tree, each chain's clk run in order of its flops' clock nets (16,981 branch changes to 3,445)
   * - macro input hold
     - the macros' clock gates add a stage, so the macros clocked about 24 ps after the registers at their inputs
     - each gate takes its clock one buffer level up the tree
   * - hold buffer size
     - the kit's delay cells barred by the platform's xp pattern
     - HB1xp67 to HB4xp67 free for hold repair alone
   * - over-repair
     - 5 ps of hold margin before routing, on estimates
     - 2 ps, the ECO settling the rest on extracted wires in every mode
   * - event bus input setup
     - no common clock path between the input delay's reference and the port register, so both derates count in full, and hold cells on the same path
     - not mended, see below

In trial 1 the test modes, which no stage repaired then, missed setup by 6.2 ps.
Taking the gates two levels up (trials 1 and 2) clocked the macros 45 ps early, but the
long wires to the gates slowed the branches they joined. The clock arrivals spread
from 23 ps to 102 ps, the port registers moved 17 ps off the mean, and the event
bus fell to +4.4 ps. One level (trial 3) kept the spread at 41 ps and the port
registers within 9.2 ps of the mean.

Results
-------

================================  ==============  ============  ============  ============
Figure                            rebuilt base    trial 1       trial 2       trial 3
================================  ==============  ============  ============  ============
changes                           none            gates 2 up,   1, vias,      2, gates
                                                  delay cells   chain order,  1 up, hold
                                                                ECO 10 ps     margin 2,
                                                                              ECO modes
placed cells                      98,826          96,615        94,769        95,236
hold buffers                      8,038           6,755         4,246         2,942
cell area (um2)                   16,956.9        16,717.1      16,558.0      16,783.0
clock sinks' spread, SS (ps)      23              108           102           41
worst setup, SS, flow (ps)        8.9             -6.2          4.4           8.3
worst hold, FF, flow (ps)         3.7             -2.6          -3.9          6.9
router violations                 0               0             0             0
================================  ==============  ============  ============  ============

Hold buffers by the class of the endpoints they serve (``make hold-buffers``):

================================  ============  ============
Class                             rebuilt base  trial 3
================================  ============  ============
macro input, 256x128              1,704         787
macro input, 256x64               284           105
macro input, 64x64                413           152
scan path                         4,475         758
other port input                  642           452
register port or TAP              148           118
register to register              372           570
total                             8,038         2,942
area (um2)                        624           217
================================  ============  ============

Trial 3 uses 2,181 HB1xp67, 307 HB2xp67, 327 HB3xp67, 102 HB4xp67 and 25
buffers. The clock trees grew from 727 to 1,356 cells, which was not traced.
Power at the workload of the base is ``signoff_02``'s 94.0 mW, and the final
layout's figure is in the record of the next whole sign-off run.

Event bus inputs
----------------

The input delay counts from the mean clock arrival, and no clock path is common
to that reference and the port register, so at SS the reference arrives late
(335 ps) and the register early (265 ps). Of the 224 ps that the budget leaves,
70 ps go there, 19 ps to uncertainty and 17 ps to the register's setup. At FF
the same derates ask about 24 ps of hold, which the path gets from one or two
delay cells behind the port buffer. Setup repair can't take those out without
breaking hold, and the ECO at a 10 ps margin ended at +8.3 ps in trial 3. Three
layouts missed +10 ps on this class: the rebuilt base (+8.9 ps in the flow,
+8.5 ps at sign-off), trial 2 (+4.4 ps) and trial 3 (+8.3 ps). The levers left
are a port register with a smaller setup time and a faster port buffer, which
were not tried.

Not checked here: sign-off on the trial layouts, power of the trials, and the
IR drop of the trials.
