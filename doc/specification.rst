=============================
Jarandilla-NTM specification
=============================

Jarandilla-NTM is the NoC performance and trace monitor strip of a mid-size FPGA. One strip sits along each
horizontal NoC row, between the row to the south and the logic array to the north. It taps eight NoC links,
counts flits per sample interval, measures request-to-response latency, records filtered traffic as compressed
trace, and writes that trace back into the NoC on the low-priority credit class.

We build it in ASAP7 at 1.067 GHz as eight copies of one hardened probe partition (``ntm_probe``) around a top
level (``ntm_top``). The measurements follow *Runtime Networks-on-Chip Performance Monitoring* (van den Brand,
2005). Link throughput is the number of flits counted in a sample interval (section 4.1.1). Latency is the
difference of two timestamps of one transaction, taken to the last flit of the response (section 4.1.4). Monitor
traffic is excluded by its class (section 4.3.3).

Ports and registers are specified in "Jarandilla-NTM interface". This document gives the
units, the pipeline, the record formats, the reset behaviour and the derivation of the main sizes.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - clocks
   * - ntm_probe
     - one probe partition, hardened once and placed eight times
     - noc_clk
   * - ntm_top
     - timestamp, reset synchronizers, AHB-Lite slave, register crossing, top registers, cross-triggers,
       trace arbiter, a broadcast stage at each probe's pins, eight ntm_probe instances
     - noc_clk, fabric_clk

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - noc_clk
     - 937.5 ps (1.067 GHz)
     - 30 ps
     - 8 ps
   * - fabric_clk
     - 4.0 ns, asynchronous to noc_clk
     - 100 ps
     - 8 ps

In the ``shift`` mode scan_en and test_mode are 1 and both clocks run at 10 ns on their own pins. The ``func``
mode has scan_en and test_mode at 0. The scan ports carry data only in the shift mode, so in the func mode
scan_in is not sampled and scan_out must not be, and their setup there is not timed (their hold is). Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV early and late. The SRAM views are typical only, so they carry 10%.

Port budgets count from the mean arrival of each clock at the registers behind the ports, as sign-off measures
them. That arrival is the strip's insertion delay, and chip integration must balance the NoC's own port registers
to the noc_clk figure, so that the budgets hold on the chip and not only in sign-off. The figures below are the
mean arrival at the top's own registers of the routed tops of runs t32 (a0)
and t36 (b0), with their own extracted parasitics and the routed probe views, midway between early and late. The
two revisions agree within 0.1 ps at noc_clk and 0.6 ps at fabric_clk. The spine columns give the mean arrival at the probes' noc_clk pins, which
differs between the revisions because each top is balanced to its own probe. Port registers at every level must
lie within 30 ps of the mean.

.. list-table::
   :header-rows: 1

   * - corner
     - noc_clk insertion delay
     - of which the spine, a0
     - of which the spine, b0
     - fabric_clk insertion delay
   * - SS
     - 573.0 ps
     - 347.8 ps
     - 344.1 ps
     - 141.6 ps
   * - TT
     - 462.0 ps
     - 282.5 ps
     - 280.2 ps
     - 103.3 ps
   * - FF
     - 403.5 ps
     - 247.8 ps
     - 246.4 ps
     - 83.4 ps

With the budgets counted from the clock pin instead, the trace outputs would keep under 90 ps for the tree and
the tap inputs would need about 400 ps of hold delay each.

There are two revisions. ``a0`` is the base. ``b0`` adds a CRC-16 of each read response's payload to its RSP
record, enabled by a register bit. b0 is built from a patch on the frozen a0 RTL and fits the a0 outline and pins.

Transport formats
=================

The request flit has a 256-bit data field and an 80-bit header. The response flit has a 256-bit data field and
a 20-bit header. Each flit also carries a 2-bit class. Class 3 is the low-priority class that carries the
monitor's own trace. Every probe counts class-3 flits as ignored at its port register and drops them there.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
     - use
   * - 47:0
     - address
     - filter, REQ record
   * - 54:48
     - tag
     - tracker, REQ record
   * - 62:55
     - source ID
     - filter, REQ record
   * - 66:63
     - opcode
     - tracker, REQ record
   * - 74:67
     - length
     - REQ record
   * - 76:75
     - QoS
     - REQ record
   * - 79:77
     - user
     - REQ record

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - transaction
     - responses
     - tracked
   * - 0
     - read
     - ``length`` response flits (one when length is 0), the last one marked
     - yes
   * - 1
     - non-posted write
     - one response flit, marked last
     - yes
   * - 2
     - posted write
     - none
     - no
   * - 3 to 15
     - reserved, handled as posted
     - none
     - no

.. list-table:: Response header
   :header-rows: 1

   * - bits
     - field
     - use
   * - 6:0
     - tag
     - tracker, RSP record
   * - 14:7
     - source ID
     - RSP record
   * - 16:15
     - status
     - RSP record
   * - 17
     - last
     - tracker, RSP record
   * - 19:18
     - user
     - RSP record

Timestamp
=========

The top holds one 48-bit timestamp counter on noc_clk, which counts up by one every cycle, modulo 2^48. Each probe
takes the counter through exactly one register, the timestamp bits of its own broadcast stage at its pins
("Broadcast stage"). The value at every probe's ts_count pins in cycle ``k`` is therefore the counter's value in
cycle ``k-1``, and flits that reach the eight tap ports of the top in the same cycle carry the same timestamp. The
timestamp of a flit is the counter value at the probe's pins in the cycle when the flit is at its tap pins, and both
are registered together into the tap port register (T0). Record timestamps are therefore exact to the cycle
relative to each other.

The counter is cleared by the output of the noc reset synchronizer, which rises one cycle before the top's reset
register and the probes' rst_n pins ("Reset"). The counter is therefore 1 in the first cycle ``r`` in which the
probes' rst_n is high, and their ts_count pins read 0 in ``r`` and ``k-r`` in every later cycle ``k`` until the next
noc reset. A flit at the tap pins in cycle ``r`` is the first that a probe takes, so a request in ``r`` that is
answered in ``r+1`` has a latency of 1. A counter cleared by the top's reset register would reach the pins a cycle
late, and they would read 0 in both ``r`` and ``r+1``. A TS_LO read returns the counter in the cycle of its
bus_valid, which is the value at the probes' pins one cycle later.

Probe partition
===============

Every unit takes one request flit and one response flit each cycle and never stalls the tap.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ntm_tap_capture
     - port registers for both flits, class drop, header field split
   * - ntm_filter
     - ``WINDOWS`` address and source windows, hit vector and first match
   * - ntm_tracker
     - per tag the request's timestamp, window and kind in a 1R1W 128x64, valid bits in flops
   * - ntm_histogram
     - 32 log2 latency bins per window, read and write counts in a 1R1W 128x64, min, max, sum and count per window
   * - ntm_trace_encoder
     - REQ, RSP and CNT records with absolute fields and the optional payload lane
   * - ntm_trace_packer
     - room check, delta coding, packing into 128-bit words, drop counting and MARK records
   * - ntm_trace_buffer
     - two 256x128 ping-pong buffers, freeze, drain to the top
   * - ntm_flit_counter
     - interval timer, totals, interval counts and snapshot
   * - ntm_probe_regs
     - configuration and status registers on the cfg bus

``WINDOWS`` is the only sizing parameter (2 to 4). The top instantiates the probe with its default, which the
first synthesis set to 2 (see the size derivation below). Every register, record field and table in this document
keeps room for four windows.

Pipeline
--------

Cycles are counted from the tap port register (T0).

.. list-table::
   :header-rows: 1

   * - stage
     - request
     - response
   * - T0
     - port register, class drop, timestamp attached
     - port register, class drop, timestamp attached
   * - T1
     - filter compare, hit vector and first match registered
     - tag carried
   * - T2
     - tracker write issued, valid bit set, trig_event registered
     - tracker read issued, valid bit read and cleared on the last flit
   * - T3
     - REQ record waits for the RSP record of the same tap cycle
     - latency (48-bit modulo difference), orphan decision
   * - T4
     - record to the encoder
     - bin computed, histogram read of {window, bin}, latency into the window's statistics input register,
       record to the encoder
   * - T5
     - room check and packing
     - histogram increment written back, window statistics updated (the upper half of the sum in T6), room
       check and packing

The tracker RAM is read with the tag held in the tap port register, so its address input comes from a
register, and it is written at the end of T2 from registers. A response can therefore find its request in the
write pipeline. A response looks its tag up in this order: the request of the same cycle is not seen, the requests one
and two cycles older come from the write pipeline (the younger first), and older requests come from the RAM. The
valid bits are flops and are read before the same cycle's update. A response and a new request on one tag in one
cycle therefore close the old transaction first, and then open the new one.

The histogram RAM samples the read address at the end of T4, the increment is registered in T5 and the RAM
is written at the end of T6. When a response falls into the same {window, bin} as a response one or two cycles
older, it takes the incremented value from the pipeline instead of the RAM word. The compare is done a cycle
early, so the cycle after the RAM read holds only the 32-bit increment and a select. The RTL never uses a RAM
read of an address written on the same edge.

Filter
------

Window ``w`` hits a request when it is enabled, ``base <= address <= limit`` (unsigned, 48 bits), and
``(source_id ^ id) & mask == 0``. The hit vector has one bit per window. The first match is the lowest window that
hits. Responses are not filtered. They take the first match stored with their request.

Tracker and latency
-------------------

A read or non-posted write request stores {timestamp, first match and its valid bit, read or write} at its tag
and sets the tag's valid bit, whether or not it hit a window. A request that finds the valid bit already set
overwrites the entry and is counted as reused. Posted and reserved opcodes are counted as posted and not stored.

A response whose tag is valid is tracked. Its latency is the 48-bit modulo difference between its timestamp and
the stored one. The last flit of a response clears the valid bit. A response whose tag is not valid is an orphan.
Each response flit has exactly one outcome:

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
   * - binned
     - tracked, last, the request had a first match, counting enabled and no histogram clear ("Histogram")
   * - unbinned
     - tracked, last, and not binned
   * - beat
     - tracked, not last
   * - orphan
     - tag not valid

Histogram
---------

The bin of a latency ``L`` is 0 for ``L`` of 0 or 1, otherwise ``floor(log2(L))`` clamped to 31. The histogram
RAM holds one word per {window, bin}: the read count in bits 31:0 and the write count in bits 63:32, each
wrapping at 2^32. A binned response increments the count of its request's kind. Each window also keeps in flops
the minimum and maximum latency (saturated to 32 bits), the 48-bit wrapping sum of latencies and the 32-bit
wrapping count of binned responses. Each window's statistics copy the latency into input registers beside
their compare and add at the end of T4. The minimum, maximum, count and the lower 24 bits of the sum update at
the end of T5, on the edge that registers the RAM increment, and the upper 24 bits of the sum take the lower
half's carry at the end of T6. A read of LAT_SUM_HI in the cycle between can therefore miss one carry; like the
two halves of the sum, which are read in two accesses, the statistics are consistent once counting is stopped.

Reset starts a clear of all 128 words and of the statistics, one word per cycle, and so does a write of
CTRL.hist_clear when CTRL.count_enable was 0 before the write. A clear runs in the 128 cycles after its hist_clear
pulse, and STATUS.hist_busy and the HIST reads of 0 follow it. A response whose binning is decided in the pulse
cycle or during the clear is unbinned. A hist_clear written while a clear runs is ignored. CTRL.count_enable gates
only the binning and the statistics. Software reads the bins only while counting is stopped, because the
read-modify-write uses the RAM's read port every cycle at full load.

While counting is stopped and no clear runs, the RAM is read at HIST_INDEX every cycle, and the word reaches a
readout register three cycles after HIST_INDEX was sampled. HIST_READS and HIST_WRITES return that register. A RAM
read that starts one or two cycles after a binned response meets that response's increment on the write port, so
its word is not used. The reads therefore return 0 in the first three cycles after a clear ends or after counting
stops. A response binned in the last cycle of counting makes that five cycles, and one binned in the cycle before
it four. After a write of HIST_INDEX they return the new word from the fourth cycle in which HIST_INDEX holds it,
before any later access can read them.

Flit counter
------------

Totals are 32-bit wrapping counters that count from reset or from a write of CTRL.clear_counters. Interval
counts run in parallel over the interval set in INTERVAL (in cycles, 0 stops the timer). At the end of each
interval the interval counts are copied into the snapshot registers and restarted, the interval sequence number
advances, and a CNT record is produced when CTRL.cnt_record is set. The CNT record carries the sequence number
after it advances. A write of INTERVAL restarts the timer and the interval counts. The CNT record reaches the
packer two cycles after the interval's last cycle, behind that packer cycle's RSP and REQ records. None is written
when trig_freeze is high at the pins in the interval's last cycle or the cycle after.

Each count is taken at a fixed stage, and an event counts in the interval in which it reaches that stage.
REQ_SEEN, RSP_SEEN and IGNORED count at T0, HITS at T1, TRACKED, POSTED, REUSED, BEATS and ORPHANS at T3,
BINNED and UNBINNED at T4, and REC_WRITTEN and REC_DROPPED at T6, the cycle after the room check. Events in the
last cycle of an interval go into its snapshot. An event that reaches its counting stage in the cycle in which
CTRL.clear_counters or an INTERVAL write acts is lost from the counts that restart then, and a snapshot taken in
that cycle holds it.

Trace records
-------------

A request produces a REQ record when trace is enabled, capture is not frozen, and its first match window has its
trace bit set. A tracked response produces an RSP record under the same rule for its stored window. An orphan
produces an RSP record when both CTRL.trace_enable and CTRL.orphan_trace are set. A window's control register is
read whole, at T0 for a request and at T2 for a response. CTRL.trace_enable, CTRL.orphan_trace and, in b0,
CTRL.crc_enable are read at T3 for both records of a tap cycle, and CTRL.count_enable is read at T3 for binning. A
request is compared with BASE, LIMIT and MATCH as they stand at its T0. A record carries the 64-bit payload lane
selected by its window's lane field when the window's payload bit is set, so orphans never carry one. A request
that hits a window with its trigger bit set raises trig_event.

Records are a stream of 16-bit halfwords. Halfword ``k`` of a 128-bit buffer word is bits ``16k+15:16k``, and
bit ``i`` of a record lies in bit ``i mod 16`` of its halfword ``i/16``. A record may continue in the next word of
the same buffer. Every record begins with a 4-bit type. Type 0 (PAD) ends the word: the rest of it is zero and
the next record starts in the next word. Bits marked zero are written as 0. Bit 4 of a data record (P) says that
64 bits of payload follow the record's fixed part.

.. list-table:: Record types
   :header-rows: 1

   * - type
     - record
     - bits, without and with payload
   * - 0
     - PAD
     - rest of the word
   * - 1
     - REQ_FULL
     - 144, 208
   * - 2
     - REQ_DELTA
     - 80, 144
   * - 3
     - RSP_FULL
     - 96, 160
   * - 4
     - RSP_DELTA
     - 64, 128
   * - 5
     - CNT
     - 48
   * - 6
     - MARK
     - 48

.. list-table:: REQ_FULL and REQ_DELTA fields
   :header-rows: 1

   * - field
     - REQ_FULL bits
     - REQ_DELTA bits
   * - type
     - 3:0 (1)
     - 3:0 (2)
   * - P
     - 4
     - 4
   * - window (first match)
     - 6:5
     - 6:5
   * - zero
     - 7
     - 7
   * - timestamp, or its delta (unsigned)
     - 55:8
     - 23:8
   * - address, or its delta (two's complement)
     - 103:56
     - 43:24
   * - tag
     - 110:104
     - 50:44
   * - source ID
     - 118:111
     - 58:51
   * - opcode
     - 122:119
     - 62:59
   * - length
     - 130:123
     - 70:63
   * - QoS
     - 132:131
     - 72:71
   * - user
     - 135:133
     - 75:73
   * - zero
     - 143:136
     - 79:76
   * - payload, when P
     - 207:144
     - 143:80

.. list-table:: RSP_FULL and RSP_DELTA fields
   :header-rows: 1

   * - field
     - RSP_FULL bits
     - RSP_DELTA bits
   * - type
     - 3:0 (3)
     - 3:0 (4)
   * - P
     - 4
     - 4
   * - window (stored first match, 0 for an orphan)
     - 6:5
     - 6:5
   * - orphan
     - 7
     - 7
   * - timestamp, or its delta (unsigned)
     - 55:8
     - 19:8
   * - tag
     - 62:56
     - 26:20
   * - source ID
     - 70:63
     - 34:27
   * - status
     - 72:71
     - 36:35
   * - last
     - 73
     - 37
   * - user
     - 75:74
     - 39:38
   * - latency, saturated to 20 bits (0 for an orphan)
     - 95:76
     - 59:40
   * - zero
     -
     - 63:60
   * - payload, when P
     - 159:96
     - 127:64

.. list-table:: CNT and MARK fields
   :header-rows: 1

   * - field
     - bits
   * - type
     - 3:0 (5 for CNT, 6 for MARK)
   * - CNT: interval sequence number, 8 bits wrapping
     - 11:4
   * - CNT: requests in the interval, saturated to 16 bits
     - 27:12
   * - CNT: responses in the interval, saturated to 16 bits
     - 43:28
   * - CNT: zero
     - 47:44
   * - MARK: zero
     - 15:4
   * - MARK: data records dropped since the previous MARK, saturated to 32 bits
     - 47:16

Packing, room and deltas
------------------------

The packer takes at most three records a cycle in a fixed order: the RSP record, then the REQ record of the same
tap cycle, then one short record (a pending CNT first, else a MARK). It holds fewer than 256 bits between
cycles and writes at most one 128-bit word a cycle.

Each record is checked for room first. It fits when the bits held plus the bits already taken this cycle plus
its own size are at most 383 while the filling buffer can take a word this cycle, and at most 255 when it can
not, and when the bits held after it still fit in the words that the filling buffer has left. When the packer
has held bits through eight cycles in which no record reached it and no CNT or MARK was written, it writes them
as one word padded with PAD and the buffer stays open. A full RSP and REQ pair with payload (368 bits) therefore
fits when it comes nine or more cycles after the previous record, even after a drop. Under continuous load no
padding takes buffer space, while bursts separated by quiet gaps lose part of a word at each gap. A buffer is full once 254 words are written, because the two words left
always take the bits held. A data record that does not fit is dropped whole and counted. A short record that does not fit stays
pending. A MARK is pending while the count of data records dropped since the last MARK is not zero. It reports
every drop up to and including its own cycle.

Deltas are taken only after the room check, against the last data record written. The packer keeps a
timestamp reference and an address reference, each with a valid bit. Both valid bits are cleared when a buffer
opens and when a data record is dropped. The timestamp reference is set by every data record written and the
address reference by every REQ record written. A REQ record is written as REQ_DELTA when both references are
valid, its timestamp delta fits 16 bits and its address delta fits 20 bits signed. An RSP record is written as
RSP_DELTA when the timestamp reference is valid and its delta fits 12 bits. Otherwise the full form is written.
The room check uses the size of the form the record will take. Timestamp and address deltas are taken modulo
2^48, and a decoder adds them modulo 2^48. CNT and MARK records carry no timestamp and do not change the
references. The RSP record of a tap cycle is written before its REQ record, so timestamps in the
stream never go backwards and a tag that is closed and reopened in one cycle reads closed first.

Buffers and drain
-----------------

The two 256x128 buffers take turns. One fills while the other drains. At reset buffer 0 fills and buffer 1 is
empty, and when both are empty the one not filled last opens. A buffer closes when it is full, on a flush and on
a freeze. A record never continues into the next buffer, so a full buffer's last word can be a padded partial
word. A flush of a buffer that holds nothing has no effect. On a flush or freeze the packer writes the bits it
holds as one or two words, padded with PAD, and a closed buffer with an odd number of words gets one zero word,
so a buffer always holds whole flits. Records that reach the room check from the cycle of the flush on go to the
other buffer if it is empty, and are dropped otherwise. In the cycles in which the held bits are written to the
closing buffer the new buffer takes no word, so the 255-bit limit applies. A newer CNT record replaces a pending
one. When the filling buffer closes and the other one is not empty, nothing fills and data
records are dropped until one buffer is empty again.

A flit is two words, the even one first. Closed buffers drain in the order in which they closed. drain_count
gives the complete flits in closed buffers that have not been granted, saturated to 15. It is registered and
accounts for every grant seen at the probe's pin two or more cycles earlier. For a grant at the pin in cycle
``g`` the probe drives drain_valid with the even word in cycle ``g+3`` and the odd word in cycle ``g+4``. A
buffer is empty again once its last flit has been read.

While trig_freeze is high the probe produces no records and opens no buffer. The freeze closes the filling buffer
as a flush does, but also when it holds nothing, so no buffer is filling while frozen, apart from the one cycle in
which a close waits for the word slot ("Cross-triggers and freeze"). A record is not produced from a flit that
reaches the encoder while trig_freeze is high, and records already in the pipeline when the freeze reaches the
packer are discarded and not counted as dropped, as is a pending CNT. The count of drops for the next MARK is
kept. Draining goes on. When trig_freeze falls, the first buffer that is empty opens.

Top level
=========

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ntm_reset_sync
     - noc_rst_n and fabric_rst_n synchronized in their own domains into synchronous resets
   * - ntm_timestamp
     - 48-bit counter, read by TS_LO and TS_HI and taken by every probe's stage
   * - ntm_ahb_slave
     - AHB-Lite slave on fabric_clk, word accesses only
   * - ntm_regbus_cdc
     - request and response handshake between fabric_clk and noc_clk, data held stable
   * - ntm_top_regs
     - top registers and the cfg bus to the probes
   * - ntm_cross_trigger
     - probe triggers and xtrig_in into freeze, xtrig_out back to the fabric
   * - ntm_trace_arbiter
     - grants, flit assembly, the 80-bit trace header, class-3 credits
   * - ntm_broadcast_stage
     - one per probe (u_stage_0 to u_stage_7 for u_probe_0 to u_probe_7), a register for each bit of the
       timestamp, the cfg bus and the probe reset at that probe's pins

Broadcast stage
---------------

Every probe input that comes from the top's own registers, except trig_freeze and drain_grant, passes one register
next to the probe's pins. The stage carries the broadcasts and the probe's own bit of cfg_valid, which must stay in
step with the rest of the cfg bus. Its registers load in every cycle, have no reset and no clock gate, and take no
timing exception.

.. list-table::
   :header-rows: 1

   * - probe pin
     - bits
     - stage input
     - value at the probe's pins in cycle ``k``
   * - ts_count
     - 48
     - the timestamp counter
     - the counter in cycle ``k-1``
   * - rst_n
     - 1
     - the noc reset synchronizer's output
     - the synchronizer's output in cycle ``k-1``, the same as the top's own reset register
   * - cfg_valid
     - 1
     - the probe's bit of cfg_valid from the top registers
     - the top's register in cycle ``k-1``
   * - cfg_write, cfg_addr, cfg_wdata
     - 1, 10, 32
     - the top's cfg registers
     - the top's registers in cycle ``k-1``
   * - trig_freeze
     - 1
     - no stage, driven by the freeze register
     - the freeze register in cycle ``k``
   * - drain_grant
     - 1
     - no stage, driven by the arbiter's grant register
     - the grant register in cycle ``k``

For the timestamp and the probe reset the stage is the only register between the source and the pins, at the
depth of the single register in the top region that fed all eight probes before. The rst_n pins therefore carry
the same value in every cycle as before. The ts_count pins read one more than before from the second cycle after
each noc reset on, because the counter now leaves reset a cycle earlier ("Timestamp"). Every record timestamp moves
by the same one, so every latency and every delta keeps its value, except that a request in the first cycle after
the reset is no longer measured one cycle short. The cfg bus keeps its registers in ntm_top_regs and gains the
stage, so an access reaches the probe one cycle later ("Register access").

trig_freeze has no stage because of the 8-cycle freeze limit ("Cross-triggers and freeze"), and drain_grant has none
because it would lengthen the credit loop ("Trace output and credits"). Both, and trig_event in the other
direction, keep a one-cycle path across the strip, with the budgets and the condition for leaving them unstaged
given in "Clocking of the probe links".

All eight stages load the same inputs, apart from cfg_valid. Their registers carry the keep attribute, because
synthesis would otherwise merge them into one set, which cannot stand at eight probes' pins.

Register access
---------------

The AHB slave accepts word accesses (HSIZE 2) in the address map of the interface document and answers any
other size or an unmapped address with a two-cycle ERROR response. Every register sits in the noc_clk domain.
The slave holds the address, write data and direction stable and toggles a request bit. The noc half sees the
synchronized toggle, performs the access on the cfg bus or in the top registers, and answers with a toggle that
echoes the request's sequence bit, with the read data held stable. The fabric half takes a response only when
its sequence bit matches the request it is waiting for.

An access while the noc domain is in reset gets ERROR, because the noc half answers every request with ERROR
while it is in reset. An access with ``haddr[1:0]`` not 0 gets ERROR. The noc half leaves reset with its seen state equal to
the synchronized request, and answers a request that is pending at that moment as aborted, which the slave
turns into ERROR. The fabric half discards a response whose sequence bit does not match, and after its own
reset sends no request until the noc half reports idle. An access in that time waits in its data phase with
HREADYOUT low.

The cfg bus carries one access at a time. The top registers cfg_valid (one bit per probe), cfg_write, cfg_addr
and cfg_wdata, and the probe's stage registers them again, so the bus reaches the probe's pins one cycle after
the top's registers. At the pins cfg_valid is high for one cycle at the addressed probe, with cfg_write, cfg_addr
and cfg_wdata, and the probe answers with cfg_ack for one cycle exactly four cycles later, with cfg_rdata (zero
for a write). All times below count from cfg_valid at the probe's pins. A read returns the value held two cycles
after cfg_valid. A write of
CTRL.clear_counters or INTERVAL acts two cycles after cfg_valid. The CTRL, window and HIST_INDEX registers hold
the new value from the third cycle, and the flush and hist_clear pulses come in the third cycle. The probe
decodes each write and each read select into a register of its own beside the registers it serves, so that no
clock gate enable and no readback path crosses the partition in one cycle.

The top takes cfg_ack and cfg_rdata in input registers at the probe pins and ends the access when it sees the
addressed probe's registered cfg_ack, so it counts no fixed latency. A probe access runs as follows, from the
cycle ``b`` in which the crossing raises bus_valid.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - ``b``
     - bus_valid and the address from the crossing, decoded in the top registers
   * - ``b+1``
     - cfg registers of the top
   * - ``b+2``
     - stage registers, cfg_valid at the probe's pins
   * - ``b+3``
     - the probe's port registers
   * - ``b+4``
     - write strobes and read selects registered, CTRL.clear_counters and INTERVAL take effect
   * - ``b+5``
     - CTRL, window and HIST_INDEX hold the new value, flush and hist_clear pulse
   * - ``b+6``
     - cfg_ack and cfg_rdata at the probe's pins
   * - ``b+7``
     - the top's input registers
   * - ``b+8``
     - acknowledge of the addressed probe, read data selected
   * - ``b+9``
     - bus_done and the answer to the crossing

A top register access has bus_done in ``b+1``. A probe acts on a write before it acknowledges it, and the crossing
starts no access before the last one is answered, so a read after a write, to the same probe or to another, sees
the written value, and accesses never overlap on the cfg bus. The stage shows at the AHB port only as a data
phase longer by one noc_clk period for a probe access, which some accesses see as one more fabric_clk wait
state. The interface document states no wait state count, so it does not change. CREDITS, TRIG_CTRL with its
rearm and soft_trigger bits, and the other top registers do not pass the stage.

Cross-triggers and freeze
-------------------------

The strip freezes when a probe raises trig_event, when an enabled xtrig_in input rises, or on a write of
TRIG_CTRL.soft_trigger. It stays frozen until a write of TRIG_CTRL.rearm. The path from a triggering request to
the buffers is registered at every port:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - T0
     - tap port register
   * - T1
     - filter
   * - T2
     - trig_event port register of the probe
   * - T3
     - freeze register of the top, fed by the probes' trig_event port registers
   * - T4
     - trig_freeze port register of every probe; from this cycle no record is accepted and the filling
       buffer closes

The records of tap cycle T-1 reach the packer together with trig_freeze in T4 and are discarded, so the last
records accepted are those of T-2, two tap cycles before the triggering request's. The held bits (at most 255)
go out as one or two padded words, and a buffer left with an odd word count is closed with a zero word. The last
RAM write comes by T7, or in T8 when the freeze meets the second padded word of a buffer that has just filled,
because the close then waits one cycle for the word slot. Every buffer is therefore frozen within 8 noc_clk
cycles of the tap register cycle of the triggering request, and every record in it is whole. A second register
at the top's inputs would take that last case to T9.

A stage register on trig_freeze would do the same, and no other cycle of the chain can be given up: T2 and T4
are the probe's own port registers, and the freeze register already takes the probes' trig_event pins with no
register in front of it. trig_event therefore runs from every probe's pin into the freeze register in one cycle,
and trig_freeze from the freeze register to every probe's pin in one cycle. Neither has a cycle to spare, so both
must meet their budgets physically ("Clocking of the probe links"). A write of TRIG_CTRL.rearm or soft_trigger
changes the freeze register at the end of the write's bus_valid cycle, so trig_freeze changes at the probes' pins
in the next cycle.

xtrig_out follows the freeze state through a synchronizer into fabric_clk, for each output whose enable is set.

Trace output and credits
------------------------

The arbiter grants one flit a cycle, round robin over the probes that are enabled in CTRL.probe_enable and have
a flit to give, and only while trace output is enabled and it holds a class-3 credit. It counts the flits
granted to each probe that the probe's drain_count does not yet account for (decided two and three cycles
earlier) against that drain_count, and never grants a probe in two
consecutive cycles, because each grant takes its drain bus for two cycles. It pairs the two words into one
256-bit flit (the even word in bits 127:0) and sends it with the trace header.

.. list-table:: Trace header (request header format)
   :header-rows: 1

   * - field
     - value
   * - address
     - TRACE_BASE plus 32 times the flit index, modulo 2^48
   * - tag
     - flit index, bits 6:0
   * - source ID
     - TRACE_SRC
   * - opcode
     - 2, posted write
   * - length
     - 1
   * - QoS
     - 0
   * - user
     - index of the probe that gave the flit

The flit index is the number of trace flits sent since the noc reset, as TRACE_FLITS reads, so the first flit
goes to TRACE_BASE with tag 0.

A credit is taken at the grant and given back by the NoC through trace_credit, one per cycle in which it is high.
The counter is loaded by a write of CREDITS while trace output is disabled. The noc reset does not clear it, and
it counts returns through the reset, because the NoC keeps the monitor's flits in its buffers while the monitor
alone is in reset. A noc reset drops the flits that were granted but not yet sent (seven at most), and the credits
taken for them are given back in the first cycle of the reset.

The credit loop in noc_clk cycles is as follows. The arbiter decides a grant in cycle ``d`` and its drain_grant
register is high in ``d+1``. The probe returns the words in ``d+4`` and ``d+5``, the top's input registers take
them in ``d+5`` and ``d+6``, the flit registers in ``d+6`` and ``d+7``, and trace_valid is high in ``d+8``. The NoC
returns the credit on trace_credit ``R`` cycles after it takes the flit, the top registers it one cycle later, and
the arbiter can spend it in the next cycle. A credit therefore comes back to the arbiter ``10 + R`` cycles after it
was spent. With the NoC's return of ``R = 3`` cycles this is 13 cycles, so one flit per cycle needs at least 13
class-3 credits. With fewer, the output rate is the credit count divided by 13.

The input registers take each probe's drain words with nothing in front of them, because the drain bus of an outer
probe crosses three other probes and uses most of a period on its own (run t11). The read data and acknowledges
of the cfg bus have input registers of their own for the same reason. drain_grant goes to the probe straight
from the grant register, in one cycle across the strip ("Clocking of the probe links"). If it misses that budget
it takes a stage register, which makes the loop 11 + R cycles and the minimum 14 credits.

A probe delivers at most one word a cycle and loses cycles at each buffer swap, so one flit per cycle needs
three or more probes with trace, and three that always have flits waiting sustain it.

Reset
=====

Each reset acts alone. Both are synchronous inside the strip, after a synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - during and after
     - noc reset alone
     - fabric reset alone
   * - probes
     - reset, every register to its reset value; the histogram clears itself after reset
     - run on
   * - tap ports
     - ignored while in reset
     - run on
   * - timestamp
     - cleared, counts from the end of reset
     - runs on
   * - trace output
     - flits already granted leave up to the fourth noc_clk edge after noc_rst_n falls (the fifth when the
       synchronizer resolves late), then trace_valid is low and trace output stays disabled until software
       enables it
     - runs on
   * - credit counter
     - keeps its value and counts returns
     - runs on
   * - freeze
     - cleared
     - runs on; xtrig_in synchronizers reset
   * - AHB slave
     - accesses get ERROR while the noc domain is in reset; a pending one gets ERROR
     - reset, with HREADYOUT high and HRESP low; an access taken in reset is held and served once the slave
       runs, or refused with ERROR; a response in flight is discarded
   * - register access in flight on the noc side
     - aborted, ERROR
     - completes, its response is discarded

No port accepts a transfer while the logic behind it is in reset. AHB-Lite asks every slave to drive HREADYOUT
high in reset, so the bus can take an address phase to the AHB slave while it is in reset. The slave holds such
an access with HREADYOUT low and serves it once it runs, or refuses it with ERROR if it is still in reset three
edges later. An access taken in reset is therefore never given OKAY without being performed. The first access
after either reset ends is served normally, and after a fabric reset it waits in its data phase until the noc
half is idle. Each reset must stay asserted for at least three cycles of its own clock. The interface document
gives the AHB port cycle by cycle.

The noc reset pin passes a two-register synchronizer. Its output feeds the top's own reset register, the rst_n
register of every probe's stage and the timestamp counter. The top's reset register and the stages' rst_n
registers lie one register after the synchronizer, so every noc register of the strip enters and leaves reset in
the same cycle, apart from the timestamp counter, which does so one cycle earlier ("Timestamp"). A three-cycle
pulse at the pin gives two cycles of internal reset when the synchronizer resolves the falling edge late and the
rising edge on time, so the internal noc reset lasts at least two cycles, and the strip must work with two.

The probe's rst_n pins and the top's cfg registers are reset in the same cycles. The probe registers cfg_valid and
rst_n at its pins on the same edge, and the copy of rst_n clears the write strobes, read selects and acknowledge
that the registered cfg_valid sets, so a cfg_valid at the pins acts only in a cycle in which rst_n at the pins is
high. A probe access with bus_valid in cycle ``b`` is in the top's cfg registers in ``b+1`` only if the top's reset
register is high in ``b``, and it is at the pins in ``b+2``, where rst_n equals the top's reset register.
The access therefore acts only if the top's reset register is high in ``b`` and ``b+2``, and so also in ``b+1``,
since the internal reset lasts at least two cycles. If a noc reset begins later in the access, the probe's reset
returns every register that a write changed to its reset value, and the crossing answers ERROR. A cut access
therefore leaves nothing behind, and the stage's cfg_valid needs no clear of its own.

Sizes and margins
=================

Probe outline
-------------

The probe's core height is fixed by the strip at 351 rows (94.77 um). Its width follows from the synthesized
area at 51% utilization with everything that routing adds counted (design review DR-4). The floorplan script
(``flow/ntm_probe/floorplan.py``) prints this table from the synthesized netlist of each run. The figures below
are from run p5.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - um2
   * - standard cells at synthesis
     - 28,130 cells
     - 3,820.7
   * - scan flops
     - 6,226 SDFH cells in place of DFFHQN
     - 453.9
   * - timing repair
     - 10% of the logic
     - 427.5
   * - hold buffers at the macros
     - five at each of the 564 macro inputs
     - 205.6
   * - hold buffers on scan paths
     - one per four flops
     - 113.5
   * - clock tree
     - one BUFx4 per 20 flops
     - 31.8
   * - taps
     - 5,314 cells
     - 155.0
   * - macros
     - two fakeram_256x128, two fakeregfile_128x64
     - 3,370.8
   * - total at routing
     -
     - 8,578.6

The core is 8,578.6 / 0.51 / 94.77 um, rounded up to the 0.432 um grid, or 177.55 x 94.77 um (16,827 um2). The
die adds one row at the north and south edges for the rails (177.55 x 95.31 um). This outline is frozen:
later syntheses keep it, and the flow fails if their estimate would run over 56% in it. With eight probes, a top region
of 49.248 um, channels of 6.048 um and 3.78 um bands for port buffers at the north and south edges, the strip is
1,505.95 x 102.87 um, 14.6 to 1. The channel and the top region are chosen so that the probe pitch (183.6 um) and
the top region less a channel (43.2 um) are multiples of the 5.4 um pitch of the top's M5 straps, so that one strap
pair stands in the rows of every channel. The routed utilization with the tree, hold buffers and taps counted is measured by
``scripts/utilization.py`` on the routed probe.

WINDOWS
-------

The first synthesis of the complete probe, flat, gave 29,642 cells with four windows, 27,035 with three and 25,395
with two. Two windows come nearest to the planned 24,000 cells, so ``WINDOWS`` is 2. Hierarchical synthesis gave
35,533 cells with four windows, because every QN-only flop then keeps its inverter at the unit boundary. The later
changes (the packer for light-load trace, the split register read and a compare and add per window in the
statistics) brought the count to 28,130.

Credits
-------

A class-3 credit returns to the arbiter 10 + R cycles after it is spent, where R is the NoC's return time (see
"Trace output and credits"). With R = 3 the minimum credit count for one flit per cycle is 13.

M6 tracks at the top region's edge
----------------------------------

Each side of the top region serves four probes. From the port table, each probe has 169 nets of its own that
cross that edge (drain_data 128, drain_valid, drain_count 4, drain_grant, cfg_valid, cfg_ack, cfg_rdata 32 and
trig_event). Each side shares 93 more, one chain for each broadcast bit: ts_count 48, cfg_write, cfg_addr 10,
cfg_wdata 32, trig_freeze, and the noc reset synchronizer's output that the stages take for the probes' rst_n.
That is 769 nets a side on M6. The die is about 102.9 um tall, which gives 1,607 M6 tracks at the 64 nm pitch.
The top grid takes a pair of 0.288 um M6 straps about every 5.4 um, about 19 pairs of 11.5 tracks each, which
leaves about 1,390 free tracks, so the edge runs at about 55%. Scan (eight nets a probe), scan_en and test_mode,
34 nets a side, run on M4 and M5 in the north band and are not counted on M6.

The count holds only if the nets spread over the probes' height. With every repeater in the north band, both ends of
each hop lie at the north edge, and global routing kept the M6 runs there: in run t3 the M6 demand over the top 15
um of the probes was about three times the capacity, and extra iterations did not move it. Each net between one
probe and the top region that passes another probe therefore takes a lane, a height of its own over the probes, and
a repeater at that height in each channel it crosses. The channels keep rows 2.8 um wide between the probes' halos
for these repeaters. On each side the nets of the three outer probes (504 in run t16) take lanes from 5.8 to 84.1
um above the die's south edge, with 2,016 repeaters for both sides. The 93 broadcast chains of a side run the same
way, from the top region outwards with a repeater in each channel, and each probe's stage register (for
trig_freeze, the probe's pin) on the segment that passes over it. They lie above the other lanes, which brings each
side to 597 lanes 0.131 um apart (about 2 M6 tracks) and both sides to 2,574 repeaters. With repair_design's
repeaters in the north band instead (run t13) the configuration bus ran on M4 and M2 in the band, about 210 ps for
each 200 um at SS, and reached u_probe_7 890 ps after its driver. Scan enable and test mode keep the band's
repeaters, on M4 and M5. The nets of the probes next to the top region keep the top 15 um of the probes. Each inner
probe brings 172 nets of its own into the top region from its north edge, and with only the top 12 um (187 M6
tracks less the straps) kept for them, run t6's global route kept 3,942 overflow there.

Clocking of the probe links
---------------------------

The spine brings noc_clk to every probe's pin along the north band, and the top's own registers take it through
a branch of the same buffers and segment lengths, folded back along the band, and then delay buffers for the
probe's insertion delay. The spine's delay is mostly wire and the delay buffers' all gate, so with delay buffers
alone the top's registers were level with the probes' at SS and 90 ps early at FF (run t11), and the tap inputs
missed hold by that much.

The nets between the top region and the outer probes run up to about 660 um. In run t11 they took most of a
period by themselves: the configuration bus and the timestamp reached u_probe_7 238 ps late at SS, and the drain
words of u_probe_0 arrived 241 ps late through the arbiter's select. The top therefore takes every probe output
except trig_event in an input register at the probe pins ("Trace output and credits"), and drives every probe input
except trig_freeze and drain_grant from a stage register at the probe pins ("Broadcast stage"). trig_event goes
from the probes' pins straight into the freeze register ("Cross-triggers and freeze").

Each stage register is placed in the north band above the probe pin that it drives, beside the input registers of
that probe, so the net from the stage to the pin is a few microns long. The flow finds the registers by their
instance (u_stage_0 to u_stage_7 for u_probe_0 to u_probe_7). The lane from the top region ends at the stage and has
a whole period. 937.5 ps less 30 ps of uncertainty, 81 ps from clock to output at the launching register and 29 ps
for the spread of the top's registers (run t17, flat, SS) leaves about 800 ps for the lane and the stage's setup.
Without the stage the lane had to reach the probe's pin within the probe's input budget of 500 ps, which leaves 419
ps after the launching register, and in run t17 the configuration write data into u_probe_7 missed setup by 12.7 ps
at sign-off and by 139.0 ps in flat timing. The stage's output reaches the pin about 81 ps after its clock, well
inside that budget. The stage registers stand with the top's other registers, after the probes' registers, so they
hold the data at the pins past the probes' hold window, as the top's registers next to u_probe_3 and u_probe_4 do
now.

Three nets keep a one-cycle path across the strip, because a register on any of them would cost a cycle that the
freeze limit or the credit loop does not have. Each has the period less the setup uncertainty, 907.5 ps at SS,
from the clock of its launching register to the setup of its capturing register. The probe's port budgets split
that time at the probe's pin, counted from the mean register arrival.

.. list-table::
   :header-rows: 1

   * - net
     - path
     - top's share at SS
     - probe's share at SS
     - if it misses
   * - trig_freeze
     - freeze register in the top region to the freeze port register of every probe
     - 500 ps to the pin: 81 ps for the register and 419 ps for the lane, up to about 660 um to u_probe_0 and
       u_probe_7
     - 407.5 ps from the pin
     - no change in the RTL, because a register would put the last RAM write of a freeze in T9
   * - drain_grant
     - the arbiter's grant register to the grant register of each probe
     - 500 ps to the pin: 81 ps for the register and 419 ps for the lane
     - 407.5 ps from the pin
     - a stage register, with a credit loop of 11 + R cycles and at least 14 credits
   * - trig_event
     - the trig_event port register of each probe to the freeze register (T3)
     - 450 ps from the pin for the lane from u_probe_0 or u_probe_7 (about 660 um), the freeze logic (an OR of the
       eight pins with the cross-trigger and soft trigger inputs, and the rearm term) and the register's setup
     - 457.5 ps to the pin
     - no change in the RTL, because a register in front of the freeze register would put the last RAM write in T9

They stay unstaged on one condition: flat timing across the hierarchy on the next routed top, at SS and at FF, must
show a slack of 0 or more on all three nets, into and out of every probe. That run decides. If drain_grant misses,
it takes a stage register like the other broadcasts, and the credit loop becomes 11 + R cycles with a minimum of
14 credits ("Trace output and credits"). trig_freeze and trig_event have no cycle to spare, so nothing in the RTL
can help them and they must close physically. Both take the lanes nearest the north edge on their side, so that
their drops to the pins are the shortest, and have their repeaters sized for their own segments.

The margin is not known yet. None of the three was among the ten endpoints that missed at sign-off in run t17, but
no flat figure was recorded for them. The configuration write data into u_probe_7 had a lane of the same length and
the same 500 ps, and missed by 12.7 ps at sign-off and by 139.0 ps in flat timing, where the top's registers stood
about 60 ps after the probes' median. An M6 lane segment of one probe pitch with its repeater took 62 to 64 ps at SS
in run t16, so the three segments to an outer probe take about 190 ps while they stay on M6. Segments that left M6
took 119 to 156 ps in the same run, which would use most of each share.

Runs t12 and t13 also clocked the registers that drive probe inputs 200 ps before the probes' registers. That broke
the 100 ps skew target across the hierarchy (267 ps at SS in run t13) and still left the configuration bus 181 ps
late, because its band repeaters ran on M4 and M2. With the broadcast nets in lanes the flow keeps every register
with the probes' (NTM_EARLY_SKEW and NTM_LATE_SKEW are 0). The stage registers drive probe inputs through buffers
only, but they must not join an early class, because an early clock at the stage takes time from the lane into it
and from the hold margin at the probe's pins. The flow can still clock a class of link registers early or late: a
register that drives probe inputs through buffers only, or one that a probe output reaches through logic. A register
that also drives more than 64 pins inside the top stays with the others in either case, and the registers behind a
clock gate go with it. An early skew is bounded by hold at the nearest probes, whose pins need their data about 160
ps after the pin's clock at FF.

The port budgets count from the mean arrival of all the top's registers, and the port registers must lie within 30
ps of it. The top's other registers therefore stand where that mean falls on them, weighted by the count of early
and late registers, and at least 15 ps after the probes' registers. The 744 stage registers count in that mean and
in the 100 ps skew across the hierarchy. Each probe's stage registers take noc_clk from a root of their own in the
spine row above that probe, fed from the spine's net at the probe's clock pin, and the tree step delays each root to
the top's other registers, as it does for the top's class roots. The insertion delay stated under "Levels, clocks and modes" includes them. The frozen state of the cross-triggers is reached from both sides and stays with
them. Each top scan chain takes its late flops first and its early flops last, so that every step between classes
goes to an earlier clock.

Broadcast stage registers
-------------------------

Each probe's stage holds 93 registers (ts_count 48, cfg_valid 1, cfg_write 1, cfg_addr 10, cfg_wdata 32 and
rst_n 1) and no other cell, so the eight stages hold 744 registers. The timestamp's former distribution register
(48) and the probes' former reset copy (1) are removed, so the top gains 695 registers. As SDFHx1 cells after the
scan swap (1.35 x 0.27 um) a stage takes 33.9 um2, or 271.2 um2 for all eight, plus the inverters that QN-only
flops may keep. The north band above a probe is 14 rows of 177.55 um
(671 um2) and already holds the input registers and head buffers of that probe's outputs.

- The top's three noc_clk scan chains (851, 851 and 852 flops in run t17) grow to about 1,083 flops each. The
  probes' chains (1,628 to 1,666 flops) stay the longest and set the shift time.
- The top's noc_clk registers grow from 2,554 to 3,249, about 27% more, the new ones along the north band.
- The stages add no net at the top region's edge (769 a side on M6). Every lane still crosses the edge once, and the
  nets from the stages to the pins stay inside the band.
- The credit loop stays at 10 + R cycles and its minimum at 13 credits, because no drain net passes a stage, as
  long as drain_grant meets its one-cycle budget ("Clocking of the probe links").
- The freeze path stays as it is, with its last RAM write in T8 at the latest.
- A probe register access takes 9 noc_clk cycles from bus_valid to bus_done instead of 8. A top register access
  is unchanged.

IR drop
-------

The limit of 3% per rail is split evenly between the levels, 1.5% inside the probe and 1.5% in the top grid,
because the drops of the two levels add. Each 256x128 macro draws 5 mW and each 128x64 3 mW.

The top's grid carries the current of all eight probes, whose SRAMs and cells are hidden in their abstracts. The
top's IR run therefore loads each ntm_probe instance with the total power of the same revision's probe sign-off
run, drawn at the instance's M5 supply pins. signoff takes that figure from the probe's own run, so the probe is
signed off first, and without its run the top's IR check cannot run and fails. A run with the top's own 19,000
cells alone would pass easily and show nothing of the drop that the probes cause.

Every row rail of the top reaches an M5 strap within its own band, channel or top region. The bands' M5 straps
run from the first rail above or below the probe's edge: with a supply halo of 0.27 um above and below the probes
they began one row further out, and the VSS rail of the rows next to the probes reached its straps only through
the top region and the channels, along 50 um and more of M2 (run t13: VSS drop 5.60% at x 830 um in the north
band, against 1.5%). The VDD rail on the probes' edge itself still has no strap in the bands.
