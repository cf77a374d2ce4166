=========================
Antalya-BPP Specification
=========================

Antalya-BPP is the burst preamble processor of an eight-port coherent PON line terminal. Each port delivers
upstream bursts as dual-polarization QPSK at 12.5 GBd on its own forwarded clock, and the dispersion of each
burst is unknown when it arrives. For every captured window of 128 symbols the block correlates both received
polarizations against both transmitted preambles under 16 dispersion hypotheses at 32 offsets, picks the
hypothesis and offset with the largest summed correlation power, and reports them with the four complex
correlations at that point, which form the 2x2 channel estimate. Results leave on one AXI4-Stream, and the
templates and counters are reached over AXI4-Lite. The ports, registers and request outcomes are given in
*Antalya-BPP Interface*.

The block is built in ASAP7 for a 1.0417 GHz core clock. It has two levels, eight copies of the port partition
``bpp_port`` and the top ``antalya_bpp``, with ten SRAMs.

Function
========

Formats
-------

A symbol is 8 bits with I in bits [3:0] and Q in bits [7:4], each a signed two's complement value from -8 to 7.
Received samples and template values use the same symbol format.

A sample row is 256 bits and carries 16 consecutive symbols of each polarization. Polarization X (p = 0)
symbol s is in bits [8s+7:8s] and polarization Y (p = 1) symbol s in bits [128+8s+7:128+8s], for s = 0 to 15.
A window is 8 consecutive flagged rows, so row r of a window carries window symbols 16r to 16r+15 of each
polarization.

A flagged row starts a window when the row before it was not flagged, and also when it is row 9, 17, 25 and so
on of an unbroken flagged run, so a long run is split into windows of 8 rows.

The template store holds two memories, one per transmitted polarization (q = 0 for X, q = 1 for Y). Row
m x 64 + k of memory q (m = 0 or 1) holds symbol k (0 to 63) of hypotheses 8m to 8m + 7, with hypothesis
h = 8m + j in bits [8j+7:8j] for j = 0 to 7.

Correlation and metric
----------------------

For hypothesis h (0 to 15), offset o (0 to 31), received polarization p and transmitted polarization q, with
r_p the received symbols and t_q,h the template:

.. math::

   C(h,o,p,q) = \sum_{k=0}^{63} r_p[o+k] \, \overline{t_{q,h}[k]}

   \mathrm{Re}\,C = \sum (r_I t_I + r_Q t_Q), \qquad \mathrm{Im}\,C = \sum (r_Q t_I - r_I t_Q)

   M(h,o) = \sum_{p,q} (\mathrm{Re}\,C)^2 + (\mathrm{Im}\,C)^2

A product term fits 9 bits signed, each part of C fits 15 bits signed and M fits 30 bits unsigned, so no
stage saturates or rounds. The largest offset and symbol reach window symbol 94, so only symbols 0 to 94 of a
window, in rows 0 to 5, are used.

Peak and tie rule
-----------------

The peak is the largest M over the 512 pairs of hypothesis and offset. On equal M the lower hypothesis wins,
then the lower offset. The rule does not depend on the order in which the passes run, so the comparator
compares the index together with M.

Result
------

The result of a window carries the port, the window's sequence number, the peak's h and o, its M, and the four
values C(h,o,p,q) at the peak. Every window start that reaches window capture takes the next 16-bit sequence
number of its port, including windows that are then dropped as full or short, and the first window after
``rst_n`` is number 0. A start row lost at a full FIFO never reaches window capture, so its window takes no
number. The bit layouts of the partition's result and of the stream beat are given in *Antalya-BPP
Interface*.

Throughput and latency
======================

A slot searches one window per port, and slots run back to back, so each port is served at one window per slot.
The slot length is 4,160 x 32 / LANES core cycles, which is 8,320 cycles (7.99 us) at the built 16 lanes. It is
made of 4 hypothesis groups x 32 offsets x 64 symbols = 8,192 cycles of passes and 128 cycles of lead, drain,
reduction of the last pass, result and spare.

A result leaves at most 8,400 x 32 / LANES core cycles after its window's first flagged row reaches the pins,
without contention, which is 16,800 cycles at 16 lanes. The latency is counted from the ``clk_portN`` edge that
samples the window's first flagged row to the ``clk_core`` edge that takes its beat, with ``m_axis_tready`` high
and no earlier window of the port queued other than one in search. The bound is met as follows, with figures in
core cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - budget
     - basis
   * - First flagged row at the pins to the window complete in the queue. Eight rows take 10.7 cycles, followed by
       capture, the FIFO crossing and the buffer write.
     - 22
     - estimate
   * - Wait for the next slot start, at most one slot.
     - 8,320
     - derived
   * - Slot start to the result in the partition's result entry, from the slot schedule.
     - 8,242
     - derived
   * - Partition result entry to the stream, with all eight ports finishing together. The requests reach the
       west end 9 cycles after the result, and the last beat leaves 54 cycles after that when the pointer stands
       at port 6, the worst case. Port 0 then waits 18 cycles for port 7's train to land, and ports 5 and 6
       also wait for a landing entry to free.
     - 63
     - derived
   * - Total
     - 16,647
     -

The margin is 153 cycles. At 32 lanes the passes take half as long while the result path keeps its 63 cycles.
The ``latency`` run built with ``LANES`` = 32 measures 8,351 cycles against 8,400, with ports 6 and 7 alone in
the last slot and a result path of 33 cycles, so the worst pointer adds 30 cycles and gives about 8,381.

Levels, units and sizes
=======================

.. list-table::
   :header-rows: 1
   :widths: 11 15 15 11 13 35

   * - level
     - module
     - instances
     - planned cells
     - cells at synthesis
     - units
   * - partition
     - ``bpp_port``
     - ``u_port0`` to ``u_port7``
     - 25,000 each
     - 26,530 each
     - capture, FIFO, window capture and queue, row cache, lanes, peak, result entry
   * - top
     - ``antalya_bpp``
     - one
     - 14,000
     - 13,321
     - clocks and resets, AXI4-Lite and registers, template store, sequencer, broadcast, burst buffers, result
       entries, result arbiter and stream

The cells at synthesis are measured with the flow's own synthesis settings. The partition's count is recorded in
``runs/lanes.rst`` and ``runs/bpp_port_synth_cells.txt``. The top's count is of its own standard cells, without
the SRAMs and the partitions, and is recorded in ``runs/antalya_bpp_synth_cells.txt``. The block comes to about
226,000 cells against the 214,000 planned. These measured sizes replace the planned ones, and no logic is added
to reach a size.

The sizing parameter is ``LANES`` in the package ``bpp_pkg``. It is 16 as built, and 32 is the only other legal
value, which an elaboration assertion checks. A lane serves one hypothesis and one (p, q) pair, with lane index
j x 4 + p x 2 + q for hypothesis j of the group. The 16 lanes therefore serve a group of 4 hypotheses per pass,
using half of a template row, and the 16 hypotheses take 4 groups. At 64 lanes the lead, reduction and delivery
cycles would not shrink with the slot, so the scaled slot and latency bound could not be met, and 64 is not
offered. ``LANES`` was chosen by synthesizing both legal values and keeping the one that brings the partition
nearest its planned 25,000 cells, 26,530 cells at 16 lanes against 39,886 at 32 (``runs/lanes.rst``). The FIFO,
the row cache and the capture registers do not scale with ``LANES``, so 32 lanes would have come in 60% over the
plan.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 10 38

   * - memory
     - macro
     - wrapper
     - count
     - contents
   * - burst buffer
     - ``fakeram7_64x256``
     - ``bpp_sram_64x256``
     - 8, one per port
     - 8 windows x 8 rows, at address entry x 8 + row
   * - template store
     - ``fakeram7_128x64``
     - ``bpp_sram_128x64``
     - 2, one per q
     - 128 rows of 8 hypotheses x 8 bits

Both macros are single-port with a registered read, so read data appears after the edge that follows the
address. The kit ships no simulation model for them, and the project keeps its own behavioural models. Their
timing rests on a typical-only Liberty model, so every figure derived from it is an estimate.

Slot schedule
=============

The sequencer runs slots while CONTROL.RUN is set. A slot starts only when every port has a free result entry,
and RUN is sampled only between slots, so a slot in progress always ends. Times below are core cycles counted at
the partition's ports, with cycle 0 the cycle in which ``seq_start`` is high.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - cycle
     - event
   * - 0
     - ``seq_start``. Every partition whose queue holds a window takes the head window as its window in search.
   * - first cycles
     - Rows 0 to 5 of the window in search are copied into the partition's row cache.
   * - 8 to 8,199
     - ``seq_valid`` high. Passes run in the order group g (0 to 3), offset o, symbol k. ``seq_first`` marks
       k = 0 and ``seq_last`` marks k = 63.
   * - about 8,242
     - The result is in the partition's result entry, after the pipeline (about 6 cycles), the reduction
       of the last pass and the result register.
   * - 8,319
     - ``seq_end``. The window in search is released, and head and count advance.
   * - 8,320
     - The next ``seq_start`` can come in the cycle after ``seq_end``.

``tmpl_data[63:0]`` is the row of memory q = 0 and ``tmpl_data[127:64]`` the row of memory q = 1, both at row
(g div 2) x 64 + k. Group g covers hypotheses 4g to 4g + 3, which are j = 4(g mod 2) to 4(g mod 2) + 3 of that
row. The template rows and the pass control reach all partitions through a broadcast pipeline of equal depth,
made of a register at the template store, one in the band above each partition and one inside the partition.

A partition without a window in search keeps the clock gates of its template pipeline, lanes and snapshot closed
for the slot and produces no result.

Partition pipeline
==================

Capture
   The 257 sample inputs (256 data bits and the window flag) are registered on ``clk_port`` at the south pins,
   in plain flip-flops with no reset and no logic in front of them. The registers are placed as one group so
   that the pin-to-register data delay minus the clock delay stays within an 80 ps band over the 257 bits. A run
   counter marks window starts, and only flagged rows enter the FIFO, as 256 data bits and a start marker.

FIFO
   The FIFO holds 8 entries of 257 bits in registers behind one clock gate per entry, with 4-bit Gray pointers
   crossing through two-flop synchronizers. A port writes at most 0.75 rows per core cycle and the read side
   drains up to one row a cycle. In the worst phase of the two clocks a written entry is seen free again by the
   write side about 5.25 port cycles later, so at the full row rate the write side can see up to six entries in
   use and two are spare. A row that finds the FIFO full is lost, and a toggle carried into ``clk_core`` counts
   it.

Window capture and queue
   A row with the start marker opens a window and stores the window's sequence number with its entry. Rows 0 to
   7 are written into the port's burst buffer at address tail x 8 + row, and after the 8th row tail and count
   advance. Head, tail and count (0 to 8) are one register set in the core domain. The queue holds eight
   windows, counting the window in search, which keeps its entry until its slot ends. A window is accepted or
   dropped at its start row. A window that starts while eight are held is dropped and counted as full only, never
   also as short, and its rows are discarded even if an entry frees before they arrive. A window that is still
   incomplete when the next start arrives, or when a port reset reaches the core side, is dropped and counted as
   short. Rows without a start marker fill the open window up to its 8th row, and those that arrive while no
   window is open are discarded uncounted. A start row lost at a full FIFO therefore opens no window, and the
   rest of that window fills a window still open before it or is discarded.

Row cache
   At the slot start the partition copies rows 0 to 5 of the window in search, which hold every symbol that a pass
   uses, into a six-row cache. The cache serves every pass of the slot, so the burst buffer serves writes for the
   rest of the slot. Reads have priority over writes at the buffer's single port, and a waiting row stays in the
   FIFO. The six reads are issued one in every fourth cycle, so the buffer still takes three writes in every four
   cycles, which matches the port's row rate, and a row is held back by at most one cycle. Six reads in consecutive
   cycles would stop writes for six cycles, and with windows flagged back to back across the slot start this
   exceeds the FIFO's two spare entries in the worst clock phase. Row r is in the cache long before its first use
   at cycle 8 + 16r. Each cycle a select of symbol o + k from the cache gives both polarizations of r[o+k].

Lanes
   Each lane registers its complex product and accumulates it in a single-cycle loop, which the first symbol of
   each pass clears.

Peak
   At the end of each pass the accumulators are copied into a snapshot register, which one squarer (LANES/16)
   reduces in 32 cycles. The reduction adds the 8 squares of each hypothesis and compares the sum, with its index,
   to the running maximum. It ends before the next copy, so the C values kept at a new maximum are the pass's own.

Result
   The slot's result enters the partition's result entry before ``seq_end``. Each port has two
   result entries, one in the partition and one in the top, and a port is full when both hold a result.

Top
===

The template store and sequencer sit at the band centre. The sequencer reads one row of each template memory per
cycle during the passes. Template accesses from AXI4-Lite are served by the template store in the core domain,
as read-modify-writes of a whole 64-bit row. The band holds one burst buffer per port, written and read
by its partition's registered ports, and the port's top result entry, which takes the result from the partition
entry below it.

Results reach the west end over one westbound bus that runs along the band and is registered once in every
column. A column ORs its own chunk, or zero while it is not sending, into the value that it registers from its
east neighbour and passes the sum west. The bus carries a valid bit, the port number and a 44-bit chunk. A
result is sent as four chunks in consecutive cycles, chunk k carrying result bits 44k to 44k + 43, and the last
chunk's top bit is zero. The valid bit and the port number are cleared by the core reset. The chunk register
takes a new value in every cycle, so nothing left from an earlier train or from before a reset is ORed into a
later one.

Each column also raises a request flag while its top entry holds a result that has not been sent. The flags
travel west as an 8-bit vector beside the bus, and column c delays its own flag by 7 - c registers before it
adds it, so every flag reaches the west end 8 cycles after it is set and the arbiter sees ports that fill
together at once. The arbiter takes the requests round robin from the port after the last one granted and sends
the grant east on one tagged bus, a valid bit and the port number, which every column registers. Column c sees
its grant c + 1 cycles after the arbiter's grant register, sends its four chunks from the next cycle, and frees
its entry only when the last chunk has left. The first chunk of column c lands at the west end 3 + 2c cycles
after the cycle in which its grant is chosen.

The arbiter grants a port only when one of its four landing entries is free, and the grant reserves it. It also
spaces the grants by the landing delay of each column, so that a train starts to land only after the one before
it has landed. Trains therefore never overlap on the bus and land in grant order, the entries fill and empty as
a queue, and the beats leave in grant order. A candidate that must wait for the bus is not passed over, which
keeps the round-robin order. In rising port order the grants follow each other every two cycles and the trains
land back to back, but a nearer port granted after a farther one waits until the farther train has landed (port
0 after port 7 waits 18 cycles). A granted port is not granted again until the arbiter has seen its flag low,
so a flag still in flight from before the grant cannot start a second train. Each complete entry is sent as one
stream beat through a two-entry skid buffer, so ``m_axis_tready`` reaches no arbiter logic, and the stream can
carry one beat per cycle.

Each column registers a blocked flag, which is set while both of its port's entries hold a result, and the
sequencer ORs the eight flags into its own landing register, so it sees each port two cycles late. The lag
cannot start a slot while a port is full, because a port becomes full only when its partition entry takes the
slot's result, about 70 cycles before the sequencer decides the next slot start, and a transfer into the top
entry leaves the partition entry empty.

Signals between the west end and the far columns travel from register to register, through a relay register at
the band centre where a hop would cross the whole strip (counter reads and clears, template requests, the core
reset). The slave waits three ``clk_cfg`` cycles for a counter value to return from its column.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 18 22

   * - clock
     - source
     - period
     - setup and hold uncertainty
     - insertion limit
   * - ``clk_core``
     - pin, from the chip clock generator at the north-west corner
     - 0.96 ns
     - 30 and 10 ps
     - 600 ps, skew 100 ps across both levels
   * - ``clk_cfg``
     - ``clk_core`` divided by 2 in the top
     - 1.92 ns
     - 60 and 10 ps
     - 420 ps
   * - ``clk_port0`` to ``clk_port7``
     - pins, forwarded with each port's samples
     - 1.28 ns
     - 40 and 10 ps
     - 300 ps

``clk_cfg`` is ``clk_core`` passed by a clock gate (``bpp_clock_gate`` around the kit's ICG cell) whose enable is
a toggle register, giving a rising edge on every second core edge. The gate alone is clocked from the root of
``clk_core``, and the toggle register is on the tree with the other core registers. The generated clock is
defined on the gate's output, because one on the register's output would stop the tree
builder. ``clk_cfg`` is synchronous to ``clk_core``, and paths between them are timed in both directions at one
core period, with no synchronizer and no multicycle path. ``cfg_phase`` is a ``clk_core`` register that is high
in the core cycle that ends with a ``clk_cfg`` rising edge. It is reset with the divider, not with the core
domain, so it is exact whenever ``clk_cfg`` runs. It is low from the first core edge after ``rst_n`` falls, and
after the release it is first high in the cycle that ends with core edge 4 (section Release after ``rst_n``),
while the core domain is still in reset.

The port clocks share the reference of ``clk_core`` but have unknown phase, so they are asynchronous to
``clk_core`` and to each other. Their only crossings are the FIFO pointers, the acknowledge of the port reset and
the overflow toggle, all inside the partition. Every register is clocked on the rising edge.

Clock gates are ``bpp_clock_gate`` instances with the enable from RTL and the test enable from
``test_mode | scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as in the clock table
   * - ``shift``
     - 1
     - 1
     - every clock pin at 10 ns. The clock gates pass their clocks, so the divider is bypassed and the cfg
       registers shift on ``clk_core``. The reset synchronizers pass their pins straight through.

Resets
======

Synchronizers
-------------

Every reset pin is active low and asynchronous. Each synchronizer chain is cleared asynchronously by its pin, so
assertion reaches the chain at once, and it releases on edges of its own clock. All other registers use a
synchronous reset taken from a chain's output, which clears them only on clock edges.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - pin
     - synchronizer chain
     - clears
   * - ``rst_n``
     - On ``clk_core``: two flops at the west end cleared at once, a third at the band centre and a
       fourth registered at the west end, the centre and each column. The divider leaves reset after 2 edges
       and the core domain after 4 everywhere. The core logic enters reset one to two edges after ``rst_n``
       falls and is held for at least 3 edges. It also clears the cfg chain and every port chain.
     - every domain and the divider. ``core_rst`` to the partitions is this core reset, and each partition
       registers it at its boundary, so the partition's core logic enters and leaves reset one core cycle after
       the top's.
   * - ``rst_cfg_n``
     - Two ``clk_cfg`` flops cleared by ``rst_n`` and ``rst_cfg_n``, then two more ``clk_cfg`` flops that only
       ``rst_n`` clears at once. ``rst_cfg_n`` alone therefore asserts into the cfg logic on ``clk_cfg`` edges.
       Release after 4 ``clk_cfg`` edges.
     - the cfg domain, which holds the AXI4-Lite slave, CONTROL and the CLEAR pulses
   * - ``portN_rst_n``
     - The top forms ``port_rst_n`` as ``rst_n`` AND ``portN_rst_n``. Port side: four ``clk_port`` flops,
       cleared at once, release after 4 edges, and a fifth flop, ``ack``, set one edge after the release.
       Core side: two ``clk_core`` flops cleared at once and two more without clear, so the core side asserts on
       ``clk_core`` edges, ORed with the registered ``core_rst``.
     - Port side: the run counter, the FIFO write pointer and the overflow toggle. Core side: the FIFO read side
       and the window being written. Never the queue, the window in search, results, counters or the sequence
       number.

The two flops without asynchronous clear after the cfg and core-side port chains exist because those resets
arrive while their domain's logic is running. Asserted asynchronously, they could catch a pointer or a
cfg-to-core bit in the middle of an update.

Every handshake output (AXI4-Lite ready and valid, ``m_axis_tvalid``) is forced low while its domain's reset is
asserted, so no interface accepts a transfer while the logic behind it is in reset or not yet cleared. This holds
even while ``rst_n`` stops ``clk_cfg`` and the cfg registers keep their old values.

Release after ``rst_n``
-----------------------

Edges are counted on ``clk_core`` from the release of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - core edge
     - event
   * - 2
     - The divider leaves reset, and its toggle register rises on edge 3.
   * - 4
     - First ``clk_cfg`` edge. It clears the cfg registers while the cfg chain still holds them in reset. The
       core chain releases on this edge. The top's core registers run from edge 5 and the partitions' core
       registers from edge 6.
   * - 10
     - The cfg chain releases on its fourth ``clk_cfg`` edge, and cfg registers run from the ``clk_cfg`` edge
       at core edge 12.

The divider runs first, the core runs only after the cfg registers have been cleared once, and the cfg domain
comes last. The port domains release on their own clocks as described next.

FIFO read side
--------------

A port's FIFO read side leaves reset by handshake, not by length. During and after the core-side port reset it
is closed, with its read pointer at 0 and the FIFO shown empty. It opens only after the synchronized ``ack`` has
been seen low and then high. ``ack`` is cleared at once by the port reset and rises one ``clk_port`` edge after
the port side releases, which is after the write pointer has been cleared on a ``clk_port`` edge. An ``ack`` left
high by an earlier reset therefore cannot open the read side on stale rows, and a port clock that is stopped
through its reset keeps the read side closed until the clock returns. FIFO overflows are counted only while the
read side is open.

Effect of each reset alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - state
     - ``rst_n``
     - ``rst_cfg_n``
     - ``portN_rst_n``
   * - queued windows
     - lost, the queue is emptied
     - kept, searched once RUN is set again
     - kept and searched
   * - window being written
     - lost
     - unaffected
     - dropped and counted as short if its start reached window capture, else lost uncounted
   * - rows in the FIFO
     - lost
     - unaffected
     - lost
   * - slot in progress
     - abandoned
     - completes, and no further slot starts because RUN is cleared
     - continues, and port N's window in search is searched in full
   * - held results
     - lost
     - delivered
     - delivered
   * - counters and sequence numbers
     - cleared, numbering restarts at 0
     - kept
     - kept
   * - template memories
     - kept
     - kept
     - not involved

After a port reset the run counter restarts, so the first flagged row that the released port side captures
starts a window. No memory is cleared by any reset.

Minimum reset length
--------------------

Every synchronizer asserts by asynchronous clear, and once cleared it holds its reset until it has seen at least
two edges of its own clock after the pin releases. The stretched reset covers every pipeline and handshake that
it must clear, so the length of the pin's pulse only has to clear the synchronizer's flip-flops. That length is
the asynchronous-clear pulse width of the kit's flip-flop, about 35 to 80 ps at the slow corner for input slews
of 5 to 80 ps.

Every reset pin (``rst_n``, ``rst_cfg_n`` and ``port0_rst_n`` to ``port7_rst_n``) must be held low for at least
one ``clk_core`` period, 0.96 ns, which exceeds that pulse width at every corner. The pins may be asserted at any
time and in any combination. A stopped port clock is covered by the read-side handshake, not by the reset's
length.

Floorplan
=========

Outline
-------

The partition's outline is derived from its synthesized cell area by the floorplan script. Taps and placement
repair add about 2% to the cell area after port buffering, so the core is sized at 1.018 times that area divided
by 0.58, and placement lands at 58% utilization. The core's width is chosen so that the strip is eight times as
wide as tall, with eight partitions and seven channels of 12 um across it and a partition with the 60 um band
above it in its height. Margins of 0.54 um at the sides and 1.08 um at the top and bottom surround the core.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - partition item
     - value
     - basis
   * - cells
     - 26,530
     - synthesis, ``runs/lanes.rst``
   * - flip-flops, of which 7 have an asynchronous clear
     - 6,597
     - synthesis, ``runs/bpp_port_synth_cells.txt``
   * - cell area
     - 3,931 um\ :sup:`2`
     - synthesis, ``runs/bpp_port_synth_cells.txt``
   * - cell area after port buffering
     - 4,381 um\ :sup:`2`
     - floorplan script
   * - core
     - 116.64 x 65.88 um
     - derived
   * - partition outline
     - 117.72 x 68.04 um
     - derived
   * - placed cell area
     - 4,457 um\ :sup:`2`, 58%
     - placement, ``runs/bpp_port_place.rst``

The die outline follows from the partitions at 58% utilization and the contents of the band. Its width is a
west end of 50.112 um, then eight partitions side by side and seven channels. The partitions stand at a pitch of
127.872 um, the partition's width plus 10 um rounded up to 1.728 um, so that every partition's pins land on the
top's site and track grid, which leaves channels of 10.152 um. The west end holds the clocks and resets, the
AXI4-Lite slave, the registers, the arbiter with its four landing entries and the stream slice,
about 1,500 um\ :sup:`2` of cells with the densest wiring of the top. Above column 0 the band west of the first
burst buffer is taken by that column's buffer registers, so without the west end this logic had only the 36 um
between the first burst buffer and column 1, and global routing overflowed there. The west end's 48 um of band
(29 sites of 1.728 um less the keep-out) and that gap together hold it at about the density of the rest of the
band. Its height is a south strip of 8.64 um for the port pin buffers, the partition,
and the band. The band's height is set by the 46.8 um burst buffers, their 2 um keep-outs on both sides, and
about nine register rows above the partitions' north pins for the column registers. Its area is not the limit,
since the top's own cells and the ten macros fill about a quarter of it. The height is rounded up to the row
pitch of 0.27 um.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - outline item
     - value
     - basis
   * - partition
     - 117.72 x 68.04 um
     - 58% utilization, above
   * - west end
     - 50.112 um
     - west-end logic, 29 x 1.728 um
   * - channel
     - 10.152 um
     - pitch 127.872 um on the 1.728 um grid
   * - south strip
     - 8.64 um
     - port pin buffers
   * - band
     - 60 um
     - 46.8 um memory, 2 x 2 um keep-out, register rows
   * - burst buffers and template store
     - 8 x 1,556.1 and 2 x 361.2 um\ :sup:`2`
     - kit abstracts
   * - top's own cells
     - 16,513 cells, 2,304 um\ :sup:`2`
     - synthesis of the RTL at this outline
   * - die
     - 1,062.936 x 136.89 um, 145,505 um\ :sup:`2`
     - 50.112 + 7 x 127.872 + 117.72 by 8.64 + 68.04 + 60, rounded to rows
   * - aspect ratio
     - 7.8 to 1
     - derived

The top's own logic came out at 16,513 cells against the 14,000 planned, because the result path crosses the
strip through registered entries, relays and copies (about 2,100 flip-flops) where the plan assumed a single hop,
and each column selects its result's chunks through a 44-bit four-way multiplexer. The shared westbound bus
that replaced the copies and relays after the freeze brings the top's own logic to 13,321 cells at synthesis,
with the outline unchanged.

RTL freeze
----------

The RTL of both levels is frozen as it stands at commit ``b8d1eb0``, the last commit that changed ``rtl/``. The
outline above is the outline at this freeze: 1,062.936 x 136.89 um, 145,505 um\ :sup:`2`. Coverage, the mutants
and the bench figures were measured on this RTL. After the freeze an RTL change needs a reason from a report, a
review or a failing test.

One such change has been made. The routed top's global route left an overflow of 724 beside column 1, and 520 nets detoured
around partitions 0 and 1 (``runs/antalya_bpp_route.rst``), because eight 44-bit buses and their flags ran to
the west end and the arbiter there held a copy of every entry. The results now share one westbound bus, as
described in section Top. The partition is unchanged, and the bench, coverage and mutant figures were measured
again on the new top (``runs/bench.rst``, ``runs/coverage.rst``). The RTL is frozen again at commit
``3608f4e``, which made this change, and the outline stays the one above.

Placement
---------

The eight partitions stand side by side along the south edge in port order, at 58% utilization, with channels of
at most 12 um. In the band, each burst buffer stands above its partition, unrotated, with its pin edge facing the
column's band registers over the partition's north pins. The template store and sequencer stand at the band
centre between columns 3 and 4, so that the broadcast travels at most half the strip. The clocks and resets,
AXI4-Lite slave, registers, arbiter and stream logic stand at the west end, by the clock corner, in the band
west of column 0 and between column 0's burst buffer and column 1.

Inside a partition the capture registers and FIFO write side sit along the south pins, the lanes and peak in the
middle, and the broadcast input, buffer and result interface along the north edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - interface
     - edge
   * - ``clk_core``, resets, ``cfg_phase``, AXI4-Lite, stream, test controls and the top's scan chain
     - top, north edge, west end
   * - port N samples, clock, reset and scan chains
     - top, south edge under partition N, in port order
   * - partition port side
     - partition, south edge
   * - partition core side
     - partition, north edge

The partition has 918 pins on its north edge and 261 on its south edge. Along each edge the pins alternate
between M3 and M5, so that neighbours never share a track. On the north edge the broadcast pins sit at the
middle, the burst buffer's pins to the west and the result, counter and control pins to the east. On the south
edge ``clk_port`` sits in the middle of the sample row. The chip-level pins are listed in *Antalya-BPP
Integration Notes*.

Routing and supply
------------------

Partitions route on M1 to M5 and expose their supply on M5. The top routes to M7, and its grid on M6 and M7
joins the partitions' M5 straps and, through M5 straps over each macro, the SRAMs' M4 supply pins. The chip feeds
the top where its M8 straps cross the top's M7 straps.

Clock tree
==========

``clk_core`` runs from its pin along the band to the centre on a spine of SLVT inverters (INVx13, at most
90 um apart) on M6 and M7, then in balanced branches east and west, so that every column's drop is about
1,000 um from the pin. The spine's nets carry a non-default rule of three tracks' width (0.096 um, since the
kit's deck rejects even multiples of the 32 nm width on M6 and M7) at twice the spacing, and they are routed
before any signal net and held as special wiring through the signal route. Each drop
feeds the partition's clock pin, the burst buffer and the column's band registers. A partition's own insertion is
a fixed target of 150 ps within 25 ps, taken from its timing model, and every top sink, the west-end logic
included, is delayed to arrive with the partition registers. The SRAM clock pins hang on the register tree, not
on a separate macro tree.

Below each drop the top's trees use the cells of the partition's own tree, so that the top's registers follow
the partition's registers from SS to FF. The RTL's clock gates are sized up to ICGx4 in SLVT, and the drivers,
tree buffers and delay buffers are BUFx12f and BUFx16f in SLVT. Built from the RTL's ICGx1 and small buffers in
RVT, the top's delay below the taps was 158.5 ps at SS but 89.0 ps at FF, against about 170 and 120 ps inside a
partition, so the top's registers led the partition's by 26 ps at FF. The port budgets count from the mean
arrival, and that lead moved every budget by 26 ps between the top's own timing and flat timing over both
levels. Each memory has a driver of its own on the root of its column's register tree and is balanced to 50 ps
ahead of the registers' target, because a memory holds its inputs 50 ps after its clock while its read and write
paths keep more than 300 ps of setup at SS. Routed, the memories are the earliest ``clk_core`` sinks.

The table below is the plan's budget. Measured on the routed spine (``runs/antalya_bpp_spine.rst``), the pin to
the band centre takes about 250 ps, the centre to each tap 146 to 156 ps and the tap to the partition pin about
26 ps, so the partition pins are reached at 422 to 435 ps and the limit leaves a partition 134.7 ps with a 30 ps
reserve, against 200.6 ps on its SLVT tree.

.. list-table::
   :header-rows: 1
   :widths: 55 22 23

   * - segment (estimate, slow corner with OCV)
     - insertion, ps
     - skew share, ps
   * - pin to band centre on the trunk
     - 250
     -
   * - centre to each column drop
     - 120
     - 25 between columns
   * - drop to partition pin and top sinks
     - 50
     - 25 top sinks against partition registers
   * - inside a partition
     - 150
     - 50
   * - total, against 600 ps and 100 ps
     - 570
     - 100

The divider's clock gate is the only sink on the root, ahead of the trunk, so ``clk_cfg`` can reach its
registers within its limit of 420 ps. The tree delays them to 410 ps by the placement's estimate, which has
read about 30 ps later than the routed figure. The divider's toggle register, ``cfg_phase`` and the reset
synchronizers are core registers on the tree, because each of them is timed against the pins or feeds core
registers, and on the root they led the core registers by about 550 ps. The cfg registers lead the core
registers by the difference of the two means, about 250 ps at SS, and the cfg-to-core paths take that offset
as hold delay, repaired with plain buffers, since the kit's delay cells scale too far between SS and FF.

Each port clock stays inside its partition, and its sinks are the capture registers, the FIFO storage and the
write side.

Timing budgets
==============

Port budgets count from the mean clock arrival at the registers, as the sign-off timing does.

Sample port
-----------

Data is valid from 380 ps before to 340 ps after each rising edge of ``clk_portN`` at the pins, which sets an
input delay of 0.90 ns (maximum) and 0.34 ns (minimum) against the pin. After the 40 ps setup uncertainty and
half the capture band, 300 ps remain on the setup side for the band's offset and the register's setup time. After
the 10 ps hold uncertainty and half the band, 290 ps remain on the hold side.

Partition ports
---------------

The partition's own sign-off constraints use these delays outside the partition. Core-side delays count from
the mean arrival of ``clk_core`` at the registers.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - ports
     - clock
     - delay outside the partition, max and min
   * - inputs ``seq_*``, ``tmpl_data``, ``buf_rdata``, ``res_ready``, ``cfg_clear``, ``core_rst``, ``scan_in[0]``
       and outputs ``buf_ce``, ``buf_we``, ``buf_addr``, ``buf_wdata``, ``res_valid``, ``res_data``, ``stat_*``,
       ``scan_out[0]``
     - ``clk_core``
     - 0.70 and 0 ns
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_port``
     - 0.70 and 0 ns
   * - ``sample_data``, ``sample_window``
     - ``clk_port``
     - input delay 0.90 and 0.34 ns at the pins, as the sample port above
   * - ``port_rst_n``
     - asynchronous
     - at most 0.96 ns, no hold check

The top's side of a core-side path takes most of the period, because the top carries these signals over long
wires between the west end, the band centre and a far column. The partition's side is kept short to match. Every
core-side input goes straight into a register, ``core_rst`` included, and every core-side output leaves a
register. The 700 ps outside the partition leave 260 ps inside it, less the 30 ps uncertainty, for the port
buffer, the wire and the register's setup time or clock-to-output delay.

Chip ports
----------

AXI4-Lite inputs and outputs have 860 ps of input and output delay against ``clk_cfg``, and the stream has
400 ps against ``clk_core``.

The scan pins carry nothing in the functional mode, and are timed there against the mean arrival of their
clock with half the period outside the block: 480 ps both ways on ``scan_in``, ``scan_out`` and the
``clk_core`` chain's pins of each port, and 640 ps on the ``clk_portN`` chain's pins.

``cfg_phase`` has 400 ps of output delay (0 ps minimum) counted from the mean arrival of ``clk_cfg``. Its
user is the chip's AXI4-Lite master, which runs on ``clk_core`` with ``cfg_phase`` as its enable and is
clocked at the arrival that its AXI4-Lite pins count from. ``cfg_phase`` leaves a core register on the tree,
which is clocked with the other core registers, about 270 ps after the cfg registers. The constraints time it
against ``clk_cfg``, whose rising edges fall on every second core edge. The tightest setup launch is then the
core edge one core period before a ``clk_cfg`` edge, and hold is checked on the same edge, so every core edge
at which the master samples it is covered. The later launch leaves hold a wide margin and takes about 270 ps
from the setup budget.

Shift mode
----------

In shift every clock runs at 10 ns and the tester takes the first 40% of the period, so every input and
output has a delay of 0 to 4 ns against the mean arrival of its clock. Each partition's ``clk_portN`` chain
(``portN_scan_in[1]`` and ``portN_scan_out[1]``) counts from the ``clk_portN`` pin instead, because the top
has no register on a port clock and the partition's timing view carries the port clock's insertion behind its
pin. The limits give that reference for the sample pins in the functional mode only, so sign-off judges these
chain pins in shift from the port clock's mean arrival. The reset pins are held high and the sample and window
pins low for the whole shift (section Scan), and none of them is timed in this mode.

Power
=====

Static IR drop may reach 3% per rail in total, shared out as 1% inside a partition and 2% in the top, since the
drops of the two levels add. The grid analysis assumes 2.5 mW for each 64x256 memory and 1.2 mW for each 128x64
memory. Cell power is taken from the workload run's activity. SLVT cells stay under 25% of instances at each
level.

The top's grid analysis counts each partition at the power of the partition's own whole run, and each
memory at the assumed figure. Sign-off adds the assumed figure to the power that a memory's Liberty view
gives, and the kit's memory views carry power of their own (1.345 pJ on each clock edge and 128.9 uW of
leakage, about 2.9 mW per memory at TT with the clock running). The top's sign-off therefore reads copies
of the kit's memory views that make writes at run time with the internal and leakage power removed and
every timing line kept. Only the switching power of the nets that a memory's outputs drive stays with the
memory, as for any driving cell (0.12 mW for the ten memories on the workload, *Power of the routed top*).

Scan
====

The design is full scan, with clock gating through library gates from RTL enables. Each chain shifts on one clock
pin, and no chain ends on the first stage of a synchronizer. The reset synchronizers' flip-flops with an
asynchronous clear are left out, because the kit has no scan flip-flop with an asynchronous clear and
``test_mode`` bypasses their outputs.

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 32 16

   * - level
     - ports
     - clock in shift
     - registers
     - length
   * - partition
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_core``
     - core domain
     - 4,258
   * - partition
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_port``
     - capture, FIFO storage and write side
     - 2,332
   * - top
     - ``scan_in``, ``scan_out``
     - ``clk_core``
     - core domain, cfg domain, lockup latch, core registers of the last clock leaf
     - 5,177 and the lockup latch

The lengths are the scan flip-flops of the synthesized netlists. The partition's two chains together hold its
6,590 flip-flops without asynchronous clear (``runs/bpp_port_synth_cells.txt``), split by clock after the scan
flip-flops replace the plain ones, and the top's chain holds its 5,177 (``runs/antalya_bpp_synth_cells.txt``). The
lockup latch adds no shift cycle, so each chain's length in shift cycles is its count of flip-flops.
Inside a partition's chain the registers are grouped by the clock gate that drives them and ordered by
location within a group, so that a link crosses between two gates' branches only from one group to the next.
Such a link sees the skew of both branches in the analysis, and when the chains were ordered by location alone
it took a hold cell at 3,404 of 3,964 crossings (``runs/bpp_port_scan_order.rst``).

A partition's chains leave through its own scan ports, which the top connects straight to ``portN_scan_in`` and
``portN_scan_out``. In shift mode the cfg registers are clocked by ``clk_core`` through the bypassed divider, on
the cfg branch, about 300 ps ahead of the core registers. Since ``scan_in`` and ``scan_out`` are timed against the
core registers, the top's chain starts and ends with them. It runs from ``scan_in`` through the core registers
except those of the last clock leaf, then through the cfg registers and the lockup latch ``u_scan_lockup_cfg``, and
ends with the core registers of the last leaf, at the west end beside ``scan_out``. It crosses between the branches
twice. The hop from the core registers to the cfg registers runs from the later clock to the earlier one and needs
no hold repair, and the hop from the cfg registers back to the core registers passes the lockup latch (section
Falling-edge elements). Until scan insertion the RTL ties the scan outputs low.

The tester holds every reset pin (``rst_n``, ``rst_cfg_n`` and ``port0_rst_n`` to ``port7_rst_n``) high for
the whole shift, from before ``scan_en`` rises until after it falls. With ``test_mode`` high the pins pass the
synchronizers and reach the registers' reset logic directly, so a reset edge in shift would have to be timed
against every clock that it reaches, including a partition's ``clk_core`` synchronizer behind the whole trunk.
The shift constraints instead hold the reset pins at 1, which leaves their paths untimed in that mode, and the
scan shift simulation fails if a reset pin leaves 1 while the chains shift.

The tester also holds every ``portN_data`` and ``portN_window`` pin low for the whole shift. In shift each
capture register takes its scan input, so the sample pins carry nothing that the chains need. Timed from the
``clk_portN`` pin with no input delay, they would miss hold at the capture registers by about the port clock's
insertion (142.2 ps at SS on the top rebuilt on the shared bus), and delay on these paths would widen the
functional capture band. The shift constraints hold them at 0, and the scan shift simulation fails if one of
them leaves 0 while the chains shift.

Design rules
============

Both levels keep the design rules of the table below. ``make checks-rules`` (``checks/design_rules.tcl``) judges
the first five on the partition's signed-off database (``build/port/eco/6_eco.odb``, second ECO round) and on the
top's final database (``build/top/final/6_final.odb``), and it fails when any of them is broken. ``make
checks-slvt`` gives the SLVT share. The figures are from one run of each script on these two databases in a rebuild
of release 1.1 (commit ``3309c52``) from an empty build folder on 2026-12-26, whose top's final database is that of
its fourth ECO round (``runs/antalya_bpp_rebuild_1_1.rst``), since the release 1.1 run's databases are no longer
available. Both levels synthesized to the same cell counts in the two runs, and the rebuild's SLVT shares are
within 0.01 point of those of the release 1.1 run.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - rule
     - how it is judged
     - ``bpp_port``
     - ``antalya_bpp``
   * - full scan
     - Each chain is traced from its scan input through buffers, inverters and lockup latches to its scan
       output. Every flip-flop must stand on exactly one chain of one clock, unless it has an asynchronous
       clear, for which the kit has no scan flip-flop.
     - 6,590 of 6,597 flip-flops (99.89%) on two chains, 4,258 on ``clk_core`` and 2,332 on ``clk_port``.
       7 left off.
     - 5,177 of 5,183 flip-flops (99.88%) on one chain on ``clk_core``, 6 left off. The 16 partition chains
       reach their pins.
   * - clock gating through library gates from RTL enables
     - Every clock pin is traced back to a clock port through buffers, inverters and the kit's ICG cells only.
       Every ICG must be the cell of a ``bpp_clock_gate`` wrapper, with its enable from logic and its test
       enable from ``test_mode`` and ``scan_en`` only.
     - 44 ICG cells. 6,101 of 6,597 flip-flops (92.5%) are behind one.
     - 27 ICG cells, one of them the divider. 2,468 of 5,183 flip-flops (47.6%) are behind an enable gate
       other than the divider.
   * - one edge per clock
     - The inversions from the clock port to every flip-flop, latch, clock gate, memory and partition clock
       pin are counted. A latch that is open while its clock is low counts as a falling-edge element. Only a
       lockup latch on a chain may take the falling edge.
     - every element on the rising edge
     - one falling-edge element, the lockup latch ``u_scan_lockup_cfg``
   * - synchronous resets, each domain through its own synchronizer
     - A flip-flop with an asynchronous clear must have its set tied high and its clear taken only from reset
       pins, through logic, the test-mode bypass or another synchronizer stage. Every clock domain with
       flip-flops must have a synchronizer of its own.
     - ``clk_port``: ``u_port_reset_sync`` and ``u_port_ack``. ``clk_core``: ``u_core_port_reset_sync``, and
       ``core_rst`` from the top's core chain, registered at the boundary.
     - ``clk_core``: ``u_clkrst.u_divider_reset_sync`` and ``u_clkrst.u_core_reset_sync``. ``clk_cfg``:
       ``u_clkrst.u_cfg_reset_sync`` and ``u_clkrst.cfg_chain``.
   * - routing layers
     - The highest routing layer of any signal wire, via or supply shape, at most M5 in the partition and M7 in
       the top.
     - M5
     - M7
   * - SLVT at most 25% of instances
     - SLVT instances over all instances with a signal pin, each level on its own and the whole design
     - 1.79%
     - 3.68% of the top's own cells, 1.96% of the whole design

Flip-flops left off the chains
------------------------------

Every flip-flop left off a chain is a stage of a reset synchronizer with an asynchronous clear. In shift mode
``test_mode`` takes the reset pins past these stages, so the logic they feed stays controlled from the pins. The
whole design holds 57,897 of its 57,959 flip-flops on chains (99.89%), and the 62 left off are these, 7 in each
partition and 6 in the top.

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - level
     - flip-flops
     - clock
     - reset pin
   * - ``bpp_port``
     - ``u_port_reset_sync`` stages 0 to 3, ``u_port_ack``
     - ``clk_port``
     - ``port_rst_n``
   * - ``bpp_port``
     - ``u_core_port_reset_sync`` stages 0 and 1
     - ``clk_core``
     - ``port_rst_n``
   * - ``antalya_bpp``
     - ``u_clkrst.u_divider_reset_sync`` stage 0, ``u_clkrst.u_core_reset_sync`` stage 1
     - ``clk_core`` root
     - ``rst_n``
   * - ``antalya_bpp``
     - ``u_clkrst.u_cfg_reset_sync`` stages 0 and 1
     - ``clk_cfg``
     - ``rst_n`` and ``rst_cfg_n``
   * - ``antalya_bpp``
     - ``u_clkrst.cfg_chain`` 0 and 1
     - ``clk_cfg``
     - ``rst_n``

Note that synthesis merged the divider's and the core's synchronizers, which have the same input, clock and
clear. Their two first stages became ``u_divider_reset_sync`` stage 0 and their two second stages
``u_core_reset_sync`` stage 1, so the netlist has two flip-flops where the RTL has four. The stages that follow
on the core chain (at the band centre, the west end and each column) have no asynchronous clear and are on the
chain.

Falling-edge elements
---------------------

``u_scan_lockup_cfg`` (``DLLx1_ASAP7_75t_L``, open while ``clk_cfg`` is low) is the only element of either
level that acts on a falling edge. It sits on the top's chain after the last cfg register, where the chain
passes on to the core registers. In shift the cfg registers are clocked through the bypassed divider about
300 ps ahead of the core registers, so the latch holds the last cfg bit until the falling edge and gives the
next scan input half a shift cycle of hold margin. Its output feeds only that scan input, so functional data
never passes it.

Verification
============

A bit-exact reference model comes before the RTL. From a window, the templates and the port, it computes every
C and M, the peak under the tie rule and the stream beat. It also writes the test inputs and expected results,
which include random windows with a planted preamble at known h and o, a tie of M(1,0) and M(0,5), peaks at
h = 7 and h = 15, and windows of extreme values that fill every width.

The top-level testbench is self-checking and is written from this specification and *Antalya-BPP Interface*. It
tests the partitions where they stand in the top and checks every beat against the model. Its runs are these.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - stimulus
     - checks and figures
   * - ``workload``
     - every port, windows back to back over several slots
     - every result, ``FIGURE slot_cycles`` and ``FIGURE lanes``, activity for power
   * - ``latency``
     - one window at a time, stream always ready
     - ``FIGURE latency_cycles``, the only run that prints it
   * - ``reset_core``
     - ``rst_n`` at its minimum length in mid-traffic, from a random state, with an access in the first cycle
       after
     - queue empty, counters and numbering restart, no transfer accepted during reset
   * - ``reset_cfg``
     - ``rst_cfg_n`` alone at its minimum length during an AXI4-Lite transfer and a slot
     - transfer abandoned, slot completes, results delivered, templates kept
   * - ``reset_port``
     - one port reset at its minimum length in mid-window, mid-slot and in each cycle of a FIFO transfer
     - window counted short, queue and results kept, other ports unaffected
   * - ``reset_all``
     - all resets together at their minimum length, from random states and at every offset of a transfer
       between clocks
     - clean restart, first access after reset served
   * - ``port_clock_stop``
     - a port clock stopped through a port reset and restarted
     - FIFO stays empty while stopped, traffic correct after restart
   * - ``axil``
     - register map, write and read in one cycle, read-only and unmapped addresses, template writes with
       partial strobes and to both halves in either order, template access while running
     - responses and contents as in *Antalya-BPP Interface*
   * - ``overflow``
     - nine windows back to back with one in search, short windows, five windows back to back across a slot
       start
     - ninth dropped and counted, numbering, short count, no row lost at the FIFO
   * - ``backpressure``
     - ``m_axis_tready`` low across several slot boundaries
     - no result lost, order kept, slots wait
   * - ``result_bus``
     - rounds that give grant pairs of a far and a nearer port (7 then 5, 7 then 0), rounds on every port with
       ``m_axis_tready`` falling in every cycle from grant to landing and with every landing entry full,
       counter reads far after near, near after far and after a read cut by ``rst_cfg_n``
     - exact beat order and contents, counter values
   * - ``result_reset``
     - ``rst_n`` in each cycle of a transfer of ports 3 and 7, from before the first grant to the last beat
     - nothing delivered after the reset, beats before it on time, every later result intact

All runs together stay under 40 seconds. The project's own scripts add a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown after reset, flat timing across both
levels, the capture band of each port, core-clock insertion and skew over both levels, utilization and the SLVT
share. Their figures are given in section Exit figures and section Design rules.

Sign-off
========

Each level, ``bpp_port`` and ``antalya_bpp``, has its own sign-off configuration, which holds the limits of this
specification. The installed ``signoff`` command checks the bench on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in both modes at the slow and fast corners,
electrical rules, the layout, the power grid and IR drop, DRC and LVS. The throughput and latency goals take
the bench's slot and latency figures scaled to 32 lanes, that is multiplied by LANES / 32. The project's own
scripts cover what the command does not measure.

Two of those scripts tie the levels together. The top's GDS must carry the ``bpp_port`` cell exactly as the
partition's signed-off GDS holds it, compared layer by layer as the set of shapes of the flattened cell with its
subcells, because the top's LVS traces the partitions only to their pins and the partition's own run stands in
for their insides. Each level's hand-off views carry a manifest with the sha256 of every view and of the database
and GDS that they were written from, and these must equal the files that the level's configuration names and
that its whole sign-off run read.

Until every level passes, each miss is listed as pending with its figure. Every timing exception carries a
written reason, and no target is relaxed.

Exit figures
============

The block is released when every level passes sign-off and the figures below meet their limits. Today the
partition passes and the top does not, so the table gives the figures of the existing runs, and a missed limit
stays listed as pending in the sign-off configuration until a run meets it.

The figures come from the release 1.1 run, one ``make signoff`` at ``856bd08`` in a clean clone whose build
folder was empty at the start, so that every stage of both levels was built in it. Both levels are built from
the RTL frozen at ``3608f4e``. The runs are these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what was run
   * - A
     - the top's whole sign-off run in both modes inside the release 1.1 run, 8 threads, recorded in
       ``runs/signoff.csv`` (``build/signoff_top_full``)
   * - B
     - the own checks of the release 1.1 run, on the netlists and extracted parasitics of run A and of the
       partition's whole run (``build/signoff_port_full``), which ends SIGNOFF PASS, and on the two final
       databases and their GDS (``runs/antalya_bpp_release_1_1.rst``)
   * - C
     - the bench runs ``workload`` and ``latency`` inside run A, on the RTL of ``3608f4e``

Capture band and forwarded clock
--------------------------------

For each of the 257 sample pins of a port, the offset is the delay from the pin to its capture register's data
input less the delay from the ``clk_portN`` pin to that register's clock pin. The setup side takes late data
against the early clock and the hold side early data against the late clock. The band of a port is the wider
spread of the two sides over its 257 bits, and the forwarded-clock insertion is the latest clock delay to the
257 registers. Both are taken at the top's pins, with the top's netlist linked to the partition's for all eight
copies, at SS and FF with the extracted parasitics of both levels (run B).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - port
     - band at SS, ps
     - band at FF, ps
     - insertion at SS, ps
     - insertion at FF, ps
   * - 0
     - 32.9
     - 18.3
     - 168.2
     - 108.4
   * - 1
     - 33.1
     - 18.2
     - 168.1
     - 108.4
   * - 2
     - 33.0
     - 18.3
     - 168.2
     - 108.4
   * - 3
     - 32.9
     - 18.2
     - 168.2
     - 108.4
   * - 4
     - 33.0
     - 18.1
     - 168.2
     - 108.4
   * - 5
     - 33.1
     - 18.2
     - 168.2
     - 108.4
   * - 6
     - 33.0
     - 18.2
     - 168.2
     - 108.4
   * - 7
     - 33.2
     - 18.2
     - 168.1
     - 108.4
   * - limit
     - 80
     - 80
     - 300
     - 300

At SS the band is 32.9 to 33.2 ps and at FF 18.1 to 18.3 ps, against 32.6 and 18.0 ps for the partition alone
at its own pins, so the top's pin buffers and wires add less than 1 ps of band and about 4 ps of insertion
(164.4 ps alone at SS).

Core and cfg clocks
-------------------

Insertion and skew of ``clk_core`` are measured flat over both levels, from the ``clk_core`` pin to the clock pin
of every flip-flop and memory of the top and of the eight partitions, as late arrivals of the rising edge at SS
with the 5% derates. Clock gates and the lockup latch are not sinks. Insertion is the latest arrival. Skew is the
latest less the earliest arrival over the same sinks. The ``clk_cfg`` insertion is the latest arrival at a
``clk_cfg`` register, from the same pin (run B).

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - sinks
     - count
     - arrival at SS, ps
     - limit
   * - top's registers
     - 5,070
     - 638.4 to 696.0
     -
   * - partitions' registers
     - 34,080
     - 654.3 to 703.5
     -
   * - memories
     - 10
     - 621.7 to 634.4
     -
   * - ``clk_core`` insertion
     -
     - 703.5 (missed)
     - 600
   * - ``clk_core`` skew
     -
     - 81.8
     - 100
   * - ``clk_cfg`` registers, insertion
     - 113
     - 346.1 to 404.9
     - 420

The spine reaches the partition pins at 424.7 to 434.8 ps at SS after the tree's repair, and the partition's tree
adds up to 190.1 ps behind its pin in its slow view, so the partitions' registers end at 703.5 ps flat, the latest
being ``u_port4/u_fetch/template_row[10]``. The top's registers are delayed to arrive with them, up to 696.0 ps,
and the memories are clocked ahead of them for their input hold, so that they are the earliest sinks and set the
skew (``runs/antalya_bpp_fourth_build.rst``, ``runs/antalya_bpp_release_1_1.rst``).

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 10 12

   * - exit figure
     - limit
     - measured
     - run
     - commit of the figure
   * - capture band, each port at the top's pins, setup and hold sides at SS and FF
     - 80 ps
     - 33.2 ps at SS and 18.3 ps at FF on the worst port
     - B
     - ``856bd08``
   * - forwarded-clock insertion, each port
     - 300 ps
     - 168.2 ps at SS
     - B
     - ``856bd08``
   * - ``clk_core`` insertion over both levels
     - 600 ps
     - 703.5 ps at SS (missed)
     - B
     - ``856bd08``
   * - ``clk_core`` skew over both levels
     - 100 ps
     - 81.8 ps at SS
     - B
     - ``856bd08``
   * - ``clk_cfg`` insertion
     - 420 ps
     - 404.9 ps at SS
     - B
     - ``856bd08``
   * - slot, scaled to 32 lanes
     - 4,160 cycles
     - 8,320 x 16 / 32 = 4,160 cycles
     - C
     - ``856bd08``
   * - latency from the window flag to the result, without contention, scaled to 32 lanes
     - 8,400 cycles
     - 16,607 x 16 / 32 = 8,303.5 cycles
     - C
     - ``856bd08``
   * - top's timing in sign-off, every mode at SS, TT and FF
     - 0 ps
     - setup +12.4 ps and hold +4.7 ps, every mode and corner
     - A
     - ``856bd08``
   * - flat timing, both levels, every mode at SS and FF
     - 0 ps
     - functional setup +5.9 ps at SS and hold +4.7 ps at FF; shift setup +228.5 ps and hold +4.7 ps
     - B
     - ``856bd08``
   * - SLVT share, partition, top and whole design
     - 25%
     - 1.79%, 3.69% and 1.96%
     - B
     - ``856bd08``
   * - design rules of section Design rules
     - no fault
     - no fault at either level
     - B
     - ``856bd08``

The slot and latency come from the bench's ``workload`` and ``latency`` runs in the top's whole sign-off run,
which also check them against the specification's limits as goals. Flat timing includes paths through the
memories, whose typical-only model makes those paths estimates. On the core-side scan inputs, flat timing reads
26 to 31 ps less setup at SS than the top's sign-off does, because flat the budget counts from a partition
register, whose late arrival at SS is about 10 ps after the top register's, and the partition's own derates
count behind its pins, which its timing view leaves out. The ECO stage holds that much setup in hand on those
paths, and flat hold at FF reads within 3 ps of sign-off there (``runs/antalya_bpp_fourth_build.rst``).
The hand-off views of both levels are written from the databases above by ``make handoff``. Not measured: the TT
corner of the capture band and clock figures.
