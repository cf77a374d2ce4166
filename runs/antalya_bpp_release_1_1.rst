Release 1.1 run: make signoff from an empty build folder
========================================================

The figures of release 1.1 come from one ``make signoff`` at ``856bd08`` in a clean clone of the repository,
with ``build/`` linked to a new, empty folder under ``/var/cache`` and the lock beside the clone, so that
sign-off compares it. It started on 2026-12-26 at 03:11 UTC and ended at 08:02 UTC, 4 hours 51 minutes (``rel10_signoff.log``
beside the clone), 6 threads for the partition's build, 8 for the top's build and whole run, and 4 for the
partition's whole run. Every stage of both levels was built in this run, from synthesis, and nothing was built
by hand or copied in. The partition's chains are ordered by clock gate (``runs/bpp_port_scan_order.rst``), and
the top's ECO stage is that of ``8fb501d``. ``956c660`` and ``d7f5716``, which change the ECO stage, came after
the run started and are not in it.

Partition
---------

The partition was placed at 58% (4,457 um2 of cells), stitched into two chains of 4,258 and 2,332 flops, and
routed with 0 violations. Its ECO stage took two rounds (24 and 2 new cells), and its whole run
(``build/signoff_port_full``) ends SIGNOFF PASS, 26 groups passed, setup +5.8 ps and hold +5.3 ps. Its own
``clk_core`` tree reads 249.3 to 286.4 ps late at SS after global route, and its routed utilization is 61.69%,
as on the partition of ``runs/bpp_port_scan_order.rst``.

Top build
---------

Clock arrival after the tree's repair (``build/top/cts/clock_slow.rpt``), at SS:

============================  =====  ========  =========  =========
sinks                         count  late min  late mean  late max
============================  =====  ========  =========  =========
``clk_core``, top registers   5,070  575.4     600.6      622.2
``clk_core``, memories        10     556.6     563.3      574.3
``clk_core``, partition pins  8      424.7     429.7      434.8
``clk_cfg``, registers        114    360.1     380.8      397.5
============================  =====  ========  =========  =========

The global route has no overflow, and ``detours.py`` lists 0 of its 29,700 nets. Its repair leaves setup +78.5 ps
at SS and hold -62.2 ps at FF (445 endpoints) for the ECO stage.

The ECO stage is one recipe of seven rounds, each on the round before's database. Setup and hold are the round's
own reading of its input with both corners loaded, so the slow setup miss is ``cfg_phase``, which the round
leaves to sign-off (+24.9 ps there).

=====  ======================  ===================  =============================  ============  =========
round  setup at SS, input      hold at FF, input    repair                         hold buffers  route DRC
=====  ======================  ===================  =============================  ============  =========
1      -45.4 ps, 2 endpoints   -85.8 ps, 106        1 setup, hold, 7 scan inputs   543           0
2      -32.2 ps, 1             -24.9 ps, 6          6 hold                         44            0
3      -30.5 ps, 1             -15.9 ps, 2          2 hold                         14            0
4      -33.6 ps, 1             +3.0 ps              none, copied through           0             n/a
=====  ======================  ===================  =============================  ============  =========

Every repairing round's global route had 0 overflow. Rounds 5 to 7 copied the database through as round 4 did, so
the final database is round 3's.

Sign-off
--------

The top's whole run (``build/signoff_top_full``) ends SIGNOFF OPEN, 28 groups passed and only the ``tool:`` wells
item of ``lvs`` open, which was tried again here and reports 976 untapped n-wells as before::

    OPEN  lvs          6 of 7 items passed, 1942 s
            fail wells: 976 n-wells reach no tap (fill every row): 1004.076,45.09 um, ...
    SIGNOFF OPEN antalya_bpp (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths (``slack`` items)::

    setup SS   +12.4 ps  m_axis_tready -> u_axis_slice.u_skid_gate.u_cell/ENA
    hold  FF    +4.7 ps  u_tmpl_store.control[16] -> u_band4.seq_end/D
    output setup SS  +24.9 ps  u_clkrst.cfg_phase -> cfg_phase

IR drop is 1.52% on VDD and 1.48% on VSS against 2%, power is 110.9 mW at TT (94.7 mW of it in the hard macros:
the eight partitions at their own run's 9.0 mW and the ten memories at the specification's 22.4 mW), the DRC deck ran on 300 of 1,498 windows with no marker outside the rules that stock
blocks break, and both runs were recorded in ``runs/signoff.csv``.

Own checks
----------

``make -k checks`` ran on both whole runs and the final databases, then ``make checks-selftest``, and the scan
shift simulation with its three self-tests ran beside the top's whole run. The checks fail on the missed
``clk_core`` insertion and the partition's utilization, both listed as pending, and on no other figure. The
partition cell in the top's GDS matches the partition's signed-off GDS on every layer, the hand-off views of
both levels match the databases that signed off, and the design rules of the specification show no fault at
either level. The scan shift simulation shifts all 19 chains with the reset and sample pins held, its three
self-tests catch the open scan input, the reset pulse and the sample pin, every self-test of the own checks
catches its planted fault, and the four-state simulation leaves no control output unknown after reset. The run's
summary::

    signoff: bpp_port to GDS and views passed
    signoff: antalya_bpp to GDS passed
    signoff: bpp_port sign-off run passed (SIGNOFF PASS)
    signoff: antalya_bpp sign-off run passed (SIGNOFF OPEN)
    signoff: hand-off views passed
    signoff: checks FAILED
    signoff: checks-selftest passed
    signoff: verify-shift passed
    signoff: verify-fourstate passed

The final database's 30,414 nets have no detour (``detours.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - flat setup and hold, functional, at SS
     - +5.9 ps and +28.6 ps
     - 0 ps
   * - flat setup and hold, functional, at FF
     - +114.9 ps and +4.7 ps
     - 0 ps
   * - flat setup and hold, shift, at SS and FF
     - +228.5 and +602.1 ps, +28.6 and +4.7 ps
     - 0 ps
   * - capture band, worst port, at SS and FF
     - 33.2 ps (port 7) and 18.3 ps (port 2)
     - 80 ps
   * - forwarded-clock insertion at SS and FF
     - 168.2 ps and 108.4 ps
     - 300 ps
   * - ``clk_core`` insertion over both levels
     - 703.5 ps (missed)
     - 600 ps
   * - ``clk_core`` skew over both levels
     - 81.8 ps
     - 100 ps
   * - ``clk_cfg`` insertion
     - 404.9 ps
     - 420 ps
   * - SLVT share: partition, top, whole design
     - 1.79%, 3.69% and 1.96%
     - 25%
   * - partition utilization
     - 61.69% (missed)
     - 58%
   * - channels between partitions
     - 10.15 um
     - 12 um

Flat, the ``clk_core`` sinks reach 638.4 to 696.0 ps (top registers), 621.7 to 634.4 ps (memories) and 654.3 to
703.5 ps (partition registers) at SS. The latest is a partition register, ``u_port4/u_fetch/template_row[10]``, and
the earliest a memory, so the memories, clocked ahead of the registers for their input hold, set the skew. The
partition alone has a capture band of 32.6 ps at SS and 18.0 ps at FF at its own pins, with 164.4 ps of
forwarded-clock insertion, so the top's pin buffers and wires add about 0.6 ps of band and 4 ps of insertion.

Layout
------

.. image:: antalya_bpp_release_1_1.png
