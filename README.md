# Sensillum-WGD

Sensillum-WGD is the compute workgroup dispatcher of one shader engine of a
data-center GPU. It takes dispatch packets from the command processor on its
west edge, walks each grid, fits every workgroup onto one of 16 compute cores
and launches it on its east edge, one workgroup per cycle, and returns each
core's resources when the workgroup completes. It is one flat hardened block in
ASAP7 at 900 MHz, with 20 SRAM macros, placed eight times on the chip.

![Layout of the block](runs/layout.png)

**Status: not signed off.** The figures below come from the layout of commit
`6ef853e` and the sign-off and checks run on it (run r08 in
[runs/](runs/runs.rst)), with the testbench of commit `78d51cc`, whose bench,
coverage and mutant checks pass on the same RTL. Every open item stands in
`signoff/pending` with its figure and cause.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, 900 MHz at SS | setup and hold met in every mode and corner | func setup +92.2 ps at SS, hold +7.1 ps at FF; shift setup +857 ps at SS, hold +7.1 ps at FF; 39 of 39 slack items pass | yes |
| Register clock, 250 MHz | met | met in func at every corner | yes |
| Packet to first launch | at most 12 cycles | 11 | yes |
| Completion to free | at most 5 cycles | 4 (5 beside dispatch opens and closes) | yes |
| Launch rate | 1.0 per cycle | 1.000 | yes |
| Cells | about 50,000 | 117,146 after synthesis (planned size corrected, DR11) | no |
| SRAM macros | 20 | 20 | yes |
| Outline | aspect 1.6, 53% at first placement | core 265.68 x 166.05 um, 53.0% | yes |
| Static IR drop | 2.5% per rail | 1.51% on VDD, 1.17% on VSS | yes |
| SLVT share | at most 28% | 4.6% | yes |
| Stage margins at SS | 15%, 10%, 6%, 3% | 6.9%, 11.1%, 7.8%, 5.8% | synthesis no |
| Layer RC, M2 to M7 | within 5% of extraction | R within 0.1%, C within 2.3% | yes |
| Slack, 200 worst paths | global route within 4% of sign-off | 169 of 200, worst 58.7 ps (5.3%) | no |
| Scan | 17 chains, shift through every one | 17 of 17 shift | yes |
| DRC, LVS | clean | DRC and LVS pass | yes |

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, clocks,
  floorplan and the derivation of the main sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review of the plan and the runs that cover it.
- `doc/integration.rst`: what the chip must provide, and the hand-off views.
- `runs/runs.rst`: every run that decided something, with its record.

## Building and testing

The project needs the installed kit and tools of its machine: the sign-off
command `signoff`, the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3.
Nothing else is downloaded.

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the sources and the testbench
with its coverage and mutants
(`signoff run signoff/wgd.toml --only lock,design,bench,coverage,mutants`), synthesizes the
block, places it, holds the placement to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the early sign-off on the
placed design.

Other targets:

| Command | Result |
|---|---|
| `make synth` | the netlist and cell counts by unit in `build/syn` |
| `make place` | floorplan, macros, power grid, placement and scan chains in `build/pnr` |
| `make layout` | every stage to the ECO'd layout and GDS |
| `make signoff` | `make layout`, the whole sign-off command, then the project's own checks |
| `make checks` | the project's own checks: stage margins, layer RC and slack correlation, Vt share, scan shift, unknown outputs |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make bench` | every testbench run in the simulator |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
