# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 for 850 MHz and a 1.0 GHz grade from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.
A derivative for cores with 64 registers, `dittany_vrf_r64` with lanes `vrf_lane_r64` and 128 x 64 banks, is built from the same sources with `VARIANT=r64`.

<img src="doc/images/dittany_vrf_floorplan.png" width="200" alt="floorplan of the routed 32-register top: lane outlines with their banks, the spine's cells and clock wires, the south band"> <img src="doc/images/dittany_vrf_final.png" width="200" alt="routed 32-register top: four lane abstracts beside the spine, power straps, ports at the south edge"> <img src="doc/images/dittany_vrf_r64_floorplan.png" width="160" alt="floorplan of the routed 64-register top, taller and narrower"> <img src="doc/images/dittany_vrf_r64_final.png" width="160" alt="routed 64-register top">

The first two pictures are the 32-register top, the last two the derivative's top, each as a floorplan (drawn by `flow/floorplan_picture.tcl`: lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, each with its four banks on its outer edge, the spine's placed cells between them, its clock wires on M6 and M7, and the band of port registers along the south edge) and with every layer shown (drawn by `flow/picture.tcl`, mostly the M8 and M9 power straps).

## Status

Release 1.8 is in progress at commit 364a72b, and release 1.7 remains the released design until the sequence below has passed at one commit.
Release 1.8 restructures the store port for margin at 1.0 GHz, with the function, the outlines, the pin tables and every limit of release 1.7, and the bench of release 1.7 locked.
The store engine keeps its beats in three entries and shows the entry of the beat moved last through one AND-OR gate per bit, so `lsu_st_ready` reaches 64 D pins and no clock gate, and no kit cell other than the clock-gate wrapper's latch is instantiated in the RTL (the Dittany-VRF plan, section The store port of release 1.8).
An unbounded proof shows the store engine equal to release 1.7's at its ports from a reset (`make check-store-port-proof`).
The functional modes time only the hold of the scan ports, which carry no data there (the Dittany-VRF interface, section Scan), and row K1 of the design review closes.
On the layouts of 364a72b the 1.0 GHz tops give +55.2 ps (32 registers) and +42.0 ps (64 registers) of setup in the sign-off command's `--only slack,clocks,electrical` runs, against +17.4 and +14.4 ps in release 1.7.
A clean checkout of 364a72b with an empty build folder runs `make signoff`, `make handoff` for both blocks, `make release` and `make digests`; until that sequence has passed, no configuration of release 1.8 is signed off, and the table below gives release 1.7.
The design review's rows M1 to M4 and N1 to N11 give the faults found in release 1.8 and what covers them.

Release 1.7 closes every handshake port of a clock domain at the edge at which its reset is first sampled low (edge A), so that no port takes a transfer while the logic behind it is in reset, and it closes the bench's open items of release 1.6, with the outlines, the pin tables, the flow and every limit of release 1.6 (the Dittany-VRF release notes).
The reset logic is stated in the Dittany-VRF interface (section Resets) and the Dittany-VRF plan (section Reset distribution), and rows K5 and L1 to L10 of the design review give the faults and the tests that cover them.

The release runs (`signoff run --release`) of all eight configurations at commit 3abaf1c give SIGNOFF PASS at the release bars, the record check included, so release 1.7 replaces release 1.6 (commit e46b562).

A clean checkout of commit 70df1fd with an empty build folder ran `make signoff`.
The lanes of both blocks and both tops gave SIGNOFF PASS at both grades, and every own check of the derivative passed, but the 32-register block's flat timing check failed on one path (hold -0.1 ps at SS from `rst_n` to `cmpl_valid`), which also failed its clock skew and tap spread checks, since they read the same run.
Commit 3abaf1c puts one delay cell ahead of that pin in the top's eco stage and changes no other layout: the derivative's top, rebuilt at a later commit with the flow of 3abaf1c, has the digests of the 70df1fd layout, and the lanes' digests equal release 1.6's.
In the same checkout the derivative's block then ran `make VARIANT=r64 signoff-block`, still at 70df1fd, and every own check of the derivative passed; the checkout was then moved to 3abaf1c, where the 32-register top's two configurations passed again, with every own check of the 32-register block, followed by `make handoff` for both blocks, `make release` and `make digests`.
The eight configurations were therefore signed off by the runs of one checkout over two commits, not by one run of `make signoff` (run record Sign-off runs of release 1.7).
Figures are from those runs: the lanes' and the derivative top's at 70df1fd, the 32-register top's at 3abaf1c.

| target | limit | 32-register lane, 850 MHz / 1.0 GHz | 32-register top, or flat | 64-register lane | 64-register top, or flat | from |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, extracted | slack >= 0 | +184.3 / +108.3 ps | +117.1 / +17.4 ps (1.6: +106.4 / +3.1); flat +117.8 / +29.8 ps | +183.7 / +94.5 ps | +102.4 / +14.4 ps (1.6: +121.8 / +19.3); flat +111.9 / +23.9 ps | sign-off; `make check-flat_timing`, `make checks-1ghz` |
| hold at SS and FF | slack >= 0 | +42.3, +12.7 ps | +36.6, +12.6 ps; flat +10.4, +5.8 ps (1.6: flat +11.5 at FF) | +53.7, +18.1 ps | +35.0, +11.3 ps; flat +18.3, +5.0 ps (1.6: flat +10.1 at FF) | sign-off; `make check-flat_timing` |
| hold buffers | under 10% of cell area | 1.1% | 4.4% (1.6: 3.0%), flat 1.7% | 1.5% | 3.3% (1.6: 3.4%), flat 1.8% | `make check-hold_buffers` |
| power at TT on the workload | goals below | 10.99 / 12.83 mW | 48.65 / 56.86 mW | 14.97 / 17.52 mW (1.6: 16.05 / 18.79, on a workload that reached addresses 0 to 47) | 65.34 / 76.49 mW (1.6: 69.33 / 81.19) | sign-off |
| skew in the `clk` domain | 100 ps | 32.8 ps | 29.1 ps; flat 95.5 ps (1.6: 92.3 ps) | 28.8 ps | 37.4 ps; flat 85.2 ps (1.6: 71.3 ps) | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps |  | flat 433.9 to 529.5 ps |  | flat 463.8 to 549.0 ps | `make check-clock_skew` |
| port skew | 50 ps at 1.0 GHz |  | 21.0 ps |  | 18.0 ps | sign-off |
| tap arrival spread at SS | 20 ps |  | 0.6 ps |  | 2.0 ps | `make check-tap_spread` |
| SLVT share | at most 35% of cells | 0.1% | 5.2%, flat 1.2% | 0.1% | 6.7%, flat 1.4% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load |  | 2.2% / 2.2% |  | 2.4% / 2.4% | `make check-idle_power`, `make checks-1ghz` |
| static IR drop, worse rail | 1% lane, 2% top | 0.17% / 0.20% | 0.86% / 1.00% | 0.16% / 0.19% | 1.43% / 1.68% | sign-off |
| DRC and router markers | none | 0 | 0 | 0 | 0 | sign-off |
| die area | goal 8,001 and 47,984 um2 (32 registers), 8,348 and 49,371 um2 (64) | 7,473.2 um2 | 43,770.4 um2 | 7,854.0 um2 | 46,828.4 um2 | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | 64 | 64 | bench workload |
| spare cells | 1 to 2% of the other standard cells | 1.98% of 18,157 | 1.72% of 19,716 | 1.76% of 18,763 | 1.88% of 19,732 | `make check-spares` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | 28, 17 | 30, 16 | 26, 20 | sign-off |

The derivative's workload now writes and reads every address of every bank, so its power figures measure a different stream from those of release 1.6; the 32-register block's stream is unchanged.
The flat `clk` skew of the 32-register block is 95.5 ps of its 100 ps, the highest of any release, and flat hold at FF fell to +5.8 ps and +5.0 ps from +11.5 ps and +10.1 ps, from the paths of `lsu_st_ready` and `lsu_ld_data` with their zero minimum input delay.
The 32-register top's hold buffers rose from 3.0% to 4.4% of its cell area.
Setup at 1.0 GHz rose at the 32-register top from +3.1 ps to +17.4 ps, since `lsu_st_ready` now reaches the store port's clock gate through one kit cell (run record Layout of release 1.7), and fell at the derivative's from +19.3 ps to +14.4 ps.

Of the derivative top's surviving mutants, the 1.7 draw's 16 (1.6's 15) is proved to change no port from a free start and mutant 1 from a first reset, on the sign-off's own mutated model; 12 (1.6's 13) and the new survivor 6 stay undecided at the proof's bound and remain survivors, and a control that the bench catches was not refused either, so the proof set-up can miss a mutant (run record Mutant proofs of the derivative's top).
The level-2 adder's positions 3 to 18 have a directed case in every cell at both register counts, and position 2 is proved to take no part in the sum (run record Second-level adder cases at positions 2 to 18).
The derivative's workload reaches every address 0 to 127 of every bank and still runs at 64 cycles a tile (run record Derivative's workload over all 64 registers); the 32-register block's workload reaches addresses 0 to 47 of each bank, as before, and no target asks for more.
Row K1 of the design review (the lane scan pins' functional budgets in the integration notes) stays open.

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
