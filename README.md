# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 for 850 MHz and a 1.0 GHz grade from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.
A derivative for cores with 64 registers, `dittany_vrf_r64` with lanes `vrf_lane_r64` and 128 x 64 banks, is built from the same sources with `VARIANT=r64`.

<img src="doc/images/dittany_vrf_floorplan.png" width="200" alt="floorplan of the routed 32-register top: lane outlines with their banks, the spine's cells and clock wires, the south band"> <img src="doc/images/dittany_vrf_final.png" width="200" alt="routed 32-register top: four lane abstracts beside the spine, power straps, ports at the south edge"> <img src="doc/images/dittany_vrf_r64_floorplan.png" width="160" alt="floorplan of the routed 64-register top, taller and narrower"> <img src="doc/images/dittany_vrf_r64_final.png" width="160" alt="routed 64-register top">

The first two pictures are the 32-register top, the last two the derivative's top, each as a floorplan (drawn by `flow/floorplan_picture.tcl`: lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, each with its four banks on its outer edge, the spine's placed cells between them, its clock wires on M6 and M7, and the band of port registers along the south edge) and with every layer shown (drawn by `flow/picture.tcl`, mostly the M8 and M9 power straps).

## Status

Release 1.8 restructures the store port for margin at 1.0 GHz, with the function, the outlines, the pin tables and every limit of release 1.7, and with the bench of release 1.7 locked (the Dittany-VRF release notes).
The store engine keeps its beats in three entries and shows the entry of the beat moved last through one AND-OR gate per bit, so `lsu_st_ready` reaches 64 D pins and no clock gate, and the RTL instantiates no kit cell other than the clock-gate wrapper's latch (the Dittany-VRF plan, section The store port of release 1.8).
An unbounded proof shows the store engine equal to release 1.7's at its ports from a reset (`make check-store-port-proof`, run record Store port proof of the three-entry engine).
The functional modes time only the hold of the scan ports, which carry no data there (the Dittany-VRF interface, section Scan), and the integration notes give the lane's scan pins their own budgets, which closes row K1 of the design review.
Rows M1 to M4 and N1 to N11 of the design review give the faults found in release 1.8 and what covers them.

A clean checkout of commit 364a72b with an empty build folder ran `make signoff`, `make handoff` for both blocks, `make release` and `make digests` in one sequence.
The release runs (`signoff run --release`) of all eight configurations at 364a72b give SIGNOFF PASS at the release bars, the record check included, so release 1.8 replaces release 1.7 (commit 3abaf1c).
Every own check of both blocks passed at both grades in that sequence, and every figure below is from it (run record Sign-off runs of release 1.8).
The configurations did not each pass on main's build at 364a72b before the sequence: the last change to the clock tree and the derivative's last margin were checked there by the sign-off command's `--only slack,clocks,electrical` runs alone.

| target | limit | 32-register lane, 850 MHz / 1.0 GHz | 32-register top, or flat | 64-register lane | 64-register top, or flat | from |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, extracted | slack >= 0 | +181.2 / +105.2 ps | +190.0 / +55.2 ps (1.7: +117.1 / +17.4); flat +185.3 / +53.3 ps (1.7: +117.8 / +29.8) | +183.0 / +96.3 ps | +179.2 / +42.0 ps (1.7: +102.4 / +14.4); flat +178.6 / +45.1 ps (1.7: +111.9 / +23.9) | sign-off; `make check-flat_timing`, `make checks-1ghz` |
| hold at SS and FF | slack >= 0 | +43.2, +12.2 ps | +37.9, +7.5 ps; flat +31.9, +0.3 ps (1.7: flat +10.4, +5.8) | +52.8, +18.2 ps | +37.2, +10.7 ps; flat +31.8, +8.0 ps (1.7: flat +18.3, +5.0) | sign-off; `make check-flat_timing` |
| hold buffers | under 10% of cell area | 1.1% | 3.0% (1.7: 4.4%), flat 1.4% | 1.4% | 2.3% (1.7: 3.3%), flat 1.6% | `make check-hold_buffers` |
| power at TT on the workload | goals below | 10.99 / 12.84 mW | 49.02 / 57.30 mW (1.7: 48.65 / 56.86) | 14.96 / 17.50 mW | 65.18 / 76.31 mW (1.7: 65.34 / 76.49) | sign-off |
| skew in the `clk` domain | 100 ps | 31.6 ps | 42.6 ps; flat 88.7 ps (1.7: 95.5 ps) | 25.4 ps | 36.7 ps; flat 80.7 ps (1.7: 85.2 ps) | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps |  | flat 444.2 to 532.9 ps |  | flat 467.8 to 548.5 ps | `make check-clock_skew` |
| port skew | 50 ps at 1.0 GHz |  | 31.5 ps (1.7: 21.0) |  | 22.9 ps (1.7: 18.0) | sign-off |
| tap arrival spread at SS | 20 ps |  | 0.6 ps |  | 0.6 ps | `make check-tap_spread` |
| SLVT share | at most 35% of cells | 0.0% | 4.1%, flat 0.9% | 0.0% | 2.4%, flat 0.6% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load |  | 1.7% / 1.7% |  | 1.7% / 1.7% | `make check-idle_power`, `make checks-1ghz` |
| static IR drop, worse rail | 1% lane, 2% top | 0.17% / 0.20% | 0.86% / 1.00% | 0.16% / 0.19% | 1.43% / 1.67% | sign-off |
| DRC and router markers | none | 0 | 0 | 0 | 0 | sign-off |
| die area | goal 8,001 and 47,984 um2 (32 registers), 8,348 and 49,371 um2 (64) | 7,473.2 um2 | 43,770.4 um2 | 7,854.0 um2 | 46,828.4 um2 | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | 64 | 64 | bench workload |
| spare cells | 1 to 2% of the other standard cells | 1.99% of 18,130 | 1.76% of 19,368 | 1.76% of 18,713 | 1.82% of 20,381 | `make check-spares` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | 28, 17 | 30, 16 | 26, 20 | sign-off |

Release 1.8 aimed at +30 ps of setup at 1.0 GHz at each top and in each flat check, and reaches +55.2 and +53.3 ps (32 registers) and +42.0 and +45.1 ps (64 registers).
Of its other targets, flat `clk` skew, hold buffers, power within 2% of release 1.7's, the mutants and coverage are met.
Flat hold at FF on the store port's own paths is +23.2 ps and +12.1 ps in the flow's flat reference, above the +10 ps aimed at; `make timing-classes` gives no figure for them alone, and its setup items fail on the `scan_in` class, which has no timed path in the functional mode any more (the release notes).
The 32-register block's flat hold at FF fell to +0.3 ps on `lsu_ld_data`, under release 1.7's +5.0 ps, because the load port's repair target was lowered from 13 to 10 ps; the limit is met, the target is missed, and it stays open.
The port skew of the 32-register top rose from 21.0 to 31.5 ps, since the registers that `lsu_st_ready` reaches are clocked 35 ps ahead of the spine's mean.

The survivors of the mutant draws are of the kinds of release 1.7.
`make check-mutant-proofs` reads the survivors and controls from the mutant report of the derivative top's sign-off run. On the 1.8 draw it proves 16 and 1, leaves 13 and 7 undecided at its bound, and refuses both controls (run record Mutant proofs of the derivative's top, section Release 1.8 draw).
The weaknesses of the reset-edge cases and the mutant proofs listed under release 1.7 in the release notes stay, because the bench is locked.
The 32-register block's workload reaches addresses 0 to 47 of each bank, as before, and no target asks for more.

The power goals are 16.0 / 18.8 mW (lane) and 70.0 / 82.3 mW (top) for the 32-register block, and 20.8 / 24.4 mW and 89.2 / 104.8 mW for the derivative, whose banks count at 2.4 / 2.824 mW each, twice the specification's 64 x 64 figure, because the kit's view cannot tell the deeper bank's power.
Power and drop figures are estimates, because the banks have a typical view only and count at the limits' figure on top of what their view states.
The table of runs lists every run, and run record Mutant survivors the mutants that survive and why; `make check-bound_checks` runs the checks bound into the RTL for them.
`make check-store_pointer` holds each copy of the store port's pointer to its own slice on the final top netlists, and `make check-lane_views` finds the setup and hold arcs of every `scan_in` pin in the lane views.
`make check-bank_gate` proves the gated bank equal to the ungated one on the register file model, for the 64 x 64 bank and the derivative's 128 x 64 bank, and `make check-mac` tests one multiply-accumulate cell against a reference model over every operand pair.
The bank ports are clocked about 50 ps ahead of the flops for their input hold.
The spare cells serve no function until a change connects them, against the requirements' rule that every cell serves the function (the design review, row B5).
The DRC deck checks a sample of windows.
signoff/pending is empty.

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
| `make hold-buffer-classes` | the hold buffers of the lane and the top by the endpoint class that they serve |
| `make timing-classes` | flat setup at SS and hold at FF by class of path, at both grades, from the sign-off runs' netlists and parasitics |
| `make check-store-port-proof` | the unbounded proof that the store engine equals release 1.7's at its ports from a reset, with a cover for each input rule and a late copy of the engine that the same proof must refuse (run record Store port proof of the three-entry engine) |
| `make check-mutant-proofs` | formal proofs on a sign-off run's mutated model that the derivative top's surviving mutants change no port, with a caught mutant as control and reach goals for the input rules |
| `make check-adder_level2-test`, `make check-adder_level2-cells`, `make check-adder_level2-proof` | the bench with the adder's second-level term cleared at each position from 2 to 18, or in one cell at a time, and the proof that the term at position 2 changes nothing |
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
