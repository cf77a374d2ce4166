=============================
Antalya-BPP Integration Notes
=============================

Antalya-BPP is delivered as one hardened block, ``antalya_bpp``, with its eight ``bpp_port`` partitions
inside. These notes give what the chip must provide around it. Ports, registers and protocol rules are in
*Antalya-BPP Interface*, and budgets and derivations in *Antalya-BPP Specification*.

Pins
====

All pins are on the north and south edges, and the east and west edges carry none.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - edge and position
     - pins
     - count
   * - north, west end, by the clock corner
     - ``clk_core``, ``rst_n``, ``rst_cfg_n``, ``cfg_phase``, ``s_axil_*``, ``m_axis_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 381
   * - south, under partition N, ports 0 to 7 from west to east
     - ``clk_portN``, ``portN_rst_n``, ``portN_data``, ``portN_window``, ``portN_scan_in``,
       ``portN_scan_out``, with ``clk_portN`` in the middle of its data pins
     - 263 per port
   * - total
     -
     - 2,485

Clocks
======

``clk_core`` comes from the chip clock generator at the north-west corner. The block divides it by two for
``clk_cfg``, which has no pin. The chip's AXI4-Lite master runs on ``clk_core`` with ``cfg_phase`` as its
enable, so that its registers change on the core edges that are ``clk_cfg`` edges. ``cfg_phase`` is exact from
the first core cycle after reset.

Each ``clk_portN`` is forwarded with its port's samples. The port clocks share the reference of ``clk_core`` and
need no phase relation to it or to each other.

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The chip
clocks the logic next to the block (the AXI4-Lite master, the stream sink and the user of ``cfg_phase``) at that
arrival, which the block's timing views give. The input and output delays and the sample window are given in
the specification, section Timing budgets.

Resets
======

``rst_n``, ``rst_cfg_n`` and ``port0_rst_n`` to ``port7_rst_n`` are active low and asynchronous. Each must be held
low for at least the minimum length given in the specification, section Resets, and neither assertion nor
release needs alignment to any clock.

``rst_cfg_n`` abandons an AXI4-Lite transfer in progress without a response, so it is asserted together with the
reset of the AXI4-Lite master. ``portN_rst_n`` is asserted when port N's link restarts. A port clock that stops
through its reset needs no longer reset, and port N resumes a few clock edges after the clock returns.

Supply
======

The block has one supply, VDD and VSS. The top's grid ends in M7 straps that run from south to north, 0.544 um
wide, one of each net every 10.8 um. The chip feeds the block where its own M8 straps cross these straps. No route
of the chip may use M7 or a lower layer over the block.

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

Each net is therefore fed on a lattice of 21.6 um (the feed pitch p) by 20 um (the M8 pitch q). The top's own
static drop budget is 2% of the supply, counted from these crossings to the partitions and memories, and the
partitions add their own share as given in *Antalya-BPP Specification*, section Power. The chip's drop down to
the crossings is outside the block's budget.

The pitch is derived from that budget. A fed M7 strap collects the current of a strip p wide and carries it
over at most q/2 to an M8 strap, and the M6 straps carry the current between fed straps over at most p/2. With a
current density J over the block, the resistance r7 of one M7 strap per micron and the sheet resistance rho6 of
the M6 mesh, the largest drop in these two layers is about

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
strap on 40 um straps would exceed the budget on its own. The sign-off analysis feeds the grid at exactly these
crossings (``flow/antalya_bpp/power_sources.tcl`` writes them into the sign-off configuration).

Scan
====

The block has 17 scan chains, one in the top (``scan_in`` to ``scan_out``) and two in each partition
(``portN_scan_in`` to ``portN_scan_out``). Bit 0 of a partition's pair is its ``clk_core`` chain and bit 1 its
``clk_portN`` chain. In shift mode ``test_mode`` and ``scan_en`` are high, and ``clk_core`` and every
``clk_portN`` are driven at 10 ns. In functional mode both are low. Until scan insertion the scan outputs are
tied low.

During shift the tester holds ``rst_n``, ``rst_cfg_n`` and every ``portN_rst_n`` high, from before ``scan_en``
rises until after it falls. ``test_mode`` takes the reset pins past their synchronizers, and the shift
constraints leave their paths untimed, so the block's timing does not cover a reset edge during shift.

Views
=====

The hand-off holds the GDS, a LEF abstract, Liberty timing views, the netlist, SPEF and the constraints of each
mode (``func`` and ``shift``) for the top and for the partition.
