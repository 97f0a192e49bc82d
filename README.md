# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 for 850 MHz and a 1.0 GHz grade from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.
A derivative for cores with 64 registers, `dittany_vrf_r64` with lanes `vrf_lane_r64` and 128 x 64 banks, is built from the same sources with `VARIANT=r64`.

<img src="doc/images/dittany_vrf_floorplan.png" width="200" alt="floorplan of the routed 32-register top: lane outlines with their banks, the spine's cells and clock wires, the south band"> <img src="doc/images/dittany_vrf_final.png" width="200" alt="routed 32-register top: four lane abstracts beside the spine, power straps, ports at the south edge"> <img src="doc/images/dittany_vrf_r64_floorplan.png" width="160" alt="floorplan of the routed 64-register top, taller and narrower"> <img src="doc/images/dittany_vrf_r64_final.png" width="160" alt="routed 64-register top">

The first two pictures are the 32-register top, the last two the derivative's top, each as a floorplan (drawn by `flow/floorplan_picture.tcl`: lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, each with its four banks on its outer edge, the spine's placed cells between them, its clock wires on M6 and M7, and the band of port registers along the south edge) and with every layer shown (drawn by `flow/picture.tcl`, mostly the M8 and M9 power straps).

## Status

Release 1.8 (commit 364a72b) is the released design.
Main carries the hand-off items of release 1.9 (the Dittany-VRF plan, section Hold at the load port, and the design review, rows P1 to P6) and the mends of three port-rule defects of the spine, with the outlines, the pin tables, every limit and the lanes' layouts of release 1.8.

- `lsu_ld_ready` and `lsu_st_valid` are low in the cycle after edge A of `rst_n` from any start state, since the load and store engines' clock gates now open on the port's `rst_n` (the Dittany-VRF interface, section Resets).
- A second `TMMA` issues into the free slot as soon as it has no conflict and waits there for its start, 64 cycles after the older one, so the `LOAD` and `STORE` behind it issue at once (sections Dispatch and Issue timing).
- `disp_ready` counts only taken instructions, so it stays high while the queue has a free entry.
- The flat timing check reads both levels' parasitics before the constraints, so its port references are chosen on the clock arrivals with their wires, as the integration notes' port budgets assume.
- The load data bits are repaired to a hold target of their own, the hold trim times the shift mode against the flat reference at each corner, and the top flow repairs setup to 40 ps at 1.0 GHz.
- `make check-reset_x` adds 192 starts from random two-state values with `rst_n` high for 0 to 6 cycles before it falls, the bench checks `disp_ready` exactly and times a second and a third `TMMA` and the `LOAD` and `STORE` behind them, and each of these fails on the RTL of 903006b (run record Port rules of the spine and the flat port reference).
- `make check-timing_classes`, `make check-store_pointer` and `make check-lane_views` run in `make signoff`, `make check-store-port-proof` has a bounded task past a store's first finish, and `make check-mutant-proofs` reads the survivors and controls from the derivative top's own sign-off run.

Every one of the eight configurations gave SIGNOFF PASS on main's build at commit 46f3894, with both tops laid out again from the mended spine and the lanes rebuilt with release 1.8's digests, and every own check that `make signoff` runs passed for both blocks at both grades there (run record Port rules of the spine and the flat port reference); `make check-store-port-proof` passed on the same tree, and `make check-mutant-proofs` fails, as below.
The release sequence (a clean checkout with an empty build folder running `make signoff`, both hand-offs, `make release` and `make digests`) has not run for release 1.9, so release 1.9 is not released, and the figures below come from the runs at 46f3894.

| target | limit | 32-register lane, 850 MHz / 1.0 GHz | 32-register top, or flat | 64-register lane | 64-register top, or flat | from |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, extracted | slack >= 0 | +181.2 / +105.2 ps | +167.2 / +34.2 ps (1.8: +190.0 / +55.2); flat +171.4 / +38.6 ps (1.8: +185.3 / +53.3) | +183.0 / +96.3 ps | +150.7 / +44.8 ps (1.8: +179.2 / +42.0); flat +166.3 / +46.4 ps (1.8: +178.6 / +45.1) | sign-off; `make check-flat_timing`, `make checks-1ghz` |
| hold at SS and FF | slack >= 0 | +43.2, +12.2 ps | +36.7, +12.0 ps; flat +25.5, +12.1 ps (1.8: flat +31.9, +0.3) | +52.8, +18.2 ps | +35.9, +12.3 ps; flat +24.0, +8.2 ps (1.8: flat +31.8, +8.0) | sign-off; `make check-flat_timing` |
| flat hold at FF, load data / store port | target 10 ps | | +24.9 / +15.1 ps (1.8: +0.3 / +16.5) | | +14.2 / +14.1 ps (1.8: +10.3 / +11.7) | `make check-timing_classes` |
| hold buffers | under 10% of cell area | 1.1% | 2.5% (1.8: 3.0%), flat 1.4% | 1.4% | 2.7% (1.8: 2.3%), flat 1.7% | `make check-hold_buffers` |
| power at TT on the workload | goals below | 11.00 / 12.85 mW | 49.14 / 57.43 mW (1.8: 49.02 / 57.30) | 14.96 / 17.51 mW | 65.75 / 76.97 mW (1.8: 65.18 / 76.31) | sign-off |
| skew in the `clk` domain | 100 ps | 31.6 ps | 46.9 ps; flat 94.3 ps (1.8: 88.7 ps) | 25.4 ps | 40.3 ps; flat 86.0 ps (1.8: 80.7 ps) | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps |  | flat 441.6 to 535.9 ps |  | flat 461.8 to 547.7 ps | `make check-clock_skew` |
| port skew | 50 ps at 1.0 GHz |  | 27.2 ps (1.8: 31.5) |  | 27.4 ps (1.8: 22.9) | sign-off |
| tap arrival spread at SS | 20 ps |  | 1.2 ps |  | 2.1 ps | `make check-tap_spread` |
| SLVT share | at most 35% of cells | 0.0% | 3.7%, flat 0.8% | 0.0% | 3.5%, flat 0.8% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load |  | 1.7% / 1.7% |  | 1.7% / 1.7% | `make check-idle_power`, `make checks-1ghz` |
| static IR drop, worse rail | 1% lane, 2% top | 0.17% / 0.20% | 0.86% / 1.00% | 0.16% / 0.19% | 1.43% / 1.67% | sign-off |
| DRC and router markers | none | 0 | 0 | 0 | 0 | sign-off |
| die area | goal 8,001 and 47,984 um2 (32 registers), 8,348 and 49,371 um2 (64) | 7,473.2 um2 | 43,770.4 um2 | 7,854.0 um2 | 46,828.4 um2 | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | 64 | 64 | bench workload |
| spare cells | 1 to 2% of the other standard cells | 1.99% of 18,130 | 1.78% of 19,065 | 1.76% of 18,713 | 1.79% of 20,648 | `make check-spares` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | 28, 17 | 30, 16 | 26, 20 | sign-off |

Of release 1.9's targets, these are met on those runs: at least +10 ps of flat hold at FF on the load data and the store port's paths and +5 ps on every other class in both modes, at least +100 ps of setup at 850 MHz at every level and flat, the derivative's 1.0 GHz setup, hold buffers, power within 1% of release 1.8, mutants and coverage.
Two are missed. The setup margin of 40 ps was the one attempt at the first after the mends, and none was made at the second.
The 32-register top's 1.0 GHz setup is +34.2 ps (flat +38.6 ps), 21.0 ps (14.7 ps) below release 1.8 against an allowance of 10 ps: with the flow's setup margin of 0 the mended top gave +27.1 ps, its worst paths running from `lsu_ld_valid` and `lsu_st_ready` through their hold delay, and the margin of 40 ps won 7.1 ps of it.
Flat `clk` skew is 94.3 ps and 86.0 ps against release 1.8's 88.7 and 80.7 ps: the lanes' banks, the earliest sinks, arrive 2.6 ps (derivative 6.0 ps) earlier than in release 1.8, with the lanes' taps 5.6 to 6.4 ps (2.2 to 4.4 ps) earlier than on the layouts of 19bb0b0, and the spine's latest registers 3.0 ps later (0.8 ps earlier), 5.0 ps (14.4 ps) after the lanes' latest flops, since the tree stage aims the spine's mean at the lanes' on estimated wires.
The derivative's netlist selects 81 bits of `lsu_st_data` through two gates or more, against the interface's rule of one gate after the registers (the design review, row P6); sign-off times them within the output budget, and the row stays open.

The survivors of the mutant draws are of the kinds of release 1.7, and the derivative top's draw has the same four survivors as release 1.8's.
`make check-mutant-proofs` reads the survivors and controls from the mutant report of the derivative top's sign-off run. On the draw of 46f3894, whose survivors are those of release 1.8, it proves 16 and 1 and leaves 13 and 7 undecided at its bound of 2,400 s, as on the draw of 19bb0b0. It refuses control 4 (at `axi_read_equal` in step 1) but no longer refuses control 3 (`rst_n` taken out of the handshake outputs' reset request), whose search refined its abstraction for four rounds without reaching a port and ran out of time in the fifth, so the check fails (run 65 minutes, `make check-mutant-proofs` at b5ac837 on main's build; run record Mutant proofs of the derivative's top).
The weaknesses of the reset-edge cases and the mutant proofs listed under release 1.7 in the release notes stay.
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
| `make timing-classes` | flat setup at SS and hold at FF by class of path in each mode, at both grades, from the sign-off runs' netlists and parasitics, against its own table of what each mode times (`check-timing_classes` in `make checks`) |
| `make check-store-port-proof` | the unbounded proof that the store engine equals release 1.7's at its ports from a reset, with a cover for each input rule and a late copy of the engine that the same proof must refuse, and a bounded task of one full-rate store past its finish; `check-store-port-proof-test` shows that task refusing an engine that finishes one move early (run record Store port proof of the three-entry engine) |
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
