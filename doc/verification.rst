Verification
============

We verify the tracker against its bit-exact C++ model. The model holds the
traffic generator, the ASIC side of the link, the tracker's algorithm in fixed
point and the decoders of every output. The top-level testbench drives the real
top level through project-written models of the ECP5 I/O cells and PLLs, feeds
it link waveforms from the model, and compares every window's estimate and
correction with the model bit for bit.

``make test`` runs the CI set and closes with a pass and fail count. Long runs
are separate make targets listed under Release runs.

Model tests
-----------

- Unit tests of the link encoder and decoder, the CRCs with their check values,
  the correction and UDP codecs and the host tool's loss counting.
- Unit tests of the fixed-point tracker steps.
- A short sample of the acceptance runs.
- The first three runs of every load sequence of the acceptance runs
  (``model-load-changes``).

Top-level testbench
-------------------

The testbench (``tb/top``) instantiates ``jc_top`` with the ECP5 models of
``sim/ecp5`` and runs in Verilator with timing. A SystemVerilog module drives
the pins and watches the outputs. A C++ part linked through DPI builds each
case from the model, decodes the outputs and holds every check. One Verilator
build serves all cases, and ``+case=NAME`` picks one.

Stimulus
~~~~~~~~

- The board reference runs at 122.88 MHz (+20 ppm) and the oscillator at
  25 MHz (-30 ppm). Each edge is placed at its exact time, so picosecond
  rounding never adds up to a frequency error.
- The link stream comes word by word from the model's stream generator, with
  the lane bit order of the link format. Every data lane and the frame lane
  change at the start of each 1.667 ns bit, and the forwarded clock toggles in
  the middle of the bit.
- The bit period drifts linearly over the run, from -100 ppm to +100 ppm in
  the normal cases. Each clock edge moves alone by up to ±40 ps.
- Link stalls are random runs of 0 to 40 idle words after each frame. The
  send delay of each event is shortened by the largest total, so every event
  still ends within 150 µs of its capture.
- Events follow the model's DDDSU plan, 150 µs apart. The first frame comes
  340 µs after power-up, once the link has trained and the registers are set.
- The SPI master runs in mode 0 at 10 MHz. It reads the ID register, sets the
  UDP addresses and ports, enables both streams with chain 5 on the raw
  stream, releases the PHY and writes and commits the targets of all 32
  chains, all before the first frame.
- Windows are the model's pseudo-random pairs, except in the lag, idle and
  configuration cases (see the case table).
- After an est reset the testbench writes and commits the table again,
  because the reset clears it and leaves every chain disabled.

Checks
~~~~~~

A check passes when it ran at least once and never failed. A check that has
no data fails where its absence matters, for example ``cor_event`` when an
event with 32 good frames gives no correction. Checks that a reset or a link
loss may disturb are judged at the end of the run against the windows of
those faults.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
   * - ``dfr_header``, ``dfr_rows``, ``dfr_outcome``, ``dfr_missing``,
       ``dfr_order``
     - Every header, row and outcome on the deframer bus with the frame the
       model sent. A frame with a bad CRC must end with ``ok`` low. A good
       frame must pass unless a link loss or a reset overlaps it.
   * - ``job_offer``, ``job_present``, ``job_missing``, ``job_done``,
       ``job_lag``
     - Each group's offered and accepted jobs. ``present`` must equal the
       chains whose frames the deframer passed for that event. Every event
       with a good frame of a group must give that group a job.
   * - ``records``, ``record_flags``, ``record_job``
     - Four records per job, with ``no_window`` exactly on the chains not
       present or disabled in the row the estimator fetched
   * - ``est_model``
     - Every record with the model's group estimator, run on the design's own
       jobs, the configuration rows the estimator fetched and the value of
       ``est_cfg`` in the cycle the group accepted the job
   * - ``setting_delivery``, ``setting_seen``, ``setting_kept``,
       ``setting_edge``
     - Every estimator setting write reaches ``est_cfg`` with its fields
       within 24 ``ctl_clk`` cycles of the last SCK rise of its word (decision
       point and est handshake). A job accepted after a write gives records
       equal to the model on the new settings and unequal to the model on the
       old, and a job running at a write the reverse. Of the writes aimed at
       an accept, one reaches ``est_cfg`` in the accept cycle and is taken,
       and one a cycle later and is not.
   * - ``skip_count``, ``idle_state``
     - Lag case: ``max(|L|+1, 2)`` skipped updates per fitted window, as the
       estimator chapter gives (the plan's "lag plus two" counts one too
       many). Idle case: no lag move and no re-acquisition.
   * - ``excite_updated``
     - In the cases that send OFDM windows, every record of a window made to
       fit is flagged ``updated`` and every record of a noise window is not
   * - ``reset_leaves``
     - Every leaf of the correction and Ethernet reset trees equals its root
       one clock cycle earlier at every edge of its clock,
       and falls within 1 ps of its root. Each domain must be seen leaving
       reset at least once. Built only with the RTL probes, so the netlist
       runs do not have it.
   * - ``lag_limit``, ``lag_at_limit``
     - Limit case: no record carries a lag beyond ±96, and each chain driven
       beyond the limit reaches it, keeps it in every later updated record and
       is fitted there at a delay at least 1.5 samples beyond it
   * - ``lag_move_made``, ``lag_move_held``, ``lag_move_released``,
       ``lag_move_sent``, ``lag_move_streamed``
     - Lag move case: every chain moves its lag once, by one in the direction
       of its drift. The move's record and the next ``hold_windows - 1`` are
       flagged ``held`` and keep the correction of the record before the
       move. Every updated record released after them is within 0.1 dB,
       0.5 degree and 0.01 sample of the chain's truth, as formed, as
       streamed and as sent to the ASIC (the target minus the correction).
       Held corrections and held streamed records keep the old correction. Each
       chain needs at least three released records of each kind.
   * - ``cfg_consistent``, ``cfg_order``, ``cfg_double_commit``,
       ``cfg_write``, ``cfg_commit``
     - Every correction equals a committed target minus the estimate, with
       all three fields from one commit, and a chain never returns to an
       older commit. Chain 0 keeps its target after chain 1's commit.
   * - ``history``, ``history_newest``
     - Every valid history entry is a record the chain gave, none twice, and
       the newest record before the read is present
   * - ``cor_frame``, ``cor_gap``, ``cor_centre``
     - Sync and CRC-8 of every correction frame, at least four idle cycles
       between frames, and at least 3 ns of setup and hold of ``cor_data`` at
       the rising edge of ``cor_clk_out``
   * - ``cor_fresh``, ``cor_missing``, ``cor_event``, ``cor_repeat``
     - Each fresh correction equals its record (values, carrier, held flag),
       every record with a window leaves as a correction, a complete event
       leaves 32, and a repeat carries the chain's last fresh correction. A
       record with ``no_window`` gives no correction (partition chapter,
       Record path).
   * - ``cor_latency``
     - The last bit of each fresh correction leaves within 500 µs of the end
       of its window's capture
   * - ``cor_late_marked``, ``cor_late_inside``
     - Late case: every fresh correction that leaves more than 500 µs after its
       window's own capture end is marked late, and every one that leaves
       within 500 µs of the earliest end its slot and symbol allow is not.
       ``COR_LATE`` equals the number of marks and ``COR_UNTIMED`` is 0. At
       least one marked correction must be late by no more than 29.17 µs,
       where the old symbol-end rule missed it, and at least one unmarked one
       must be within 10 µs inside the limit.
   * - ``udp_wire``, ``udp_frame``, ``udp_address``, ``udp_counter``
     - Preamble and FCS, IPv4 and UDP headers, the configured addresses and
       ports, and a DROP counter that steps by one within each stream
   * - ``udp_raw``, ``udp_raw_count``
     - Every raw part with the model's window, and four parts for every good
       frame whose start found its chain selected on the streamer's
       ``est_clk`` side (the configured chain on a netlist, which has no
       probe there)
   * - ``udp_setting_offered``, ``udp_setting_mid_write``,
       ``udp_setting_kept``, ``eth_first_access``, ``udp_raw_settings``
     - Ethernet reset case: every value of the stream settings on the
       streamer's ``est_clk`` side was held by ``udp_cfg`` out of reset in
       the 500 ns before. The reset falls after the SCK rise of a
       ``UDP_CONTROL`` write and before its value is on the ``est_clk`` side.
       From that write on, both sides hold only the old value, the written
       one and the next write's, in that order, and end on the last. The next
       write is decided in the first ``ctl_clk`` cycle in which the domain is
       ready, is taken, and reaches the ``est_clk`` side within 2 µs. Every
       raw part is of a frame whose start found its chain selected.
   * - ``udp_estimates``, ``udp_estimate_count``
     - The estimate stream carries the records of the internal bus in order
   * - ``link_loss``, ``relock_time``, ``resume``, ``worst_phase``
     - The link goes down after a slip or a gap, trains again within 250 µs
       of the clock's return (or of the slip), and takes the first frame that
       starts after training within 1 ms. In the worst-phase case the
       training must just miss the last frame of a burst.
   * - ``range_flip``
     - In a case that leaves the receiver in the wrong skew range, the range
       steps after the fault as often as the case expects, while the lanes
       stay trained, and ends in the range the case expects. Relock is then
       counted to the last step. With header errors at the worst phase the
       relock is counted to training and the resume from the last step.
   * - ``noise_phase``
     - In the header-error case the training just misses the last frame of
       a burst, so the errors fall on the first frames after the uplink gap
   * - ``spi_id``, ``spi_configure``
     - The ID register, and read-back of a configured register
   * - ``reset_refused``, ``reset_recovery``, ``reset_first_access``
     - An access during a domain's reset shows the domain's status bit and
       sets the sticky error. After the release the bit clears and accesses
       work. After a board reset, a write that starts in the first
       ``ctl_clk`` cycle after ``ctl_rst_n`` rises is taken.
   * - ``spi_cut_reset``, ``spi_cut_rest``, ``spi_cut_held``,
       ``spi_cut_first``, ``spi_cut_later``, ``spi_cut_next``
     - SPI cut case: ``ctl_rst_n`` is asserted by every board reset and
       reference PLL unlock of the case. After each,
       nothing of a frame whose CS was low at the release is taken, neither
       the rest of a cut burst (``SCRATCH`` reads 0 and the sticky error is
       clear) nor a frame whose CS fell in the reset. A frame whose CS falls
       in the first or the fifth ``ctl_clk`` cycle after ``ctl_rst_n`` rises
       is taken, and so is the next normal frame.

A software reset is ended by an SPI write, so for those domains the first
access after the release is the next SPI frame, about 3 µs later. The board
reset lets the testbench start a frame in the first cycle after the release,
and the Ethernet reset case ends its reset through the Ethernet PLL instead.
The run prints the status byte of that first access.

The Ethernet reset case stops the crystal after one of its rising edges, and
the PLL model drops ``LOCK`` four input periods (160 ns) later, so the reset of
the Ethernet domain alone starts at a time chosen to a few nanoseconds. The
SCK rise of a ``UDP_CONTROL`` write that changes the raw chain from 5 to 9 is
placed 140 ns before it, when the new value is in ``udp_cfg`` and not yet on
the streamer's ``est_clk`` side. The crystal runs again once ``LOCK`` is low,
and the PLL locks again 10 µs later. A second write, to chain 13, holds SCK
low before its last bit and raises it when the request of the control unit's
configuration re-send falls, which puts its decision in the first ``ctl_clk``
cycle with the domain ready. The case reads both sides of the crossing through
probes, so it runs on the RTL only.

The SPI cut case runs before the configuration, with its one event after
it. ``SCRATCH`` holds 0x11111111 when a burst write of 0x22222222 to it is
cut 200 ns after the SCK rise of the word's last bit. The host clocks on 2 µs
after the release with CS still low, and its next bits happen to read as a
write of 0x33333333 to ``SCRATCH``. A second frame lowers CS 150 ns into the
reset and is clocked 2 µs after the release. The board reset lasts 300 ns.
For the PLL unlock the reference stops for 300 ns, the PLL model drops
``LOCK`` about four reference periods later and locks again 10 µs after the
return. ``tb_plant_spi_cut`` plants each of its checks as ``tb_plant`` does.

The late case sends one event with its frames 168.6 µs later than the
contract allows and puts the radio frame pulse on the capture timeline of the
frame plan, without link drift. Group 6's corrections then leave about 8 µs
inside the limit and group 7's about 8 µs beyond it. Its window starts right
after the cyclic prefix of symbol 0, so the earliest end is the window's own
end, and the check's answer must be exact.

Every check is seen to fail once. ``TB_PLANT=name`` (a comma-separated list)
makes the testbench plant a wrong expectation or a corrupted input for each
named check. The CI test ``tb_plant`` requires each listed check to pass in
the clean run of its case and fail in the planted run.

An entry of ``tb_plant`` that ends in ``@NAME`` runs its case on a testbench
built from a copy of the RTL in which ``tests/cases/tb_planted_NAME.sed``
plants a fault, and the script must change exactly one file. In
``setting_now`` every group follows ``est_cfg`` at all times, and in
``setting_late`` a group takes the settings one cycle after its accept. Both
must fail ``est_model`` and ``setting_kept`` in ``tb_setting_mid_job``. In
``eth_copy_reset`` the control unit's Ethernet copy of the UDP registers
takes its reset values on every Ethernet reset, and ``udp_setting_kept`` must
fail in ``tb_reset_eth_setting``. In ``late_symbol_end`` the late check takes
the end of the capture symbol as the window's end, as it did before, and
``cor_late_marked`` must fail in ``tb_cor_late``. In ``leaf_late`` the
correction transmitter's reset leaf hangs from the control unit's leaf, so it
leaves reset a cycle after the other, and ``reset_leaves`` must fail in
``tb_reset_cor``.

The CI test ``tb_checker`` drives the same checks without Verilator. It
takes the full-run case, feeds the deframer bus, jobs, records, correction
lanes and RGMII cycles that a correct design would give, made from the
model's encoders and estimator, and requires a clean run with no failure.
It then plants each of 28 checks in turn and requires each planted run to
fail. This covers the checks on outputs that a unit still missing from the
top level would leave without data.

Cases
~~~~~

Every case runs with the stalls, drift and jitter above and checks everything
in the table of checks. The review column names the finding of the design
review that the case covers.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Review
   * - ``tb_smoke``
     - Three events on all 32 chains. Chain ``c`` of event ``e`` carries
       full-load OFDM from the model's window source when ``c + e`` is even
       and noise otherwise
     -
   * - ``tb_stall``
     - Four events with up to 60 idle words after each frame
     -
   * - ``tb_drift``
     - Drift from +300 ppm to -300 ppm, ±120 ps of edge jitter
     -
   * - ``tb_corrupt``
     - A bit error in the payload of chain 9 in event 1
     -
   * - ``tb_crc_mid_group``
     - CRC failures on chain 1 in event 0, chain 22 in event 1 and chain 29 in
       event 2
     - 4, S1
   * - ``tb_large_lag``
     - White reference with the feedback delayed by 20 samples on every chain
     - 2
   * - ``tb_idle_1ms``
     - Seven events of all-zero windows, 1.05 ms
     - 5
   * - ``tb_slip_data_lane``, ``tb_slip_frame_lane``
     - A one-bit late slip on lane 3 or on the frame lane, in chain 5's frame
       of event 1
     - 6
   * - ``tb_clock_gap``
     - The forwarded clock stops for 15 words (100 ns) in chain 5's frame of
       event 1
     - 6
   * - ``tb_slip_skew_range``
     - Data lane 6 one bit late from the start, then a one-bit early slip on
       the frame lane in chain 5's frame of event 1, which puts lane 6 two
       bits late, outside the skew range in use
     - 6
   * - ``tb_slip_skew_range_late``
     - Data lane 6 two bits early and lane 3 one bit late from the start,
       then a one-bit late slip on the frame lane in chain 5's frame of
       event 1, which only range 3 fits
     - 6
   * - ``tb_relock_header_errors``
     - The relock of ``tb_relock_worst_phase`` with data lane 6 two bits
       early, and the headers of event 12's chains 0 and 1 corrupt
     - 10
   * - ``tb_relock_worst_phase``
     - A 1 µs gap placed, from a relock of 115 µs, so that training ends just
       after the last frame of a full DDDSU burst starts, then the next burst
     - 10
   * - ``tb_reset_link``, ``tb_reset_est``, ``tb_reset_cor``,
       ``tb_reset_eth``
     - A software reset of the domain for 20 µs at 530 µs, an access to one of
       its registers during the reset and right after it
     - 7
   * - ``tb_reset_ctl``
     - The board reset for 20 µs at 530 µs, a write started in the first
       ``ctl_clk`` cycle after it, then the configuration again
     - 7
   * - ``tb_reset_eth_setting``
     - The Ethernet PLL loses lock at about 536 µs, 140 ns after the SCK rise
       of a write of the raw chain, and locks again 10 µs later. A second
       write is decided in the first cycle the domain is ready
     - 7
   * - ``tb_spi_cut``
     - A board reset and a reference PLL unlock, each cutting a burst write
       after its first word and meeting a frame begun during it, then frames
       begun in the first and the fifth ``ctl_clk`` cycle after each
     - 7
   * - ``tb_cor_late``
     - One event, sent 168.6 µs late, with the radio frame pulse on its
       capture timeline
     -
   * - ``tb_cfg_every_window``
     - Six commits 150 µs apart under traffic, each with new targets for eight
       chains (a burst of all 32 rows takes 205 µs at 10 MHz)
     - 8
   * - ``tb_cfg_double_commit``
     - A commit of chain 0, then a commit of chain 1
     - S3
   * - ``tb_history_dump``
     - Chain 9's whole ring read in one 410 µs burst from 950 µs, while
       records keep coming
     - 8
   * - ``tb_burst_excite``
     - A whole burst of twelve events 150 µs apart, every window full-load
       OFDM that updates its chain
     - 3, L1
   * - ``tb_lag_limit``
     - Eight events. Groups 0 and 1 start at base lags 95 and -95 with their
       delays growing by half a sample each event, to 98.8 samples either
       way. The other groups carry OFDM near lag 0
     - L6
   * - ``tb_lag_move``
     - 24 events of full-load OFDM on every chain, each chain's delay running
       from 0.38 to 0.41 sample off its lag across the move threshold to
       within 0.06 sample of the next lag over the first eight events, and
       the hold set to 8 windows
     - G1
   * - ``tb_setting_mid_job``
     - Five events of fitted windows. ``EST_P_LOG2`` (P bound 2^-10, P after
       a reset 2^-3) is written while group 0 alone runs a job and
       ``EST_LAMBDA`` (m = 12) while every group runs one. Then ``EST_LAMBDA``
       toggles between 13 and 12 on every group's accept in events 2 and 3
     - E4

Both configuration cases and the setting case send fitted windows (the
feedback is the reference at half amplitude, lag 0) and set the hold to one
window, so that the targets reach the corrections within the run. A held
correction repeats the last one before the chain's reset and is left out of
``cfg_consistent``. Each job's records are compared with the model on the
rows that job fetched, because a job's rows may come before the last records
of the job before.

The OFDM windows give every chain its own gain, phase and delay, with the
delay within half a sample of lag 0 and a small drift each event, so no lag
moves. In ``tb_lag_limit`` the first window of groups 0 and 1 is correlated
around lag 0, because the groups boot before the table holds the base lags,
and it is not judged by ``excite_updated``.

The lag move checks follow the three rules of Settling after a lag move in
the estimator chapter. Even chains start above their lag and odd chains below
it, at lags 0 to 3, with gain and phase fixed. The fast ramp puts the move
within CI length, and a delay that ends near the next lag keeps the phase
error of a young fit, which grows with the fraction of a sample off the lag,
well inside 0.5 degree. In the model alone the phase of a chain 0.3 sample off
its lag can be more than 0.5 degree off over the first 50 windows after a
reset. The hold of 8 windows covers the records that the exponent step alone
leaves beyond the targets (up to 7 windows after the move in the model's
sweeps).

The CI test ``tb_lag_move_checker`` runs both lag move cases without
Verilator, on jobs, records, correction lanes and stream packets made by the
model's own estimator. Every lag move check and ``est_model`` must pass, and
each of the five lag move checks must fail when its expectation is planted
wrong. The model and the RTL do not make the rules yet, so ``tb_lag_move`` and
``tb_lag_move_checker`` are listed as known failures.

The setting case aims a write at an accept by holding SCK low before the last
bit of the word. While a group's next job waits, its accept follows the first
record of the running job by a fixed time, and the time from the SCK rise to
``est_cfg`` is the mean of the writes before, so the rise can be placed. The
SCK rise is taken on ``ctl_clk`` and crosses to ``est_clk`` through two
flops, so the arrival still moves by a cycle or two. The writes therefore aim
alternately at the accept cycle and the one after, with a third of an
``est_clk`` period of dither, and the run reports where each one landed.

Running
~~~~~~~

``make tb-build`` builds the testbench from the top level's source list. A
unit whose RTL is in the tree but does not fit the top level yet can be
replaced by its stand-in with ``TB_STAND_INS`` (for example
``make test TB_STAND_INS=est``). The run prints the stand-ins it was built
with, and a case that needs the missing unit fails. The build uses
``--x-assign unique`` and ``--x-initial unique``, and every case runs with
random initial values from seed ``TB_SEED`` (default 1).

Four-state run
~~~~~~~~~~~~~~

Icarus cannot read the unit sources, so ``tb_xcheck`` has Yosys elaborate the
top level to plain Verilog (``proc``, hierarchy kept) and simulates that with
the same ECP5 models. Idle words run on the link, ``mdio`` and ``irq_n`` have
the board's pull-ups, and the run goes through these resets:

- the board reset at power-up, falling from X at 1 ns and released at 200 ns,
- each ``SOFT_RESET`` bit alone (link, est, ctl, cor, eth), set and cleared
  by two SPI writes about 6 µs apart, with the domain's status bit required
  in the status byte of the clearing write,
- the board reset again in mid-run, with ``spi_cs_n`` falling during it and a
  status frame clocked once ``ctl_rst_n`` rises.

Every output is checked three ways. In each reset that holds it, 0.2 ns after
every rising edge of its domain's clock, it must show its level in reset
(interface, Outputs in reset). In both halves of the first clock cycle after
that reset ends it must be 0 or 1 (``spi_miso`` may also float). From its
first check in reset to the end of the run it must never be unknown, sampled
at each of its changes and each reference clock edge.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Reset checked
     - Level checked in reset
   * - ``cor_clk_out``, ``cor_data``
     - ``cor_rst_n``
     - running, ``00``
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - ``eth_rst_n``
     - running, ``0``, ``0000``
   * - ``mdc``, ``mdio``
     - control unit logic reset (``ctl_rst_n`` or ``SOFT_RESET`` bit 2)
     - ``0``, released
   * - ``phy_reset_n``
     - ``eth_rst_n`` and the control unit logic reset
     - ``0``
   * - ``spi_miso``, ``irq_n``
     - ``ctl_rst_n``
     - high impedance, released

The run is about 91 µs. Each output must be checked in at least two resets and
four first-cycle halves, or the run fails. The est and link resets hold no
output, so in them only the continuous check applies.

The check in reset starts at the second edge of each clock. A flop whose
asynchronous reset is already low when the simulation starts sees no reset
edge and takes its reset value at its first clock edge, where the output cell
has already sampled the X it held. The device starts every flop at its reset
value after configuration, so that first edge is left out.

Three planted runs must fail. Sampling from time zero (``+from_zero``) must
report unknown outputs before the first reset. Two RTL copies made by
``tests/cases/tb_xcheck_planted_NAME.sed``, each changing exactly one file,
leave one output's register without its reset value (the UDP sender's
``tx_byte`` and the MDIO master's ``mdc``), and the run must fail its reset
check on output ``NAME``. The ``rgmii_txd`` copy also fails the first-cycle
check, because the output cell samples the unreset byte at the first edge
after the release.

Implementation checks
---------------------

- The pin plan is checked against the device database, and the check is seen
  to fail on a broken plan.
- The whole design is synthesized and packed for the device in CI.
- The crossing check reads every routed run, and its self-test shows it failing
  on a planted long path, on a crossing through logic, on a reset of one clock
  into running flops of another and on a late reset into a first stage.
- The reset rule of the crossing check also runs on the synthesized image in
  CI (``reset-paths-top``): every reset path between clocks must end at a
  synchronizer first stage or be a listed path, and a copy with the old UDP
  flush planted must fail (``reset-paths-top-bad``).

Release runs
------------

- ``make acceptance``: the model's acceptance runs. ``acceptance-loads``
  (part of it) runs 100 chains on each load sequence below. Every chain
  settles for 100 ms on the first load with the loop closed and a fixed truth
  within 0.3 sample of its lag, and every record released in the next 200 ms
  must be within 0.1 dB, 0.5 degree and 0.01 sample. Slots are 0.5 ms.

  .. list-table::
     :header-rows: 1

     * - Sequence
       - Loads
     * - Reference
       - Full load throughout, and 89 RB (RB 72 to 160) throughout
     * - Partial to full
       - 89 RB to full load, lower half (RB 0 to 136) to full load
     * - Full to partial
       - Full load to 89 RB, full load to 82 RB at the upper edge
     * - Partial to partial
       - Upper half (RB 136 to 272) to lower half
     * - Slot by slot
       - Each slot full load (35%) or a block of 82 to 272 RB at a random
         place, and the same with a quarter of the slots idle or a block of
         4 to 40 RB, which freeze the chain
     * - Slot by slot, then steady
       - The first of the slot-by-slot sequences for 50 ms, then 82 RB at the
         upper edge or full load

- ``make tb-lag-move-long``: the lag move case with the default hold of 16
  windows over 84 events (7 DDDSU periods), the ramp taking 12 events.
- ``make pnr-seeds``: place and route on four seeds, every clock, hold and
  the crossing check reported for each. The make fails unless every seed is
  reported and the committed seed (``SEED``, 1) and at least one other pass
  (``flow/seeds_gate.py``). The CI test ``flow-seeds-gate`` shows the gate
  and its recipe failing on a planted failing committed seed.
- ``make model``: the protocol model checks of the window buffer ownership.
- ``make tb-full``: four DDDSU periods at full load (48 events) through the
  top-level testbench, reporting the worst correction latency and the peak
  estimator backlog.
- ``make tb-full-excite``: the same four periods with exciting windows, so
  that every job updates its chains and waits for the extraction.
- ``make tb-coverage``: every CI case and both full runs with Verilator line
  coverage. Every case must run to its verdict and leave its data file. The
  report lists each RTL file and unit and requires 90% of the lines under
  ``rtl/``. The CI test ``tb_coverage_report`` shows the report failing on a
  half-covered file and on an empty one.
- ``make tb-netlist``: ``tb_large_lag`` on the mapped netlist, with a planted
  run that flips the extraction result's LSB and must fail ``est_model``.
- ``make tb-netlist-smoke``: ``tb_smoke`` on the same netlist. Every check that
  ``tb_plant`` plants in ``tb_smoke`` must pass in the clean run and fail in
  the planted one.
