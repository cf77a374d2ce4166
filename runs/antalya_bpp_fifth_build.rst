Fifth build: the top on the partition with its chains ordered by clock gate
===========================================================================

The top was built again on the partition whose scan chains are ordered by clock gate
(``runs/bpp_port_scan_order.rst``), by one ``make signoff`` at ``6522c94`` in a clone of the repository, 8 threads
for the top and 4 for the partition's whole run, from 2026-12-25 21:11 UTC to 2026-12-26 01:05 UTC (3 h 54 min). Its build
folder held that partition, built from its stitch stage, and the top's stages through global route from the run
at ``dd33181`` that was stopped in its detailed route, whose inputs have the same content; the run took those as
built and did the rest: the top's detailed route, its ECO rounds, the GDS, both whole sign-off runs, the hand-off
views, the own checks with their self-tests, the scan shift simulation and the four-state simulation. The build
folder was not empty, so this is not a release run.

Global route
------------

The run at ``dd33181`` had listed ``scan_en`` as detoured: 51.9 um of wire against a spread of 4.2 um. The spread
was that of its five instances only (two buffers and three scan flops of ``u_axis_slice`` at x = 46.5 to 47.3 um),
since ``detours.py`` left block pins out of a net's ends; the wire runs from the ``scan_en`` pin at x = 3.0 um to
them, which is no detour. The script now counts block pins as ends (``6522c94``, with a self-test that fails the
script before the change). On the same global route it lists 0 of 29,889 nets (was 1 of 27,410), and on the
release's final database 0 of 30,621 (was 0 of 28,140). The global route has no overflow, and its repair leaves
setup +77.2 ps at SS and hold -74.0 ps at FF (537 endpoints) for the ECO stage.

Clock arrival after the tree's repair (``build/top/cts/clock_slow.rpt``), at SS:

============================  =====  ========  =========  =========
sinks                         count  late min  late mean  late max
============================  =====  ========  =========  =========
``clk_core``, top registers   5,070  573.0     605.0      623.9
``clk_core``, memories        10     549.4     561.0      570.4
``clk_core``, partition pins  8      420.6     430.7      438.7
``clk_cfg``, registers        114    366.3     375.5      402.9
============================  =====  ========  =========  =========

ECO rounds
----------

The detailed route ended with 0 violations in 12 min 25 s. The ECO recipe then ran its seven rounds, each on the
round before's database. Setup at SS is the round's reading of its input with both corners loaded, where one miss
is always ``cfg_phase`` (+28.2 ps in sign-off); hold at FF is given only where endpoints fail, since with none
failing the round printed the slack of the first path group only, not the worst (corrected in ``f6b9a09``: round
5 printed +11.9 ps where its input's worst is +1.1 ps).

=====  =====================  =================  ==========================================  ============  =========
round  setup at SS, input     hold at FF, input  repair                                      hold buffers  route DRC
=====  =====================  =================  ==========================================  ============  =========
1      -45.4 ps, 1 endpoint   -67.2 ps, 113      hold, 7 scan inputs, 4 slew, 13 clock pins  654           0
2      -47.4 ps, 10           -20.0 ps, 2        9 setup, 2 hold, 1 clock pin                61            0
3      -35.6 ps, 1            none failing       2 slew                                      10            0
4      -44.4 ps, 1            none failing       2 slew                                      15            0
5      -30.3 ps, 1            none failing       none, copied through                        0             n/a
=====  =====================  =================  ==========================================  ============  =========

Rounds 6 and 7 copied round 5's database through, so the final database is round 4's. Rounds 3 and 4 each found
two marginal slew violations (320.0 to 328.5 ps against 320 ps) on nets that the round before had not flagged.

Sign-off
--------

The partition's whole run ends SIGNOFF PASS again (setup +8.1 ps, hold +4.6 ps, 26 groups). The top's ends
SIGNOFF OPEN, 28 groups passed and only the ``tool:`` wells item of ``lvs`` open, tried again here with signoff
1.6d: 976 untapped n-wells, as in every run before::

    OPEN  lvs          6 of 7 items passed, 1932 s
    figures: ... cell_area_um2=3695.5 wire_length_um=7.4175e+05 power_mw=111.15 ...
             setup_slack_ns=0.019915 hold_slack_ns=0.001072 ...
    SIGNOFF OPEN antalya_bpp (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths (``slack`` items)::

    setup  SS  +19.9 ps  scan_in -> u_axis_slice.m_axis_tdata[95]/SI
    hold   FF   +1.1 ps  u_tmpl_store.template_row[59] -> u_band4.tmpl_data[59]/D
    hold   SS  +31.9 ps  u_band2.entry_data[5] -> u_band2.seq_group[0]/SI
    output setup SS  +28.2 ps  u_clkrst.cfg_phase -> cfg_phase
    output hold  FF  +41.5 ps  u_axis_slice.m_axis_tdata[61] -> m_axis_tdata[61]

IR drop is 1.64% on VDD and 1.41% on VSS (at ``clk_memory_drive_1``), power 111.2 mW at TT on the workload, clock-pin
slew 50.9 ps at TT against 60 ps, and the DRC deck ran on 300 of the 1,498 windows without a judged marker.

The worst hold, +1.1 ps, reads the same in a session with FF alone and in one with SS and FF loaded, as ``eco.tcl``
loads them. Round 4 repaired hold to its 8 ps margin before its new route; on the routed result the path keeps
+1.1 ps, which round 5 left, since a round repairs only when a path fails.

DRC draws
---------

Two further draws on the final database and GDS, ``signoff run signoff/antalya_bpp.toml --only drc --seed 6`` and
``--seed 7`` (3 threads each, beside the whole run, 67 minutes each), both passed on 300 of the 1,498 windows::

    PASS  drc          3 of 3 items passed, 4022 s
    PASS  drc          3 of 3 items passed, 4055 s

``flow/antalya_bpp/drc_windows.py`` reads each window's place from its clipped GDS (the centre of the smallest
extent of any layer, an estimate) and counts 300, 297 and 300 places in the whole run's draw and the two seeds, 549
distinct places in all: about 549 of the 1,498 windows judged on this top without a marker.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - flat setup and hold, functional, at SS
     - +12.5 ps and +28.7 ps
     - 0 ps
   * - flat setup and hold, functional, at FF
     - +116.7 ps and +1.1 ps
     - 0 ps
   * - flat setup and hold, shift, at SS and FF
     - +228.9 and +602.4 ps, +28.7 and +1.1 ps
     - 0 ps
   * - capture band, worst port, at SS and FF
     - 29.4 ps (port 3) and 17.0 ps (port 3)
     - 80 ps
   * - forwarded-clock insertion at SS and FF
     - 169.1 ps and 110.1 ps
     - 300 ps
   * - ``clk_core`` insertion over both levels
     - 710.9 ps (missed)
     - 600 ps
   * - ``clk_core`` skew over both levels
     - 107.2 ps (missed)
     - 100 ps
   * - ``clk_cfg`` insertion
     - 400.0 ps
     - 420 ps
   * - SLVT share: partition, top, whole design
     - 1.79%, 3.96% and 1.99%
     - 25%
   * - partition utilization
     - 61.69% (missed)
     - 58%

The partition cell in the top's GDS matches the partition's signed-off GDS on every layer, the hand-off views of
both levels match the databases that signed off, and the design rules show no fault at either level.
``make checks-selftest``, the scan shift simulation (all 19 chains) with its three self-tests and the
four-state simulation with its self-test pass. The run's summary::

    signoff: bpp_port to GDS and views passed
    signoff: antalya_bpp to GDS passed
    signoff: bpp_port sign-off run passed (SIGNOFF PASS)
    signoff: antalya_bpp sign-off run passed (SIGNOFF OPEN)
    signoff: hand-off views passed
    signoff: checks FAILED
    signoff: checks-selftest passed
    signoff: verify-shift passed
    signoff: verify-fourstate passed

The checks fail on the three missed figures of the table above, and on no other.

Skew
----

Flat at SS, the ``clk_core`` sinks reach 630.5 to 710.9 ps (top registers), 603.7 to 624.9 ps (memories) and
642.7 to 695.7 ps (partition registers). The release run read 635.6 to 698.8 ps, 615.9 to 628.3 ps and 647.1 to
696.6 ps, for 82.9 ps of skew; here it is 107.2 ps, from the latest top register to the earliest memory.

The latest register, ``u_band2.tmpl_data[104]``, is the one ``clk_core`` register to which an ECO round gave a clock
buffer of its own (round 2, for 72.3 ps of clock slew at SS on its leaf net). The buffer was put on the leaf net
beside the pin, a stage below the register's leaf buffer, so the register arrives one buffer after the others on
its leaf: in a session at SS with placement-estimated wires on the final database, 39.3 ps after them. Fed from
the leaf buffer's input and placed beside it, as a sibling of the leaf buffer, the same buffer puts the register
10.6 ps after them, with 48.8 ps of slew at its pin. ``eco.tcl`` did that at ``3d01854``, and a trial built from
this build's fill stage with it (its own build folder, ECO rounds 1 to 3) showed the estimate wrong on the slew:
after round 2 the buffer beside the leaf buffer drove 77 um of wire to the register, which left 82.5 ps of slew
at its pin, and round 3 added a second buffer beside the first. The trial was stopped there, as it would not
converge. Fed from the leaf buffer's input but placed beside the pin, the buffer puts the register 24.7 ps before
the others on its leaf in the same estimated session (64.6 ps earlier than on this database), with 9.6 ps of slew
at its pin; ``eco.tcl`` did that at ``618cbe0``, and gives no second buffer to a pin that has one. The memories'
earliest arrival also moved 12 ps earlier than in the release run, with the tree of this build.

Trial of the fix
~~~~~~~~~~~~~~~~

A second trial at ``40bddb3`` (``618cbe0``'s ``eco.tcl``) in its own build folder, a copy of this build's stages
through fill, redid the ECO rounds, 8 threads, 41 minutes: round 1 repaired hold (663 buffers), 7 scan inputs,
slew and 13 clock pins; round 2 repaired 7 setup and 4 hold endpoints (41 buffers) and gave
``u_band2.tmpl_data[104]`` its buffer, fed from the input of its leaf buffer; round 3 found nothing to repair
(hold +1.9 ps at FF, now read over every path group), so the final database is round 2's, with 0 routing
violations. ``signoff run --only parasitics,slack,clocks,electrical,corners`` on it passed all five groups
(``build/signoff_top_trial``): setup +21.3 ps at SS (``scan_in`` -> ``u_axis_slice.m_axis_tdata[95]/SI``), hold
+1.9 ps at FF (``u_band5.bus_chunk_west[28]`` -> ``u_band5.bus_port_west[0]/SI``), ``cfg_phase`` output setup
+49.3 ps, clock-pin slew 57.2 ps at TT against 60 ps. The own clock and flat checks on that run's extraction (the
partition's from this build's whole run)::

    top          5070 sinks,   628.4 to   692.8 ps
    memories       10 sinks,   600.7 to   624.0 ps
    partitions  34080 sinks,   643.3 to   695.1 ps
    clk_cfg       113 sinks,   349.3 to   428.4 ps, latest u_axil.request_data[21]
    FIGURE clk_core_insertion_SS_ps 695.09 FAIL
    FIGURE clk_core_skew_SS_ps 94.37 PASS
    FIGURE clk_cfg_insertion_SS_ps 428.42 FAIL
    FIGURE flat_setup_wns_func_SS_ps 18.39 PASS
    FIGURE flat_hold_wns_func_FF_ps 1.91 PASS

The skew is met again and ``clk_core`` insertion is the lowest of any build (695.1 ps, still over 600 ps), but
``clk_cfg`` insertion went from 400.0 ps to 428.4 ps against 420 ps: fed from the input of ``clk_cfg``'s last
buffers, its registers' own buffers hung long branches on the nets above them. Since ``8fb501d`` the feed from
the leaf buffer's input is kept to ``clk_core``'s registers, and the registers that ``clk_cfg`` reaches keep their
buffer on their own net as in this build; ``eco.tcl`` run alone on this build's fill and round-1 databases feeds
them so. That combination has not been built through, so neither figure is shown met on one database.

The trial's final database (round 2), drawn as the fifth build's below; ``detours.py`` lists 0 of its 30,696 nets:

.. image:: antalya_bpp_clock_edit_trial.png

Third trial
~~~~~~~~~~~

The third trial ran ``8fb501d``'s ``eco.tcl`` (in the clone at ``856bd08``, whose flow differs from it only in
``make signoff``'s order) on a fresh copy of the same stages through fill, 8 threads, from 03:12 to 03:46 UTC on
2026-12-26. Round 1 repaired hold (654 buffers), 7 scan inputs, slew and 13 clock pins, which all kept their
buffers on their own nets; round 2 repaired 9 setup and 2 hold endpoints (62 hold buffers) and gave
``u_band2.tmpl_data[104]`` its buffer fed from the input of its leaf buffer; round 3 found nothing. Every round's
global route had 0 overflow and its detailed route 0 violations, and ``detours.py`` lists 0 of the final
database's 30,713 nets. The same five groups of sign-off passed (``build/signoff_top_trial``), with setup
+2.8 ps at SS (``m_axis_tready`` -> ``u_axis_slice.valid/D``) and hold +5.3 ps at FF. The own checks::

    FIGURE clk_core_insertion_SS_ps 696.76 FAIL
    FIGURE clk_core_skew_SS_ps 92.50 PASS
    FIGURE clk_cfg_insertion_SS_ps 400.78 PASS
    FIGURE flat_setup_wns_func_SS_ps -0.72 FAIL
    FIGURE flat_hold_wns_func_FF_ps 5.19 PASS

Worst paths of its sign-off groups::

    setup SS   +2.8 ps  m_axis_tready -> u_axis_slice.valid/D
    hold  FF   +5.3 ps  u_band1.entry_data[1] -> u_band1.seq_last/SI
    output setup SS  +22.8 ps  u_clkrst.cfg_phase -> cfg_phase

.. image:: antalya_bpp_clock_edit_trial3.png

Skew and ``clk_cfg`` insertion are met together, but flat setup misses by 0.7 ps on the path that sign-off
passes with 2.8 ps. The stream budget of ``m_axis_tready`` counts from the register nearest the mean arrival of
``clk_core``. In sign-off and in the ECO session, which see the partitions through their timing views, that is
a top register at 666.4 ps (``u_band0.core_rst``); flat it is one at 670.0 ps, nearest the mean of both levels,
so flat reads 3.6 ps less setup. The fifth build had passed this path because one of its rounds had made the
hold buffer at the pin (``hold11454``) LVT; here no round had a failing path to repair, and the buffer stayed RVT,
45.0 against 60.5 ps. This is the mechanism for which the ECO already holds 10 ps of setup in hand on the path
from ``scan_in``, whose budget counts from the same reference, and ``956c660`` sized ``m_axis_tready``'s path the
same way, timed from the port only.

One round of that ``eco.tcl`` on the third trial's final database (``eco.tcl`` at 2 threads, its detailed route
and fill at 8) sized the 8 buffers of the path from -6.9 ps against its window to +33.8 ps, with 10 hold buffers
elsewhere, 0 overflow, 0 routing violations and 0 of 30,734 nets detoured. The five groups passed again
(``build/signoff_top_probe``), setup +23.0 ps and hold +5.8 ps, and the own checks read::

    FIGURE clk_core_insertion_SS_ps 694.76 FAIL
    FIGURE clk_core_skew_SS_ps 94.00 PASS
    FIGURE clk_cfg_insertion_SS_ps 400.35 PASS
    FIGURE flat_setup_wns_func_SS_ps 19.17 PASS
    FIGURE flat_hold_wns_func_FF_ps 5.19 PASS
    FIGURE flat_setup_wns_shift_SS_ps 228.85 PASS
    FIGURE flat_hold_wns_shift_FF_ps 5.19 PASS

Worst paths of its sign-off groups::

    setup SS   +23.0 ps  scan_in -> u_axis_slice.m_axis_tdata[95]/SI
    hold  FF    +5.8 ps  u_band2.entry_data[90] -> u_band2.seq_symbol[5]/SI
    output setup SS  +25.7 ps  u_clkrst.cfg_phase -> cfg_phase

.. image:: antalya_bpp_tready_round.png

This is one database with skew, ``clk_cfg`` insertion and flat timing met, reached by a fourth round added by
hand to a trial, not by the recipe from fill. Not run on it: the other sign-off groups (DRC, LVS, IR, power), the
capture band, and the scan shift simulation.

Built from the release 1.1 run's fill stage (``runs/antalya_bpp_release_1_1.rst``) in a folder of its own, the
change failed twice. At ``956c660`` round 1 stopped with RSZ-3009: there the port's worst setup endpoint is the skid
gate's enable, u_axis_slice.u_skid_gate, and the hold repair tried to buffer the port's net, whose only loads were
the sized buffers, held against change. At ``d7f5716`` the buffers were sized but not held, and the rounds did not
converge: the hold repair put the delay that the branch to ``u_axis_slice.valid`` needs on the shared segment,
taking the enable from +53.1 ps against its window after round 1's sizing to -9.6 ps before round 2's, and to
-7.2 ps before round 3's. Its rounds' global routes had 0 overflow and their detailed routes 0 violations, with
543, 41 and 29 hold buffers; round 3 was stopped in its detailed route, so the trial has no final database, no
sign-off run and no layout picture. That trial was stopped in round 3, and ``2b002a9`` reverted both commits, so the ECO
stage is ``8fb501d``'s again. The release run, with that stage, reads flat setup +5.9 ps on the same path class.
The reference that flat timing reads 3.6 ps later than sign-off stays a listed weakness.

The first trial, at ``3d01854``, was stopped in its third round; its folders were removed before the second
trial, so only its ``eco:`` lines remain (``sib_final_3d01854.log`` beside its clone), and the global-route
overflow of its rounds is not on record.

Layout
------

.. image:: antalya_bpp_fifth_build.png

Not run
-------

``runs/signoff.csv`` then kept the release 1.0 run's figures; this run recorded its own in the clone only. No release was
made from this build.
