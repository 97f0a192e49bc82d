# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 for 850 MHz and a 1.0 GHz grade from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.
A derivative for cores with 64 registers, `dittany_vrf_r64` with lanes `vrf_lane_r64` and 128 x 64 banks, is built from the same sources with `VARIANT=r64`.

<img src="doc/images/dittany_vrf_floorplan.png" width="200" alt="floorplan of the routed 32-register top: lane outlines with their banks, the spine's cells and clock wires, the south band"> <img src="doc/images/dittany_vrf_final.png" width="200" alt="routed 32-register top: four lane abstracts beside the spine, power straps, ports at the south edge"> <img src="doc/images/dittany_vrf_r64_floorplan.png" width="160" alt="floorplan of the routed 64-register top, taller and narrower"> <img src="doc/images/dittany_vrf_r64_final.png" width="160" alt="routed 64-register top">

The first two pictures are the 32-register top, the last two the derivative's top, each as a floorplan (drawn by `flow/floorplan_picture.tcl`: lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, each with its four banks on its outer edge, the spine's placed cells between them, its clock wires on M6 and M7, and the band of port registers along the south edge) and with every layer shown (drawn by `flow/picture.tcl`, mostly the M8 and M9 power straps).

## Status

Release 1.8 (commit 364a72b) is the released design.
Release 1.9 closes the hand-off items that release 1.8 left open, with the function, the outlines, the pin tables, every limit and the lanes' layouts of release 1.8, and with the bench of release 1.7 locked (the Dittany-VRF plan, section Hold at the load port, and the design review, rows P1 to P6).

- The load data bits are repaired to a hold target of their own, set from the losses measured on the 1.8 layouts (run record Load port hold and the trim's shift mode in release 1.9), and the hold trim times the shift mode against the flat reference at each corner.
- `make check-timing_classes` holds its own table of what each mode times, gives `lsu_st_ready`, the load data, `lsu_ld_valid`, `rst_n` and `scan_in` a class each, and runs in `make signoff` at both grades.
- `make check-store_pointer` finds the 48 registers of the store port's pointer in 16 copies on each final top netlist, each driving only its own slice's selects, its own next-state logic and a scan input.
- The lane views are written from constraints of their own without the scan false path (byte for byte equal to the 1.8 views), and `make check-lane_views` finds setup and hold arcs on every `scan_in` pin of each view.
- `make check-store-port-proof` gains a bounded task past a store's first finish, which refuses the engine whose finish comes one move early (`check-store-port-proof-test`).
- `make check-mutant-proofs` reads the survivors and controls from the derivative top's own sign-off run, and the control that release 1.7's set-up could not refuse is now refused.

Every one of the eight configurations gave SIGNOFF PASS on main's build, on the layouts of commit 19bb0b0 (the flow as of 8e53997), and every own check of both blocks passed at both grades there (run record Sign-off runs before release 1.9).
The release sequence (a clean checkout with an empty build folder running `make signoff`, both hand-offs, `make release` and `make digests`) has not yet run for release 1.9, so release 1.9 is not released, and the figures below come from the runs on main's build.

| target | limit | 32-register lane, 850 MHz / 1.0 GHz | 32-register top, or flat | 64-register lane | 64-register top, or flat | from |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, extracted | slack >= 0 | +181.2 / +105.2 ps | +189.9 / +48.3 ps (1.8: +190.0 / +55.2); flat +185.8 / +47.9 ps (1.8: +185.3 / +53.3) | +183.0 / +96.3 ps | +181.2 / +41.1 ps (1.8: +179.2 / +42.0); flat +180.8 / +44.3 ps (1.8: +178.6 / +45.1) | sign-off; `make check-flat_timing`, `make checks-1ghz` |
| hold at SS and FF | slack >= 0 | +43.2, +12.2 ps | +42.2, +10.5 ps; flat +39.0, +7.7 ps (1.8: flat +31.9, +0.3) | +52.8, +18.2 ps | +35.7, +11.3 ps; flat +30.3, +8.9 ps (1.8: flat +31.8, +8.0) | sign-off; `make check-flat_timing` |
| flat hold at FF, load data / store port | target 10 ps | | +13.1 / +16.8 ps (1.8: +0.3 / +16.5) | | +16.2 / +10.6 ps (1.8: +10.3 / +11.7) | `make check-timing_classes` |
| hold buffers | under 10% of cell area | 1.1% | 3.2% (1.8: 3.0%), flat 1.5% | 1.4% | 2.4% (1.8: 2.3%), flat 1.6% | `make check-hold_buffers` |
| power at TT on the workload | goals below | 10.99 / 12.84 mW | 49.02 / 57.29 mW (1.8: 49.02 / 57.30) | 14.96 / 17.50 mW | 65.18 / 76.31 mW (1.8: the same) | sign-off |
| skew in the `clk` domain | 100 ps | 31.6 ps | 43.2 ps; flat 88.6 ps (1.8: 88.7 ps) | 25.4 ps | 37.0 ps; flat 80.8 ps (1.8: 80.7 ps) | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps |  | flat 448.0 to 536.6 ps |  | flat 465.9 to 546.7 ps | `make check-clock_skew` |
| port skew | 50 ps at 1.0 GHz |  | 32.0 ps (1.8: 31.5) |  | 23.0 ps (1.8: 22.9) | sign-off |
| tap arrival spread at SS | 20 ps |  | 0.4 ps |  | 0.3 ps | `make check-tap_spread` |
| SLVT share | at most 35% of cells | 0.0% | 4.2%, flat 0.9% | 0.0% | 2.6%, flat 0.6% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load |  | 1.8% / 1.8% |  | 1.7% / 1.7% | `make check-idle_power`, `make checks-1ghz` |
| static IR drop, worse rail | 1% lane, 2% top | 0.17% / 0.20% | 0.86% / 1.00% | 0.16% / 0.19% | 1.43% / 1.67% | sign-off |
| DRC and router markers | none | 0 | 0 | 0 | 0 | sign-off |
| die area | goal 8,001 and 47,984 um2 (32 registers), 8,348 and 49,371 um2 (64) | 7,473.2 um2 | 43,770.4 um2 | 7,854.0 um2 | 46,828.4 um2 | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | 64 | 64 | bench workload |
| spare cells | 1 to 2% of the other standard cells | 1.99% of 18,130 | 1.75% of 19,433 | 1.76% of 18,713 | 1.82% of 20,380 | `make check-spares` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | 28, 17 | 30, 16 | 26, 20 | sign-off |

Of release 1.9's targets, these are met on those runs: at least +10 ps of flat hold at FF on the load data and the store port's paths, +5 ps on every other class in both modes, 1.0 GHz setup of at least +30 ps and no more than 10 ps below release 1.8 at each top and flat, hold buffers, power, mutants and coverage.
The 32-register top's 1.0 GHz setup fell by 6.9 ps (flat 5.4 ps), because the load data bits' hold delay costs setup, which the plan had taken as free (their flat setup went from +76.6 to +47.9 ps), and these bits are now its worst path.
Flat `clk` skew of the derivative is 80.8 ps against release 1.8's 80.7 ps (80.77 against 80.72 ps before rounding), so the target of at most release 1.8's is missed by 0.05 ps: the whole tree arrives 1.8 ps earlier than in 1.8, the lanes' banks (the earliest sinks) slightly more than the spine's latest registers; no attempt was made to win it back.
The derivative's netlist selects `lsu_st_data[32]` to `[47]` through two gates a bit, against the interface's rule of one gate after the registers, which the new store pointer check found (the design review, row P6); it is timed by sign-off within the output budget and stays open.
The port skew of the 32-register top is 32.0 of 50 ps, since the registers that `lsu_st_ready` reaches are clocked 35 ps ahead of the spine's mean; the derivative's store control gate still gets no lead.

The survivors of the mutant draws are of the kinds of release 1.7.
`make check-mutant-proofs` reads the survivors and controls from the mutant report of the derivative top's sign-off run. On the 1.8 draw, and on main's build, whose draw has the same survivors, it proves 16 and 1, leaves 13 and 7 undecided at its bound of 2,400 s (13 at frame 13 of its fifth round, 7 in its sixth round; 5,400 s did not close them either), and refuses both controls, so the check fails (run record Mutant proofs of the derivative's top, section Release 1.8 draw, and run record Sign-off runs before release 1.9).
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
