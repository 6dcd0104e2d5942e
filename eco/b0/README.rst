=========================
b0 drop: read CRC patch
=========================

Revision b0 adds a CRC-16 of each read response flit's data to the flit's RSP record, enabled by CTRL bit 4
(crc_enable). The function, the register bit and the record formats are specified in "Jarandilla-NTM
revision b0: read CRC". a0 ships without the drop, so the a0 files stay as they are and b0 is built
from a copy of them with this patch applied.

Files
=====

.. list-table::
   :header-rows: 1

   * - file
     - changes
   * - ``rtl.diff``
     - ``ntm_probe_regs`` (CTRL.crc_enable), ``ntm_probe`` (CRC unit), ``ntm_trace_encoder`` (CRC field in the
       RSP record), ``ntm_trace_packer`` (record types 7 and 8, size rule)
   * - ``rtl/ntm_response_crc.sv``
     - new unit, the CRC of the tap's response data in two stages and its delay to the RSP record
   * - ``model.diff``
     - ``ntm_model.py`` (CRC of read responses), ``gen_cases.py`` (CTRL.crc_enable on probes 1, 2, 5 and 6,
       ``--crc-probes``, a long gap in the trace case)
   * - ``tb.diff``
     - ``ntm_tb.sv``, the CRC in the scoreboard, decoder, room check and digest, and the rule for a CRC left out
   * - ``designs.diff``
     - the new unit in both design files
   * - ``b0.mk``
     - ``make b0-src`` and ``make b0-bench``

The diffs are against the a0 files and apply with ``patch -p1``. The test cases are not patched. ``make b0-src``
generates them again from the patched model in the copy.

Use
===

``make b0-src`` copies the tree to ``build/b0/src``, applies the diffs, adds the new unit, generates the
cases and links the copy's ``build`` to the project's. ``make b0-bench`` runs the bench there. The probe flow
takes its RTL from that copy when ``REV=b0``. With ``--crc-probes 0`` the generator writes the a0 cases, apart
from the CTRL read-back mask, and the b0 RTL runs them with the CRC off everywhere except in the trace case's
full pairs. Those write CTRL bit 4 on every probe in both revisions, so that b0 checks the CRC of every probe
and a0 checks that the bit changes nothing.

Layout
======

b0 is placed into a0's floorplan rather than floorplanned again. ``make probe-floorplan REV=b0`` synthesizes
the copy, runs the flow's first floorplan step on it (netlist clean-up and scan flops), and then
``flow/ntm_probe/b0_floorplan.tcl`` takes that netlist into a0's database after each of the next three steps
(macros and pins, taps, grid). a0's outline, pins, macro places, taps and grid therefore stand unchanged, and of
a0's density keep-outs only the 3 um bands along the north and south edges stay, so that the CRC can fill the
rows beside the tap registers and the packer. a0 must be floorplanned first, in the same build folder.

The later stages are a0's, with the same clock tree, global route repairs, hold and Vt steps. b0's hold repairs
at global route may take 4% of the cells in buffers, where a0's take 3%, because at 3% they stopped near 0 ps of
hold in b0.

Sign-off
========

``signoff/ntm_probe_b0.toml`` (ntm_probe-b0) includes a0's limits and holds the pins, their order and the
outline to a0's routed probe in its ``[frozen]`` table. The bench reads its cases from the working folder, so
``make probe-signoff-b0`` runs it from the copy. ``make probe-congestion-b0`` and ``make probe-crc-timing-b0``
give the global route usage beside the tap registers and the packer in both revisions, and the worst paths
through the CRC unit.
