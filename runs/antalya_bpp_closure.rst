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
