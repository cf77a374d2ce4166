bpp_port from placement to routing
==================================

These runs take the placed partition (``runs/bpp_port_place.rst``) through scan stitching
(``stitch.tcl``), the clock trees and timing repair (``cts.tcl``), global route (``grt.tcl``) and
detailed route (``drt.tcl``), on 8 threads or fewer. Timing is given at SS and FF with the 5%
derates and the specification's uncertainties, after the tree with propagated clocks. Insertion
is the latest (SS) or earliest (FF) clock arrival at a clock's registers, clock gates aside, and
counts the 69 ps that the SDC's BUFx2 driving cell takes at the ``clk_core`` pin.

Scan chains
-----------

Chain 0 takes the ``clk_core`` scan flops and chain 1 the ``clk_port`` ones, in a serpentine of
2.7 um strips that starts at the flop nearest ``scan_in[i]`` and ends at the one nearest
``scan_out[i]``. The ten two-flop synchronizers are found by their timed paths from the other clock,
and each first stage is stitched right ahead of its own second stage, so that no chain leaves a
synchronizer from its first stage. No chain crosses a clock, so no lockup latch is needed::

    chain 0 on clk_core: 4258 flops, 6355 um between flops
    chain 1 on clk_port: 2332 flops, 2957 um between flops
    scan chain 0: 4258 flops, scan_out parity 0
    scan chain 1: 2332 flops, scan_out parity 0

``build/port/stitch/scan_chains.txt`` and, from the final database, ``build/port/final/scan_chains.txt``
list each chain in shift order, one flop a line with the parity of the inversions between
``scan_in[i]`` and its SI. SDFH has only QN, so the parity alternates along a chain and a flop holds
the bit shifted in XOR its parity. The trace stops with an error on the unstitched placement
(``chain 0: scan_in[0] reaches 0 scan inputs or outputs after 0 flops``), and the floorplan and scan
check passes on the stitched database with 4,258 flops on ``scan_in[0]`` and 2,332 on ``scan_in[1]``.

Clock trees
-----------

The tree builder was run on the stitched database with clock wires at the M5 resistance. The
first tree, on the RTL's ICGx1 in RVT and BUFx24 alone, had seven stages on the slowest path: a
three-level trunk to the clock gates, the gate, and a three-level branch below it.

=================================================  ==================  ==================
tree                                               clk_core, SS (ps)   clk_port, SS (ps)
=================================================  ==================  ==================
ICGx1 RVT, BUFx24                                  331.6 to 368.7      238.2 to 251.1
ICGx4 LVT, BUFx12f and BUFx16f, clusters of 30     284.1 to 310.4      187.4 to 208.3
own tree: root, trunk, gate, spine, leaves         210.9 to 300.3      186.8 to 234.2
=================================================  ==================  ==================

The second row is kept in ``cts.tcl``. The gate's delay rises steeply with its input slew (106 ps
behind a root that drives 37 loads, 28 ps in the built tree), which is what spread the hand-built
trees over 70 to 90 ps. The kept tree gives::

    clk_core insertion, late: 284.1 to 310.4 ps, mean 295.0 ps, over 4260 registers
    clk_core insertion, early: 136.9 to 152.8 ps, mean 144.2 ps, over 4260 registers
    clk_port insertion, late: 187.4 to 208.3 ps, mean 201.1 ps, over 2337 registers
    capture band, slow, setup: 32.2 ps (arrival less clock delay 757.6 to 789.8 ps)
    capture band, slow, hold: 29.3 ps (arrival less clock delay 164.7 to 194.0 ps)
    capture band, fast, setup: 17.8 ps (arrival less clock delay 812.6 to 830.5 ps)
    capture band, fast, hold: 18.6 ps (arrival less clock delay 233.6 to 252.2 ps)

The forwarded clock stays under its 300 ps and the capture band under its 80 ps. ``clk_core``
misses its fixed target of 150 ps within 25 ps at SS: it arrives 26 ps wide, but about 145 ps
late, of which 69 ps is the SDC's driving cell at the pin.

Hold repair
-----------

``repair_timing -hold`` with an 8 ps margin, with ``scan_en`` and ``test_mode`` left free so that
the chains' links are timed, found 5,266 endpoints and mended all but the burst buffer's read
data. Each ``buf_rdata`` bit feeds the six cache rows, and its inputs count from the mean clock
arrival, so the rows' late clocks leave them about 40 ps short at SS::

    Startpoint: buf_rdata[8] (input port clocked by clk_core)
    Endpoint: u_fetch/g_cache[5].row[8]$_DFF_P_
                             -37.5   slack (VIOLATED)

The repair inserted nothing on those nets however many passes it ran, and ``insert_buffer``
crashes on them, so ``hold.tcl`` puts an HB2 cell behind each such port buffer by odb. An HB4 cost
144 ps of setup on the same paths. After the tree::

    input hold: 257 hold buffers
    slow setup: worst slack -3.4 ps, total -7.5 ps over 3 failing endpoints
    slow hold: worst slack 18.8 ps, total 0.0 ps over 0 failing endpoints
    fast setup: worst slack 116.2 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack 1.3 ps, total 0.0 ps over 0 failing endpoints
    Design area 5029 um^2 65% utilization.

Global route
------------

Global route on M2 to M5 (clocks on M4 and M5, adjustment 0.25) had no overflow::

    Total           868035        245970           28.34%             0 /  0 /  0

A ``repair_design`` at this stage had not finished its first pass after four minutes and was
taken out, and the router's incremental mode crashed in ``detailed_placement`` on the nets made
by odb, so the route after repair is a second whole one::

    Total           867729        252605           29.11%             0 /  0 /  0
    slow setup: worst slack -0.3 ps, total -0.3 ps over 1 failing endpoints
    slow hold: worst slack 9.9 ps, total 0.0 ps over 0 failing endpoints
    fast setup: worst slack 116.4 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack -3.8 ps, total -117.2 ps over 71 failing endpoints
    Design area 5041 um^2 66% utilization.

Before repair the slow corner had -44.2 ps over 96 endpoints. The fast-corner misses are again
``buf_rdata`` into the cache rows, whose slack moved by up to 12 ps between the two routes.

Second pass of the scripts
--------------------------

The database above was built before three changes that ``stitch.tcl``, ``cts.tcl`` and ``grt.tcl``
now hold. ``buffer_ports`` had left ``scan_en`` and ``test_mode`` without a port buffer, since case
analysis holds them, and ``repair_design`` had left ``scan_en`` driving 6,590 SE pins from its port
(the router's largest net, 6,592 pins). The stitch stage now gives both ports a buffer and runs
``repair_design`` with them free (109 buffers in 3 nets). The input hold margin is 15 ps, and setup
is repaired at global route with a 10 ps margin. That pass was run through global route::

    input hold: 260 hold buffers
    slow setup: worst slack 0.9 ps, total 0.0 ps over 0 failing endpoints
    slow hold: worst slack 11.6 ps, total 0.0 ps over 0 failing endpoints
    fast setup: worst slack 117.2 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack -3.3 ps, total -44.6 ps over 43 failing endpoints
    Design area 5088 um^2 66% utilization.

=============  ==========  ==========  ==========  ==========  ========  ============
run            SS WNS      SS TNS      FF hold     FF hold     overflow  area (um2)
               (ps)        (ps)        WNS (ps)    TNS (ps)
=============  ==========  ==========  ==========  ==========  ========  ============
tree           -3.4        -7.5        +1.3        0           n/a       5,029
global route   -0.3        -0.3        -3.8        -117.2      0         5,041
second pass    +0.9        0           -3.3        -44.6       0         5,088
=============  ==========  ==========  ==========  ==========  ========  ============

Detailed route, final database and views
----------------------------------------

Detailed route of the first database (6 threads, 1 h 31 min) ended clean, and the kit has no
antenna rules::

    [INFO DRT-0199]   Number of violations = 11470.   (first iteration, then 1386, 956, 23, 5, 5)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 146648 um.
    antenna violations: 0 nets

``final.tcl`` fills with FILLER cells of both threshold voltages (95,036), writes
``6_final.odb``, the DEF, netlist and chain list, and extracts parasitics, read back at each
corner. The GDS was streamed with KLayout from the kit's cell GDS, every LEF cell matched::

    Design area 5041 um^2 66% utilization.
    clk_core insertion, late: 257.2 to 286.2 ps, mean 270.1 ps, over 4260 registers
    clk_port insertion, late: 176.8 to 202.7 ps, mean 194.6 ps, over 2337 registers
    capture band, slow, setup: 36.4 ps (arrival less clock delay 765.7 to 802.1 ps)
    capture band, fast, hold: 19.3 ps (arrival less clock delay 237.8 to 257.1 ps)
    slow setup: worst slack 12.4 ps, total 0.0 ps over 0 failing endpoints
    slow hold: worst slack 4.4 ps, total 0.0 ps over 0 failing endpoints
    fast setup: worst slack 123.4 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack -7.9 ps, total -713.2 ps over 303 failing endpoints

The hold misses are once more ``buf_rdata`` through its HB2 cell into the cache rows. The views
were written in one session per corner, without the driving cell, so their insertion counts from
the pin. That is the figure the top's tree is built against:

=========  ============================  ============================  ===============
corner     clk_core, late (ps)           clk_port, late (ps)           capture band
=========  ============================  ============================  ===============
slow       200.1 to 229.1, mean 212.9    141.5 to 167.8, mean 159.6    14.9 ps
typical    153.5 to 177.5, mean 163.9    107.3 to 128.9, mean 121.3    11.8 ps
fast       127.0 to 149.0, mean 136.6    87.8 to 107.7, mean 100.2     10.1 ps
=========  ============================  ============================  ===============

``clk_core`` thus comes in about 63 ps over its 150 ps target at SS, within 29 ps across the
registers. The capture band (setup side) is within 80 ps at every corner and the forwarded clock
within 300 ps.

Not finished
------------

The routed database is that of the first pass, and the second pass of the scripts has not been
routed. Its nets behind the input hold cells were renamed in the final database, because the
cells and nets had shared names, which the sign-off's Verilog reader refuses (``hold.tcl`` now
names them apart). The whole sign-off run was started on that database and had not finished
when this record was written. The picture (``bpp_port_route.png``) shows M2 to M5 of the GDS.

ECO
---

The whole sign-off run of the routed partition failed only its electrical check, on the slew of
the ``scan_en`` net, which the first pass of the stitch stage had left as one net of 6,592 pins::

    fail slew/func/SS: 6636 pins over; worst u_fifo/g_entry[0].entry[34]$_DFF_P_/SE 195.4 ns (at most 0.32)

The same failure stood at every corner in both modes. ``eco.tcl`` (``make port-eco``) mends it on
the routed database instead of running the stages again. It reads ``6_final.odb`` with
``scan_en`` and ``test_mode`` free, removes the fillers, gives each of the two ports a BUFx2 port
buffer with ``insert_buffer`` at its pin and runs ``repair_design`` with every other net held by
``dont_touch``. The old cells are locked while the new ones are legalized, the nets whose pins
changed are routed again with the global router's incremental mode and ``detailed_route``, and the
fill goes back in. A database whose two ports already drive one port buffer each, as the committed
stages build it, is copied through unchanged. ``port-gds``, ``port-views`` and ``port-signoff``
follow ``build/port/eco``, and the sign-off configuration names its database and GDS::

    scan_en drives 6591 pins from its port
    test_mode drives 7 pins from its port
    [INFO RSZ-0038] Inserted 152 buffers in 1 nets.
    eco: 154 new cells, 558 cells beside them, 1326 nets to route

Three traps were met on the way. ``repair_design`` first chose BUFx24 for all 127 of its buffers,
and three of them found no gap between the locked cells (``DPL-0036``), so the stage bars the
buffers above BUFx8. The placement status of the old cells must be collected after
``remove_fillers``, because odb hands the fillers' freed records to the new buffers, which were
then locked with the rest and left unlegalized. The first route, with only the 156 changed nets
unrouted, went from 3,327 violations to 682 in two iterations (25 minutes) and then stopped with
``DRT-1231`` on pins of two untouched cells beside new buffers
(``u_fifo/g_entry[5].entry[50]$_DFF_P_/D``, ``u_capture/_522_/B``). The stage therefore also
removes the wires of every cell within 0.5 um of a new cell in its row, and a pin that the router
still reports without access has its net's wire removed before the route is run again.

The route of that version had not finished when this record was written, so slew, slack, DRC and
the sign-off run on the ECO database are still to be recorded here. The copy-through path has not
been run.

Hold repair in the ECO
~~~~~~~~~~~~~~~~~~~~~~

The rebuild from the committed stages ended global route with fast-corner hold at -3.3 ps after
``RSZ-0064``, again on ``buf_rdata`` into the cache rows with the latest clocks. Flat timing at the
top reads hold inside a block 4 to 6 ps worse than the block alone, so ``eco.tcl`` now also repairs
hold on the routed database to a margin of 5 ps at each corner, with ``scan_en`` and ``test_mode``
left free so that the shift paths count. It reads the final parasitics at each corner and only then
the constraints, because the core inputs take their reference register from the clock arrivals, and
sign-off picks that register from the extracted ones. The input and output folders default to
``build/port/final`` and ``build/port/eco`` and are moved with ``PORT_ECO_INPUT`` and
``PORT_ECO_OUTPUT`` (``PORT_ECO_VIEWS`` for the views).

An endpoint reached from an input gets an HB1xp67 at its own pin (``insert_buffer -load_pins``),
provided its setup slack is at least 45 ps, since the cell adds about 32 ps at SS. Each such cell takes
load off the driver that the six cache rows share, which speeds up the other rows, so the insertion
runs in rounds until no input endpoint is left under the margin. Register paths then go to
``repair_timing -hold``. The repair times the new nets without wires, because estimating
parasitics would replace the extracted ones (``EST-0027``). The old cells are locked while the new
ones are legalized, and the routing follows the scan-enable ECO above.

The stage was run on a copy of the first-pass final database, whose parasitics were extracted again
because the file beside it still carried the old names of the nets behind the input hold cells
(``STA-1652`` on 260 nets). On 4 threads::

    eco: fast hold under 5 ps at 94 endpoints from inputs and 4 from registers
    eco: hold round 1, 94 input endpoints, 94 delay cells
    eco: hold round 2, 106 input endpoints, 106 delay cells
    eco: hold round 3, 94 input endpoints, 94 delay cells
    eco: hold round 4, 13 input endpoints, 13 delay cells
    eco: 307 delay cells at input endpoints, 0 endpoints without setup room
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO RSZ-0038] Inserted 152 buffers in 1 nets.
    eco: 465 new cells, 1412 cells beside them, 2617 nets to route

Before the change, timing with ``scan_en`` and ``test_mode`` free and functional timing were the
same at both corners, and the fast-corner hold came within 0.4 ps of the sign-off run's 1.1 ps::

    slow setup: worst slack 7.3 ps, total 0.0 ps over 0 failing endpoints
    slow hold: worst slack 20.0 ps, total 0.0 ps over 0 failing endpoints
    fast setup: worst slack 116.1 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack 0.7 ps, total 0.0 ps over 0 failing endpoints

That run stopped after four rounds with 7 input endpoints still under the margin, and the stage now
allows six. After 6.5 minutes of pin access the detailed route took 20 minutes an iteration, from
7,137 violations to 864 in two. It then stopped with ``DRT-1231`` at the start of the third, on the
same two untouched pins as the scan-enable ECO, and started again without their wires, which
repeats pin access. That attempt had not finished when this record was written, so slack, slew and
DRC after the ECO are still to be recorded, and neither the six-round version nor the copy-through
path has been run.

Third pass: the committed stages, routed
----------------------------------------

``make port-gds`` and ``make port-views`` (6 threads) then ran the committed stages from the tree on the
unchanged placement: ``cts.tcl``, ``grt.tcl``, ``drt.tcl`` (1 h 10 min, from 10,305 violations to 0),
``final.tcl`` and ``eco.tcl``, whose hold repair had work on this database. The final database, as
``final.tcl`` reports it (constraints read ahead of the parasitics)::

    Design area 5088 um^2 66% utilization.
    slow setup: worst slack 11.2 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack -2.0 ps, total -19.0 ps over 24 failing endpoints

With the parasitics read first, as ``eco.tcl`` and sign-off read them, the fast hold of the same database is
+0.9 ps, with 110 input endpoints and 6 register endpoints under the 5 ps margin. The ECO added 343 delay
cells in six rounds and 6 hold buffers, and routed 1,554 nets again (33 minutes, 2,223 violations to 0)::

    eco: 343 delay cells at input endpoints, 0 endpoints without setup room
    eco: 349 new cells, 959 cells beside them, 1554 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    slew violations: 0, capacitance violations: 0
    slow setup: worst slack 5.5 ps, total 0.0 ps over 0 failing endpoints
    slow hold: worst slack 23.2 ps, total 0.0 ps over 0 failing endpoints
    fast setup: worst slack 116.8 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack 0.1 ps, total 0.0 ps over 0 failing endpoints
    eco: fast hold under 5 ps at 7 endpoints from inputs and 0 from registers

Before the route the repair had every endpoint at 5.0 ps or more, but it timed the new nets without
wires, and the routed wires took up to 4.9 ps of it back, so 7 input endpoints end under the margin
though none fails. The stage ran twice, because ``eco.tcl`` changed while the first run was routing;
the two runs printed the same figures and streamed GDS files of the same size (48,189,710 bytes), and the
second run's database is the one signed off. The views, one corner a session from the ECO database:

=========  ============================  ============================  ===============  ==============
corner     clk_core, late (ps)           clk_port, late (ps)           capture band     worst hold
=========  ============================  ============================  ===============  ==============
slow       201.3 to 228.5, mean 214.1    141.8 to 168.6, mean 159.7    13.8 ps          +11.7 ps
typical    154.2 to 176.8, mean 164.9    107.4 to 129.3, mean 121.4    10.9 ps          +2.5 ps
fast       127.7 to 148.3, mean 137.5    87.9 to 108.0, mean 100.3     9.3 ps           -4.3 ps
=========  ============================  ============================  ===============  ==============

The views' sessions read the SDC without the driving cell, so their input budgets start at the pin and
their hold figures differ from the block's own (a view's figure is not a sign-off figure). ``clk_core``
stays 64 ps over its 150 ps target at SS. Two weaknesses of the stages stand. ``repair_input_hold`` in
``hold.tcl`` hands ``find_timing_paths -slack_max`` a margin converted to seconds, where the command takes
picoseconds, so its 15 ps margin acts as about 0 ps and the ECO does the work. ``final.tcl`` reads the
constraints ahead of the parasitics, which picks another reference register for the core inputs than
sign-off does and reports the fast hold about 3 ps low. Both change the stages and so the database, and are
left for the next rebuild of the partition.

The whole sign-off run on this ECO database (``build/signoff_port_full``, 4 threads, 41 minutes) passed 24
checks. Slack failed on two endpoints, and electrical and record failed only because their rows were still in
``signoff/pending`` with nothing failing under them::

    fail hold/func/FF: -0.000363 ns (at least 0), buf_rdata[28] to u_fetch/g_cache[5].row[28]$_DFF_P_/D; 2 of 13217 endpoints miss, by 0.000493 ns in all
    fail hold/shift/FF: -0.000363 ns (at least 0), buf_rdata[28] to u_fetch/g_cache[5].row[28]$_DFF_P_/D; 2 of 13216 endpoints miss, by 0.000493 ns in all
    PASS  drc          3 of 3 items passed, 2379 s
    PASS  ir           2 of 2 items passed, 2081 s
    PASS  mutants      2 of 2 items passed, 2479 s

A trial of the stage that repaired the input endpoints to twice the margin (10 ps), run into a folder of its
own, added 995 delay cells and left 17 endpoints without setup room. After the route of its 3,498 nets hold
met the margin (+5.3 ps at FF), but setup at SS fell to -57.6 ps over 77 endpoints, since the setup room of
each endpoint was judged before its new wires existed::

    slow setup: worst slack -57.6 ps, total -1410.9 ps over 77 failing endpoints
    fast hold: worst slack 5.3 ps, total 0.0 ps over 0 failing endpoints

That trial was dropped and the stage stays as it built the signed-off database. The next repair of the two
endpoints needs the setup room judged on routed wires, for example a second round on the ECO database
that touches only the endpoints under the margin.

Second round of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

``port.mk`` now runs the ECO stage twice: the first round into ``build/port/eco_first``, the second on that
routed database into ``build/port/eco``, so that the endpoints that the routed wires put back under the margin
are mended with their setup judged on real wires. On the database above the second round found 7 input
endpoints under 5 ps, added 19 delay cells in four rounds and routed 123 nets again (0 violations)::

    eco: 19 delay cells at input endpoints, 0 endpoints without setup room
    eco: 19 new cells, 59 cells beside them, 123 nets to route
    slow setup: worst slack 5.7 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack 5.0 ps, total 0.0 ps over 0 failing endpoints
    eco: fast hold under 5 ps at 1 endpoints from inputs and 0 from registers

The GDS and the views were written again from it.

Whole sign-off run on the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bpp_port.toml --out build/signoff_port_full -j 4 --record`` on the second round's
database and GDS (commit ``9fd4a99``'s stages), 41 minutes. A first run on the same database ended SIGNOFF
FAIL only because the pending row for slack had nothing under it; with the row removed the second run gave::

    PASS  slack        39 of 39 items passed, 472 s
    PASS  electrical   13 of 13 items passed, 472 s
    PASS  clocks       16 of 16 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 2244 s
        note: the deck ran on 36 of the die's 84 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 92 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  mutants      2 of 2 items passed, 2361 s
    figures: ... setup_slack_ns=0.00516 hold_slack_ns=0.005109 ...
    SIGNOFF PASS bpp_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup slack is +5.2 ps and hold slack +5.1 ps over every mode and corner. The DRC ran on 36 of the die's 84
windows, as the command draws them; the other windows were not checked in this run. The mutants check
passed with seven survivors in its draw (the notes shortened), which stand as misses of the bench until a test catches them::

    survivor 6 (all): rtl/bpp_sync.sv:11: u_fifo.u_overflow_sync.first_stage stuck at 0
    survivor 11 (all): rtl/bpp_port_result.sv:32: u_result.offered stuck at 1
    survivor 91 (control): rtl/bpp_window.sv:241: 'core_rst || clear' stuck at 1 (u_window.stat_short)
    survivor 93 (control): rtl/bpp_fifo.sv:108: u_fifo.ack_seen_low stuck at 1 (u_fifo.read_open)
    survivor 102 (control): rtl/bpp_window.sv:212: u_window.clear stuck at 0
    survivor 104 (control): rtl/bpp_window.sv:251: bit 7 of 'stat_short + 16'd1' stuck at 1
    survivor 105 (control): rtl/bpp_fetch.sv:167: u_fetch.column_valid stuck at 1

Worst paths of that run, from ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` (lines
shortened to the clock pins, the data pins and the sums; the first clock pin is the input delay's reference
pin)::

    Startpoint: seq_last (input port clocked by clk_core)
    Endpoint: u_fetch/last_in$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
                        0.0314    0.0042    0.2715 ^ u_fetch/g_cache[5].row[219]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1    2.1294    0.0186    0.0075    0.9790 v seq_last (in)
                        0.0358    0.0001    1.1415 v u_fetch/last_in$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                        0.0220    0.0021    1.1953 ^ u_fetch/last_in$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.1653   clock uncertainty
                                 -0.0186    1.1467   library setup time
                                            0.0052   slack (MET)

    Startpoint: u_fetch/template_row[43]$_DFF_P_ (clk_core)
    Endpoint: u_peak/snapshot[165]$_DFF_P_ (clk_core), hold at FF
                        0.0181    0.0030    0.1392 ^ u_fetch/template_row[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.1710   data arrival time
                        0.0204    0.0045    0.1588 ^ u_peak/snapshot[165]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.1688   clock uncertainty
                                  0.0067    0.1659   library hold time
                                            0.0051   slack (MET)

SLVT clock tree on the signed-off placement
-------------------------------------------

The stages from the tree on were run again on the stitched database of the signed-off partition. The
stamps of synthesis, scan, floorplan, grid, placement and stitching matched their inputs, so those stages
were not run, and the placement stays at 58.00%. Every OpenROAD stage ran on 6 threads.

Tree attempts
~~~~~~~~~~~~~

Each idea was built on the stitched database and judged before any repair, with placement parasitics,
clock wires at the M5 resistance and the constraints read without the driving cell, so that insertion
counts from the ``clk_core`` pin as in the views. Late arrival is at SS, early at FF:

==============================================  ==========================  ==========================  =================  ========
tree                                            clk_core late, SS (ps)      clk_core early, FF (ps)     clk_port late, SS  SS setup
==============================================  ==========================  ==========================  =================  ========
signed-off tree: ICGx4, BUFx12f and 16f, LVT    207.4 to 234.1, mean 218.6  112.4 to 128.2, mean 119.6  146.3 to 167.1     +7.1
same tree, clock wires at the M4 and M5 mean    209.0 to 236.9, mean 220.6  113.1 to 129.7, mean 120.6  146.7 to 167.9     +6.9
SLVT gates and buffers                          174.2 to 199.1, mean 185.9  104.3 to 118.8, mean 110.9  124.6 to 144.3     +11.7
SLVT, gates moved to the pin before the tree    174.2 to 199.1, mean 185.9  104.3 to 118.8, mean 110.9  124.6 to 144.3     +11.7
SLVT, every gate locked beside the pin          188.4 to 212.4, mean 199.1  107.3 to 124.5, mean 116.2  209.9 to 229.6     +9.7
SLVT, clusters of 20 sinks within 30 um         176.6 to 204.0, mean 187.7  104.3 to 121.5, mean 111.8  127.2 to 142.0     +11.1
SLVT, clusters of 50 within 60 um, BUFx16f, 24  187.1 to 226.9, mean 209.6  115.4 to 141.4, mean 129.2  144.4 to 170.8     +1.4
SLVT, clusters of 80 within 80 um               198.1 to 237.3, mean 212.5  121.8 to 148.8, mean 130.9  148.0 to 181.0     -14.2
SLVT, BUFx24 root buffer                        177.8 to 214.1, mean 199.1  109.1 to 131.2, mean 121.9  146.5 to 166.5     +11.0
SLVT, cache-row gates one level up (kept)       166.8 to 201.8, mean 182.6  99.2 to 120.1, mean 108.9   124.6 to 144.3     +13.2
==============================================  ==========================  ==========================  =================  ========

The estimate of the signed-off tree at the M5 resistance (234.1 ps at the latest register) lies closest
to its extracted view (228.5 ps), and the mean of M4 and M5 lies further off, so the stage keeps M5.
SLVT takes 35 ps off the latest register and 33 ps off the mean, and is the one lever that helped. The
latest path has seven stages of about 27 ps each at SS: three levels to the clock gate, the gate, and
three levels below it. The tree builder puts a gate that is moved towards the pin back where it was
placed. Locked beside the pin, a gate drives its branch's whole wire, which costs 13 ps, and the FIFO's
clock gates went with it in that attempt, which is why ``clk_port`` rose there. Larger clusters load
the leaf buffers more than they save in levels. Feeding every ``clk_core`` gate one level up made
the ungated registers the latest (4.7 ps gained at the latest register), and removing the tree's
delay buffers as well spread the registers over 85 ps. No attempt reached the 160 to 180 ps that the
plan's revision estimates, and the partition stays about 50 ps over its 150 ps target.

Hold on the burst buffer's read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache rows are not late: on the SLVT tree their clocks arrive at the mean (256.1 ps against 257.2 ps
with the driving cell), yet ``buf_rdata`` misses hold by 30 ps at FF before repair. The input's delay
counts from the reference register at the mean, whose clock is taken early (derate 0.95) on the launch
side, while the row captures on its late clock (1.05), with no common path credited between them::

    0.0  132.1 ^ u_peak/result_sums[105]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0  132.1   input external delay
   13.8  147.1 v input78/Y (BUFx2_ASAP7_75t_L)
         147.4   data arrival time
    4.3  161.4 ^ u_fetch/g_cache[5].row[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   10.0  171.4   clock uncertainty
    6.1  177.4   library hold time
         -30.0   slack (VIOLATED)

The derates alone put a register at the mean about 10% of its insertion behind the reference, and the
10 ps uncertainty and the hold time come on top. The 0 ns minimum delay outside the partition is the
specification's budget and the sign-off's bound, so the fix is on the clock side. ``cts.tcl`` feeds the
six cache-row gates from the net one level up the tree and removes the leaf buffer that this leaves
without loads. The rows then arrive 10.7 ps ahead of the mean at SS, the tree's spread grows from
24.9 to 35.0 ps and its latest register by 2.7 ps, and the worst ``buf_rdata`` hold at FF before repair
goes from -30.0 to -18.3 ps. Two levels up gave -1.9 ps, but put rows up to 33 ps ahead of the mean and
spread the tree over 59 ps, beyond the 50 ps share of a partition.

Input hold margin and the final report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``find_timing_paths`` converts ``-slack_max`` from the constraints' unit (ps) itself, so the
``sta::time_ui_sta`` in ``repair_input_hold`` turned 15 ps into 1.5e-11 ps. On the tree stage of the
signed-off build the old call found 6 input endpoints, as many as ``-slack_max 0``, while 1,116 were
under 15 ps. The margin is now passed as it is. Because a real 15 ps margin asks for two HB2 cells on
some nets, each net is checked for 65 ps of setup first (an HB2xp67 adds about 50 ps at SS), and the
stock hold repair keeps 10 ps of setup, because it had put HB4 cells ahead of port buffers that global
route then left 5.8 ps short. The tree stage, in its three runs:

==========================================  ==================  =============  ============
tree stage                                  input hold buffers  SS setup (ps)  FF hold (ps)
==========================================  ==================  =============  ============
signed-off build, margin acting as 0 ps     260                 -7.8           +1.0
15 ps, 50 ps setup room                     368                 -21.4          +4.4
15 ps, 65 ps setup room                     229                 -2.8           +2.2
15 ps, 65 ps room, hold repair keeps 10 ps  289                 -2.8           +2.2
==========================================  ==================  =============  ============

The last row is the committed stage::

    input hold: 1677 endpoints under 15 ps before, 659 after, 289 hold buffers, 282 nets without setup room

``final.tcl`` now reads the constraints after the parasitics. Its report of the new final database
matches the ECO stage's reading of the same database line for line::

    slow setup: worst slack 7.7 ps, total 0.0 ps over 0 failing endpoints
    slow hold: worst slack 21.1 ps, total 0.0 ps over 0 failing endpoints
    fast setup: worst slack 113.9 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack 1.5 ps, total 0.0 ps over 0 failing endpoints

Route, ECO and views
~~~~~~~~~~~~~~~~~~~~

Global route had no overflow in either pass, and the detailed route (1 h 5 min) ended clean::

    Total           868043        247241           28.48%             0 /  0 /  0
    Total           867741        253388           29.20%             0 /  0 /  0
    slow setup: worst slack -2.6 ps, total -6.7 ps over 11 failing endpoints
    fast hold: worst slack 4.1 ps, total 0.0 ps over 0 failing endpoints
    [INFO DRT-0199]   Number of violations = 0.

The final database has setup +7.7 ps at SS and hold +1.5 ps at FF, and no endpoint from an input under
the ECO's 5 ps margin (the signed-off build had 110). The first ECO round added 9 hold buffers at
register endpoints and routed 83 nets again. Its detailed route stopped once on ``DRT-1231`` at
``u_peak/snapshot[91]$_DFF_P_/SI``, started again without that net's wire, and then ended its 65
iterations with 275 violations, 207 of them on clock nets beside the cache-row gates and the FIFO's
leaf buffers. ``eco.tcl`` checks only that every net is routed, so the round passed. The second round
added 1 hold buffer, and its route of 8 nets cleared all 275 (215, 176, 171, 2, 0)::

    eco: 1 new cells, 3 cells beside them, 8 nets to route
    eco detailed route: 35.5 min, 1 attempts
    slew violations: 0, capacitance violations: 0
    slow setup: worst slack 7.8 ps, total 0.0 ps over 0 failing endpoints
    fast hold: worst slack 4.9 ps, total 0.0 ps over 0 failing endpoints

The views, one corner a session from the ECO database, from the pin:

=========  =============================  =============================  ===============
corner     clk_core, late (ps)            clk_port, late (ps)            capture band
=========  =============================  =============================  ===============
slow       164.4 to 200.6, mean 180.2     120.8 to 143.8, mean 136.0     11.5 ps
typical    132.3 to 161.5, mean 144.6     95.1 to 114.6, mean 107.6      9.4 ps
fast       116.2 to 142.3, mean 126.8     81.9 to 100.0, mean 93.1       8.5 ps
=========  =============================  =============================  ===============

Against the signed-off views, the latest ``clk_core`` register moves from 228.5 to 200.6 ps at SS and
the mean from 214.1 to 180.2 ps, so the partition is still 30 ps over its 150 ps target. The spread is
36.2 ps at SS, the forwarded clock stays under 300 ps and the capture band under 80 ps.

Hold cells and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold cells (named ``hold*`` by the repairs) by the path they serve, traced through chains of hold cells
to the driver and the loads:

=================================  ================  ==========
path class                         signed-off build  this build
=================================  ================  ==========
``buf_rdata`` into the cache rows  638               270
``tmpl_data``                      128               128
other core inputs and ``scan_in``  17                23
register to register               50                27
scan chain links (SI)              3,648             3,478
total                              4,481             3,926
=================================  ================  ==========

The ``buf_rdata`` cells fell by 368 because the ECO needed no delay cells at the rows (343 and 19 in
the signed-off build). The 270 left are the HB2 cells that the tree and global-route stages put behind
the port buffers. The scan chain links keep most of the hold cells, because ``scan_en`` is left free
in the repair.

Utilization of the core (7,684.2 um2) by cell class, fill aside:

=============================  ======  ======  ================
class                          placed  routed  signed-off build
=============================  ======  ======  ================
logic                          55.76%  55.83%  55.85%
port buffers                   1.11%   1.11%   1.11%
repair buffers                 0.61%   0.63%   0.63%
scan_en and test_mode buffers  0       0.60%   0.60%
clock gates and buffers        0.15%   2.34%   2.35%
hold cells                     0       5.08%   5.59%
taps                           0.37%   0.37%   0.37%
total                          58.00%  65.96%  66.50%
=============================  ======  ======  ================

SLVT is 505 of 31,386 signal instances (1.61%), all of them clock cells.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/bpp_port.toml --out build/signoff_port_full -j 4 --record`` on the second ECO
round's database and GDS (commit ``b8ea156``'s stages) took 40 minutes and ended::

    PASS  slack        39 of 39 items passed, 395 s
    PASS  clocks       16 of 16 items passed, 861 s
    PASS  drc          3 of 3 items passed, 2289 s
        note: the deck ran on 36 of the die's 84 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2401 s
    figures: ... cell_area_um2=5039.6 ... power_mw=9.0502 ... setup_slack_ns=0.006441 hold_slack_ns=0.004878 ...
    SIGNOFF PASS bpp_port: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The worst setup (+6.4 ps at SS) and the worst hold (+4.9 ps at FF) are both ``buf_rdata`` into cache
rows (``buf_rdata[214]`` to ``u_fetch/g_cache[0].row[214]``, ``buf_rdata[134]`` to
``u_fetch/g_cache[3].row[134]``), so those inputs are squeezed from both sides. The lock check was
not applicable, because the run had no lock beside the checkout, and the DRC covered 36 of 84 windows.
The mutants check kept the same seven survivors. Power rose from 8.69 to 9.05 mW with the SLVT cells.

The final database was also run through the same configuration with its own files named, into
``build/signoff_port_final``, and stopped once the ECO database was ready. Its timing items read setup
+6.5 ps at SS and hold +1.5 ps at FF in the functional mode, against +7.7 and +1.5 ps in
``final.tcl``'s report of that database.

==================================  ================  ================
figure                              signed-off build  this build
==================================  ================  ================
clk_core latest register, SS, view  228.5 ps          200.6 ps
clk_core mean, SS, view             214.1 ps          180.2 ps
clk_core latest, FF, view           148.3 ps          142.3 ps
clk_core mean, FF, view             137.5 ps          126.8 ps
clk_core spread, SS                 27.2 ps           36.2 ps
clk_port latest, SS, view           168.6 ps          143.8 ps
capture band, SS                    13.8 ps           11.5 ps
hold cells                          4,481             3,926
routed utilization                  66.50%            65.96%
sign-off setup, hold                +5.2 ps, +5.1 ps  +6.4 ps, +4.9 ps
==================================  ================  ================

Run times on 6 threads: tree and global route 3.6 min together, detailed route 1 h 5 min, final 1 min, the
two ECO rounds with GDS 1 h 27 min (47.5 and 35.5 min of detailed route), views 1.6 min, sign-off
40 min on 4 threads.

Open
~~~~

The partition misses its 150 ps target at SS by 30 ps, and no tree tried here reached the 160 to
180 ps at the latest register that the plan's revision estimates. ``eco.tcl`` does not fail a detailed
route that ends with violations, which let the first round pass with 275 of them. The ``buf_rdata``
inputs keep 270 HB2 cells, and 282 of their nets had no setup room for a second one at the tree stage.
