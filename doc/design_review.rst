=========================
Antalya-BPP Design Review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through
normal traffic, limits, errors, resets, mode changes and the area, timing, clock and latency budgets. Later
changes to the architecture were reviewed the same way, and some rows were found by the flow's own runs, as each
says. Each row gives the failing case, its severity, the fix made in the design or the reason for none, and the
bench run, script or flow run that covers it. Bench runs are named as in *Antalya-BPP Specification*, section
Verification, and the figures that the scripts give are in its section Exit figures. A row marked open has a fix
that is not yet shown by its run, and says why.

.. list-table::
   :header-rows: 1
   :widths: 36 9 35 20

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - A single squarer finishes reducing the last pass after the next slot has begun. With the stream stalled
       across a slot boundary, a new result lands on one not yet sent, and the snapshot is overwritten before
       hypotheses 7 and 15 are compared, so their C values come from the next offset.
     - serious
     - LANES/16 squarers reduce a pass in 32 cycles, so each result is ready before its slot ends and the
       snapshot holds at every compare. Each port has two result entries, and a slot starts only when every
       port has a free one.
     - ``backpressure``, and ``workload`` with the model's peaks at h = 7 and h = 15
   * - At 64 lanes the lead, reduction and delivery cycles do not shrink, so the slot and a lone window's
       latency exceed their scaled bounds.
     - serious
     - Only 16 and 32 lanes are legal, checked by an elaboration assertion, and the slot is
       4,160 x 32 / LANES cycles. A partition far from its planned size gets a corrected plan, never padding.
     - elaboration assertion, ``latency``
   * - Two hypothesis and offset pairs with equal M, the later-hypothesis one found first in pass order, keep
       the wrong winner when the maximum updates only on a greater value.
     - minor
     - The comparator takes the lower hypothesis, then the lower offset, on equal M, comparing the index with
       M. The model applies the same rule.
     - the model's tie case in ``workload``
   * - The template macro has no write mask and 64-bit rows, so two 32-bit writes to one row erase each
       other, and a template access while the sequencer runs collides with the broadcast read on the single
       port.
     - minor
     - Template writes honour WSTRB, and accesses while the sequencer is active end with SLVERR and change
       nothing.
     - ``axil``
   * - The window in search keeps its buffer entry for its whole slot, so only seven more windows fit and the
       ninth is dropped, which the plan did not say.
     - minor
     - The queue holds eight windows counting the one in search. The next window is dropped and counted as
       full.
     - ``overflow``
   * - ``rst_n`` stops ``clk_cfg``, so the cfg registers keep old or unknown values through the reset and for a
       few cycles after it. A ready output left high can accept a write that never gets a response.
     - serious
     - Every handshake output is forced low while its domain's reset is asserted, and the first ``clk_cfg``
       edges after release clear the cfg registers before the cfg domain releases.
     - ``reset_core``, ``reset_cfg``, ``reset_all``, four-state simulation (``make verify-fourstate``)
   * - A port reset clears the queue's tail in window capture but not the head in row fetch, so the next
       window overwrites the one in search and head and tail never agree again.
     - serious
     - Head, tail and count are one register set in the core domain, and a port reset drops only the window
       being written.
     - ``reset_port``
   * - A port reset with its clock stopped releases the FIFO read side while the write pointer has not been
       cleared, so stale rows are read and the pointers disagree when the clock returns. No reset length
       covers a stopped clock.
     - serious
     - The read side opens by handshake, on a flag that a ``clk_port`` edge sets during the reset and that
       returns through a synchronizer.
     - ``port_clock_stop``, ``reset_port``
   * - Each column's clock drop reaches the burst buffer and band registers 100 to 150 ps before the partition
       registers, which breaks the skew limit and needs thousands of hold buffers on the broadcast hop.
     - serious
     - The partition's insertion is a fixed target taken from its timing model, and every top sink is delayed
       to arrive with the partition registers. Open: on the routed top the trunk is detoured around partitions 0
       and 1, and the skew over both levels is 602.4 ps at SS against 100 ps.
     - ``make checks-clock`` (``checks/core_clock.tcl``), flat over both levels; on the clock tree databases,
       with estimated parasitics, the skew was 91.6 ps
   * - A repeated RVT clock path of about 1,000 um to the far columns, with a partition's own insertion and
       OCV, puts the far registers over the insertion limit.
     - serious
     - A placed LVT inverter trunk on M6 and M7, with the limit judged at the slow corner with OCV. Open: the
       trunk missed the limit even before routing (863.7 ps estimated on the tree databases), and the routed top
       reads 1,782.3 ps. The budget is to be set again from measured segments, as the core clock budget row
       below states.
     - top clock tree and global route run (``runs/antalya_bpp_route.rst``), ``make checks-clock``
   * - A divider behind the delayed west-end clock puts ``clk_cfg`` over its insertion limit, and clocking it
       from the root puts the cfg registers well ahead of the core registers they exchange data with.
     - serious
     - The divider is clocked from the root. The cfg-to-core bits are few and registered at the west end, and
       their hold offset is budgeted. Open for hold: ``clk_cfg`` meets its limit at 379.1 ps, but the core
       registers are reached 1.28 ns late on average, so the cfg-to-core paths miss hold (479.6 ps in the shift
       mode at SS) until the core clock is rebuilt.
     - ``make checks-clock`` for ``clk_cfg``, hold at SS and FF in the top's whole sign-off run
       (``build/signoff_top_full``)
   * - West-end registers balanced to the partitions' late clock would leave the stream outputs short of their
       output delay if it counted from the clock pin.
     - none
     - No fault in the plan. Port budgets count from the mean clock arrival at the registers, and the chip
       clocks its neighbouring logic at that arrival. Open in the routed top: ``cfg_phase`` misses output hold
       by 283.4 ps at SS, because ``clk_core`` reaches its register well before the core mean from which the
       budget counts.
     - output setup and hold of ``m_axis_*`` and ``cfg_phase`` in the top's whole sign-off run
       (``build/signoff_top_full``)
   * - A port or cfg reset asserted asynchronously into running synchronous logic lets the FIFO tail advance
       without its count, and catches cfg bits in mid-update at the edge.
     - serious
     - Two flops of the domain's own clock follow each such synchronizer, so the reset reaches the logic on a
       clock edge.
     - ``reset_port``, ``reset_cfg``, four-state simulation (``make verify-fourstate``)
   * - The FIFO's reset flag left high by an earlier reset lets the read side open on stale rows.
     - serious
     - The flag (``ack``) continues the port reset chain, and the read side must see it low and then high
       before it opens.
     - ``port_clock_stop``, ``reset_all``
   * - After ``rst_n`` the core ran before the cfg registers had been cleared.
     - serious
     - Release order: the divider first, the core after the first ``clk_cfg`` edge, the cfg domain last.
     - ``reset_core``, ``reset_all``, four-state simulation (``make verify-fourstate``)
   * - The window sequence number did not say whether dropped windows are counted.
     - minor
     - Every window start that reaches window capture is numbered, including windows dropped as full or
       short, and the number is stored with the queue entry. A start row lost at a full FIFO is never
       numbered.
     - ``overflow``
   * - A staging register for template writes could not honour WSTRB.
     - minor
     - Template writes are read-modify-writes of the row only, and only strobed bytes change. RUN and CLEAR
       change only when WSTRB[0] is set.
     - ``axil``
   * - Windows flagged back to back across a slot start meet six row-cache reads in consecutive cycles. Writes
       stop for six cycles, and in the worst phase of the two clocks the FIFO loses a row.
     - serious
     - Fixed. The six cache reads are issued one in every fourth cycle, so the buffer takes writes at the
       port's row rate.
     - ``overflow``, with five windows flagged back to back across a slot start
   * - Found by the partition's placement timing: ``core_rst`` was used combinationally inside the partition,
       in synchronous resets and the FIFO read-pointer logic. After its 700 ps input budget outside the
       partition, 297 endpoints failed, the worst by 145 ps.
     - serious
     - Fixed. ``core_rst`` is registered at the partition boundary like every other core-side input, so the
       partition's core logic leaves reset one core cycle after the top's.
     - placement timing of ``bpp_port`` (``runs/bpp_port_place.rst``)
   * - Found by the top's placement timing: every port's top result entry stood at the west end, so the far
       partitions' results crossed the whole strip in one cycle (-788.9 ps at SS, 238 endpoints).
     - serious
     - Fixed. Each port's top entry stands in its column's band, the arbiter keeps a copy of each entry at
       the west end and releases the column entry through a register, and columns 4 to 7 pass a relay at
       the band centre. Two entries per port and the slot-start rule are kept.
     - top placement 3 (``runs/antalya_bpp_place.rst``), ``backpressure``, ``workload``
   * - Found by the four-state simulation: the AXI4-Lite response code register had no reset, so BRESP and
       RRESP were unknown after ``rst_n`` until the first response.
     - minor
     - Fixed. The response code is cleared to OKAY by the cfg reset.
     - four-state simulation (``make verify-fourstate``)
   * - Found by review of the moved result entries: a core reset that spans only two edges of the arbiter
       leaves the east half's full flags in the relay and landing registers, and ports 4 to 7 then send
       results from before the reset.
     - minor
     - Fixed. The arbiter's landing registers for the entry flags are cleared by the core reset.
     - a review simulation with stub partitions and ``rst_n`` pulses of 0.5 to 2 periods at several phases,
       run once and not kept in the bench
   * - Found by the same review: the west half's flags reached the arbiter one cycle before the east half's,
       so a near and a far port that filled in the same cycle were sent near first whatever the round-robin
       pointer said.
     - minor
     - Fixed. The west half's flags pass one more register, so every flag lands with the same delay. The
       first beat leaves one cycle later.
     - a review simulation with stub partitions and pairs of ports finishing together, run once and not
       kept in the bench; ``latency``
   * - Found by the top's global route: about 2,348 nets cross the band at x = 180 um against about 2,400
       horizontal tracks, most of them the eight 175-bit result buses from the column entries to the copies at
       the west end, and the route overflows by 431,690, all of it horizontal.
     - serious
     - Fixed. Each column sends its result as four 44-bit chunks, one a cycle, over its own bus, with the full
       flag one cycle ahead of the first chunk. The copy at the west end counts as loaded only when the fourth
       chunk has arrived. Two entries per port, the release with its in-flight mask, the equal landing delay
       and the reset of the landing registers are kept. The first beat leaves three cycles later.
     - top placement 4 and a global route pass (``runs/antalya_bpp_place.rst``), ``backpressure``,
       ``workload``, ``latency``, the review simulation with stub partitions
   * - Found by review of the revision after the first full pass: the core clock budget of 520 ps in the top
       needs a partition tree of 130 ps, which no run has built (the trials reached 231 to 300 ps at the latest
       register). With the trunk's levers at full value and the partition at its signed-off 228.5 ps,
       insertion is 623.5 ps, and with the estimated SLVT and wide-wire gains it is 565 to 600 ps with no
       reserve. Aiming ``clk_cfg`` within 100 ps of the core mean would then put it over 420 ps.
     - serious
     - The partition's SLVT tree and the routed wide-wire spine are measured first, the budget is set from
       those figures with at least 30 ps in reserve, and the partition gets what remains. ``clk_cfg`` stays at
       about 400 ps, and the cfg-to-core hold is budgeted from the measured core mean. Open: the spine (SLVT
       inverters under a three-track, double-spacing rule, routed ahead of the signals) brings the routed
       top to 701.5 ps and the partition's SLVT tree reaches 200.6 ps at its latest register, against the
       134.7 ps that the spine leaves with a 30 ps reserve. ``clk_cfg`` is at 343.2 ps, and its paths into
       the core still take most of the hold buffers. The fourth build, with the partition's clock cells below
       the taps, reads 702.2 ps flat, skew 90.8 ps and ``clk_cfg`` 387.7 ps, the release 1.0 run of its recipe
       698.8 ps, 82.9 ps and 393.0 ps, and the release 1.1 run 703.5 ps, 81.8 ps and 404.9 ps.
     - spine record per segment (``runs/antalya_bpp_spine.rst``), partition tree attempts
       (``runs/bpp_port_route.rst``), routed top's clock report (``runs/antalya_bpp_bus_route.rst``),
       ``make checks-clock`` on the fourth build and in the release runs (``runs/antalya_bpp_fourth_build.rst``,
       ``runs/antalya_bpp_release.rst``, ``runs/antalya_bpp_release_1_1.rst``)
   * - Found by the routed top: the global route left an overflow of 724 beside column 1, and 520 nets detoured
       around partitions 0 and 1, because eight 44-bit buses and their flags ran to the west end and the arbiter
       held a copy of all eight entries. A shared bus registered in every column fails in four ways unless it is
       designed for them. Port 7 granted at t and port 0 at t + 2 land in reverse order and leave under each
       other's port numbers. Ports 7 and 5 granted four cycles apart land in the same cycles and OR into one
       beat. A grant made with one free landing entry loses the result that lands second. A clock-gated chunk
       register with no reset is ORed into every later beat that passes its column. Counter reads share the
       relays and need the same care: a far port read after a near one, a near port after a far one, and a
       read after ``rst_cfg_n`` cuts a read must each return their own counter.
     - serious
     - Fixed. One westbound bus carries a valid bit, the port number and a chunk, and each column ORs in its
       chunk or zero. Valid and port are cleared by the core reset, and the chunk register loads in every
       cycle. One tagged grant bus runs east. The arbiter grants only with a landing entry reserved and
       spaces the grants by each column's landing delay, so trains never overlap and land in grant order. A
       column frees its entry after its last chunk. The copies at the west end and the relays at the centre
       are removed, and the top's own cells fall from 16,513 to 13,321 at synthesis.
     - ``result_bus`` (the grant pairs, ``m_axis_tready`` falling in every cycle from grant to landing, every
       landing entry full, the counter reads), ``result_reset`` (``rst_n`` in each cycle of a transfer),
       ``backpressure``, ``latency`` at 16 and 32 lanes
   * - Found by the routed top's sign-off: in shift the sample inputs, the partitions' ``clk_portN`` scan pins
       and the port reset pins read 1.278 ns off their clock's mean arrival. The configuration held every
       shift pin to the mean, while the constraints timed these pins from the ``clk_portN`` pin, and the top
       has no register on a port clock whose mean could stand for them.
     - minor
     - Open. The shift constraints name the ``clk_portN`` pin for chain 1 as they do for the samples, and the
       port reset pins are held in shift, as the next row says. A configuration entry that judged these pins
       against the pin in shift made the item pass, but the lock refuses ``against`` outside the locked
       limits, which set it for the sample ports in ``func`` only, so the entry was removed and the item is
       listed as pending.
     - sign-off timing run on the routed top, item ``sdc`` (``runs/antalya_bpp_constraints.rst``)
   * - Found by flat timing of the routed top: in shift, removal of ``port0_rst_n`` at the partition's
       ``clk_core`` reset synchronizer missed by 1,239.0 ps at SS. The shift constraints drove the reset pins
       like any tester input, from 0 ns against their clock, while ``test_mode`` takes them past the
       synchronizers to registers clocked behind the whole trunk.
     - medium
     - Fixed. The tester holds every reset pin high for the whole shift, as *Antalya-BPP Specification*,
       section Scan, states, and the shift constraints hold the pins at 1. The scan shift simulation fails if
       a reset pin leaves 1 while the chains shift.
     - scan shift simulation (``make verify-shift``), its run with ``port0_rst_n`` pulsed in mid-shift
       (``SHIFT_RESET_PULSE=2``), flat timing in shift (``runs/antalya_bpp_constraints.rst``)
   * - Found by the routed top's sign-off: output hold on ``cfg_phase`` missed by 283.4 ps at SS. Its register is
       the divider's, clocked at the root (0.11 ns), and its budget counted from the mean ``clk_core`` arrival
       (1.22 ns), although its user, the AXI4-Lite master, is clocked at the ``clk_cfg`` arrival (0.34 ns) that
       the AXI4-Lite pins count from. The flow had put 22 hold buffers on the path for the old reference.
     - medium
     - Fixed in the constraints. ``cfg_phase`` keeps 400 ps and 0 ps, counted from the mean ``clk_cfg``
       arrival. On the routed database the old hold buffers now cost 137.7 ps of output setup at SS. Without
       them the path would be about 30 ps short of hold (an estimate from the routed path), which the next
       build's hold repair has to add. That build has not been made.
     - sign-off timing run on the routed top, items ``output_hold`` and ``output_setup``
       (``runs/antalya_bpp_constraints.rst``)
   * - Found by the sign-off run of the top rebuilt on the shared bus: hold missed by 67.4 ps at FF on 334
       endpoints, from the core reset synchronizer into ``u_axis_slice``, and the lockup latch on the root
       missed functional hold by 28.3 ps. The divider's toggle register (also ``cfg_phase``) and the merged
       synchronizer stages were clocked at the root, about 550 ps ahead of the core registers' mean, on paths
       to the pins and to thousands of core registers.
     - medium
     - Fixed in the flow. Only the divider's clock gate stays on the root, so that ``clk_cfg`` keeps within
       420 ps. The three flip-flops join the west end's tree, and the chain's lockup latch moves behind the
       cfg registers on their own clock. All flip-flops now count in the skew.
     - routed clock report of the top rebuilt on the routed partition (``runs/antalya_bpp_closure.rst``),
       the top's whole sign-off run, items ``slack`` and ``clocks``
   * - Found by probing the top's hold repair: its own view read +5.0 ps after inserting its buffers, while a
       fresh estimate of the same database read -49.3 ps at SS and -59.4 ps at FF, so each stage handed
       hold misses to the next.
     - medium
     - Worked round, cause in the tool not found. The stages keep one repair each, and an ECO stage on the
       extracted database repairs the last setup, hold and slew misses in six rounds, each passing a clean
       database through, and fails on any routing violation left.
     - probe sessions on a trial top (``runs/antalya_bpp_closure.rst``), the ECO stage's own reports
   * - Found by the sign-off run of the top rebuilt on the shared bus: in shift, hold at the capture
       registers missed by 142.2 ps at SS on 2,059 endpoints, the sample pins timed from the ``clk_portN`` pin
       with no input delay. Delay on these paths would widen the functional capture band.
     - medium
     - Fixed. The tester holds every sample and window pin low for the whole shift, as
       *Antalya-BPP Specification*, section Scan, states, and the shift constraints hold them at 0. The scan
       shift simulation fails if one of them leaves 0.
     - scan shift simulation (``make verify-shift``), its run with ``port3_data[19]`` raised in mid-shift
       (``SHIFT_SAMPLE_PULSE=790``), the top's whole sign-off run, item ``slack`` in shift

   * - Found by comparing the flow's extraction with sign-off's: the kit's technology LEF gives the vias no
       resistance, and the spine and fill stages extracted without the kit's via values, so they read the
       trunk about 10% faster than sign-off. On the top's filled database a session at FF read hold at
       -57.2 ps where sign-off read -93.2 ps, and the ECO stage repaired to the faster figure.
     - medium
     - Fixed in the flow. The spine and fill stages set the kit's layer and via resistances before they
       extract, as the ECO stage and sign-off do.
     - spine stage's segment report, the top's whole sign-off run on the third build's ECO database, item
       ``slack`` (hold at FF -17.5 ps on 6 endpoints, from -93.2 ps on 111, ``runs/antalya_bpp_closure.rst``)
   * - Found by the top's sign-off run: ``m_axis_tready`` into ``u_axis_slice.u_skid_gate`` missed setup by
       36.6 ps at SS where the global route had read +86.8 ps. The stream and AXI4-Lite budgets count from the
       register nearest the clock's mean arrival, which is chosen when the constraints are read, and the
       repair and global-route stages read them before any parasitics, so they chose a register about
       290 ps earlier than sign-off did.
     - medium
     - Fixed in the flow. Both stages read the constraints again once the parasitics are in, as the ECO
       stage and sign-off do, and the global route's repair keeps 10 ps of setup and hold in hand.
     - the top's whole sign-off run on the third build's ECO database, item ``slack`` (the stream input no
       longer among the misses, ``runs/antalya_bpp_closure.rst``)
   * - Found by the top's sign-off run: 27 routing markers (corner spacing on M2 to M4, end-of-line rules on
       M4) and 9 DRC markers (M2.S.6, M3.S.6, M4.S.2) between signal wires and the spine's drops. The
       signal route holds the spine as special wiring, and the detailed router does not check these rules
       against it.
     - medium
     - Fixed in the flow. Every spine shape on M2 to M4 gets an obstruction one pitch wider on each side
       for the signal route, and the obstructions are removed when the spine is put back as ordinary
       wiring.
     - the top's whole sign-off run on the third build's ECO database, items ``routing`` and ``drc`` (no
       marker, ``runs/antalya_bpp_closure.rst``)
   * - Found by the top's first ECO stage: routing only the nets that the repair changed left the router at
       about 165 violations for over an hour, most of them beside the spine, which was then ordinary wiring
       that the router could move.
     - medium
     - Fixed in the flow. Each ECO round routes every signal net again from a new global route, with the
       spine spliced back as special wiring and its keep-outs in place, as the route stage does.
     - ECO stage logs of the top's third build, every round's detailed route clean in 16 to 19 minutes
       (``runs/antalya_bpp_closure.rst``)
   * - Found by the top's sign-off run: clock-pin slew of 65.1 ps at TT against 60 ps on 13 ``clk_cfg``
       registers. The tree left the cfg leaf buffers at their branch points, up to 120 um from their sinks.
     - low
     - Fixed by ECO. The ECO stage moves each cfg leaf buffer whose sinks spread over more than 40 um to
       their median before it repairs and routes again.
     - the top's whole sign-off run on the third build's ECO database, item ``clocks`` (the cfg pins met, one
       core leaf pin at 64.7 ps left, ``runs/antalya_bpp_closure.rst``)
   * - Found by the top's sign-off run on the third build's ECO database: setup -19.9 ps at SS on 10
       endpoints, every one from ``u_result_arb.pointer[1]`` into the arbiter's reservations. The launching
       leaf carries two delay buffers (96 ps at SS) that the capturing leaf does not, and the repair could not
       buffer the register's output.
     - medium
     - Fixed by ECO. The ECO stage takes out the delay buffer above a leaf whose registers launch failing
       paths and adds one above a leaf whose registers capture them, each only where the paths from and into
       other leaves keep setup and hold in hand. Round 4 took one buffer off the pointer registers' leaf.
     - ECO rounds 3 and 4, and the top's whole sign-off run on round 4's database, item ``slack`` (setup
       +12.2 ps, ``runs/antalya_bpp_closure.rst``)
   * - Found by the same run: hold -17.5 ps at FF on the six scan inputs into the partitions
       (``port2_scan_in[0]`` to ``u_port2/scan_in[0]``), in both modes. The partition pin needs 74.9 ps of
       hold at FF, the input budget counts from the top registers' mean, which leads the partition registers
       at FF while it matches them at SS, and with 480 ps outside the block the path may take 220 ps at SS
       where it needs 98.5 ps at FF, a ratio that no buffer reaches (2.6 in place).
     - medium
     - Fixed. A budget of 400 ps closed it in ECO rounds 4 and 5, and sign-off's ``sdc`` item rejected the
       budget, since a port without a budget of its own keeps half the period outside. From round 7 the ECO
       stage sizes each buffer on these paths for the larger worst of setup at SS and hold at FF, which closed
       it in sign-off's view, but flat over both levels the budget counted from the whole block's mean, which
       the partitions' registers put 26.3 ps later at FF, and the same paths missed setup (-15.3 ps). The
       fourth build builds the top's trees below the taps from the partition's clock cells, so that the top's
       registers follow the partition's between corners, and the ECO stage holds in hand the 26 to 31 ps of
       setup at SS by which flat timing still reads these paths lower (its reference register and the
       partition's own derates). Flat setup is then +10.4 ps at SS and hold +9.5 ps or more at FF on them.
     - the top's whole sign-off runs on rounds 4, 6 and 7 of the third build and round 4 of the fourth, items
       ``sdc`` and ``slack``; ``make checks-flat`` on round 7 of the third build and rounds 3 and 4 of the
       fourth (``runs/antalya_bpp_closure.rst``, ``runs/antalya_bpp_fourth_build.rst``)
   * - Found by the flat timing script on the second ECO round's database: hold -1.7 ps at FF from
       ``u_port4/u_window/buf_wdata[123]`` into ``u_buf4.u_macro``, where the top's view through the
       partition's model reads +7.0 ps. The model's clock-to-output arc is 178.7 ps against 167.1 ps through
       the partition's own netlist.
     - low
     - Worked round in the ECO stage, which holds 10 ps more hold at the memories' clock pins; the cause in
       the model was not found. The memory's hold time comes from a typical-only model, so the figure is an
       estimate either way.
     - ``make checks-flat`` on the whole sign-off runs of rounds 4 and 6 (``runs/antalya_bpp_closure.rst``)
   * - Found by the top's sign-off run on the second ECO round's database: clock-pin slew 64.7 ps at TT
       against 60 ps on ``u_band0.bus_port_west[1]``, a register that the tree hung on a branch net 61 um from
       its buffer.
     - low
     - Fixed by ECO. A register or memory whose clock pin passes 65 ps at SS gets a buffer of its own beside
       the pin.
     - the top's whole sign-off run on round 4's database, item ``clocks`` (``runs/antalya_bpp_closure.rst``)
   * - Found by a session at FF on the routed partition: 3,476 of its 6,588 scan links carry a hold cell,
       4.6 points of its 65.96% routed utilization against 58%. No link fails hold alone; the chains were
       stitched by location and changed clock gate at 3,964 links, where the analysis sees 12.2 ps of skew
       (median) between the two branches.
     - low
     - Fixed after release 1.0. Each chain is ordered by clock gate, then by location. The partition keeps
       267 hold cells on its links and reads 61.69%, still over 58% because of its clock tree, the
       ``scan_en`` buffers and the remaining hold cells. The top built on it (fifth build) ends its whole
       run with only the ``tool:`` wells item open. Of the 267 cells, 242 sit on links that change clock leaf
       under one gate; ordering by leaf within each gate has not been tried.
     - the partition built again from its stitch stage and its whole sign-off run, ``checks/utilization.tcl``,
       ``make verify-shift`` and ``make port-scan-links`` (``runs/bpp_port_scan_order.rst``,
       ``runs/antalya_bpp_fifth_build.rst``)
   * - Found by the top's global route on the partition with chains by clock gate: ``detours.py`` listed
       ``scan_en`` as detoured (51.9 um of wire over a 4.2 um spread), where the wire runs straight from the
       pin at the west edge to its first loads 44 um away. The script left block pins out of a net's ends.
     - low
     - Fixed in the script: block pins count as ends. On that global route no net is detoured, and the flow
       went on to the detailed route.
     - ``make top-detours-selftest`` (in ``make test``), which fails the script before the change; the fifth
       build's global route (``runs/antalya_bpp_fifth_build.rst``)
   * - Found by the fifth build's sign-off run: the ECO round that copied the final database through read
       hold +11.9 ps at FF, sign-off +1.1 ps. With no path failing, the round printed the first path group's
       worst path, not the worst of all groups; the clock edits judged a register's paths the same way.
     - low
     - Fixed in ``eco.tcl``: the report and the clock edits take the least slack over every group. A session
       with the corrected procedure on the final database reads +1.1 ps. Rounds repair only on a failing
       path, so the thin final hold is left as it is.
     - a session on the fifth build's final database (``runs/antalya_bpp_fifth_build.rst``); the ECO stage
       of the next build
   * - Found by the fifth build's own clock check: flat ``clk_core`` skew 107.2 ps against 100 ps (82.9 ps in
       the release 1.0 run). Its latest sink, ``u_band2.tmpl_data[104]``, had 72.3 ps of clock slew at SS, and the
       ECO stage gave it a buffer of its own on its leaf net, a stage below the other registers of its leaf.
     - moderate
     - Closed. ``eco.tcl`` feeds such a buffer of a ``clk_core`` register from the leaf buffer's input and places
       it beside the pin, which keeps the register at the tree's depth. A first version beside the leaf buffer
       left 82.5 ps of slew at the pin in a trial and was replaced; with the feed on every register, a trial
       ECO read 94.4 ps of skew but ``clk_cfg`` insertion 428.4 ps against 420 ps, so the feed is kept to
       ``clk_core`` (``8fb501d``). With that stage a third trial read 92.5 ps and 400.8 ps, and the release 1.1
       run 81.8 ps and 404.9 ps on one database.
     - ``make checks-clock`` on the fifth build, on the trials and in the release 1.1 run
       (``runs/antalya_bpp_fifth_build.rst``, ``runs/antalya_bpp_release_1_1.rst``)
   * - Found by the third trial of the clock-edit fix: flat setup -0.7 ps on ``m_axis_tready`` to
       ``u_axis_slice.valid``, which sign-off passes with +2.8 ps. The stream budget counts from the register
       nearest the mean of ``clk_core``, and flat timing takes that mean over both levels' registers while
       sign-off and the ECO stage see only the top's, 3.6 ps earlier there and 6.5 ps in the release 1.1 run.
     - low
     - Open. Sizing the path in the ECO stage as for ``scan_in``, with 10 ps in hand, met it on the trial's
       database, but from the release 1.1 run's fill stage the hold repair undid the sizing every round on the
       shared segment to the skid gate, and the change was reverted. The release 1.1 run reads flat +5.9 ps
       on this path with sign-off +12.4 ps.
     - ``make checks-flat`` on the trials and in the release 1.1 run (``runs/antalya_bpp_fifth_build.rst``,
       ``runs/antalya_bpp_release_1_1.rst``)
