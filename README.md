# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 at 850 MHz from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.

<img src="doc/images/dittany_vrf_placed.png" width="240" alt="placed top level: four lanes beside the spine, ports at the south edge">

The picture is the placed top level (drawn by `scripts/layout_image.tcl`), lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right.

## Status

The design is **not signed off**.
Both levels are synthesized and placed at 850 MHz; clock trees, routing, GDS and sign-off are not done yet.
Figures below come from the runs recorded in runs/, on commit 2fdec51 for the lane; the spine RTL is still being completed.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, flat with parasitics | slack >= 0 | lane +76.2 ps placed, ideal clocks; top not yet | runs/lane-first-synthesis.rst |
| hold at SS and FF | slack >= 0 | not timed (no clock tree) | |
| skew in the `clk` domain | 100 ps | not built | |
| insertion delay | 595 ps | not built | |
| tap arrival spread at SS | 20 ps | not built | |
| hold buffers | under 10% of cell area | not built | |
| SLVT share | at most 35% of cells | lane 4 of 28,813 cells placed | runs/lane-first-synthesis.rst |
| idle power at TT | at most 15% of full load | not measured | |
| lane utilization at the start | 54% | 54.5% | runs/lane-first-synthesis.rst |
| channels between partitions | at most 12 um | 9.72 um | `make check-floorplan-top` |
| static IR drop | 3% (1% lane, 2% top) | not measured | |
| sustained rate | 64 cycles per tile | not measured yet | |

Open items are listed in signoff/pending as they are found.

## Use

The project needs the installed tools named in tools/README.rst (synthesis, place and route, simulation, equivalence), OpenROAD, Verilator and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the CI checks: the function checks of both levels, the lane flow through placement, the floorplan check, equivalence and the early sign-off checks |
| `make place-lane`, `make place-top` | synthesize and place one level |
| `make check-floorplan-lane`, `make check-floorplan-top` | hold the placed design to the floorplan and scan targets |

`build/` may be a link to a folder elsewhere; the Makefile creates it if it is missing.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan (specification of the inside), the interface, the design review |
| rtl/, models/ | RTL, and the simulation model of the register file bank |
| tb/, tests/ | the testbench and reference model, test inputs |
| constraints/ | SDC by level and mode |
| flow/, scripts/ | the layout flow by stage and level, own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/, designs/ | sign-off configuration and pending items |
| runs/ | the table of runs and their records |
