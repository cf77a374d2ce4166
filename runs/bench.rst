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
number. This run is also where a read-pointer synchronizer bit stuck at 1 can overwrite an unread
entry.

``u_port0.u_lanes.product_valid`` stuck at 1 only keeps the lanes clocked between passes. Every pass
clears its accumulators with its first symbol and the snapshot is taken on the edge where the stuck
enable would first change them, so no port shows it and no test is added for it.
