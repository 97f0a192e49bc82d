Testbench for release 1.5
=========================

The testbench and the reference model build for either block from the same sources.
With the define ``VRF_R64`` the bench instantiates ``dittany_vrf_r64`` as ``dut`` and the model has 64 registers and 16 accumulator groups, and without it the bench instantiates ``dittany_vrf`` with 32 registers and 8 groups, as in release 1.4.
The derivative's designs give the bench ``"defines": ["VRF_R64"]``, and the sign-off command takes that form: its bench build for ``signoff/vrf_lane_r64.toml`` carries ``-DVRF_R64`` and compiles ``rtl/dittany_vrf_r64.sv``, so the designs were left as they are.
The bench still has twelve runs, sets no parameter of the design and reaches nothing inside it.

The records below come from branch ``r64-bench`` at commit ef1bf01, which contains the derivative's RTL from branch ``r64-rtl`` at commit 717f186.

Register fields in the bench
----------------------------

The model keeps each register field as six bits, the word's high bit (29, 28 or 27) on top of the five field bits, and reads the register number through the block's own count, so a field of 37 is v37 on the derivative and v5 on the 32-register block.
Refusals, group membership, the register effects and the expected store beats are all taken from that number.

On the 32-register block the high bit of a field below v32 is filled from the same random bits that release 1.4 put into bits 29 to 27, and unused fields and bits 63 to 30 are drawn as before.
A scratch build of the release 1.4 bench and of this bench at commit e2aee2a, each printing every instruction word taken together with its edge, gave the same words at the same edges in all twelve runs on the 32-register block.
The later commits leave the 32-register build's stimulus and watchdog limits as they were, and at commit ef1bf01 every run takes as many cycles as at release 1.4, apart from the two runs below.
The isa run has 114 words more at its end, the 82 cases below and a store of every register after them, and the counters run ends with five more reads.
On the derivative the high bit of a field in use is the register's bit 5, while unused fields stay random over all six bits.

Directed cases
--------------

The isa run ends with 82 words whose fields are given exactly, bits 29 to 27 included, at both counts.
For every word the bench holds a typed refusal for each block and fails when the model disagrees, so that a fault in the model's decode shows beside a fault in the RTL.
The stores that follow each group of words check the register effects against the model.
On the 32-register block 17 of the 82 words are refused and on the derivative 10.

.. list-table::
   :header-rows: 1

   * - case
     - fields (vr, va, vb)
     - ``dittany_vrf``
     - ``dittany_vrf_r64``
   * - ends of the file
     - ``LOAD`` and ``STORE`` of 31, 0, 32 and 63
     - 32 names v0 and 63 names v31
     - four registers
   * - group 28, operands in the upper half
     - ``TMMA`` 28, 62, 63
     - refused (va is v30)
     - runs
   * - group 60
     - ``TMMA.T`` 60, 10, 11; ``TMMA.T`` 60, 28, 29
     - group 28; the second is refused
     - group 60; both run
   * - bit 27 alone on ``LOAD`` and ``STORE``
     - ``LOAD`` 37; ``STORE`` 37
     - v5
     - v37
   * - bit 28 or 29 alone on ``LOAD`` and ``STORE``
     - high bit in the unused va or vb
     - as with the bit clear
     - as with the bit clear
   * - bit 28 alone on ``TMMA`` and ``TMMA.T``
     - 4, 37, 20; 0, 53, 22
     - the first refused, the second reads v21
     - both run and read v37 and v53
   * - bit 29 alone on ``TMMA`` and ``TMMA.T``
     - 8, 20, 41; 12, 21, 46; 0, 23, 56
     - the first two refused
     - all run
   * - bit 27 alone on ``TMMA`` and ``TMMA.T``
     - 36, 4, 22; 36, 20, 21; 40, 22, 23
     - the first refused, the others on groups 4 and 8
     - all run, on groups 36 and 40
   * - vd not a multiple of 4
     - 33, 8, 9; 62, 8, 9
     - refused
     - refused
   * - va or vb in vd to vd + 3, with high bits
     - 36, 38, 8; 60, 8, 63; 44, 20, 47; 48, 48, 49; 60, 61, 8
     - refused
     - refused
   * - unknown opcode with high bits
     - opcodes 4, 9 and 15
     - refused
     - refused
   * - hazards on upper registers
     - ``LOAD`` 41 with its beats held 24 cycles, then ``STORE`` 41; ``TMMA`` 60, 48, 49, then ``LOAD`` 48; ``LOAD`` 5 held, then ``STORE`` 37
     - conflicts on v9, v16 and v5
     - conflicts on v41 and v48, none between v5 and v37

``VREG_COUNT`` at 0x00C is checked on every read of it: 64 on the derivative and zero on the 32-register block.
The counters run reads it among the addresses that ignore writes, before and after writing them, and ends with reads of 0x40C, 0x80C and 0xC0C, which must read zero, and of ``ID``, which reads 0x44560204 on both.
The reset_traffic and random runs poll it too, and the status run reads it after writing it.

On the derivative the counters run adds a case to its conflict-free stall check: a ``LOAD`` of v20 holds its beats for 60 cycles while a ``STORE`` of v52 and a ``TMMA.T`` that reads v52 and v53 issue behind it, and ``STALL_COUNT`` must stay at zero.
The derivative also runs the group of every odd tile case and the operands of cases 2, 3, 6, 7 and so on in its upper half, and its random runs draw registers, groups and refused words over all 64 registers.
The workload is the same at both counts and measures 64 cycles a tile (``FIGURE cycles_per_tile 64.00``) on both.

Changes by hunk
---------------

The lines are those of release 1.4 (``git diff 0b6c120 -- tb tests/cases``).
Where a range or limit is written with ``REGISTERS`` or ``GROUPS``, the 32-register build computes the 1.4 value.

.. list-table:: tb/dittany_vrf_tb.sv
   :header-rows: 1

   * - hunk
     - change
     - reason
     - check added or kept
   * - 69
     - ``dut`` is ``dittany_vrf_r64`` under ``VRF_R64``
     - one bench for both blocks
     - every check, on the derivative too
   * - 271
     - name ``ADDR_VREG_COUNT``
     - 0x00C is a register on the derivative
     - used by the ``VREG_COUNT`` check
   * - 320
     - six-bit fields; a field below v32 on the 32-register block takes its high bit from the random filler, which fills bits 63 to 30 alone; ``exact`` gives the fields as written
     - the encoder now places bits 29 to 27 from the fields
     - keeps the random bits 29 to 27 of every 1.4 word on the 32-register block; allows the directed words
   * - 343, 358
     - unused va and vb of ``LOAD`` and ``STORE`` drawn over the block's registers
     - the derivative's unused fields are six bits
     - keeps unused fields random on both
   * - 381
     - ``raw`` passes ``exact``
     - directed words
     - the register field cases
   * - 391, 410
     - refused words, hot registers and random groups drawn over the block's registers and groups
     - random runs over the whole file
     - random refusals and hazards in the derivative's upper half; same draws on 32 registers
   * - 437
     - watchdog is ``max_cycles`` times the register count over 32
     - the derivative's reset_traffic run takes 12,976 cycles against a limit of 12,000, because most runs load and store back the whole file
     - keeps every 1.4 limit on 32 registers
   * - 661
     - store beats expected from ``register_of(vr)``
     - fields carry a high bit
     - keeps the store data check
   * - 961
     - ``VREG_COUNT`` read checked against 64 or zero
     - the derivative's register
     - adds 64 on the derivative; keeps zero on 32 registers, formerly the unlisted-address check
   * - 1055
     - ``load_all`` and ``check_registers`` cover the block's registers by default
     - whole-file loads and checks on the derivative
     - the store-back of every register at the end of most runs, over 64 registers
   * - 1084, 1779
     - 0x00C by name in the poll and status lists
     - same address
     - kept
   * - 1170
     - unknown opcodes with fields over the block's registers
     - as above
     - kept
   * - 1193
     - ``test_register_fields`` at the end of the isa run, with ``field_word`` and ``field_stores``; watchdog raised by 6,000 cycles for it
     - the register field cases
     - the directed cases above
   * - 1248
     - odd tile cases in the upper group, operands of every other pair in the upper half, on the derivative
     - the multiply path from bank addresses 64 to 127
     - every tile case at both counts
   * - 1605
     - ``check_registers(8, 31)`` to the end of the file; list ``unlisted`` renamed ``unwritable`` with 0x00C by name
     - 0x00C is read only on the derivative, not unlisted
     - same addresses, reads and writes
   * - 1683
     - the v52 stall case on the derivative
     - a scoreboard that also stalls on the register 32 away
     - ``STALL_COUNT`` zero with upper registers in flight
   * - 1731 (end of counters)
     - reads of 0x00C, 0x40C, 0x80C, 0xC0C and ``ID``
     - 12-bit decode of ``VREG_COUNT``
     - added
   * - 1731 (``refuse_kind``)
     - groups and fields over the block's range
     - as above
     - kept
   * - 2151
     - the register and group searches after a reset cover the block's registers
     - as above
     - kept
   * - 2198
     - the final random store over the block's registers
     - as above
     - kept

.. list-table:: tb/vrf_model.sv
   :header-rows: 1

   * - hunk
     - change
     - reason
     - check added or kept
   * - 1
     - ``REGISTERS`` from ``VRF_R64``, ``GROUPS``
     - the register count of the build
     - the model at both counts
   * - 18
     - ``VREG_COUNT_VALUE``; six-bit fields in ``instr_t``; ``encode`` places bits 29 to 27 from the fields; ``register_of``; ``in_group``, ``refused`` and ``describe`` on register numbers
     - the derivative's fields, and the 32-register block's high bits ignored
     - refusals judged over the block's own registers
   * - 132, 198
     - ``execute`` and ``discard_all`` through ``register_of``
     - as above
     - kept

``tests/cases/bound_bank_ports_on_free_clock.patch`` was changed on branch ``r64-rtl`` (commit 89b0b6a) to follow the lane's bank instance, which now takes ``REGISTERS``.
It is the input of ``make check-bound_checks-test``, not of the bench, and ``tests/cases/tile_cases.svh`` is unchanged.

Runs
----

Each run used ``-j 4``, at commit ef1bf01.
The 32-register runs used ``signoff/vrf_lane.toml`` and ``signoff/dittany_vrf.toml`` with ``-D lane_model=rtl/vrf_lane.sv``, into ``build/signoff/lane32``, ``top32``, ``lane32_mutants`` and ``top32_mutants``, and the derivative's used ``signoff/vrf_lane_r64.toml``, into ``lane64`` and ``lane64_mutants``.

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - coverage, lines and branches
     - mutants, all
     - mutants, control
     - simulation, twelve runs
   * - lane, release 1.4
     - 12 of 12
     - 100%, 100%
     - 29 of 30
     - 18 of 20
     -
   * - lane, 32 registers
     - 12 of 12
     - 100% (117), 100% (41)
     - 29 of 30
     - 18 of 20
     - 2.0 s
   * - top, release 1.4
     - 12 of 12
     - 100%, 100%
     - 27 of 30
     - 17 of 20
     -
   * - top, 32 registers
     - 12 of 12
     - 100% (602), 100% (247)
     - 27 of 30
     - 17 of 20
     - 2.1 s
   * - lane, 64 registers
     - 12 of 12
     - 100% (117), 100% (41)
     - 30 of 30
     - 16 of 20
     - 2.9 s

Every run prints ``FIGURE cycles_per_tile 64.00`` in its workload run.
The derivative's runs take 3,789 (counters) to 12,976 (reset_traffic) cycles, against 2,371 to 11,184 on the 32-register block.
``make check-bound_checks`` passes on the 32-register block with this bench, ``make check-bound_checks-test`` refuses all three of its patches, and the same bench built with ``VRF_R64`` ran its workload run in the simulator with the derivative's file lists and the bound checks, and passed.

The derivative's design check fails on one item, because ``designs/vrf_lane_r64.json`` names ``flow/vrf_lane_r64/config.tcl``, which this branch does not have::

   FAIL  design       13 of 14 items passed, 5 s
           fail files: 1 named files do not exist: flow/vrf_lane_r64/config.tcl

Bench, coverage and mutants ran regardless.
The top configuration ``signoff/dittany_vrf_r64.toml`` cannot run yet, because its bump file does not exist (``SIGNOFF ERROR: signoff/dittany_vrf_r64.bumps.toml: [Errno 2] No such file or directory``).

Inputs that must fail
---------------------

Each new check was run once against a scratch copy of the tree with one change, through the sign-off command's bench check, and none of these copies was committed.
The 32-register copies were taken at commit e2aee2a and the derivative's at commit fbe0511.

.. list-table::
   :header-rows: 1

   * - change in the copy
     - configuration
     - runs that failed
     - first error
   * - ``VREG_COUNT`` reads 64 on the 32-register block
     - lane, 32
     - 5 of 12
     - ``VREG_COUNT read 00000040, expected 00000000``
   * - typed refusal of ``TMMA`` 4, 37, 20 set to legal on 32 registers
     - lane, 32
     - isa
     - ``TMMA v4,v5,v20 (tag 138) with fields 4, 37, 20: the model gives refusal 1, the case 0``
   * - model judges groups on the six-bit fields on 32 registers
     - lane, 32
     - 8 of 12
     - ``TMMA v8,v20,v9 (tag 51) completed with error flag 1, expected 0``
   * - decode ignores bit 28 on the derivative
     - lane, 64
     - 9 of 12
     - ``TMMA v28,v62,v63 (tag 184) completed with error flag 1, expected 0`` (isa)
   * - ``VREG_COUNT`` reads 32
     - lane, 64
     - 5 of 12
     - ``VREG_COUNT read 00000020, expected 00000040``
   * - ``VREG_COUNT`` decoded from address bits 9 to 0
     - lane, 64
     - counters
     - ``unlisted address 40c read 00000040, expected 0``
   * - scoreboard masks drop registers 32 to 63
     - lane, 64
     - isa, tiles, reset_traffic
     - ``STORE v28 (tag 187) beat 0: first difference at byte 0: expected 37, seen 0c`` (isa)
   * - scoreboard masks folded onto 32 registers
     - lane, 64
     - 6 of 12
     - the scoreboard's own assertion ``tmma_write_unread``
   * - the head also conflicts with the register 32 away
     - lane, 64
     - counters
     - ``counter at 020 read 77, expected 0..0``

The last row first passed all twelve runs.
The upper registers then added to the stall check issued only after the lower registers that share their five bits had finished, so nothing stood in flight to conflict with.
Commit ef1bf01 replaced them with the held ``LOAD`` of v20, and the same copy then failed as shown.

Survivors
---------

At 32 registers the lane's survivors are 29 (a node of the prefix adder, which ``make check-mac`` tests) and 105 and 109 (``product_valid`` as an accumulator enable), and the top's are 5, 6, 13, 92, 93 and 107.
They are the classes that the record of mutant survivors explains, and the same numbers survived the runs of commit e2aee2a, before the derivative's RTL was merged.
The derivative's lane draws four survivors, all in control logic.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 97
     - ``product_valid`` stuck at 1 as one cell's accumulator enable
     - the class of lane 101 and 103 of release 1.4; ``accumulator_hold`` fails on it
   * - 98
     - ``load_up_link`` stuck at 1
     - the class of top 92; ``up_link_hold`` fails on it
   * - 111
     - ``product_valid`` loaded with 1 from ``operand_valid``
     - the class of top 109; ``product_valid_in_step`` fails on it
   * - 106
     - the half select of one initial-value bit (half 1, bit 46) stuck at 1
     - the half-0 read also writes that bit, and the half-1 read overwrites it at the next edge, before step 0 uses it (initial-value reads at 16g - 4 and 16g - 3, accumulate of step 0 at 16g + 4), so no port can show it

For 97, 98 and 111 the same change was made by hand in all four lanes (97 in every cell), and the workload run with the bound checks, built with ``VRF_R64`` in the simulator, failed each with the assertion named.
For 106 the hand-made change in every row passed all twelve bench runs of the derivative, as the schedule predicts.
No proof of 106 was made.

Second round of the carry case
------------------------------

The derivative's top first caught 25 of 30 mutants of the draw over all modules.
Survivor 26, a second-level merge of one cell's prefix adder, needs a group with an odd number of addends in a band that random initial values fill or miss as a whole, as the record of mutant survivors explains (Top of the derivative and the second-level generate).
The carry case was extended at commit b29684f, and the tiles run is the only run that changes.

.. list-table:: tests/cases/carry_boundary_case.svh
   :header-rows: 1

   * - lines
     - change
     - reason
     - check added or kept
   * - ``level_case_past``
     - eight edges at bits 17 to 26, one for each group of each instruction
     - each edge bounds the band of two second-level positions, and the eight cover positions 19 to 30
     - added
   * - ``carry_case_c0``
     - takes the edge as an argument
     - shared by both rounds
     - the first round's values unchanged
   * - ``carry_case_run``
     - loads v0 to v3 and v4 to v7 from two C tiles, runs ``TMMA`` and ``TMMA.T``, stores v0 to v7 and checks that the model knows them
     - the first round's loads, instructions and stores, now used twice
     - kept; the first round passes one C for both
   * - second round
     - a C tile for each instruction from ``level_case_past``, and a count of the addends in each band
     - fails unless every cell has a group with an odd count for each position from 19 to 30
     - added

The tiles run grows from 5,651 to 6,178 cycles at both register counts, and all twelve runs take 3.7 s on the derivative and 2.1 s on the 32-register block (runs ``l64`` and ``l32``).
The new check fails on a scratch copy whose ``TMMA.T`` edges equal those of the ``TMMA``, for positions 27 to 30 of every cell.
Positions 2 to 18 of the second level and the other levels below position 19 are left to the tile cases and the random runs, so they have no directed case.

Open items and weaknesses
-------------------------

No case was found in which the RTL disagrees with the specification.

- The derivative's design check fails on the missing ``flow/vrf_lane_r64/config.tcl``, which is outside the bench.
- The derivative's spine (decode, scoreboard, ``VREG_COUNT``) is simulated by every run but is not in the lane configuration's coverage or mutant draw, and the top configuration cannot run yet. Only the scratch changes above test it against faults.
- ``make check-bound_checks`` and the bench's gate-level runs are wired for the 32-register block alone. The derivative's bound checks ran once by hand, on the workload run.
- The hazards, phases, completions, status and reset runs keep to registers below v32 on the derivative, apart from their whole-file loads and stores. Upper-register conflicts come from the isa cases, the counters stall case, the tile cases and the two random runs.
- The workload is the same at both counts and never touches bank addresses 64 to 127, so the derivative's power figure will come from the lower half of each bank.
- The bench's figure is ``cycles_per_tile`` (``bench_cycles_per_tile``), as in release 1.4, not ``cycles``.
