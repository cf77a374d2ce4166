Bench runs on the RTL
=====================

``signoff run signoff/antalya_bpp.toml --only lock,design,bench`` with the ten runs of
``tb/antalya_bpp_tb.sv``, Verilator, 4 cores.

Overflow run: a row lost across a slot start
--------------------------------------------

With the first complete RTL the ``overflow`` run failed. Port 0 received 72 flagged rows back to
back from core cycle 8234, and the first slot started in the middle of the run. At cycle 8412
port 0's counters (WINDOWS, SHORT, FULL, OVERFLOW, QUEUE) read 9, 1, 0, 1, 8 where the
specification gives 9, 0, 1, 0, 8: a row was lost at a full FIFO, its window was counted short,
and sequence number 4 gave no result. It failed in 5 of 6 port phases and again across a later
slot start, and never when no slot started during the run.

Cause: at a slot start the window capture issued the six row-cache reads in six consecutive
cycles. Reads have priority at the burst buffer, so writes stopped for six cycles while the port
kept writing at 0.75 rows a core cycle, and with the synchronizers' latency the eight-entry FIFO
filled. Fix: the reads now go one in every fourth cycle, which leaves the buffer three write
cycles in four; the cache is still complete long before any pass needs its last row.

After the fix
-------------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        21 of 21 items passed
    figures: bench_lanes=16 bench_slot_cycles=8320 bench_latency_cycles=16577

============  =========================  ===========================
figure        measured                   scaled to 32 lanes (limit)
============  =========================  ===========================
slot          8,320 cycles               4,160 (at most 4,160)
latency       16,577 cycles              8,288.5 (at most 8,400)
============  =========================  ===========================

The first measurement of the ten runs took 42 s together; port clocks now pause while a port is
idle, which brought the runs to about 23 s. After the top's pipelining (commit ``d407b58``) the
latency run gives 16,579 cycles, two more than before, from the registered grant and the skid
buffer.

Mutants
-------

``signoff run signoff/antalya_bpp.toml --only mutants``, 6 cores, about 11 minutes.

==========================================  ==============  ==============
bench                                       all (bar 26)    control (bar 14)
==========================================  ==============  ==============
ten runs as first written                   26 of 30        18 of 20
every port's queue filled, seven ports'     28 of 30        19 of 20
bursts across a slot start, stream watched
from reset release, template row edges
==========================================  ==============  ==============

The queue-full constant of ``u_port4`` survived because only one port's queue was ever filled;
every port's queue is now filled and checked. Survivors that remain, and why no test at the
ports reaches them yet:

- ``u_port0.u_lanes.product_valid`` stuck at 1 only stops the lanes' clock gating: every pass
  clears its accumulators with its first symbol and the snapshot is taken at pass ends, so no
  output changes. Power, not function, shows it.
- A read-pointer synchronizer bit of ``u_port5`` stuck at 1 makes the write side see the FIFO
  one entry fuller or emptier. At the specified port rate the write side sees at most six of
  eight entries in use, so the FIFO never reports full. A port clock faster than specified would
  show it.
- ``u_port6.u_peak.power_done`` reset to 1 is hidden by the next slot start, which clears the
  running maximum again. Only an ``rst_n`` in the last reduction cycles of a slot shows it.

Two earlier survivors in the template store were redrawn when its text changed for timing.

Survivors answered
------------------

Two runs were extended, and the bench still has ten runs, 31 s together on 2 cores
(``signoff run signoff/antalya_bpp.toml --only lock,design,bench``: ``PASS bench 21 of 21 items
passed``, figures ``bench_slot_cycles=8320 bench_latency_cycles=16582``).

``reset_core`` now ends with ``rst_n`` in the last reduction cycles of a slot. With RUN set the slots
follow each other, so the bench takes the first beat of one slot as its reference, queues a window on
every port in the middle of the next slot, and pulses ``rst_n`` 19 cycles ahead of the first beat of the
slot after that, while the last hypothesis is reduced. No beat may follow. With ``power_done`` reset to 1
in a copy of the RTL, every partition sent a result after the reset when the pulse came 15 to 22 cycles
ahead of the beat, and none at 13, 14 or 23 to 36 cycles, so 19 sits in the middle of that range. A
change of the result path's depth moves the range.

``overflow`` now ends with every port clock at twice the core clock, 2.67 times the specified rate,
which the specification's FIFO cannot drain. Each port sends 24 flagged rows in one run, and every
port reads OVERFLOW 7, 2 window starts and 2 queued windows. Which rows are lost depends on the clock
phases, so the bench judges the counters' sums only: every start is queued or short, the queued
windows hold at most the rows not lost, FULL is unchanged, and each queued window gives a result. The
next window, sent at the specified rate, must then give its exact result with the next sequence
number. These sums did not catch the read-pointer synchronizer bit of ``u_port5``, which the next
section answers.

``u_port0.u_lanes.product_valid`` stuck at 1 only keeps the lanes clocked between passes. Every pass
clears its accumulators with its first symbol and the snapshot is taken on the edge where the stuck
enable would first change them, so no port shows it and no test is added for it.

Read-pointer synchronizer of port 5
-----------------------------------

The survivor holds bit 0 of the first stage of ``u_port5.u_fifo.u_read_pointer_sync`` at 1. The
write side then reads the read pointer 0, 4, 8 or 12 as one entry further on, and 3, 7, 11 or 15 as
one entry behind. When the read side waits at one of these values with the FIFO full, the write
side writes a ninth row over the oldest unread one, or refuses the eighth row and counts it as an
overflow. The fast burst keeps the read side busy, so it never waited there long enough.

``overflow`` now ends with four bursts on every port, with every port clock at eight times the core
clock. A burst is one flagged row, 16 core cycles without a flag, then nine flagged rows, of which
the first eight are a case window and the ninth is the first row of another. The nine rows arrive
within one core period of the first row's write. A freed entry can reach the write side only after
the write pointer has passed its two-flop synchronizer into ``clk_core``, a row has been read and
the read pointer has passed its own synchronizer back, which takes at least two core cycles and a
port cycle. Whatever the clock phases, the FIFO therefore takes rows 0 to 7 as one whole window, and
the ninth row, which starts the next window, is lost. After each burst every port's counters must
step by exactly 2 window starts, 1 short window (the single row, closed by the burst's start), no
full window, 1 overflow and 1 queued window, and each of the four windows must then give its exact
result with its sequence number. The single row moves the pointers on by nine entries a burst, so
the four bursts start at four successive pointer values modulo 4, and one of them always meets a
value that the stuck bit misreads.

The fault was put into a copy of the RTL, with the bit held at 1 in port 5's read-pointer
synchronizer only, and the bench was built from that copy with the same Verilator options as the
sign-off bench.

==================  ============================================  =================================
RTL                 port 5 counter steps, bursts 0 to 3           ``overflow`` run
==================  ============================================  =================================
as written          2/1/0/1/1 in every burst                      ``BENCH PASS``
bit held at 1       2/1/0/1/1, 2/1/0/2/0, 2/2/0/2/0, 2/2/0/2/0    ``BENCH FAIL``, 4 failed checks
==================  ============================================  =================================

The steps are given as windows, short, full, overflow and queue. With the bit held at 1 the second
burst started at a pointer value that is read one entry behind, so only seven rows were taken, the
eighth and ninth were counted, and the window stayed open until the next burst's single row closed
it as short. The failing lines were these::

    check port 5 burst 1, 8 rows taken, 9th lost: counters step 2/1/0/1/1, got 2/1/0/2/0: FAILED at 123479000 ps, core cycle 128624
    check port 5 burst 2, 8 rows taken, 9th lost: counters step 2/1/0/1/1, got 2/2/0/2/0: FAILED at 124068000 ps, core cycle 129238
    check port 5 burst 3, 8 rows taken, 9th lost: counters step 2/1/0/1/1, got 2/2/0/2/0: FAILED at 124658000 ps, core cycle 129852
    check bursts at eight times the core clock: 3 results missing after 49920 cycles: FAILED at 172754000 ps, core cycle 179952
    BENCH FAIL

The other direction was shown once, with a bench changed for that purpose only, which sent three
single rows ahead of the first burst so that it started at a value read one entry further on. The
first burst's counters stepped 3/1/0/0/1. All nine rows were taken, the ninth over row 0, so the
window was queued with the ninth row in place of row 0, and the ninth row's start marker was read a
second time as a further window start. The queued window's result still matched, because its peak at
offset 21 uses no symbol of row 0, but the extra start took a sequence number, and the next burst's
window came with number 12 where 11 was expected. The counters and the sequence numbers are therefore
what catch this direction.

On the RTL as written all ten runs pass (``signoff run signoff/antalya_bpp.toml --only
lock,design,bench -j 2``: ``PASS bench 21 of 21 items passed``, figures ``bench_slot_cycles=8320
bench_latency_cycles=16582``). The bursts add about 2.3 s to ``overflow``, which took 6.8 s against
4.5 s before, and the ten runs took 22.2 s of simulation together. The mutants check was not run
again, so the mutant counts in the table above are still those of the earlier bench.

Survivors of the partition's draw
---------------------------------

The partition's mutants check draws its mutants in ``u_port0`` and, until now, ran only the ``workload``
run, the one run that the partition's design file names. That run reads every counter once, when all of
them should be 0 but WINDOWS, and never writes CLEAR or fills a FIFO. Four of the seven survivors of the
partition's whole sign-off run were counter faults of this kind.

The run ``counters`` was added for them. It drives port 0 alone, with every other port clock stopped and
no slot run, so windows stay queued and only the counters move. It takes 742 core cycles and well under a
second. The partition's design file lists it beside ``workload``, so the partition's bench, mutants and
coverage checks run both. The top's mutants are drawn in the top's own RTL and do not need it.

==========================================================  ==============================
step on port 0                                              WINDOWS/SHORT/FULL/OVERFLOW/QUEUE
==========================================================  ==============================
3 flagged rows, flag low                                    1/0/0/0/0
a whole window, whose start closes the short one            2/1/0/0/1
9 flagged rows at eight times the core clock                3/1/0/1/2
CLEAR with bits 1 to 7 set                                  3/1/0/1/2
CLEAR with bit 0 set                                        0/0/0/0/2
2 flagged rows, then a whole window                         2/1/0/0/3
==========================================================  ==============================

The nine fast rows arrive within 1.1 ns, before a freed entry can cross both pointer synchronizers back to
the write side, so rows 0 to 7 fill the FIFO as one window and the ninth, a window start, is lost and
counted, as in the bursts of ``overflow``.

Each fault was put into a scratch copy of the RTL outside the repository, behind a plusarg so that one
Verilator build serves them all, in every port rather than in port 0 only. The bench was built from that
copy and from the RTL as written, with the kit's clock gate replaced by a latch model.

==========================================  ===========================================  ====================
survivor                                    what port 0 shows                            ``counters``
==========================================  ===========================================  ====================
6, overflow synchronizer stage stuck at 0   OVERFLOW stays 0                             fails, 2 checks
91, SHORT's clear term stuck at 1           SHORT stays 0                                fails, 4 checks
102, registered CLEAR stuck at 0            CLEAR has no effect                          fails, 2 checks
104, bit 7 of SHORT's increment stuck at 1  SHORT reads 129 after one short window       fails, 4 checks
none, RTL as written                        as in the table above                        passes
==========================================  ===========================================  ====================

The run failed in each of the four faults, and passed on the RTL as written, for 8 and 20 seeds of the port
clock phases respectively. The partition's mutants check, with each fault in ``u_port0`` alone, later
printed the same first failing lines::

    check port 0 counters windows/short/full/overflow/queue 3/1/0/1/2, got 3/1/0/0/2: FAILED at 359000 ps, core cycle 374
    check port 0 counters windows/short/full/overflow/queue 2/1/0/0/1, got 2/0/0/0/1: FAILED at 234000 ps, core cycle 244
    check port 0 counters windows/short/full/overflow/queue 0/0/0/0/2, got 3/1/0/1/2: FAILED at 511000 ps, core cycle 532
    check port 0 counters windows/short/full/overflow/queue 2/1/0/0/1, got 2/129/0/0/1: FAILED at 234000 ps, core cycle 244

Survivors that no specified input shows at the top's pins
---------------------------------------------------------

The other three survivors of the partition's draw, and the one of the top's draw, change no pin of
``antalya_bpp`` under any input that the specification allows. The same scratch build ran all eleven runs
with each of them applied, and every run passed. The arguments follow. The bench instantiates the top and
reaches nothing inside it, so a fault that shows only at the partition's own pins would need a bench of the
partition alone.

Survivor 11, ``u_result.offered`` stuck at 1
  ``offered`` records that ``res_valid`` was high in the cycle whose ``res_ready`` the partition has just
  registered, so that ``res_valid`` stays high for one cycle after a transfer, as *Antalya-BPP Interface*
  gives it. Stuck at 1, ``res_valid`` falls one cycle earlier, and only when ``result_done`` raises it at an
  edge E after a cycle with ``res_ready`` high. Otherwise ``res_valid`` has been high for a cycle already
  and ``offered`` is 1 anyway. The top drives ``res_ready`` as its entry being empty, and only this
  partition fills that entry, so the entry takes the result at E + 1 in both designs, with the same data.
  The RTL's extra cycle of ``res_valid`` reaches two places. The entry is already full and ignores it. The
  column's blocked flag takes a one-cycle pulse from it, which reaches the sequencer's landing register at
  E + 3. The sequencer looks at that register only between slots or at the final step, and ``result_done``
  comes from the last pass, about 8,242 cycles into the slot and some 70 cycles before the final step, so
  the pulse is never read. A core reset in these cycles clears the top's entry and, one cycle later, the
  partition's ``res_valid`` in both designs alike.

Survivor 105, ``u_fetch.column_valid`` stuck at 1, and the top's ``u_port0.u_lanes.product_valid`` stuck at 1
  ``pair_valid`` and ``product_valid`` feed only the lanes' clock gate, so both faults keep the lanes
  clocked between passes. The lanes are seen only through the snapshot, which takes the sums on the edge
  after ``sums_ready``. A snapshot at the end of cycle c follows ``pair_last`` in cycle c - 2, and the
  sequencer makes every pass a run of 64 cycles with ``pair_valid`` high throughout, ``pair_first`` in its
  first cycle and ``pair_last`` in its last. Its step counter advances by one in every cycle of a slot,
  ``seq_valid`` covers steps 0 to 8,191 without a gap, and the band and partition registers delay the
  controls and the template row alike. ``search_active`` does not change between ``seq_start`` and
  ``seq_end``. The RTL's own enable is high in those 64 cycles and the one after, so both designs clock the
  lanes on the same edges from the pass's first symbol to its snapshot, and that first symbol restarts every
  accumulator from 0, which discards whatever the extra edges added before. The snapshot
  therefore takes the same sums in both designs. A core reset clears the pass controls for at least three
  cycles, longer than the band's one register, so no ``pair_last`` reaches the lanes without a whole pass
  ahead of it. The partition's own proof cannot use the sequencer's pattern, because the partition's pins
  allow gaps inside a pass, and there the faults do show.

Survivor 93, ``u_fifo.ack_seen_low`` stuck at 1 in ``read_open``
  The read side then opens whenever the synchronized ``ack`` is high, without waiting to see it low after
  the core-side port reset. The two differ only if the synchronized ``ack`` is still high in the first cycle
  after that reset ends. A port reset clears ``ack`` at once, so the synchronized ``ack`` falls on the same
  core edge on which the core-side port reset takes effect, the second after the pin falls. The core side
  releases on the fourth core edge after the pin rises, and ``ack`` rises on the fifth port edge, at least
  5.12 ns after the pin rises, and reaches the read side two core edges later. At the specified port clock
  the synchronized ``ack`` is therefore low for at least three cycles after the release, and the read side
  sees it low in both designs. After ``rst_n``, which resets the port too, the partition's core logic runs
  from the sixth edge, which needs ``ack`` low at the fourth core edge after the pin rises, at most 3.84 ns,
  still 1.28 ns ahead of ``ack``. A port clock stopped through the reset keeps ``ack`` low until it returns.
  The fault shows only with a port clock faster than specified. A port reset alone needs the port clock at
  about twice the core clock in the worst phase, and ``rst_n`` needs it at least as fast as the core clock.

  A scratch run of the bench, not committed, measured the point where the two part. Port 0's clock was run
  at a given period, a reset was pulsed at seven offsets within a core period, the clock went back to the
  specified period, and a window was sent. The RTL as written did not take that window (WINDOWS 0) at port
  periods of 400 ps and below after a port reset alone, and at 600 ps and below after ``rst_n``, and at some
  offsets also at 480 ps and 720 ps respectively. At 900 ps and slower every offset took it. With the fault
  applied, every period from 120 ps to 1,280 ps took it at four offsets. A test here would have to require
  that an overclocked port stays closed after its reset, which the specification does not ask, so none was
  added. The closed read side is a weakness of the RTL outside the specified clocks.

Figures
-------

These runs were made on the RTL of the freeze, each into its own folder under ``build/`` on 3 threads.
``signoff run signoff/bpp_port.toml --only mutants`` drew the same mutants in ``u_port0`` as the whole
sign-off run, 30 over all modules and 20 in control logic, after replacing three that a proof showed
equivalent. Run ``build/signoff_mutants_port_before``, on commit ``f96e9e8``, had ``workload`` alone
(455 s), and ``build/signoff_mutants_port``, on commit ``b104f45``, had ``counters`` beside it (829 s)::

    note: survivor 11 (all): rtl/bpp_port_result.sv:32: u_result.offered stuck at 1
    note: survivor 93 (control): rtl/bpp_fifo.sv:108: u_fifo.ack_seen_low stuck at 1 in 'ack_seen_low && ack_synced', in the logic of u_fifo.read_open
    note: survivor 105 (control): rtl/bpp_fetch.sv:167: u_fetch.column_valid stuck at 1

======================================  ======================  ======================
partition's mutants                     all (bar 85%)           control (bar 70%)
======================================  ======================  ======================
``workload`` alone                      28 of 30, 93.3%         15 of 20, 75.0%
``workload`` and ``counters``           29 of 30, 96.7%         18 of 20, 90.0%
======================================  ======================  ======================

The command's note gives 93.3% and 75.0% for the design's own bench alone, which is what binds at a
release. ``make mutants-top`` (``build/signoff_mutants_top``, 878 s) caught 29 of 30 and 20 of 20, with
``u_port0.u_lanes.product_valid`` stuck at 1 as the one survivor, as before. ``make bench``
(``build/signoff_bench_top`` and ``build/signoff_bench_port``) passed 21 of 21 and 5 of 5 items, with
figures ``bench_slot_cycles=8320 bench_latency_cycles=16585``. Its ten runs took 20.3 s of simulation
together, and ``counters`` adds well under a second where it runs. The lock check had nothing to compare in
this worktree and was not applicable.

``make coverage-port`` (``build/signoff_coverage_port``, 632 s) counts ``counters`` too. The partition's
lines rose from 97.7% to 99.4% (340 of 342) and its branches from 95.4% to 98.9% (86 of 87). What is left
is FULL's increment in ``bpp_window.sv``, which neither of the partition's two runs reaches, since neither
fills port 0's queue. The top's ``axil`` and ``overflow`` runs do.

Shared westbound result bus
---------------------------

The routed top left a global-route overflow of 724 beside column 1, and 520 nets detoured around
partitions 0 and 1 (``runs/antalya_bpp_route.rst``). Eight 44-bit buses and their flags ran to the
west end, and the arbiter there held registered copies of all eight entries. The results now share
one westbound bus that every column registers (commit ``3608f4e``), with a valid bit and the port
number, and one tagged grant bus runs east. The arbiter grants only with one of its four landing
entries free and spaces the grants by each column's landing delay, so trains land in grant order and
never overlap. The relays at the band centre and the copies at the west end are gone.

Such a bus fails in four ways unless it is built against them, and two runs were added to show that
none happens: ``result_bus`` and ``result_reset`` (commit ``74e296f``). ``result_bus`` queues each
round of windows while the slot before it runs, so that every round's ports finish in one slot. Port
6 alone moves the pointer to 6, then ports 7 and 5 are granted four cycles apart, then ports 7 and 0
two cycles apart. Four rounds on all ports follow, with TREADY low every other cycle in both phases,
so that it falls in every cycle of every train from grant to landing, and then high one cycle in 64,
which fills the skid buffer and the landing entries while grants are still due. The run checks the
exact beat order (37 beats) and every beat against the model, and ends with counter reads of a far
port after a near one, a near port after a far one, and a read after ``rst_cfg_n`` cuts a read.
``result_reset`` has ports 3 and 7 finish together, measures the cycles of their beats from the end
of the RUN write, and then asserts ``rst_n`` one cycle earlier in each of 28 passes, from port 7's
beat back to before port 3's grant. Each pass must deliver nothing after its reset, beats that left
before it must have kept their cycles, and the next pass must give its own results intact.

``reset_core`` ends with ``rst_n`` while the last pass is reduced. The result path is now deeper,
mostly from the request delay that equalizes the columns, so the pulse had to move. With
``power_done`` reset to 1 in a copy of the RTL, and the lead taken from a plusarg in a copy of the
bench, every partition sent a result after the reset when the pulse came 27 to 34 cycles ahead of
the slot's first beat, and none at 15 to 26, 35 or 37 cycles. The pulse now comes 31 cycles ahead
(commit ``74e296f`` had 27, at the edge of that range).

::

    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        23 of 23 items passed, 510 s
    figures: bench_lanes=16 bench_slot_cycles=8320 bench_latency_cycles=16607

The twelve runs took 29.6 s of simulation together (``rtl_simulation_s``), of which
``result_bus`` takes about 4 s and ``result_reset`` about 7.6 s. ``make bench-port`` passes as
before (``bench_lanes=16 bench_slot_cycles=8320``).

==================================  ==================  ==================
figure                              before (b8d1eb0)    shared bus
==================================  ==================  ==================
slot, 16 lanes                      8,320 cycles        8,320 cycles
latency, 16 lanes (bound 16,800)    16,582 cycles       16,607 cycles
latency, 32 lanes (bound 8,400)     not measured        8,351 cycles
top's own cells at synthesis        16,513              13,321
==================================  ==================  ==================

The 32-lane figure comes from the same ``latency`` run, built locally with Verilator from a copy of
``bpp_pkg`` with ``LANES`` = 32 (the top and the bench elaborate and ``workload``, ``latency`` and
``backpressure`` pass, ``FIGURE slot_cycles 4160``). It is not a sign-off run. In that run ports 6
and 7 were alone in the last slot, with a result path of 33 cycles, while the worst pointer gives 63
(*Antalya-BPP Specification*, section Throughput and latency), so the worst case is about 8,381
cycles. The latency run does not reach that pointer, and the 63 cycles come from a cycle count of the
arbiter's grant rules, not from a simulation of the RTL. The same count gives the beat spacings that
``result_bus`` shows in its first three rounds: port 7 leaves two cycles later in its slot than port 6
alone in the slot before, and ports 5 and 0 each leave four cycles after port 7.

Each new check was seen to fail once on a broken copy of the RTL. The copies were built with
Verilator outside the sign-off command, with each fault switched on by a plusarg, and are not kept.

===================================================  ================  ================================
fault in the copy                                    run               result
===================================================  ================  ================================
no spacing of the grants                             ``result_bus``    ``BENCH FAIL``, 32 failed checks
landing entries not reserved at the grant            ``result_bus``    ``BENCH FAIL``, 7 failed checks
arbiter sends whatever the skid buffer's ready says  ``result_bus``    ``BENCH FAIL``, 3 failed checks
clock-gated chunk register ORed in without a reset   ``result_bus``    ``BENCH FAIL``, 36 failed checks
counter read one cfg cycle short                     ``result_bus``    ``BENCH FAIL``, 10 failed checks
counter response takes the previous read's port      ``result_bus``    ``BENCH FAIL``, 7 failed checks
bus valid and port not cleared by the core reset     ``result_reset``  ``BENCH FAIL``, 10 failed checks
===================================================  ================  ================================

Without the spacing, ports 7 and 5 landed together and port 0 came back ahead of port 7::

    check port 5 result seq 0 (peak_h15_o0): got port 5 seq 61719 h 15 o 14 M 266451571 ...: FAILED
    check result_bus: 34 beats in grant order 6, 7 5, 7 0, then four rotations from port 1 (28 out of place): FAILED

The counter faults failed these lines, the first of the three pairs with the short wait and all
three and the read after ``rst_cfg_n`` with the stale port::

    check far after near: WINDOWS of port 0 then port 7 read 5, 6 (got 0, 6): FAILED
    check near after far: WINDOWS of port 7 then port 0 read 6, 5 (got 6, 6): FAILED
    check after a read cut by rst_cfg_n: WINDOWS of port 0 then port 5 read 5, 5 (got 6, 5): FAILED

With the bus flags kept through the reset, a train cut by ``rst_n`` landed after it and shifted the
landing entries::

    check port 7 result seq 0 (preamble_h9_o27): got port 7 seq 62176 h 2 o 30 M 532645076 ...: FAILED
    check result_reset pass 10: beats that left before the reset kept their cycles: FAILED

A fault that keeps the counter read's state through ``rst_cfg_n`` was meant to test the cut read
alone, but its plusarg also switched on the short wait, so that copy shows only the short wait's
failures. Placement and routing were not run on the new top.

After the move of the reduction pulse to 31 cycles (commit ``bdd850b``) the bench passes again
(``PASS bench 23 of 23 items passed``, 29.3 s of simulation, the same figures). Coverage above and
the mutants below were run on commit ``74e296f``, with the pulse at 27 cycles.

``make mutants-top`` (``signoff run signoff/antalya_bpp.toml --only mutants -j 4``, 1,107 s)::

    PASS  mutants      2 of 2 items passed, 1107 s
          note: survivor 16 (all): rtl/bpp_lanes.sv:18: u_port0.u_lanes.product_valid stuck at 1
          note: survivor 108 (control): rtl/bpp_band.sv:149: u_band1.core_rst stuck at 0 as the condition
          of 'grant_valid_east <= 1'b0;', in the logic of u_band1.grant_valid_east

==========================================  ==============  ================
bench                                       all (bar 26)    control (bar 14)
==========================================  ==============  ================
twelve runs, shared result bus              29 of 30        19 of 20
==========================================  ==============  ================

The draw moved with the new text of the band and the arbiter, so these counts are not comparable
one for one with the table above. ``product_valid`` stuck at 1 is the survivor explained earlier.
Column 1's grant register without its reset is reached by no legal reset. ``rst_n`` at its minimum
length of one core period holds the column reset for two cycles, and in the second the register
takes column 0's cleared grant, so a grant in flight is gone before the reset ends. Only a pulse
shorter than the minimum, which gives a one-cycle column reset, would let the grant through.
