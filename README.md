# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 at 850 MHz from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.

<img src="doc/images/dittany_vrf_final.png" width="240" alt="routed top level: four lane abstracts beside the spine, power straps, ports at the south edge">

The picture is the routed top level (drawn by `flow/picture.tcl`), lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, with the M8 and M9 power straps over them.

## Status

The design is **not signed off**.
The lane partition gives SIGNOFF PASS.
The top gives SIGNOFF OPEN: every check passes but the gate-level simulation, whose lane assertions judge the lanes' power-up state before the distributed reset reaches them, and one DRC marker in the spine.
Of the project's own checks, flat timing misses hold at FF by 5.6 ps on load data inputs; the others pass.
Each open item stands in signoff/pending with its figure and cause.
The RTL is frozen at commit 6721cd3.
The figures come from the whole sign-off runs of both levels and the own checks on the layouts of commit 89aab45 (runs/signoff-89aab45.rst).

| target | limit | lane | top, or flat where stated | from |
|---|---|---|---|---|
| setup at SS, 5% OCV, extracted | slack >= 0 | +105.4 ps | +98.1 ps; flat +105.3 ps | sign-off; `make check-flat_timing` |
| hold at SS and FF | slack >= 0 | +45.1 ps SS, +15.2 ps FF | +29.2 ps SS, +3.9 ps FF; flat -5.6 ps at FF (misses) | sign-off; `make check-flat_timing` |
| skew in the `clk` domain | 100 ps | 12.4 ps | flat 38.5 ps (`axi_clk` 6.7 ps) | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps | 217.9 ps mean | flat 420.9 to 459.3 ps | sign-off; `make check-clock_skew` |
| tap arrival spread at SS | 20 ps | | 2.2 ps | `make check-tap_spread` |
| hold buffers | under 10% of cell area | 2.6% | 2.9%, flat 2.7% | `make check-hold_buffers` |
| SLVT share | at most 35% of cells | 0.0% | 2.5%, flat 0.4% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load | | 1.8% | `make check-idle_power` |
| lane utilization at the start | 54% | 54.5% | | `make check-floorplan-lane` |
| channels between partitions | at most 12 um | | 9.72 um | `make check-floorplan-top` |
| static IR drop | 1% lane, 2% top | 0.46% | 1.73% VDD, 1.83% VSS | sign-off |
| DRC | no marker beyond stock | 0 | 1 (open) | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | bench workload |
| cells | about 21,000 a lane, 99,000 in all | 21,320 synthesized | 96,986 over both levels | sign-off |

runs/index.rst lists every run, and runs/mutants.rst the mutants that survive and why.
Power and drop figures are estimates, because the banks have a typical view only and count at the 1.2 mW each that the specification gives.

## Use

The project needs the installed tools named in tools/README.rst (synthesis, place and route, simulation, equivalence), OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the CI checks: lock, design, bench, coverage and mutants of both levels, the lane flow through placement, the floorplan check, equivalence and the early sign-off checks |
| `make final-lane`, `make final-top` | build one level to GDS, with its views or its flat GDS |
| `make signoff` | rebuild both levels to GDS, run the whole sign-off of the lane and then of the top, and the own checks |
| `make checks`, `make checks-test` | the own checks of the targets that sign-off does not measure, and the runs that show each refusing a bad input |

`build/` may be a link to a folder elsewhere; the Makefile creates it if it is missing.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan (specification of the inside), the interface, the design review |
| rtl/, models/ | RTL, and the simulation model of the register file bank |
| tb/, tests/ | the testbench and reference model, the benches of the own checks, test inputs |
| constraints/ | SDC by level and mode |
| flow/, scripts/ | the layout flow by stage and level, the own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/, designs/ | sign-off configuration and pending items |
| runs/ | the table of runs and their records |
