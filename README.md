# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 for 850 MHz and a 1.0 GHz grade from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.
A derivative for cores with 64 registers, `dittany_vrf_r64` with lanes `vrf_lane_r64` and 128 x 64 banks, is built from the same sources with `VARIANT=r64`.

<img src="doc/images/dittany_vrf_floorplan.png" width="200" alt="floorplan of the routed 32-register top: lane outlines with their banks, the spine's cells and clock wires, the south band"> <img src="doc/images/dittany_vrf_final.png" width="200" alt="routed 32-register top: four lane abstracts beside the spine, power straps, ports at the south edge"> <img src="doc/images/dittany_vrf_r64_floorplan.png" width="160" alt="floorplan of the routed 64-register top, taller and narrower"> <img src="doc/images/dittany_vrf_r64_final.png" width="160" alt="routed 64-register top">

The first two pictures are the 32-register top, the last two the derivative's top, each as a floorplan (drawn by `flow/floorplan_picture.tcl`: lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, each with its four banks on its outer edge, the spine's placed cells between them, its clock wires on M6 and M7, and the band of port registers along the south edge) and with every layer shown (drawn by `flow/picture.tcl`, mostly the M8 and M9 power straps).

## Status

Release 1.6 recovers the hold buffers of both blocks at their causes, with the function, the outlines, the pin tables and every limit of release 1.5 (the Dittany-VRF release notes).
The release runs (`signoff run --release`) of all eight configurations at commit e46b562 give SIGNOFF PASS at the release bars, the record check included, so release 1.6 replaces release 1.5 (commit c574ecb).

The 1.6 layouts were built in a clean checkout of commit a5df26e with an empty build folder, and `make signoff` ran there: SIGNOFF PASS in seven configurations, with every own check of the 32-register block passing at both grades, while the derivative's top failed the port skew at 1.0 GHz (51.8 ps against 50 ps).
Commit e46b562 changes the derivative's top alone (a load-engine lead of 20 ps in place of 35), and in the same checkout its two configurations give SIGNOFF PASS and its own checks all pass; both hand-offs were built there.
The other six layouts are unchanged by that commit, so the eight configurations pass on the layouts that e46b562 builds, but not from one run of `make signoff`.
`make release` and `make digests` then ran in that checkout; the digests are in the release notes.
Figures are from those runs (run record Sign-off runs of release 1.6): the 32-register block's and the derivative lane's at a5df26e, the derivative top's at e46b562.

| target | limit | 32-register lane, 850 MHz / 1.0 GHz | 32-register top, or flat | 64-register lane | 64-register top, or flat | from |
|---|---|---|---|---|---|---|
| hold buffers, release 1.6 target at most 3.0% (lane), 4.0% (top) | under 10% of cell area | 1.1% (1.5: 4.3%) | 3.0% (1.5: 6.8%), flat 1.4% | 1.5% (1.5: 4.4%) | 3.4% (1.5: 6.2%), flat 1.8% | `make check-hold_buffers`, `make hold-buffer-classes` |
| setup at SS, 5% OCV, extracted; 1.6 target at 1.0 GHz at least +30 ps at the top and flat | slack >= 0 | +184.3 / +108.3 ps | +106.4 / +3.1 ps; flat +120.9 / +18.8 ps (1.5: +17.4, flat +27.4 ps) | +183.7 / +94.5 ps | +121.8 / +19.3 ps; flat +110.3 / +22.3 ps (1.5: +20.9, flat +11.3 ps) | sign-off; `make check-flat_timing`, `make checks-1ghz` |
| hold at SS and FF; 1.6 target no lower than 1.5 | slack >= 0 | +42.3, +12.7 ps (1.5: +12.3) | +33.3, +11.5 ps; flat +24.7, +11.5 ps (1.5: +11.0, +11.0) | +53.7, +18.1 ps (1.5: +12.5) | +31.3, +10.1 ps; flat +21.1, +10.1 ps (1.5: +7.9, +4.4) | sign-off; `make check-flat_timing` |
| power at TT on the workload | goals below | 10.99 / 12.83 mW | 48.57 / 56.76 mW | 16.05 / 18.79 mW | 69.33 / 81.19 mW | sign-off |
| skew in the `clk` domain | 100 ps | 32.8 ps | 46.7 ps; flat 92.3 ps (1.5: 77.7 ps) |  | 36.6 ps; flat 71.3 ps | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps |  | flat 440.6 to 532.9 ps |  | flat 461.0 to 532.3 ps | `make check-clock_skew` |
| tap arrival spread at SS | 20 ps |  | 0.3 ps |  | 0.8 ps | `make check-tap_spread` |
| SLVT share | at most 35% of cells | 0.1% | 3.6%, flat 0.8% |  | 7.8%, flat 1.7% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load |  | 2.4% / 2.4% |  | 2.2% / 2.2% | `make check-idle_power`, `make checks-1ghz` |
| static IR drop, worse rail | 1% lane, 2% top | 0.17% / 0.20% | 0.86% / 1.00% | 0.15% / 0.17% | 1.54% / 1.80% | sign-off |
| DRC and router markers | none | 0 | 0 | 0 | 0 | sign-off |
| die area | goal 8,001 and 47,984 um2 (32 registers), 8,348 and 49,371 um2 (64) | 7,473.2 um2 | 43,770.4 um2 | 7,854.0 um2 | 46,828.4 um2 | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | 64 | 64 | bench workload |
| spare cells | 1 to 2% of the other standard cells | 1.98% of 18,157 | 1.81% of 18,802 | 1.76% of 18,763 | 1.82% of 20,357 | `make check-spares` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | 27, 17 | 30, 16 | 26, 20 | sign-off |

Targets of release 1.6 that are not met:
- Setup at 1.0 GHz is short of +30 ps: the 32-register top has +3.1 ps at SS (flat +18.8 ps), less than release 1.5's +17.4 ps, and the derivative's top +19.3 ps (flat +22.3 ps), against +20.9 ps (flat +11.3 ps) in 1.5. The thinnest paths run from `lsu_st_ready` to the store port's clock gate and the store control registers, whose input hold delay the same net carries, and they moved by up to 30 ps between layouts that differed in hold margins alone. Seven changes aimed at them failed (run record Layout of release 1.6), and the cause that is left, `lsu_st_ready` on clock-gate enables, changes the function if it is removed.
- Standard-cell power is lower in total at every level measured (lane 3.853 against 3.863 mW, top 4.632 against 4.672 mW at 850 MHz), but the clock class rose: lane 1.522 against 1.495 mW, top 1.508 against 1.456 mW, from the second gated tree under the load engine's own gate and a longer spine root.
- The flat `clk` skew rose from 77.7 to 92.3 ps of its 100 ps in the 32-register block, because the load engine's registers are now clocked ahead of the mean on purpose, and the derivative top's SLVT share rose from 5.0% to 7.8%.

Open items of the locked bench, listed until its lock lifts: the derivative's workload never reaches bank addresses 64 to 127; of the derivative top's surviving mutants, 15 and, after a first reset, 1 are proved to act on no port, and 6 and 13 are still only argued (run record Mutant proofs of the derivative's top); level-2 adder positions 2 to 18 have no directed case.
The design review lists rows K1 (the lane scan pins' functional budgets in the integration notes) and K5 (a transfer at the edge at which a reset acts is taken and then discarded) as open.

The power goals are 16.0 / 18.8 mW (lane) and 70.0 / 82.3 mW (top) for the 32-register block, and 20.8 / 24.4 mW and 89.2 / 104.8 mW for the derivative, whose banks count at 2.4 / 2.824 mW each, twice the specification's 64 x 64 figure, because the kit's view cannot tell the deeper bank's power.
Power and drop figures are estimates, because the banks have a typical view only and count at the limits' figure on top of what their view states.
The table of runs lists every run, and run record Mutant survivors the mutants that survive and why; `make check-bound_checks` runs the checks bound into the RTL for them.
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
| `make check-mutant-proofs` | formal proofs on a sign-off run's mutated model that the derivative top's surviving mutants change no port, with a caught mutant as control and reach goals for the input rules |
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
