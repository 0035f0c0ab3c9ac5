Output formats
==============

Estimate and correction units
-----------------------------

Every estimate and correction uses the same three units, so that a correction is
the target minus the estimate without rescaling.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - LSB
     - Range
   * - Gain
     - signed 16 bits, dB
     - 2^-10 dB
     - ±32 dB
   * - Phase
     - signed 16 bits, binary angle
     - 360/65536 degrees
     - ±180 degrees, wraps
   * - Delay
     - signed 16 bits, samples at 122.88 Msps
     - 2^-10 sample
     - ±32 samples

The delay estimate is the integer lag plus the fitted fractional delay, both
measured after the ASIC's capture offset. Gain and delay corrections saturate at
their range, and the phase correction wraps.

Correction frame
----------------

Corrections leave on two LVDS data pairs (``cor_data[1:0]``) at 122.88 Mb/s
each, with a forwarded clock (``cor_clk_out``). Data changes on the falling edge
of the forwarded clock, so the ASIC samples on the rising edge in the middle of
the bit.

A frame is 96 bits ``F[95:0]``, sent most significant bit first, two bits a
cycle. In cycle ``t`` of the frame, ``cor_data[0]`` carries ``F[95-2t]`` and
``cor_data[1]`` carries ``F[94-2t]``. Both lanes are low for at least four cycles
between frames, so a frame slot is at least 52 cycles (423 ns) and 32 frames take
13.5 µs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Notes
   * - 95:80
     - Sync
     - Constant ``0xF628``
   * - 79:75
     - Chain
     - 0 to 31
   * - 74
     - Carrier
     - 0 in this release
   * - 73
     - Repeat
     - 1 when the frame re-sends a held correction
   * - 72
     - Held
     - 1 while the chain is acquiring after a reset, and the values are the
       last correction before it
   * - 71:56
     - Event number
     - Event of the window the correction was computed from
   * - 55:40
     - Gain correction
     - dB, LSB 2^-10
   * - 39:24
     - Phase correction
     - binary angle
   * - 23:8
     - Delay correction
     - samples, LSB 2^-10
   * - 7:0
     - CRC-8
     - Polynomial ``0x07``, initial value 0, no reflection, over bits 79 to 8,
       most significant bit first

UDP streams
-----------

The streamer sends Ethernet II frames carrying IPv4 and UDP at 1000 Mb/s. The
IPv4 header has no options, DF set, identification 0, TTL 64 and a valid header
checksum. The UDP checksum is 0, which IPv4 allows, and the Ethernet FCS protects
the datagram. Source and destination MAC and IP addresses and the UDP ports come
from registers. Each stream has its own destination port.

Every UDP payload starts with the Data ReadOut Protocol default header (the
thesis on loss-tolerant UDP readout, Section 2.5): one 32-bit word in network
byte order, with 8 flag bits in the most significant byte and a 24-bit
per-stream packet counter below them. The flags are 0, since no protocol option
is used. The counter increments by one for every packet the stream forms,
including a packet that is dropped because its buffer is full, so the host sees
every drop as a gap.

Host loss counting
------------------

For each stream the host compares each packet's counter with the previous one,
modulo 2^24. A difference of one is in order. A difference ``d`` from 2 to 2^23
counts ``d - 1`` lost packets. Any other difference, including zero, counts one
packet as out of order or repeated and restarts the comparison from that packet.

Estimate stream
---------------

A packet holds the DROP header and 1 to 32 estimate records of 24 bytes, all
fields in network byte order. A packet is sent when it holds 32 records, or
100 µs after its first record.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - Chain (bits 4:0), carrier (bits 6:5)
   * - 1
     - Flags (``est_flags_t``, see the interface)
   * - 2 to 3
     - Event number
   * - 4 to 5
     - Gain estimate
   * - 6 to 7
     - Phase estimate
   * - 8 to 9
     - Delay estimate
   * - 10 to 11
     - Gain correction
   * - 12 to 13
     - Phase correction
   * - 14 to 15
     - Delay correction
   * - 16
     - Integer lag, signed
   * - 17
     - Block exponent of P, signed
   * - 18 to 19
     - Updates skipped in the window
   * - 20 to 23
     - Largest P diagonal, top 32 bits of its 36-bit mantissa

Raw window stream
-----------------

Every window of the chain chosen by register whose frame passes its CRC is
sent in four packets of 128 sample pairs. A payload is the DROP header, a
12-byte window header and 768 bytes of pairs.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - DROP header
   * - 4
     - Chain (bits 4:0), carrier (bits 6:5)
   * - 5
     - Part, 0 to 3
   * - 6 to 7
     - Event number
   * - 8
     - Slot
   * - 9
     - Symbol
   * - 10 to 11
     - Radio frame number
   * - 12 to 13
     - Capture offset
   * - 14 to 15
     - Reserved, 0
   * - 16 to 783
     - Pairs ``128p`` to ``128p+127``, six bytes each, the 48-bit pair of the
       link format in network byte order
