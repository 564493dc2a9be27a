# Sensillum-WGD

Sensillum-WGD is the compute workgroup dispatcher of one shader engine of a
data-center GPU. It takes dispatch packets from the command processor on its
west edge, walks each grid, fits every workgroup onto one of 16 compute cores
and launches it on its east edge, one workgroup per cycle, and returns each
core's resources when the workgroup completes. It is one flat hardened block in
ASAP7 at 900 MHz, with 20 SRAM macros, placed eight times on the chip.

![Layout of the block](runs/layout.png)

**Status: signed off and released as 1.0, with one project target open.** The
figures below come from the closure run r11 of commit `1be5416` in
[runs/](runs/runs.rst): one `make signoff` from a clean checkout with an empty
build folder, whose sign-off ended in `SIGNOFF PASS wgd: 28 passed`, and the
project's own checks on the same layout. The release run
`signoff run --release` on the same build, at commit `a2ee745` with the
recorded figures, ended in `SIGNOFF PASS wgd: 29 passed` (run r12), and release
1.0 is tag `v1.0`. The commits after `1be5416` change documents and records
only. Every target is met but the planned cell count, which DR11 corrected,
and the setup margin after synthesis, 5.3% against 15%, which stands in
`signoff/pending` with its cause: the fit engine's
one-cycle pick, debit and bound loop, whose synthesis estimate stays under the
target after three restructures and four synthesis settings. The tools are
listed in [tools/README.rst](tools/README.rst).

| Target | Specification | Measured (run r11) | Met |
|---|---|---|---|
| Core clock, 900 MHz | setup and hold met in every mode and corner | func setup +93.8 ps at SS, hold +8.25 ps at FF; shift setup +908.5 ps at SS, hold +8.25 ps at FF; 39 of 39 slack items pass | yes |
| Register clock, 250 MHz | met | met in func and shift at every corner | yes |
| Packet to first launch | at most 12 cycles | 11 | yes |
| Completion to free | at most 5 cycles | 4 | yes |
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

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, clocks,
  floorplan and the derivation of the main sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review of the plan and the runs that cover it.
- `doc/integration.rst`: the guide for chip integration: pins, clocks and port
  budgets, resets, credits, power, placing the copies, scan, known limits and
  the hand-off views.
- `doc/flow.rst`: the flow defaults for the next blocks on this kit: technology
  set-up, cell list, layer crowding table and stage margins.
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
proves the synthesized and placed netlists equal to the RTL. Each step writes
its log to `build/ci`, and only a failing step's tail is printed. The last line
counts the steps that passed and failed, and `make ci` fails when any step
fails or does not run. The branches take 15 cores. On a smaller machine, set
`CI_FUNCTION_CORES`, `CI_FLOW_CORES` and the thread counts in `tools/tools.mk`.

Other targets:

| Command | Result |
|---|---|
| `make synth` | the netlist and cell counts by unit in `build/syn` |
| `make place` | floorplan, macros, power grid, placement and scan chains in `build/pnr` |
| `make layout` | every stage to the ECO'd layout and GDS |
| `make signoff` | `make layout`, the whole sign-off command at 6 cores (`SIGNOFF_FLAGS` adds `--release` or `--record`), then the project's own checks |
| `make checks` | the project's own checks: stage margins, layer RC and slack correlation, SLVT share, clock trees, utilization, scan shift, unknown outputs |
| `make views` | the hand-off views in `build/pnr/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of modes func and shift; fails naming any view that is missing or empty |
| `make bench` | every testbench run in the simulator |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
