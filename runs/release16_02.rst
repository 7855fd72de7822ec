release16_02: the event bus window of release 1.6, the trim stage that closes it, and the hold margin stage
===========================================================================================================

Release 1.6's first layout (``release16_01``, layout C, signed off by ``signoff_10``) kept +3.8 ps of setup at
SS and +0.7 ps of hold at FF at sign-off, both on the event bus's pin registers, against the release's goals
of +10 ps and +5 ps. This record gives the cause, read on that layout, the stage that was added for it, its
trial on that layout's hold-stage database, and the layout that the release run built with it.

Cause
-----

Read with ``report_checks -format full_clock_expanded`` on ``signoff_10``'s final database and SPEF, a corner
a session as the flow's port check reads it (the scripts were ad hoc and are not kept):

* At SS the port budgets' reference register was a harvester register at 337.2 ps, late, and the capture
  clock of ``u_intake.pin_data[2]`` reached it at 297.1 ps, early; at FF the reference was a cache register
  at 175.3 ps, early, and the pin register's clock came at 210.2 ps, late. The derates of 5% on each side
  account for about 30 ps of each gap, the rest is the path itself: the pin registers stand at the west
  edge, 240 um from the clock root, and their branch (``clkbuf_1_0_0`` to ``clkbuf_3_0__f`` to
  ``clkbuf_4_0__f`` to ``clkbuf_leaf_25`` to a BUFx4 leaf) has long wires whose delay grows less from FF to
  SS than that of cells. The sign-off's port skew check read the port registers within 21 to 26 ps of their
  mean at every corner, inside its 32 ps, so the clock cannot move the bus far.
* Every bit therefore needs 50 ps or so of data delay at FF for its hold, and every bit's path held two or
  three buffers or delay cells. The port check's own cell delays on the bus, the egress and the flow-table
  ports give the ratio of a cell's delay at SS to that at FF, derates included:

  ===============================  ======  =========
  Cells                            Ends    SS / FF
  ===============================  ======  =========
  BUFx4, RVT                       187     2.48
  BUFx4, LVT                       807     2.24
  BUFx2, RVT / LVT / SLVT          48      2.50 / 2.25 / 2.16
  HB2xp67, RVT / LVT               130     2.52 / 2.28
  HB3xp67, RVT                     239     2.55
  HB4xp67, RVT                     9       2.90
  ===============================  ======  =========

  The bus's cells were almost all RVT: the hold repairs had left RVT delay cells and buffers there, and the
  flavour balance of release 1.2 moves a cell towards RVT where it needs hold. A picosecond of hold at FF then cost 2.5
  ps of setup at SS, where LVT cells would cost 2.25 and SLVT buffers 2.15.
* The balance steps one flavour at a time and keeps a guard of 1.5 ps above each aim. On ``pin_data[2]``
  (+3.6 / +8.8 ps) each RVT to LVT step would have left 6.1 to 6.3 ps of hold against the 6.5 ps of aim and
  guard, and ``pin_data[13]`` (+19.9 / +1.9 ps) had only RVT cells, so nothing moved: 45 of the 129 ends
  stood under the aims plus guard.

The trim stage
--------------

``flow/release16/ports.tcl`` runs after hold buffer removal (stage ``5_6_ports``, ahead of the finishing
stage). In each round it reads the ports a corner a session, calibrates a session of both corners to those
readings as the routed repair does, and for each end under 11.5 ps of setup or 6.5 ps of hold tries every
buffer (BUFx2 to BUFx5, RVT, LVT and SLVT) and delay cell (HB1xp67 to HB4xp67, RVT and LVT) in place of each
cell of its path that no other end uses, the cell at the port staying a buffer. It takes the change of one
cell, or else of two, that best raises the lesser of the setup margin and 2.5 times the hold margin, a cell
of another width paying 1 ps, up to three steps an end. The changed cells are legalized with the others
locked and their nets routed again, and the round repeats on the new wires, three rounds at most.

Trial on ``signoff_10``'s hold-stage database (``5_5_hold.odb``, 8 threads, two rounds; the third was added
after it):

=======================================  ================  ================
Port check a corner a session            setup at SS (ps)  hold at FF (ps)
=======================================  ================  ================
before (``signoff_10``)                  +3.64             +1.87
after round 1 (one cell at a time)       +7.87             +5.51
after two rounds (one or two cells)      +11.28            +6.44
=======================================  ================  ================

The first version changed one cell at a time and left the bus at +7.9 / +5.5 ps; the second, with pairs,
changed 69 cells in round 1 and 63 in round 2, and routed them again with no router violation. After round 1
48 ends read under the aims plus guard again, most of them ends that round 1 had not touched and that moved
by 0.1 to 0.4 ps, so round 2 trimmed again. On the trimmed database the design's worst ends elsewhere read
+11.95 ps of setup at SS (the egress CRC) and +6.81 ps of hold at FF (a scan input in slice 0).

Not run: the trial's database to the end of the flow, and a sign-off of it.

The release layout
------------------

The release run's clone of commit 2fc8570 built 1.6 from an empty build folder with ``make signoff
RELEASE=1.6``: synthesis from 05:33, the floorplan at 05:36, the clock tree stage at 05:48, detailed routing
at 05:51, the routed repair at 05:58, area recovery at 06:04, hold buffer removal at 06:13, the trim at 06:22
and GDS at 06:23, 50 minutes in all on the make's thread counts (8 from the clock tree on). The spare plan
placed cluster 38 with a spread of 2.9 um. The flow's readings, a session of both corners at each stage's
end (the trim's with its calibration):

=====================  ===========  ============  ===========  =========
Stage                  SS setup     SS hold       FF hold      Cells
=====================  ===========  ============  ===========  =========
clock tree             +0.2         +1.5          -0.1         106,451
global route           +0.1         +2.3          +0.5         106,708
routed repair          +7.9         +16.8         +2.4         109,259
area recovery          +7.4         +16.4         +3.1         109,259
hold buffer removal    +7.7         +10.2         +0.1         107,988
event bus trim         +11.5        +10.2         +6.5         107,988
final                  +11.5        +10.2         +6.8         107,988
=====================  ===========  ============  ===========  =========

The trim's first round found 39 of the 129 ends under the aims plus guard, changed 56 cells and routed 95
nets again; rounds 2 and 3 found ``pin_data[45]`` at +6.49 ps of hold, 0.01 ps under, with no change that
gained 0.1 ps, and changed nothing. On the final layout the port check a corner a session (``make
release16-port-check``) read the event bus at +11.6 ps of setup (``pin_data[86]``) and +6.5 ps of hold
(``pin_data[45]``), and the other classes at +17.6 ps and +15.9 ps or more. The spare check passed both
rules (``make release16-spares``), and the flow's own final check passed with +8.5 ps of setup and +6.8 ps
of hold, the worst of its nine scenes of one session. The layout holds 107,988 cells and 18,207.5 um2 of
cells. Its release run, ``signoff_11``, failed on the release's hold goal alone, at two ends away from the
event bus.

The hold margin stage
---------------------

``signoff_11`` read +2.5 ps of hold at FF at the register port's clock gate and +4.8 ps on a scan input of the
egress, against the goal of +5 ps, where the flow had read +6.8 ps at worst. Its diagnosis is in that record:
the router's sessions of both corners count the register port's budget from another reference register, and
the router's timer read the scan input 4.1 ps above the command. OpenROAD's timer, on its own extraction of
the final DEF, a mode a session, read the command's figures to the picosecond.

``flow/release16/margin.tcl`` (stage ``5_7_margin``, after the trim) writes the DEF, reads hold at FF in the
four modes side by side by ``flow/release16/hold_reading.tcl``, and for each end under 6 ps raises the hold
uncertainty at its clock pin by the gap between the router's reading and OpenROAD's plus the aim; a hold
repair at a margin of 0, which pads only ends that miss, then pads those ends alone, and their nets are
routed again. Rounds repeat on the new wires, three at most. A first version stopped in its second round on
a Tcl error (an integer increment on a raise in picoseconds), mended in commit c5144e0.

On the release run's layout, at commit c5144e0, the stage took 8 minutes from 08:09:

=============================================  ==========================  ==========================
End, OpenROAD's reading at FF                  before                      after
=============================================  ==========================  ==========================
``u_reg_port.clockgate$_4/ENA``                +2.167 ps (shift), +2.528   padded, above 9 ps
``u_egress.s0_data[182]$_DFFE_PP_/SI``         +4.826 ps                   padded, above 9 ps
``u_intake.pin_data[28]$_DFF_P_/D``            +5.948 ps (shift)           +5.948 ps, left
worst in func / shift / capture / mbist        +2.528 / +2.167 / +2.528    +6.199 / +5.948 / +6.199
                                               / +2.528                    / +6.199
=============================================  ==========================  ==========================

Each of the first two took one hold cell. The hold repair could not pad ``pin_data[28]`` without its setup,
and it stays 0.95 ps above the goal. The final layout holds 107,990 cells and 18,207.6 um2 of cells; its port
check, spare check and the flow's final check passed as on the trimmed layout (+11.6 / +6.5 ps on the bus,
and +8.5 / +7.8 ps at worst in the flow's session of both corners), and ``doc/layout_1_6.png`` is its
picture. Its release run is ``release_1_6``.
