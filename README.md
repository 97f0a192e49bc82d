# Dittany-VRF

Dittany-VRF is the tile-storage vector register file and outer-product unit of one core of a 96-core server processor.
It holds 32 vector registers of 2,048 bits and executes tile instructions that multiply two 16 x 16 INT8 tiles and accumulate into a 16 x 16 INT32 tile, one instruction every 64 cycles.
It is built in ASAP7 at 850 MHz from four mirrored lane partitions (`vrf_lane`, each with four 64 x 64 register file banks and a 4 x 4 multiply-accumulate array) and a top level (`dittany_vrf`) whose own logic is the spine.

<img src="doc/images/dittany_vrf_floorplan.png" width="240" alt="floorplan of the routed top level: lane outlines with their banks, the spine's cells and clock wires, the south band"> <img src="doc/images/dittany_vrf_final.png" width="240" alt="routed top level: four lane abstracts beside the spine, power straps, ports at the south edge">

The left picture is the floorplan of the routed top level (drawn by `flow/floorplan_picture.tcl`): lanes 0 and 1 on the left and the mirrored lanes 2 and 3 on the right, each with its four banks on its outer edge, the spine's placed cells between them, its clock wires on M6 and M7 with the H-tree's branches to the lane pins, and the band of port registers along the south edge.
The right picture is the same layout with every layer shown (drawn by `flow/picture.tcl`), mostly the M8 and M9 power straps.

## Status

Release 1.3 remains the released design, built from commit d6c5343 (doc/release.rst).
Main is working toward release 1.4, which rebuilds both levels from RTL for a 1.0 GHz grade and signs the one layout of each level off twice, against the specification's 850 MHz limits and against the grade's limits (`signoff/vrf_lane_1ghz.toml`, `signoff/dittany_vrf_1ghz.toml`).
The function is that of release 1.3: its RTL change is folded into rtl/, its bench is the locked bench in tb/, and its four new registers are scan flops like every other.
The 1.3 change in metal, its configuration and its patch list are retired; releases 1.0 (commit 527d03a), 1.1 (commit e485b42), 1.2 (commit 38f0067) and 1.3 (commit d6c5343) remain rebuildable from their commits.
No layout of release 1.4 is signed off yet, and the figures below are those of release 1.3, from the runs of commit d6c5343.

| target | limit | lane | top, or flat where stated | from |
|---|---|---|---|---|
| power at TT on the workload | goal 16.0 mW lane, 70.0 mW top | 10.8 mW | 48.2 mW | sign-off |
| setup at SS, 5% OCV, extracted | slack >= 0 | +145.1 ps | +67.1 ps; flat +71.8 ps | sign-off; `make check-flat_timing` |
| hold at SS and FF | slack >= 0 | +34.3 ps SS, +9.8 ps FF | +36.4 ps SS, +11.1 ps FF; flat +34.5 ps SS, +6.8 ps FF | sign-off; `make check-flat_timing` |
| flat timing in the shift mode | slack >= 0 | | setup +7485.8 ps, hold +34.5 ps SS, +6.8 ps FF; `scan_en` hold +31.1 ps FF | `make check-flat_timing` |
| skew in the `clk` domain | 100 ps | 21.5 ps | 28.1 ps at the top's registers; flat 80.4 ps (`axi_clk` 7.1 ps) | sign-off; `make check-clock_skew` |
| insertion delay | 595 ps | | flat 422.4 to 502.8 ps | `make check-clock_skew` |
| tap arrival spread at SS | 20 ps | | 1.1 ps | `make check-tap_spread` |
| hold buffers | under 10% of cell area | 3.5% | 7.1%, flat 4.1% | `make check-hold_buffers` |
| SLVT share | at most 35% of cells | 0.1% | 1.3%, flat 0.4% | `make check-slvt_share` |
| idle power at TT, H-tree included | at most 15% of full load | | 2.8% | `make check-idle_power` |
| lane utilization at the start | 54% | 54.4% with taps | | `make check-floorplan-lane` |
| channels between partitions | at most 12 um | | 9.72 um | `make check-floorplan-top` |
| static IR drop | 1% lane, 2% top | 0.17% VDD, 0.13% VSS | 0.79% VDD, 0.84% VSS | sign-off |
| DRC | no marker beyond stock | 0 | 0 | sign-off |
| die area | 8,001 um2 lane, 47,984 um2 top | 7,077.8 um2 | 43,770.4 um2 | sign-off |
| sustained rate | 64 cycles per tile | 64 | 64 | bench workload |
| spare cells | 1 to 2% of the other standard cells | 270 and 27 ties, 1.57% of 17,242 | 340 and 34 ties, 1.75% of 19,445; 27 taken, 313 free | `make check-spares` |
| change in metal alone | no cell added, removed, resized or moved; layers below M1 as in 1.2 | 1.2 digests | 352,968 components and 18 layers below M1 equal | sign-off, frozen; `make check-base_layers`, `make check-base_digests` |

runs/index.rst lists every run, and runs/mutants.rst the mutants that survive and why; `make check-bound_checks` runs the checks bound into the RTL for them.
`make check-bank_gate` proves the gated bank equal to the ungated one on the register file model.
Power and drop figures are estimates, because the banks have a typical view only and count at the 1.2 mW each that the specification gives, on top of what their view states.
The bank ports are clocked about 50 ps ahead of the flops for their input hold, and they set the flat skew.
The top's hold buffers are 7.1% of its cell area, because its spine tree follows the lanes' latest register (runs/bank-clock-gates.rst).
The four flops that release 1.3 adds are plain flops outside the scan chains, so scan does not test them or their logic, and the shift mode leaves `STATUS.ERROR` arbitrary until `rst_n`.
The router moved the wires of 866 of the top's 20,465 nets in release 1.3, the 54 that the change touches and neighbours in its search windows (runs/metal-change-1-3.rst).
The spare cells serve no function until a change connects them, against the requirements' rule that every cell serves the function (doc/design_review.rst, row B5).
The DRC deck checks a sample of windows: 36 of the lane's 78 and 90 of the top's 448.
The static drop at the top holds for the block placed on the core's bump array at the phase given in doc/integration.rst.

![the release 1.3 change in the south band: the changed nets over the cells, with the branch out to spare set 0_1 at the left](doc/images/dittany_vrf_1_3_change.png)

## Use

The project needs the installed tools named in tools/README.rst (synthesis, place and route, simulation, equivalence), OpenROAD, KLayout, Verilator and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the CI checks: lock of all four configurations; design, bench, coverage and mutants of both levels at 850 MHz; the lane flow through placement, the floorplan check, equivalence, the early sign-off checks of both grades and the proof of the gated bank |
| `make final-lane`, `make final-top` | build one level to GDS for the 1.0 GHz grade, with its views or its flat GDS; the top reads the routed lane's views |
| `make signoff` | rebuild both levels to GDS, run the whole sign-off of the lane and then of the top at both grades, and the own checks at both grades |
| `make checks`, `make checks-1ghz`, `make checks-test` | the own checks of the targets that sign-off does not measure at 850 MHz, those that depend on the period again at 1.0 GHz, and the runs that show each refusing a bad input |
| `make release` | the release runs of all four configurations at the sign-off command's release bars, after `make signoff` and `make handoff` |
| `make handoff` | the hand-off views in build/handoff/, each read back by the tool that uses it (doc/integration.rst) |
| `make pictures` | the layout and floorplan pictures in doc/images/ from the final layouts |
| `make digests` | content digests of both levels' final DEF and GDS, time stamps left out |
| `make hold-buffer-classes` | the lane's hold buffers by the endpoint class that they serve |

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
