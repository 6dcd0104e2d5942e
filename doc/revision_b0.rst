=====================================
Jarandilla-NTM revision b0: read CRC
=====================================

Revision b0 adds a CRC-16 of each read response flit's data to the flit's RSP record, so that software can
check the data that a read returned without tracing all of it. It is enabled per probe by CTRL.crc_enable. b0
is the a0 design with the patch in ``eco/b0`` applied. The ports, the outline, the pin placement and the top
level are those of a0, and with CTRL.crc_enable at 0 a b0 probe writes exactly the record stream of a0.

The CRC
=======

We use the CRC-16 with polynomial 0x1021 (CRC-16/CCITT), initial value 0xFFFF, no reflection and no final
XOR. It is taken over the 256 data bits of the response flit as 32 bytes in address order, where byte ``k`` is
data bits ``8k+7:8k``, and each byte is taken most significant bit first. This is the CRC-16/IBM-3740 of the
flit's bytes, so a flit of zero data has the CRC 0xF14C.

Every response flit of a read carries the CRC of its own data. A read of several flits therefore gives one RSP
record and one CRC per flit, each standing alone, and no CRC spans the flits of a read. A running CRC would need
state per tag, and a dropped record would break the chain for the flits after it.

A response carries a CRC when all of these hold:

- CTRL.crc_enable is 1, read in the same cycle as CTRL.trace_enable (specification, "Trace records");
- the response is tracked and its request was a read (opcode 0);
- it produces an RSP record under the a0 rules.

Responses to non-posted writes and orphans carry none, because an orphan's kind is not known.

Register
========

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bit
     - access
     - reset
     - contents
   * - 0x001
     - CTRL
     - 4
     - RW
     - 0
     - crc_enable, RSP records of read responses carry the CRC

The bit is free in a0, where it reads 0 and ignores writes. Software tells the revisions apart by writing it
and reading it back.

Records
=======

Two record types carry the CRC. They are the RSP forms of a0 with a 16-bit CRC field between the fixed part
and the payload, so the CRC takes one halfword.

.. list-table::
   :header-rows: 1

   * - type
     - record
     - bits, without and with payload
   * - 7
     - RSP_FULL_CRC
     - 112, 176
   * - 8
     - RSP_DELTA_CRC
     - 80, 144

.. list-table::
   :header-rows: 1

   * - field
     - RSP_FULL_CRC bits
     - RSP_DELTA_CRC bits
   * - type
     - 3:0 (7)
     - 3:0 (8)
   * - P, window, orphan (always 0), timestamp or its delta, tag, source ID, status, last, user, latency
     - 95:4, as RSP_FULL
     - 59:4, as RSP_DELTA
   * - zero
     -
     - 63:60
   * - CRC
     - 111:96
     - 79:64
   * - payload, when P
     - 175:112
     - 143:80

The full and delta forms are chosen and the room is checked as in a0, with the record's size including the
CRC halfword. The room limits (383 bits in a cycle with a word slot, 255 without), the fewer than 256 bits held
between cycles and the buffer limit of 254 words do not change.

One pair does not fit those limits. A full RSP record with payload and CRC (176 bits) and a full REQ record
with payload (208 bits) make 384 bits. When the RSP record of a tap cycle would be full with payload and the
REQ record of the same cycle has payload and can not be delta coded by address, the RSP record is written as
RSP_FULL without its CRC. A pair therefore still takes at most 368 bits, and every a0 rule on room, padding and
pairs after a quiet gap holds. Such a REQ record is full only where the address reference is not valid or the
address delta exceeds 20 bits. This happens at the first records of a buffer and after every drop, so under
sustained overload, where most records follow a drop, many RSP records with payload go without their CRC.

Pipeline
========

The CRC is computed from the tap port register. At T1 each of the four 64-bit lanes gives a registered partial
CRC (each bit an XOR of about 30 data bits), and at T2 the partials and the CRC of zero data are combined. The
result is held through T3 and T4, so it reaches the encoder with the RSP record, and the RSP and REQ records of
one tap cycle still arrive together and in the a0 order.
