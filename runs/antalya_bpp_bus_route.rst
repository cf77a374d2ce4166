antalya_bpp on the shared result bus
====================================

The top was rebuilt from synthesis on the RTL of the shared westbound result bus (``3608f4e``, merged at
``e9a49e4``), with the clock spine in the flow (``runs/antalya_bpp_spine.rst``) and the partition's signed-off
ECO views. The stages are those of ``top.mk``: synthesis, ``floorplan.tcl``, ``scan_swap.tcl``, ``pdn.tcl``,
``place.tcl``, ``cts.tcl``, ``scan_stitch.tcl``, ``spine.tcl``, ``repair.tcl``, ``grt.tcl`` and, once the global
route had been judged, ``route.tcl``, ``spine_def.py``, ``spine_read.tcl`` and ``final.tcl``. Every openroad
run used 5 threads. Timing before the detailed route uses estimated parasitics for every net but the spine's,
which carry their extracted wires from ``spine.tcl``, so it is an estimate.

Floorplan
---------

The floorplan is W4 unchanged (``runs/antalya_bpp_place.rst``): a 50.112 um west end, the burst buffers and
the template store at the top of the band, 1,062.936 x 136.89 um, 145,505 um\ :sup:`2` against the goal of
145,506 um\ :sup:`2`. The overflow of the first pass came from the eight result buses and copies that met at
the west end, and the new RTL removes them: the west end's region now holds 1,496 cells instead of 2,594. A
global route of the placed database alone, outside the flow and with the flow's layer adjustments, ended with
no overflow after two extra iterations, so the die was not rearranged::

    M4             1830047        349728           19.11%             0 /  0 /  0
    M6             2197521        333647           15.18%             0 /  0 /  0
    Total         13566540       1251104            9.22%             0 /  0 /  0

Synthesis and placement
-----------------------

Synthesis gave 13,339 cells, as ``runs/antalya_bpp_synth_cells.txt`` records. Placement at SS with ideal
clocks::

    clock          WNS ps       TNS ps    failing
    clk_core         -2.3         -2.3          1
    clk_cfg         196.4          0.0          0
    clk_port7         3.5          0.0          0
    Design area 80652 um^2 56% utilization.

Clock tree and spine
--------------------

``cts.tcl`` built 30 SLVT trunk inverters with 14 stages to every tap, 173 leaves and 241 delay buffers.
``spine.tcl`` routed the spine's 39 nets on the stitched database with 0 violations and reported, extracted,
at SS with OCV (ps)::

    column     centre   to tap   to pin   at pin partition     flat   stages
    0           250.6    154.9     26.9    432.4    217.4    649.8       15
    2           250.6    154.0     27.3    431.8    217.4    649.2       15
    7           250.1    146.2     25.4    421.7    217.4    639.0       15

``clock_report.tcl`` on the repaired database, the spine extracted and the trees estimated:

.. list-table::
   :header-rows: 1

   * - figure, SS with OCV
     - target
     - first tree (LVT trunk)
     - this tree
   * - partition pins, mean
     -
     - 574.5
     - 427.1
   * - top registers, latest
     -
     - 839.5
     - 668.6
   * - memories, latest
     -
     - 785.6
     - 686.7
   * - ``clk_core`` insertion, both levels
     - 600
     - 839.5
     - 686.7 (missed)
   * - ``clk_core`` skew, both levels
     - 100
     - 103.1
     - 119.2 (missed)
   * - ``clk_cfg`` insertion
     - 420
     - 391.0
     - 373.1

The partitions' latest registers are at 649.8 ps, and the memories, each on a buffer of its own one level
below the band's leaves, come after them. At FF the insertion is 489.9 ps and ``clk_cfg`` 228.1 ps.

Repair
------

``repair.tcl`` inserted 1,915 hold buffers against 2,649 on the first tree. ``clk_cfg`` reaches its registers
about 270 ps ahead of the core registers' mean at SS instead of about 400 ps, but the paths that the cfg
registers launch still take most of them (sorted as in ``runs/antalya_bpp_spine.rst``):

.. list-table::
   :header-rows: 1

   * - path class
     - first tree
     - this tree
   * - ``clk_cfg`` to ``clk_core`` registers
     - 819
     - 668
   * - ``clk_cfg`` to both ``clk_cfg`` and ``clk_core`` registers
     - 723
     - 691
   * - ``clk_core`` to ``clk_core``, data and scan inputs
     - 956
     - 300
   * - ``clk_core`` registers to the partitions
     -
     - 113
   * - root-clocked registers
     - 58
     - 44
   * - pins
     - 93
     - 99

Hold is not met. A session of its own on the global route's database (``5_1_global.odb``), with the
placement's estimates and the spine's extracted wires, reads -50.5 ps at SS on 161 endpoints and -81.0 ps at
FF on 947, as the stages' own reports do. The worst paths run from the cfg domain's reset chain
(``u_clkrst.cfg_chain[1]``) into ``u_regs.cfg_reset_core`` and ``u_regs.clear_core``, and most others are
cfg-to-core paths. The hold repair itself ended at +0.4 ps in its own view and still reported
``RSZ-0064 Unable to repair all hold checks within margin``, so its view and the timing after it disagree,
and the cause is not found. The first check of the repaired database, which read -1.3 ps, had been run with
a library list that lacked the SLVT cells, so the spine was left untimed. The detailed route was started on
that figure, and the valid one above was only measured afterwards.

Global route
------------

The first ``grt.tcl`` ended with no overflow but missed setup, since the placement's estimates had been
optimistic::

    global route: clk_core   setup slack    -53.8 ps
    global route: clk_port7  setup slack   -109.3 ps

The clk_core misses were the arbiter's grant logic (``u_result_arb.pointer`` to ``u_result_arb.reserved``,
-31.4 ps) and the partitions' scan inputs; the clk_port7 miss was the 960 ps bound on ``rst_n`` to
``u_port7/port_rst_n``, 1,182 ps along nine placement buffers. ``grt.tcl`` now repairs setup and hold on the
global route's wires at both corners and routes the changes incrementally. The second run::

    M4             1830047        353351           19.31%             0 /  0 /  0
    M6             2197521        342259           15.57%             0 /  0 /  0
    Total         13566516       1283035            9.46%             0 /  0 /  0

    global route: clk_core   slow  setup slack     92.3 ps, 0 failing
    global route: clk_cfg    slow  setup slack     72.5 ps, 0 failing
    global route: clk_port7  slow  setup slack    282.9 ps, 0 failing
    global route: clk_core   slow  hold  slack    -50.5 ps, 161 failing
    global route: clk_core   fast  hold  slack    -81.0 ps, 934 failing
    global route: clk_cfg    fast  hold  slack     -1.3 ps, 13 failing
    detours: 0 of 26904 nets detoured, 0 of 764929 um of wire

``detours.py`` now reads the global router's lengths (``report_wire_length -global_route``) with the pins from
the placed DEF, and measures a net's span by the rectilinear spanning tree of its pins. With the half-perimeter
it listed 28 nets of the first run, every one a net of 7 to 42 pins within a box of 20 to 40 um, whose tree
is longer than twice its half-perimeter without any detour (``net10075``: 42 pins, 86 um). On the old routed
top the new measure still finds 513 detoured nets (520 before), and on a global route of the old RTL 468. A
length of 400 um planted on one 7-pin net of this run was found.

So the global route met two of its three marks, no overflow and no detoured net, and setup, but not hold.

Detailed route and final stage
------------------------------

``route.tcl`` routed every signal net around the special spine in 32 minutes 44 seconds, from 12,338
violations after the first pass to none, with no antenna violation (the kit has no rules)::

    [INFO DRT-0199]   Number of violations = 12338.
    [INFO DRT-0199]   Number of violations = 825.
    [INFO DRT-0199]   Number of violations = 422.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

``spine_def.py`` put the 39 spine nets back as ordinary wiring and ``spine_read.tcl`` read the DEF back into
``5_route.odb``. The first ``final.tcl`` stopped at ``DPL-0050 No fillers found for SLVTN``, since rows that
hold the spine's SLVT cells need SLVT fill; with the kit's two SLVT fillers added it filled the rows, wrote
the database, netlist and SPEF, and the GDS merge took the partition's cells from its ECO GDS with no orphan
cell. Its own timing report reads no parasitics and is not a figure.

Routed figures
--------------

``clock_report.tcl`` on the final database with the final stage's SPEF (OpenRCX, the kit's rules), at SS with
OCV::

    sinks                              count     early      late      mean  late max
    clk_core, root registers               4      71.0      91.9      95.3      98.6
    clk_core, top registers             5067     484.3     597.0     651.2     686.9
    clk_core, top memories                10     531.6     649.2     667.9     701.5
    clk_core, partition pins               8     364.6     455.7     460.9     465.1
    clk_cfg, registers                   113     257.3     310.8     320.0     343.2
    clk_core insertion, both levels: 701.5 ps
    clk_core skew, both levels: 104.5 ps late, 217.2 ps late less early

The partition pins are 33 ps later than the spine's scratch extraction gave, which is the coupling to the
signal wires beside it. ``detours.py`` on ``6_final.def`` finds no detoured net::

    detours: 0 of 26942 nets detoured, 0 of 719255 um of wire

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - first routed top (``runs/antalya_bpp_route.rst``)
     - this run
   * - global route overflow
     - 0
     - 724
     - 0
   * - detoured nets, routed
     - 0
     - 513 (by the spanning tree)
     - 0
   * - detailed route violations
     - 0
     - 0
     - 0
   * - routed wire
     -
     - 1,129 mm
     - 719 mm
   * - ``clk_core`` insertion, both levels, SS
     - 600 ps
     - 1,782.3 ps
     - 701.5 ps (missed)
   * - ``clk_core`` skew, both levels, SS
     - 100 ps
     - 602.4 ps
     - 104.5 ps (missed)
   * - ``clk_cfg`` insertion, SS
     - 420 ps
     - 379.1 ps
     - 343.2 ps
   * - die area
     - 145,506 um\ :sup:`2`
     - 145,505 um\ :sup:`2`
     - 145,505 um\ :sup:`2`

The insertion figures of the first routed top are the own checks' flat figures; this run's come from the
stage's own clock report and SPEF, since the own checks need a whole sign-off run.

.. image:: antalya_bpp_bus_final.png

The picture ``antalya_bpp_bus_final.png`` is this run's final database without the power grid and the fill, drawn
by ``final_image.tcl`` (``make top-final-image TOP_FINAL_IMAGE=runs/antalya_bpp_bus_final.png``).

Sign-off without DRC
--------------------

``signoff run signoff/antalya_bpp.toml --only <every block check but drc> --out build/signoff_top_nodrc -j 5``
on this final database and GDS, started at 21:23 UTC. Lines of the run as they came::

    PASS  size, structure, design, equiv, bench, coverage, gatesim, placement, rtl, crossings, mutants
    N/A   frozen, lock, rebuilt, antenna
    FAIL  grid         6 of 7 items passed, 1692 s
            fail pins: 3647712 supply pins are on no net of their kind (global_connect ties cells that were added late)
    OPEN  lvs          6 of 7 items passed, 2287 s
            fail wells: 976 n-wells reach no tap (fill every row) [open: tool: ... the partition's own wells check stands in]
    OPEN  electrical   9 of 13 items passed, 2767 s
            fail slew/func/SS: 179 pins over; worst _18776_/Y 0.499 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst _18238_/Y 23.07 fF (at most 23.04)
    PASS  parasitics   3 of 3 items passed, 2768 s
    PASS  corners      11 of 11 items passed, 2768 s
    OPEN  slack        36 of 45 items passed, 2768 s
            fail setup/func/SS: -0.036645 ns, u_band7.blocked to u_sequencer.free_centre; 3 of 17966 endpoints miss
            fail hold/func/SS: -0.028285 ns, u_scan_lockup_root/Q to u_band0.entry_data[131]/SI; 4 of 17956 endpoints miss
            fail hold/func/TT: -0.010488 ns; 134 of 17956 endpoints miss
            fail hold/func/FF: -0.067411 ns, u_clkrst.u_core_reset_sync.stages[1] to u_axis_slice.skid_valid; 334 of 17956
            fail output_hold/func/FF: -0.034489 ns, cfg_phase; 3 of 247 endpoints miss
            fail hold/shift/SS: -0.14217 ns, port3_data[19] to u_port3/sample_data[19]; 2059 of 17956 endpoints miss
    FAIL  macros       15 of 16 items passed, 2821 s
            fail pending/*: nothing fails under the pending row antalya_bpp:macros: remove the row

``macros`` now passes on the signed-off partition's abstract, so its row is gone from ``signoff/pending``.

The run was stopped at 22:20 UTC (57 minutes in), before the deadline of this work, so ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``routing``, ``power``, ``ir``, ``levels``, ``goals``, ``faults`` and ``record`` gave no verdict,
and the run wrote no final line. Their figures are not known for this database, and ``drc`` was left out.

The ``grid`` failure is a fault of this flow, not of the layout: ``spine_read.tcl`` read the routed DEF into a
fresh database, which keeps neither the supply connections nor the rules that ``pdn.tcl`` set, so the final
stage's ``global_connect`` tied nothing. A count of open supply pins on the final database gives the same
3,647,712 of 3,696,090. ``spine_read.tcl`` now sets the two rules again and connects; on this run's DEF it left
no open supply pin before fill, and ``final.tcl`` on that database (``build/top_p2/fixed``, outside ``build/top``)
none of 3,696,090. The sign-off run was not repeated on it.

The timing reports of the run (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - first routed top, setup and hold
   * - func, SS
     - -36.6
     - -28.3
     - -1,232.5 and -720.1
   * - func, TT
     - +139.6
     - -10.5
     - -857.8 and -577.0
   * - func, FF
     - +220.3
     - -67.4
     - -720.9 and -638.7
   * - shift, SS
     - +1,266.9
     - -142.2
     - met and -479.6
   * - shift, FF
     - +1,455.0
     - -100.6
     - met and -638.7

Worst paths::

    func SS setup  -36.6  u_band7.blocked to u_sequencer.free_centre
    func SS setup   -8.8  m_axis_tready to u_axis_slice.u_skid_gate
    func SS hold   -28.3  u_scan_lockup_root to u_band0.entry_data[131]
    func FF hold   -67.4  u_clkrst.u_core_reset_sync.stages[1] to u_axis_slice.skid_valid
    func FF hold   -34.5  u_clkrst.cfg_phase to cfg_phase
    shift SS hold -142.2  port0_data[19] to u_port0

The cfg-to-core paths that the global route's estimate put at -81.0 ps at FF are not among the worst on
extracted wires. The slew limit is missed on 179 pins at SS, up to 499 ps against 320 ps (``_18776_/Y``). The remaining misses are a few paths each: the blocked flag of column 7 to the centre, the
root-clocked reset synchronizer and the lockup latch into tree-clocked registers, ``cfg_phase``'s output hold,
and the shift-mode port data hold that ``signoff/pending`` already lists.
