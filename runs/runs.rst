Runs
====

One row per run that decided something. Timing is at SS with ideal clocks and placement
parasitics unless the stage says otherwise. Each row's record is named in the last column.

=========  ============  =========  ==========  ==========  =========  ========  =====  ============  ======================
level      stage         clock      WNS (ps)    TNS (ps)    hold       overflow  DRC    area (um2)    record
=========  ============  =========  ==========  ==========  =========  ========  =====  ============  ======================
bpp_port   synthesis     n/a        n/a         n/a         n/a        n/a       n/a    3,930         lanes.rst
bpp_port   placement 1   clk_core   -144.7      -23,418     not run    not run   n/a    4,461         bpp_port_place.rst
bpp_port   placement 2   clk_core   -49.2       -955        not run    not run   n/a    4,457         bpp_port_place.rst
bpp_port   placement 3   clk_core   +32.3       0           not run    0 [1]_    n/a    4,457         bpp_port_place.rst
bpp_port   placement 3   clk_port   +248.5      0           not run    0 [1]_    n/a    4,457         bpp_port_place.rst
top        synthesis     n/a        n/a         n/a         n/a        n/a       n/a    1,205 [2]_    antalya_bpp_synth_cells.txt
top        placement     clk_core   -245.9      -48,966     not run    not run   n/a    80,733 [3]_   antalya_bpp_place.rst
top        placement     clk_cfg    +229.3      0           not run    not run   n/a    80,733 [3]_   antalya_bpp_place.rst
top        placement 2   clk_core   -788.9      -21,252     not run    not run   n/a    80,820 [3]_   antalya_bpp_place.rst
top        placement 2   clk_cfg    +173.7      0           not run    not run   n/a    80,820 [3]_   antalya_bpp_place.rst
top        placement 3   clk_core   +80.4       0           not run    not run   n/a    81,555 [3]_   antalya_bpp_place.rst
top        placement 3   clk_cfg    +100.2      0           not run    not run   n/a    81,555 [3]_   antalya_bpp_place.rst
top        placement 4   clk_core   +0.4        0           not run    338,621   n/a    n/a           antalya_bpp_place.rst
top        placement 4   clk_cfg    +66.7       0           not run    338,621   n/a    n/a           antalya_bpp_place.rst
bpp_port   tree          clk_core   -3.4        -7.5        +1.3       n/a       n/a    5,029         bpp_port_route.rst
bpp_port   global route  clk_core   -0.3        -0.3        -3.8       0         n/a    5,041         bpp_port_route.rst
bpp_port   routed [4]_   clk_core   +12.4       0           -7.9       0         0      5,041         bpp_port_route.rst
bpp_port   grt 2 [5]_    clk_core   +0.9        0           -3.3       0         n/a    5,088         bpp_port_route.rst
top        tree [6]_     clk_core   -280.2      n/a         met        431,690   n/a    n/a           antalya_bpp_route.rst
top        tree [6]_     clk_cfg    -101.8      n/a         met        431,690   n/a    n/a           antalya_bpp_route.rst
bpp_port   routed 3      clk_core   +11.2       0           -2.0 [7]_  0         0      5,088         bpp_port_route.rst
bpp_port   ECO           clk_core   +5.5        0           +0.1 [7]_  0         0      5,109         bpp_port_route.rst
top        placement 5   clk_core   +2.9        0           not run    6,765     n/a    n/a           antalya_bpp_place.rst
top        placement 5   clk_cfg    +193.3      0           not run    6,765     n/a    n/a           antalya_bpp_place.rst
top        tree 2 [8]_   clk_core   -3.0        -5.2        -24.9      724 [9]_  n/a    81,823 [3]_   antalya_bpp_route.rst
top        tree 2 [8]_   clk_cfg    +0.5        0           +7.3       724 [9]_  n/a    81,823 [3]_   antalya_bpp_route.rst
top        routed        n/a        not run     not run     not run    724 [9]_  0      n/a           antalya_bpp_route.rst
bpp_port   ECO 2         clk_core   +5.7        0           +5.0 [7]_  0         0      n/a           bpp_port_route.rst
bpp_port   sign-off      all [10]_  +5.2        0           +5.1       0         pass   5,081         bpp_port_route.rst
top        sign-off      all [10]_  -1,232.5    -174,201    -720.1     724 [9]_  pass   81,823 [3]_   antalya_bpp_route.rst
top        spine [12]_   clk_core   n/a         n/a         n/a        n/a       0      n/a           antalya_bpp_spine.rst
top        synthesis 2   n/a        n/a         n/a         n/a        n/a       n/a    2,187 [11]_   antalya_bpp_synth_cells.txt
bpp_port   tree 2 [16]_  clk_core   -2.8        -2.8        +2.2       n/a       n/a    5,054         bpp_port_route.rst
bpp_port   grt 3 [16]_   clk_core   -2.6        -6.7        +4.1       0         n/a    5,067         bpp_port_route.rst
bpp_port   routed 4      clk_core   +7.7        0           +1.5 [7]_  0         0      5,067         bpp_port_route.rst
bpp_port   ECO 3         clk_core   +7.8        0           +4.9 [7]_  0         0      5,068         bpp_port_route.rst
bpp_port   sign-off 2    all [10]_  +6.4        0           +4.9       0         pass   5,040         bpp_port_route.rst
top        placement 6   clk_core   -2.3        -2.3        not run    0 [13]_   n/a    80,652 [3]_   antalya_bpp_bus_route.rst
top        tree 3 [14]_  clk_core   +68.8       0           -72.0      n/a       n/a    81,015 [3]_   antalya_bpp_bus_route.rst
top        grt 3 [14]_   clk_core   -53.8       n/a         n/a        0         n/a    81,015 [3]_   antalya_bpp_bus_route.rst
top        grt 4 [14]_   clk_core   +92.3       0           -81.0      0         n/a    81,020 [3]_   antalya_bpp_bus_route.rst
top        routed 2      n/a        not run     not run     not run    0         0      81,020 [3]_   antalya_bpp_bus_route.rst
top        sign-off 2    all [15]_  -36.6       -53.7       -67.4      0         n/a    81,020 [3]_   antalya_bpp_bus_route.rst
bpp_port   grt 4 [17]_   clk_core   -2.5        -3.8        +4.1       0         n/a    5,067         antalya_bpp_closure.rst
bpp_port   routed 5      clk_core   +7.1        0           -1.6 [7]_  0         0      5,067         antalya_bpp_closure.rst
bpp_port   ECO 4         clk_core   +5.7        0           +5.0 [7]_  0         0      5,068         antalya_bpp_closure.rst
bpp_port   sign-off 3    all [10]_  +4.4        0           +5.1       0         pass   5,040         antalya_bpp_closure.rst
top        tree 4 [18]_  clk_core   +71.9       0           -68.7      n/a       n/a    80,996 [3]_   antalya_bpp_closure.rst
top        grt 5 [18]_   clk_core   +86.8       0           -68.7      0         n/a    81,001 [3]_   antalya_bpp_closure.rst
top        routed 3      n/a        not run     not run     not run    0         0      81,001 [3]_   antalya_bpp_closure.rst
top        sign-off 3    all [15]_  -36.6       -185.4      -93.2      0         fail   81,001 [3]_   antalya_bpp_closure.rst
top        ECO 1         clk_core   -37.3       n/a         -63.3      0         40     n/a           antalya_bpp_closure.rst
top        grt 6 [19]_   clk_core   +86.8       0           -68.7      0         n/a    81,152 [3]_   antalya_bpp_closure.rst
top        ECO 2         clk_core   -31.7       n/a         -62.8      0         109    n/a           antalya_bpp_closure.rst
top        grt 7 [20]_   clk_core   +86.3       0           -71.7      0         n/a    n/a           antalya_bpp_closure.rst
top        routed 4      clk_core   -24.6       -126.3      not read   0         0      81,167 [3]_   antalya_bpp_closure.rst
top        ECO 3 [21]_   clk_core   -27.4       -152.3      -15.6      0         0      81,231 [3]_   antalya_bpp_closure.rst
top        ECO 4 [21]_   clk_core   -19.9       -73.5       -15.9      0         0      81,240 [3]_   antalya_bpp_closure.rst
top        sign-off 4    all [10]_  -19.9       -73.5       -17.5      0         pass   81,240 [3]_   antalya_bpp_closure.rst
top        ECO 5 [22]_   clk_core   -16.2       -52.9       -4.2       0         0      81,242 [3]_   antalya_bpp_closure.rst
top        ECO 6 [22]_   clk_core   0.0         0           +5.1       0         0      81,244 [3]_   antalya_bpp_closure.rst
top        sign-off 5    all [23]_  +12.2       0           +6.4       0         pass   81,244 [3]_   antalya_bpp_closure.rst
top        ECO 7 [22]_   clk_core   0.0         0           not read   0         0      81,262 [3]_   antalya_bpp_closure.rst
top        ECO 8 [22]_   clk_core   0.0         0           -9.1       0         0      81,278 [3]_   antalya_bpp_closure.rst
top        sign-off 6    all [10]_  +4.4        0           -9.4       0         pass   81,278 [3]_   antalya_bpp_closure.rst
top        ECO 9 [24]_   clk_core   -4.1        -4.1        +7.2       0         0      81,295 [3]_   antalya_bpp_closure.rst
top        sign-off 7    all [25]_  +7.1        0           +7.2       0         pass   81,295 [3]_   antalya_bpp_closure.rst
top        sign-off 8    all [10]_  +7.1        0           +7.2       0         pass   81,295 [3]_   antalya_bpp_closure.rst
top        tree 5 [26]_  clk_core   +87.8       0           -76.1      n/a       n/a    81,026 [3]_   antalya_bpp_fourth_build.rst
top        grt 8 [26]_   clk_core   +86.2       0           -81.7      0         n/a    81,190 [3]_   antalya_bpp_fourth_build.rst
top        ECO 10 [27]_  clk_core   0.0         0           -74.3      0         0      81,238 [3]_   antalya_bpp_fourth_build.rst
top        ECO 11 [27]_  clk_core   0.0         0           -7.7       0         0      81,245 [3]_   antalya_bpp_fourth_build.rst
top        ECO 12 [27]_  clk_core   0.0         0           +9.2       0         n/a    81,245 [3]_   antalya_bpp_fourth_build.rst
top        sign-off 9    all [10]_  +9.5        0           +5.3       0         pass   81,245 [3]_   antalya_bpp_fourth_build.rst
top        ECO 13 [27]_  clk_core   0.0         0           +9.2       0         0      81,246 [3]_   antalya_bpp_fourth_build.rst
top        sign-off 10   all [10]_  +24.5       0           +5.4       0         pass   81,246 [3]_   antalya_bpp_fourth_build.rst
bpp_port   sign-off 4    all [10]_  +8.3        0           +5.0       0         pass   5,039         antalya_bpp_release.rst
top        grt 9 [28]_   clk_core   +84.3       0           -71.8      0         n/a    81,197 [3]_   antalya_bpp_release.rst
top        ECO 14 [29]_  clk_core   -41.1       n/a         -87.3      0         0      n/a           antalya_bpp_release.rst
top        ECO 15 [29]_  clk_core   -19.6       n/a         -19.6      0         0      n/a           antalya_bpp_release.rst
top        ECO 16 [29]_  clk_core   -25.2       n/a         +8.7       0         0      81,266 [3]_   antalya_bpp_release.rst
top        sign-off 11   all [10]_  +20.7       0           +1.5       0         pass   81,266 [3]_   antalya_bpp_release.rst
bpp_port   tree 3 [30]_  clk_core   +3.2        0           +2.2       n/a       n/a    4,730         bpp_port_scan_order.rst
bpp_port   grt 5 [30]_   clk_core   -1.0        -1.9        +3.6       0         n/a    4,739         bpp_port_scan_order.rst
bpp_port   routed 6      clk_core   +8.3        0           +3.5 [7]_  0         0      4,739         bpp_port_scan_order.rst
bpp_port   ECO 5         clk_core   +8.1        0           +4.8 [7]_  0         0      4,740         bpp_port_scan_order.rst
bpp_port   sign-off 5    all [10]_  +8.1        0           +4.6       0         pass   4,712         bpp_port_scan_order.rst
top        grt 10 [31]_  clk_core   +77.2       0           -74.0      0         n/a    n/a           bpp_port_scan_order.rst
top        ECO 17 [32]_  clk_core   -45.4       n/a         -67.2      0         0      n/a           antalya_bpp_fifth_build.rst
top        ECO 18 [32]_  clk_core   -47.4       n/a         -20.0      0         0      n/a           antalya_bpp_fifth_build.rst
top        ECO 19 [32]_  clk_core   -35.6       n/a         met        0         0      n/a           antalya_bpp_fifth_build.rst
top        ECO 20 [32]_  clk_core   -44.4       n/a         met        0         0      n/a           antalya_bpp_fifth_build.rst
bpp_port   sign-off 6    all [10]_  +8.1        0           +4.6       0         pass   4,712         antalya_bpp_fifth_build.rst
top        sign-off 12   all [10]_  +19.9       0           +1.1       0         pass   n/a           antalya_bpp_fifth_build.rst
top        ECO 21 [33]_  clk_core   -45.4       n/a         -67.2      0         0      n/a           antalya_bpp_fifth_build.rst
top        ECO 22 [33]_  clk_core   -30.0       n/a         -33.1      0         0      n/a           antalya_bpp_fifth_build.rst
top        trial [33]_   all        +21.3       0           +1.9       n/a       n/a    n/a           antalya_bpp_fifth_build.rst
top        ECO 23 [34]_  clk_core   -45.4       n/a         -67.2      0         0      n/a           antalya_bpp_fifth_build.rst
top        ECO 24 [34]_  clk_core   -47.4       n/a         -20.0      0         0      n/a           antalya_bpp_fifth_build.rst
top        trial [34]_   all        +2.8        0           +5.3       n/a       n/a    n/a           antalya_bpp_fifth_build.rst
top        ECO 25 [35]_  clk_core   -36.0       n/a         +5.3       0         0      n/a           antalya_bpp_fifth_build.rst
top        trial [35]_   all        +23.0       0           +5.8       n/a       n/a    n/a           antalya_bpp_fifth_build.rst
top        ECO 29 [38]_  clk_core   -45.4       n/a         -85.8      0         0      n/a           antalya_bpp_fifth_build.rst
top        ECO 30 [38]_  clk_core   -24.9       n/a         -24.8      0         0      n/a           antalya_bpp_fifth_build.rst
top        ECO 31 [38]_  clk_core   -30.7       n/a         -15.5      0         stop   n/a           antalya_bpp_fifth_build.rst
bpp_port   sign-off 7    all [10]_  +5.8        0           +5.3       0         pass   4,712         antalya_bpp_release_1_1.rst
top        grt 11 [36]_  clk_core   +78.5       0           -62.2      0         n/a    n/a           antalya_bpp_release_1_1.rst
top        ECO 26 [37]_  clk_core   -45.4       n/a         -85.8      0         0      n/a           antalya_bpp_release_1_1.rst
top        ECO 27 [37]_  clk_core   -32.2       n/a         -24.9      0         0      n/a           antalya_bpp_release_1_1.rst
top        ECO 28 [37]_  clk_core   -30.5       n/a         -15.9      0         0      n/a           antalya_bpp_release_1_1.rst
top        sign-off 13   all [10]_  +12.4       0           +4.7       0         pass   n/a           antalya_bpp_release_1_1.rst
bpp_port   sign-off 8    all [10]_  +3.6        0           +5.1       0         pass   4,711         antalya_bpp_rebuild_1_1.rst
top        grt 12 [39]_  clk_core   +77.9       0           -68.1      0         n/a    n/a           antalya_bpp_rebuild_1_1.rst
top        ECO 32 [40]_  clk_core   -39.6       n/a         -83.7      0         0      n/a           antalya_bpp_rebuild_1_1.rst
top        ECO 33 [40]_  clk_core   -18.9       n/a         -29.1      0         0      n/a           antalya_bpp_rebuild_1_1.rst
top        ECO 34 [40]_  clk_core   -18.0       n/a         -8.6       0         0      n/a           antalya_bpp_rebuild_1_1.rst
top        ECO 35 [40]_  clk_core   -19.8       n/a         -2.6       0         0      n/a           antalya_bpp_rebuild_1_1.rst
=========  ============  =========  ==========  ==========  =========  ========  =====  ============  ======================

.. [1] A global route outside the flow, M2 to M5 with an adjustment of 0.25, on the placed
   partition.
.. [2] Standard cells of the top's own logic at first synthesis.
.. [3] Design area as the placer reports it, macros included.
.. [4] Hold is the worst at FF with extracted parasitics (303 endpoints, TNS -713.2 ps); setup is at SS.
   Built by the first version of the stitch, tree and global-route stages.
.. [5] The stages as committed, run through global route only.
.. [6] Estimated parasitics and the placed partition's views. The overflow is that of one global-route
   pass; the route was stopped.
.. [7] Hold at FF with extracted parasitics, as the flow's stage reports it: ``final.tcl`` reads the
   constraints ahead of the parasitics (-2.0 ps, 24 endpoints), ``eco.tcl`` after them (+0.9 ps on the
   same database before its repair). From routed 4 on, ``final.tcl`` reads them after the parasitics too.
.. [8] Floorplan W4, estimated parasitics and the routed partition's views of the second pass.
.. [9] After 30 congestion iterations of the global route; the first pass gave 3,461.
.. [10] The whole sign-off run's timing, with sign-off's own extraction, every mode and corner;
   the worst setup is at SS in the functional mode, the worst hold too. The area of the partition's row
   is the run's cell area.
.. [11] Standard cells of the top's own logic with the shared westbound result bus, 13,321 cells against
   16,513 at the RTL freeze. Placement and routing were not run on it.
.. [12] The clock spine's 39 nets routed alone on floorplan W4's placement and extracted: the partition
   pins at 422.6 to 435.3 ps at SS, against 570.9 to 600.1 ps for the LVT trunk.
.. [16] SLVT clock gates and buffers on the signed-off stitched placement, the cache-row gates fed one
   tree level up, and the input hold margin of 15 ps acting as 15 ps.
.. [13] One global route of the placed database outside the flow, with the flow's layer adjustments.
.. [14] The shared result bus, floorplan W4 and the clock spine. Setup at SS with the spine's extracted wires and
   the other nets estimated; hold is the worst at FF. Grt 4 repairs on the global route's wires, grt 3 does not.
.. [15] Sign-off's timing with its own extraction, every mode and corner, in a run of every check but drc, so DRC is n/a;
   setup at SS in the functional mode, hold the worst of the functional mode (FF).
.. [17] Every stage of the partition again from synthesis in an empty build folder, with the stages of
   ``b8ea156``.
.. [18] Only the divider's gate on the clock root, on the rebuilt partition's views. Setup at SS with the spine's
   extracted wires and the other nets estimated; hold is the worst at FF.
.. [19] The global route's electrical repair with 40% of slew and 20% of load in hand. The ECO rows give the
   extracted timing before the ECO's repair and the violations that its stopped detailed route left.
.. [20] The third build, from the spine stage: via resistance in the spine's extraction, the constraints read
   again after the parasitics, 10 ps of setup and hold kept at the global route, and keep-outs beside the
   spine's drops. Setup at SS and hold at FF as the stage reports them.
.. [21] The ECO rounds that route every signal net again. Setup and TNS are the fill stage's one-corner session
   at SS, hold the next session's at FF, both with extracted parasitics; DRC is the detailed route's count.
.. [22] ECO rounds 3 to 6 of the third build, with the leaf rules, the clock-pin buffer, and from round 5 10 ps
   more hold at the memories' clock pins; rounds 3 to 5 ran with the scan-input budget of 400 ps. Setup and TNS
   are the fill stage's one-corner session at SS, hold a session at FF on the filled database.
.. [23] The whole sign-off run on round 4's database, whose sdc item rejected the 400 ps scan-input budget; setup
   and hold as in [10]_.
.. [24] ECO round 7 of the third build, with the scan-input buffers sized for setup at SS and hold at FF. Setup,
   TNS and hold are a session with both corners loaded on the filled database; its one setup miss is ``cfg_phase``,
   which reads +51.6 ps in a session with SS alone.
.. [25] The whole sign-off run on round 7's database with the pending row of the top's slack still in place; the
   row was the run's only failure. Setup and hold as in [10]_.
.. [26] The fourth build, from the tree stage on the third build's placement: the partition's clock cells (ICGx4,
   BUFx12f and BUFx16f in SLVT) below the taps and the memories clocked ahead of the registers. Setup at SS with
   the spine's extracted wires and the other nets estimated; hold is the worst at FF.
.. [27] ECO rounds 1 to 4 of the fourth build. Setup and TNS are the fill stage's one-corner session at SS, hold
   the round's own session at FF on the database it started from (the third round found nothing to repair and
   passed its database through); DRC is the detailed route's count.
.. [28] The release run, one ``make signoff`` at ``1db7aef`` in a clean clone, on the partition built there from
   an empty folder. Setup at SS with the spine's extracted wires and the other nets estimated; hold is the worst
   at FF.
.. [29] ECO rounds 1 to 3 of the release run. Setup and hold are the round's reading of its input database with
   both corners loaded, where the slow setup miss is ``cfg_phase`` (+38.6 ps in sign-off); DRC is the detailed
   route's count. Rounds 4 to 7 passed round 3's database through.
.. [30] The scan chains ordered by clock gate, from the stitch stage on the placement of the rebuilt partition
   (grt 4). Setup at SS and hold at FF, as the stage reports them.
.. [31] The top's global route on the partition with its chains ordered by clock gate, at ``dd33181``. One net,
   ``scan_en``, was listed as detoured; the detailed route that the recipe started after it was stopped. The
   listing was the script's fault, which left block pins out of a net's ends; counted with them, no net is
   detoured (``6522c94``, ``antalya_bpp_fifth_build.rst``).
.. [32] ECO rounds 1 to 4 of the fifth build, on that global route. Setup is the round's reading of its input
   with both corners loaded, where one miss is always ``cfg_phase``; hold is given where endpoints fail, since
   with none failing the round printed only the first path group's slack. The same holds for the hold figures
   of rows ECO 12, 13 and 16, whose rounds found no failing path: they are not the worst hold of the database
   read (``f6b9a09``).
.. [33] The trial of the clock-edit fix at ``40bddb3``, ECO rounds 1 and 2 from the fifth build's fill stage in a
   build folder of its own (round 3 found nothing), and ``signoff run --only parasitics,slack,clocks,electrical,
   corners`` on its final database, which passed those groups: setup and hold as in [10]_.
.. [34] The third trial, at ``8fb501d``'s ``eco.tcl``, ECO rounds 1 and 2 from the fifth build's fill stage in a
   build folder of its own (round 3 found nothing), and the same five groups of sign-off on its final database.
   Setup and hold as in [32]_ and [10]_; the slow setup miss of each ECO row is ``cfg_phase``.
.. [35] One round of ``956c660``'s ``eco.tcl`` on the third trial's final database, and the same five groups of
   sign-off on its result. The ECO row's hold is the round's reading of its input over every path group.
.. [36] The release 1.1 run, one ``make signoff`` at ``856bd08`` in a clean clone with its build folder empty at the
   start. Setup at SS with the spine's extracted wires and the other nets estimated; hold is the worst at FF.
.. [37] ECO rounds 1 to 3 of the release 1.1 run, read as in [29]_. Rounds 4 to 7 passed round 3's database
   through.
.. [38] ``d7f5716``'s ECO stage, which sized ``m_axis_tready``'s path without holding it, from the release 1.1 run's
   fill stage in a build folder of its own, read as in [29]_. It did not converge and was stopped in round 3's
   detailed route; ``2b002a9`` reverted it.
.. [39] A rebuild of release 1.1, one ``make signoff`` at ``3309c52`` in a clean clone with its build folder empty
   at the start, read as in [36]_.
.. [40] ECO rounds 1 to 4 of that rebuild, read as in [29]_. Rounds 5 to 7 passed round 4's database through. Its
   top's whole sign-off run was stopped at its start.
