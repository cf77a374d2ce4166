Release run: make signoff in a clean clone
==========================================

The release figures come from one ``make signoff`` in a clean clone of the repository, with ``build/``
linked to a folder of its own under ``/var/cache`` and the lock beside the clone, so that sign-off compares
it. The run of record started at ``1db7aef`` on 2026-12-25 at 15:45 UTC and ended at 19:22 UTC
(``release_signoff.log`` beside the clone), 8 threads for the top and 4 for the partition's whole run.

The build folder was not empty when that run started. The same clone had run ``make signoff`` twice
before: at ``73dd067``, from an empty folder, which built the partition to GDS and views, and at ``02c7465``,
which built the top from synthesis through its fill stage and two ECO rounds and was stopped in the third.
Each stage is redone when the content of its inputs changes, and no stage's input changed between those
commits and ``1db7aef``, so the run of record took the partition's stages and the top's stages through fill
as built and redid every ECO round, the GDS, both whole sign-off runs, the hand-off views and the own checks.
No stage was built by hand, and no file of the build was copied in from elsewhere.

Top build
---------

Clock arrival after the tree's repair (``build/top/cts/clock_slow.rpt``), at SS:

============================  =====  ========  =========  =========
sinks                         count  late min  late mean  late max
============================  =====  ========  =========  =========
``clk_core``, top registers   5,070  576.1     600.0      623.2
``clk_core``, memories        10     556.3     561.9      571.9
``clk_core``, partition pins  8      421.2     428.1      433.3
``clk_cfg``, registers        114    350.9     360.6      388.2
============================  =====  ========  =========  =========

The global route has no overflow and no detoured net. Its repair leaves setup +84.3 ps at SS and hold
-71.8 ps at FF (494 endpoints) for the ECO stage, as in the fourth build (``runs/antalya_bpp_fourth_build.rst``).

ECO rounds
----------

The ECO stage is one recipe of seven rounds, each on the round before's database. Setup and hold are the
round's own reading of its input with both corners loaded, so the slow setup miss in every round is
``cfg_phase``, which the round leaves to sign-off.

=====  ======================  ===================  ===========================  ============  ==========
round  setup at SS, input      hold at FF, input    repair                       hold buffers  route DRC
=====  ======================  ===================  ===========================  ============  ==========
1      -41.1 ps, 1 endpoint    -87.3 ps, 116        hold, 9 scan inputs, slew    630           0
2      -19.6 ps, 3             -19.6 ps, 8          2 setup, 8 hold              45            0
3      -25.2 ps, 1             +8.7 ps              2 slew                       15            0
4      -22.6 ps, 1             +9.2 ps              none, copied through         0             n/a
=====  ======================  ===================  ===========================  ============  ==========

The hold figures of rounds 3 and 4 (+8.7 and +9.2 ps) are not the worst hold of the database read: with no
path failing, the round printed the slack of the first path group only (corrected in ``f6b9a09``), and sign-off
read +1.5 ps on the final database. Rounds 5 to 7 copied the database through as round 4 did. The fourth build of record reached the same state in
four rounds started by hand, and this run in three by the recipe. The final database is round 3's.

Sign-off
--------

The partition's whole run (``build/signoff_port_full``) ends SIGNOFF PASS, 26 groups passed, with setup
+8.3 ps and hold +5.0 ps. The top's (``build/signoff_top_full``) ends SIGNOFF OPEN, 28 groups passed and only
the ``tool:`` wells item of ``lvs`` open, which was tried again here and reports 976 untapped n-wells as before::

    OPEN  lvs          6 of 7 items passed, 1541 s
            fail wells: 976 n-wells reach no tap (fill every row): 1004.076,45.09 um, ...
    figures: ... cell_area_um2=3678.4 wire_length_um=7.4176e+05 power_mw=111.08 ...
             setup_slack_ns=0.020721 hold_slack_ns=0.001527 ...
    SIGNOFF OPEN antalya_bpp (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths (``slack`` items)::

    setup SS  +20.7 ps  scan_in -> u_axis_slice.m_axis_tdata[58]/SI
    hold  FF   +1.5 ps  u_band4.entry_data[102] -> u_band4.bus_chunk_west[14]
    output setup SS  +38.6 ps  u_clkrst.cfg_phase -> cfg_phase

IR drop is 1.49% on VDD and 1.86% on VSS against the top's 2%, the DRC deck ran on 300 of 1,498 windows, and
both runs were recorded in ``runs/signoff.csv``.

Own checks
----------

``make signoff`` ran ``make checks`` without ``-k``, so the checks stopped after ``checks-clock``, whose
``clk_core`` insertion is a listed miss, and utilization, SLVT share, the GDS identity, the hand-off check and
the design rules did not run inside it. They were run afterwards in the same clone, on the same databases, by
``make -k checks-utilization checks-slvt checks-gds checks-handoff checks-rules``, and the recipe now runs the
checks with ``-k``. ``make checks-selftest``, the scan shift simulation with its three self-tests and the
four-state simulation with its self-test ran inside the run. The run's summary::

    signoff: bpp_port to GDS and views passed
    signoff: antalya_bpp to GDS passed
    signoff: bpp_port sign-off run passed (SIGNOFF PASS)
    signoff: antalya_bpp sign-off run passed (SIGNOFF OPEN)
    signoff: hand-off views passed
    signoff: checks FAILED
    signoff: checks-selftest passed
    signoff: verify-shift passed
    signoff: verify-fourstate passed

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - flat setup and hold, functional, at SS
     - +13.7 ps and +25.5 ps
     - 0 ps
   * - flat setup and hold, functional, at FF
     - +120.5 ps and +1.5 ps
     - 0 ps
   * - flat setup and hold, shift, at SS and FF
     - +257.2 and +616.5 ps, +25.5 and +1.5 ps
     - 0 ps
   * - capture band, worst port, at SS and FF
     - 33.8 ps (port 3) and 18.1 ps (port 5)
     - 80 ps
   * - forwarded-clock insertion at SS and FF
     - 168.4 ps and 109.6 ps
     - 300 ps
   * - ``clk_core`` insertion over both levels
     - 698.8 ps (missed)
     - 600 ps
   * - ``clk_core`` skew over both levels
     - 82.9 ps
     - 100 ps
   * - ``clk_cfg`` insertion
     - 393.0 ps
     - 420 ps
   * - SLVT share: partition, top, whole design
     - 1.61%, 3.67% and 1.78%
     - 25%
   * - partition utilization
     - 65.95% (missed)
     - 58%

Flat, the ``clk_core`` sinks reach 635.6 to 698.8 ps (top registers), 615.9 to 628.3 ps (memories) and 647.1
to 696.6 ps (partition registers) at SS. The partition cell in the top's GDS matches the
partition's signed-off GDS on every layer, the hand-off views of both levels match the databases that signed
off, and the design rules of the specification show no fault at either level. The scan shift simulation shifts all 19 chains with the reset and sample pins held, and its
three self-tests catch the open scan input, the reset pulse and the sample pin. The four-state simulation
leaves no control output unknown after reset, and its self-test catches the planted fault.

Against the fourth build of record the capture band is about 5 ps wider at SS (33.8 against 28.9 ps), because
this partition was built again from an empty folder and its own band is 32.8 ps (27.9 ps in the build signed
off stage by stage), and the worst hold is 3.9 ps thinner. Both stay within their limits.

Layout
------

.. image:: antalya_bpp_release_final.png
