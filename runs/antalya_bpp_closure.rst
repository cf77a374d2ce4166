antalya_bpp closure on the rebuilt partition
============================================

Both levels were built again from an empty build folder with the stages of ``695584c`` and the fixes below:
the partition from synthesis through its two ECO rounds to GDS and views, then the top on those views. Every
openroad run of the partition used 6 threads and every run of the top 5. The sign-off run of the partition
used 4 cores.

Partition
---------

The partition's stages are those of ``b8ea156`` and gave nearly the same database as the rebuild recorded in
``runs/bpp_port_route.rst``. The detailed route took 40 minutes and ended clean. The first ECO round routed 144
nets and stopped after 64 iterations with 310 violations (274 of them metal spacing beside clock nets of the
non-default rule), which the stage passes, as listed among the weaknesses. The second round added 8 cells,
routed 50 nets and cleared all of them::

    eco detailed route (first round): 47.5 min, 2 attempts
    [INFO DRT-0199]   Number of violations = 310.
    (second round)
    [INFO DRT-0199]   Number of violations = 154.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The ECO database's own report, at SS and FF with the extracted parasitics and 5% derates::

    slow setup: worst slack 5.7 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack 5.0 ps, total 0.0 ps over 0 failing endpoints
    capture band, slow, setup: 29.1 ps
    clk_core insertion (slow view, no derate): 165.2 to 199.8 ps, mean 180.0 ps

The whole sign-off run on the ECO database and GDS (``make signoff-run-port``, ``build/signoff_port_full``,
4 cores, 56 minutes, recorded in ``runs/signoff.csv``) ended::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 84 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 11 (all): rtl/bpp_port_result.sv:32: u_result.offered stuck at 1
            note: survivor 93 (control): rtl/bpp_fifo.sv:108: u_fifo.ack_seen_low stuck at 1 ...
            note: survivor 105 (control): rtl/bpp_fetch.sv:167: u_fetch.column_valid stuck at 1
    figures: setup_slack_ns=0.004397 hold_slack_ns=0.005076 power_mw=9.0406 cell_area_um2=5040.2
    SIGNOFF PASS bpp_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its mutants now run with the ``counters`` bench run, and only the three survivors argued in ``runs/bench.rst``
are left.

Clock root
----------

The rebuilt top's sign-off without DRC (``runs/antalya_bpp_bus_route.rst``) missed hold at FF by 67.4 ps on 334
endpoints, from ``u_clkrst.u_core_reset_sync`` into ``u_axis_slice``, and held the root's three flip-flops
(the merged synchronizer stages and the ``cfg_phase`` register, which is also the divider's toggle) about
550 ps ahead of the core registers' mean on paths to the pins, which the ``clocks`` item does not allow. Only
the divider's clock gate needs the root, so that ``clk_cfg`` stays within 420 ps. ``cts.tcl`` now puts only
that gate on the root, and the three flip-flops join the west end's band group, whose tree is delayed to the
partition's latest register like every other group::

    cts: on the root: u_clkrst.u_cfg_clock_gate.u_cell

The toggle reaches the gate's enable from the tree about 300 ps before the gate's next rising edge at SS. The
scan chain no longer passes the root: ``scan_stitch.tcl`` ends the cfg registers with a lockup latch on their
own clock, ``u_scan_lockup_cfg``, before the last core registers, since the cfg registers lead the core
registers by about 300 ps in shift::

    scan_stitch: 109 flops on clk_cfg, 5068 on clk_core
    scan_stitch: chain of 5177 flops and the latches u_scan_lockup_cfg, scan_out parity 1

The ``clk_cfg`` target went from 390 to 410 ps by the placement's estimate, which read the routed cfg registers
30 ps late on the last top. The tree's 25 ps steps gave 385.6 ps at the tree stage and 397.6 ps at the repaired
tree.

Hold repair's own view
----------------------

The last top's hold repair ended at +0.4 ps in its own view while the report that followed it read -72 to
-81 ps, cause not found. On a trial top built on the placed partition's abstract (``build/top_proxy``, not a
result), a session that repeats ``repair.tcl`` and prints the worst hold after each step found it::

    before the hold repair                        -307.2 ps SS   -249.1 ps FF
    repair's own view after 8,543 buffers           +5.0 ps        +5.0 ps
    fresh placement estimate, same session         -19.7 ps       -56.6 ps
    fresh estimate with the spine's SPEF           -49.3 ps       -59.4 ps
    after detailed placement                       -49.3 ps       -59.4 ps

The spine's extracted parasitics survive ``repair_design`` and ``repair_timing`` (the partition pins' clock
arrival stays at 501.9 ps), so the gap lies in the parasitics that the repair keeps for the nets that it
splits. A second hold repair after a fresh estimate again read +5.0 ps in its own view and left the same
endpoint (``u_port0/tmpl_data[98]``) at -49.3 ps. A variant that read the worst slack with
``sta::worst_slack_cmd`` before each repair stopped the repair from inserting any buffer in four rounds, and was
dropped. The stages keep one repair, and the last hold misses go to the ECO stage on the extracted database.

ECO stage
---------

``final.tcl`` now writes the filled database as ``fill/6_1_fill``, and ``eco.tcl`` runs twice on it, as the
partition's ECO does: it reads the extracted parasitics at both corners, repairs slew and capacitance, setup in
the functional mode and hold with ``scan_en`` and ``test_mode`` free, places the new cells with every other cell
locked, routes the changed nets and the nets of the cells beside them again, fills and extracts. A pin without
access (DRT-1231) has its net's wire removed and the route runs again, and the stage fails on any violation
left. The second round copies the database through when nothing is under its margins. On the trial top the
first round added 3,634 cells and routed 10,342 nets, and met a pin without access once.

Sample pins in shift
--------------------

The rebuilt top's shift hold missed by 142.2 ps at SS on 2,059 endpoints, nearly all the sample pins into the
capture registers, timed from the ``clk_portN`` pin with no input delay. In shift every capture register takes
its scan input, so the tester now holds the sample and window pins low for the whole shift, as it holds the
reset pins high. ``shift.sdc`` holds them at 0, and the scan shift simulation fails if one leaves 0
(``make verify-shift-sample-selftest`` raises ``port3_data[19]`` in mid-shift).

Sign-off on the filled database before any ECO
-----------------------------------------------

``signoff run signoff/antalya_bpp.toml -D final=build/top/trial --out build/signoff_top_trial -j 8`` on a copy
of the first build's filled database and its GDS (``build/top/trial``), 81 minutes::

    OPEN  slack        32 of 39 items passed
            fail setup/func/SS: -0.036626 ns, m_axis_tready to u_axis_slice.u_skid_gate.u_cell/ENA; 16 of 17966 endpoints miss
            fail hold/func/SS: -0.00414 ns, u_band1.entry_data[145] to u_band1.chunk_index[0]/SI; 1 endpoint
            fail hold/func/TT: -0.019558 ns; 16 endpoints
            fail hold/func/FF: -0.093199 ns, u_axil.request_address[3] to u_regs.stat_select_core[1]; 111 endpoints
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 65.083 ps (at most 60), u_axil.request_data[26]/CLK; 13 of 5184 pins over
    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 185 pins over; worst _18797_/Y 0.4751 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _18238_/Y 24.22 fF (at most 23.04)
    FAIL  routing      5 of 10 items passed
            fail rules/Corner_Spacing/M4: 10 ... _03149_ and clock_trunk_5_6_1 at 805.327 79.140 um ...
    FAIL  drc          3 of 6 items passed
            fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (748.29, 81.95) ...
            note: the deck ran on 300 of the die's 1498 windows; --seed draws others
    OPEN  lvs          6 of 7 items passed (the tool: wells item, 976 n-wells)
    FAIL  sdc          30 of 31 items passed
            fail pending/*: nothing fails under the pending row antalya_bpp:sdc: remove the row
    PASS  size, design, structure, equiv, coverage, bench, rtl, gatesim, placement, mutants, grid, power,
          parasitics, corners, constrained, exceptions, macros, crossings, ir, levels, goals
    FAIL  record       12 of 20 items passed (every figure moved from the first routed top's record)
    SIGNOFF FAIL antalya_bpp (not signed off): 22 passed; failed: routing, drc, sdc, record; open: lvs, slack, clocks, electrical

The shift hold of the sample pins and the ``cfg_phase`` output hold are gone, and ``clocks`` no longer names a
register on a port path. With the sample pins held in shift, the ``sdc`` item's last miss is gone and its row
is removed from ``signoff/pending``. The routing and DRC markers all lie where signal nets pass the spine's
drops at about y = 82 um (trunk inverters ``clk_trunk_1_2_1``, ``clk_trunk_4_8_2``, ``clk_trunk_4_6_1``,
``clk_trunk_5_6_1`` and the delay buffers on the tap nets); the detailed router reported none of them.

The record's figures were not written (no ``--record``), since the run is not on the final database.

Second build
------------

``grt.tcl`` now runs ``repair_design -slew_margin 40 -cap_margin 20``, which inserted 964 buffers in 569 nets,
and the ECO reroutes only the nets whose pins changed. The second build's global route has no overflow, its
detailed route is clean, and its ECO found one slew violation instead of 167::

    eco: routed       slow  setup worst    -31.7 ps, 16 failing
    eco: routed       fast  hold  worst    -62.8 ps, 100 failing
    eco: routed, 1 slew and 0 capacitance violations
    eco: repaired     slow  setup worst     -5.0 ps, 2 failing
    eco: repaired     fast  hold  worst     -8.2 ps, 4 failing
    eco: 555 new cells, 1137 nets to route

Its detailed route met a pin without access once, ended its first attempt of 24 iterations at 109
violations, and was at 130 in its second attempt when it was stopped, so the stage wrote no database. Both ECO
rounds that were tried stall on shorts beside the memories' pins and the spine's drops, the same places as the
sign-off's routing markers, and the stage has not yet given a database.

Layout
------

The filled database that the sign-off run judged, without the power grid and the fill, drawn by
``final_image.tcl`` from ``build/top/trial`` (``detours.py`` on its DEF: 0 of 27,596 nets detoured)::

    detours: 0 of 27596 nets detoured, 0 of 719493 um of wire

.. image:: antalya_bpp_closure_final.png

Commits
-------

The partition and the top's first build (tree, global route, detailed route, fill) ran the stages of
``695584c``, the first ECO round those of ``10d5580``. The sign-off run on the filled database used the
configuration of ``d5a5db8`` (its ``[vars]`` entry). The second build ran the global-route and ECO stages of
``d5a5db8``.

Third build
-----------

The top was built again from its spine stage on the same tree and scan chain, with four causes found on the
second build fixed in the flow. Every openroad run used 8 threads.

Via resistance. The kit's technology LEF gives the vias no resistance, and ``setRC.tcl`` sets the values that
sign-off extracts with. The spine stage and the fill stage extracted without them, so they read the trunk about
10% faster than sign-off. On the second build's filled database, one session at FF read hold at -57.2 ps where
sign-off read -93.2 ps, and the ECO repaired to the faster figure. Both stages now source ``setRC.tcl`` before
they extract. The spine's segment report on the new extraction::

    column     centre   to tap   to pin   at pin partition     flat   stages
    2           250.2    163.4     27.0    440.7    190.3    631.0       15
    spine: latest partition register 631.0 ps, partition insertion 190.3 ps from its model

Budget reference. ``at_mean_arrival`` chooses the register nearest each clock's mean arrival when the
constraints are read. ``repair.tcl`` and ``grt.tcl`` read them before any parasitics, and a probe on the tree
database found the chosen register at 296.6 ps there and at 598.4 ps once the constraints were read again on the
estimated wires. Both stages now read the constraints again after the parasitics, and the global route's repair
keeps 10 ps of setup and hold in hand.

Spine keep-outs. ``spine_splice.tcl`` puts an obstruction one pitch wider on each side around every spine shape
on M2 to M4 (906 of them) for the signal route, and ``spine_read.tcl`` removes them when the spine goes back to
ordinary wiring. The detailed route ended clean in 22 minutes, and the sign-off ``routing`` item alone on the
filled database (``build/signoff_top_routing``, ``-D final=build/top/trial`` on a copy) found no marker::

    FAIL  routing      6 of 7 items passed, 561 s
            fail pending/*: nothing fails under the pending row antalya_bpp:routing: remove the row

ECO rounds. Each round now repairs on the extracted wires, places the new cells with the others locked,
removes every signal wire, splices the spine back as special wiring with its keep-outs, and runs a new global
route, the detailed route, the spine's restore and the fill stage (``eco_round.sh``). The first try of the
first round stopped at ``check_placement`` (``DPL-0033``: two resized hold buffers overlapped the cells beside
them), since the stage locked every cell placed before the repair, resized ones too. It now locks only the
cells whose master is unchanged. The ECO also moves the eight ``clk_cfg`` leaf buffers that lay 54 to 123 um
from their sinks to their sinks' median::

    eco: clkbuf_4_2__f_clk_cfg moved to the median of 7 sinks spread over 123.2 um

The stages' own figures, at SS and FF in the functional mode with 5% derates (the fill stage's line is its
one-corner session at SS)::

    stage                    setup at SS              hold at FF               route
    global route             +86.3 ps                 -71.7 ps, 568 failing    0 overflow, 0 detours
    fill                     -24.6 ps                 not read                 0 violations, 22 min
    ECO round 1, before      -64.8 ps, 24 failing     -95.0 ps, 108 failing
    ECO round 1, repaired    -15.0 ps, 3 failing      -13.2 ps, 6 failing      862 hold buffers
    ECO round 2, before      -27.4 ps, 11 failing     -15.6 ps, 8 failing      0 violations, 18 min
    ECO round 2, repaired    -5.6 ps, 1 failing       -15.6 ps, 6 failing      115 hold buffers
    ECO round 2, filled      -19.9 ps                 not read                 0 violations, 19 min

A session on the second round's filled database at SS and FF (``eco.tcl``'s view, not sign-off's) reads setup
-19.9 ps on 10 endpoints, the ``cfg_phase`` output at -3.6 ps, and hold -15.9 ps at FF on the six scan inputs
below::

    u_result_arb.reserved[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1535.9 1555.8  -19.9 (VIOLATED)
    cfg_phase (output)                   1750.0 1753.6   -3.6 (VIOLATED)
    u_port2/scan_in[0] (bpp_port)         485.1  469.2  -15.9 (VIOLATED)

Two classes are left that the repair cannot take. Every setup miss starts at one register,
``u_result_arb.pointer[1]``, whose leaf is delayed by two buffers (96 ps at SS) for the partition's latest
register, into the arbiter's reservations through 25 cells. Its output net would not take a buffer
(``RSZ-0075 makeBufferedNet failed``). The hold misses are the scan inputs into the partitions
(``port2_scan_in[0]`` to ``u_port2/scan_in[0]``, -15.6 ps at FF). The partition's pin needs 74.9 ps of hold at
FF, since its first scan register is clocked about 130 ps inside, and the path has only 16.6 ps of setup at SS
with the 480 ps input budget, so a buffer for hold breaks setup. The setup misses come from skew inside the
west end's tree, where the capturing leaf has no delay buffer. The hold misses come from the budget's reference,
the top's registers, which reach the clock about 45 ps ahead of the partitions' registers at FF (top mean
409.9 ps, partition pins 337.1 ps plus 103.6 to 134.8 ps inside, the tree stage's clock report and the
partition's fast view), so the partition's pin needs delay that the budget's setup side does not leave.

The first round ran ``eco.tcl`` of ``2ff6247``. The second round ran that of ``8a95939``, which repairs hold in
the functional mode before the scan-free pass, and was started by hand on the first round's database (the
first try of the second round, with the older order, was stopped in its detailed route). A build from an empty
folder runs both rounds with ``8a95939``.

Sign-off on the ECO database
----------------------------

``signoff run signoff/antalya_bpp.toml --out build/signoff_top_full -j 8 --record`` on ``build/top/final``
(the second round's database and its GDS), configuration of ``8a95939``, 84 minutes::

    OPEN  slack        36 of 39 items passed
            fail setup/func/SS: -0.019921 ns, u_result_arb.pointer[1]$_SDFFE_PP1P_/QN to u_result_arb.reserved[2]$_SDFF_PP0_/D; 10 of 17966 endpoints miss
            fail hold/func/FF: -0.017516 ns, port2_scan_in[0] to u_port2/scan_in[0]; 6 of 17956 endpoints miss
            fail hold/shift/FF: -0.017516 ns, port2_scan_in[0] to u_port2/scan_in[0]; 6 of 15897 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 64.708 ps (at most 60), u_band0.bus_port_west[1]$_SDFF_PP0_/CLK; 1 of 5184 pins over
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row antalya_bpp:electrical: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row antalya_bpp:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row antalya_bpp:drc: remove the row
            note: the deck ran on 300 of the die's 1498 windows; --seed draws others
    OPEN  lvs          6 of 7 items passed (the tool: wells item, 976 n-wells)
    FAIL  record       0 of 1 items passed (18 figures written to runs/signoff.csv)
    PASS  size, design, structure, equiv, crossings, coverage, bench, gatesim, rtl, grid, placement, mutants,
          macros, parasitics, corners, power, exceptions, constrained, sdc, ir, levels, goals
    SIGNOFF FAIL antalya_bpp (not signed off): 23 passed; failed: routing, drc, electrical, record; open: lvs, slack, clocks

Against the run before any ECO, setup went from -36.6 ps on 16 endpoints to -19.9 ps on 10, hold at FF from
-93.2 ps on 111 to -17.5 ps on 6, hold at TT and SS is met (+8.8 and +19.8 ps), the 185 slew and one load
violations are gone, and so are the 27 routing and 9 DRC markers beside the spine. The four failed groups
fail only on their own pending rows, which are removed. The clock-pin slew is now one core leaf pin in the
west end at TT. The figures recorded: setup -19.9 ps, hold -17.5 ps, 108.7 mW (94.8 mW of it in the memories),
IR drop 1.03%, 13,321 synthesized cells, 743,229 um of wire, clock arrival at SS 596.6 ps (core) and 321.3 ps
(cfg) by the run's own measure, skew 82.9 ps.

Layout
------

The second round's filled database, drawn by ``final_image.tcl`` (``detours.py`` on its DEF: 0 of 28,788
nets detoured)::

    detours: 0 of 28788 nets detoured, 0 of 721558 um of wire

Its picture has since been replaced by that of round 6 (section Sixth ECO round and its sign-off).

Own checks
----------

``make -k checks-flat checks-capture checks-clock checks-utilization checks-slvt checks-gds`` on the whole run
(``b4c3475``); the hand-off views of the top were not written from this database, so ``checks-handoff`` was not
run::

    FIGURE flat_setup_wns_func_SS_ps -19.92 FAIL
    FIGURE flat_hold_wns_func_FF_ps -1.67 FAIL
    FIGURE flat_hold_wns_shift_FF_ps -1.67 FAIL
    FIGURE capture_band_port3_SS_ps 28.91 PASS
    FIGURE clk_port_insertion_port6_SS_ps 168.37 PASS
    FIGURE clk_core_insertion_SS_ps 706.37 FAIL
    FIGURE clk_core_skew_SS_ps 89.89 PASS
    FIGURE clk_cfg_insertion_SS_ps 380.80 PASS
    FIGURE utilization_bpp_port_pct 65.96 FAIL
    FIGURE slvt_share_design_pct 1.49 PASS
    FIGURE gds_bpp_port_layers_differing 0.00 PASS

Flat, the scan-input hold misses of the sign-off run are gone, since the partition's own first scan register
is timed instead of its model's pin. The flat hold miss is ``u_port4/u_window/buf_wdata[123]`` into
``u_buf4.u_macro`` (-1.7 ps at FF), against the memory's 50 ps hold time from its typical-only model. The
core insertion reads 706.4 ps against the tree stage's 640.5 ps, which estimated every net but the spine's;
the skew of 89.9 ps meets 100 ps, and its pending row is removed.

DRC draws
---------

Two further draws of the DRC deck on the same database and GDS, ``signoff run signoff/antalya_bpp.toml --only
drc --seed 2`` and ``--seed 3`` (``build/signoff_top_drc_seed2`` and ``seed3``, 4 cores each, about 73 minutes
each beside the own checks), both passed on 300 of the 1,498 windows::

    PASS  drc          3 of 3 items passed, 4342 s
            note: the deck ran on 300 of the die's 1498 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 4435 s

With the whole run's draw that makes three draws of 300 windows without a judged marker. How many distinct
windows the three draws cover together was not worked out, since the runs do not list their windows' places.

Third and fourth ECO rounds
---------------------------

A session on the second round's filled database (``eco.tcl``'s view at SS and FF) gave the two causes.

Setup. The failing paths all start on ``u_result_arb.pointer[0]`` and ``pointer[1]``, whose leaf
(``clkbuf_leaf_19_clk_core_band_0``) the tree delayed by two buffers to 706 ps at SS, while the leaves that
capture them (``leaf_18``, ``leaf_20``, ``leaf_21``) have none and sit at about 652 ps. The pointer registers
form a loop among themselves (``pointer[1]`` to ``pointer[1]``, +27.8 ps) that the leaf's delay does not
touch, so the skew between the leaves, not the 25-cell path, is what fails::

    leaf    register                          capture setup  launch setup  launch hold FF
    19      u_result_arb.pointer[1]              +27.8 ps       -19.9 ps       +42.2 ps
    19      u_result_arb.grant_port[0]           +55.0 ps      +716.2 ps       +13.6 ps
    18      u_result_arb.reserved[2]             -19.9 ps      +527.0 ps       +14.2 ps
    18      u_result_arb.landing_busy[3]          -3.5 ps      +518.7 ps       +28.8 ps

``eco.tcl`` now edits the tree's leaves before its repair. A leaf whose registers launch failing paths gives
up the delay buffer next to its own buffer, if paths from other leaves into its registers keep 10 ps of setup
and its paths into other leaves' data inputs keep 8 ps of hold at FF. A leaf whose registers capture failing
paths takes delay buffers ahead of its buffer, under the same kind of test. A register or memory whose clock
pin passes 65 ps of slew at SS gets a buffer of its own beside the pin; that is ``u_band0.bus_port_west[1]``,
hung on a branch net 61 um from its buffer (73.8 ps at SS, 64.7 ps at TT in sign-off).

Hold. The six scan inputs into the partitions need 98.5 ps of path at FF for the partition pin's hold
(74.9 ps after a pin clock that arrives 14 ps after the budget's reference at FF), and setup at SS allowed
220 ps under the 480 ps budget. The path's buffers are 2.6 times slower at SS than at FF (202 against
81 ps), so no buffer meets both; even wire, at about 1.1 times, would not. For rounds 3 to 5 the
functional-mode budget of the core-side scan inputs, which carry nothing in that mode, was 400 ps, as the
stream's is; sign-off then rejected it (below).

Round 3 ran the capture rule (with hold judged on every input of the capturing registers in a first try,
which left both leaves alone, then on their data inputs only) and the clock-pin buffer. Round 4 ran the
launch rule as well (``5b24cf7``)::

    eco: leaf clkbuf_leaf_18_clk_core_band_0, capture setup -19.9 ps, launch setup 242.5 ps, capture hold at FF 26.0 ps, 1 delay buffers
    eco: leaf clkbuf_leaf_21_clk_core_band_0, capture setup -7.8 ps, launch setup 103.0 ps, capture hold at FF 33.8 ps, 1 delay buffers
    eco: u_band0.bus_port_west[1]$_SDFF_PP0_/CLK at 73.8 ps of clock slew at SS gets a buffer of its own
    eco: leaf clkbuf_leaf_19_clk_core_band_0 launches failing paths, clk_delay_clkbuf_leaf_19_clk_core_band_0_100 of 26.8 ps at SS, setup in from other leaves 1000000.0 ps, hold out at FF 44.1 ps, removed

In round 4 the launch rule found no path from another leaf among the 200 worst into each of the leaf's
registers, so its setup test passed on no figure (the line now prints ``none``); the session's timing after
the edit showed no new miss (setup -3.2 ps, the ``cfg_phase`` output only, hold met but the scan path
below). The figures, at SS and FF in the functional mode with 5% derates::

    stage                    setup at SS              hold at FF               route
    ECO round 3, before      -19.9 ps, 11 failing     -15.9 ps, 6 failing
    ECO round 3, edited      -17.9 ps, 9 failing      -15.9 ps, 7 failing      2 delay buffers, 1 clock-pin buffer
    ECO round 3, repaired    -3.6 ps, 1 failing       +10.7 ps                 24 hold buffers
    ECO round 3, filled      -16.2 ps                 -4.2 ps, 1 failing       0 violations, 16 min
    ECO round 4, edited      -3.2 ps, 1 failing       -4.2 ps, 1 failing       1 delay buffer removed
    ECO round 4, repaired    -3.2 ps, 1 failing       +10.3 ps                 21 hold buffers
    ECO round 4, filled      0.0 ps                   +5.1 ps                  0 violations, 16 min

After round 3 the misses were the same launches into the next leaf (``pointer[1]`` to ``outstanding[7]``,
-16.2 ps), which is why the launch rule was written. Round 3's hold miss was a scan path
(``u_regs.stat_west[5]`` to ``stat_west[52]/SI``, -4.2 ps) that its repair had left at +10.7 ps: between
the repair's view and the routed database the clock nets are routed again, and hold moved by up to 15 ps.
The one setup miss left in ``eco.tcl``'s view, ``cfg_phase`` at -3.1 ps, passes in sign-off, whose reference
register for the budget differs.

Sign-off of round 4 and the scan-input budget
---------------------------------------------

``signoff run signoff/antalya_bpp.toml --out build/signoff_top_full -j 8 --record`` on round 4's database and
GDS (configuration of ``5b24cf7``, 84 minutes) passed setup and hold in every mode and corner (setup
+12.2 ps, hold +6.4 ps) and every clock-pin slew, and failed on the scan-input budget and two slew pins::

    FAIL  sdc          29 of 30 items passed, 4746 s
            fail input_delay/func: port0_scan_in[0], port1_scan_in[0], port2_scan_in[0] and 6 more: [0, 0.4] ns against the mean clock arrival at SS (min at most 0, max at least 0.48)
    FAIL  electrical   7 of 13 items passed, 3472 s
            fail slew/func/SS: 3 pins over; worst place8448/A 0.3669 ns (at most 0.32), u_band2.tmpl_data[4]$_DFF_P_/D 0.3605 ns (at most 0.32)
    FAIL  slack        39 of 40 items passed, 3473 s
            fail pending/*: nothing fails under the pending row antalya_bpp:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 4745 s
            fail pending/*: nothing fails under the pending row antalya_bpp:clocks: remove the row
    SIGNOFF FAIL antalya_bpp (not signed off): 24 passed; failed: slack, clocks, electrical, sdc; open: lvs

A port with no budget of its own in the limits must keep at least half its clock's period outside the
block, so the 400 ps budget was a relaxed target, and it is 480 ps again (``3bbab88``). The scan-input hold
that it bought is open once more. Flat over both levels (``make checks-flat`` on this run, into
``build/checks_eco4``) the functional and shift setup and the SS hold passed, and hold at FF missed by 0.6 ps
on ``u_port4/u_window/buf_wdata[185]`` into ``u_buf4.u_macro``.

Memory inputs. On the second round's database the top's view through the partition's model read +7.0 ps on
``u_port4/buf_wdata[123]`` into ``u_buf4``, and the flat script read -1.7 ps on the same path: the partition's
clock-to-output arc in its fast model is 178.7 ps, against 167.1 ps through its own netlist and parasitics.
The cause of the difference in the model was not found. ``eco.tcl`` now holds 10 ps more hold at the memories'
clock pins than the constraints, which found 14 memory pins under the new margin in round 5 (on round 4's
database) and repaired them; round 5 filled at 0.0 ps at SS. Its sign-off run (``build/signoff_top_eco5``,
started beside round 4's and stopped once the budget was found wrong) had passed electrical and slack (with the
400 ps budget) when it was stopped.

The electrical repair keeps 20% of slew in hand from round 6 on, since round 4's route left the two nets above
over a limit that the repair had met with 10%.

Sixth ECO round and its sign-off
--------------------------------

Round 6 ran ``eco.tcl`` of ``3bbab88`` on round 5's database, with the scan-input budget at 480 ps again. The
hold buffers of rounds 4 and 5 left the scan inputs 42.9 ps short of setup at SS; the repair resized and
moved to lower threshold 68 cells on those paths rather than remove the buffers, met setup and left hold short
on two of them. Its electrical repair with 20% in hand found 39 slew violations and buffered them::

    stage                    setup at SS              hold at FF               route
    ECO round 5, filled      0.0 ps                   not read                 0 violations
    ECO round 6, before      -42.9 ps, 9 failing      +11.2 ps                 39 slew violations at 20% in hand
    ECO round 6, repaired    -5.2 ps, 1 failing       -9.3 ps, 2 failing       176 hold buffers
    ECO round 6, filled      0.0 ps                   -9.1 ps, 2 failing       0 violations, 18 min

The misses in ``eco.tcl``'s view of the filled database are ``u_port2/scan_in[0]`` (-9.1 ps) and
``u_port3/scan_in[0]`` (-5.7 ps) at FF, and ``cfg_phase`` (-2.3 ps at SS), which sign-off reads against another
reference register.

``signoff run signoff/antalya_bpp.toml --out build/signoff_top_full -j 8 --record`` on round 6's database and
GDS (configuration of ``3bbab88``, 89 minutes)::

    OPEN  slack        37 of 39 items passed, 3000 s
            fail hold/func/FF: -0.009363 ns (at least 0), port2_scan_in[0] to u_port2/scan_in[0]; 2 of 17956 endpoints miss, by 0.01536 ns in all
            fail hold/shift/FF: -0.009363 ns (at least 0), port2_scan_in[0] to u_port2/scan_in[0]; 2 of 15897 endpoints miss, by 0.01536 ns in all
    OPEN  lvs          6 of 7 items passed (the tool: wells item, 976 n-wells)
    PASS  lock, size, structure, design, equiv, bench, coverage, gatesim, rtl, mutants, crossings, power,
          parasitics, electrical, corners, grid, drc, exceptions, clocks, constrained, sdc, ir, placement, macros,
          routing, levels, goals
    SIGNOFF OPEN antalya_bpp (not signed off): 27 passed; open: lvs, slack

Against round 2's run, setup went from -19.9 ps on 10 endpoints to +4.4 ps, hold at FF from -17.5 ps on 6
endpoints to -9.4 ps on 2, the clock-pin slew item passes, and ``sdc`` passes with the 480 ps budget. The DRC
deck ran on 300 of the 1,498 windows again. Recorded figures: setup +4.4 ps, hold -9.4 ps, 108.7 mW, IR drop
1.03%, cell area 3,690.5 um2 (3,656.2 on round 4), 743,720 um of wire.

Own checks
~~~~~~~~~~

``make -k checks`` with the scripts of ``3bbab88`` on this run, 2 threads, then ``make checks-handoff`` again
once the run had written its report (the first pass found no report and failed), with
``checks/handoff_sources.tcl`` now reading the configuration's ``$final``; with a changed LEF in a copy of the
top's hand-off folder it fails (``handoff_antalya_bpp_stale_files 1.00 FAIL``)::

    FIGURE flat_setup_wns_func_SS_ps -18.41 FAIL
    FIGURE flat_hold_wns_func_FF_ps 2.20 PASS
    FIGURE flat_setup_wns_shift_SS_ps 235.54 PASS
    FIGURE flat_hold_wns_shift_FF_ps 2.20 PASS
    FIGURE capture_band_port3_SS_ps 28.91 PASS
    FIGURE capture_band_port5_FF_ps 16.44 PASS
    FIGURE clk_port_insertion_port0_SS_ps 168.37 PASS
    FIGURE clk_core_insertion_SS_ps 713.64 FAIL
    FIGURE clk_core_skew_SS_ps 99.15 PASS
    FIGURE clk_cfg_insertion_SS_ps 378.53 PASS
    FIGURE utilization_bpp_port_pct 65.96 FAIL
    FIGURE slvt_share_design_pct 1.48 PASS
    FIGURE gds_bpp_port_layers_differing 0.00 PASS
    FIGURE handoff_antalya_bpp_stale_files 0.00 PASS
    FIGURE routing_layer_antalya_bpp 7.00 PASS

Flat, the memory inputs now keep +2.2 ps of hold at FF (-0.6 ps on round 4), and the one miss is functional
setup on the partitions' core-chain scan inputs (``port7_scan_in[0]`` into ``u_port7/u_window/stat_overflow[15]``
through the partition's own 102.6 ps hold buffer, -18.4 ps at SS, TNS -129.2 ps), the paths that sign-off reads
as a hold miss through the partition's model: the model's pin constraints carry none of the 5% derates of the
partition's inner clock and data paths, so the two views put the same narrow window in different places. The
latest ``clk_core`` sink is now ``u_regs.stat_west[45]`` at 713.6 ps, on a leaf that the ECO's capture rule
delayed, against 706.4 ps before; skew is 99.2 ps. ``make verify-shift`` on the final database shifts all 19
chains (``SHIFT PASS``), and ``make handoff`` wrote the top's views from it.

``make -k checks-selftest`` first stopped on a missing input, the partition's LEF from before its ECO
(``build/port/views/bpp_port.lef``), which no target of ``make signoff`` wrote; it is now a prerequisite
(``e570c5b``). Run again with a planted copy of the handed-off LEF in its place, every one of its 14 planted
faults was caught on inputs that otherwise pass (design rules, SLVT, utilization, channel, capture band, clock
skew, flat load and missing parasitics, GDS layers and a changed hand-off view), and it ended with status 0.

Seventh ECO round: the scan inputs
----------------------------------

A session on round 6's filled database with one corner at a time showed where the scan-input window goes. The
input budget counts from a top register through ``-reference_pin``, and the partition pin's clock comes down the
same spine, but a path from a reference pin gets no credit for the common part of the two clock paths, so the
5% derates on the shared spine count in full. The reference register differs by corner (``u_result_arb``'s chunk
register at 663.9 ps late at SS, ``u_band4.tmpl_data[26]`` at 388.9 ps early at FF), and at FF the partition's
pin is reached at 400.8 ps late, where its model asks 74.9 ps of hold::

    port2_scan_in[0] to u_port2/scan_in[0]        SS setup          FF hold
    data path, 8 buffers                          204.7 ps          86.4 ps
    slack                                         +7.6 ps           -9.4 ps

With one corner a session, as sign-off times, no delay of that path met both sides (7.6 - 9.4 = -1.8 ps). In
``eco.tcl``'s session with both corners loaded the window was 1.5 ps on port 2 and 5.4 ps on port 3. A path of small RVT buffers takes 2.6 times its FF
delay at SS, because the SS slews are larger as well. Large buffers, whose delay is mostly the charge of their
own output, change least between the corners. Swapping the path's cells one at a time among BUFx2 to BUFx24 in
SLVT, LVT and RVT (36 masters), in that session, widened port 2's window to 20 ps. A set that had the platform's
barred ``xp`` hold buffers in place of BUFx16f and BUFx24 reached 13.4 ps. ``eco.tcl`` now does that swap on the eight paths
into ``u_portN/scan_in[0]`` before its repair, for the larger worst of setup at SS and hold at FF, and holds the
cells and their nets through the repair (``bc5a89b``). Round 7 ran it on round 6's database::

    eco: u_port2/scan_in[0], 8 buffers sized, setup 10.6 ps, hold -9.1 ps before, setup 10.2 ps, hold 9.8 ps after
    eco: u_port3/scan_in[0], 8 buffers sized, setup 11.1 ps, hold -5.7 ps before, setup 13.1 ps, hold 13.5 ps after
    eco: u_port7/scan_in[0], 7 buffers sized, setup 7.4 ps, hold 6.9 ps before, setup 19.7 ps, hold 19.0 ps after

    stage                    setup at SS              hold at FF               route
    ECO round 7, before      -2.3 ps, 1 failing       -9.1 ps, 2 failing       0 slew violations
    ECO round 7, sized       -2.3 ps, 1 failing       +10.2 ps                 62 buffers on the 8 paths
    ECO round 7, filled      -4.1 ps, 1 failing       +7.2 ps                  0 violations

After the route the ECO's view reads the scan inputs at +9.7 ps setup and +7.7 ps hold on port 2 and at least
+11.4 ps both ways on the others. The one setup miss in that view, ``cfg_phase`` at -4.1 ps, is a fault of the
view: in a session with SS alone the same output reads +51.6 ps. With both corners loaded, the divided clock takes
the slow corner's latency up to its divider at the fast corner as well, so the budget's reference for
``clk_cfg`` moves. This is why no round ever passed its database through.

``signoff run signoff/antalya_bpp.toml --out build/signoff_top_full -j 8 --record`` on round 7's database and GDS
(configuration of ``bc5a89b``, 69 minutes) passed every setup and hold item, and failed only on the pending row
that now had nothing under it::

    FAIL  slack        39 of 40 items passed, 2378 s
            fail pending/*: nothing fails under the pending row antalya_bpp:slack: remove the row
    OPEN  lvs          6 of 7 items passed (the tool: wells item, 976 n-wells)
    SIGNOFF FAIL antalya_bpp (not signed off): 27 passed; failed: slack; open: lvs

The row was removed (``2a54a5e``), and the whole run again on the same database, with 6 threads
(``build/signoff_top_rec``, recorded in ``runs/signoff.csv``), gives::

    PASS  slack        39 of 39 items passed, 1696 s
    OPEN  lvs          6 of 7 items passed, 4110 s
            fail wells: 976 n-wells reach no tap (fill every row) [open: tool: ...]
    PASS  lock, size, structure, design, equiv, bench, coverage, gatesim, rtl, mutants, crossings, power,
          parasitics, electrical, corners, grid, drc, exceptions, clocks, constrained, sdc, ir, placement, macros,
          routing, levels, goals
    SIGNOFF OPEN antalya_bpp (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The run took 75 minutes. Its worst paths, from the run's report::

    setup/func/SS         +0.007121 ns  port2_scan_in[0] to u_port2/scan_in[0]
    output_setup/func/SS  +0.051649 ns  u_clkrst.cfg_phase$_SDFF_PN0_/QN to cfg_phase
    hold/func/SS          +0.027714 ns  u_result_arb.g_entry[1].g_chunk[0].chunk[31]$_DFF_P_/QN to ...chunk[23]$_DFF_P_/SI
    hold/func/FF          +0.007193 ns  u_band0.stat_value[5]$_SDFF_PN0_/QN to u_band0.stat_value[10]$_SDFF_PN0_/SI
    hold/shift/FF         +0.007193 ns  the same path

Round 7's global route, ahead of its detailed route, had no overflow on any layer (total 0, 9.51% of the
resources used), and the detailed route ended with 0 violations.

Setup is +7.1 ps (``port2_scan_in[0]``, was +4.4 ps), hold +7.2 ps at FF (was -9.4 ps on
2 endpoints), and the worst shift and functional hold both lie inside the top (``u_band0.stat_value``).
Power is 108.7 mW, IR drop 1.03%, cell area 3,707.5 um2 (3,690.5 on round 6), wire 743,772 um. A rerun of ``lvs``
alone on round 6 (``build/signoff_top_lvs2``) gave the same 976 wells.

Flat over both levels
~~~~~~~~~~~~~~~~~~~~~

The flat script times the same paths against another reference. Its ``at_mean_arrival`` takes the mean over
every register of both levels, and the partitions' registers come later than the top's, so the reference is a
partition register (``u_port3``'s cache row at 671.1 ps at SS, a ``u_port6`` register at 414.2 ps at FF). The
means on round 6::

    mean clk_core arrival           SS          FF
    top's registers (sign-off)      598.3 ps    435.4 ps
    both levels (flat)              606.2 ps    461.7 ps

The top's registers lead the whole block by 7.9 ps at SS and by 26.3 ps at FF. The top's delay buffers are small
RVT cells, and the partition's tree is SLVT BUFx16f, which speeds up less from SS to FF. The flat view therefore
shifts each scan input's window by about -26 ps of setup and +18 ps of hold against the model's view (port 2 on
round 6: -15.7 ps and +8.8 ps flat, +10.6 ps and -9.4 ps through the model), and no sizing of the path meets both
views on port 2. The sizing follows sign-off's view. The cause is the top's tree, whose delay cells do not follow
the partition's between corners. A tree whose top delay is built from the partition's own clock buffers would
remove it, and needs a rebuild from the tree stage, which has not been run.

``make -k CHECKS_THREADS=3 checks`` with the scripts of ``2a54a5e`` on the first run's netlist and parasitics
(the database of both runs)::

    FIGURE flat_setup_wns_func_SS_ps -15.31 FAIL
    FIGURE flat_setup_tns_func_SS_ps -78.40 FAIL
    FIGURE flat_hold_wns_func_FF_ps 5.08 PASS
    FIGURE flat_setup_wns_shift_SS_ps 235.54 PASS
    FIGURE flat_hold_wns_shift_FF_ps 5.08 PASS
    FIGURE capture_band_port3_SS_ps 28.91 PASS
    FIGURE capture_band_port5_FF_ps 16.44 PASS
    FIGURE clk_port_insertion_port0_SS_ps 168.37 PASS
    FIGURE clk_core_insertion_SS_ps 712.84 FAIL
    FIGURE clk_core_skew_SS_ps 95.24 PASS
    FIGURE clk_cfg_insertion_SS_ps 383.71 PASS
    FIGURE utilization_bpp_port_pct 65.96 FAIL
    FIGURE slvt_share_design_pct 1.50 PASS
    FIGURE gds_bpp_port_layers_differing 0.00 PASS
    FIGURE handoff_antalya_bpp_stale_files 0.00 PASS

Flat functional setup went from -18.4 ps (TNS -129.2 ps) to -15.3 ps (TNS -78.4 ps), on the same scan inputs,
and flat hold at FF from +2.2 to +5.1 ps. The sized buffers raise the top's SLVT share from 0.16% to 0.40%.
``clk_core`` reaches the top's registers at 617.6 to 712.8 ps, the memories at 642.6 to 697.1 ps and the
partitions' registers at 646.3 to 702.9 ps; skew is 95.2 ps. ``make verify-shift`` on the final database shifts
all 19 chains (``SHIFT PASS``), and ``make handoff`` wrote the top's views from it.

DRC draws on round 7
~~~~~~~~~~~~~~~~~~~~

Two further draws of the deck on round 7's database and GDS, ``signoff run signoff/antalya_bpp.toml --only drc
--seed 4`` and ``--seed 5`` (``build/signoff_top_drc7_seed4`` and ``seed5``, 4 threads each, 74 minutes each), both
passed on 300 of the 1,498 windows::

    PASS  drc          3 of 3 items passed, 4411 s
    PASS  drc          3 of 3 items passed, 4467 s

The runs number their windows from 0 in each draw, so the windows' places were read from the clipped GDS files, as
the centre of the smallest extent of any layer in each. That key gives 297, 296 and 295 places for the three
draws of 300 (the whole run's and these two), since a few windows share it, and 546 places for the three
together. About 550 of the 1,498 windows have therefore been judged on the final top, an estimate, without a
marker.

Layout
~~~~~~

Round 7's filled database, drawn by ``final_image.tcl`` (0 detoured nets):

.. image:: antalya_bpp_eco_final.png
