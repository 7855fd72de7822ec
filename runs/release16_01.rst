release16_01: the replay from the log, and the first layouts of release 1.6
===========================================================================

Release 1.6 mends four faults of release 1.4 and raises the rate of a replay that reads its log to the
locked goal ``bench_replay_entries_per_slice_cycle`` of at least 0.99 (specification, section Release 1.6).
Its RTL is ``eco/release16/rtl.patch`` on 1.4's, and it is laid out by release 1.5's flow (``make
release16``). This record gives the three versions of the replay that were simulated and the layouts that
decided the RTL's last change. The figures of the bench come from the workload run, by the simulator (``make
release16-bench``) and by the sign-off's own bench run (``signoff run ... --only bench``), which draws other
random numbers; the sign-off's figure is the one its goal reads.

Replay from the log
-------------------

In release 1.4 a replay sends one single-bit harvest per record through the two word slots that a pass uses.
A slot's credit comes back about six cycles after its grant, so a slice takes about one record in three
cycles. The workload's replay, with an event every cycle and ``eg_tready`` high, shipped 0.2188 entries per
slice per cycle (``bench_07``).

====  ===========================================================  =========  ==========  ============
Step  Change                                                       Simulator  Sign-off    Commit
====  ===========================================================  =========  ==========  ============
1.4   none                                                         0.2188     \-          \-
1     records bypass the word slots, eight in flight a slice, a    0.5662     \-          5cedc9c
      spare request register, replay ops ahead of events
2     the log alternates its two macros and is read two records a  0.9907     0.9643      (not kept)
      cycle, each bank queues four records and eight set bits
3     an event appends a record only where it sets a clear bit     0.9905     0.9953      7bfacc1
4     that decision registered, the record a cycle later           0.9952     1.0000      acb5db9
====  ===========================================================  =========  ==========  ============

Step 1 took a record every cycle, but 45% of the workload's records found their bit already clear, most of
them, as step 3 showed, cleared by an earlier record of the same index, so even a record a cycle shipped
0.57 entries per slice per cycle. A private probe of 400 distinct set records a slice, with no events, shipped 1.00 on step 1.

Step 2 read two records a cycle. A private probe of the workload's replay counted 1.61 records a cycle with
a head and a spare register a bank and four set bits a bank (0.8950), 1.65 when two records may enter one
empty bank (0.8987), 1.70 with eight set bits a bank (0.9177) and 1.88 with four waiting records a bank
(0.9907), and the lookups of the cache then ran at 0.99 a cycle. With 55% of the records useful, though, two a
cycle give only 1.1 set bits a cycle, and a run of cleared records empties the queues. The sign-off's bench,
with its other random numbers, read 0.9643.

Step 3 removes the cause of the cleared records. An event that finds its bit set adds nothing that the bit's
earlier record, or a pass that will still harvest it, does not ship, so it appends no record. In the probe's
window no record then found its bit clear, the lookups ran every cycle but two in 202, and the sign-off's
bench read 0.9953. The log now wraps only after more than 512 events that set clear bits, which the bench's
model and its wrapped-log sequence follow (``bench_07``).

Step 4 is for timing (below). The sign-off's bench then read 432 entries in a window of 216 cycles, 1.0000.

Layouts
-------

Both layouts ran ``make release16`` in the working tree on 8 threads from the clock tree on.

Layout A, on step 1's RTL, was stopped at the clock tree stage when the machine ran out of memory beside a
bench run of all twelve tests at once, and step 2 replaced its RTL.

Layout B, on step 3's RTL, synthesized to 91,950 cells, of which 19,742 flops in the slices against 18,078
before step 2. It reached 107,085 cells and 18,271.8 um2 at global route (1.5's trial H: 94,580 cells and
16,419 um2 at the end). The timing repair after routing ended at +7.0 ps at SS and +7.3 ps of hold at FF by
the flow's reading, and the worst end in each repair round was the clock gate enable of a slice's log macros
(``u_log.clockgate$_21/ENA``) or the log's ``wrapped`` register. Both are fed by the append decision, which
came from the bank's merge stage through the OR of the merged word into the log's append, tail and macro
enables, while the macro clocks lead their registers by about 20 ps. Step 4 registers the bank's answer, so
the append starts from a flop, and the layout was stopped at the area recovery.

Layout C, on step 4's RTL, is the one that the whole sign-off built (``signoff_10``, ``6_final.def``
``c9d0073fbd679616``). The flow read +0.1 ps at SS at the clock tree stage and -0.2 ps at global route, and the
routed repair ended at +3.6 ps at SS and +1.4 ps at FF, against the aims of +10 ps and +6 ps; area recovery
left +3.0 ps. Its final port check a corner a session (``make release16-port-check``) read the event bus at
+3.6 ps of setup at ``pin_data[2]`` and +1.9 ps of hold at ``pin_data[13]``, the only class under its aims of
10 ps and 5 ps; 1.5's trial H kept 16.2 ps and 8.9 ps there. The layout holds 107,970 cells and 18,206.0 um2
of cells. The cause is traced in ``signoff_10``: the bus's pin registers sit on a cascaded clock leaf, early
at SS and late at FF against the mean of the port registers, and the hold buffers of the worst bits take
their setup. A second run of the same layout in the working tree was stopped in its routed repair when the
machine's memory ran short beside the clone's build.

Not run: layouts of steps 1 and 2 to the end, the four-slice build beyond synthesis (step 3's RTL
synthesized with ``SLICES=4``), and the power of any layout before the sign-off's.
