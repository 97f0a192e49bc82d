# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 for 850 MHz and a 1.0 GHz grade from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.

<img src="doc/images/dittany_vrf_floorplan.png" width="240" alt="floorplan of the routed top level: lane outlines with their banks, the spine's cells and clock wires, the south band"> <img src="doc/images/dittany_vrf_final.png" width="240" alt="routed top level: four lane abstracts beside the spine, power straps, ports at the south edge">

The left picture is the floorplan of the routed top level (drawn by `flow/floorplan_picture.tcl`): lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, each with its four banks on its outer edge, the spine's placed cells between them, its clock wires on M6 and M7 with the H-tree's branches to the lane pins, and the band of port registers along the south edge.
The right picture is the same layout with every layer shown (drawn by `flow/picture.tcl`), mostly the M8 and M9 power straps.

## Status

Release 1.4 is signed off (the Dittany-VRF release notes).
It builds both levels again from the RTL for a 1.0 GHz grade, in the outline and with the pins of release 1.3, and signs the one layout of each level off twice: against the specification's 850 MHz limits (`signoff/vrf_lane.toml`, `signoff/dittany_vrf.toml`) and against the 1.0 GHz grade's limits (`signoff/vrf_lane_1ghz.toml`, `signoff/dittany_vrf_1ghz.toml`).
The function is that of release 1.3, whose change is now part of the RTL, with its four registers in the scan chains.
A clean checkout of commit 446979c ran `make signoff`, `make handoff`, `make release` and `make digests`, and all four configurations give SIGNOFF PASS at the release bars, with the power goals of both grades met and every own check passing at both grades (run record Release runs of release 1.4).
Releases 1.0 to 1.3 remain rebuildable from their commits (the Dittany-VRF release notes).
signoff/pending is empty, and tb/ has no pending list.
The figures below come from the runs of commit 446979c.

| target | limit | lane, 850 MHz / 1.0 GHz | top, or flat where stated, 850 MHz / 1.0 GHz | from |
|---|---|---|---|---|
| power at TT on the workload | goal 16.0 / 18.8 mW lane, 70.0 / 82.3 mW top | 10.99 / 12.84 mW | 48.65 / 56.85 mW | sign-off |
| setup at SS, 5% OCV, extracted | slack >= 0 | +182.9 / +94.5 ps | +131.2 / +17.5 ps; flat +119.8 / +27.4 ps | sign-off; `make check-flat_timing`, `make checks-1ghz` |
| hold at SS and FF | slack >= 0 | +36.8 ps SS, +12.3 ps FF | +38.5 ps SS, +11.0 ps FF; flat +36.9 ps SS, +11.0 ps FF | sign-off; `make check-flat_timing` |
| flat timing in the shift mode | slack >= 0 | | setup +7531.8 ps, hold +36.9 ps SS, +11.0 ps FF; `scan_en` hold +26.2 ps FF | `make check-flat_timing` |
| skew in the `clk` domain | 100 ps | 25.6 ps | 32.3 ps at the top's registers; flat 77.7 ps (`axi_clk` 14.1 ps) | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps | | flat 440.7 to 518.5 ps | `make check-clock_skew` |
| tap arrival spread at SS | 20 ps | | 1.0 ps | `make check-tap_spread` |
| hold buffers | under 10% of cell area | 4.3% | 6.8%, flat 4.7% | `make check-hold_buffers` |
| SLVT share | at most 35% of cells | 0.0% | 3.7%, flat 0.8% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load | | 2.6% / 2.6% | `make check-idle_power`, `make checks-1ghz` |
| lane utilization at the start | 54% | 54.5% with taps | | `make check-floorplan-lane` |
| channels between partitions | at most 12 um | | 9.72 um | `make check-floorplan-top` |
| outline and pins | those of release 1.3 | 351 pins as in 1.3 | 157.086 x 278.640 um, 753 pins as in 1.3 | `make check-floorplan-lane`, `make check-floorplan-top` |
| static IR drop, worse rail | 1% lane, 2% top | 0.17% / 0.20% | 0.86% / 1.00% | sign-off |
| DRC | no marker beyond stock | 0 | 0 | sign-off |
| die area | 8,001 um2 lane, 47,984 um2 top | 7,473.2 um2 | 43,770.4 um2 | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | bench workload |
| spare cells | 1 to 2% of the other standard cells | 360 and 36 ties, 1.86% of 19,342 | 340 and 34 ties, 1.71% of 19,888 | `make check-spares` |

The table of runs lists every run, and run record Mutant survivors the mutants that survive and why; `make check-bound_checks` runs the checks bound into the RTL for them.
`make check-bank_gate` proves the gated bank equal to the ungated one on the register file model, and `make check-mac` tests one multiply-accumulate cell against a reference model over every operand pair.
`make timing-classes` gives flat setup and hold by class of path at both grades (run record Release runs of release 1.4).
Power and drop figures are estimates, because the banks have a typical view only and count at the 1.2 mW (850 MHz) or 1.412 mW (1.0 GHz) each that the limits give, on top of what their view states.
The top's setup at 1.0 GHz, +17.5 ps, is the thinnest margin of the release, on the store port's control registers behind `lsu_st_ready`, whose slack moved by about 30 ps from one layout to the next during the work (run record Retiming and layout for 1.0 GHz).
The bank ports are clocked about 50 ps ahead of the flops for their input hold, and they set the flat skew.
The top's hold buffers are 6.8% of its cell area, mostly on the load port register's data inputs (2.1%) and the spine input registers behind the lane up-links (1.3%), because their inputs arrive at or near the clock's mean and the spine's registers are clocked at the lanes' mean.
The spare cells serve no function until a change connects them, against the requirements' rule that every cell serves the function (the design review, row B5).
The DRC deck checks a sample of windows: 36 of the lane's 91 and 90 of the top's 448.
The static drop at the top holds for the block placed on the core's bump array at the phase given in the Dittany-VRF integration notes.

## Use

The project needs the installed tools named in tools/README.rst (synthesis, place and route, simulation, equivalence), OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the CI checks: lock of all four configurations; design, bench, coverage and mutants of both levels at 850 MHz; the lane flow through placement, the floorplan check, equivalence, the early sign-off checks of both grades, the proof of the gated bank and the multiply-accumulate cell test |
| `make final-lane`, `make final-top` | build one level to GDS for the 1.0 GHz grade, with its views or its flat GDS; the top reads the routed lane's views |
| `make signoff` | rebuild both levels to GDS, run the whole sign-off of the lane and then of the top at both grades, and the own checks at both grades |
| `make checks`, `make checks-1ghz`, `make checks-test` | the own checks of the targets that sign-off does not measure at 850 MHz, those that depend on the period again at 1.0 GHz, and the runs that show each refusing a bad input |
| `make release` | the release runs of all four configurations at the sign-off command's release bars, after `make signoff` and `make handoff` |
| `make handoff` | the hand-off views in build/handoff/, each read back by the tool that uses it (the Dittany-VRF integration notes) |
| `make pictures` | the layout and floorplan pictures in doc/images/ from the final layouts |
| `make digests` | content digests of both levels' final DEF and GDS, time stamps left out |
| `make hold-buffer-classes` | the lane's hold buffers by the endpoint class that they serve |
| `make timing-classes` | flat setup at SS and hold at FF by class of path, at both grades, from the sign-off runs' netlists and parasitics |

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
