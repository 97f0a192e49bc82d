# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 for 850 MHz and a 1.0 GHz grade from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.
A derivative for cores with 64 registers, `dittany_vrf_r64` with lanes `vrf_lane_r64` and 128 x 64 banks, is built from the same sources with `VARIANT=r64`.

<img src="doc/images/dittany_vrf_floorplan.png" width="200" alt="floorplan of the routed 32-register top: lane outlines with their banks, the spine's cells and clock wires, the south band"> <img src="doc/images/dittany_vrf_final.png" width="200" alt="routed 32-register top: four lane abstracts beside the spine, power straps, ports at the south edge"> <img src="doc/images/dittany_vrf_r64_floorplan.png" width="160" alt="floorplan of the routed 64-register top, taller and narrower"> <img src="doc/images/dittany_vrf_r64_final.png" width="160" alt="routed 64-register top">

The first two pictures are the 32-register top, the last two the derivative's top, each as a floorplan (drawn by `flow/floorplan_picture.tcl`: lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, each with its four banks on its outer edge, the spine's placed cells between them, its clock wires on M6 and M7, and the band of port registers along the south edge) and with every layer shown (drawn by `flow/picture.tcl`, mostly the M8 and M9 power straps).

## Status

Release 1.5 adds the 64-register derivative beside the 32-register block, which stays the released product (the Dittany-VRF release notes).
Both blocks are built from the same sources (commit 0f47498), one layout of each level, and each layout is signed off at 850 MHz and at 1.0 GHz: `signoff/vrf_lane.toml`, `vrf_lane_1ghz.toml`, `dittany_vrf.toml`, `dittany_vrf_1ghz.toml` for the 32-register block and the same names with `_r64` for the derivative.
The whole sign-off runs of the layouts of commit 7f640f7, recorded with `--record` in runs/signoff.csv, give SIGNOFF PASS in all eight configurations with their power goals met, and every own check passes at both grades for both blocks (run record Sign-off runs of release 1.5).
The derivative's top first failed its mutant bar (25 of 30 caught against 26) and passes since the bench's carry case gained a second round at commit 0f47498, after which its two configurations ran again; the layouts did not change, and the 32-register block's design, bench, coverage and lane mutant checks were run again on that bench and pass.
The release runs (`signoff run --release`) of all eight configurations at commit c574ecb, on the same layouts, give SIGNOFF PASS at the release bars, the record check included.
A clean checkout of c574ecb with an empty build folder rebuilt all four levels in 375 s with content digests equal to those of the signed-off layouts (the Dittany-VRF release notes), so the commit rebuilds them; `make signoff`, `make handoff` and `make release` were not run there in one sequence, but on the main checkout's build of the same layouts.
The 32-register block's layouts are those of release 1.4 apart from the names of the lane's four bank instances, which the register count's parameter changed, and its sign-off figures are those of release 1.4.
signoff/pending is empty, and tb/ has no pending list.

| target | limit | 32-register lane, 850 MHz / 1.0 GHz | 32-register top, or flat | 64-register lane | 64-register top, or flat | from |
|---|---|---|---|---|---|---|
| power at TT on the workload | goals in the note below | 10.99 / 12.84 mW | 48.65 / 56.85 mW | 16.06 / 18.80 mW | 69.38 / 81.25 mW | sign-off |
| setup at SS, 5% OCV, extracted | slack >= 0 | +182.9 / +94.5 ps | +131.2 / +17.4 ps; flat +119.8 / +27.4 ps | +159.8 / +83.8 ps | +109.5 / +20.9 ps; flat +99.7 / +11.3 ps | sign-off; `make check-flat_timing`, `make checks-1ghz` |
| hold at SS and FF | slack >= 0 | +36.8 ps SS, +12.3 ps FF | +38.5, +11.0 ps; flat +36.9, +11.0 ps | +37.3, +12.5 ps | +31.1, +7.9 ps; flat +31.2, +4.4 ps | sign-off; `make check-flat_timing` |
| skew in the `clk` domain | 100 ps | 25.6 ps | 32.3 ps; flat 77.7 ps | 25.0 ps | 35.2 ps; flat 66.7 ps | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps | | flat 440.7 to 518.5 ps | | flat 493.2 to 560.0 ps | `make check-clock_skew` |
| tap arrival spread at SS | 20 ps | | 1.0 ps | | 0.2 ps | `make check-tap_spread` |
| hold buffers | under 10% of cell area | 4.3% | 6.8%, flat 4.7% | 4.4% | 6.2%, flat 4.7% | `make check-hold_buffers` |
| SLVT share | at most 35% of cells | 0.0% | 3.7%, flat 0.8% | 0.0% | 5.0%, flat 1.1% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load | | 2.6% / 2.6% | | 2.3% / 2.3% | `make check-idle_power`, `make checks-1ghz` |
| lane utilization at the start | 54% | 54.5% with taps | | 54.5% with taps | | `make check-floorplan-lane` |
| channels between partitions | at most 12 um | | 9.72 um | | 9.72 um | `make check-floorplan-top` |
| static IR drop, worse rail | 1% lane, 2% top | 0.17% / 0.20% | 0.86% / 1.00% | 0.12% / 0.14% | 1.54% / 1.80% | sign-off |
| DRC and router markers | none | 0 | 0 | 0 | 0 | sign-off |
| die area | goal 8,001 and 47,984 um2 (32 registers), 8,348 and 49,371 um2 (64) | 7,473.2 um2 | 43,770.4 um2 | 7,854.0 um2 | 46,828.4 um2 | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | 64 | 64 | bench workload |
| spare cells | 1 to 2% of the other standard cells | 1.86% of 19,342 | 1.71% of 19,888 | 1.68% of 19,689 | 1.79% of 20,669 | `make check-spares` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | 27, 17 | 30, 16 | 26, 20 | sign-off |

The power goals are 16.0 / 18.8 mW (lane) and 70.0 / 82.3 mW (top) for the 32-register block, and 20.8 / 24.4 mW and 89.2 / 104.8 mW for the derivative, whose banks count at 2.4 / 2.824 mW each, twice the specification's 64 x 64 figure, because the kit's view cannot tell the deeper bank's power.
Power and drop figures are estimates, because the banks have a typical view only and count at the limits' figure on top of what their view states.
With its banks at the schedule's bound of 1.68 mW at 1.0 GHz, the 32-register block's drop is 0.23% in the lane and 1.08% at the top, an analysis outside sign-off (run record Static drop at the schedule's bound).
The table of runs lists every run, and run record Mutant survivors the mutants that survive and why; `make check-bound_checks` runs the checks bound into the RTL for them.
`make check-bank_gate` proves the gated bank equal to the ungated one on the register file model, for the 64 x 64 bank and the derivative's 128 x 64 bank, and `make check-mac` tests one multiply-accumulate cell against a reference model over every operand pair.
The derivative's top has the thinnest margins of the release: setup +20.9 ps at 1.0 GHz (flat +11.3 ps), on the store port's control behind `lsu_st_ready` as in the 32-register block, hold +7.9 ps at FF (flat +4.4 ps) on the load port's data inputs, and a static drop of 1.80% of its 2% share at 1.0 GHz, with 12 `VSS` and 21 `VDD` bumps over its core at its bump phase.
The derivative's workload never reaches bank addresses 64 to 127, so its power figure reflects the lower half of each bank, and its bank power is the bound of twice the 64 x 64 figure.
The bank ports are clocked about 50 ps ahead of the flops for their input hold, and they set the flat skew.
The spare cells serve no function until a change connects them, against the requirements' rule that every cell serves the function (the design review, row B5).
The DRC deck checks a sample of windows.

## Use

The project needs the installed tools named in tools/README.rst (synthesis, place and route, simulation, equivalence), OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the CI checks: lock of all eight configurations; design, bench, coverage and mutants of the 32-register block at 850 MHz; design, bench and coverage of the derivative; the lane flow of both blocks through placement, the floorplan check, equivalence, the early sign-off checks of both grades, the proof of the gated bank and the multiply-accumulate cell test |
| `make final-lane`, `make final-top` | build one level to GDS for the 1.0 GHz grade, with its views or its flat GDS; the top reads the routed lane's views; `VARIANT=r64` builds the derivative's |
| `make signoff` | rebuild both levels of both blocks to GDS, run the whole sign-off of the lane and then of the top at both grades, and the own checks at both grades, the 32-register block first |
| `make checks`, `make checks-1ghz`, `make checks-test` | the own checks of the targets that sign-off does not measure at 850 MHz, those that depend on the period again at 1.0 GHz, and the runs that show each refusing a bad input |
| `make release` | the release runs of all eight configurations at the sign-off command's release bars, after `make signoff` and `make handoff` |
| `make handoff` | the hand-off views in build/handoff/ (build/handoff_r64/ with `VARIANT=r64`), each read back by the tool that uses it (the Dittany-VRF integration notes) |
| `make pictures` | the layout and floorplan pictures in doc/images/ from the final layouts |
| `make digests` | content digests of the final DEF and GDS of all four levels, time stamps left out |
| `make derive-pins` | the derivative's pin tables, drawn from the 32-register block's |
| `make hold-buffer-classes` | the lane's hold buffers by the endpoint class that they serve |
| `make timing-classes` | flat setup at SS and hold at FF by class of path, at both grades, from the sign-off runs' netlists and parasitics |
| `make mutant-terms` | the adder terms and gate pins that the mutant record's mutants change, read from the mutated models of the sign-off runs |

`build/` may be a link to a folder elsewhere; the Makefile creates it if it is missing.
A stage runs again only when the contents of its inputs change.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the plan (specification of the inside), the interface, the design review, the integration notes |
| rtl/, models/ | RTL, and the simulation model of the register file bank |
| tb/, tests/ | the testbench and reference model, the benches of the own checks, test inputs |
| constraints/ | SDC by level, grade and mode |
| flow/, scripts/ | the layout flow by stage and level, the own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/, designs/ | sign-off configuration and pending items |
| runs/ | the table of runs and their records |
