=====================
Antalya-BPP Interface
=====================

This document specifies what is seen at the ports of ``antalya_bpp`` and of its partition ``bpp_port``, the
AXI4-Lite registers, and the outcome wherever requests meet on one address or resource. The function, timing
and reset structure behind it are given in *Antalya-BPP Specification*, whose formats and definitions are used
here.

Ports of antalya_bpp
====================

Every reset is active low and asynchronous. Clock "none" marks a static or asynchronous input.

Clocks, resets and stream
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 14 46

   * - name
     - direction
     - width
     - clock
     - description
   * - ``clk_core``
     - input
     - 1
     -
     - core clock, 1.0417 GHz
   * - ``rst_n``
     - input
     - 1
     - none
     - reset of every domain
   * - ``rst_cfg_n``
     - input
     - 1
     - none
     - reset of the cfg domain alone
   * - ``cfg_phase``
     - output
     - 1
     - ``clk_core``
     - high in the core cycle that ends with a ``clk_cfg`` rising edge
   * - ``m_axis_tdata``
     - output
     - 256
     - ``clk_core``
     - one result per beat, laid out as in `Stream beat`_
   * - ``m_axis_tvalid``
     - output
     - 1
     - ``clk_core``
     - beat valid
   * - ``m_axis_tlast``
     - output
     - 1
     - ``clk_core``
     - equal to ``m_axis_tvalid``, since every beat is a whole packet
   * - ``m_axis_tready``
     - input
     - 1
     - ``clk_core``
     - beat accepted when high with ``m_axis_tvalid``

AXI4-Lite slave
---------------

The slave is in the ``clk_cfg`` domain, which the chip aligns by ``cfg_phase``. It has no AWPROT or ARPROT.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 14 46

   * - name
     - direction
     - width
     - clock
     - description
   * - ``s_axil_awvalid``
     - input
     - 1
     - ``clk_cfg``
     - write address valid
   * - ``s_axil_awready``
     - output
     - 1
     - ``clk_cfg``
     - write address ready
   * - ``s_axil_awaddr``
     - input
     - 16
     - ``clk_cfg``
     - byte address
   * - ``s_axil_wvalid``
     - input
     - 1
     - ``clk_cfg``
     - write data valid
   * - ``s_axil_wready``
     - output
     - 1
     - ``clk_cfg``
     - write data ready
   * - ``s_axil_wdata``
     - input
     - 32
     - ``clk_cfg``
     - write data
   * - ``s_axil_wstrb``
     - input
     - 4
     - ``clk_cfg``
     - byte strobes
   * - ``s_axil_bvalid``
     - output
     - 1
     - ``clk_cfg``
     - write response valid
   * - ``s_axil_bready``
     - input
     - 1
     - ``clk_cfg``
     - write response ready
   * - ``s_axil_bresp``
     - output
     - 2
     - ``clk_cfg``
     - OKAY, SLVERR or DECERR
   * - ``s_axil_arvalid``
     - input
     - 1
     - ``clk_cfg``
     - read address valid
   * - ``s_axil_arready``
     - output
     - 1
     - ``clk_cfg``
     - read address ready
   * - ``s_axil_araddr``
     - input
     - 16
     - ``clk_cfg``
     - byte address
   * - ``s_axil_rvalid``
     - output
     - 1
     - ``clk_cfg``
     - read data valid
   * - ``s_axil_rready``
     - input
     - 1
     - ``clk_cfg``
     - read data ready
   * - ``s_axil_rdata``
     - output
     - 32
     - ``clk_cfg``
     - read data, 0 with an error response
   * - ``s_axil_rresp``
     - output
     - 2
     - ``clk_cfg``
     - OKAY, SLVERR or DECERR

Sample ports and test
---------------------

The port signals repeat for N = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 14 46

   * - name
     - direction
     - width
     - clock
     - description
   * - ``clk_portN``
     - input
     - 1
     -
     - forwarded clock of port N, 781.25 MHz
   * - ``portN_rst_n``
     - input
     - 1
     - none
     - reset of port N alone
   * - ``portN_data``
     - input
     - 256
     - ``clk_portN``
     - sample row, in the row format of the specification
   * - ``portN_window``
     - input
     - 1
     - ``clk_portN``
     - window flag of the row, from the burst schedule
   * - ``portN_scan_in``
     - input
     - 2
     - shift mode
     - scan inputs of partition N, chain 0 on ``clk_core`` and chain 1 on ``clk_portN``
   * - ``portN_scan_out``
     - output
     - 2
     - shift mode
     - scan outputs of partition N
   * - ``test_mode``
     - input
     - 1
     - none
     - high in shift mode, low in functional mode
   * - ``scan_en``
     - input
     - 1
     - none
     - scan shift enable
   * - ``scan_in``
     - input
     - 1
     - shift mode
     - scan input of the top's chain
   * - ``scan_out``
     - output
     - 1
     - shift mode
     - scan output of the top's chain

Ports of bpp_port
=================

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 14 46

   * - name
     - direction
     - width
     - clock
     - description
   * - ``clk_core``
     - input
     - 1
     -
     - core clock
   * - ``core_rst``
     - input
     - 1
     - ``clk_core``
     - active-high synchronous core reset from the top, registered before use
   * - ``seq_start``
     - input
     - 1
     - ``clk_core``
     - first cycle of a slot
   * - ``seq_end``
     - input
     - 1
     - ``clk_core``
     - last cycle of a slot
   * - ``seq_valid``
     - input
     - 1
     - ``clk_core``
     - a pass symbol and its template row are valid
   * - ``seq_first``
     - input
     - 1
     - ``clk_core``
     - first symbol of a pass (k = 0)
   * - ``seq_last``
     - input
     - 1
     - ``clk_core``
     - last symbol of a pass (k = 63)
   * - ``seq_group``
     - input
     - 2
     - ``clk_core``
     - hypothesis group g, 0 to 3
   * - ``seq_offset``
     - input
     - 5
     - ``clk_core``
     - offset o
   * - ``seq_symbol``
     - input
     - 6
     - ``clk_core``
     - symbol k
   * - ``tmpl_data``
     - input
     - 128
     - ``clk_core``
     - template row of memory q = 0 in bits [63:0] and of q = 1 in bits [127:64]
   * - ``buf_ce``
     - output
     - 1
     - ``clk_core``
     - burst buffer access, from a register
   * - ``buf_we``
     - output
     - 1
     - ``clk_core``
     - burst buffer write, from a register
   * - ``buf_addr``
     - output
     - 6
     - ``clk_core``
     - burst buffer address, entry x 8 + row, from a register
   * - ``buf_wdata``
     - output
     - 256
     - ``clk_core``
     - row written, from a register
   * - ``buf_rdata``
     - input
     - 256
     - ``clk_core``
     - macro read data for the address that left two edges earlier
   * - ``res_valid``
     - output
     - 1
     - ``clk_core``
     - the partition's result entry holds a result
   * - ``res_data``
     - output
     - 175
     - ``clk_core``
     - result, laid out as in `Partition result`_
   * - ``res_ready``
     - input
     - 1
     - ``clk_core``
     - the top's result entry of this port is free
   * - ``stat_windows``
     - output
     - 16
     - ``clk_core``
     - window starts seen
   * - ``stat_short``
     - output
     - 16
     - ``clk_core``
     - short windows dropped
   * - ``stat_full``
     - output
     - 16
     - ``clk_core``
     - windows dropped at a full queue
   * - ``stat_overflow``
     - output
     - 16
     - ``clk_core``
     - rows lost at a full FIFO
   * - ``stat_queue``
     - output
     - 4
     - ``clk_core``
     - windows held, 0 to 8, counting the one in search
   * - ``cfg_clear``
     - input
     - 1
     - ``clk_core``
     - a one-cycle pulse clears the four counters
   * - ``clk_port``
     - input
     - 1
     -
     - forwarded port clock
   * - ``port_rst_n``
     - input
     - 1
     - none
     - port reset, ``rst_n`` AND ``portN_rst_n`` formed in the top
   * - ``sample_data``
     - input
     - 256
     - ``clk_port``
     - sample row
   * - ``sample_window``
     - input
     - 1
     - ``clk_port``
     - window flag
   * - ``test_mode``
     - input
     - 1
     - none
     - shift mode
   * - ``scan_en``
     - input
     - 1
     - none
     - scan shift enable
   * - ``scan_in``
     - input
     - 2
     - shift mode
     - chain 0 on ``clk_core``, chain 1 on ``clk_port``
   * - ``scan_out``
     - output
     - 2
     - shift mode
     - chain outputs, tied low until scan insertion

The burst buffer's address and controls leave partition registers at edge t, the macro captures them at edge
t + 1, and its read data is captured by a partition register at edge t + 2.

A result moves from the partition to the top at a ``clk_core`` edge where ``res_valid`` and ``res_ready`` are
both high. The partition registers ``res_ready``, so ``res_valid`` stays high for one more cycle after the
transfer, and the top keeps ``res_ready`` low in that cycle.

Result layouts
==============

Partition result
----------------

C(p,q) is the correlation at the peak for received polarization p and transmitted polarization q.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``res_data``
     - field
   * - [14:0]
     - Re C(0,0)
   * - [29:15]
     - Im C(0,0)
   * - [44:30]
     - Re C(0,1)
   * - [59:45]
     - Im C(0,1)
   * - [74:60]
     - Re C(1,0)
   * - [89:75]
     - Im C(1,0)
   * - [104:90]
     - Re C(1,1)
   * - [119:105]
     - Im C(1,1)
   * - [149:120]
     - M
   * - [154:150]
     - offset o
   * - [158:155]
     - hypothesis h
   * - [174:159]
     - window sequence number

Stream beat
-----------

Each result is one beat. The C values are sign-extended from 15 to 16 bits, and the other fields are
zero-extended.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``m_axis_tdata``
     - field
   * - [15:0]
     - Re C(0,0)
   * - [31:16]
     - Im C(0,0)
   * - [47:32]
     - Re C(0,1)
   * - [63:48]
     - Im C(0,1)
   * - [79:64]
     - Re C(1,0)
   * - [95:80]
     - Im C(1,0)
   * - [111:96]
     - Re C(1,1)
   * - [127:112]
     - Im C(1,1)
   * - [159:128]
     - M
   * - [167:160]
     - offset o
   * - [175:168]
     - hypothesis h
   * - [183:176]
     - port
   * - [199:184]
     - window sequence number
   * - [255:200]
     - zero

Registers
=========

The registers are 32 bits wide at byte addresses, in the ``clk_cfg`` domain. Address bits [1:0] are ignored, so
an access reaches the word that holds the addressed byte. Bits not listed read 0. Writes to CONTROL and CLEAR
take effect only when ``s_axil_wstrb[0]`` is set, and otherwise end with OKAY and no change.

.. list-table::
   :header-rows: 1
   :widths: 18 13 8 17 44

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x4250_0110
     - {8'h42, 8'h50, 8'h01, LANES}, with LANES = 16
   * - 0x0004
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] RUN, the sequencer runs slots while set
   * - 0x0008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] ACTIVE, a slot is in progress
   * - 0x000C
     - SLOTS
     - RO
     - 0x0000_0000
     - slots started since ``rst_n``, wraps
   * - 0x0010
     - CLEAR
     - WO
     - reads 0
     - a 1 in bit N clears port N's four counters in the same core cycle
   * - 0x0100 + 0x20 N
     - WINDOWS_N
     - RO
     - 0x0000_0000
     - [15:0] window starts seen by port N
   * - 0x0104 + 0x20 N
     - SHORT_N
     - RO
     - 0x0000_0000
     - [15:0] short windows dropped
   * - 0x0108 + 0x20 N
     - FULL_N
     - RO
     - 0x0000_0000
     - [15:0] windows dropped because the queue was full
   * - 0x010C + 0x20 N
     - OVERFLOW_N
     - RO
     - 0x0000_0000
     - [15:0] rows lost at a full FIFO
   * - 0x0110 + 0x20 N
     - QUEUE_N
     - RO
     - 0x0000_0000
     - [3:0] windows held, 0 to 8, counting the one in search
   * - 0x8000 to 0x87FC
     - TEMPLATE
     - RW
     - not reset
     - template memory q = address bit 10, row = address bits [9:3], half = address bit 2

The four counters of a port are 16 bits and wrap. They are cleared by ``rst_n`` and by CLEAR, and neither a port
reset nor ``rst_cfg_n`` clears them. A counter is carried from its partition to the registers through a few
core-cycle registers, so a read returns its value from a few cycles before the response. A counter read taken
after the write response of CLEAR sees the clear.

A TEMPLATE word holds half of a 64-bit template row. Half 0 is bits [31:0], which hold hypotheses j = 0 to 3 of
the row, and half 1 is bits [63:32], which hold j = 4 to 7. The template memories are not cleared by any
reset.

AXI4-Lite transfers
-------------------

The slave serves one transfer at a time. A write is taken when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both
high, and ``s_axil_awready`` and ``s_axil_wready`` then rise together for one cycle. A read is taken with a
one-cycle ``s_axil_arready``. The next transfer is taken after the response has been accepted.

Outcomes of meeting requests
============================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Template read or write while the sequencer is active, that is while RUN is set or a slot is in
       progress
     - SLVERR, with no change and read data 0. The sequencer's template reads are never disturbed.
   * - RUN cleared during a slot
     - The slot completes and no further slot starts. Template accesses succeed once STATUS.ACTIVE reads 0.
   * - Write and read both waiting, presented in the same cycle or either one first
     - When the slave is free, a write with ``s_axil_awvalid`` and ``s_axil_wvalid`` both high is taken before
       a waiting read, whichever came first. The read is taken after the write's response has been accepted.
   * - Read while a write has only one of ``s_axil_awvalid`` and ``s_axil_wvalid`` high
     - The read is taken. The write is taken once both are high and the read's response has been accepted.
   * - Write to ID, STATUS, SLOTS or a port register
     - SLVERR, with no change.
   * - Read of CLEAR
     - OKAY, with data 0.
   * - Unmapped address, anywhere outside the table above
     - DECERR, with no effect and read data 0.
   * - Template write with some strobes low
     - Read-modify-write of the 64-bit row in the core domain. Only the strobed bytes of the addressed half
       change, and the write is complete before its response.
   * - Writes to the two halves of one template row, in either order
     - Both halves keep the data written to them.
   * - CLEAR and a counted event for the same counter in one core cycle
     - The counter reads 0 afterwards, and the event is not counted.
   * - Counter read and a counted event near the same time
     - The read returns the value before or after the event. The order is free.
   * - Window starting while the queue holds eight windows, the one in search included
     - The window is dropped and counted in FULL_N, not in SHORT_N, and its rows are discarded even if an
       entry frees before they arrive. It takes a sequence number, so the next accepted window's number is one
       higher than it.
   * - Window with fewer than 8 rows
     - Counted in SHORT_N when the next window start arrives or a port reset drops it. Until then it is
       neither counted short nor queued.
   * - Window completing near a slot start
     - It is searched in that slot or in the next one. The order is free, and the sequence number identifies
       the result.
   * - Row without a start marker while no window is open
     - Discarded and not counted.
   * - Row arriving at a full FIFO
     - The row is lost and counted in OVERFLOW_N, and window capture takes the following rows as if it had
       never arrived. A window whose start row is lost takes no sequence number and is not counted in
       WINDOWS_N. An open window takes rows without a start marker until it has 8, so a window that lost a row
       is dropped as short if the next start row reaches window capture first, and is otherwise queued with rows
       of the next window. The FIFO does not fill in normal operation (*Antalya-BPP Specification*, section
       Partition pipeline).
   * - Cache read and row write at one burst buffer in the same cycle
     - The read goes first and the row waits in the FIFO, with no effect at the ports.
   * - ``m_axis_tready`` low
     - The beat is held with its data unchanged. Results wait in their entries, and a slot starts only when
       every port has a free entry, so no result is lost and windows wait in the burst buffers, up to the
       queue's eight.
   * - Several ports with results waiting
     - Beats are sent round robin in the order in which the ports are granted, starting from the port after the
       last one granted. A port can be granted once its request has reached the arbiter, 9 cycles after its
       result reaches its partition entry, so a result whose request arrives after a later port has been
       granted leaves after that port. The results of one port leave in window order. After ``rst_n``, port 0
       comes first.

Resets
======

The effect of each reset on queued windows, the window being written, a slot in progress and held results, and
each reset's minimum length with its derivation, are given in *Antalya-BPP Specification*, section Resets. No
interface accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - transfer
     - ``rst_n``
     - ``rst_cfg_n``
     - ``portN_rst_n``
   * - AXI4-Lite transfer in progress
     - abandoned without a response, with ready and valid outputs low during the reset
     - abandoned without a response, with ready and valid outputs low during the reset
     - no effect
   * - template write in progress
     - completes or is dropped, so the row is either written as requested or unchanged, never partly
     - completes or is dropped, so the row is either written as requested or unchanged, never partly
     - no effect
   * - stream beat offered
     - withdrawn, with ``m_axis_tvalid`` low during the reset
     - no effect
     - no effect
   * - samples of port N
     - not taken until port N's side releases
     - no effect
     - not taken until port N's side releases
   * - request in the first cycle after the pin releases
     - held until its domain leaves reset, then served normally
     - held until the cfg domain leaves reset, then served normally
     - The row sampled on the 4th ``clk_portN`` edge after the pin releases (the 5th where the release meets
       an edge) is the first taken, and it starts a window if it is flagged.

A port reset affects port N alone, and the other ports, the registers and the stream carry on.
