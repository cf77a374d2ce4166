Power of the routed top
=======================

The whole sign-off run of the routed top (``build/signoff_top_full``) gives 135.7 mW at TT, on the
bench's workload in the functional mode, with ``clk_core`` at 0.96 ns. The command takes the top's
own cells from Liberty with the workload's activity and the extracted parasitics, counts each
partition at the power of the partition's own whole run, and adds the ``[power] macro_mw`` figures
of the top's limits to each memory on top of the power that the memory's Liberty view gives.

Breakdown
---------

The figures are read from the run's ``report.json`` (``power`` figures), its per-instance table
``power/instances.tsv`` and the per-instance powers that ``ir/VDD.tcl`` hands to the grid solver. The
partition's figure is the ``power_mw`` of its whole run (``build/signoff_port_full``), which measures
``u_port0`` in the top's bench, so every copy counts at the activity of port 0.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - part
     - instances
     - mW
     - source
   * - partitions, 8.693 mW each
     - 8
     - 69.55
     - partition's whole run
   * - burst buffers (64x256), the kit's view, 2.931 mW each
     - 8
     - 23.45
     - ``power/instances.tsv``
   * - template memories (128x64), the kit's view, 2.99 mW each
     - 2
     - 5.98
     - ``power/instances.tsv``
   * - memories, the specification's figures (2.5 and 1.2 mW)
     - 10
     - 22.40
     - ``macro_mw`` in the limits
   * - top clock network
     - 
     - 5.39
     - ``clock_power_mw``
   * - top registers
     - 
     - 4.19
     - ``sequential_power_mw``
   * - top combinational logic
     - 
     - 4.72
     - ``combinational_power_mw``
   * - total
     - 
     - 135.67
     - ``power_mw``

The top's own 26,639 standard cells come to 14.29 mW (7.10 mW internal, 7.17 mW switching,
0.03 mW leakage). The run's ``macro_power_mw`` of 121.4 mW counts every instance that is not a
standard cell of the top, so it holds the eight partitions (69.55 mW) as well as the memories
(51.83 mW). The memories alone take 51.83 mW, 29.43 mW more than the 22.4 mW that the specification
assumes for the ten of them.

Memory power in the grid analysis
---------------------------------

The static IR analysis does not use the specified memory powers alone. ``ir/VDD.tcl`` and
``ir/VSS.tcl`` give the solver the same per-instance powers as the total above::

    u_buf0.u_macro                 5.431 mW   (2.931 from Liberty + 2.5)
    u_tmpl_store.u_sram0.u_macro   4.194 mW   (2.994 from Liberty + 1.2)
    u_tmpl_store.u_sram1.u_macro   4.185 mW   (2.985 from Liberty + 1.2)
    u_port0                        8.693 mW   (partition's whole run)

The cause is that ``macro_mw`` is added to a macro's own power, and the kit's ``fakeram7_64x256``
and ``fakeram7_128x64`` views carry power of their own: 1.345 pJ on each rising and falling edge of
``clk``, and 128.9 uW of leakage. The memory clocks run in every cycle of the workload, so the clock
pin alone gives 2 x 1.345 pJ x 1.0417 GHz = 2.80 mW per memory, and the leakage 0.13 mW. The drop of
the run (1.31% on VDD and 1.61% on VSS, against 2% for the top) therefore rests on 29.4 mW more memory
power than specified and is pessimistic.

For the analysis to use 2.5 and 1.2 mW exactly, the memories' Liberty view must carry no power, so
that ``macro_mw`` is each memory's whole power. The configuration would name, for both memories, a
``[[macro]] lib`` that is a copy of the kit's view written under ``build/`` at run time, in the way that
the partition's views are fed from ``build/port/eco_views``, with the ``internal_power`` groups and
``cell_leakage_power`` removed and the timing unchanged. The total would then be 135.7 - 29.4 = 106.2 mW.

Not run
-------

No configuration or view copy of that kind exists yet, so the grid analysis with the specified memory
powers alone has not been run and its drop is not known. The breakdown is that of one workload at TT,
and the memory figures rest on the kit's abstract memory views, so they are estimates. Glitch power
is not counted, because the workload's activity comes from a simulation without cell delays.
