# Hold, failing paths and crossings of the routed image

The routed runs so far (`runs/impl-route.md`) gave setup figures only, and
their record said that nextpnr-ecp5 has no hold analysis. We planted a hold
violation to see what nextpnr 0.11.1 does, wrote the project's own hold check
on routed delays, a report of the failing endpoints by unit, and a
completeness test for the crossing check, and ran all of them on seed 1 of
main at 07f236a (RTL as at ac7b50c).

## What nextpnr checks

`tests/cases/hold/hold_skew.sv` has three register pairs on one clock pin.
Pair 0 is plain. Pair 1 launches on the clock and captures on the same clock
after six instantiated LUT4 buffers, which the router joins through general
wires, so the capture edge comes late and its hold fails. Pair 2 launches on
the delayed clock and captures on the root clock, which costs setup margin
and not hold. `make test-flow-hold-bad` builds it with the pins of
`tests/cases/hold/hold_skew.lpf` at 100 MHz:

    yosys -p "read_verilog -sv tests/cases/hold/hold_skew.sv; synth_ecp5 -top hold_skew ..."
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --lpf tests/cases/hold/hold_skew.lpf ...

nextpnr relates the two clocks through the LUTs and reports one hold
violation, on pair 2:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge clk_chain[6]' -> 'posedge clk$TRELLIS_IO_IN':
    Info: clk-to-clk -1.08 -1.08 Net  (73,3) -> (72,3)
    Info:   clk-skew -2.77 -3.85 Net  (73,3) -> (72,3)
    Info:   clk-to-q  0.33 -3.52 Source launch_late_TRELLIS_FF_Q.Q
    Info:       hold -0.23 -3.23 Source q_TRELLIS_FF_Q_1.M
    ERROR: Max frequency for posedge clk_chain[6]      -> posedge clk$TRELLIS_IO_IN: -925.93 MHz (FAIL at 100.00 MHz)

For pair 1 it adds the capture clock's 3.92 ns (`clk-to-clk 1.08`,
`clk-skew 2.84`) to the data arrival and reports no violation. Both are the
wrong way round: a late capture clock must be added to the required time, a
late launch clock to the arrival. The project's check, on the same routed
netlist:

| Pair | nextpnr | Project check: data arrival | Capture clock | Hold | Slack |
|---|---|---|---|---|---|
| 0, root to root | no line | 3.839 ns | 3.200 ns | 0.231 ns | 0.408 ns |
| 1, root to delayed | no line | 4.056 ns | 6.199 ns | 0.231 ns | −2.374 ns |
| 2, delayed to root | −3.23 ns, and −925.93 MHz | 6.957 ns | 3.200 ns | 0.231 ns | 3.526 ns |

Out of context, where the clock is a port without a driver, nextpnr relates
nothing and prints no hold line for any pair. Between registers on one
global clock it checks the data's least delay against the hold time, with no
skew, because the global network has no delay in its model: every routed
global clock pin of the image and of the pin test reads 0 ps from its DCCA.

So nextpnr checks hold, prints it only when it finds a violation, gets clocks
through logic wrong and cannot see clock skew on the global network. The
image has no clock through logic, but a hold figure that depends on that has
to come from a check we can read.

## The project's hold check

`flow/hold.sh ROUTED [REPORT] [LPF]` runs `flow/hold_check.py` inside
nextpnr-ecp5 on the routed netlist (`--no-pack --no-place --run`). It follows
every clock pin back through DCCA, edge clock buffers and single-clock LUTs
to its source (a pad, a PLL output, the CLKDIVF or a port) with nextpnr's
routed delay of every net, and walks the earliest data arrival forward from
every register, block RAM, distributed RAM, multiplier and I/O register. A
register input is checked when its launch and capture clocks have the same
source, and the slack is the earliest arrival less the latest capture clock
arrival and the hold time. Cell delays and hold times are the least delay and
largest hold of nextpnr's own arcs from the Trellis timing database, speed
grade 8 (`flow/ecp5_delays.py`). It fails on a violation, on a cell type it
does not know, on a netlist with an unrouted net and on a missing database.
`flow/impl_report.py` runs it on every routed seed and writes `hold.txt`.

`test-flow-hold` passes the design above built without the LUT chain;
`test-flow-hold-bad` fails it on pair 1, and only there
(`FAIL: 1 hold violations, worst -2.374 ns at q_TRELLIS_FF_Q_2.M`), and on a
missing netlist, a placed netlist without routing and a missing database. On
the pin test design (`tests/cases/pintest`, both PLLs, the edge clock and 14
I/O registers) it checked 135 register inputs with a worst slack of 0.407 ns.

## The timing stage times carry chains as lower halves

The flow times the routed netlist in a run that reads it back
(`--no-pack --no-place`). In that run nextpnr gives every slice half of a
carry chain the figures of the lower half: 0.06 ns from carry in to carry out
on both halves, where the run that placed the design gives the upper half
0 ns, and the lower half's carry in to output on both. On the 500 MHz test
case of `test-flow-route-paths` the same routed netlist reads 348.55 MHz in
the placing run and 308.64 MHz read back:

    Info:      logic  0.00  1.42 Source u_sink.sum_TRELLIS_FF_Q_DI_LUT4_Z_12_D_CCU2C_S1$CCU2_COMB1.FCO   (placing run)
    Info:      logic  0.06  1.53 Source u_sink.sum_TRELLIS_FF_Q_DI_LUT4_Z_12_D_CCU2C_S1$CCU2_COMB1.FCO   (read back)

Every routed figure of the image so far, here and in `runs/impl-route.md`,
comes from a run that read the netlist back, so paths with long carry chains
are reported slower than the placing run would time them. The path walk
below follows the read-back convention by default, so that it agrees with
the report, and can take the halves as placed (`--carry placed`).

## Seed 1 of main at 07f236a

The run is `make pnr SEED=1` on main at 07f236a (RTL as at ac7b50c), placed
and routed in `/var/cache/jocassee-cal/main/impl/seed1` (router1 5,765 s).
We copied its `routed.json`, `report.json`, `timing.log` and `route.lpf` and
ran this branch's `flow/impl_report.py` on the copy.

| Clock | Target MHz | Timing stage MHz | Carry halves as placed (walk) MHz | Failing endpoints |
|---|---|---|---|---|
| `est_clk` | 92.17 | 65.66 | 66.89 | 774 (700 as placed) |
| `cor_clk` | 122.88 | 123.14 | 123.14 | 0 |
| `eth_clk` | 125.00 | 126.98 | 126.98 | 0 |
| `ctl_clk` | 61.44 | 80.29 | | 0 |
| `link_clk` | 150.01 | 212.27 | | 0 |

    ERROR: Max frequency for clock       '$glbnet$est_clk': 65.66 MHz (FAIL at 92.17 MHz)
    Info: Max frequency for clock       '$glbnet$eth_clk': 126.98 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock       '$glbnet$cor_clk': 123.14 MHz (PASS at 122.88 MHz)

Utilization is that of ac7b50c, seed 1: 63,838 LUT sites and 52,608
flip-flops. On this seed only the estimator clock fails.

### Hold

nextpnr's timing log has no hold line. The project's check passes:

    120316 register inputs checked, 1429 crossing paths left to the crossing check, 0 inputs without a clock
    clock source                                      inputs  worst slack ns violations  clock nets
    CLKDIVF link.io.clock_divider.CDIVX                 1329           0.408          0  $glbnet$link.link_clk
    EHXPLLL clocks.eth_pll.CLKOP                        3592           0.408          0  $glbnet$eth_clk
    EHXPLLL clocks.ref_pll.CLKOP                        2512           0.408          0  $glbnet$cor_clk
    EHXPLLL clocks.ref_pll.CLKOS                      105741           0.408          0  $glbnet$est_clk
    EHXPLLL clocks.ref_pll.CLKOS2                       7142           0.408          0  $glbnet$ctl_clk
    hold check: PASS

The worst slack of every clock is a register feeding another through one
short net (0.329 ns clock to output, 0.310 ns of routing, 0.231 ns hold). Every
global clock pin reads the same arrival (0.150 ns, the route from the PLL to
its DCCA), so the figure holds no clock skew: the timing database has no
delay for the global network. 12,495 asynchronous resets are timed for
removal with the reset pin's hold time, which the database gives as 0 ns.
The delay controls and gearing resets of the 11 link lanes and the
multiplier cascade and sign inputs are not timed.

### Failing endpoints by unit

`flow/route_paths.py` on the report, with the path walk (levels count LUTs
and slice halves, carry counts carry steps, both on the latest path; the walk
agreed with nextpnr's arrival within 0.02 ns on all 774 failing endpoints):

| Worst ns | Count | Levels | Carry | From | To |
|---|---|---|---|---|---|
| −4.382 | 205 | 15 | 63 | `g_group[7].rls.g_own.core` | `g_group[7].rls.g_own.core` |
| −3.634 | 78 | 9 | 0 | `g_group[0].group.u_sched` | `g_group[0].group.u_sched` |
| −3.130 | 123 | 9 | 41 | `g_group[7].group.u_sched` | `g_group[7].rls.g_own.core` |
| −1.763 | 42 | 11 | 0 | `g_group[4].group.u_sched` | `g_group[4].group.u_sched` |
| −1.197 | 30 | 9 | 0 | `g_group[0].group` | `g_group[0].group.u_sched` |
| −1.189 | 25 | 1 | 0 | `clocks` | `udp_tx.est_pack` |
| −1.168 | 56 | 8 | 22 | `extraction` | `extraction` |
| −1.082 | 27 | 5 | 0 | `link.core.deframer` | `ctl.tdd_unit` |
| −0.791 | 13 | 10 | 0 | `g_group[4].group.u_sched` | `g_share[0].share` |
| −0.764 | 7 | 7 | 0 | `g_group[5].rls` | `g_group[5].rls` |
| −0.762 | 10 | 1 | 0 | `clocks` | `udp_tx.est_drops` |
| −0.739 | 31 | 1 | 0 | `clocks` | `cor_tx.drops` |
| −0.716 | 6 | 7 | 0 | `g_group[4].rls` | `g_group[4].rls` |
| −0.654 | 11 | 11 | 0 | `g_group[5].group` | `g_group[5].group.u_sched` |
| −0.594 | 4 | 11 | 0 | `g_group[2].group.u_sched` | `g_group[2].group.u_sched` |
| −0.577 | 9 | 8 | 7 | `g_group[3].group.u_sched` | `g_share[3].share.u_corr` |
| −0.573 | 6 | 8 | 2 | `g_group[6].group.u_sched` | `g_share[2].share.u_corr` |
| −0.545 | 1 | 1 | 0 | `clocks` | `udp_tx.est_queue` |
| −0.483 | 1 | 1 | 0 | `clocks` | `cor_tx.queue` |
| −0.475 | 9 | 5 | 14 | `g_group[0].rls` | `g_group[0].rls.correction_ram` |
| −0.469 | 3 | 8 | 12 | `extraction` | `extraction.rom` |
| −0.438 | 10 | 5 | 13 | `g_group[4].rls` | `g_group[4].rls.correction_ram` |
| −0.366 | 37 | 1 | 0 | `clocks` | `g_share[0].share.u_corr` |
| −0.343 | 3 | 5 | 4 | `g_group[5].rls` | `g_group[5].rls.correction_ram` |
| −0.329 | 5 | 8 | 6 | `g_group[0].group.u_sched` | `g_share[0].share.u_corr` |
| −0.292 to −0.006 | 22 | 1 to 11 | 0 to 35 | 12 other pairs | |

The estimator clock loses most in group 7's own core (the `pos` register
through the `forget_now` logic and a carry chain into `sc`, 15.23 ns), then
in two group schedulers. The rows from `clocks`
are the estimator reset (`est_rst_n`, one level) reaching the output units'
and a correlator's reset pins across the die.

`eth_clk` and `cor_clk` meet on this seed, so they have no failing endpoint.
Their endpoints within 0.5 ns (`--margin 0.5`):

| Clock | Slack ns | Count | Levels | From | To |
|---|---|---|---|---|---|
| `cor_clk` | 0.017 | 1 | 6 | `cor_tx.framer` | `cor_tx.framer` |
| `cor_clk` | 0.079 | 1 | 9 | `cor_tx.drops.sync` | `cor_tx.drops` |
| `cor_clk` | 0.156 | 1 | 6 | `cor_tx.framer` | `ctl.cap_cor` |
| `eth_clk` | 0.125 | 2 | 8 | `udp_tx.sender` | `udp_tx.est_queue.mem` |
| `eth_clk` | 0.341 | 1 | 7 | `udp_tx.sender` | `udp_tx.sender` |
| `eth_clk` | 0.418 | 1 | 9 | `udp_tx.raw_drops.sync` | `udp_tx.raw_drops` |
| `eth_clk` | 0.499 | 1 | 8 | `udp_tx.est_queue.mem` | `udp_tx.est_queue.mem` |

### The correlator share unit's read grant

The read grant runs from a correlator's request through the owning group's
buffer port (its `rd_en`) and back into the correlator's row counters in one
cycle. `--focus` lists the latest path into each correlator from outside it,
with the units its named nets pass:

| Correlator | Slack ns | Arrival ns | Levels | Path |
|---|---|---|---|---|
| `g_share[0]` | −0.329 | 11.178 | 8 | `g_group[0].group.u_sched` → `g_group[0].rls` → `u_corr` (`products`) |
| `g_share[1]` | 0.333 | 10.516 | 8 | `g_group[1].group.u_sched` → `u_corr` → `g_group[1].group.g_chain[*].u_fb` → `u_corr` |
| `g_share[2]` | −0.573 | 11.422 | 8 | `g_group[6].group.u_sched` → `u_corr` → `g_group[2].group.g_chain[*].u_fb` → `u_corr` |
| `g_share[2]` | 0.112 | 10.737 | 6 | `u_corr` (`wanted_q1`) → `g_group[2].rls` → `g_group[2].group.g_chain[*].u_fb` → `u_corr` (`wanted_q1` enable) |
| `g_share[3]` | −0.577 | 11.426 | 8 | `g_group[3].group.u_sched` → `u_corr` → `g_group[3].group.g_chain[*].u_fb` → `u_corr` |
| `g_share[3]` | 1.557 | 9.292 | 6 | `u_corr` (`wanted_q1`) → `g_group[3].rls` → `g_group[3].group.g_chain[*].u_fb` → `u_corr` (`wanted_q1` enable) |

The grant's own round trip, request to row counter enable, has 0.112 ns of
slack at worst (correlator 2). The paths that fail start in a group
scheduler's `ready_read` register and pass the grant logic on their way to
the correlator's `products` registers, by up to 0.577 ns.

### Crossings

The crossing check now also requires that every endpoint nextpnr times from
one clock into another is among the crossings it found, takes distributed
RAM read ports, block RAM and I/O logic as sources and sinks, and bounds a RAM
word by two read clock periods, as the unit chapters do. On this run:

    1057 endpoints timed by nextpnr between two clocks, 1057 of them among the crossings found
    4773 crossing paths in 68 buses, 68 reset paths, clock-to-output 0.395 ns
    cdc check: PASS

main's own check on the same run listed 1,006 paths in 62 buses and 57 reset
paths. The six buses it did not list:

| Bus | From, to | Worst ns | Bound ns |
|---|---|---|---|
| `link.core.fifo.mem` | link, est | 11.503 | 21.698 |
| `cor_tx.queue.mem` | est, cor | 9.451 | 16.276 |
| `udp_tx.est_queue.mem` | est, eth | 9.810 | 16.000 |
| `udp_tx.raw_queue.mem` | est, eth | 15.339 | 16.000 |
| `link.core.restart.delay_loadn` | ctl, link | 4.272 | 6.666 |
| `link.core.restart.delay_move` | ctl, link | 3.107 | 6.666 |

The raw window queue's RAM word reaches its reader 0.66 ns inside its bound.
On the link receiver's I/O trial the same test had found 22 gearing reset and
delay control inputs that the walk did not follow into the I/O logic before
they were added.

## Not checked

- Clock skew on the global network is not in the timing database, so the
  hold figures hold none. The 0.408 ns must cover it.
- I/O timing is worked by hand in `doc/spec/io_timing.rst` and not checked
  by a tool.
- Of the 120,319 same-clock endpoints of the report, the walk's arrival
  differs by more than 0.02 ns on 21 asynchronous reset inputs (up to 2.75 ns
  lower) and leaves out 11 I/O logic inputs that nextpnr times from the cell's
  own pad output. None of them fails.
- Seeds 2 to 4 were not run at 07f236a.
