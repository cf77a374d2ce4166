Rebuild of release 1.1 on 2026-12-26
====================================

The release 1.1 run's databases are no longer available, and the Design rules table of the specification still
held figures of databases built from the RTL frozen at ``b8d1eb0`` (6,342 of 6,348 flip-flops on the top's
chain, 35 clock gates, 0% SLVT). To measure those rules again on the released design, ``make signoff`` was
started at ``3309c52`` (release 1.1, the stages of ``856bd08``) in a clean clone at 15:29 UTC, with ``build/``
linked to a new, empty folder and the lock beside the clone (``rel11_signoff.log``). The thread counts are
those of the release 1.1 run.

The rebuild does not repeat the release 1.1 run exactly. Both levels synthesize to the same cells and the chains
are the same, but placement and repair differ, so the figures below are this run's own and the README and the
specification's Exit figures keep the release 1.1 run's. This machine is not the one that made the release 1.1
run, and the cause of the difference was not looked for.

Partition
---------

Synthesis gives the same 26,513 cells, and the stitch gives chains of 4,258 and 2,332 flops. The ECO stage took
two rounds::

    eco: 9 new cells, 25 cells beside them, 67 nets to route
    eco: 1 new cells, 4 cells beside them, 17 nets to route

against 24 and 2 new cells in the release 1.1 run. The partition's whole run (``build/signoff_port_full``) ends
SIGNOFF PASS::

    drop/VSS  0.26143 % (at most 1), 1.83 mV at clkbuf_1_0__f_clk_core (51.786, 42.66)
    drop/VDD  0.251 % (at most 1), 1.76 mV at clkbuf_2_0__f_u_lanes/g_lane[10].u_lane/lane_clock (46.602, 32.67)

The integration notes take the partition's IR drop from this run, since no figure of it was recorded from the
release 1.1 run.

Top
---

Synthesis gives the same 13,339 cells (13,321 of them the top's own), and the stitch reads::

    scan_stitch: 109 flops on clk_cfg, 5068 on clk_core
    scan_stitch: chain of 5177 flops and the latches u_scan_lockup_cfg, scan_out parity 1

Clock arrival after the tree's repair (``build/top/cts/clock_slow.rpt``), at SS::

    sinks                              count     early      late      mean  late max
    clk_core, top registers             5070     461.6     575.2     599.9     626.0
    clk_core, top memories                10     439.3     545.5     558.7     571.1
    clk_core, partition pins               8     325.0     416.0     425.4     435.9
    clk_cfg, registers                   114     303.8     361.2     381.7     399.0

The global route has no overflow and ``detours.py`` lists 0 of its 29,584 nets. Its repair leaves setup +77.9 ps
at SS and hold -68.1 ps at FF. The ECO rounds read their inputs as in the release 1.1 run's record:

=====  ======================  ===================  ============  =========
round  setup at SS, input      hold at FF, input    hold buffers  route DRC
=====  ======================  ===================  ============  =========
1      -39.6 ps, 1 endpoint    -83.7 ps, 140        558           0
2      -18.9 ps, 1             -29.1 ps, 7          69            0
3      -18.0 ps, 1             -8.6 ps, 1           16            0
4      -19.8 ps, 2             -2.6 ps, 2           16            0
5      -20.3 ps, 1             +1.3 ps              none          n/a
=====  ======================  ===================  ============  =========

The slow setup miss is ``cfg_phase``, which the round leaves to sign-off. The release 1.1 run's fourth round found
nothing to repair. Every repairing round's global route had 0 overflow. Rounds 6 and 7 copied the database
through as round 5 did, so the final database is round 4's, and ``detours.py`` lists 0 of its 30,368 nets.

Worst paths
-----------

The partition's whole run, at each corner's worst::

    setup/func/SS         +3.6 ps  buf_rdata[142] to u_fetch/g_cache[0].row[142]$_DFF_P_/D
    hold/func/FF          +5.1 ps  buf_rdata[19] to u_fetch/g_cache[5].row[19]$_DFF_P_/D
    output_setup/func/SS  +22.8 ps u_window/buf_wdata[6]$_DFF_P_/QN to buf_wdata[6]
    setup/shift/SS        +236.2 ps  u_fifo/g_entry[6].entry[256]$_DFF_P_/QN to u_fifo/read_binary[1]$_SDFFE_PP0P_/D

The top's final database as the fifth ECO round read it, with both corners loaded::

    eco: routed       slow  setup worst    -20.3 ps, 1 failing
    eco: routed       slow  hold  worst     32.3 ps, 0 failing
    eco: routed       fast  setup worst    118.5 ps, 0 failing
    eco: routed       fast  hold  worst      1.3 ps, 0 failing

The round prints no endpoint names. Its one setup miss is ``cfg_phase`` against ``clk_cfg``, as in every round,
and sign-off's own timing of the final database was not run (section Not run).

Design rules
------------

``checks/design_rules.tcl`` and ``checks/slvt_share.tcl`` were run by hand, first with the partition's database
after its second ECO round (``build/port/eco/6_eco.odb``) and the top's after its third (``build/top/eco3/6_final.odb``)
while the fourth round was routing, then with the top's final database. Both pass on both, and the rules print the
same lines. On the final database::

    bpp_port: 6590 of 6597 flops on the chains, 99.89%
    bpp_port: 44 library clock gates, 6101 of 6597 flops behind an enable gate, 92.5%
    antalya_bpp chain scan_in to scan_out: 5177 flops on clk_core
    antalya_bpp: 5177 of 5183 flops on the chains, 99.88%
    antalya_bpp falling edge: u_scan_lockup_cfg (DLLx1_ASAP7_75t_L) on clk_core, lockup latch of the chain from scan_in
    antalya_bpp: 27 library clock gates, 2468 of 5183 flops behind an enable gate, 47.6%
    FIGURE routing_layer_bpp_port 5.00 PASS
    FIGURE routing_layer_antalya_bpp 7.00 PASS
    FIGURE slvt_share_bpp_port_pct 1.79 PASS
    FIGURE slvt_share_antalya_bpp_pct 3.68 PASS
    FIGURE slvt_share_design_pct 1.96 PASS

The top's share read 3.69% after the third round. The shares are within 0.01 point of the release 1.1 run's
(1.79%, 3.69% and 1.96%). The specification's Design rules table and section Flip-flops left off the chains now
give the final database's figures.

Not run
-------

The top's whole sign-off run had started on the final database when the rebuild was stopped by its process
group at 20:14 UTC, so that the records could land. With it the ``lvs`` wells item was not tried again, and
the hand-off views, the own checks on the final databases and the scan shift simulations were not run. None of
their figures is used.

Layout
------

The rebuild's final top, written by ``final_image.tcl``:

.. image:: antalya_bpp_rebuild_1_1.png
