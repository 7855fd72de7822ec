cts_01: first clock trees on the stitched placement
===================================================

The stitch and clock tree stages were tried on the placement of
`place_02 <place_02.rst>`_ (two slices), in a scratch folder, before the
settings went into ``flow/config.tcl``. Repair ran on 8 threads in ``func``
and ``shift`` at the slow and fast corners, on estimated wires. All slack
rests on the macros' typical views, so it is an estimate. The router's
messages behind the figures are kept in ``tools/logs/cts_01.txt``.

Stitching
---------

The stitch stage left 32 chains of 799 or 800 flops (0.1% apart), two lockup
latches and 14 flops out of the chains, as ``doc/scan_chains.rst`` lists. It
also put a buffer on each of the 999 ports that met logic directly, since
sign-off wants a buffer at every port that switches. With ideal clocks the
worst slack fell from +10 to -66 ps. The ends of some chains now load flops on
critical paths with long wires (``eg_tdata[46]`` drives the scan output buffer
at the south pins), which repair after the tree mends by buffering.

Macro clocks taken off the tree
-------------------------------

The first tree was built with the 22 macro clock pins disconnected, and they
were joined to their gated nets again afterwards. Each wrapper's clock gate
then drove its macro pins (two on a register file) with no buffer::

    690.69  690.69   clock network delay (propagated)
    565.30    0.00  690.69 ^ u_rob.u_ram_low.u_macro/rclk (fakeregfile_64x64)
    ...
                     -295.87   slack (VIOLATED)

The macros were clocked 350 to 410 ps after their flops. Setup missed by
296 ps behind the reorder buffer's read ports, and hold into them by 167 ps.
With the pins left on the tree, the tree builder treats each macro as a sink
behind its own gate and balances it with the registers. The macro pins then
arrive at 280 to 296 ps at the slow corner (midway between early and late),
against a mean of 302 ps over the registers, so the macros are not clocked
early against their flops. The stage now leaves the pins connected.

First full tree
---------------

========================================  ============  ==============
Figure                                    Before tree   After repair
========================================  ============  ==============
worst setup slack, slow corner (ps)       -66 (ideal)   +6.5
worst hold slack, fast corner (ps)        -13 (ideal)   +10.0
clk latency, slow corner (ps)             -             291 to 306
clk skew at build, slow corner (ps)       -             15.4
reg_clk and tck latency, slow (ps)        -             104, 210
hold buffers                              0             11,763
cells (no taps)                           90,512        102,792
utilization                               63.9%         66.6%
========================================  ============  ==============

Setup repair started from 367 failing ends at -74 ps, most of them clock
gate enables: the tree reaches the gates about 100 ps ahead of their
registers, which takes that time from the enable paths. Sizing and new logic
closed them. Most hold buffers went to the scan paths and the macro inputs.

Two faults remained for the next run:

- In ``shift`` the three clocks are timed together, so the crossings between
  them are ordinary paths there. The ``reg_clk`` and ``tck`` trees were 200
  and 90 ps faster than the ``clk`` tree, and hold repair padded every
  crossing into the core. One path from ``u_reg_port.cross_addr[4]`` to
  ``u_phase_ctrl.cross_rdata[8]`` took 9 hold buffers and then used 604 ps of
  its 640 ps bound in ``func``.
- After routing, ``capture`` and ``mbist`` missed setup by 3.4 ps on the event
  bus inputs, where ``func`` met by 0.6 ps. The modes were read in another
  session with other scenes, and the reference pin that ``at_mean_arrival``
  chose there arrives 4 ps later. Repair had no margin for that.

The next run (`cts_02 <cts_02.rst>`_) delays the roots of the ``reg_clk`` and
``tck`` trees to the mean arrival of ``clk`` at the fast corner, keeps 10 ps of
setup in hand and times every mode.
