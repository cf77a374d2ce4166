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

Third run: result entries in the columns
----------------------------------------

Each port's top result entry moved from the arbiter into the band above its partition, so the partition's
result reaches it over a short hop. The arbiter at the west end keeps a copy of each full entry, loaded once
when the entry's full flag arrives, and releases the entry through a register; it does not load the copy again
until the flag has come back empty. Each column also registers a blocked flag, and the sequencer ORs the eight
flags where they land at the centre. The other three causes were fixed at the same time: the counter clear
passes a relay at the band centre, the stream's valid flags are also cleared while the core synchronizer is
asserted, so that ``m_axis_tvalid`` is masked by the synchronizer alone, and the slot counter was split. These
runs used the flow as it stood in the working tree, which gives the top's ``clk_core`` registers the
partition's 150 ps clock latency.

With every column's flag and data crossing to the west end in one hop, port 7's hop was left as an unbuffered
wire again::

    clock          WNS ps       TNS ps    failing
    clk_core      -1419.3     -29268.3         78

     1  154.8   60.6   61.5  323.2 ^ place19495/Y (BUFx24_ASAP7_75t_L)
              4943.3 1638.1 1961.4 ^ u_result_arb.g_entry[7].entry[120]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Of the 78 endpoints, 75 were port 7's copy, two port 6's and one ``u_band7.entry_full`` (-112.6 ps), reached
by the release from the west end. The east half (columns 4 to 7) now passes a relay register at the band
centre in both directions, as the other long signals do, and the west half still hops directly. The next run
left only the slot counter::

    clock          WNS ps       TNS ps    failing
    clk_core       -138.0       -410.2          5

    Startpoint: u_regs.slots[1]$_SDFFE_PP0P_
    Endpoint: u_regs.slots[15]$_SDFFE_PP0P_
                            -138.0   slack (VIOLATED)

The path holds no wire from the band centre, since ``slot_start_west`` lands at the west end. Synthesis maps
the increment to a ripple of half adders (``HAxp5``) at about 40 ps a bit, so even 16 bits did not fit. The
counter now counts a byte at a time, each byte enabled by registered all-ones flags of the bytes below it, which
are current at the next slot start. Placement then gave::

    clock          WNS ps       TNS ps    failing
    clk_core         80.4          0.0          0
    clk_cfg         100.2          0.0          0
    clk_port5       150.2          0.0          0
    clk_port6        69.1          0.0          0
    clk_port7        18.7          0.0          0

The other port clocks stay at +225.5 ps or more. The worst paths of each former cause, from the placed database with the same constraints:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - ``u_tmpl_store`` relay to the west end copy of port 5
     - +235.6
   * - ``u_band3.entry_data`` to the west end copy of port 3
     - +325.1
   * - ``u_result_arb.entry_release[3]`` to ``u_band3.entry_full``
     - +253.6
   * - ``u_band6.blocked`` to ``u_sequencer.free_centre``
     - +238.1
   * - ``u_regs.slots[8]`` to ``u_regs.slots[15]``
     - +330.0
   * - ``u_regs.clear_core[7]`` to the centre relay
     - +155.2
   * - core synchronizer to ``m_axis_tvalid``
     - +162.6

The worst ``clk_core`` path is now the arbiter's round-robin choice, ``u_result_arb.pointer[0]`` to
``u_result_arb.select[47]``, at +80.4 ps. The worst ``clk_port7`` path is ``rst_n`` to
``u_port7/port_rst_n`` against its 960 ps bound, as before.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - failing
     - clk_cfg WNS (ps)
   * - second run
     - -788.9
     - -21,251.6
     - 257
     - +173.7
   * - entries in the columns
     - -1,419.3
     - -29,268.3
     - 78
     - +135.0
   * - east half relayed
     - -138.0
     - -410.2
     - 5
     - +56.9
   * - slot counter by bytes
     - +80.4
     - 0
     - 0
     - +100.2

The copies at the west end and the relays add about 1,400 and 700 flip-flops. The synthesized top has 14,830
standard cells (13,401 before the relays), against the 14,000 planned. The bench passes its ten runs on this RTL. Not run at
this stage: hold, clock tree, IR drop, crossings and the early sign-off.

Fourth run: results in chunks
-----------------------------

The global route of the third run's RTL overflowed from the west end to the centre
(``runs/antalya_bpp_route.rst``, section Global route). Most of the nets that cross the band there were the
eight 175-bit result buses from the column entries to the copies at the west end. Each column now sends its result as four 44-bit chunks, one a
cycle, over its own bus, with the full flag one cycle ahead of the first chunk. The east half's chunks pass a
44-bit relay at the band centre, and the west half's pass one more register at the west end, as their flags do.
The copy shifts the chunks in and counts as loaded at the fourth, so the first beat leaves three cycles later.

The first placement of this RTL missed on the beat selection, where each grant copy drove a 25-bit slice of a
copy that placement had spread out::

    clock          WNS ps       TNS ps    failing
    clk_core        -60.8       -111.2          6

    Startpoint: u_result_arb.select[0]$_DFF_P_
    Endpoint: u_axis_slice.m_axis_tdata[22]$_DFF_P_
                             -60.8   slack (VIOLATED)

The grant is now copied once for every 7-bit slice of the result, 200 flip-flops instead of 56, and placement
gave::

    clock          WNS ps       TNS ps    failing
    clk_core          0.4          0.0          0
    clk_cfg          66.7          0.0          0
    clk_port6        52.8          0.0          0
    clk_port7         2.2          0.0          0

The other port clocks stay at +134.3 ps or more. The worst ``clk_core`` path is the round-robin choice,
``u_result_arb.pointer[1]`` to ``u_result_arb.select[15]``, and the worst ``clk_port7`` path is ``rst_n`` to
``u_port7/port_rst_n`` as before. The synthesized top has 16,531 cells with the SRAMs and partitions, against
14,851 for the third run's RTL in the same flow.

One global route pass without congestion iterations (``global_route -congestion_iterations 0
-allow_congestion``, with the layer settings of ``route.tcl``) was run on both placed databases. Nets whose pins
lie on both sides of x = 180 um fell from 2,310 to 1,445. With this run's RTL::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1704880        599466           35.16%            114 /  0 / 178131
    M4             1650657        542462           32.86%            57 /  0 / 136014
    M6             1690706        541968           32.06%            11 /  0 / 24459
    Total         11172410       2110568           18.89%            184 /  5 / 338621

.. list-table::
   :header-rows: 1

   * - database
     - M2
     - M4
     - M6
     - total overflow
     - wire length (um)
   * - third run's RTL, after the clock tree and hold repair (``runs/antalya_bpp_route.rst``)
     - 168,683
     - 145,021
     - 112,529
     - 431,690
     - not recorded
   * - third run's RTL, placed
     - 237,345
     - 198,781
     - 37,985
     - 474,150
     - 1,734,040
   * - this run, placed
     - 178,131
     - 136,014
     - 24,459
     - 338,621
     - 1,279,776

The overflow along the strip fell, but not where the band meets the west end. Summed over the gcells of the
congestion report, the overflow between x = 100 and 500 um fell from 31,713 to 14,076, and east of 500 um from
7,082 to 3,461, while west of x = 100 um it rose from 41,883 to 65,159. The west end's region is 52.9 um wide,
and its gcells just east of the region carry the copies' nets and the beat selection. Flattened synthesis gives
the selection's gates names outside ``u_result_arb``, so the region does not hold them. The route was not run
and the design still overflows, so the region's width and membership come next. Not run at this stage: hold,
clock tree, IR drop, crossings and the early sign-off. The bench passes on this RTL, 21 of 21 items.

Fifth run: a west end beside column 0
-------------------------------------

The congestion report of the fourth run put most of the overflow in the band between x = 40 and 100 um. The
partition's north pins explain it. Column 0's buffer pins lie at x = 0.6 to 50.8 um and its burst buffer stands
just east of them, with its pin edge at x = 54.9 um, so the 512 data nets and column 0's band registers fill the
band west of the memory. The west-end region shared exactly that area, and the arbiter's copies and the beat
selection were pulled against its east edge, next to the memory's pins. The layout picture of the congestion
(horizontal layers) showed the band west of x = 30 um nearly empty and the cells packed between 35 and 55 um.

Each trial below reran the floorplan or only the placement of the same netlist (commit ``b8d1eb0``) with the
routed partition's views, then one global-route pass with the layer settings of ``route.tcl``. The target
density is that of ``global_placement``.

.. list-table::
   :header-rows: 1

   * - trial
     - west-end region
     - density
     - clk_core WNS (ps)
     - overflow
   * - fourth run
     - 0 to 52.9 um
     - 0.6
     - +0.4
     - 338,621
   * - A
     - 0 to 125.9 um
     - 0.35
     - -147.8
     - 100,537
   * - B
     - 0 to 125.9 um, north pins east of the first burst buffer
     - 0.35
     - +3.0
     - 76,895
   * - C
     - as B, routability-driven
     - 0.35
     - +3.0
     - 83,208
   * - D
     - as B
     - 0.25
     - -25.5
     - 162,837
   * - E
     - as B
     - 0.5
     - +2.8
     - 126,756
   * - G
     - 0 to 180.7 um, up to column 1's memory
     - 0.35
     - -1.5
     - 189,251
   * - H
     - as B, band 68 um
     - 0.35
     - +2.9
     - 118,269
   * - W1
     - new west end of 50.112 um, whole height
     - 0.35
     - +2.9
     - 74,800
   * - W2
     - new west end of 50.112 um in the band, and the gap between column 0's memory and column 1
     - 0.35
     - +2.9
     - 29,107
   * - W3
     - as W2, burst buffers at the top of the band
     - 0.35
     - +2.9
     - 7,099
   * - W4
     - as W3, template store at the top of the band too
     - 0.35
     - +2.9
     - 6,765

Spreading the cells further (D) or widening the region over column 1's registers (G) made it worse, since the
arbiter's wiring then spread over the columns' own register areas. A taller band (H) did not help either. What
helped was room for the west-end logic that no column's registers use. W2 widens the die by 50.112 um (29 sites)
west of column 0 and keeps the north pins at the clock corner. Its overflow left the west end entirely::

    M2             1891424        390786           20.66%             7 /  0 / 12815
    M4             1830185        374926           20.49%            10 /  0 / 10510
    M6             1802296        501483           27.82%            11 /  0 / 5778
    Total         12167848       1655175           13.60%            30 /  0 / 29107

The rest lay over columns 1 to 6, on the template broadcast (``broadcast_template``, ``tmpl_data``) and the
partitions' result nets (``u_bandN.res_data``). Each partition's template, sequence and result pins lie at
x = 51.9 to 102.1 um along its north edge, and the burst buffer, which must clear the buffer pins west of them,
stood right over them behind its 2 um keep-out, so that their nets had to leave round the memory on M6. A global
route of W2 with 30 congestion iterations was stopped at iteration 25 after 35 minutes. W3 puts the burst
buffers at the top of the band, which leaves about 10 um of band under each memory for those nets, and W4 moves
the template store up as well. W4 is the committed floorplan, at a density of 0.35::

    Total         12175118       1623678           13.34%            17 /  5 / 6765

Placement at SS with ideal clocks (``make top-place`` with the routed partition's views) gave::

    clock          WNS ps       TNS ps    failing
    clk_core          2.9          0.0          0
    clk_cfg         193.3          0.0          0
    clk_port6        19.5          0.0          0
    clk_port7        -2.1         -2.1          1

The other port clocks stay at +129.5 ps or more. The one miss is the 960 ps bound on ``rst_n`` to
``u_port7/port_rst_n``, whose wire grew by the west end; the tree stage's repair buffers it. The die is now 1,062.936 x 136.89 um (145,505 um\ :sup:`2`, 7.8 to 1), as
the specification derives it.
