=========================
Jarandilla-NTM interface
=========================

This is what is seen at the ports and registers of both levels. The units and record formats are in the
specification. Every noc_clk port is sampled and driven on the rising edge of noc_clk, and every fabric_clk port
on the rising edge of fabric_clk. Resets are active low and synchronous inside the strip.

ntm_top ports
=============

Probe ``n`` (0 is the west end) uses bits ``[n*W +: W]`` of each tap bus, where ``W`` is the width of one
probe's field.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - noc_clk
     - in
     - 1
     -
     - NoC clock, 937.5 ps
   * - fabric_clk
     - in
     - 1
     -
     - fabric clock, 4.0 ns, asynchronous to noc_clk
   * - noc_rst_n
     - in
     - 1
     - asynchronous
     - noc domain reset, synchronized inside
   * - fabric_rst_n
     - in
     - 1
     - asynchronous
     - fabric domain reset, synchronized inside
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - scan test mode
   * - scan_in, scan_out
     - in, out
     - 36
     - shifting clock
     - chains 4n to 4n+3 pass through probe n; chains 32 to 34 are the top's noc_clk chains and chain 35 its
       fabric_clk chain
   * - tap_req_valid
     - in
     - 8
     - noc_clk
     - request flit valid
   * - tap_req_class
     - in
     - 16
     - noc_clk
     - request class, 3 is ignored
   * - tap_req_hdr
     - in
     - 640
     - noc_clk
     - request header
   * - tap_req_data
     - in
     - 2048
     - noc_clk
     - request data
   * - tap_rsp_valid
     - in
     - 8
     - noc_clk
     - response flit valid
   * - tap_rsp_class
     - in
     - 16
     - noc_clk
     - response class, 3 is ignored
   * - tap_rsp_hdr
     - in
     - 160
     - noc_clk
     - response header
   * - tap_rsp_data
     - in
     - 2048
     - noc_clk
     - response data
   * - trace_valid
     - out
     - 1
     - noc_clk
     - trace flit valid, one flit per cycle at most
   * - trace_hdr
     - out
     - 80
     - noc_clk
     - trace flit header
   * - trace_data
     - out
     - 256
     - noc_clk
     - trace flit data
   * - trace_credit
     - in
     - 1
     - noc_clk
     - one class-3 credit returned in each cycle it is high
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - fabric_clk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - fabric_clk
     - AHB-Lite slave outputs
   * - xtrig_in
     - in
     - 4
     - asynchronous
     - cross-trigger inputs, sampled on fabric_clk. A rise is seen when the input is low and then high for at
       least two fabric_clk periods (8 ns) each, or for one period when it is driven from fabric_clk within the
       2.0 ns input budget of the AHB-Lite inputs. A rise that is seen triggers when enabled.
   * - xtrig_out
     - out
     - 4
     - fabric_clk
     - high while the strip is frozen, for each enabled output

The tap ports have no ready signal. A flit is taken in every cycle in which its valid is high, except while the
noc domain is in reset, when it is ignored.

The timestamp that records carry counts the noc_clk edges at which flits are taken. A flit taken at the first edge
at which the noc logic runs after a noc reset (see "AHB-Lite access and resets") carries 0, and a flit taken ``n``
edges later carries ``n``, modulo 2^48, in every probe.

ntm_probe ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - noc_clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - synchronous reset from the top
   * - scan_en, test_mode
     - in
     - 1 each
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 4 each
     - scan chains
   * - tap_req_valid, tap_req_class, tap_req_hdr, tap_req_data
     - in
     - 1, 2, 80, 256
     - request flit
   * - tap_rsp_valid, tap_rsp_class, tap_rsp_hdr, tap_rsp_data
     - in
     - 1, 2, 20, 256
     - response flit
   * - ts_count
     - in
     - 48
     - timestamp
   * - cfg_valid, cfg_write, cfg_addr, cfg_wdata
     - in
     - 1, 1, 10, 32
     - register access, one at a time: cfg_valid comes again from the cycle after cfg_ack at the earliest
   * - cfg_ack, cfg_rdata
     - out
     - 1, 32
     - access done, exactly four cycles after cfg_valid; cfg_rdata is 0 whenever cfg_ack is low
   * - trig_freeze
     - in
     - 1
     - freeze capture while high
   * - trig_event
     - out
     - 1
     - high for one cycle for each request that hits a window with its trigger bit set
   * - drain_grant
     - in
     - 1
     - read one flit
   * - drain_count
     - out
     - 4
     - complete flits not yet granted, saturated to 15
   * - drain_valid, drain_data
     - out
     - 1, 128
     - the two words of a granted flit, three and four cycles after the grant

Address map
===========

Register accesses are 32-bit words. ``haddr[1:0]`` must be 0 for HSIZE 2.

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 + 0x1000 n to 0x1FFF + 0x1000 n, n = 0 to 7
     - probe n, word offset ``haddr[11:2]``
   * - 0x9000 to 0xFFFF
     - unmapped, ERROR

Inside a mapped range an offset without a register reads 0 and ignores writes. A write to a read-only register is
ignored. Both give OKAY.

AHB-Lite access and resets
==========================

The slave takes an address phase at a rising edge of fabric_clk at which ahb_hsel, ahb_htrans[1] and ahb_hready
are high, so NONSEQ and SEQ are alike and BUSY is ignored. It holds ahb_hreadyout low while the access crosses to
noc_clk, and ends it with OKAY or with a two-cycle ERROR. An access of another size, with ``haddr[1:0]`` not 0 or
to an unmapped address gets ERROR without reaching noc_clk. Whenever the slave has no data phase of its own it
drives ahb_hreadyout high and ahb_hresp low, in reset too. While it has one, ahb_hready is taken to be its own
ahb_hreadyout, as the AHB-Lite multiplexor gives it, so no further address phase is taken until that one ends.

Each reset pin passes a synchronizer. We count rising edges of fabric_clk from each edge of fabric_rst_n: F1 is
the first edge after the pin falls and R1 the first after it rises. The slave is in reset at the edges from F3 to
R2 and runs again from R3. The top's noc logic, the crossing included, does the same at the fourth rising edge of
noc_clk after each edge of noc_rst_n. Each count can be one edge longer when a synchronizer resolves late, and the
edges named below then move with it. "After edge E" means the cycle that E starts, whose values edge E+1 samples.

The master need not be idle during the fabric reset. An address phase taken at an edge E at which the slave is in
reset is held, with ahb_hreadyout low from the cycle after E. If the slave runs by edge E+3, which holds for E from
R0 on, the access is served as if it had been taken at the first edge at which the slave runs. Otherwise the
slave refuses it with an ERROR response that starts after E+3. The first case covers a master that places an
address phase at R1, as soon as it sees the pin high, while the synchronizer still holds the slave in reset.

.. list-table::
   :header-rows: 1

   * - case
     - what the AHB port does
   * - slave in reset, no address phase taken in reset
     - ahb_hreadyout is high and ahb_hresp is low after every edge from F3 to R2.
   * - a data phase of this slave is in progress at F3
     - the access is abandoned and ends with OKAY (ahb_hreadyout high, ahb_hresp low after F3). If it had already
       been handed to the crossing it is performed at most once, and its answer is discarded. An ERROR response
       whose first cycle came after F2 gets its second cycle after F3 (ahb_hreadyout and ahb_hresp high), and
       ahb_hresp is low after F4.
   * - address phase at an edge E from F3 to R2, slave running again by E+3
     - ahb_hreadyout and ahb_hresp are low after E and stay so while the slave is in reset. The access then
       proceeds as the next rows say for an access taken at R3.
   * - address phase at an edge E from F3 to R2, slave still in reset at E+3 (E at R-1 or earlier)
     - ahb_hreadyout and ahb_hresp are low after E, E+1 and E+2. ERROR follows, with ahb_hresp high after E+3
       and E+4, and ahb_hreadyout low after E+3 and high after E+4. ahb_hresp is low after E+5. The access is
       not performed.
   * - access taken at R3 or later, or held from the reset
     - an access of another size, misaligned or unmapped gets ERROR with its first cycle after R3 (or after its
       own address phase if later). Any other access waits in its data phase, with ahb_hreadyout low, until the
       noc half of the crossing is idle, a few fabric_clk cycles after R3. It then crosses and ends with OKAY
       and is performed, or ends with ERROR under the noc reset rules below. With no access, ahb_hreadyout stays
       high.
   * - an access reaches the noc half while the noc domain is in reset
     - it ends with ERROR and writes nothing
   * - a noc reset meets an access on the noc side or waiting for it
     - the access ends with OKAY if its answer was taken before the reset, and otherwise with ERROR, after which
       no register holds what it wrote (CREDITS included). It is never performed after the reset or twice.
   * - noc_rst_n high again
     - an access whose address phase comes in the first fabric_clk cycle after the rise is served normally
   * - power-up, fabric_rst_n low and the master idle
     - ahb_hreadyout is high and ahb_hresp low after the fifth rising edge of fabric_clk. Before it they are not
       defined.

Trace port and credits
======================

A flit is sent in each cycle in which trace_valid is high and takes one class-3 credit. The NoC gives one credit
back in each cycle in which trace_credit is high, in any state of either reset. The credit counter has no reset
and is loaded only by a CREDITS write with trace output disabled. A CREDITS write that a noc reset meets either
ends with OKAY and loads the counter, or ends with ERROR and leaves it unchanged.

A noc reset stops trace output as follows:

- Flits already granted can still be sent up to the fourth rising edge of noc_clk after noc_rst_n falls, or the
  fifth when the synchronizer resolves late. They are whole flits with correct headers, and trace_valid is low
  after that edge.
- The other granted flits, seven at most, are dropped and their credits are given back in the first cycle of the
  internal reset.
- Once the NoC has given back every credit of the flits that were sent, CREDITS reads the value last loaded, so
  no reload is needed after any number of noc resets. Trace output stays disabled until software enables it.

Top registers
=============

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - R
     - 0x4E544D01
     - strip identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000FF00
     - [0] trace_enable, [15:8] probe_enable
   * - 0x008
     - CREDITS
     - RW
     - not reset
     - [7:0] class-3 credits held; a write loads the counter only while CTRL.trace_enable is 0
   * - 0x00C
     - TRACE_BASE_LO
     - RW
     - 0
     - [31:5] trace address bits 31:5, [4:0] read 0
   * - 0x010
     - TRACE_BASE_HI
     - RW
     - 0
     - [15:0] trace address bits 47:32
   * - 0x014
     - TRACE_SRC
     - RW
     - 0
     - [7:0] source ID of trace flits
   * - 0x018
     - TS_LO
     - R
     - 0
     - timestamp bits 31:0; a read also captures bits 47:32 into TS_HI
   * - 0x01C
     - TS_HI
     - R
     - 0
     - [15:0] timestamp bits 47:32 captured by the last TS_LO read
   * - 0x020
     - TRIG_CTRL
     - RW
     - 0
     - [3:0] xtrig_in enables, [11:8] xtrig_out enables, [16] rearm (write 1, reads 0), [17] soft_trigger
       (write 1, reads 0)
   * - 0x024
     - TRIG_STATUS
     - R
     - 0
     - [0] frozen, [15:8] probes whose trig_event froze the strip, [19:16] xtrig_in inputs that did, [20] soft
       trigger did; cleared by rearm
   * - 0x028
     - TRACE_FLITS
     - R
     - 0
     - trace flits sent since the noc reset, wrapping

Probe registers
===============

Offsets are word offsets (``cfg_addr``). The byte address is ``0x1000 * (n + 1) + 4 * offset``. Every register
of a window at or above ``WINDOWS`` (HITS_w, SNAP_HITS_w, 0x040 + 8w to 0x045 + 8w and 0x080 + 8w to 0x084 + 8w)
reads 0 and ignores writes. Every register resets with the noc reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - R
     - 0x4E5001 and WINDOWS
     - [31:24] 0x4E, [23:16] 0x50, [15:8] version 1, [7:0] WINDOWS
   * - 0x001
     - CTRL
     - RW
     - 0
     - [0] count_enable, [1] trace_enable, [2] cnt_record, [3] orphan_trace, [8] flush, [9] hist_clear,
       [10] clear_counters; bits 8 to 10 act on a write of 1 and read 0
   * - 0x002
     - STATUS
     - R
     - see contents
     - [0] frozen (trig_freeze at the pins two cycles before), [1] hist_busy (1 during the 128-cycle clear
       after reset), [2] buffer 0 filling (1 after reset), [3] buffer 1 filling, [7:4] drain_count
   * - 0x003
     - INTERVAL
     - RW
     - 0
     - interval length in cycles, 0 stops the timer; a write restarts the interval
   * - 0x004
     - INTERVAL_SEQ
     - R
     - 0
     - intervals ended since reset, wrapping
   * - 0x010
     - REQ_SEEN
     - R
     - 0
     - requests of classes 0 to 2
   * - 0x011
     - RSP_SEEN
     - R
     - 0
     - responses of classes 0 to 2
   * - 0x012
     - IGNORED
     - R
     - 0
     - class-3 flits, requests and responses
   * - 0x013
     - TRACKED
     - R
     - 0
     - requests stored in the tracker
   * - 0x014
     - POSTED
     - R
     - 0
     - requests not stored (posted and reserved opcodes)
   * - 0x015
     - BINNED
     - R
     - 0
     - responses binned
   * - 0x016
     - UNBINNED
     - R
     - 0
     - last responses tracked and not binned
   * - 0x017
     - BEATS
     - R
     - 0
     - tracked responses that are not last
   * - 0x018
     - ORPHANS
     - R
     - 0
     - responses whose tag was not valid
   * - 0x019
     - REUSED
     - R
     - 0
     - requests that overwrote a valid tag
   * - 0x01A
     - REC_WRITTEN
     - R
     - 0
     - REQ and RSP records written to a buffer
   * - 0x01B
     - REC_DROPPED
     - R
     - 0
     - REQ and RSP records dropped for want of room
   * - 0x01C + w
     - HITS_w
     - R
     - 0
     - requests that hit window w (any hit, not only the first)
   * - 0x020
     - SNAP_REQ
     - R
     - 0
     - requests in the last ended interval
   * - 0x021
     - SNAP_RSP
     - R
     - 0
     - responses in the last ended interval
   * - 0x022
     - SNAP_IGNORED
     - R
     - 0
     - class-3 flits in the last ended interval
   * - 0x023
     - SNAP_DROPPED
     - R
     - 0
     - records dropped in the last ended interval
   * - 0x024 + w
     - SNAP_HITS_w
     - R
     - 0
     - hits of window w in the last ended interval
   * - 0x040 + 8w
     - BASE_LO_w
     - RW
     - 0
     - window base address bits 31:0
   * - 0x041 + 8w
     - BASE_HI_w
     - RW
     - 0
     - [15:0] window base address bits 47:32
   * - 0x042 + 8w
     - LIMIT_LO_w
     - RW
     - 0
     - window limit address bits 31:0, inclusive
   * - 0x043 + 8w
     - LIMIT_HI_w
     - RW
     - 0
     - [15:0] window limit address bits 47:32
   * - 0x044 + 8w
     - MATCH_w
     - RW
     - 0
     - [7:0] source ID, [15:8] source ID mask (1 compares the bit)
   * - 0x045 + 8w
     - WCTRL_w
     - RW
     - 0
     - [0] enable, [1] trace, [2] trigger, [3] payload, [5:4] payload lane (data bits 64 lane + 63 to 64 lane)
   * - 0x080 + 8w
     - LAT_MIN_w
     - R
     - 0xFFFFFFFF
     - smallest binned latency, saturated to 32 bits
   * - 0x081 + 8w
     - LAT_MAX_w
     - R
     - 0
     - largest binned latency, saturated to 32 bits
   * - 0x082 + 8w
     - LAT_SUM_LO_w
     - R
     - 0
     - sum of binned latencies, bits 31:0
   * - 0x083 + 8w
     - LAT_SUM_HI_w
     - R
     - 0
     - [15:0] sum of binned latencies, bits 47:32
   * - 0x084 + 8w
     - LAT_COUNT_w
     - R
     - 0
     - binned responses
   * - 0x0C0
     - HIST_INDEX
     - RW
     - 0
     - [6:0] {window, bin} of the histogram word to read
   * - 0x0C1
     - HIST_READS
     - R
     - 0
     - read count of the word at HIST_INDEX
   * - 0x0C2
     - HIST_WRITES
     - R
     - 0
     - write count of the word at HIST_INDEX

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a response and a new request on one tag in one cycle
     - the response closes the old transaction with the old timestamp, then the request opens the new one; in
       the trace the RSP record comes first
   * - a response one or two cycles after a request on its tag
     - the response finds that request (from the tracker's write pipeline)
   * - a request on a tag that is still valid
     - the entry is overwritten and REUSED counts it; a later response measures against the new request
   * - responses in consecutive cycles in one histogram bin
     - each is counted, the second from the forwarded increment
   * - HIST_READS or HIST_WRITES read while CTRL.count_enable is 1 or a clear runs
     - reads 0; the bins are not disturbed
   * - HIST_READS or HIST_WRITES whose value is taken in the first three cycles after a clear ends or after
       CTRL.count_enable falls, or the first five (four) when a response was binned in the last cycle (the cycle
       before the last) of counting
     - reads 0, then the word at HIST_INDEX
   * - CTRL.hist_clear written while CTRL.count_enable is 1 before the write
     - ignored; a write that stops counting and clears in one go is ignored, and one that enables counting and
       clears from a stopped state starts the clear
   * - CTRL.count_enable set while a clear runs
     - responses closed before the clear ends are counted as unbinned
   * - INTERVAL written in the cycle an interval ends
     - the interval ends and its snapshot is taken, then the timer restarts with the new length
   * - CTRL.clear_counters written in the cycle an interval ends
     - the snapshot takes the counts before the clear; the totals and interval counts restart from 0; the timer,
       INTERVAL_SEQ and the snapshots are not changed by the clear
   * - window registers written while traffic runs
     - a request sees the old or the new setting as a whole per register, from the cycle after the write
   * - CTRL.flush written while a buffer closes because it is full
     - the full buffer closes once; the flush then closes nothing more
   * - freeze in the cycle the filling buffer becomes full
     - the buffer closes as full, and no buffer opens while frozen
   * - freeze and flush in one cycle
     - the freeze rule holds; the partial word is written once
   * - rearm while no buffer is empty
     - capture resumes in the first buffer to become empty; records until then are dropped and counted
   * - drain_grant while drain_count is 0
     - never given by the top; a probe ignores it
   * - credit returned in the cycle a credit is spent
     - the counter is unchanged
   * - CREDITS written in the cycle a credit is returned
     - the written value is loaded and the return is lost
   * - CREDITS written while trace output is enabled
     - ignored
   * - two triggers in one cycle
     - one freeze; TRIG_STATUS records every source
   * - a trigger while frozen
     - recorded in TRIG_STATUS, no other effect
   * - a trigger in the cycle of a rearm
     - the strip freezes again
