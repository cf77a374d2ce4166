Figures outside sign-off
========================

The sign-off command judges each level on its own. Timing across both levels, the capture band
of each port, the insertion and skew of ``clk_core`` over both levels, the partition's utilization,
the channels, the SLVT share, the partition cell in the top's GDS and the source of the hand-off
views are measured by the scripts in ``checks/``. Each prints one line
per figure (``FIGURE name value PASS`` or ``FAIL``) and exits non-zero on a miss or on an input it
cannot read. ``make checks`` runs them and ``make checks-selftest`` shows each one failing on a
planted fault. The limits are the specification's.

How the figures are taken
-------------------------

Timing runs in ``sta``, one session per mode and corner, with the Liberty of every Vt at the
corner and the memories' views. The top's final netlist is linked with the partition's own
netlist for all eight copies, the top's parasitics are read for the top, and the partition's are
read once for each copy under its instance path (``read_spef -path u_portN``). The top's
committed constraints of the mode are read with the clock tree built. They hold no bound for the
crossings between ``clk_core`` and a port clock, which exist only inside a partition, so each
copy's crossings get the partition's own bound (one core period without clock latency, no hold
check). A loaded net without parasitics, unless it is held constant, stops the session.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - figure
     - script
     - rule
   * - flat setup and hold, worst slack and total negative slack
     - ``flat_timing.tcl``
     - both modes at SS and FF, both levels flat. A negative slack fails.
   * - capture band
     - ``capture_band.tcl``
     - for each of the 257 sample pins, the delay from the pin to its register's data input less the
       delay from the ``clk_port`` pin to that register's clock pin. The setup side takes late data
       against the early clock and the hold side the reverse. The band is the larger spread of the
       two sides over the 257 bits. On the partition alone and for each port of the top, at SS and FF.
   * - forwarded-clock insertion
     - ``capture_band.tcl``
     - the latest clock delay to the 257 capture registers.
   * - ``clk_core`` insertion and skew
     - ``core_clock.tcl``
     - late arrivals of the rising edge at SS with the 5% derates, from the ``clk_core`` pin to
       every flop and memory clock pin of both levels. Clock gates and scan lockup latches are no
       sinks. Insertion is the latest arrival. Skew is the latest less the earliest arrival, leaving
       out the divider's toggle register and the flops of the top that ``rst_n`` clears at once,
       because the specification clocks these from the root, ahead of the trunk.
   * - ``clk_cfg`` insertion
     - ``core_clock.tcl``
     - the latest arrival at a ``clk_cfg`` register, from the ``clk_core`` pin.
   * - utilization
     - ``utilization.tcl``
     - the partition's cell area, taps included and filler and decap cells left out, over its
       core area, within a point of 58%.
   * - channels
     - ``utilization.tcl``
     - the gap between each pair of neighbouring partitions at the top.
   * - SLVT share
     - ``slvt_share.tcl``
     - SLVT instances over all instances with a signal pin, for the partition, the top's own cells
       and the whole design (eight partitions and the top).
   * - partition cell in the top's GDS
     - ``gds_identity.py``
     - the ``bpp_port`` cell of ``build/top/final/6_final.gds``, flattened with its subcells, against
       the same cell of ``build/port/eco/6_eco.gds``. Each layer is compared as the set of its distinct
       shapes, and one layer that differs fails. The top must also place exactly eight copies of that
       one cell and hold no other cell named like it.
   * - hand-off sources
     - ``handoff_sources.tcl``
     - for each level, the sha256 that ``manifest.sha256`` beside the views records for the database
       and GDS named under ``[files]`` must equal those that the level's whole run lists among its
       inputs and those of the files now. Each view must equal its recorded sum, and the folder
       must hold nothing else. The run's verdict is printed and not judged.

Note that the clock gates' arc condition in the kit's sequential Liberty (``ENA`` or ``SE``)
passes no edge in OpenSTA once the test enable is held, as it is in the shift mode. The sessions
therefore read copies without that condition, which ``checks.mk`` writes into the build folder.

Final netlists
--------------

``make -k checks CHECKS_TOP_RUN=build/signoff_top_timing CHECKS_PORT_RUN=build/signoff_port_r2`` with the
scripts of commit ``aafb135``: the routed top's netlist and parasitics from its ``signoff run --only
timing`` (the same extraction as a whole run), and the partition's from its whole run on the second ECO
round (a copy of that run's folder, taken before the run was repeated on the same database). The
databases are ``build/port/eco/6_eco.odb`` and ``build/top/final/6_final.odb``. Since ``aafb135`` each
copy's crossing bounds start at the registers of the launching clock rather than at every startpoint of
that clock, so that a top pin which the tester drives against ``clk_core`` in shift, such as ``rst_n``,
keeps its own budget where it reaches a port clock's registers; before, such paths read -5,629.2 ps of
setup in shift at SS against a bound of one core period.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - figure
     - limit
     - measured
   * - flat setup, func, SS and FF
     - 0 ps
     - -1,232.5 and -720.9 ps (missed; TNS -174,201 and -34,304 ps)
   * - flat hold, func, SS and FF
     - 0 ps
     - -720.1 and -638.7 ps (missed)
   * - flat setup, shift, SS and FF
     - 0 ps
     - +237.3 and +605.9 ps
   * - flat hold, shift, SS and FF
     - 0 ps
     - -1,239.0 and -1,018.5 ps (missed): removal of ``port0_rst_n``, timed against the port clock, at
       the partition's ``clk_core`` reset synchronizer, clocked at 1.51 ns
   * - capture band, partition alone, SS and FF
     - 80 ps
     - 34.8 and 18.8 ps
   * - capture band at the top's pins, SS and FF, worst port
     - 80 ps
     - 35.7 and 19.1 ps
   * - forwarded-clock insertion at the top's pins, SS, worst port
     - 300 ps
     - 194.8 ps (partition alone 189.2 ps)
   * - ``clk_core`` insertion, SS
     - 600 ps
     - 1,782.3 ps (missed): the top's registers 1,179.9 to 1,782.3 ps, the partitions' 1,212.6 to
       1,513.5 ps, the memories 1,216.8 to 1,484.0 ps
   * - ``clk_core`` skew, SS
     - 100 ps
     - 602.4 ps (missed)
   * - ``clk_cfg`` insertion, SS
     - 420 ps
     - 379.1 ps
   * - partition utilization
     - 58%, within a point
     - 66.5% (missed)
   * - channels, each pair of partitions
     - 12 um
     - 10.15 um
   * - SLVT share, partition, top, whole design
     - 25%
     - 0, 0 and 0%

The top's own figures agree with its sign-off timing run, since the slowest and the fastest paths lie in
the top; the flat sessions add the partitions' insides. The clock figures are those of the detoured
trunk described in ``antalya_bpp_route.rst``.

Partition cell and hand-off views
---------------------------------

``make checks-gds`` on ``build/top/final/6_final.gds`` and ``build/port/eco/6_eco.gds`` passes. The
top's GDS was streamed after the partition's second ECO round and lists ``build/port/eco/6_eco.gds``
among its inputs (``6_gds.log``), so the top carries the signed-off partition cell even though the top
was placed and routed on the abstract from before the ECO::

    bpp_port: 8630782 distinct shapes on 32 layers in build/port/eco/6_eco.gds
    shapes drawn again on the same spot, which leaves the geometry unchanged: 8554620 in the top, 512797 in the partition
    FIGURE gds_bpp_port_layers_differing 0.00 PASS

Note that the kit cells in the top's GDS hold each of their shapes twice (``INVx1_ASAP7_75t_R`` has
102 shapes there and 51 in the partition's GDS). The top's stream reads the kit's GDS and then the
partition's, which carries the same cells, and KLayout adds the second copy's shapes to the cell of
that name. The geometry and the sign-off DRC are unaffected, and the check counts each distinct shape
once. Where the partition's own 512,797 repeated shapes come from was not traced.

``make checks-handoff`` fails on ``build/handoff``, whose views were written before the hand-off
recorded a manifest (``FAIL missing input build/handoff/bpp_port/manifest.sha256``, the same for the
top). With the hand-off written again into a folder of its own
(``make handoff HANDOFF=build/handoff_own``, with the databases and the partition's views marked old so
that nothing upstream was rebuilt), both levels pass: 15 views each, from
``build/port/eco/6_eco.odb`` and ``6_eco.gds``, and from ``build/top/final/6_final.odb`` and
``6_final.gds``, the files that the whole runs ``build/signoff_port_full`` (PASS) and
``build/signoff_top_full`` (FAIL) read.

``make -k checks HANDOFF=build/handoff_own`` with the scripts of commit ``e29fba4`` ran every target on
these inputs. The flat timing, capture, clock, utilization and SLVT figures are line for line those of
the table above, and the GDS and hand-off figures pass, so the make ends in error on the misses already
listed there and on nothing else.

Self-test
---------

``make checks-selftest HANDOFF=build/handoff_own`` plants one fault in a copy of an input on which the
same check passes. Each check first runs on that clean input and must pass every figure, then on the
planted copy, where it must exit non-zero with the line expected. The routed top misses the clock and
flat timing figures, so those faults are planted elsewhere: the flat timing faults in the partition
alone, timed from its whole run's netlist and parasitics, and the clock fault in the routed top timed
at FF with ideal wires (every resistance and capacitance of both levels' parasitics set to zero). With
ideal wires at SS the skew still reads 110.1 ps, which is why the clock self-test runs at FF. The
utilization fault goes into the placed partition, because the routed one misses 58%. The channel
fault shares the clean run of the utilization fault.

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - fault
     - clean input
     - clean figure
     - line caught
   * - every second cell of the partition with an SLVT twin swapped for it
     - ``build/port/eco/6_eco.odb`` and the routed top
     - 0.00%
     - ``slvt_share_bpp_port_pct 49.99 FAIL``
   * - 1,000 buffers added to the partition
     - ``build/port/place/3_place.odb`` and the routed top
     - 58.00%
     - ``utilization_bpp_port_pct 59.33 FAIL``
   * - ``u_port7`` moved 20 um east in the top
     - the same
     - 10.15 um
     - ``channel_u_port6_u_port7_um 30.15 FAIL``
   * - the port buffer of ``sample_data[0]`` moved to the partition's north-east corner
     - ``build/port/eco/6_eco.odb``, parasitics estimated from placement
     - 37.77 ps
     - ``capture_band_bpp_port_SS_ps 332.06 FAIL``
   * - the 42 buffers of the partition's ``clk_core`` tree replaced by ``HB4xp67``
     - both final netlists with ideal wires, FF
     - skew 56.85 ps, insertion 218.80 ps
     - ``clk_core_skew_FF_ps 335.75 FAIL``
   * - a thousand times the load on the net into ``core_reset``
     - the partition alone, func, SS
     - setup +5.16 ps, hold +24.08 ps
     - ``flat_setup_wns_func_SS_ps -849.09 FAIL``
   * - the partition's parasitics missing
     - the same
     - 
     - ``FAIL missing input``
   * - one wire of the partition (a VDD rail on M2) moved 0.1 um east
     - a top of eight copies of ``6_eco.gds``'s cell
     - 0 layers
     - ``gds_bpp_port_layers_differing 1.00 FAIL``
   * - the partition's LEF replaced by the abstract from before the ECO
     - ``build/handoff_own/bpp_port``
     - 0 files
     - ``FAIL .../handoff/bpp_port.lef differs from the view that the manifest recorded``

The clean inputs of the clock and flat timing faults are not the inputs of ``make checks``, so these
self-tests show that the scripts catch the faults on a design that otherwise meets the figures, and
say nothing more about the routed top.

Inputs of the earlier figures
-----------------------------

``make checks`` reads, for each level, the final netlist (``layout/final.v``) and the parasitics
of each corner (``parasitics/SS.spef``, ``FF.spef``) of a whole sign-off run in
``build/signoff_port_full`` and ``build/signoff_top_full``, and the final databases
``build/port/final/6_final.odb`` and ``build/top/final/6_final.odb``. A missing input stops the
target before any session starts.

None of these existed when the scripts were brought up, so neither level has been routed or
extracted and every figure below is an estimate. The netlists were written from the clock tree
databases ``build/port/cts/4_cts.odb`` and ``build/top/cts/4_cts.odb``, and their parasitics were
estimated from placement with clock wires at the resistance of M5 in the partition and of M6 in
the top, the layers that their trees are estimated on. The same file served for SS and FF.
Utilization, channels and SLVT are taken from the same two databases and, for comparison, from the
placed ones (``build/port/place/3_place.odb``, ``build/top/place/3_place.odb``).

Earlier results, on tree databases
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 32

   * - figure
     - limit
     - measured
     - database
   * - capture band, partition alone, SS and FF
     - 80 ps
     - 31.6, 18.7 ps
     - ``bpp_port`` CTS
   * - capture band at the top, ports 0 to 7, SS
     - 80 ps
     - 59.1 to 66.0 ps
     - both CTS, flat
   * - forwarded-clock insertion, partition alone, SS
     - 300 ps
     - 198.3 ps
     - ``bpp_port`` CTS
   * - forwarded-clock insertion at the top, every port, SS
     - 300 ps
     - 206.9 ps
     - both CTS, flat
   * - ``clk_core`` insertion, SS
     - 600 ps
     - 863.7 ps (missed)
     - both CTS, flat
   * - ``clk_core`` skew, SS
     - 100 ps
     - 91.6 ps
     - both CTS, flat
   * - ``clk_cfg`` insertion, SS
     - 420 ps
     - 399.1 ps
     - both CTS, flat
   * - utilization of the partition
     - 58%
     - 58.00% placed, 66.06% after the tree (missed)
     - ``bpp_port`` placed and CTS
   * - channels between partitions
     - 12 um
     - 10.15 um, all seven
     - top placed and CTS
   * - SLVT share, partition, top and design
     - 25%
     - 0.00%
     - placed and CTS
   * - flat setup, func, SS
     - 0 ps
     - -952.5 ps, TNS -57,745.7 ps (missed)
     - both CTS, flat
   * - flat hold, func, SS
     - 0 ps
     - -30.6 ps, TNS -14,864.2 ps (missed)
     - both CTS, flat
   * - flat setup, func, FF
     - 0 ps
     - -721.2 ps, TNS -18,091.7 ps (missed)
     - both CTS, flat
   * - flat hold, func, FF
     - 0 ps
     - -22.6 ps, TNS -12,700.5 ps (missed)
     - both CTS, flat
   * - flat setup, shift, SS and FF
     - 0 ps
     - -3,818.2 and -3,439.4 ps (missed)
     - both CTS, flat
   * - flat hold, shift, SS and FF
     - 0 ps
     - -30.6 and -24.4 ps (missed)
     - both CTS, flat

Some of the lines as the sessions printed them::

    FIGURE capture_band_bpp_port_SS_ps 31.60 PASS
    FIGURE clk_port_insertion_bpp_port_SS_ps 198.28 PASS
    FIGURE capture_band_port2_SS_ps 65.91 PASS
    FIGURE capture_band_port4_SS_ps 66.04 PASS
    FIGURE clk_core_insertion_SS_ps 863.73 FAIL
    FIGURE clk_core_skew_SS_ps 91.57 PASS
    FIGURE clk_cfg_insertion_SS_ps 399.05 PASS
    FIGURE utilization_bpp_port_pct 66.06 FAIL
    FIGURE flat_setup_wns_func_SS_ps -952.50 FAIL
    FIGURE flat_hold_wns_func_SS_ps -30.55 FAIL

The ``clk_core`` arrivals by group, late at SS (``clock_SS.log``)::

    root            3 sinks,    70.6 to    74.6 ps
    top          3874 sinks,   772.2 to   844.3 ps
    memories       10 sinks,   819.1 to   863.7 ps
    partitions  34080 sinks,   789.6 to   822.1 ps
    clk_cfg       113 sinks,   396.5 to   399.1 ps

The top delivers ``clk_core`` to the partition pins at about 660 ps and the partition adds about
150 ps, and the top's own sinks are balanced to that. The leaves therefore lie within 91.6 ps of
each other, but the latest is 863.7 ps from the pin, 263.7 ps over the limit of 600 ps.

The capture band grows from 31.6 ps in the partition alone to at most 66.0 ps at the top. At the
top the late data delay from the pins is 296.7 to 353.7 ps, against 25.9 to 54.0 ps from the
partition's own pins, while the clock delay grows by only about 9 ps. The setup offsets of port 0
at the top are 126.2 to 183.0 ps and its hold offsets 6.5 to 65.6 ps.

Flat setup fails first on the result hop from ``u_port6`` to the top's result entries (-952.5 ps),
the hop that the top's own placement record names. Flat hold fails by 30.6 ps from
``u_port3/u_window/buf_wdata`` into the burst buffer ``u_buf3``, a path that each level times only
through the other's model. In the shift mode setup fails by -3,818.2 ps from ``rst_n`` to
``m_axis_tvalid``, which lies wholly in the top. The shift constraints bound every path from a reset
pin to 960 ps and put 4 ns of output delay on the stream, so the path is required 3,040 ps before
the reset edge. The same path is in the top's own sign-off timing.

Self-test on the tree databases
-------------------------------

The self-test of that time planted each fault in a copy of a real input and expected the line shown.
It was run with its inputs set to the clock tree stand-ins above, and every fault was caught. The
figure before the fault is that of the same input and script.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - fault
     - line caught
     - before
   * - every second cell of the partition with an SLVT twin swapped for it
     - ``FIGURE slvt_share_bpp_port_pct 49.99 FAIL``
     - 0.00%
   * - 1,000 buffers added to the partition
     - ``FIGURE utilization_bpp_port_pct 67.39 FAIL``
     - 66.06%
   * - ``u_port7`` moved 20 um east
     - ``FIGURE channel_u_port6_u_port7_um 30.15 FAIL``
     - 10.15 um
   * - the port buffer of ``sample_data[0]`` moved to the partition's north-east corner
     - ``FIGURE capture_band_bpp_port_SS_ps 332.89 FAIL``
     - 36.90 ps
   * - the 42 buffers of the partition's ``clk_core`` tree replaced by hold buffers
     - ``FIGURE clk_core_skew_SS_ps 446.19 FAIL``
     - 91.57 ps
   * - the partition's parasitics with a thousand times the load on the net into ``core_reset``
     - ``FIGURE flat_setup_wns_func_SS_ps -1721.87 FAIL``
     - -952.50 ps
   * - the top's parasitics missing
     - ``FAIL missing input``
     - 

The capture fault is measured on the partition's database with parasitics estimated from its
placement, since a moved cell has no extracted wiring. The utilization of the partition already
misses its target after the tree, so that fault was also planted in the placed partition, where
it took the figure from 58.00% to 59.33%.

Not run at the tree stage
-------------------------

No figure of the tree stage is a sign-off figure: nothing was routed or extracted then, and the
parasitics were estimated. ``make checks`` has not run on its own inputs, which do not exist yet. Its targets ran
with the inputs set to the stand-ins. The TT corner is not measured.
