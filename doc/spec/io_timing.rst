I/O timing budgets
==================

Every external interface of the tracker is either source synchronous, with its
clock forwarded next to the data, or slow enough to be sampled by
synchronizers in ``ctl_clk``. Nothing is timed against a board clock at the
pins, so nextpnr, which has no I/O constraints for this device, is not asked
to time any pin. The budgets below are worked by hand at the pins.

Device figures come from the Trellis timing database for speed grade 8, the
data that nextpnr 0.11.1 builds its own timing from. They are marked *(db)*.
Figures marked *(assumed)* are ASIC, PHY, board or device figures that no
document we hold gives, and each must be confirmed before the board is
released.

.. list-table:: Device figures used
   :header-rows: 1

   * - Cell and arc
     - Least (ns)
     - Greatest (ns)
   * - LVDS input buffer, pad to fabric *(db)*
     - 0.437
     - 0.437
   * - LVDS output buffer, fabric to pad *(db)*
     - 0.957
     - 0.959
   * - LVCMOS33 output buffer, fabric to pad *(db)*
     - 1.819
     - 2.193
   * - LVCMOS33 input buffer, pad to fabric *(db)*
     - 0.921
     - 0.970
   * - IDDRX2F data setup to ``ECLK`` *(db)*
     - 0.284
     - 0.284
   * - IDDRX2F data hold after ``ECLK`` *(db)*
     - 0.098
     - 0.098
   * - ODDRX1F clock to output *(db)*
     - 0.739
     - 0.743

The database holds no delay for the global and edge clock networks, so the
insertion of a clock from its PLL or pin to an I/O register is an assumed
figure in every budget.

Link input
----------

The ASIC sends ten data lanes and the frame lane at 600 Mb/s, double data
rate on a forwarded 300 MHz clock (``link_clk_in``, pin R7 on ``PCLKT6_0``).
The clock drives the bank 6 edge clock through ``ECLKSYNCB``, and every lane
passes its LVDS input buffer and a ``DELAYF`` into an ``IDDRX2F`` on that edge
clock (:doc:`receiver`). The unit interval is 1.667 ns.

We require the ASIC to send the clock centred in the data eye, each clock edge
half a unit interval after the data change *(assumed, ASIC)*. The clock and
the lanes share the same input buffer, which cancels. The edge clock's
insertion differs from the data path's ``DELAYF`` insertion by an amount the
database does not give. ``cfg.lane_delay`` sets each lane's delay in steps of
0.025 ns *(assumed)* over 128 steps (3.2 ns, almost two unit intervals), and
it must be chosen at board bring-up by a sweep that finds each lane's error
free range and takes its middle. After that, only the terms that vary remain.

.. list-table:: Link lanes at the IDDRX2F
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - Half unit interval, clock centred *(assumed, ASIC)*
     - 0.833
     - 0.833
   * - ASIC clock to data skew and jitter at its pins *(assumed, ASIC)*
     - −0.150
     - −0.150
   * - Board mismatch between a lane and the clock pair, 5 mm *(assumed)*
     - −0.030
     - −0.030
   * - Half a delay step left after the sweep *(assumed)*
     - −0.013
     - −0.013
   * - Drift of the clock path against the delay path over voltage and
       temperature *(assumed)*
     - −0.100
     - −0.100
   * - Duty-cycle error of the edge clock, falling edge samples *(assumed)*
     - −0.050
     - −0.050
   * - IDDRX2F setup and hold *(db)*
     - −0.284
     - −0.098
   * - Margin
     - 0.206
     - 0.392

The bit slip of lane training and the four skew ranges take whole unit
intervals of lane to lane skew (the data lanes must span at most three bits
and lie within three bits of the frame lane, :doc:`receiver`), so the sweep
only has to place the sampling point inside one unit interval. The
frame lane is swept like the data lanes. Behind the ``IDDRX2F`` the lanes
are timed by nextpnr in ``link_clk`` at 150 MHz (``runs/impl-route.md``).

Correction output
-----------------

The correction clock and both data lanes leave through identical ODDRX1F
cells and LVDS output buffers on bank 2, clocked by ``cor_clk``. Data changes
at the rising edge of ``cor_clk``, and the forwarded clock (``d0`` low,
``d1`` high) rises at its falling edge, half a bit after the data change
(:doc:`correction_tx`). The bit time is 8.14 ns, and the ASIC samples on the
rising edge of ``cor_clk_out``.

.. list-table:: Correction lanes at the ASIC pins
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - Half bit time, nominal
     - 4.07
     - 4.07
   * - ``cor_clk`` duty-cycle error, PLL output *(assumed)*
     - −0.20
     - −0.20
   * - Spread of the ODDRX1F and output buffer delays *(db)*
     - −0.01
     - −0.01
   * - Clock insertion skew between the three I/O registers *(assumed)*
     - −0.20
     - −0.20
   * - Board trace mismatch, 15 mm *(assumed)*
     - −0.10
     - −0.10
   * - ASIC input setup and hold *(assumed, ASIC)*
     - −1.00
     - −1.00
   * - Margin
     - 2.56
     - 2.56

The three pairs must be routed as a matched group. The clock is centred on the
data by construction, so no delay cell is needed.

RGMII transmit
--------------

Data and ``TX_CTL`` leave through ODDRX1F cells on ``eth_clk`` and change on
both of its edges. ``TXC`` leaves through an identical cell on ``eth_clk90``,
which the Ethernet PLL puts one VCO period (2.0 ns) after ``eth_clk``
(:doc:`clocks`), so each ``TXC`` edge comes 2.0 ns after a data change and
2.0 ns before the next. The PHY's own ``TXC`` delay must be off. All six pins
are LVCMOS33 at 8 mA with fast slew on bank 1.

.. list-table:: RGMII transmit at the PHY pins
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - ``TXC`` offset from the data change, nominal
     - 2.00
     - 2.00
   * - PLL phase error between ``eth_clk`` and ``eth_clk90`` *(assumed)*
     - −0.10
     - −0.10
   * - Insertion difference of the ``eth_clk`` and ``eth_clk90`` clock
       networks *(assumed)*
     - −0.10
     - −0.10
   * - ``eth_clk`` duty-cycle error, PLL output *(assumed)*
     - −0.20
     - −0.20
   * - Spread of the ODDRX1F delays *(db)*, output buffer delays equal on
       one die *(assumed)*
     - −0.01
     - −0.01
   * - Output skew between pins of one bank *(assumed)*
     - −0.20
     - −0.20
   * - Board trace mismatch *(assumed)*
     - −0.10
     - −0.10
   * - PHY input setup and hold *(assumed, PHY)*
     - −1.00
     - −1.00
   * - Margin
     - 0.29
     - 0.29

The database gives each arc as least, typical and greatest delay, with rising
and falling edges equal. We take the 1.819 to 2.193 ns of the LVCMOS33 output
buffer as a spread over process and conditions that every pin of one die
shares, and leave the difference between pins to the assumed bank output
skew. If the whole 0.374 ns applied between ``TXC`` and a data pin, the
margin would be −0.08 ns.

The margin is small. The ``TXC``, ``TX_CTL`` and ``TXD`` traces must be
matched and the PHY's setup and hold checked against the assumed 1.0 ns. A PHY
with a programmable ``TXC`` delay gives more margin if that delay is used and
``eth_clk90`` is replaced by ``eth_clk``. The receive pins are placed but not
used in this release.

MDIO
----

``mdc`` and ``mdio`` are plain registers in ``ctl_clk`` (``T`` = 16.28 ns)
driving LVCMOS33 pins at 4 mA and slow slew. ``mdc`` is ``ctl_clk`` divided
by 25, low for 13 cycles and high for 12, so its period is 406.9 ns against
the 400 ns the PHY needs *(assumed, PHY)*, and its high and low times are
195.3 ns and 211.6 ns against 160 ns *(assumed, PHY)*. ``mdio`` changes one
cycle after ``mdc`` falls.

For a read the PHY drives each bit after the rising edge of ``mdc`` that
starts it, within 0 to 300 ns *(assumed, PHY)*. The master's first
synchronizer flop samples the pin 23 cycles (374.3 ns) after that rising edge
left its register, two cycles before the next rising edge. The output and
input paths below are the pad figures *(db)* plus 3 ns of fabric routing and
slow slew *(assumed)*.

.. list-table:: MDIO at the pins
   :header-rows: 1

   * - Path
     - Budget (ns)
     - Margin (ns)
   * - Write, ``mdio`` setup before ``mdc`` rising
     - 12T = 195.3, less 5 ns of skew between the two pins *(assumed)*
       and 10 ns PHY setup *(assumed, PHY)*
     - 180.3
   * - Write, ``mdio`` hold after ``mdc`` rising
     - 13T = 211.6, less 5 ns of skew and 10 ns PHY hold *(assumed, PHY)*
     - 196.6
   * - Read, data valid before the sample
     - 374.3, less ``mdc`` output 5.2, PHY delay 300, board both ways 2
       *(assumed)* and ``mdio`` input 4.0
     - 63.1
   * - Read, data held after the sample
     - 2T = 32.6, plus ``mdc`` output 1.8 and ``mdio`` input 0.9 at their
       least *(db)*, with the PHY's least delay 0 ns *(assumed, PHY)*
     - 35.3

SPI target
----------

SCK, CS and MOSI are sampled by two-flop synchronizers in ``ctl_clk``, and MISO
is driven from a register in ``ctl_clk`` after the synchronized rising edge of
SCK (:doc:`control`). The master's figures are the board controller's and are
all assumed. The budget is worked at 10 MHz.

.. list-table:: SPI at the pins, 10 MHz
   :header-rows: 1

   * - Path
     - Budget
   * - SCK rising edge at the pin to MISO change at the pin
     - input buffer 3 ns *(assumed)* + synchronizer and edge detect 2T to 3T
       (32.6 to 48.8 ns) + output register and buffer 8 ns *(assumed)*, so
       43.6 to 59.8 ns
   * - MISO setup at the master's next rising edge
     - 100 ns − 59.8 ns − 2 ns traces *(assumed)* − 10 ns master setup
       *(assumed)* = 28.2 ns of margin
   * - MISO hold after the master's rising edge
     - 43.6 ns − 5 ns master hold *(assumed)* = 38.6 ns of margin
   * - MOSI sampled
     - within one ``T`` of the SCK rising edge, plus 2 ns of skew between the
       two inputs *(assumed)*, against MOSI changing at SCK falling edges 45 ns
       away (45/55 duty *(assumed)*) plus 10 ns master output delay
       *(assumed)*, so 16.7 ns of margin
   * - SCK high and low time
     - at least 45 ns *(assumed)*, and at least 17 ns is needed so that every
       level is sampled once
   * - CS falling to the first SCK rising edge
     - at least 100 ns *(assumed)*, against 59.8 ns for the first status bit
       plus 10 ns of master setup
   * - CS high between frames
     - at least 100 ns *(assumed)*, against 3T (49 ns) to see the end

The synchronizer delay is why MISO changes after the rising edge that took the
previous bit rather than at the falling edge. Waiting for the falling edge
would start the 43.6 to 59.8 ns delay 50 ns later and miss the next rising
edge.

Other pins
----------

``board_reset_n``, ``phy_int_n`` and the PLL locks are synchronized where
they are used and need no budget. ``irq_n`` and ``phy_reset_n`` are levels.
The 122.88 MHz reference and the 25 MHz oscillator feed the PLLs on their
dedicated pins, and their jitter is a board figure not budgeted here.

``radio_frame`` is synchronized into ``cor_clk`` by two flops, but it is only
one reference period wide and ``cor_clk`` runs at the reference frequency with
a fixed phase to the ``ref_clk`` pad. The first flop therefore samples the
pulse exactly once, at the same point of it in every frame. Both edges of the
pulse fall at the same phase of ``cor_clk``, so if the board puts them near
the flop's sampling edge, the flop can miss the pulse in every frame, and the
TDD counters count it as missing. The pulse's board timing against
``ref_clk`` is not budgeted here. It must keep the pulse edges away from the
``cor_clk`` edge at the flop *(assumed, board)*, or the pulse must be made
wider.

What is not checked
-------------------

- No budget is checked by a tool. nextpnr 0.11.1 takes no input or output
  delay for this device, and the project's hold check (``flow/hold.sh``)
  stops at the I/O registers.
- Every term marked *(assumed)* is open until the ASIC, PHY and board figures
  are in hand. The link budget also rests on the sweep of ``lane_delay`` at
  bring-up, which no test covers.
