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
