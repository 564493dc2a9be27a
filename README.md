# Sensillum-WGD

Sensillum-WGD is the compute workgroup dispatcher of one shader engine of a
data-center GPU. It takes dispatch packets from the command processor on its
west edge, walks each grid, fits every workgroup onto one of 16 compute cores
and launches it on its east edge, one workgroup per cycle, and returns each
core's resources when the workgroup completes. It is one flat hardened block in
ASAP7 at 900 MHz, with 20 SRAM macros, placed eight times on the chip.

![Layout of the block](runs/layout.png)

**Status: release 1.5, commit `4a5f4be`, is not signed off: two project
targets are open.** The sign-off command passes on it: `SIGNOFF PASS wgd: 28
passed` in the whole run r43 at commit `520c72f` (`--record`), and `SIGNOFF
PASS wgd: 29 passed` in the release run r44 of `4a5f4be` (`--release`), a
rebuild of r43's layout from an empty build. The open targets are the setup
margin after synthesis (12.1% against 15%) and the layer RC of the global
route stage (12.2% to 17.5% under extraction). Both stand in `signoff/pending`,
so `make signoff` ends in a failure of the project checks. The figures below
come from run r43, equal in the release run r44, unless a row says otherwise,
and the README's figures from the commits that the tables name. The tools are
listed in [tools/README.rst](tools/README.rst).

### Releases

| Release | Commit | Contents | Sign-off command | Signed off | Rebuild |
|---|---|---|---|---|---|
| 1.0 | `402557c` | the block as specified | SIGNOFF PASS in the closure run r11 and the release run r12 | no: synthesis margin | check out the commit, then `make signoff` |
| 1.1 | `3ea16e7` | 1.0 with a generation bit on each record slot, built as a functional ECO on 1.0's routed database | SIGNOFF PASS in runs r13 to r15 | no: synthesis margin | check out the commit, then `make signoff`, which rebuilds 1.0, runs the sign-off command on it, and then builds the ECO |
| 1.2 | `593662a` | 1.1's function built by the full flow, synthesis with its margin held in hand, the crowding table of two 1.2 layouts, the global route estimate's capacitance factor | SIGNOFF PASS in the whole run r23 and the release run r24 | no: synthesis margin | check out the commit, then `make signoff` |
| 1.3 | `c96065a` | 1.2 with 144 spare cell tiles over the core for metal-only fixes, their table and the scan checks that count them apart | SIGNOFF PASS in the whole run r32 and the release run r33 | no: synthesis margin | check out the commit, then `make signoff` |
| 1.4 | `2cf93f9` | 1.3 with the walker's and front end's repairs, the cell list without fractional drives and the layer RC check of the global route stage | SIGNOFF PASS in the whole run r35 and the release run r37 | no: five targets | check out the commit, then `make signoff` |
| 1.5 | `4a5f4be` | 1.4 with the front end's packet buffer schedule and the walker's re-checks mended, 15% of M2 held back in global routing and the crowding table recalibrated | SIGNOFF PASS in the whole run r43 and the release run r44 | no: two targets | check out the commit, then `make signoff` |

### Release 1.5

| Target | Specification | Measured (run r43) | Met |
|---|---|---|---|
| Function | the specification's front end and walker | 12 bench runs pass on RTL and netlist; each of the three faults mended has a test that fails on release 1.4's RTL and passes (`backlog_rate`, `config_latency`, `read_clash`); every unit below the top but the front end, walker and fit engine proved equal to its 1.3 RTL | yes |
| Core clock, 900 MHz | setup and hold met in every mode and corner | func setup +87.7 ps at SS, hold +7.19 ps at FF; shift setup +851.8 ps at SS; 39 of 39 slack items pass | yes |
| Packet to first launch | at most 12 cycles | 11, and 12 when a packet buffer read holds the packet's last beat for a cycle (`read_clash`); 11 within a configuration write's checks (`config_latency`) | yes |
| Completion to free | at most 5 cycles | 4 in the sign-off's bench figure; 5 in `open_close` on the project's simulator | yes |
| Launch rate | 1.0 per cycle whenever a core fits, within the packet buffer's bound while packets wait | 1.000 on grids; with packets waiting 0.500, 0.750 and 1.000 on dispatches of two, three and four workgroups, the buffer's bound of one read every four cycles, and 1.000 on four with at most 15 packets a ring (`backlog_rate`) | yes |
| Packet port | `pkt_ready` never low two cycles in a row while a beat of a queue with a credit waits | held in every bench run by the packet model's check | yes |
| Stage margins at SS | 15%, 10%, 6%, 3% | 12.1%, 11.9%, 7.9%, 6.8% | synthesis no |
| Layer RC, M2 to M7 | within 5% of extraction | crowding table: R within 0.1%, C within 4.4% (M7); global route stage: C 12.2% to 17.5% under (M2) | table yes, global route stage no |
| Slack, 200 worst paths | global route within 4% of sign-off | 37.5 ps (3.4%) at most, mean 15.0 ps | yes |
| Final utilization | at most 58% | 56.5% | yes |
| Clock trees | core_clk at SS: insertion 330 ps, skew 55 ps, port skew 25 ps | 287.6 ps, 34.2 ps, 15.9 ps | yes |
| Static IR drop | 2.5% per rail | 1.52% on VDD, 1.18% on VSS | yes |
| SLVT share | at most 28% | 4.0% | yes |
| Spare reach and budget | as in 1.3 | 144 tiles, 2,736 cells, each kind equal to the plan; nearest spare at most 15.1 um; at least 56 gates and 8 flip-flops within 30 um | yes |
| Scan | 17 chains, shift through every one; every functional flip-flop on a chain | 17 of 17 shift; 20,896 functional flip-flops on the chains, 288 spare flip-flops off the chains | yes |
| Unknown control outputs after reset | none | none on RTL or netlist | yes |
| Mutants, coverage | the lock's thresholds; 90% of lines and branches | 27 of 30 and 17 of 20 control mutants; 99.8% and 99.8% | yes |
| DRC, LVS | clean | DRC and LVS pass | yes |
| Lint at `REG_SEGMENTS` 32, 48, 64, 128 | clean | clean | yes |

Against release 1.4, the crowding table's layer RC is met again, with the
table calibrated on runs r38 (1.4's sources) and r40 (1.5's RTL); a layer's fit
still moves by up to 8% between layouts, so a later layout can miss it. The
synthesis margin reads 12.1% against 14.0%: the estimate moved with the
recalibrated table (runs r41 to r43). The launch rate with packets waiting and
the packet latency, which release 1.4 missed on this release's tests, are met.
A new control mutant survives, in the walker's read request. Faults, tests and
what is left unchecked are in [runs/r38_release_1_5.rst](runs/r38_release_1_5.rst).

### Release 1.4

| Target | Specification | Measured (run r35) | Met |
|---|---|---|---|
| Function | the specification's walker and front end | 12 bench runs pass on RTL and netlist; each of the seven faults mended has a test that fails on release 1.3's RTL and passes; every unit below the top but the front end, walker and fit engine proved equal to its 1.3 RTL | yes |
| Core clock, 900 MHz | setup and hold met in every mode and corner | func setup +79.5 ps at SS, hold +7.24 ps at FF; shift setup +852.5 ps at SS; 39 of 39 slack items pass | yes |
| Packet to first launch | at most 12 cycles | 11; on release 1.5's tests up to 15 when a buffer read meets a packet's beats (`read_clash`) and 18 after a configuration write (`config_latency`) | no |
| Completion to free | at most 5 cycles | 4 in the sign-off's bench figure; 5 in `open_close` on the project's simulator | yes |
| Launch rate | 1.0 per cycle whenever a core fits | 1.000 on grids and on dispatches of four workgroups with packets waiting; on release 1.5's `backlog_rate`, 0.467 and 0.708 on dispatches of two and three workgroups with packets waiting, under the packet buffer's bound of 0.5 and 0.75 | no, for dispatches of two and three workgroups while packets wait |
| Packet port | `pkt_ready` never low two cycles in a row while a beat of a queue with a credit waits | held in every bench run by the packet model's check, and driven hard by `port_open` | yes |
| Stage margins at SS | 15%, 10%, 6%, 3% | 14.0%, 11.4%, 8.3%, 6.7% | synthesis no |
| Layer RC, M2 to M7 | within 5% of extraction | crowding table: R within 0.1%, C within 3.5% but M5 at -5.7%; global route stage: C 12.9% to 20.7% under (M5) | no |
| Slack, 200 worst paths | global route within 4% of sign-off | 38.2 ps (3.4%) at most, mean 8.7 ps | yes |
| Final utilization | at most 58% | 56.9% | yes |
| Clock trees | core_clk at SS: insertion 330 ps, skew 55 ps, port skew 25 ps | 290.1 ps, 32.2 ps, 16.4 ps | yes |
| Static IR drop | 2.5% per rail | 1.52% on VDD, 1.18% on VSS | yes |
| SLVT share | at most 28% | 5.4% | yes |
| Spare reach and budget | as in 1.3 | 144 tiles, 2,736 cells, each kind equal to the plan; nearest spare at most 15.1 um; at least 56 gates and 8 flip-flops within 30 um | yes |
| Scan | 17 chains, shift through every one; every functional flip-flop on a chain and clock gate on `scan_en` | 17 of 17 shift; 21,055 functional flip-flops on the chains, 2,602 and 144 spare clock gates on `scan_en`, 288 spare flip-flops off the chains | yes |
| Unknown control outputs after reset | none | none on RTL or netlist | yes |
| `reg_ack` at a reset | low at the first `reg_clk` edge after either reset pin falls | checked at that edge at the bench's core and register port resets | yes |
| Mutants, coverage | the lock's thresholds; 90% of lines and branches | 27 of 30 and 18 of 20 control mutants; 99.8% and 99.8% | yes |
| DRC, LVS | clean | DRC and LVS pass | yes |
| Lint at `REG_SEGMENTS` 32, 48, 64, 128 | clean | clean | yes |

Against release 1.3, the layer RC target that 1.3 met is missed: the crowding
table, recalibrated on runs r34 and r36 after the table of 1.3 missed on both
(M6 -5.3% and -8.1%), reads -5.7% on M5 of the release layout, as a layer's fit
moves by up to 8% between layouts as the router shifts wire between M5, M6 and
M7. The global route stage's layer RC was not checked before 1.4, and read
13.1% to 18.2% under on 1.3's layout; its cause is the capacitance factor, which
the slack correlation needs ([doc/flow.rst](doc/flow.rst)). The launch rate
with packets waiting was not measured before 1.4. The synthesis margin reads
14.0% against 7.6%, and setup at SS +79.5 ps against +52.7 ps. The
testbench's tests, the faults, their mends and what is left unchecked are in
[runs/r34_release_1_4.rst](runs/r34_release_1_4.rst). The release run r37
rebuilt the layout from an empty build at the pinned thread counts and read
every stage figure of r35 again, to the last digit.

### Release 1.3

| Target | Specification | Measured (run r32) | Met |
|---|---|---|---|
| Function | as in 1.2 | 12 bench runs pass on RTL and netlist; launch and completion traces equal to 1.1's cycle for cycle in all 12 runs; every unit below the top proved equal to its 1.1 RTL; final netlist with the spares proved equal to the synthesized one | yes |
| Spare reach | every placeable row position within 30 um of a spare tile, with 50 gates and 8 flip-flops within 30 um | 144 tiles; nearest spare at most 15.1 um; at least 56 gates and 8 flip-flops within 30 um of every sampled position | yes |
| Spare budget | at most 1% of the core (441 um2) | 331.7 um2 (0.75%), 2,736 cells; every kind counted on the final layout equal to the plan | yes |
| Core clock, 900 MHz | setup and hold met in every mode and corner | func setup +52.7 ps at SS, hold +6.24 ps at FF; shift setup +881.8 ps at SS; 39 of 39 slack items pass | yes |
| Packet to first launch | at most 12 cycles | 11 | yes |
| Completion to free | at most 5 cycles | 5 in `open_close`, whose trace is 1.2's cycle for cycle | yes |
| Launch rate | 1.0 per cycle | 1.000 | yes |
| Stage margins at SS | 15%, 10%, 6%, 3% | 7.6%, 11.6%, 8.0%, 4.5% | synthesis no |
| Layer RC, M2 to M7 | within 5% of extraction | R within 0.1%, C within 3.4% (M5) | yes |
| Slack, 200 worst paths | global route within 4% of sign-off | 29.8 ps (2.7%) at most, mean 10.2 ps; 2.3% on the independent layout r31 | yes |
| Final utilization | at most 58% | 56.4% | yes |
| Clock trees | core_clk at SS: insertion 330 ps, skew 55 ps, port skew 25 ps | 268.3 ps, 28.4 ps, 11.5 ps, with the 288 spare flip-flops as sinks | yes |
| Static IR drop | 2.5% per rail | 1.52% on VDD, 1.17% on VSS | yes |
| SLVT share | at most 28% | 4.9% | yes |
| Scan | 17 chains, shift through every one; every functional flip-flop on a chain and clock gate on `scan_en` | 17 of 17 shift; 20,895 of 20,895 functional flip-flops on the chains, 2,577 and 144 spare clock gates on `scan_en`, 288 spare flip-flops off the chains | yes |
| Unknown control outputs after reset | none | none on RTL or netlist | yes |
| Mutants, coverage | the lock's thresholds; 90% of lines and branches | 27 of 30 and 18 of 20 control mutants; 99.4% and 99.3% | yes |
| DRC, LVS | clean | DRC and LVS pass | yes |
| Lint at `REG_SEGMENTS` 32, 48, 64, 128 | clean | clean | yes |

The stage margins are read from four estimates: synthesis's own estimate of
the layout (wires by fan-out, ideal clocks), with 167 ps held in hand;
placement's and the clock tree's wire estimate from the layers' unit RC; and
global route's routes priced with the layers' unit RC and the capacitance
factor 0.841. The global route margin of 1.2 rose from 5.3% (r19) to 7.1%
(r23) by that factor alone. In 1.3 the stage loses some 32 ps to its hold
repair, which 1.2 did not, and reads 4.5%.

The spare tiles stand on a checkerboard of 13.5 um, with tiles added at the
core's edges and the channel openings (`runs/spares.png`; the specification's
section on spare cells gives the tile and its derivation). Each holds two
DFFHQNx1, one ICGx1, two AND2, two OR2, two NAND2, a NOR2, two INVx2, a BUFx2,
two AOI22, an OA211, an XOR2 and its tie cells. `make layout` writes the table
of every spare from the routed database to `build/pnr/reports/spares.tsv`.
The placement stage inserts the tiles after global placement, which keeps
1.2's placement. The route estimate's factor, calibrated on run r19, had its
first independent test on run r31, the same sources with the tiles fixed
before global placement, whose placement differs from r19's: 2.3% of the
period, met. The first layout run through the sign-off command with the tiles placed first, run r28,
failed the layer RC check on M6 (-5.6%), which follows the wire that the router
puts on M7 (see runs/). Setup at SS reads +52.7 ps against 1.2's +82.8 ps and
stays met.

### Release 1.2

| Target | Specification | Measured (run r23) | Met |
|---|---|---|---|
| Function | as in 1.1 | 12 bench runs pass on RTL and netlist; launch and completion traces equal to 1.1's cycle for cycle in all 12 runs; every unit below the top proved equal to its 1.1 RTL | yes |
| Core clock, 900 MHz | setup and hold met in every mode and corner | func setup +82.8 ps at SS, hold +5.95 ps at FF; shift setup +871.8 ps at SS; 39 of 39 slack items pass | yes |
| Packet to first launch | at most 12 cycles | 11 | yes |
| Completion to free | at most 5 cycles | 5, the worst of all runs, in `open_close` (4 in `latency` and `parked_free`) | yes |
| Launch rate | 1.0 per cycle | 1.000 | yes |
| Stage margins at SS | 15%, 10%, 6%, 3% | 7.6%, 11.6%, 8.1%, 7.1% | synthesis no |
| Layer RC, M2 to M7 | within 5% of extraction | R within 0.1%, C within 4.4% (M5) | yes |
| Slack, 200 worst paths | global route within 4% of sign-off | 38.4 ps (3.5%) at most, mean 8.2 ps, none outside | yes |
| Final utilization | at most 58% | 55.6% | yes |
| Clock trees | core_clk at SS: insertion 330 ps, skew 55 ps, port skew 25 ps | 286.3 ps, 45.5 ps, 19.9 ps | yes |
| Static IR drop | 2.5% per rail | 1.51% on VDD, 1.17% on VSS | yes |
| SLVT share | at most 28% | 4.0% | yes |
| Scan | 17 chains, shift through every one | 17 of 17 shift | yes |
| Unknown control outputs after reset | none | none on RTL or netlist | yes |
| Mutants, coverage | the lock's thresholds; 90% of lines and branches | 27 of 30 and 18 of 20 control mutants; 99.4% and 99.3% | yes |
| DRC, LVS | clean | DRC and LVS pass | yes |
| Lint at `REG_SEGMENTS` 32, 48, 64, 128 | clean | clean | yes |

Against release 1.1, no target that 1.1 met is missed, and the one that both
miss reads better (7.6% against 5.3%). Some figures read lower than 1.1's and
stay within their bounds: hold +5.95 ps at FF against +8.32 ps, the layer RC
check's worst layer 4.4% against 1.9% (1.0), and the placement and clock tree
margins 11.6% and 8.1% against 12.1% and 8.2% (1.0). The route stage prices
the global routes with a capacitance factor calibrated on the earlier run r19
(`flow/tech/route_estimate.txt`), which took the slack correlation from 6.2%
on r19 to 3.5%; the factor and its calibration are in
[doc/flow.rst](doc/flow.rst). Run r23 lays out the same netlist, placement and
clock tree as r19, and its layout is byte for byte that of the trial r22.
These figures move from layout to layout by more than some of the margins
left: the synthesis estimate by up to 90 ps, the slack correlation by 2% of
the period and the skew by 15 ps (runs r16 to r20).

### Release 1.1

The 1.1 figures come from the release run r14 on the layout of run r13, made
by the scripts of commit `697b8f4`, which ended in
`SIGNOFF PASS wgd_eco1: 30 passed`, and the project's checks on the same
layout, as [runs/](runs/runs.rst) records them. Run r13 started from the
routed database of run r11, whose digest it matched. The release run r15 of
level `wgd` on the same build ended in `SIGNOFF PASS wgd: 29 passed`.


| Target | Specification | Measured (runs r13 and r14) | Met |
|---|---|---|---|
| Function | a stray for a duplicate after one reuse; ports, registers, latency bounds and launch rate as in 1.0 | 12 bench runs pass on the patched RTL and on the ECO'd netlist; latencies 11 and 5 cycles (the worst of all runs, in `open_close`), 1.000 launches a cycle | yes |
| Equivalence | the ECO'd netlist equals the resynthesized patched RTL | proved, and equal to the patched RTL | yes |
| Frozen layout | pins, pin order, outline, placement and clock tree of 1.0 kept but for the listed cells | no other change | yes |
| Cells added | at most 6,000 | 5,314 | yes |
| Cells removed | at most 2,000 | 1,150 | yes |
| Cells moved | at most 50 | 3 | yes |
| Nets rerouted | at most 12,000 (10,000 before run r13a showed the router's moves of neighbouring wires) | 10,726 | yes |
| Core clock, 900 MHz | setup and hold met in every mode and corner | func setup +22.6 ps at SS, hold +8.32 ps at FF; shift setup +900.1 ps at SS | yes |
| Final utilization | at most 58% | 55.6% | yes |
| Clock trees | core_clk at SS: insertion 330 ps, skew 55 ps, port skew 25 ps | 285.4 ps, 46.4 ps, 20.6 ps | yes |
| Scan | 17 chains, balanced, shift through every one | 17 of 17 shift; core chains 1,301 and 1,302 flops | yes |
| SLVT share | at most 28% | 6.1% | yes |
| Unknown control outputs after reset | none | none on the patched RTL or its netlist | yes |
| Static IR drop | 2.5% per rail | 1.52% on VDD, 1.18% on VSS | yes |
| DRC, LVS | clean | DRC and LVS pass | yes |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 27 of 30 and 18 of 20; 99.4% and 99.3% | yes |
| Other settings | lint at `REG_SEGMENTS` 32, 48, 64, 128; equal to 1.0 where no bit is built | lint at all four; proved at 64 and 128, no answer at 48 | 48 no |

Stage margins and the layer RC and slack correlations judge the full flow,
which the ECO does not run, and stand for 1.0 only. The proof at 48 segments
had no answer and was listed as pending at commit `3ea16e7`. The ECO's worst setup path runs from a generation
bit to a slot map bit of core 6. The fit engine path that was 1.0's worst,
`u_fit.visit[0]` to `u_fit.shm_bound[8]`, is unchanged by the ECO: timed with
each layout's sign-off parasitics at SS and without sign-off's derates, it
has +93.1 ps on 1.0 and +92.8 ps on 1.1.

### Release 1.0

The 1.0 figures come from the closure run r11 of commit `1be5416`: one
`make signoff` from a clean checkout, whose sign-off ended in
`SIGNOFF PASS wgd: 28 passed`, and the release run r12 on the same build.


| Target | Specification | Measured (run r11) | Met |
|---|---|---|---|
| Core clock, 900 MHz | setup and hold met in every mode and corner | func setup +93.8 ps at SS, hold +8.25 ps at FF; shift setup +908.5 ps at SS, hold +8.25 ps at FF; 39 of 39 slack items pass | yes |
| Register clock, 250 MHz | met | met in func and shift at every corner | yes |
| Packet to first launch | at most 12 cycles | 11 | yes |
| Completion to free | at most 5 cycles | 5, the worst of all runs, in `open_close` (4 in `latency` and `parked_free`) | yes |
| Launch rate | 1.0 per cycle | 1.000 | yes |
| Cells | about 50,000 | 110,447 after synthesis (planned size corrected, DR11) | no |
| SRAM macros | 20 | 20 | yes |
| Outline | aspect 1.6, 53% at first placement | die 270.00 x 170.37 um (46,000 um2), core 265.68 x 166.05 um, derived at 53% in run r08; 51.5% at the floorplan with the 32-bit slot map | yes |
| Final utilization | at most 58% | 54.4% | yes |
| Static IR drop | 2.5% per rail | 1.52% on VDD, 1.18% on VSS | yes |
| SLVT share | at most 28% | 5.3% | yes |
| Stage margins at SS | 15%, 10%, 6%, 3% | 5.3%, 12.1%, 8.2%, 6.5% | synthesis no |
| Layer RC, M2 to M7 | within 5% of extraction | R within 0.1%, C within 1.9% | yes |
| Slack, 200 worst paths | global route within 4% of sign-off | all 200, worst 44.3 ps of the 44.4 ps allowed | yes |
| Clock trees | insertion, skew and port skew within the specification's bounds | core_clk at SS: 281.3 ps, 45.3 ps, 12.5 ps | yes |
| Scan | 17 chains, shift through every one | 17 of 17 shift | yes |
| Unknown control outputs after reset | none | none on RTL or netlist | yes |
| DRC, LVS | clean | DRC and LVS pass | yes |

Release 1.0 met every target but the planned cell count, which DR11
corrected, and the setup margin after synthesis, 5.3% against 15%, which
stands in `signoff/pending` with its cause: the fit engine's one-cycle pick,
debit and bound loop, whose synthesis estimate stays under the target after
three restructures and four synthesis settings.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, clocks,
  floorplan, spare cells and the derivation of the main sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review of the plan and the runs that cover it.
- `doc/integration.rst`: the guide for chip integration: pins, clocks and port
  budgets, resets, credits, power, placing the copies, scan, spare cells and
  how a fix uses them, known limits and the hand-off views.
- `doc/flow.rst`: the flow defaults for the next blocks on this kit: technology
  set-up, cell list, layer crowding table, the global route estimate's factor
  and stage margins.
- `runs/runs.rst`: every run that decided something, with its record.

## Building and testing

The project needs the installed kit and tools of its machine: the sign-off
command `signoff`, the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3.
Nothing else is downloaded.

The test command, which CI runs, is:

    make ci

It runs two branches side by side. One runs the sign-off command on the
sources and the testbench with its coverage and mutants
(`signoff run signoff/wgd.toml -j 11 --only lock,design,bench,coverage,mutants`).
The other synthesizes the block, places it, holds the placement to the
floorplan and scan targets, runs the early sign-off on the placed design, and
proves the synthesized and placed netlists equal to the RTL. It then lints the
RTL at four register segment counts (`make lint-settings`). Each step writes
its log to `build/ci`, and only a failing step's tail is printed. The last line
counts the steps that passed and failed, and `make ci` fails when any step
fails or does not run. The branches take 15 cores. On a smaller machine, set
`CI_FUNCTION_CORES`, `CI_FLOW_CORES` and the thread counts in `tools/tools.mk`.

Other targets, with what each one runs:

| Command | Runs | Result |
|---|---|---|
| `make synth` | the synthesis tool on `tools/synth.tcl`, then its setup margin estimate | the netlist and cell counts by unit in `build/syn` |
| `make place` | the place-and-route tool on `flow/floorplan.tcl`, `macros.tcl`, `pdn.tcl`, `flow/spares.py plan` and `spares.tcl`, and `place.tcl` with `scan_replace.tcl` and `scan.tcl` | floorplan, macros, power grid, spare tiles, placement and scan chains in `build/pnr` |
| `make check-floorplan` | `scripts/check_floorplan.py` on the placed DEF | outline, pins, macros, scan chains and spare counts held to the specification |
| `make equiv` | the equivalence tool on the synthesized and the placed netlist against the RTL | a proof of each, or a failure |
| `make layout` | `make synth` and `make place`, then `flow/cts.tcl`, `route.tcl`, `finish.tcl`, `eco.tcl`, `views.tcl` and `picture.tcl`, and `flow/spares.py report` | every stage to the final layout after the timing ECO, its GDS, the views, and the spare table `build/pnr/reports/spares.tsv` |
| `make signoff` | `make layout`, then `signoff run signoff/wgd.toml -j 6` (`SIGNOFF_FLAGS` adds `--release` or `--record`, one at a time), then `make -k checks lint-settings equiv-units`; it fails if any of them failed | the whole sign-off and every project check |
| `make checks` | `scripts/stage_margins.py`, `extract_rc.py` with `rc_correlation.py` and `slack_correlation.py`, `vt_share.py`, `clock_report.py`, `utilization.py`, `scan_shift.py` and `xprop_check.py` | the project's own checks: stage margins, layer RC and slack correlation, SLVT share, clock trees, utilization, scan shift with the spare counts, unknown outputs |
| `make views` | `flow/views.tcl` once for each corner and mode, then `flow/check_views.py` and `flow/view_figures.py` | the hand-off views in `build/pnr/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of modes func and shift, and their boundary figures in `build/pnr/reports/view_figures.txt`; fails naming any view that is missing or empty |
| `make spares-table` | `flow/spares.py report` on the ECO stage's DEF | the spare table and `build/pnr/spares.png`; fails on a spare removed, resized, moved or rewired, or a position short of the reach |
| `make layout-picture` | ImageMagick on the final layout picture and the spare picture | `runs/layout.png` and `runs/spares.png` |
| `make bench` | the simulator on each run of the testbench | every testbench run |
| `make lint-settings` | `scripts/lint_settings.py` | lint of the RTL at `REG_SEGMENTS` 32, 48, 64 and 128 |
| `make trace-compare` | `scripts/trace_compare.py` with the simulator | release 1.1 built from commit `3ea16e7` and its patch, and the launch and completion traces of all 12 bench runs compared with the sources' cycle for cycle (needs the repository's history). Releases 1.2 and 1.3 kept 1.1's function and ran it in `make signoff`; it serves at their commits, up to `c96065a`, and release 1.4, which changes the function, runs it no longer |
| `make equiv-units` | `scripts/unit_equiv.py` with the synthesis and equivalence tools | each unit below the top but the front end, walker and fit engine proved equal to its release 1.3 RTL (commit `c96065a`), both ways, at every parameter set of its instances (needs the repository's history) |

`make -n signoff` prints the commands of every stage, the sign-off command and
the checks, and runs none of them.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
