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

Final stage, GDS and extracted timing
-------------------------------------

``final.tcl`` (6 threads, about 2 minutes) filled the rows, wrote ``6_final.odb``, the netlist and a SPEF,
and the GDS merge took the partition's cells from ``build/port/eco/6_eco.gds`` with no orphan cell. The
stage's own report, ``timing.rpt``, is not a sign-off figure: it reports after ``extract_parasitics``
without reading the SPEF back, so its clock arrivals have no wire delay (band 3's registers at 337 ps).

``signoff run --only timing`` on this database (``build/signoff_top_timing``, 4 threads, 50 minutes, of
which 17 in extraction), commit ``9fd4a99``'s stages, with the partition's second ECO round as its views.
Worst figures in ps, every corner and mode in ``report.json``::

    item                    SS         TT         FF
    setup, func          -1232.5     -857.8     -720.9   (511 of 20,304 endpoints at SS)
    hold, func            -720.1     -577.0     -638.7   (85, 143 and 560 endpoints)
    pulse width, func     -368.6     -364.7     -368.6   (9 clock pins)
    output hold, func     -283.4     -377.1     -431.3   (cfg_phase)
    output setup, shift  -3525.6    -3372.0    -3284.6   (rst_n to m_axis_tlast; the old shift.sdc)
    hold, shift           -479.6     -577.0     -638.7

    clk_core mean arrival  1277.7 ps at SS, 964.3 ps at FF; clk_cfg 335.9 ps at SS
    clock skew 1544.0 ps, clock-pin slew 840.5 ps at TT (53 pins over 60 ps)
    slew: 1,528 pins over 320 ps at SS (worst 3.61 ns), capacitance: 39 drivers over (worst 80.3 fF)

The estimates of the tree stage (insertion 839.5 ps, setup -3.0 ps) do not hold on the routed wires, and
the cause is in the route, not the tree's sizing. A count of each net's wire length in ``6_final.def`` against its pins' spread (``detours.py``, which ``make top-final-image`` runs) finds 520 of 32,151 nets whose wires are more than twice the spread plus 40 um, 162 mm of the 1,129 mm routed::

    detours: 520 of 32151 nets detoured, 161975 of 1128898 um of wire

Most span about 120 um and run 500 to 720 um:
``net12339`` (``seq_valid`` from ``place12339`` to bands 0 and 1) leaves the band, runs along the die's
south edge at y = 1 um from x = 47 to 296 um and comes back. The trunk did the same: ``clock_trunk_centre_2``
is 352 um for an 87 um step, ``clock_trunk_0_2_1`` 302 um for 64 um and ``clock_trunk_2_4_2`` 274 um for
128 um, so the stages behind them take 220 to 250 ps instead of about 40 ps, and the band's registers get
their clock at 1.28 ns on average instead of the 0.78 ns estimated. The 724 overflow that the global route left,
beside column 1 and around the west end, became these detours: the router found room below the partitions, along the die's south edge, and on M6 over them. ``antalya_bpp_detours.png`` draws the 520 nets: all lie over columns 0 and 1, around partitions 0 and 1, along the south edge and through the channel between the two, but for a few beside column 3's memory.

The timing misses follow from that. The worst setup path is a core-to-cfg crossing whose launch clock
arrives at 1.51 ns behind the detoured trunk while ``clk_cfg``, on the root, arrives at 0.31 ns. The hold misses are the reverse: cfg-to-core paths (``u_axil.request_data`` into ``u_regs.template_data_core``) and the lockup latch on the root clock into band 0's chain, whose capture clocks now arrive up to 1.2 ns after their launch, where the hold buffers were sized for the estimated 0.4 ns. The slew and capacitance misses are the detoured
nets themselves, driven by cells sized for their spread.

In shift mode the reset pins reached the handshake outputs through the synchronizers' test bypass under a
bound of one core period from the pin, while the outputs keep the tester's 4 ns budget, so no layout could
meet it (-3.5 ns). ``shift.sdc`` now gives the reset pins the tester's budget, as every other pin in that
mode: 4 ns against the mean arrival of the clock whose registers each one resets. Timed by OpenSTA on the
same database and parasitics (an own session, not sign-off), the reset paths then met in shift at SS: 677.9
ps to ``s_axil_awready``, 1,484.4 ps to ``m_axis_tlast``, 3,933.4 ps to the partitions' ``port_rst_n``, and
797.9 ps of removal margin at the cfg synchronizer.

The picture ``antalya_bpp_final.png`` is the routed top without the power grid and the fill, drawn by
``make top-final-image``.

Whole sign-off run
------------------

``signoff run signoff/antalya_bpp.toml --out build/signoff_top_full -j 8 --record`` on the final database
and GDS, with ``aafb135``'s constraints (``shift.sdc`` with the reset budget) and configuration, the
partition as its second ECO round's views, GDS and whole run; 1 h 35 min, of which the DRC 72 minutes::

    PASS  lock, size, structure, design, equiv, bench, coverage, gatesim, placement, rtl, grid, mutants,
          power, parasitics, corners, drc, exceptions, constrained, ir, routing, levels, goals
    FAIL  crossings    3 of 4 items passed, 811 s
            fail reset/rst_n: rst_n reaches u_port0.port_rst_n, which is no flip-flop, ... and 5 more
    FAIL  lvs          6 of 7 items passed, 2120 s
            fail wells: 976 n-wells reach no tap (fill every row): 1004.076,45.09 um, 1004.076,44.55 um, ... and 971 more
            note: traced to their pins, and not checked inside: bpp_port
    FAIL  macros       14 of 15 items passed, 2356 s
            fail lef/bpp_port: 9 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    OPEN  electrical   1 of 13 items passed, 2854 s
    OPEN  slack        27 of 45 items passed, 2854 s
    PASS  drc          3 of 3 items passed, 4305 s
            note: the deck ran on 300 of the die's 1498 windows; --seed draws others
    OPEN  clocks       8 of 16 items passed, 5111 s
    OPEN  sdc          28 of 30 items passed, 5118 s
    PASS  ir           2 of 2 items passed, 5667 s
    SIGNOFF FAIL antalya_bpp (not signed off): 22 passed; failed: crossings, macros, lvs; open: slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, faults, record

(The first two lines gather the passed checks' lines; failure lines are shortened.) The timing items
are those of the timing run above, but for the shift mode: with the reset pins under the tester's
budget, setup meets in shift at every corner, and what remains there is hold (-479.6 ps at SS, cfg to
core) and ``cfg_phase``'s output hold. The static drop is 1.31% on VDD and 1.61% on VSS against 2%, fed
at the supply points of ``[power] sources``, worst at ``clk_memory_drive_2`` (553.3, 135.8 um); power is
135.7 mW at TT on the workload, 121.4 mW of it in the memories as the limits state them. The DRC ran on
300 of the die's 1,498 windows, as the command draws them, so the other windows were not checked.

The three failures:

- ``crossings``: ``rst_n`` and the port reset pins join by an AND gate into each partition's
  ``port_rst_n``, which is a pin of the hardened block and not a flip-flop, so the reset scheme, which wants
  the raw reset to reach only synchronizer chains, fails. The synchronizers are inside the partition,
  whose own run judges them. ``signoff/antalya_bpp.toml`` now lists those pins under a crossing of scheme
  ``other`` (taken on its reason, not verified); a run of ``--only crossings`` on the same database with
  it gave ``PASS  crossings    5 of 5 items passed`` (``build/signoff_top_crossings``).
- ``lvs``: the wells item counts 976 n-wells without a tap. The five it names lie at x = 1004.076 um,
  the centre of ``u_port7``, one on each of its rows, and 976 is about the row pairs of the eight
  partitions; the same item passes on the partition's own GDS in its whole run, and the top's run says it
  does not check inside ``bpp_port``. It is listed as a tool item in ``signoff/pending``, with the
  partition's wells check standing in. A run of ``--only lvs`` alone with signoff 1.6d on the same
  database (``build/signoff_top_lvs``, 733 s) gave the same 976 n-wells. ``make checks-gds``
  (``checks/gds_identity.py``) shows that the ``bpp_port`` cell in the top's GDS has the same shapes, layer
  by layer, as the signed-off partition GDS, which is what lets the partition's own wells check stand in.
- ``macros``: the top was built on the partition's abstract from before its ECO, and the configuration
  names the signed-off one. The two have the same 1,181 pins; the ECO's obstructions start 0.072 um
  further east. The next build of the top takes the ECO's views.

Worst paths of the run (``timing/func/SS/setup.rpt``, ``timing/func/SS/hold.rpt``), shortened to the clock
and data pins and the sums::

    Startpoint: u_regs.stat_west[99]$_DFF_P_ (clk_core)   Endpoint: u_regs.response_data[3]$_DFFE_PP_ (clk_cfg)
         1   26.3974    0.1430    0.2472    1.3246 ^ clk_trunk_centre_3/Y (INVx11_ASAP7_75t_L)
         2   50.1825    0.1564    0.2189    2.1102 v clk_trunk_0_2_2/Y (INVx11_ASAP7_75t_L)
                        0.0234    0.0003    2.4716 ^ u_regs.stat_west[99]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2   60.8108    0.8068    0.2382    2.7098 ^ u_regs.stat_west[99]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0230    0.0004    3.3885 v u_regs.response_data[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                        0.0154    0.0022    2.2253 ^ u_regs.response_data[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0600    2.1653   clock uncertainty
                                            2.1560   data required time
                                           -1.2325   slack (VIOLATED)

    Startpoint: u_scan_lockup_root (negative level-sensitive latch clocked by clk_core)
    Endpoint: u_band0.entry_data[5]$_DFF_P_ (clk_core)
                        0.1645    0.0470    0.5705 v u_scan_lockup_root/CLK (DLLx1_ASAP7_75t_L)
         1    1.2837    0.0231    0.0587    0.6292 ^ u_scan_lockup_root/Q (DLLx1_ASAP7_75t_L)
                        0.0282    0.0010    0.7786 ^ u_band0.entry_data[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                        0.0229    0.0004    1.5054 ^ u_band0.entry_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0059    1.4987   library hold time
                                           -0.7201   slack (VIOLATED)

Next for the top
----------------

The misses share one cause, the route around the west end, so the next pass starts at the floorplan and
global route, judged there before any detailed route: room for the west end's and columns 0 and 1's
horizontal wiring so that the global route ends without overflow, the clock trunk routed ahead of the
signals on its own layers, and the top rebuilt on the partition's ECO views.
