Link format
===========

The front-end ASIC sends capture windows on ten LVDS data lanes and one frame
lane, each at 600 Mb/s, with a forwarded 300 MHz clock. Data is sampled on both
edges of the forwarded clock. The receiver gears every lane 4:1 with IDDRX2F, so
each 150 MHz ``link_clk`` cycle delivers one 40-bit link word and one 4-bit frame
nibble. Figures that the ASIC must honour but that we cannot check from our side
are marked *(ASIC)*.

Lanes and bit order
-------------------

Lane ``l`` (0 to 9) carries link word bits ``4l+3`` down to ``4l``, with bit ``4l``
first in time. The frame lane carries the frame nibble in the same order. On the
receiver, the first bit of a word in time is IDDRX2F output ``Q0`` after lane
alignment.

Link words are numbered from the first header word of a frame. A frame's
*stream* is the concatenation of its words with word 0 in bits 39 to 0, word 1 in
bits 79 to 40, and so on. Bytes of the stream are taken least significant first,
so word ``w`` holds stream bytes ``5w`` to ``5w+4``.

Frame lane
----------

The frame lane repeats one nibble per word. It is used to find the bit
alignment of the whole link and to mark the first word of a frame.

.. list-table::
   :header-rows: 1

   * - Word
     - Nibble (bits 3..0)
     - First bit in time
   * - First header word of a frame
     - ``0001``
     - 1
   * - Every other word, idle words included
     - ``0011``
     - 1

The four rotations of ``0011`` and of ``0001`` are all distinct, so one
nibble position fits both patterns and a one-bit slip is seen on the next word.

Idle words
----------

Between frames every data lane carries the nibble ``0011`` (``0x3333333333`` as a
link word). Lane training uses idle words to find each lane's bit slip.
A frame slot always ends in at least five idle words *(ASIC)*, and the ASIC sends
idle words whenever it has no frame to send.

Frame slot
----------

.. list-table::
   :header-rows: 1

   * - Words
     - Count
     - Content
   * - 0 to 3
     - 4
     - Header
   * - 4 to 618
     - 615
     - Payload, 512 sample pairs
   * - 619
     - 1
     - Trailer with CRC-32
   * - 620 and up
     - 5 or more
     - Idle

A frame slot is therefore at least 625 words (4.17 µs). Frames of one capture
event are sent back to back in ascending chain order, 32 frames in 20,000 words
(133.3 µs).

Header
------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Notes
   * - 0
     - 39:0
     - Sync
     - Constant ``0xC5A93E17D2``
   * - 1
     - 4:0
     - Chain
     - 0 to 31
   * - 1
     - 6:5
     - Carrier
     - 0 in this release, 1 reserved for the second carrier
   * - 1
     - 7
     - Reserved
     - 0
   * - 1
     - 23:8
     - Event number
     - Capture event, increments by one per event, wraps at 2^16
   * - 1
     - 28:24
     - Slot
     - Slot of the capture within the radio frame, 0 to 19
   * - 1
     - 32:29
     - Symbol
     - Symbol of the capture within the slot, 0 to 13
   * - 1
     - 39:33
     - Reserved
     - 0
   * - 2
     - 9:0
     - Radio frame number
     - 0 to 1023
   * - 2
     - 19:10
     - Capture offset
     - Feedback capture offset in samples, unsigned, as applied by the ASIC
   * - 2
     - 39:20
     - Reserved
     - 0
   * - 3
     - 15:0
     - Header check
     - CRC-16 over words 1 and 2
   * - 3
     - 39:16
     - Reserved
     - 0

The header check is the CRC-16 with polynomial ``0x1021``, reflected input and
output, initial value ``0xFFFF`` and final XOR ``0xFFFF`` (CRC-16/IBM-SDLC, check
value ``0x906E``). It runs over the ten stream bytes of words 1 and 2.

Payload
-------

A sample pair is 48 bits. The reference sample ``x`` is the ASIC's transmit
baseband after its own corrector, and the feedback sample ``y`` is the coupler
feedback of the same chain, delayed by the chain's capture offset.

.. list-table::
   :header-rows: 1

   * - Pair bits
     - Field
   * - 11:0
     - Reference I, two's complement
   * - 23:12
     - Reference Q
   * - 35:24
     - Feedback I
   * - 47:36
     - Feedback Q

Pair ``k`` (0 to 511) takes payload stream bits ``48k+47`` to ``48k``, where the
payload stream starts at word 4. Six words carry five pairs, and the 512 pairs
fill 614.4 words. The last 24 bits of word 618 are zero.

Trailer
-------

Word 619 holds the CRC-32 of the payload in bits 31 to 0 and zero in bits 39
to 32. The CRC is the Ethernet CRC-32 (polynomial ``0x04C11DB7``, reflected,
initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``, check value
``0xCBF43926``) over the 3,075 stream bytes of words 4 to 618.

Reference capture point
-----------------------

The reference is captured after the ASIC's corrector, and the corrections sent
back are absolute. The tracker therefore estimates the chain alone, and the
correction it returns is the full correction the ASIC must apply. If the ASIC
captured before its corrector, the loop would settle halfway, with half the
drift left uncorrected. The closed-loop model run checks this loop.

Capture events and bursts
-------------------------

These limits are the ASIC's contract *(ASIC)*.

- A capture event is one 512-sample capture on all 32 chains at once, in one
  downlink symbol. The window lies in the symbol's useful part, after its
  cyclic prefix *(assumed, to be confirmed with the ASIC)*.
- Its 32 frames are sent back to back in ascending chain order and end within
  150 µs of the end of capture.
- Events start at least 22,500 link words (150 µs) apart.
- At most 12 events fall in any 2.5 ms.
- The average is 4,800 events a second.

The ASIC delays each chain's feedback capture by the capture offset, which the
board controller sets so that the lag left for the tracker is within ±8 samples
in normal operation *(ASIC)*.

Faults we must survive
----------------------

- Bit errors anywhere in a frame. A payload error fails the CRC-32 and the
  frame is dropped. A header error fails the header check and the frame is
  dropped.
- A cut frame, where the next frame-lane start mark or a loss of lock comes
  before word 619. The frame is dropped.
- A one-bit slip on any lane, with the clock running, while the data lanes
  after the delays span at most two bits and lie within two bits of the frame
  lane (receiver chapter, Word alignment). The frame lane or the header check
  fails repeatedly and the link is declared lost and retrained.
- A gap in the forwarded clock. The clock detector declares link loss.
