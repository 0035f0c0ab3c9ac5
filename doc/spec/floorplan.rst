Floorplan
=========

Every multiplier and block RAM of the image has a fixed site, set by
``flow/floorplan.py`` before packing, and the units that work at their pins
have placement regions, set by ``flow/regions.py`` before placement. The
logic between them is placed freely by the static placer.

The LFE5U-85F has three multiplier rows (Y10, Y34 and Y58) and four block RAM
rows (Y22, Y46, Y70 and Y82). Each row has 13 blocks of four sites, spread
over the whole width (X4 to X120). Blocks are numbered 0 to 12 from the left
below.

Why sites are fixed
-------------------

Left to itself, the heap placer spread the shared pipeline's five-term sums of
products over up to 100 columns and each group's window buffers over the whole
width, so that operand registers drove multipliers 120 to 129 tiles apart and
a group's write index crossed the die. With the sites fixed, the heap
placer's first analytical iteration on the netlist of 5d183e3 took 96 s
instead of 646 s, and its legalized wire length fell from 3,143,718 to
1,393,050 (``runs/impl-route.md``, floorplan).

Multipliers
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Sites
     - Order
   * - Shared RLS pipeline (92)
     - Blocks 5 to 12 of all three rows, 92 of their 96 sites (the two
       leftmost of Y34 and the two rightmost of Y58 stay free)
     - In the order of its cycles, snaking through the rows: Y10 left to right
       (P times the regressor, 30 terms, then two quadratic-form products),
       Y34 right to left (the rest of the quadratic form, both Newton steps,
       the gain, the P update products), Y58 left to right (tap step
       products, a-priori fit, spectrum). Terms of one sum are neighbours.
   * - Group 7's own core (14)
     - Blocks 0 to 3 of row Y34
     - Name order

Block RAMs
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Row
     - Blocks
   * - Control unit (7)
     - Y22
     - 0 and 1
   * - Group 7 core's reciprocal seed (1)
     - Y22
     - 3 (first site)
   * - Group 7 wrapper's job RAM and corrections (4)
     - Y46
     - 3, beside group 7's window buffers
   * - Extraction table (1) and extraction queue (2)
     - Y22
     - 4
   * - Pipeline's P ring (9)
     - Y22
     - 5 to 7, above the P update products
   * - UDP streamer (5)
     - Y22
     - 9 and 10, below the RGMII pins
   * - Pipeline's reciprocal seed
     - Y22
     - 11, beside the Newton steps
   * - Correction transmitter
     - Y22
     - 12, beside the correction pins
   * - Group 7 window buffers (12)
     - Y46
     - 0 to 2, below group 3
   * - Group 6 window buffers (12)
     - Y46
     - 4 to 6, below group 2
   * - Pipeline's tap delay lines (12)
     - Y46
     - 8 to 10, above the fit products
   * - Pipeline's spectrum ring (4)
     - Y46
     - 12
   * - Groups 0 to 5 window buffers (12 each)
     - Y70 and Y82
     - Blocks 2k and 2k + 1 of row Y70 and block 2k of row Y82, with
       k = 0 for group 3, 1 for group 1, 2 for group 5, 3 for group 2, 4 for
       group 0 and 5 for group 4
   * - Wrappers of groups 0 to 5, job RAM and corrections (4 each)
     - Y82
     - Block 2k + 1, beside the group's window buffers
   * - Wrapper of group 6 (4)
     - Y46
     - 7

The rules place every block RAM and multiplier of the image, 171 of the
device's 208 block RAMs and 106 multipliers.
The window RAMs of a group take 12 block RAMs since they became one RAM per
stream (``runs/group-area.md``), and each wrapper keeps its job RAM and its
corrections in four (``runs/rls-block-ram.md``), which take the blocks the
window buffers left free.

Groups p and p + 4 share a correlator, whose read requests and addresses go
to the window buffers of the group that owns the running window and whose
read grant comes back in the same cycle. Their buffers are therefore placed
together. Groups 3 and 2 sit straight above groups 7 and 6, and groups 1 and
5, then 0 and 4, take neighbouring blocks of rows Y70 and Y82. The
correlator itself is placed freely.

Unit regions
------------

Three units that work at their pins are kept near them, and group 7's own
RLS core is kept beside its multipliers and block RAM. Cells that packing
creates without a hierarchical name (some carry cells) are only kept out of
the reset blocks below.

.. list-table::
   :header-rows: 1

   * - Cells
     - Region
     - Pins
   * - ``link.``
     - X1 to X40, Y36 to Y80
     - lanes at X0, Y47 to Y65
   * - ``cor_tx.``, and the control unit's correction-clock logic
       (``ctl.tdd_unit.``, ``ctl.cap_cor.``, ``ctl.cor_acc``)
     - X96 to X125, Y1 to Y32
     - correction pairs at X126, Y14 to Y23
   * - ``udp_tx.``
     - X60 to X104, Y1 to Y24
     - RGMII transmit at Y0, X78 to X83, and the other PHY pins from X71
       to X87
   * - ``g_group[7].rls.``
     - X1 to X56, Y4 to Y64
     - none (its multipliers in blocks 0 to 3 of row Y34, tiles X4 to X39)

The shared pipeline's six sums of P times the regressor each have a region
beside their own five multipliers, which take sites 5k to 5k + 4 of blocks 5
to 12 of row Y10. A region holds the part's registers: its products
(``pv_c2``), the two pair sums, the fifth term and the four-term sum (320
flip-flops). The adders are placed freely and follow them. Without the
regions the placer put all six sum trees at X100 to X121, up to 60 columns
from the multipliers of parts 0 to 2, and the nets of the pipeline took 55% of
router1's search (``runs/place-57b1da0.md``).

.. list-table::
   :header-rows: 1

   * - Cells
     - Region
   * - Part k's sum registers, k = 0 to 5
     - from one column left of its first multiplier's tile to two columns
       right of its last, Y3 to Y22

``ctl.tdd_unit.`` also holds the TDD unit's ``est_clk`` capture logic. Its
frame header input is registered once in the control unit outside the region
(``ctl.dfr_tdd``), because it comes from the link receiver at the far side of
the die.

The correction reset root reaches only its two leaves, so nothing pulls
them to their loads, and a trial placement at ce04dfa left them near X17,
about 100 columns from the correction pins (``runs/impl-release.md``). One
more region keeps them at their pins, with the inverters that drive the
reset pins. The Ethernet root also drives the PHY reset pad, which holds it
near the RGMII pins, and its leaves are placed freely.

.. list-table::
   :header-rows: 1

   * - Cells
     - Region
     - Holds
   * - ``cor_ctl_leaf.``
     - X96 to X125, Y1 to Y32
     - both correction leaves, their root's last flop and the inverters

The prefix is the name that synthesis gives the cells, not the RTL instance
names: it names both correction leaves after the control unit's leaf. A
netlist with other names stops the region script. At ce04dfa, with the
estimator leaves, synthesis had named the streamer's Ethernet leaf after the
PHY reset pad, and a region for it by that name stopped on the next netlist,
so it was dropped.

Reset crossings
---------------

Every synchronizer first stage of a crossing takes the reset of another clock
from flops of that clock, through one or two LUTs. The crossing check bounds
each such path by one period of the first stage's clock. Left to the placer,
the control unit's correction pair took its control reset 8.195 ns after the
flop on seed 3 of 868d687, 57 ps over the bound. On seed 1 of 881dd2d with
the unit regions alone, 31 such paths spread over more than 20 tiles, the
widest over 145 (``runs/place-a0822a7.md``).

The region script therefore walks each first stage back through its LUTs to
the flops of the other clock, and keeps the first stage, those flops and the
LUTs between them in one small block of tiles. A path through the estimator
reset's DCCA runs on a global line and needs no block. The blocks also take
every other set of at most eight flops that share a clock and an
asynchronous reset of their own (the reset synchronizers and leaves, and a
few status synchronizers), and the LUT that drives the data input of each
flop they hold, because the packer ties the two together.

.. list-table::
   :header-rows: 1

   * - Block
     - Tiles
     - Holds
   * - ``reset_link``
     - X2 to X9, Y50 to Y60
     - The link FIFO's first stages and release flops, and the link
       receiver's small reset sets (its reset synchronizers and status
       synchronizers)
   * - ``reset_hub``
     - X88 to X95, Y25 to Y33
     - Both ends of the control unit's four reset pairs, the correction and
       UDP queues' first stages and release flops, the control reset
       synchronizer, the ``SOFT_RESET`` control bit, the correction and
       Ethernet reset leaves, and the other small reset sets outside the link
       receiver

Every flop of a tile must share its clock and its reset, so each of these
small sets takes whole tiles. The static placer's strict legaliser places
them last, and once no tile is free of flops it searches without end. The
blocks therefore hold nothing else: the unit regions leave their tiles out,
and every logic cell without a region is kept in a region of the rest of the
die. Blocks that other cells could share stalled all four seeds of 1c9b1ff,
and fixed sites for these flops made nextpnr 0.11 abort in the annealing
that follows the static placer ("slot == nullptr" in its ECP5 architecture)
on every seed tried (``runs/place-a0822a7.md``).

The hub lies between the correction and UDP regions, just above the
pipeline's sum regions. Every cell of a path lies in a rectangle of at most
7 + 8 = 15 tiles of width plus height in the hub, or 7 + 10 = 17 in the link
block. ``flow/reset_reach.py`` measures that spread for every path on the
placed netlist and fails above 20 tiles, and ``impl_report`` runs it on each
seed. A short spread does not bound the routed delay alone: on seed 4 of
261e181 nine paths within 7 tiles, whose clear LUT reads the estimator
reset's global line, routed 8.307 to 8.761 ns (clocks chapter).

Flop control sets
-----------------

The same tile rule sets the synthesis of the image. ``synth_ecp5`` maps a
synchronous reset onto the flops' LSR input, which at 881dd2d gave 419 sets
of clock and LSR, 303 of them of at most eight flops. The placer spread the
flops over every tile and left none free, and no seed of that netlist
placed. The image is therefore synthesized with ``synth_ecp5``'s own flop
mapping step given ``dfflegalize -minsrst 256``, which keeps a synchronous
reset on LSR only where at least 256 flops share it and builds the others in
LUTs. A limit of 16 still stalled two seeds of two. The limit of 256 costs
about 4,700 LUT4 (``runs/place-a0822a7.md``). ``ctrl-sets-top`` in CI allows
at most four synchronous sets of eight flops or fewer on the netlist of
``synth-top``, and ``ctrl-sets-top-bad`` shows it failing on a copy with five
planted.

Checks
------

The floorplan script stops the run when a rule takes a different number of
cells than it expects, when a multiplier or block RAM has no rule, or when a
site is taken twice. ``pack-top`` in CI packs the image with it, and
``floorplan-bad`` shows it stopping on a copy that expects 91 pipeline
multipliers. The region script stops when a region gets fewer cells than
expected (1,000 of the link receiver, 300 in the correction region, 500 of
the UDP streamer, 10,000 of group 7's core and two correction leaf cells),
and ``regions-bad`` shows it
stopping on a copy that looks for the link receiver under another name. It
also stops when a part of the pipeline's sums has fewer than 320 flip-flops,
and ``regions-pv-bad`` shows it stopping on a copy that looks for the product
registers under another name. It stops unless it finds exactly 18 first
stages of reset paths between clocks, and ``regions-reset-bad`` shows it
stopping on a copy that misses the two named ``first``. ``flow-reset-reach``
runs the reach check on two made-up placements, one first stage three tiles
from its LUT and one 40 tiles away, and the second must fail.
Placement itself is not run in CI. The static placer took 22 and 29 minutes
on the netlists of d4c62df and 7e82d85 (``runs/impl-route.md``).
