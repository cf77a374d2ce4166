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

Second tree, on floorplan W4
----------------------------

``make top-cts`` on commit ``b8d1eb0``'s RTL with floorplan W4 (``runs/antalya_bpp_place.rst``) and the
routed partition's views of the second pass, 4 threads. Against the first tree, ``cts.tcl`` now hangs the
divider's gate, its toggle and the reset synchronizers on an inverter of their own at the pin, so that their
wires no longer load the trunk's first stage (62.6 ps against about 37 ps for the other stages). A trunk of
odd depth ends in inverting drops. The clock gates of each column share one driver beside them instead of a
two-level tree that cost about 110 ps. Each gate's registers form a balancing group of their own, the delay
buffers go ahead of a group's driver, and each group's latest register is aimed at the partition's latest
register (pin arrival plus the model's 218.2 ps) and never past it. A second pass delays each leaf of the core
trees on its own, since the tree builder left up to 80 ps between the leaves of one tree (227 leaves, 333
delay buffers). The trunk now runs in the strip between the partitions and the memories, which stand at the
top of the band. ``clock_report.tcl`` at SS with OCV, estimated parasitics::

    sinks                              count     early      late      mean  late max
    clk_core, root registers               4     102.0     125.0     127.6     129.8
    clk_core, top registers             6232     607.7     736.4     781.2     839.5
    clk_core, top memories                10     628.2     758.6     775.4     785.6
    clk_core, partition pins               8     467.7     572.8     574.5     577.6
    clk_cfg, registers                   113     316.8     376.5     380.0     391.0
    clk_core insertion, both levels: 839.5 ps
    clk_core skew, both levels: 103.1 ps late, 231.8 ps late less early
    clk_cfg insertion: 391.0 ps

At FF the insertion is 555.2 ps and the skew 75.4 ps. On the fourth placement the same script gave 779.9 ps
and 89.3 ps; the west end moves the taps 50 um east, so the trunk is longer. The segments at SS are about
265 ps from the pin to the band centre, 229 ps from the centre to each tap, 55 to 68 ps from a tap to its
partition pin and 218 ps inside the partition. The shortest path from the pin to column 7's partition pin is
about 1,070 um and the trunk costs about 0.52 ps/um, so about 560 ps are spent before the partition's own
218 ps, and the 600 ps limit cannot be met with this topology and this partition tree. Halving the clock
wires' resistance as a bound moved the partition pins by 105 ps, which would still leave about 680 ps; a
double-width rule on M6 and M7 was tried but its detailed route did not finish in 15 minutes, so its effect
is not known.

The repair first ran as before, with the HB delay cells freed for hold and ``-allow_setup_violations``. It
inserted 993 hold buffers and left clk_core at -201.2 ps (TNS -2,158 ps, 25 endpoints). The failing paths
ran from the cfg domain's reset chain (``u_clkrst.cfg_chain[1]``) to ``u_regs.run_core`` and the
``clear_core`` registers, through eleven HB4 cells. The cfg registers are clocked at about 380 ps and the core
registers at about 780 ps at SS, so hold at FF needs about 340 ps on those paths, and an HB4 takes 2.6 times
as long at SS as at FF (117.6 against 45.6 ps for one of them). With plain buffers and without
``-allow_setup_violations`` (``repair.tcl`` now)::

    [INFO RSZ-0046] Found 563 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2649 hold buffers.
    clock      corner   setup ps     TNS ps  failing    hold ps  failing
    clk_core   slow         -3.0       -5.2        2        5.2        0
    clk_cfg    slow          0.5        0.0        0       26.9        0
    clk_core   fast        237.4        0.0        0      -24.9        2

The two setup misses run from the core reset synchronizer on the root clock to ``m_axis_tlast`` and
``u_tmpl_store.core_chain_n``; the two hold misses are ``scan_in`` into ``u_axis_slice.skid_data[7]``
(-24.9 ps) and ``port1_scan_in[0]`` into the partition (-3.2 ps), both scan paths that the functional
constraints still time. With the HB cells and without ``-allow_setup_violations`` the repair gave -92.2 ps
(15 endpoints), and with plain buffers and ``-allow_setup_violations`` -219.5 ps.

Global and detailed route
-------------------------

``grt.tcl`` (6 threads, 22 minutes) ended its 30 congestion iterations at 724 overflow, all beside column 1
where the arbiter's copies meet the east edge of the west end::

    M4             1828646        446171           24.40%             5 /  0 / 478
    M6             2197521        456399           20.77%             3 /  0 / 209
    Total         13548471       2015519           14.88%            11 /  3 / 724

``route.tcl`` (8 threads) started from ``5_1_global.odb`` and took the detailed route from 15,032 violations
after the first pass to 0 in 50 minutes 44 seconds, with no antenna violation (the kit has no rules)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The final stage (fill, final database, extraction and the GDS with the partition's cells) was running when
this record was written, so the top has no GDS, no extracted timing and no whole sign-off run yet.
