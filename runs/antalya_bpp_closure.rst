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

.. image:: antalya_bpp_eco_final.png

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
