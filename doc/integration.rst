=============================
Antalya-BPP Integration Notes
=============================

Antalya-BPP is delivered as one hardened block, ``antalya_bpp``, 1,062.936 x 136.89 um, with its eight ``bpp_port``
partitions, eight 64x256 burst buffers and two 128x64 template memories inside. These notes give what the chip must
provide around it. Ports, registers and protocol rules are in *Antalya-BPP Interface*, and budgets and derivations
in *Antalya-BPP Specification*. The block is not yet signed off. The figures quoted here are those of the release
1.1 run, from which the specification's section Exit figures also comes, and the open items at the end of these
notes change what the chip sees until they are closed.

Pins
====

All 2,485 signal pins are on the north and south edges, and the east and west edges carry none. Positions are
the pin centres, measured from the block's west edge in the LEF abstract of the hand-off.

North edge
----------

The 381 north pins sit at the west end, by the clock corner, on M5 at a pitch of 0.192 um, in this order from
west to east. Buses run from bit 0 in the west.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - pins, west to east
     - count
     - first, um
     - last, um
   * - ``clk_core``, ``rst_n``, ``rst_cfg_n``, ``cfg_phase``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 8
     - 2.028
     - 3.372
   * - ``s_axil_awready``, ``s_axil_awvalid``, ``s_axil_awaddr[15:0]``
     - 18
     - 3.564
     - 6.828
   * - ``s_axil_wready``, ``s_axil_wvalid``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - 38
     - 7.020
     - 14.124
   * - ``s_axil_bready``, ``s_axil_bvalid``, ``s_axil_bresp[1:0]``
     - 4
     - 14.316
     - 14.892
   * - ``s_axil_arready``, ``s_axil_arvalid``, ``s_axil_araddr[15:0]``
     - 18
     - 15.084
     - 18.348
   * - ``s_axil_rready``, ``s_axil_rvalid``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - 36
     - 18.540
     - 25.260
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tdata[255:0]``
     - 259
     - 25.452
     - 74.988

South edge
----------

Each port's 263 pins sit under its partition, ports 0 to 7 from west to east, alternating between M3 and M5 at
a pitch of about 0.45 um. Port N's pins lie 127.872 um x N east of port 0's. Within a port the order from west
to east is this.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - pins of port N, west to east
     - count
     - first, um (port 0)
     - last, um (port 0)
   * - ``portN_scan_in[1]``, ``portN_rst_n``
     - 2
     - 50.877
     - 51.372
   * - ``portN_data[0]`` to ``portN_data[127]``
     - 128
     - 51.777
     - 108.540
   * - ``clk_portN``
     - 1
     - 108.981
     - 108.981
   * - ``portN_data[128]`` to ``portN_data[255]``
     - 128
     - 109.404
     - 166.185
   * - ``portN_window``, ``portN_scan_in[0]``, ``portN_scan_out[1]``, ``portN_scan_out[0]``
     - 4
     - 166.620
     - 167.196

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - clock
     - source the chip provides
     - frequency
     - arrival
   * - ``clk_core``
     - the chip clock generator at the north-west corner, into the pin at 2.028 um on the north edge
     - 1.0417 GHz
     - The block's budgets count from the mean arrival at its registers, which the timing views give. Today the
       mean is 0.609, 0.511 and 0.467 ns at SS, TT and FF, the register nearest it is reached at 0.672 and
       0.567 ns at SS and TT on its late path, and the latest register at 0.704 ns at SS, while the insertion
       limit is 600 ps (release 1.1 run).
   * - ``clk_cfg``
     - none: the block divides ``clk_core`` by two and has no ``clk_cfg`` pin
     - 520.8 MHz
     - mean arrival at the cfg registers 0.334, 0.253 and 0.212 ns at SS, TT and FF
   * - ``clk_portN``
     - forwarded with port N's samples, from the same reference as ``clk_core`` but with any phase
     - 781.25 MHz
     - The sample window counts from the edge at the pin. The capture registers are reached 168.2 ps after it
       at SS and 108.4 ps at FF (release 1.1 run).

The chip's AXI4-Lite master runs on ``clk_core`` with ``cfg_phase`` as its enable, so that its registers change on
the core edges that are ``clk_cfg`` edges. ``cfg_phase`` is high in the core cycle that ends with a ``clk_cfg``
rising edge. It is reset with the divider, so it is exact whenever ``clk_cfg`` runs. It is low from the first core
edge after ``rst_n`` falls and is first high again in the cycle that ends with core edge 4 after the release
(specification, section Release after ``rst_n``), while the core domain is still in reset. The AXI4-Lite slave
keeps its ready and valid outputs low until its registers run on the ``clk_cfg`` edge at core edge 12, so a master
that starts a transfer earlier is held and loses nothing. The port clocks need no phase relation to ``clk_core`` or
to each other, and the block crosses them inside each partition.

Port budgets
------------

The chip clocks the logic next to the block (the AXI4-Lite master and the stream sink) at the mean arrival of its
clock at the block's registers, from which the core-side and cfg-side budgets count. The sample ports are timed at
the pins against their forwarded clock.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 20 16

   * - pins
     - clock
     - input delay, max and min
     - output delay, max and min
     - counted from
   * - ``portN_data``, ``portN_window``
     - ``clk_portN``
     - 0.90 and 0.34 ns
     -
     - the edge at the pin
   * - ``s_axil_*``
     - ``clk_cfg``
     - 0.86 and 0 ns
     - 0.86 and 0 ns
     - mean arrival
   * - ``m_axis_*``
     - ``clk_core``
     - 0.40 and 0 ns
     - 0.40 and 0 ns
     - mean arrival
   * - ``cfg_phase``
     - ``clk_cfg``
     -
     - 0.40 and 0 ns
     - mean arrival of ``clk_cfg``
   * - ``scan_in``, ``portN_scan_in[0]``, ``scan_out``, ``portN_scan_out[0]``, functional mode
     - ``clk_core``
     - 0.48 and 0 ns
     - 0.48 and 0 ns
     - mean arrival
   * - ``portN_scan_in[1]``, ``portN_scan_out[1]``, functional mode
     - ``clk_portN``
     - 0.64 and 0 ns
     - 0.64 and 0 ns
     - mean arrival
   * - every pin but the reset, sample and window pins, shift mode
     - every clock at 10 ns
     - 4.0 and 0 ns
     - 4.0 and 0 ns
     - mean arrival

``cfg_phase`` leaves a ``clk_core`` register, but its user is the AXI4-Lite master, so its budget counts from the
mean arrival of ``clk_cfg``, which is 275 ps earlier than that of ``clk_core`` at SS and 255 ps at FF. The sample
input delays are the window in which the data is valid, from 380 ps before to 340 ps after each rising edge of
``clk_portN`` at the pins. Sign-off drives every input with ``BUFx2_ASAP7_75t_R`` and loads every output with 3 fF.
The hand-off SDC files hold the budgets as numbers and no driving cell.

Resets
======

``rst_n``, ``rst_cfg_n`` and ``port0_rst_n`` to ``port7_rst_n`` are active low and asynchronous. Each must be held
low for at least one ``clk_core`` period, 0.96 ns, as the specification derives in section Resets, and neither
assertion nor release needs alignment to any clock. The pins may be asserted in any order and combination.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - pin
     - clears
     - chip's use
   * - ``rst_n``
     - every domain and the divider
     - power-on and block reset
   * - ``rst_cfg_n``
     - the cfg domain alone (AXI4-Lite slave and registers), keeping the templates
     - asserted together with the reset of the AXI4-Lite master, since it abandons a transfer in progress
       without a response
   * - ``portN_rst_n``
     - port N alone, keeping its queued windows and results
     - asserted when port N's link restarts

A port clock that stops through its reset needs no longer reset, and port N resumes a few clock edges after the
clock returns.

Reset pins in scan shift
------------------------

In shift mode ``test_mode`` takes every reset pin past its synchronizer, so each pin reaches the registers of its
domain directly. The tester holds ``rst_n``, ``rst_cfg_n`` and every ``portN_rst_n`` high, and every ``portN_data``
and ``portN_window`` pin low, from before ``scan_en`` rises until after it falls. The shift constraints hold these
pins at those levels and leave their paths untimed, so the block's timing does not cover an edge on any of them
during shift.

Scan and test
=============

The block has 17 scan chains, one in the top (``scan_in`` to ``scan_out``) and two in each partition
(``portN_scan_in`` to ``portN_scan_out``). Bit 0 of a partition's pair is its ``clk_core`` chain and bit 1 its
``clk_portN`` chain.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - chain
     - length in shift cycles
     - clock in shift
   * - ``scan_in`` to ``scan_out``
     - 5,177, through 5,177 flip-flops and the lockup latch ``u_scan_lockup_cfg``
     - ``clk_core``
   * - ``portN_scan_in[0]`` to ``portN_scan_out[0]``
     - 4,258
     - ``clk_core``
   * - ``portN_scan_in[1]`` to ``portN_scan_out[1]``
     - 2,332
     - ``clk_portN``

While the chains shift the tester holds ``test_mode`` and ``scan_en`` high, drives ``clk_core`` and every
``clk_portN`` at 10 ns, drives the scan inputs and strobes the scan outputs within the budgets above, and holds
the reset, sample and window pins as section Reset pins in scan shift states. Every other input can take any
value, because every flip-flop on a chain takes its scan input and the clock gates pass their clocks. In
functional mode ``test_mode`` and ``scan_en`` are low.

Supply
======

The block has one supply, VDD and VSS. The top's grid ends in M7 straps that run from south to north, 0.544 um
wide, one of each net every 10.8 um, and these straps are the block's supply pins. The chip feeds the block where
its own M8 straps cross every second strap of each net.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - VDD
     - VSS
   * - block's M7 straps, x from the west edge
     - 2.672 um + 10.8 um x k
     - 2.000 um + 10.8 um x k
   * - chip's M8 straps, y from the south edge
     - 10 um + 20 um x j
     - 20 um + 20 um x j
   * - M8 joined to the M7 straps with k
     - even
     - even

Each net is therefore fed on a lattice of 21.6 um (the feed pitch p) by 20 um (the M8 pitch q), at 50 straps
by 7 rows (350 points) for VDD and 50 straps by 6 rows (300 points) for VSS. The sign-off analysis feeds the grid
at exactly these crossings.

The pitch is derived from the top's share of the drop. A fed M7 strap collects the current of a strip p wide and
carries it over at most q/2 to an M8 strap, and the M6 straps carry the current between fed straps over at most
p/2. With a current density J over the block, the resistance r7 of one M7 strap per micron and the sheet
resistance rho6 of the M6 mesh, the largest drop in these two layers is about

    dV = J p r7 q^2 / 8 + J rho6 p^2 / 8

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - source
   * - r7, 0.544 um strap at 0.40 ohm per square
     - 0.74 ohm/um
     - kit's M7 resistance
   * - rho6, 0.288 um straps of each net every 5.4 um at 0.38 ohm per square
     - 7.1 ohm
     - kit's M6 resistance
   * - J, 0.3 W at 0.7 V over 1062.9 x 136.9 um
     - 2.9 uA/um2
     - estimate of the whole block
   * - dV with p = 21.6 um and q = 20 um
     - 3.5 mV, 0.5%
     - formula above
   * - dV with p = 43.2 um and q = 40 um
     - 24 mV, 3.4%
     - formula above

Feeding every second strap on 20 um M8 straps keeps the top's two upper layers to a quarter of its 2% budget,
which leaves the rest for the vias and the M5 and M4 paths into the memories and the partitions. Every fourth
strap on 40 um straps would exceed the budget on its own. The 0.3 W estimate is above the 110.9 mW that the
top's whole sign-off run gives at TT for the workload run, so the pitch has margin.

Static drop and memory powers
-----------------------------

The static drop may reach 3% per rail from the feed points to any cell, shared out as 2% in the top and 1% in
each partition. The chip's own drop down to the feed points is outside this budget. The analysis takes cell
power from the bench's workload activity and assumes these memory powers, since the kit's memory models carry
none.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - assumed power
     - drop budget
     - drop at sign-off
   * - each 64x256 burst buffer (8)
     - 2.5 mW
     -
     -
   * - each 128x64 template memory (2)
     - 1.2 mW
     -
     -
   * - top, VDD and VSS
     -
     - 2%
     - 1.52% and 1.48%
   * - each partition, VDD and VSS
     -
     - 1%
     - 0.25% and 0.26%

The top's drops are those of its whole sign-off run in the release 1.1 run, on the database of its third ECO round.
The partition's are those of its whole run on its second ECO round in a rebuild of release 1.1 on 2026-12-26, which
ended SIGNOFF PASS. No figure of the partition's drop was recorded from the release 1.1 run, whose partition run
passed the same 1% limit.

Layers and blockages
====================

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - layers
     - block's use
     - left to the chip
   * - M1 to M7
     - used over the whole outline, and obstructed over it in the LEF abstract. Signal pins on M3 and M5 at the
       north and south edges. Supply pins on the M7 straps.
     - nothing inside the outline. The chip reaches the signal pins from outside the outline on M3 and M5.
   * - M8 and above
     - none
     - free over the whole block, with the chip's M8 supply straps placed as in section Supply

The chip places no cell inside the outline. The partitions route on M1 to M5 and the top on M1 to M7, as the
specification's section Design rules measures.

Views
=====

The hand-off holds, for the top and for the partition, the GDS, the LEF abstract, a Liberty view and a SPEF for
each of the slow, typical and fast corners, the netlist, and an SDC for each mode (``func`` and ``shift``) and
corner. The kit's extraction rules hold one process corner, so the three SPEF files of a level carry the same
parasitics. The partition's views are needed only for flat timing across the block.

Open items
==========

Each item still open at sign-off, and what it means for the chip until it is closed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - item
     - figure today
     - effect on integration
   * - top's LVS
     - 976 n-wells without a tap reported inside the partitions, a fault of the check
     - A chip LVS that traces into the partitions may report the same count. The partition's own GDS passes its
       wells check.
   * - ``clk_core`` insertion
     - 703.5 ps at SS against 600 ps, flat over both levels (release 1.1 run)
     - The neighbouring logic is clocked at the mean arrival that the timing views give (0.609 ns at SS), later
       than a 600 ps tree would put it.
   * - partition clock insertion
     - 179.7 ps mean and 199.6 ps latest at SS against 150 ps within 25 ps (release 1.1 run)
     - none outside the block
   * - partition utilization
     - 61.69% routed against 58%, placed at 58.00%
     - none, since the outline is unchanged
