release17_03: the port clock stage of release 1.7
=================================================

The whole sign-off of layout C (``signoff_12``) failed one check: the port skew at SS. Four port registers of
the flow-table response, ``u_rob.response_data`` bits 74, 96, 97 and 98, took their clock at 325.5 ps against
the port registers' mean of 292.8 ps, 32.6 ps off where the specification allows 32 ps. This record traces the
cause, adds a stage to the flow of 1.7 that mends it, and gives layout D, which that flow builds.

Cause
-----

A session of the router's timer on layout C's final database and extraction, at SS with the functional
constraints, read the clock arrival of the 916 port registers of ``clk`` midway between early and late, as the
sign-off does. Its figures differ a little from the sign-off's, which times an extraction of its own: the four registers at
326.8 to 327.1 ps against a mean of 291.1 ps, 35.7 to 36.0 ps off. Every other port register lay within 8 ps
of the mean. The four sat on ``clknet_leaf_356_clk``, a leaf whose buffer hangs one level deeper than its
neighbours (``clkbuf_leaf_11_clk``, ``clkbuf_leaf_130_clk``, ``clkbuf_leaf_356_clk`` under the tree's second
level), while ``clknet_leaf_351_clk`` and ``clknet_leaf_350_clk``, whose registers read 298 ps, have pins 0.8
to 5.1 um from them. The setup at the four registers' data inputs read 43 to 82 ps at SS on layout C, and a
move to the earlier leaf takes about 27 ps of it.

Stage
-----

``flow/release17/port_clock.tcl`` runs between the event bus trim and the hold margin stage (``make
release17``; section Release 1.7 of the specification gives the rule). On layout C's trimmed database it
read::

    clk      916 port registers, mean 291.12 ps, window 32 ps, aim 26 ps, 4 over the aim
      10 clock leaves lie within 10.0 um of those registers
      u_rob.response_data[74]$_DFF_P_ at 326.78 ps (+35.66): from clknet_leaf_356_clk to clknet_leaf_351_clk, 5.1 um away, whose registers read 298.05 ps
      u_rob.response_data[96]$_DFF_P_ at 327.08 ps (+35.96): from clknet_leaf_356_clk to clknet_leaf_351_clk, 0.8 um away, whose registers read 298.05 ps
      u_rob.response_data[97]$_DFF_P_ at 327.04 ps (+35.92): from clknet_leaf_356_clk to clknet_leaf_351_clk, 1.8 um away, whose registers read 298.05 ps
      u_rob.response_data[98]$_DFF_P_ at 327.03 ps (+35.91): from clknet_leaf_356_clk to clknet_leaf_351_clk, 1.5 um away, whose registers read 298.05 ps
    reg_clk  59 port registers, mean 293.01 ps, window 200 ps, aim 194 ps, 0 over the aim
    tck      9 port registers, mean 300.23 ps, window 1000 ps, aim 994 ps, 0 over the aim
    after: u_rob.response_data[74]$_DFF_P_ at 299.91 ps (+8.79 against the mean before)
    after: u_rob.response_data[96]$_DFF_P_ at 301.09 ps (+9.97 against the mean before)
    after: u_rob.response_data[97]$_DFF_P_ at 299.89 ps (+8.77 against the mean before)
    after: u_rob.response_data[98]$_DFF_P_ at 299.89 ps (+8.76 against the mean before)
    4 port registers moved to another clock leaf

The stage took 41 seconds, with no marker of the rule check after routing the two nets again. Its own report
read the scan inputs behind two of the moved registers at -16.6 ps (``bist_addr[1]`` of slice 1's bank 0) and
-8.8 ps (``harvest_word[9]`` of slice 1's harvester) of hold at FF, as expected of an earlier launch.

Layout D
--------

The rebuild from the stage on (``make release17`` after the stage was added, at 8 threads from the clock tree
on) took 24 minutes. The hold margin stage read 100 ends under its aim of 6 ps in its first round, among them
the two scan inputs, and added 103 hold cells, then 2 in its second round, and left 12 of the event bus's
input registers between 5.48 and 5.98 ps by OpenROAD's reading, as on layout C.

=============================  ===========================================================
Figure                         Layout D
=============================  ===========================================================
final                          112,735 cells, 19,501.9 um2 of cells, 69% utilization, no
                               marker of the rule check
flow's both-corner report      +5.1 ps setup (capture), -0.5 ps hold (``evt_data[34]``,
                               the pending row of layout C)
flow's port register check     up to 9.5 ps off the mean at SS, 13.8 ps at FF, 12.5 ps at TT
                               (layout C: 35.4, 29.4 and 31.7 ps)
proofs (``release17-equiv``)   the placed and final netlists equivalent to the RTL
sign-off's timing              +15.3 ps setup (SS), +5.5 ps hold (FF) in every mode
=============================  ===========================================================

The final layout's ``6_final.def`` has sha256 ``e9ae9cfd10f74e46``. The sign-off's figures come from
``signoff run signoff/myeik_fme_1_7.toml --only clocks,slack,electrical`` on layout D, whose slack and
electrical checks passed 78 of 78 and 25 of 25 items.
