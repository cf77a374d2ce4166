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

With the kit's memory views, the static IR analysis does not use the specified memory powers alone.
``ir/VDD.tcl`` and ``ir/VSS.tcl`` of the whole run give the solver the same per-instance powers as the
total above::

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

Specified memory powers
-----------------------

For the analysis to use 2.5 and 1.2 mW exactly, the memories' Liberty views must carry no power, so
that ``macro_mw`` is each memory's whole power. The top's configuration now names, for both memories, a
``[[macro]] lib`` that make writes under ``build/memories`` from the kit's view, with its six
``internal_power`` groups and its ``cell_leakage_power`` removed (``make top-memory-views``). Every
other line is the kit's, so the timing arcs are unchanged, and the views still count as typical only
and keep their 10% derate at every corner.

``signoff run signoff/antalya_bpp.toml --only power,ir --out build/signoff_top_ir -j 3`` on the same
final database gives the solver::

    u_buf0.u_macro                 2.500 mW   (0.0003 from Liberty + 2.5)
    u_tmpl_store.u_sram0.u_macro   1.262 mW   (0.062 from Liberty + 1.2)
    u_tmpl_store.u_sram1.u_macro   1.253 mW   (0.053 from Liberty + 1.2)
    u_port0                        8.693 mW   (partition's whole run)

What Liberty still gives a memory is the switching power of the nets that its outputs drive, which
OpenSTA counts at the driver as for any cell. It is 0.12 mW for the ten memories, 0.115 mW of it on the
two template memories.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - kit's views (``build/signoff_top_full``)
     - copies (``build/signoff_top_ir``)
     - limit
   * - ten memories
     - 51.83 mW
     - 22.52 mW
     - 
   * - total power (``power_mw``)
     - 135.67 mW
     - 106.36 mW
     - 
   * - drop on VDD
     - 1.31% (9.18 mV)
     - 0.95% (6.62 mV)
     - 2%
   * - drop on VSS
     - 1.61% (11.28 mV)
     - 1.02% (7.17 mV)
     - 2%

The run's ``macro_power_mw`` is 92.06 mW (the partitions' 69.55 and the memories' 22.52), and the
top's own cells (14.29 mW) are the same as in the whole run. The worst point on VSS stays at
``clk_memory_drive_2`` (553.3, 135.5 um). On VDD it moves from there to ``u_port1`` (235.7, 42.7 um),
now that the memories near the clock drive draw less::

    drop/VDD pass 0.94614 % (at most 2), 6.62 mV at u_port1 (235.716, 42.66)
    drop/VSS pass 1.0236 % (at most 2), 7.17 mV at clk_memory_drive_2 (553.284, 135.54)

Not run
-------

Only the power and IR groups of a whole run were made with the copies. The early run on the placed top
(``build/signoff_top_early_mem``) read them at every corner and passed its sdc, constrained and
exceptions checks. Slack, electrical and macros have not been run on them, although their timing lines
are the kit's. The breakdown is that of one workload at TT, and the memory figures rest on the kit's
abstract memory views and the specification's assumed powers, so they are estimates. Glitch power is
not counted, because the workload's activity comes from a simulation without cell delays.
