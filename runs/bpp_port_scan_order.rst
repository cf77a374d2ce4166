bpp_port: scan chains ordered by clock gate
===========================================

The partition is placed at 58.00% and routed at 65.96% (65.95% in the release run). Of the 5 points that the
hold repair adds, nearly all sit on the scan chains: 3,476 of the 6,588 links from one flop's QN to the next
flop's SI carry one HB4xp67 each (3,475 in the release run), about 355 um2 or 4.6% of the core.

Cause
-----

A session at FF on the rebuilt partition that was signed off stage by stage (``build/port/eco/6_eco.odb``
with its SPEF, ``func.sdc`` with
``scan_en`` and ``test_mode`` free, one corner loaded as ``eco.tcl`` loads it) traced every link back to its
launching flop and read the clock arrivals on both sides. No link fails hold by itself: clock to QN is 30.2 ps
(median) against an SI hold time of 6.7 ps and the 10 ps uncertainty, so at zero skew a link keeps 10.8 to
31.5 ps without a cell. The cells come from skew that only the analysis sees. The tree is balanced (the nominal
skew between the two flops of a link averages 0.0 ps), but where the two flops hang under different clock
gates, the pessimism removal credits only the path above the split, and early launch against late capture
leaves 12.2 ps (median) of skew, about 7.4 ps of it from the 5% derates and 4.5 ps from the early and late slews
of the branches. The repair works to an 8 ps margin, which leaves room for about 6 ps.

==============================  =====  ================  ===========
links                           count  with a hold cell  skew, median
==============================  =====  ================  ===========
same clock leaf                 2,096  0                 0.6 ps
same gate, other leaf           528    72                3.8 ps
different clock gates           3,964  3,404             12.2 ps
==============================  =====  ================  ===========

``stitch.tcl`` ordered each chain by location alone, in a serpentine of 2.7 um strips. The flops of
bit-sliced structures under different gates lie side by side (the eight FIFO entries, the six cache rows), so
the chains changed gate at 3,964 of 6,588 links. The probe was first run from outside the repository; it is
now ``make port-scan-links`` (``flow/bpp_port/scan_links.tcl`` and ``scan_links.py``), whose tables on the same
database match the probe's link for link, and whose summary gives the figures of this section.

Fix
---

``stitch.tcl`` now groups each chain's flops by the pin that drives their clock through buffers (a clock
gate's output, or none for the root), keeps the serpentine inside each group, and visits the groups nearest
end first, with the group of the chain's last flop last. The synchronizer pairs, the chain ends by the scan
pins and the split by clock are unchanged. The chains now change gate 37 and 9 times, one more than the
fewest possible each, and the flop-to-flop wire grows from 9,311 um to 17,230 um.

Build
-----

The partition was built again from the stitch stage on the placement of that rebuilt partition (stages of the
commit that carries this record, 6 threads, then its whole sign-off run on 4 threads), and is compared with it
below. A first pass through global route on 4 threads gave the same figures.

=================================  =====================  ======================
figure                             chains by location     chains by clock gate
=================================  =====================  ======================
tree stage, design area            5,054 um2, 66%         4,730 um2, 62%
tree stage, setup SS / hold FF     -2.8 ps / +2.2 ps      +3.2 ps / +2.2 ps
global route, setup SS / hold FF   -2.5 ps / +4.1 ps      -1.0 ps / +3.6 ps
global route, overflow             0                      0
detailed route, violations         0                      0
routed, setup SS / hold FF         +7.1 ps / -1.6 ps      +8.3 ps / +3.5 ps
ECO, setup SS / hold FF            +5.7 ps / +5.0 ps      +8.1 ps / +4.8 ps
sign-off, setup / hold             +4.4 ps / +5.1 ps      +8.1 ps / +4.6 ps
hold cells on scan links           3,476                  267
hold cells in all                  3,922                  703
routed utilization                 65.96%                 61.69% (missed)
clk_core late, slow view           165.2 to 199.8 ps      164.2 to 198.4 ps
=================================  =====================  ======================

The whole sign-off run on the new ECO database ends::

    figures: ... cell_area_um2=4711.6 wire_length_um=1.5063e+05 power_mw=9.0231 period_ns=0.96
             setup_slack_ns=0.008053 hold_slack_ns=0.004574 ...
    SIGNOFF PASS bpp_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Worst paths, from the timing reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``)::

    setup SS  +8.1 ps  buf_rdata[142] -> u_fetch/g_cache[0].row[142]
    setup SS  +10.0 ps buf_rdata[142] -> u_fetch/g_cache[2].row[142]
    hold  FF  +4.6 ps  buf_rdata[17] -> u_fetch/g_cache[0].row[17]
    hold  FF  +4.9 ps  tmpl_data[76] -> u_fetch/template_in[76]

Both ends are the cache-row inputs, as in the partition before the change, so the chain order leaves them
alone. Those reports were written by a second whole run on the same database, started by ``make signoff`` in
a clone at the commit that carries this record and stopped after its timing group, because it emptied the
first run's folder; its worst setup and hold equal the first run's figures above.

Cell area fell from 5,040.2 to 4,711.6 um2, total wire rose 2.5% (146,917 to 150,630 um), and power fell
from 9.04 to 9.02 mW. ``make verify-shift`` with the new partition in the fourth build's top database shifts
all 19 chains (``SHIFT PASS``). ``checks/utilization.tcl`` reads 61.69%, still over 58%: the clock tree
(2.2 points), the ``scan_en`` and ``test_mode`` buffers (0.6) and the remaining hold cells (0.8) stay.

``make port-scan-links`` on the new ECO database (one thread, about 47 s) counts 6,588 links, 267 of them
with a hold cell (27.3 um2), and 703 hold cells in all. Of the 267, 242 sit on links that stay under one clock
gate but pass from one clock leaf to another (1,859 such links, 4.0 ps median skew), and 25 on the 46 links
that change gate (12.8 ps median skew); no link within one leaf has a cell. The chains still change leaf at
1,905 links, so ordering the flops by leaf within each gate would be the next step at the same cause; it has
not been tried.

Layout
------

The routed partition after its ECO, M2 to M5 (drawn with the settings of ``flow/bpp_port/route_image.py`` from
the ECO GDS):

.. image:: bpp_port_scan_order.png

Not run
-------

The top was not routed on this partition, so the release's top figures, the flat timing over both levels and
the top's sign-off still rest on the partition of the release run, whose chains are ordered by location. The
partition's run was not recorded in ``runs/signoff.csv``, whose figures stay those of the release.

The top was started on this partition by ``make signoff`` in a clone of ``dd33181`` whose build folder held
this partition. Its global route had no overflow
but detoured one net, ``scan_en`` (51.9 um over its tree), where every earlier build had none, and the recipe
went on into the detailed route. That run was stopped one minute into the detailed route, so it gave no routed
top; the detour is to be understood before the top is routed on this partition. Its global route left setup
+77.2 ps at SS and hold -74.0 ps at FF (537 endpoints) for the ECO stage.
