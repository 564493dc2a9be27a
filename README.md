# Sensillum-WGD

Sensillum-WGD is the compute workgroup dispatcher of one shader engine of a
data-center GPU. It takes dispatch packets from the command processor on its
west edge, walks each grid, fits every workgroup onto one of 16 compute cores
and launches it on its east edge, one workgroup per cycle, and returns each
core's resources when the workgroup completes. It is one flat hardened block in
ASAP7 at 900 MHz, with 20 SRAM macros, placed eight times on the chip.

![Layout of the block](runs/layout.png)

**Status: not signed off.** The figures below come from the layout of commit
`c57ec20` and the sign-off and checks run on it (run r06 in
[runs/](runs/runs.rst)), with the testbench of commit `6ca237f`. Every open item
stands in `signoff/pending` with its figure and cause. The RTL, unchanged since
commit `c2273e4`, is ready to freeze.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, 900 MHz at SS | setup and hold met in every mode and corner | func setup +73.4 ps at SS, hold +6.3 ps at FF; shift setup +854 ps, hold +17 ps at SS; 39 of 39 slack items pass | yes |
| Register clock, 250 MHz | met | met in func at every corner | yes |
| Packet to first launch | at most 12 cycles | 11 | yes |
| Completion to free | at most 5 cycles | 4 | yes |
| Launch rate | 1.0 per cycle | 1.000 | yes |
| Cells | about 50,000 | 110,927 after synthesis (planned size corrected, DR11) | no |
| SRAM macros | 20 | 20 | yes |
| Outline | aspect 1.6, 53% at first placement | core 260.06 x 162.54 um, 52.9% | yes |
| Static IR drop | 2.5% per rail | about 1% per rail by the flow's estimate; sign-off in r06 | see r06 |
| SLVT share | at most 28% | 7.1% | yes |
| Stage margins at SS | 15%, 10%, 6%, 3% | 6.0%, 5.9%, 6.9%, 4.8% | synthesis and placement no |
| Layer RC, M2 to M7 | within 5% of extraction | R within 0.1%, C within 3.6% | yes |
| Slack, 200 worst paths | global route within 4% of sign-off | 199 of 200, worst 49.5 ps (4.5%) | no |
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
(`signoff run signoff/wgd.toml --only lock,design,bench`), synthesizes the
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
