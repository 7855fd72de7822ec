equiv_01: netlists of synthesis and layout proved equal to the RTL
==================================================================

This run proved the netlist of `synth_02 <synth_02.rst>`_ (two slices, 82,869
cells, 25,591 flops) equal to the RTL, and then the netlist of a placement of
it with scan flops. It used ``make equiv equiv-case`` with 2 threads and
``LAYOUT_DIR=build/equiv/layout``, so that the layout stages ran from the
floorplan to placement with the flow's scripts in a folder of their own. The
stitched and the final layouts in ``build/layout`` were proved with
``EQUIV_LAYOUT_STAGES="3_place 4_1_stitch 6_final"``. The commands and the job
of the equivalence checker are in ``tools/equiv.mk``, and its report lines in
``tools/logs/equiv_01.txt``.

Proof
-----

The reference is the RTL written as one flat module with the top's own
parameters (``SLICES`` = 2). The checker pairs the registers of the two
designs one to one, and each flop must hold the same value as its register
from power-up on. Every next state, output and macro pin is then compared as
logic, without a search over the states. The 22 macros are black boxes in
both designs. A clock gate may stand for the enable of its flops. The layout
netlists are compared with ``scan_en`` and ``test_mode`` held at 0, and the
synthesized netlist with both free.

==========================  ====================  =========  ======
Netlist                     Result                Wall time  Memory
==========================  ====================  =========  ======
synthesized                 equal                 11 s       0.9 GB
placed, ``3_place``         equal                 10 s       0.8 GB
stitched, ``4_1_stitch``    equal                 10 s       0.8 GB
final, ``6_final``          equal                 9 s        0.9 GB
fault case                  not equal (expected)  81 s       0.8 GB
==========================  ====================  =========  ======

The whole of ``make equiv equiv-case``, with the layout from the floorplan to
placement, took 154 s. Each job has a budget of 600 s (``EQUIV_BUDGET``), and
a job that gives no answer fails the target.

Cause
-----

The kit's Liberty views give every flop with a QN pin a state variable that
holds the inverse of D. Synthesis keeps every register at D, but the checker
took the state variable for the stored value and read each flop as holding
the complement of its register. Where a pair must hold the same value, none paired, and
51,697 registers of both designs were left without a partner. When a pair may
hold either value, the checker searches for the polarity of each pair. The
slice, the egress, the reorder buffer, the phase controller, the register port
and the TAP each passed that way when synthesized alone (the slice in 116 s),
but the whole block gave no answer after 1,154 s.

The proof now reads a copy of the three flop libraries in which the state is
named the other way round. The next state is complemented and clear and
preset change places, so that the pins and their functions are those of the
kit (``tools/equiv_liberty.py``). With it the whole block passes in 11 s.

Synthesis names each flop after its register bit with a tag of the cell kind
(``access_bit[0]$_DFF_P_``), and the nets behind the flops have no names. At
full size the checker paired the registers by their logic once the polarity
was right, but the TAP synthesized alone did not pair until the tag came off.
The copy that is proved has the tags taken off, so that the pairing rests on
names.

The other suspects were cleared. The 1,421 clock gates of synthesis and the
22 of the memory wrappers are taken as the enables of their flops. The reset
synchronizers and the TAP's state and instruction registers pair with their
RTL registers, asynchronous clear included. The reference is written with the
top's default of two slices, and ``TOP_PARAMETERS`` is passed on for trials.
The hints that synthesis writes for the checker are not read, because the
proof took 19 s and 2.5 GB with them on 4 threads, and 10 s and 0.8 GB without
them on 2.

=================================================  =========  ==============
Job on the whole block                             Result     Wall time
=================================================  =========  ==============
first try, four slices, registers searched         no answer  8 and 23 min
pairs of the same value, the kit's views           no answer  160 s
pairs of either value, the kit's views             no answer  1,154 s
pairs of the same value, copied flop views         equal      11 s
the same, tags taken off (``make equiv``)          equal      11 s
=================================================  =========  ==============

The first try searched for the relation between the registers after the
reset, on the four-slice netlist.

Layout netlists
---------------

The netlist is written from the layout database in a session of the router
that never saves it. The copy that is proved lacks the ``scan_out`` ports, as
the reference does. From the stitching on, the chains hold two lockup latches,
and the final layout has buffers behind one of them. These reach nothing but
scan inputs, so the copy drops them and takes each such scan input from its
own flop, as the scan swap does before the chains are stitched. The script
stops if a latch or buffer on that path reaches any other pin or a port.
Filler and tap cells have no signal pins and are passed over (737,338 in the
final layout).

Fault case
----------

``tests/cases/equiv_fault.sed`` turns the inverter that drives ``evt_ready`` in
the synthesized netlist into a buffer. The checker found the difference at
``evt_ready`` and ended with "not equal", the one result that lets
``make equiv-case`` pass. The target also fails if the script changes no line
or more than one, which will happen if synthesis stops driving the port from
an inverter.

Open items
----------

- Glitches on clocks and resets and the clock crossings are not checked here,
  because the three clocks need the checker's rule on control pulses turned
  off. They are left to the sign-off's crossing check and timing.
- Scan shift and capture are not checked, and neither are the macros' insides.
- The copied flop views were not proved against the kit's by a tool. The pass
  and the fault case agree with them for the flop kinds in use (``DFFHQN``,
  ``DFFLQN``, ``DFFASRHQN``, ``SDFH`` and ``SDFL``).
- ``make equiv`` proves the placed netlist only, because CI builds the layout
  to placement. The final netlist passed when named in
  ``EQUIV_LAYOUT_STAGES``.
- Four slices were not tried again.
- The working tree held uncommitted edits of the RTL, the layout scripts and
  the Makefile by other members when this run was made.
