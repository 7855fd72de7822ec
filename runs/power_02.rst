power_02: trial layouts of release 1.2
======================================

Each trial is a whole new layout of release 1.1's synthesized netlist, from the floorplan to GDS, in the
outline and with the pins of release 1.1, on 8 threads from the clock tree on. Each row adds its change to
the trial it names. Power is the flow's estimate at the workload (``make release12-power``): the typical
corner, the activity of the synthesized netlist's gate-level workload run, placement wires at the clock tree
stage and extracted wires on the final layout, with sign-off's fixed 1.8 mW on each 256x128 macro. The same
estimate reads release 1.1's final layout at 93.31 mW, 0.27 mW under sign-off's 93.58 mW. The event bus
columns are the worst setup at SS and hold at FF of its ports, read a corner a session as sign-off reads them
(``make release12-port-check``); a dash marks a trial that was not read so.

The figures come from the working tree between commits f6b0c81 and the commit that holds this record; the
trials' own settings were not committed, and the table says what each changed.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change
     - ``clk`` buffers, levels
     - Clock wire at the tree (mm)
     - Power at the tree (mW)
     - Power routed (mW)
     - Event bus setup, hold (ps)
   * - 1.1
     - release 1.1 (1.0's tree stage)
     - 906, 11
     - 52.0
     - 93.23
     - 93.31
     - 9.3, 6.0
   * - A
     - skew bound 50 ps, leaf slew 55 ps
     - 618, 9
     - 51.3
     - 90.62
     - 90.59
     - \-
   * - B
     - A, and placement priced by the workload's activity (``-area_per_power 1``)
     - 576, 8
     - 43.8
     - 88.67
     - 89.83
     - 10.7, 7.5
   * - C
     - B, tree of BUFx4 and BUFx8
     - 364, 7
     - 43.9
     - 88.48
     - 88.97
     - \-
   * - D
     - C, no dual-drive clock gates, ``-area_per_power 2``
     - 704, 8
     - 45.0
     - \-
     - 87.75
     - 13.2, 5.6
   * - E1
     - D, LVT port buffers, LVT delay cells alone, hold aims 4 and 8 ps
     - 652, 8
     - 44.6
     - \-
     - 87.68
     - 14.4, 4.2
   * - E2
     - E1 with B's buffers (BUFx12f allowed)
     - 602, 7
     - 44.7
     - \-
     - 88.31
     - 1.9, 10.8
   * - H
     - E1 with LVT and RVT delay cells, ``-area_per_period 10``, the event bus calibrated and balanced
     - \-
     - \-
     - \-
     - 88.56
     - 18.4, 6.6
   * - I
     - H with ``-area_per_period 4`` at placement and 1.2 in the routed repair
     - 549, 7
     - 46.1
     - 87.03
     - 87.38
     - 11.6, 10.0
   * - 1.2
     - I with ``-area_per_period 10`` in the routed repair, a first balance before it, and margins evened
     - 549, 7
     - 46.1
     - 87.03
     - 87.39
     - 16.3, 11.6

Causes and findings
-------------------

* The skew bound set the tree's size. At 25 ps the builder kept 48 ps back and made 906 buffers; at 50 ps it
  made 576 to 704, in 7 to 9 levels, and the tree buffers drew 8.7 to 9.8 mW against 14.5 mW.
* Placement priced by the workload's activity drew registers together by their clock: the clock wire fell
  from 51.3 to 43.8 mm and the estimate at the tree by 2.0 mW (A to B).
* BUFx4 and BUFx8 alone halved the buffers (C), but repair then sized 356 clock gates up to the dual-drive
  ICGx*DC cells (164 in B), whose clock pin takes 6.17 fF. Barring those (D) left the tree at 704 buffers and
  the clock gates at 2.54 mW.
* A session with both corners read the event bus's budgets from one reference register, and its slack on
  those ports parted from a session of one corner by -14 to +7 ps (E1: flow setup -0.2 ps, one corner
  +14.4 ps; E2: flow +7.4 ps, one corner +1.9 ps). The repairs therefore worked on a false view there: E2's
  hold repair at an 8 ps aim took setup to 1.9 ps, and E1's read -0.2 ps blocked the power recovery, which
  gives nothing while a path misses the setup margin. The 1.2 routed repair now reads each balanced port a
  corner a session first, sets the uncertainty at those ports' registers so that its own session reads the
  same (the gap was the same on all 129 registers, from -7.3 to +4.5 ps by mode in trial H), repairs, and at
  its end swaps the threshold voltage of the buffers and delay cells on each event path until setup and
  hold both clear their aims by 1.5 ps. In H one round of two swaps took the hold from 5.95 to 6.64 ps.
* LVT delay cells alone (E1, E2) drew 0.50 mW in about 6,000 hold buffers against 0.24 mW for LVT and RVT
  (H).
* ``-area_per_period 10`` at placement (H) held the routed setup at +13.2 ps in every mode, against an
  +8.3 ps BIST collar path in the trial before it, but the logic drew 0.8 mW more than in E1.
* ``-area_per_period 4`` at placement, twice the power price, kept the logic at E1's power (I: 87.38 mW).
  Its routed repair at the stock prices left a harvester path at +9.6 ps; at ``-area_per_period 10`` the
  release layout ends at +16.6 ps of setup and +9.0 ps of hold in every mode, by the flow's reading.
* Power recovery after routing resized 5,411 to 7,235 cells on layouts placed without power prices, and
  none on those placed with them, whatever setup margin it was given: the prices that placement stores in
  the design stop it. With ``-area_per_power 0`` set again before it, it resized 4,889 cells on H's routed
  layout and kept the 10 ps margin (13.2 to 12.2 ps). On the release layout it resized nothing, because
  the event bus stood at +11.6 ps, within the 2 ps or so beyond the margin that it aims at. The lever of
  downsizing after routing therefore gave nothing to release 1.2.
* The balance of the event bus first closed deficits alone (I: setup +11.6 ps, hold +10.0 ps). It now also
  evens the margins, with the setup margin about twice the hold margin, which took the release layout to
  +16.3 ps and +11.6 ps with 95 swaps before the repairs and 21 after.

The release layout draws 87.39 mW by this estimate, 5.9 mW under release 1.1's 93.31 mW by the same estimate.
Its figures at sign-off are in ``signoff_06``.
