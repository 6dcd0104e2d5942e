====================================
Jarandilla-NTM integration notes
====================================

The strip is one hard block, ``ntm_top``, placed along a horizontal NoC row with the row to the south and the
logic array to the north. It holds eight copies of the hardened ``ntm_probe`` partition and the top logic
between probes 3 and 4. Chip integration takes the strip's views and treats the probe's views as part of it.
Both revisions, ``a0`` and ``b0``, have one outline and one pin placement. These notes give what the chip needs
beyond the port list of the interface document. Figures name the run that made them.

Views
=====

``make handoff REV=a0`` (or ``REV=b0``) writes the views of both levels under ``build/handoff/LEVEL/REV`` from
the routed databases. Corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), named
``slow``, ``typical`` and ``fast`` in the file names.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout; the top's GDS holds the probe's
   * - ``LEVEL.v``
     - routed netlist; the top's instantiates ``ntm_probe``
   * - ``LEVEL.lef``
     - abstract, pins and obstructions
   * - ``LEVEL_CORNER.lib``
     - timing model, one corner a session
   * - ``LEVEL_CORNER.spef``
     - parasitics of the routed database
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints for ``func`` and ``shift`` with every port delay resolved at that corner
   * - ``LEVEL_MODE_CORNER.rpt``
     - timing of the routed netlist with that SDC and SPEF

The kit's extraction rules hold a single corner, so the three SPEF files of a level come from the same rules
and are alike. The SDC files stand alone. Times are in ps and loads in fF, the units of the kit's Liberty.

Outline and pins
================

The strip is 1,505.952 x 102.87 um. Probe ``n`` stands at x = 183.6 n um for n = 0 to 3 and at
x = 777.6 + 183.6 (n - 4) um for n = 4 to 7, each 177.552 x 95.31 um, between bands of 3.78 um at the north and
south edges. The top region runs from x 728.352 to 777.6 um. Every signal pin is on M5, 0.024 x 0.096 um, at the
die edge (run t16).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - x (um)
   * - south
     - probe n's tap fields (bits ``[n*W +: W]`` of each tap bus), under probe n
     - 1.116 to 176.412 for probe 0, then 183.6 um a probe to the west of the top region and from 778.716 to
       954.012 for probe 4 and 183.6 um a probe to the east
   * - south
     - trace_valid, trace_hdr, trace_data, trace_credit
     - 729.420 to 776.508
   * - north
     - scan_in, scan_out, scan_en, test_mode, noc_rst_n, AHB-Lite inputs, noc_clk, fabric_clk, fabric_rst_n,
       AHB-Lite outputs, xtrig_in, xtrig_out
     - 729.468 to 776.460
   * - east, west
     - none
     -

Within a probe's tap field the order is tap_req_valid, tap_req_class, tap_req_hdr, tap_req_data, then the
response fields in the same order, each bus from bit 0 at the west. noc_clk enters at x 752.988 um, the middle
of the north edge.

The supply pins are VDD and VSS straps on M7, 0.544 um wide and the full height of the strip, in pairs every
10.8 um from x 2.0 um, VSS to the west. The chip's M8 grid lands on them. The grid's M1, M2 and M6 ends at the
short edges also appear as pin shapes and need no connection.

M6 and M7 over the strip
------------------------

The strip leaves nothing on M6 and M7 for chip routing. The top runs 597 lanes a side over the probes on M6
and hops on M7, beside the M6 straps (a pair about every 5.4 um) and the M7 supply straps. Its LEF obstructs M1
to M7 over the whole outline. Chip nets cross the strip on M8 and above.

Clocks
======

noc_clk and fabric_clk are asynchronous. In the func mode noc_clk runs at 937.5 ps and fabric_clk at 4.0 ns.
The port budgets count from the mean arrival of each clock at the registers behind the ports, as the sign-off
command measures it. The chip must balance the NoC's own port registers to the strip's noc_clk insertion
delay, so that the budgets hold on the chip as they do in sign-off.

.. list-table::
   :header-rows: 1

   * - corner
     - noc_clk insertion delay
     - of which the spine to the probes' pins, a0 / b0
     - probe's registers from its pin, a0 / b0 (late mean)
     - fabric_clk insertion delay
   * - SS
     - 573.0 ps
     - 347.8 / 344.1 ps
     - 254.2 / 253.9 ps
     - 141.6 ps
   * - TT
     - 462.0 ps
     - 282.5 / 280.2 ps
     - 199.4 / 199.1 ps
     - 103.3 ps
   * - FF
     - 403.5 ps
     - 247.8 / 246.4 ps
     - 168.2 / 168.0 ps
     - 83.4 ps

The insertion delays are the specification's ("Levels, clocks and modes"): the mean arrival at the top's own
registers of the routed tops of runs t32 (a0) and t36 (b0), with their own extracted parasitics and the routed
probe views, midway between early and late. Both revisions give the same noc_clk figures within 0.1 ps, and b0's
fabric_clk reads 0.6 ps later. The a0 top of the hand-off (t37) differs from t32 only in the threshold flavour of
data cells and in 23 delay buffers on data inputs of its registers. The probes' columns are p28's and b10's views. The hand-off SDC
resolves every budget against them (at the probe, less its revision's spine), and its header says so. The top's
noc_clk port registers lie within 29.2 ps of the mean at SS and the fabric_clk port registers within 3.6 ps.

Port budgets
============

Each budget is the time outside the strip. In the hand-off SDC an input delay is the budget plus the arrival
above, and an output delay is the budget less it (at SS the tap inputs read 948 ps and the trace outputs
-153 ps).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max
     - outside, min
   * - tap inputs (all eight probes)
     - noc_clk
     - 375 ps
     - 0
   * - trace_valid, trace_hdr, trace_data
     - noc_clk
     - 420 ps
     - 0
   * - trace_credit
     - noc_clk
     - 420 ps
     - 0
   * - AHB-Lite inputs
     - fabric_clk
     - 2.0 ns
     - 0
   * - AHB-Lite outputs, xtrig_out
     - fabric_clk
     - 2.2 ns
     - 0
   * - scan_in[34:0], scan_out[34:0]
     - noc_clk
     - a tenth of the period
     - 0
   * - scan_in[35], scan_out[35]
     - fabric_clk
     - a tenth of the period
     - 0
   * - noc_rst_n, fabric_rst_n
     - none
     - 937.5 ps to the first synchronizer stage
     - not checked
   * - xtrig_in
     - none, sampled on fabric_clk
     - 937.5 ps to the first synchronizer stage. A rise is seen when the input is low and then high for at least
       two fabric_clk periods (8 ns) each, or for one period when it is driven from fabric_clk within the 2.0 ns
       budget of the AHB-Lite inputs.
     - not checked

The tap inputs go through a port buffer straight into the probe's tap register, and the trace port has its
registers next to its pins. The views and the SDC take every input as driven by a BUFx2 and every output as
loaded with 4 fF. In the func mode the scan ports are timed for hold only.

Trace port and credits
======================

The trace port sends one flit a cycle at most, each taking one class-3 credit. A credit returns to the arbiter
10 + R noc_clk cycles after it is spent, where R is the NoC's return time from taking the flit to raising
trace_credit. With R = 3 the loop is 13 cycles, so one flit per cycle needs at least 13 class-3 credits, and
with fewer the rate is the credit count divided by 13. The bench measures 1.0 flit a cycle at 13 credits and
0.9233 at 12 (workload run). A chip whose NoC returns credits later needs 10 + R credits.

The credit counter is loaded by a CREDITS write while trace output is disabled. It has no reset, and it counts
returns in any state of either reset, because the NoC keeps the monitor's flits while the monitor alone is in
reset. A noc reset drops up to seven granted flits and gives their credits back in the first cycle of the
reset.

Resets
======

Each reset acts alone. Both are asynchronous inputs, synchronized inside in their own domain, and each must stay
low for at least three cycles of its own clock. The noc logic applies its reset from the fourth rising edge of
noc_clk after noc_rst_n falls and releases it at the fourth after it rises, and the AHB slave does the same at the
third edge of fabric_clk, each one edge later when the synchronizer resolves late. No port accepts a transfer
while the logic behind it is in reset, and the first access after either reset ends is served normally.

.. list-table::
   :header-rows: 1

   * - port
     - noc reset alone
     - fabric reset alone
   * - tap inputs
     - ignored
     - taken
   * - trace port
     - granted flits leave up to the fourth noc_clk edge after noc_rst_n falls, then trace_valid is low and
       trace output stays disabled until software enables it
     - runs on
   * - trace_credit
     - counted
     - counted
   * - AHB-Lite
     - accesses end with ERROR, and one pending on the noc side is aborted with ERROR
     - HREADYOUT high and HRESP low in reset. An access taken in reset is held and served once the slave runs,
       or refused with ERROR. After the reset an access waits until the noc half is idle. A response in flight
       is discarded.
   * - freeze and xtrig_out
     - freeze cleared
     - freeze runs on, xtrig_in synchronizers reset

Scan
====

Scan is full scan with clock gating, on SDFH flops with a synchronous reset or none. The strip has 36 chains.
Chains 4n to 4n+3 pass straight through probe n's four chains, chains 32 to 34 hold the top's noc_clk flops
and chain 35 its fabric_clk flops, so no chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 31
     - noc_clk
     - 1,629 or 1,630 each in a0 (p28), 1,666 or 1,667 in b0 (b10)
   * - 32, 33, 34
     - noc_clk
     - 1,083, 1,083, 1,084 (t37, t36)
   * - 35
     - fabric_clk
     - 138 (t37, t36)

In the shift mode scan_en and test_mode are 1 and both clocks run at 10 ns (100 MHz) on their own pins. In the
func mode both are 0. scan_en is also the test enable of every clock gate. test_mode belongs to the scan port
set of both levels but reaches no logic in either revision. The SDFH cell has only an inverted output, so each
chain inverts once for every flop and inverter it passes: the pattern generator takes the parity of each chain
from the netlist. Every chain shifts without a mismatch on the routed tops t37 and t36 with their own revision's
routed probe in each instance (``make check-scan-top``).

OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so with the shift SDC it leaves
the registers behind the clock gates untimed (1,022 endpoints in the probe, 2,684 in the top). With scan_en and
test_mode left free, every endpoint of the probe is timed, and in the top only the pins that scan_en drives and
the reset synchronizers' first stages are left. A timer that passes the clock through an enabled ICG times them
all.

Power and IR drop
=================

The static IR limit of 3% per rail is shared out as 1.5% inside the probe and 1.5% in the top's grid, because
the drops of the two levels add. Power and IR are taken at TT, with each 256x128 SRAM at 5 mW and each 128x64
at 3 mW. The top's figure holds the eight probes, each loaded with its own revision's probe power.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - power
     - worst rail drop
     - share
     - run
   * - ntm_probe
     - a0
     - 49.8 mW
     - 0.70%
     - 1.5%
     - s51 on p28
   * - ntm_top
     - a0
     - 407.5 mW
     - 1.04%
     - 1.5%
     - s58 on t37
   * - ntm_probe
     - b0
     - 50.3 mW
     - 0.82%
     - 1.5%
     - s55 on b10
   * - ntm_top
     - b0
     - 411.2 mW
     - 1.05%
     - 1.5%
     - s57 on t36

The two levels add to 1.74% in a0 and 1.87% in b0, taking each level's worse rail, against 3%.

Revision b0
===========

b0 adds a CRC-16 of each read response flit's data to its trace record, in the a0 outline and pins and with
the same top. The drop is enabled per probe by CTRL.crc_enable.

.. list-table::
   :header-rows: 1

   * - register
     - byte address
     - bit
     - access
     - reset
   * - probe CTRL
     - 0x1000 (n + 1) + 0x004
     - 4, crc_enable
     - RW
     - 0

The bit is free in a0, where it reads 0 and ignores writes, so software tells the revisions apart by writing it
and reading it back. With the bit at 0 a b0 probe writes exactly a0's record stream. With it at 1 the RSP
records of read responses take record types 7 and 8 (the revision b0 document, Records).

Hand-off timing
===============

We read every hand-off SDC on the routed netlist of its level with its corner's SPEF in OpenSTA (``make handoff``):
the probes of runs p28 (a0) and b10 (b0), and the tops of runs t37 and t36 with their own revision's probe views.
Every file reads; OpenSTA's check_setup names only the six asynchronous inputs (noc_rst_n, fabric_rst_n and
xtrig_in), which the SDC times by set_max_delay, and in the shift mode the registers behind clock gates. The worst
slacks are below (the shift figures leave out the registers behind clock gates, as above).

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - mode
     - corner
     - setup
     - hold
   * - ntm_probe
     - a0
     - func
     - SS
     - +9.1 ps
     - +23.9 ps
   * - ntm_probe
     - a0
     - func
     - TT
     - +228.0 ps
     - +17.4 ps
   * - ntm_probe
     - a0
     - func
     - FF
     - +271.5 ps
     - +6.4 ps
   * - ntm_probe
     - a0
     - shift
     - SS
     - +9,071.6 ps
     - +32.2 ps
   * - ntm_probe
     - a0
     - shift
     - TT
     - +9,290.5 ps
     - +17.6 ps
   * - ntm_probe
     - a0
     - shift
     - FF
     - +9,334.0 ps
     - +6.4 ps
   * - ntm_probe
     - b0
     - func
     - SS
     - +11.4 ps
     - +18.5 ps
   * - ntm_probe
     - b0
     - func
     - TT
     - +215.5 ps
     - +14.4 ps
   * - ntm_probe
     - b0
     - func
     - FF
     - +282.6 ps
     - +0.3 ps
   * - ntm_probe
     - b0
     - shift
     - SS
     - +9,073.9 ps
     - +31.0 ps
   * - ntm_probe
     - b0
     - shift
     - TT
     - +9,278.0 ps
     - +17.3 ps
   * - ntm_probe
     - b0
     - shift
     - FF
     - +9,345.1 ps
     - +10.0 ps
   * - ntm_top
     - a0
     - func
     - SS
     - +12.5 ps
     - +32.4 ps
   * - ntm_top
     - a0
     - func
     - TT
     - +164.6 ps
     - +21.7 ps
   * - ntm_top
     - a0
     - func
     - FF
     - +257.7 ps
     - +10.9 ps
   * - ntm_top
     - a0
     - shift
     - SS
     - +696.3 ps
     - +38.0 ps
   * - ntm_top
     - a0
     - shift
     - TT
     - +771.9 ps
     - +22.2 ps
   * - ntm_top
     - a0
     - shift
     - FF
     - +812.9 ps
     - +13.7 ps
   * - ntm_top
     - b0
     - func
     - SS
     - +11.8 ps
     - +35.9 ps
   * - ntm_top
     - b0
     - func
     - TT
     - +163.9 ps
     - +22.2 ps
   * - ntm_top
     - b0
     - func
     - FF
     - +257.1 ps
     - +9.1 ps
   * - ntm_top
     - b0
     - shift
     - SS
     - +696.6 ps
     - +38.0 ps
   * - ntm_top
     - b0
     - shift
     - TT
     - +772.1 ps
     - +22.2 ps
   * - ntm_top
     - b0
     - shift
     - FF
     - +813.1 ps
     - +13.2 ps

Every file passes at every corner. The clock ports carry no driving cell, while the other inputs keep the mode's
BUFx2, because the port delays count from the register arrival after the clock pin.

Open items
==========

- The a0 probe's utilization is 51.38% (run p28), over its 51% target.
- Flat timing reads hold across the probes' pins about 8 ps worse than the top's own timing through the probe's
  views. The tops keep 20 ps of hold margin into the probes' pins for it, and a0's top 16 ps on paths out of a
  probe (delay buffers on 18 inputs of probe 3's read data, t37); flat timing then passes at SS and FF in both
  revisions, at +6.4 ps (a0) and +0.3 ps (b0) at FF, both on scan paths inside the probes. An integrator who
  times the strip through the probe views should keep the same margins.
- The SRAM views are typical only and carry 10% of derate, so timing and power that rest on them are estimates.
