antalya_bpp clock spine
=======================

The core clock's trunk was measured as a spine before the top is rebuilt on it. Every figure here comes from
the top's placed database of floorplan W4 (``build/top/place/3_place.odb``, ``b8d1eb0``'s RTL, the
partition's views of its second routing pass), so the placement is the one of ``runs/antalya_bpp_route.rst``.
On that database ``cts.tcl`` built the trunk, its drops and the trees below them, and ``spine.tcl`` then
routed the spine's 39 nets alone, before any signal net: the pin's net, the trunk and the eight partition
drops. It extracts them with the kit's rules (``rcx_patterns.rules``) and reads each column's chain at SS
with the 5% derates of the functional constraints. The partition adds the insertion of its timing model,
218.2 ps (the signed-off ECO view gives 217.4 ps), so the flat figure is the partition's latest register.
Everything ran on 5 threads. The detailed route of the spine ended with 0 violations in every variant.

Spine
-----

The spine runs from the pin down M7 to the strip between the partitions and the burst buffers, east along M6
to the band centre and from there in balanced halves to each column's tap, with an SLVT INVx13 at most 90 um
apart (14 stages to every tap) and an SLVT BUFx16f at each partition pin. Its nets carry the non-default rule
``clock_spine``: three tracks wide (0.096 um) at twice the spacing on M6 and M7. Double width is not
legal there, because the kit's deck rejects every even multiple of the 32 nm width on M6 and M7 (``M6.W.3``,
``M7.W.3``), so the nearest legal width above it is used.

.. list-table:: Spine, routed and extracted, SS with OCV (ps)
   :header-rows: 1

   * - column
     - pin to centre
     - centre to tap
     - tap to partition pin
     - at partition pin
     - partition
     - latest register
   * - 0
     - 252.3
     - 153.1
     - 26.2
     - 431.7
     - 218.2
     - 649.9
   * - 1
     - 252.3
     - 153.2
     - 25.9
     - 431.4
     - 218.2
     - 649.6
   * - 2
     - 252.3
     - 156.3
     - 26.7
     - 435.3
     - 218.2
     - 653.6
   * - 3
     - 252.3
     - 153.0
     - 26.1
     - 431.4
     - 218.2
     - 649.6
   * - 4
     - 248.4
     - 156.5
     - 26.3
     - 431.2
     - 218.2
     - 649.4
   * - 5
     - 248.4
     - 156.4
     - 26.3
     - 431.1
     - 218.2
     - 649.3
   * - 6
     - 248.4
     - 148.7
     - 25.6
     - 422.6
     - 218.2
     - 640.9
   * - 7
     - 248.4
     - 148.8
     - 25.7
     - 422.9
     - 218.2
     - 641.1

The LVT trunk of the committed tree (INVx11 at most 90 um apart, default rule, ``build/top/cts/4_cts.odb``),
routed and extracted in the same way:

.. list-table:: LVT trunk, routed and extracted, SS with OCV (ps)
   :header-rows: 1

   * - column
     - pin to centre
     - centre to tap
     - tap to partition pin
     - at partition pin
     - latest register
   * - 0
     - 328.9
     - 221.6
     - 32.3
     - 582.8
     - 801.1
   * - 1
     - 328.9
     - 218.6
     - 30.3
     - 577.9
     - 796.1
   * - 2
     - 328.9
     - 225.4
     - 32.1
     - 586.5
     - 804.7
   * - 3
     - 328.9
     - 218.6
     - 29.9
     - 577.5
     - 795.7
   * - 4
     - 325.8
     - 241.3
     - 33.0
     - 600.1
     - 818.3
   * - 5
     - 325.8
     - 224.9
     - 30.4
     - 581.0
     - 799.3
   * - 6
     - 325.8
     - 219.1
     - 29.9
     - 574.7
     - 793.0
   * - 7
     - 325.8
     - 215.2
     - 29.9
     - 570.9
     - 789.1

What was tried
--------------

Each variant is ``cts.tcl`` on the same placement and ``spine.tcl`` on its tree. The two levers were taken
one at a time, with copies of ``cts.tcl`` that left out the rule or used LVT cells, and the stage spacing
with the final cells and rule.

.. list-table::
   :header-rows: 1

   * - trunk
     - partition pins (ps)
     - latest register (ps)
   * - LVT INVx11, default rule (committed tree)
     - 570.9 to 600.1
     - 818.3
   * - LVT INVx11, ``clock_spine``
     - 457.7 to 468.7
     - 686.9
   * - SLVT INVx13, default rule
     - 502.3 to 538.6
     - 756.8
   * - SLVT INVx13, ``clock_spine``, 90 um
     - 422.6 to 435.3
     - 653.6
   * - SLVT INVx13, ``clock_spine``, 130 um (10 stages)
     - 416.1 to 441.8
     - 660.1
   * - SLVT INVx13, ``clock_spine``, 180 um (9 stages)
     - 415.4 to 441.1
     - 659.3

The wide rule is worth 100 to 130 ps and the SLVT cells 35 to 70 ps, together 150 to 165 ps against the 80 to
95 and 60 ps estimated in the plan. Fewer, longer stages gave no gain and twice the spread between columns,
so the spine keeps 90 um.

What limits it
--------------

Column 2's chain, the latest, shows where the time goes (arrival at SS, ps)::

    clk_trunk_pin_1/A     INVx13_ASAP7_75t_SL    28.4 rise
    clk_trunk_centre_1/A  INVx13_ASAP7_75t_SL    53.5 fall
    clk_trunk_centre_2/A  INVx13_ASAP7_75t_SL    81.6 rise
    clk_trunk_centre_7/A  INVx13_ASAP7_75t_SL   212.9 fall
    clk_trunk_0_4_1/A     INVx13_ASAP7_75t_SL   252.3 rise
    clk_trunk_2_3_1/A     INVx13_ASAP7_75t_SL   385.4 fall
    clk_port_drive_2/A    BUFx16f_ASAP7_75t_SL  408.6 rise
    u_port2/clk_core      bpp_port              435.3 rise

A stage of about 86 um costs 26 to 28 ps, half of it in the wire from one inverter's output to the next
one's input and half in the inverter. The spine from the pin to the far taps is about 1,050 um, which the
corner pin and the centre tap of a balanced tree cannot shorten, so at about 0.40 ps/um the top's share is
about 435 ps. With the 600 ps limit and a reserve of 30 ps, the partition's latest register may be at most
134.7 ps behind its pin. The signed-off partition is at 218.2 ps, which gives 653.6 ps flat, 53.6 ps over the
limit.

Holding the spine
-----------------

The detailed router rips up and moves ordinary wires, FIXED ones too, but leaves special wiring alone. The
spine is therefore routed in a scratch session from which every other net is removed, and ``spine_splice.tcl``
copies its wires and vias, shape by shape, onto the same nets of the full block as special wiring before the
global route. Extraction skips special nets (``RCX-0107 Nothing is extracted out of 39 nets!``), so after the
detailed route ``spine_def.py`` replaces the spine's special entries in the routed DEF by its ordinary wiring
from the scratch route, and ``spine_read.tcl`` reads that DEF back. On this placement the extracted
parasitics of all 39 nets after splice, DEF and read were the same as the scratch route's. The whole round
was tried once on the spine's tree database, without repair: ``grt.tcl`` (611 overflow, the old RTL's
congestion), ``route.tcl``, which took the signal nets from 16,505 violations after the first pass to 0 in 43
minutes around the special spine, then ``spine_def.py`` and ``spine_read.tcl``. Copying the wiring
back through odb's wire decoder in Tcl failed instead: the 223 patch rectangles of the spine cannot be read
through that binding.

Unchecked: the kit's deck also wants each V5 and V6 cut as wide as the M6 or M7 wire that it lands on
(``V5.M6.AUX.2``, ``V6.M7.AUX.2``), which a 32 nm cut on the 96 nm spine is not. The power grid's cuts on its
wide straps stand the same way. Only the sign-off DRC will show whether this is a class of its own.

clk_cfg and the cfg-to-core hold buffers
----------------------------------------

``clk_cfg`` stays on the root. On the committed tree it reaches its registers at 391.0 ps at the latest (mean
380.0 ps, estimated, ``build/top/cts/clock_slow.rpt``) and on the spine's tree at 388.4 ps (estimated, the
balancing round of ``cts.tcl``), against its 420 ps limit. Sign-off read 335.9 ps as its mean on the routed
top. With the spine the core registers are aimed at about 650 ps, so ``clk_cfg`` leads them by about 260 ps
instead of about 400 ps.

The 2,649 hold buffers of the committed tree's repair (``build/top/cts/4_cts.odb``), sorted in an OpenSTA
session of their own by the clocks of the registers behind and ahead of each buffer:

.. list-table::
   :header-rows: 1

   * - path class
     - hold buffers
   * - ``clk_cfg`` registers to ``clk_core`` registers
     - 819
   * - ``clk_cfg`` registers to both ``clk_cfg`` and ``clk_core`` registers
     - 723
   * - ``clk_core`` to ``clk_core``, data inputs
     - 718
   * - ``clk_core`` to ``clk_core``, scan inputs
     - 238
   * - root-clocked synchronizers and divider to tree-clocked registers and pins
     - 58
   * - scan inputs of the partitions' chains
     - 78
   * - ``scan_in`` and ``m_axis_tready``
     - 15

So 1,542 buffers, 58% of them, mend paths launched by ``clk_cfg`` registers.
