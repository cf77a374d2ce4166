antalya_bpp placement
=====================

``make top-place``: ORFS synthesis of the top with ``bpp_port`` as a black box, the partition's
views from its placed database (``abstract.tcl``, one session a corner), then ``floorplan.tcl``,
``scan_swap.tcl``, ``pdn.tcl`` and ``place.tcl``, 4 threads. Timing at SS with the partitions by
their slow Liberty view, ideal clocks and placement parasitics. The picture
``antalya_bpp_place.png`` is a placement density map, since single cells do not show at the
strip's scale.

Floorplan
---------

The die is 1012.824 x 136.89 um. The eight partitions (117.72 x 68.04 um) stand on the south
edge in port order at a pitch of 127.872 um, so each channel is 10.152 um. Under them lies an
8.64 um strip for the port buffers and above them the 60 um band. Each burst buffer sits above
its partition with its pin edge 4 um from the partition's buffer pins, and the two template
memories face each other at the centre. Keep-outs are 2 um. South pins sit under the partition
pin of the same net.

First run
---------

Without ``repair_timing`` clk_core was at -501.4 ps over 671 endpoints; ``place.tcl`` now runs
it after ``repair_design``::

    clock          WNS ps       TNS ps    failing
    clk_core       -245.9     -48965.6        645
    clk_cfg         229.3          0.0          0
    clk_port5        69.9          0.0          0
    clk_port6       -36.9        -36.9          1
    clk_port7       -84.6        -84.6          1

The goal at placement is -48 ps on clk_core and -96 ps on clk_cfg: clk_cfg meets it, clk_core
misses it. The failing groups and their causes in the RTL:

.. list-table::
   :header-rows: 1

   * - endpoints
     - path
     - WNS (ps)
     - cause
   * - 175
     - ``u_result_arb.pointer`` to ``u_axis_slice.m_axis_tdata``
     - -245.9
     - round-robin winner, 8:1 mux and packing in one cycle
   * - 315
     - ``u_port7`` and ``u_port6`` ``res_data`` to the top's result entries
     - -115.2
     - 983 um in one cycle (9 buffers)
   * - about 125
     - ``u_regs.stat_select_core`` to the band muxes and back
     - -217.2
     - the select drives the far muxes without a register in the column
   * - about 19
     - ``u_regs`` to ``u_tmpl_store.row_word``
     - not listed
     - west end to centre with logic at the far end
   * - 1
     - ``u_clkrst`` core reset to ``u_band7.core_rst``
     - -42
     - 909 um in one cycle
   * - 2
     - ``rst_n`` to ``u_port6`` and ``u_port7`` ``port_rst_n``
     - -84.6
     - 1,123 um against the 960 ps bound

Second run: the top's RTL pipelined
-----------------------------------

The first four causes were fixed in the RTL without a change of function. The stream slice became
a two-entry skid buffer, so ``m_axis_tready`` no longer reaches the arbiter, and the arbiter
registers a one-hot grant a cycle ahead of the data (at most one beat every two cycles). Each band
registers the counter select before its mux, and selects, counter values, template requests and
the core reset pass a relay register at the band centre. The bench passes all ten runs on this
RTL. Placement then gave::

    clock          WNS ps       TNS ps    failing
    clk_core       -788.9     -21251.6        257
    clk_cfg         173.7          0.0          0
    clk_port6        70.2          0.0          0
    clk_port7        20.4          0.0          0

Every path of the four fixed groups now has positive slack (the worst, select copies to the
slice data, +34.4 ps). TNS fell from -48,966 to -21,252 ps and the port reset bound is met, but
WNS is worse. What fails:

.. list-table::
   :header-rows: 1

   * - endpoints
     - path
     - WNS (ps)
     - cause
   * - 238
     - ``u_port7``, ``u_port6`` and ``u_port5`` ``res_data`` to the top's result entries
     - -788.9
     - the same whole-strip hop; the placer left port 7's hop as a long wire with 4.3 ns of slew at
       the entry, and the figure swung from -756 to -1,227 ps between trial placements
   * - 13
     - ``u_regs.slots``
     - -265.7
     - a 32-bit incrementer in one cycle
   * - 1
     - ``clear_core`` to ``u_band7.cfg_clear``
     - -117.3
     - a whole-strip hop without a relay
   * - 2
     - core reset synchronizer to ``m_axis_tvalid`` and ``m_axis_tlast``
     - -20.6
     - the reset term added to the stream's valid mask

The result hop needs a relay in the band: the partition's result entry, the top's entry and the
registered ``res_ready`` rule must then be kept across the extra cycle, which is the next RTL
change.

The early sign-off on the placed database passes lock, placement, exceptions, constrained (19
of 19) and sdc (30 of 30); it notes that the 16 partition scan outputs have no driver until the
chains are stitched. Not run at this stage: hold, clock tree, IR drop and crossings. The
partition views set the clock-tree path to zero, since the placed partition has no tree; views
from the routed partition will keep theirs.
