antalya_bpp fourth build: the partition's clock cells below the taps
======================================================================

The fourth build of the top runs from the tree stage on the third build's placement, with the stages
of ``e36637c``, in ``build/top2``. It was made because flat timing over both levels and the top's own
sign-off disagreed on where the port budgets count from.

Cause
-----

The port budgets count from the mean clock arrival at the registers. Sign-off reads the top with the
partitions as timing views, so its mean is the top's registers; flat timing takes both levels. On the
seventh ECO round of the third build the two were 7.9 ps apart at SS and 26.3 ps apart at FF, and the
reference registers that each picks were 7.4 ps apart at SS (late arrival) and 26.0 ps at FF (early
arrival). Flat timing of ``port2_scan_in[0]`` read setup -15.3 ps at SS and hold +26.1 ps at FF, where
sign-off read +7.1 ps and +7.2 ps. No buffer on the path could meet both views.

Both levels' registers are reached through the same spine, so the difference lies below the taps. Measured
flat on that round, the partition's registers are 170.4 ps behind the partition pin at SS and 119.8 ps at FF
(a ratio of 0.70), and the top's registers 158.5 ps and 89.0 ps (0.56). The top's trees were made of the RTL's
ICGx1 in RVT (51.4 ps at SS, 24.0 ps at FF from the kit's tables), BUFx4 to BUFx12f in LVT and 207 delay
buffers BUFx2 in RVT (26.1 ps and 12.7 ps in a chain), while the partition's tree is ICGx4 and BUFx12f and
BUFx16f in SLVT.

The remaining 15.0 ps of setup at SS and 7.1 ps of hold at FF between the views are the partition's own
derates behind its pin: its timing view is written without them, and flat timing applies 5% to the clock
and data paths inside the partition.

Fix
---

``cts.tcl`` sizes the top's clock gates up to ICGx4 in SLVT, except the divider's, and builds the band and
gate trees, their drivers and the delay buffers from BUFx12f and BUFx16f in SLVT. The ECO stage's delay and
clock-pin buffers follow. Its sizing of the scan-input paths now holds 15 ps of setup and 7 ps of hold in
hand for the partition's derates.

The first attempt clocked the memories with the registers, as before. At FF they then came 25 ps later
than in the third build, and the first ECO round found 2,203 hold endpoints failing (1,579 of them the
burst buffers' write inputs from the partitions, at -4 to -24 ps) and stopped when the hold repair reached
its buffer limit (``RSZ-0060`` after 3,349 buffers). A memory takes 50 ps of hold, and both its read and
write paths keep more than 300 ps of setup at SS, so each memory now gets its own driver on the root of its
column's register tree and is balanced to 50 ps ahead of the registers' target.

Tree and global route
---------------------

Clock arrival after the tree's repair (``clock_slow.rpt``, ``clock_fast.rpt``, late minimum and late mean):

.. list-table::
   :header-rows: 1

   * - sinks
     - third build, SS
     - fourth build, SS
     - third build, FF
     - fourth build, FF
   * - top registers, mean
     - 597.3 ps
     - 601.9 ps
     - 435.7 ps
     - 459.4 ps
   * - top registers, from
     - 551.6 ps
     - 577.3 ps
     - 409.9 ps
     - 440.3 ps
   * - memories, mean
     - 610.3 ps
     - 565.2 ps
     - 447.8 ps
     - 435.9 ps
   * - partition pins, mean
     - 430.4 ps
     - 430.9 ps
     - 345.5 ps
     - 345.3 ps
   * - insertion, both levels
     - 640.5 ps
     - 629.9 ps
     -
     -
   * - skew, both levels
     - 88.9 ps
     - 73.7 ps
     -
     -

The partitions' registers, flat, sit at about 607 ps at SS and 466 ps at FF, so the top's registers now
follow them at both corners within about 6 ps.

The global route has no overflow and no detoured net (27,262 nets). Its repair leaves setup +86.2 ps at SS and
hold -81.7 ps at FF on 393 endpoints (third build: +86.3 ps, -71.7 ps on 568), for the ECO stage.

ECO rounds
----------

The ECO stage ran on the filled database with the stages of ``4f92d47`` in its first round. That round's
session, which loads both corners, read one setup miss at SS, ``cfg_phase`` at -38.4 ps, where a session with
SS alone reads +21.2 ps on the same database, and 90 hold endpoints failing at FF (third build: 108). Before
``4f92d47`` that reading counted as work in every round, so that no round could pass its database through.
The repair inserted 478 hold buffers (third build's first round: 862), and the round's route ended with no
violation.

The second round found three hold misses at FF, the worst on the top's own scan input into
``u_axis_slice.m_axis_tdata[60]`` (-7.7 ps), which the hold repair could not lengthen within its setup margin
(``RSZ-0064``). Its path was nine small RVT hold buffers, and the register at its end is early at SS and late
at FF against the mean. The second and later rounds were therefore started by hand from the first round's
database with the ``eco.tcl`` of ``5d1a378``, which sizes that path's buffers as it does the partitions' scan
inputs: setup +16.8 ps and hold +16.1 ps after sizing. The round inserted 31 hold buffers, and its route ended
with no violation. The third round found nothing to repair (hold +9.2 ps at FF, no slew or capacitance
violation) and passed the database through, so the later rounds were not run.

.. list-table::
   :header-rows: 1

   * - round
     - ``eco.tcl`` of
     - hold at FF before
     - hold buffers
     - after the route, SS setup (one corner)
     - route violations
   * - 1
     - ``4f92d47``
     - -74.3 ps, 90 endpoints
     - 478
     - met
     - 0
   * - 2
     - ``5d1a378``
     - -7.7 ps, 3 endpoints
     - 31
     - met
     - 0
   * - 3
     - ``5d1a378``
     - +9.2 ps, none
     - none, passed through
     -
     -

Sign-off and own checks on the third round
------------------------------------------

The whole sign-off run on the third round's database (``build/signoff_top2``, configuration of ``3138269``,
8 threads, 84 minutes) ends SIGNOFF OPEN with 28 groups passed and only the ``tool:`` wells item of ``lvs``
open (976, as before). Setup +9.5 ps and hold +5.3 ps in every mode and corner, IR drop 1.50%, power
110.8 mW at TT, cell area 3,657.8 um2 and 741,633 um of wire.

``make -k checks`` on that run (scripts of ``3138269``, 3 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - third build, seventh round
     - fourth build, third round
     - limit
   * - flat functional setup at SS
     - -15.3 ps (TNS -78.4 ps)
     - -2.7 ps (TNS -3.4 ps), ``port3_scan_in[0]``
     - 0 ps
   * - flat hold at FF
     - +5.1 ps
     - +5.1 ps (inside a partition)
     - 0 ps
   * - ``clk_core`` insertion over both levels
     - 712.8 ps
     - 703.6 ps
     - 600 ps
   * - ``clk_core`` skew over both levels
     - 95.2 ps
     - 92.1 ps
     - 100 ps
   * - ``clk_cfg`` insertion
     - 383.7 ps
     - 386.1 ps
     - 420 ps
   * - SLVT share, top and whole design
     - 0.40% and 1.50%
     - 3.70% and 1.78%
     - 25%

Flat, the sinks of ``clk_core`` reach 631.7 to 692.6 ps (top registers), 611.5 to 630.3 ps (memories) and
648.0 to 703.6 ps (partitions' registers). The earliest sinks are now the memories, by design, and the
latest are still the partitions' registers, whose tree adds up to 199.8 ps behind the pin.

Flat and the ECO session's view of each core-side scan input, one corner a session on the same round
(setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - input
     - setup, ECO view
     - setup, flat
     - hold, ECO view
     - hold, flat
   * - ``port0_scan_in[0]``
     - 32.6 ps
     - 6.3 ps
     - 18.2 ps
     - 19.1 ps
   * - ``port2_scan_in[0]``
     - 29.5 ps
     - 2.7 ps
     - 15.0 ps
     - 15.8 ps
   * - ``port3_scan_in[0]``
     - 28.2 ps
     - -2.7 ps
     - 13.7 ps
     - 16.7 ps
   * - ``port7_scan_in[0]``
     - 33.4 ps
     - 7.4 ps
     - 21.9 ps
     - 22.6 ps
   * - ``scan_in``
     - 15.5 ps
     - 5.3 ps
     - 21.2 ps
     - 29.2 ps

At FF the two views now agree within 3 ps at the partitions' pins, which the tree's new cells were for. At
SS flat reads 25.9 to 30.9 ps less at the partitions' pins and 10.2 ps less on the top's own input. The
10 ps is the reference: flat takes a partition register near the mean, whose late arrival at SS is later
than that of the top register that the top's constraints take. The rest is the partition's own derates,
which its timing view leaves out.

Fourth round: the scan-input windows
------------------------------------

From ``3138269`` the ECO stage holds 31 ps of setup in hand at the partitions' scan inputs and 10 ps on the
top's, and a round whose scan inputs fall short of those windows counts as work. The fourth round, started by
hand on the third round's database, found all eight partition inputs short (setup -4.1 to +4.7 ps after the
31 ps) and the top's within them, sized the buffers to +10.2 to +17.2 ps of setup and +10.2 to +17.5 ps of
hold, inserted 12 hold buffers, and routed with no violation. Flat on its database, with the flow's own
extraction for the top, the scan inputs read setup +10.4 to +24.8 ps at SS and hold +9.5 to +24.3 ps at FF.

Sign-off and own checks on the fourth round
-------------------------------------------

The whole sign-off run on the fourth round's database (``build/signoff_top2_r4``, configuration of ``3138269``,
8 threads, recorded in ``runs/signoff.csv``) ends SIGNOFF OPEN, with 28 groups passed and only the ``tool:`` wells item of ``lvs`` open (976 again). Setup +24.5 ps and hold +5.4 ps in every mode and
corner, IR drop 1.50% (1.03% on the third build's seventh round; the clock buffers of the new trees are larger),
power 110.8 mW at TT, cell area 3,658.4 um2 and 741,649 um of wire.

``make -k checks`` on that run (scripts of ``3138269``, 3 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - flat setup and hold, functional, at SS
     - +10.4 ps and +26.0 ps
     - 0 ps
   * - flat setup and hold, functional, at FF
     - +116.9 ps and +5.1 ps
     - 0 ps
   * - flat setup and hold, shift, at SS and FF
     - +235.5 and +605.6 ps, +26.0 and +5.1 ps
     - 0 ps
   * - capture band, worst port, at SS and FF
     - 28.9 ps and 16.4 ps
     - 80 ps
   * - forwarded-clock insertion at SS and FF
     - 168.4 ps and 109.2 ps
     - 300 ps
   * - ``clk_core`` insertion over both levels
     - 702.2 ps (missed)
     - 600 ps
   * - ``clk_core`` skew over both levels
     - 90.8 ps
     - 100 ps
   * - ``clk_cfg`` insertion
     - 387.7 ps
     - 420 ps
   * - SLVT share: partition, top, whole design
     - 1.61%, 3.73% and 1.78%
     - 25%
   * - partition utilization
     - 65.96% (missed, unchanged)
     - 58%

Worst paths of the whole run (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``)::

    setup SS  +24.5 ps  m_axis_tready -> u_axis_slice.u_skid_gate.u_cell
    setup SS  +29.4 ps  m_axis_tready -> u_axis_slice.skid_valid
    hold  FF   +5.4 ps  u_band1.g_flag_delay.flag_line[5] -> u_band1.request_west[1]
    hold  FF   +7.5 ps  u_band1.tmpl_data[57] -> u_band0.stat_value[5]

Flat, the worst functional setup at SS is now ``port3_scan_in[0]`` at +10.4 ps, and the worst hold at FF,
+5.1 ps, lies inside a partition as before. ``make verify-shift`` on the final database: 19 of 19 chains shift,
with the reset and sample pins held. The partition cell in the top's GDS matches the signed-off partition GDS on every layer, and the design rules of the specification show no fault at either level. The hand-off views of the top were written again from a copy of the database in ``build/top2/final``, byte for byte the one that the whole run read (the same sha256 for the database and the GDS). ``make checks-handoff`` was run and fails on the top: it ties the views to the database that the sign-off configuration names, ``build/top/final``, which still holds the third build, and this run read ``build/top2/final4``. It passes on the partition. A whole run on the fourth build at ``build/top/final`` did not fit the session.

``make checks-selftest`` then ran on the same inputs. Its first run reported ``handoff was not caught``: the
planted stale view was the partition's LEF from before its ECO, which is byte for byte the ECO's, since the ECO
leaves the abstract unchanged, so the plant was no fault. The planted view is now the hand-off LEF with one line
added, and the second run passes every clean input and catches every planted fault. Not run: the TT corner of
the capture band and clock figures.

Layout
------

.. image:: antalya_bpp_fourth_final.png

Commits
-------

``e36637c`` (tree cells and memory lead; tree, spine, repair, global and detailed route, fill, first ECO round's
session with the ECO stage of ``4f92d47``), ``5d1a378`` (second and third ECO rounds), ``3138269`` (fourth ECO
round, sign-off and own checks), and the self-test's planted view of the commit after it.

Release clone
-------------

``make signoff`` in the clean clone, restarted at ``02c7465`` on the partition built there from ``73dd067``,
signed the partition off again with the lock compared (SIGNOFF PASS, 26 groups) and built the top through
global route (0 overflow, 0 of 27,333 nets detoured) and detailed route. Its ECO rounds found 116 hold endpoints
and 9 scan inputs short in the first round and 2 setup and 8 hold endpoints in the second. The run was stopped
in its third round's route at the end of the session, so it gave no top figures. The next run in that clone, at ``1db7aef``,
is the release run (``runs/antalya_bpp_release.rst``).
