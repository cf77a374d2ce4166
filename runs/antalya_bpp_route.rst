antalya_bpp clock tree and global route
=======================================

``make top-cts`` on commit ``6c304b2`` (result entries in the columns): ORFS synthesis, the partition's
views from its placed database, ``floorplan.tcl``, ``scan_swap.tcl``, ``pdn.tcl``, ``place.tcl``, then
``cts.tcl`` (``4_1_tree.odb``), ``scan_stitch.tcl`` (``4_2_scan.odb``) and ``repair.tcl`` (``4_cts.odb``),
4 threads, about 10 minutes. Timing is at SS and FF with placement parasitics, clock wires estimated on M6,
and the partition as its placed view, whose ``clk_core`` latency is set to the tree's target (150 ps at SS,
98 ps at FF). Every figure here therefore rests on an abstract of the partition and on the typical-only
memory models, and is an estimate.

The global route does not converge, so detailed routing, fill, the final database, the GDS and the whole
sign-off run were not made. The picture ``antalya_bpp_route.png`` is the horizontal routing congestion after
one pass of the global router (``make top-route-image``), not a routed layout.

Scan
----

The chain is stitched after the tree, leaf by leaf, so that neighbours share a leaf buffer::

    scan_stitch: 1 flops at the clock root, 109 on clk_cfg, 6036 on clk_core
    scan_stitch: 152 buffers of the old scan input tree removed
    scan_stitch: chain of 6146 flops and the latches u_scan_lockup_root, scan_out parity 0

The chain runs from ``scan_in`` east along the upper half of the band and back west, through the cfg
registers and the divider's register, then through ``u_scan_lockup_root`` (DLLx1 on the root clock) into the
last core leaf at the west end and ``scan_out``. It starts and ends on core registers because both pins are
timed against the mean core arrival. ``build/top/scan/chain.txt`` lists each flop with its position, clock
and inversion parity. An earlier order that started with the divider's register failed setup at
``scan_in`` by 376.6 ps, since that register is clocked 760 ps before the mean.

Clock tree
----------

``clk_core`` passes two LVT inverters at the pin, on whose output the divider, its toggle and the reset
synchronizers hang, then an INVx11 trunk along the strip above the burst buffers to the centre and in
balanced halves to the eight column taps (30 inverters, 14 stages to every tap). Each tap drives the
partition's pin through a BUFx12f, and through BUFx2 delay chains the trees of the column's registers and of
its clock gates, which ``clock_tree_synthesis -clk_nets`` builds. The SRAM clock pins are hung on those trees
after the build. Each tree's delay chain is sized until its mean arrival equals the partition pins' mean
arrival plus the partition's insertion (``build/top/cts/4_1_tree.log``)::

    cts: round 4 band_3   mean  824.6 ps (810.3 to 878.5), target  822.1 ps, +0 buffers of 45.0 ps
    cts: round 4 gates_6  mean  876.0 ps (863.5 to 886.3), target  822.1 ps, -1 buffers of 20.0 ps
    cts: round 4 cfg      mean  395.1 ps (394.2 to 395.9), target  390.0 ps, +0 buffers of 25.8 ps

``clock_report.tcl`` at SS with OCV (``build/top/cts/clock_slow.rpt``), arrivals in ps::

    sinks                              count     early      late      mean  late max
    clk_core, root registers               4      52.4      70.2      74.6      78.6
    clk_core, top registers             6036     659.6     799.1     841.8     910.8
    clk_core, top memories                10     700.9     840.4     862.1     884.9
    clk_core, partition pins               8     553.4     670.7     678.5     705.5
    clk_cfg, registers                   113     334.0     400.3     401.2     402.0
    clk_core insertion, both levels: 910.8 ps
    clk_core skew, both levels: 111.7 ps late, 251.2 ps late less early
    clk_cfg insertion: 402.0 ps

At FF the same report gives 597.9 ps of insertion and ``clk_cfg`` at 222.4 ps.

.. list-table::
   :header-rows: 1

   * - figure, SS with OCV
     - target
     - estimate in the specification
     - measured
   * - pin to each column tap
     -
     - 370
     - about 530
   * - tap to partition pin
     -
     -
     - 140 (174 fF pin of the placed view)
   * - ``clk_core`` insertion, both levels
     - 600
     - 570
     - 910.8 (missed)
   * - ``clk_core`` skew, both levels
     - 100
     - 100
     - 111.7 (missed)
   * - ``clk_cfg`` insertion
     - 420
     - 400
     - 402.0

The trunk costs about 37 ps a stage over 90 um at SS. Spacings of 60 to 150 um, INVx6 to INVx13 and BUFx12f
stages all gave 547 to 634 ps to the taps, and SLVT inverters about 60 ps less, so the 600 ps limit cannot be
met with a 150 ps partition behind a trunk of about 980 um. The skew comes from the gated trees of column 3
and 6 (up to 904 ps) and from port 5's pin, 30 ps behind the others.

Repair
------

``repair.tcl`` repairs setup and then hold with both corners loaded, the delay cells (HB*) freed for hold::

    [INFO RSZ-0046] Found 3987 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6413 hold buffers.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - setup WNS (ps)
     - failing
     - hold WNS (ps)
   * - ``clk_core``, SS
     - -280.2
     - 17
     - +4.3
   * - ``clk_cfg``, SS
     - -101.8
     - 36
     - +36.1
   * - ``clk_port7``, SS
     - +18.5
     - 0
     - +26.0
   * - ``clk_core``, FF
     - +166.9
     - 0
     - +1.5

Most hold buffers mend the cfg-to-core paths, where ``clk_cfg`` leads the core registers by about 440 ps at
SS instead of 170 ps. The ``clk_cfg`` setup misses are the core-to-cfg paths (``u_regs.stat_west`` to
``u_regs.response_data``) for the same reason. The ``clk_core`` misses start at the root's reset
synchronizer: its output also feeds tree-clocked registers, and the hold buffers on the shared stem reach
``u_clkrst.cfg_phase``, the divider's register (synthesis merged the toggle into it)::

    u_clkrst.u_core_reset_sync.stages[1]$_DFF_PN0_ -> u_clkrst.cfg_phase$_SDFF_PN0_/D
                            -280.2   slack (VIOLATED)

Global route
------------

``route.tcl`` routes signals on M2 to M7 and clocks on M5 to M7 with an adjustment of 0.25. Its first run, on
the database of the earlier RTL, was still removing overflow at ``Start extra iteration 5/30`` after 11
minutes and was stopped. One pass on this run's database::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1706222        832620           48.80%            27 /  0 / 168683
    M4             1650657        753159           45.63%            22 /  0 / 145021
    M6             1690706        797534           47.17%            28 /  0 / 112529
    M7             2274009         87857            3.86%             1 /  8 / 2379
    Total         11173752       3184006           28.50%            80 / 27 / 431690

The overflow is all horizontal, from the west end to the centre. The partitions block M1 to M5, so over them
only M6 runs east to west, and each burst buffer is a 46.8 um wall in the 57 um band. Counting the nets whose
pins lie on both sides of a line across the strip gives 2,348 at x = 180 um (each column's result, counter and
template nets, buffered) against about 2,400 horizontal tracks there after the adjustment. A band of 80 um
instead of 60 um, tried with the previous RTL, lowered the overflow only to 276,034. The cause is the
floorplan and the top's wiring (eight 175-bit result copies and the counters crossing to the west end), not a
setting of the router, so the route was not pursued further.

Supply
------

The feed points follow *Antalya-BPP Integration Notes*, section Supply: every second M7 strap of each net
under M8 straps 20 um apart. ``power_sources.tcl`` writes them into ``signoff/antalya_bpp.toml``. The static
drop was not measured, since the sign-off's power and ir checks need extracted wires.

Sign-off
--------

Not run whole. A run of ``structure``, ``crossings``, ``placement``, ``grid``, ``power`` and ``ir`` on this
run's database, filled but unrouted, under a copy of the configuration that names it, gave::

    FAIL  structure    5 of 7 items passed, 56 s
    FAIL  crossings    2 of 4 items passed, 123 s
    ERROR power        0 of 1 items passed, 327 s
    ERROR ir           0 of 1 items passed, 327 s
    PASS  placement    4 of 4 items passed, 328 s
    PASS  grid         7 of 7 items passed, 531 s

``structure`` failed on 70 constant stream bits and 4 unread address bits, which the configuration now lists
with their reasons, and passed the listed lockup latches of that chain. ``crossings`` failed on the partitions' scan outputs,
which the placed view leaves without a clock, and on ``rst_n`` reaching the partitions' ``port_rst_n``.
``power`` and ``ir`` stopped with ``extraction found no routed net``.
