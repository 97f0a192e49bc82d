include tools/checks.mk

checks_dir ?= build/checks$(suffix)
# the bench and the own benches build the derivative's top with this define
bench_defines := $(if $(VARIANT),+define+VRF_R64)
cell_verilog := $(platform)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(platform)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

# $(call verdict,name,log,command): runs the command and keeps its status for the verdict
verdict = status=0; $(3) || status=$$?; python3 $(CURDIR)/scripts/verdict.py $(1) $(2) $$status

.PHONY: check-reset_x check-reset_x-test

# reset from an unknown state
reset_x_run = $(call simulate,$(1)/reset_x.log,reset_x_tb,$(bench_defines) -f rtl/lane$(suffix).f -f rtl/spine$(suffix).f tests/reset_x/reset_x_tb.sv $(call cell_models,$(cell_verilog)))

# reset after a power-up or a scan load, 16 random starts in each run
# About one start in twenty leaves a load-store handshake open at edge A with its engine idle, so twelve
# runs of 16 starts are needed to meet that state reliably.
reset_power_up_seeds := $(shell seq 1 12)
reset_power_up_run = $(call simulate_random_start,$(1)/reset_power_up_$(2).log,reset_x_power_up_tb,$(2),$(top),$(bench_defines) \
  +seed=$(2) -f rtl/lane$(suffix).f -f rtl/spine$(suffix).f tests/reset_x/reset_x_tb.sv $(call cell_models,$(cell_verilog)))

check-reset_x:
	@mkdir -p $(checks_dir)
	@cd $(rtl_root) && $(call verdict,reset_x,$(abspath $(checks_dir))/reset_x.log,$(call reset_x_run,$(abspath $(checks_dir))))
	@cd $(rtl_root) && failed=0; for seed in $(reset_power_up_seeds); do \
	  $(call verdict,power_up,$(abspath $(checks_dir))/reset_power_up_$$seed.log,$(call reset_power_up_run,$(abspath $(checks_dir)),$$seed)) || failed=1; \
	done; exit $$failed

# The RTL with one reset taken out must fail on that output, once for an output judged from A + 1 and
# once for a handshake output judged from the cycle after A. The RTL with the load and store gates closed
# at edge A must fail the power-up starts on lsu_ld_ready or lsu_st_valid in the cycle after A.
reset_x_case := $(checks_dir)/reset_x_case
reset_x_cases := reset_x_bvalid_unreset:s_axi_bvalid reset_x_ready_after_a:disp_ready
check-reset_x-test:
	@for entry in $(reset_x_cases); do \
	  case=$${entry%%:*}; output=$${entry#*:}; \
	  rm -rf $(reset_x_case) && mkdir -p $(reset_x_case) && cp -r rtl models tests $(reset_x_case) || exit 1; \
	  patch -s -p1 -d $(reset_x_case) < tests/cases/$$case.patch || exit 1; \
	  if (cd $(reset_x_case) && $(call verdict,reset_x,reset_x.log,$(call reset_x_run,.))); then \
	    echo "reset_x passed tests/cases/$$case.patch"; exit 1; \
	  fi; \
	  grep "$$output is unknown" $(reset_x_case)/reset_x.log || exit 1; \
	  echo "reset_x refused tests/cases/$$case.patch, as it must"; \
	done
	@rm -rf $(reset_x_case) && mkdir -p $(reset_x_case) && cp -r rtl models tests $(reset_x_case)
	@patch -s -p1 -d $(reset_x_case) < tests/cases/reset_x_gates_closed_at_a.patch
	@failed=0; for seed in $(reset_power_up_seeds); do \
	  (cd $(reset_x_case) && $(call verdict,power_up,reset_power_up_$$seed.log,$(call reset_power_up_run,.,$$seed))) > /dev/null || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "power_up passed tests/cases/reset_x_gates_closed_at_a.patch"; exit 1; fi
	@grep -h "lsu_ld_ready is 1 after edge A \|lsu_st_valid is 1 after edge A " $(reset_x_case)/reset_power_up_*.log | head -n 3
	@echo "power_up refused tests/cases/reset_x_gates_closed_at_a.patch, as it must"

# bench checks bound into the RTL, for the mutant survivors that no port shows
# Sign-off's bench may not reach inside the design, so these bound checks run here, on the workload run.
bound_checks_run = $(call simulate,$(1)/bound_checks.log,dittany_vrf_tb,$(bench_defines) -f rtl/lane$(suffix).f -f rtl/spine$(suffix).f +incdir+tests/cases \
  tb/vrf_model.sv tb/dittany_vrf_tb.sv tests/bound_checks/bound_checks.sv $(call cell_models,$(cell_verilog)) \
  +test=workload +bound_checks)
bound_checks_verdict = status=0; $(call bound_checks_run,$(1)) || status=$$?; \
  bound=$$(grep -h "^checks bound:" $(1)/bound_checks.log); \
  if [ $$status = 0 ] && grep -q "^BENCH PASS" $(1)/bound_checks.log && [ -n "$$bound" ] && ! grep -q " 0 clock gates\| 0 lanes\| 0 multiply" <<< "$$bound"; then \
    echo "bound_checks PASS workload run, $${bound\#checks bound: }"; \
  else \
    echo "bound_checks FAIL status $$status, $$(grep -h -m1 "idle_gate_off\|up_link_hold\|product_valid_in_step\|accumulator_hold\|BENCH FAIL" $(1)/bound_checks.log)"; false; \
  fi

.PHONY: check-bound_checks check-bound_checks-test
check-bound_checks:
	@mkdir -p $(checks_dir)
	@cd $(rtl_root) && $(call bound_checks_verdict,$(abspath $(checks_dir)))

# The RTL with the up-link register loading every cycle, with the sequencer's clock gate always on, and with
# the bank ports on the lane's free clock must each fail its check.
bound_cases := bound_up_link_every_cycle bound_gate_always_on bound_bank_ports_on_free_clock
check-bound_checks-test:
	@for case in $(bound_cases); do \
	  folder=$(checks_dir)/$$case; rm -rf $$folder && mkdir -p $$folder && cp -r rtl models tb tests $$folder; \
	  patch -s -p1 -d $$folder < tests/cases/$$case.patch || exit 1; \
	  if (cd $$folder && $(call bound_checks_verdict,.)); then echo "bound_checks passed tests/cases/$$case.patch"; exit 1; fi; \
	  echo "bound_checks refused tests/cases/$$case.patch, as it must"; \
	done

# one multiply-accumulate cell against a reference model: every operand pair, the carry boundaries of the
# addend and random groups of steps
mac_run = $(call simulate,$(1)/mac.log,mac_tb,rtl/vrf_prefix_adder.sv rtl/vrf_mac.sv tests/mac/mac_tb.sv)

.PHONY: check-mac check-mac-test
check-mac:
	@mkdir -p $(checks_dir)
	@$(call verdict,mac,$(checks_dir)/mac.log,$(call mac_run,$(checks_dir)))

# The cell must fail with lane mutant 29 of the sign-off's draw made by hand, and with a hand-made fault of one bit
# of the prefix adder's carry tree next to that mutant and wider than it.
mac_cases := mac_mutant_29 mac_generate_stuck
check-mac-test:
	@for case in $(mac_cases); do \
	  folder=$(checks_dir)/$$case; rm -rf $$folder && mkdir -p $$folder && cp -r rtl tests $$folder; \
	  patch -s -p1 -d $$folder < tests/cases/$$case.patch || exit 1; \
	  if (cd $$folder && $(call verdict,mac,mac.log,$(call mac_run,.))); then echo "mac passed tests/cases/$$case.patch"; exit 1; fi; \
	  grep -q "^mac FAIL" $$folder/mac.log || exit 1; \
	  echo "mac refused tests/cases/$$case.patch, as it must"; \
	done

# The tiles run must fail with the prefix adder's second-level term cleared at each position from 3 to 18, at both
# register counts, both whole and with the adder case alone in place of the tiles. Position 2 is run and its outcome
# printed, but it is not required to fail, because that term is never true. The case must also fail on its own count
# when its second instruction loses its last product.
level2_positions := $(shell seq 2 18)
level2_run = $(call simulate,$(1),dittany_vrf_tb,$$define -f rtl/lane$$suffix.f -f rtl/spine$$suffix.f +incdir+tests/cases \
  tb/vrf_model.sv tb/dittany_vrf_tb.sv $(call cell_models,$(cell_verilog)) +test=tiles)
level2_alone := s/"tiles": test_tiles();/"tiles": adder_level2_case();/

.PHONY: check-adder_level2-test
check-adder_level2-test:
	@status=0; \
	for position in $(level2_positions) weak; do \
	  folder=$(checks_dir)/adder_level2_$$position; rm -rf $$folder && mkdir -p $$folder && cp -r rtl models tb tests $$folder; \
	  if [ $$position = weak ]; then \
	    sed -i "s/if (k != 15) return 8'd0;/if (k != 15 || n == 1) return 8'd0;/" $$folder/tests/cases/adder_level2_case.svh; \
	    grep -q "n == 1) return 8'd0;" $$folder/tests/cases/adder_level2_case.svh || exit 1; \
	  else \
	    patch -s -p1 -d $$folder < tests/cases/adder_level2_term.patch || exit 1; \
	    sed -i "s/position == 10)/position == $$position)/" $$folder/rtl/vrf_prefix_adder.sv; \
	    grep -q "level == 2 && position == $$position)" $$folder/rtl/vrf_prefix_adder.sv || exit 1; \
	  fi; \
	  for run in whole alone; do \
	    if [ $$run = alone ]; then \
	      sed -i '$(level2_alone)' $$folder/tb/dittany_vrf_tb.sv; \
	      grep -q '"tiles": adder_level2_case();' $$folder/tb/dittany_vrf_tb.sv || exit 1; \
	    fi; \
	    for suffix in "" _r64; do \
	      define=$$([ -n "$$suffix" ] && echo +define+VRF_R64); log=$$run$$suffix.log; \
	      (cd $$folder && $(call level2_run,$$log)); \
	      if grep -q "^BENCH FAIL" $$folder/$$log; then result=fails; \
	      elif grep -q "^BENCH PASS" $$folder/$$log; then result=passes; \
	      else result=broken; fi; \
	      if [ $$position = weak ]; then first=$$(grep -m1 "adder level 2 case: cell" $$folder/$$log); \
	      else first=$$(grep -m1 "^ERROR.*STORE" $$folder/$$log); fi; \
	      if [ $$position != 2 ] && { [ $$result != fails ] || [ -z "$$first" ]; }; then status=1; fi; \
	      echo "adder_level2 $$position $$run $${suffix:-_r32} $$result: $${first:-no error}"; \
	    done; \
	    [ $$position = weak ] && break; \
	  done; \
	done; \
	exit $$status

# The same term cleared in one cell of one lane alone, for every cell, lane and position from 3 to 18 at both register
# counts, with the adder case run in place of the tiles: every run must fail on a store, and the copy with no cell
# named must pass. The runs go two side by side.
level2_cell_runs := $(foreach count,32 64,$(foreach lane,0 1 2 3,$(foreach row,0 1 2 3,$(foreach column,0 1 2 3,\
  $(foreach position,$(shell seq 3 18),$(count):$(lane):$(row):$(column):$(position)))))) 32:none 64:none
level2_cell_run = set -- $$(echo $$0 | tr : " "); suffix=$$([ $$1 = 64 ] && echo _r64); \
  define=$$([ $$1 = 64 ] && echo +define+VRF_R64); cell=$$([ $$2 != none ] && echo +level2_lane=$$2 +level2_row=$$3 \
  +level2_column=$$4 +level2_position=$$5); \
  $(call simulate_serial,logs/$$0.log,dittany_vrf_tb,$$define -f rtl/lane$$suffix.f -f rtl/spine$$suffix.f \
  +incdir+tests/cases tb/vrf_model.sv tb/dittany_vrf_tb.sv $(call cell_models,$(cell_verilog)) +test=tiles $$cell)

.PHONY: check-adder_level2-cells
check-adder_level2-cells:
	@folder=$(checks_dir)/adder_level2_cells; rm -rf $$folder && mkdir -p $$folder/logs && cp -r rtl models tb tests $$folder; \
	patch -s -p1 -d $$folder < tests/cases/adder_level2_term_one_cell.patch || exit 1; \
	sed -i '$(level2_alone)' $$folder/tb/dittany_vrf_tb.sv; \
	grep -q '"tiles": adder_level2_case();' $$folder/tb/dittany_vrf_tb.sv || exit 1; \
	cd $$folder && printf '%s\n' $(level2_cell_runs) | xargs -P 2 -n 1 sh -c '$(level2_cell_run)'; \
	status=0; \
	for run in $(level2_cell_runs); do \
	  log=logs/$$run.log; \
	  if grep -q "^BENCH FAIL" $$log && grep -q "^ERROR.*STORE" $$log; then result=fails; \
	  elif grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL\|^ERROR" $$log; then result=passes; \
	  else result=broken; fi; \
	  case $$run in *:none) expected=passes;; *) expected=fails;; esac; \
	  echo "$$run $$result"; \
	  [ $$result = $$expected ] || { echo "adder_level2 cells: $$run $$result, expected to be $$expected"; status=1; }; \
	done > results.txt; \
	grep "^adder_level2 cells:" results.txt | head -20; \
	for count in 32 64; do \
	  for position in $$(seq 3 18); do \
	    echo "adder_level2 cells r$$count position $$position: $$(grep -c "^$$count:[0-3]:[0-3]:[0-3]:$$position fails" results.txt) of 64 cells fail"; \
	  done; \
	  echo "adder_level2 cells r$$count no cell named: $$(grep "^$$count:none" results.txt | cut -d" " -f2)"; \
	done; \
	[ $$(wc -l < results.txt) -ge $(words $(level2_cell_runs)) ] || status=1; \
	exit $$status

# The cell with the term at position 2 cleared is proved equal to the cell as written, which is why the tiles run
# passes on it. The same proof must fail with the term at position 3 cleared.
level2_cell_sources := rtl/vrf_prefix_adder.sv rtl/vrf_mac.sv

.PHONY: check-adder_level2-proof
check-adder_level2-proof:
	@status=0; \
	for position in 2 3; do \
	  folder=$(checks_dir)/adder_level2_proof_$$position; rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder; \
	  patch -s -p1 -d $$folder < tests/cases/adder_level2_term.patch || exit 1; \
	  sed -i "s/position == 10)/position == $$position)/" $$folder/rtl/vrf_prefix_adder.sv; \
	  grep -q "level == 2 && position == $$position)" $$folder/rtl/vrf_prefix_adder.sv || exit 1; \
	  if $(call equivalence_rtl,vrf_mac,$$folder/equiv,$(level2_cell_sources),$(addprefix $$folder/,$(level2_cell_sources))) \
	    > $$folder/equiv.log 2>&1; then result=equal; else result=unequal; fi; \
	  cat $$folder/equiv.log; \
	  expected=$$([ $$position = 2 ] && echo equal || echo unequal); \
	  if [ $$result = equal ] && [ $$(grep -c "RTL: equal$$" $$folder/equiv.log) != 2 ]; then result=broken; fi; \
	  if [ $$result = unequal ] && ! grep -q "golden RTL: unequal" $$folder/equiv.log; then result=broken; fi; \
	  echo "adder_level2 proof, term at position $$position cleared: $$result, expected $$expected"; \
	  [ $$result = $$expected ] || status=1; \
	done; \
	exit $$status

# the logic that the mutants of the mutant record change, read from the mutated models of sign-off runs, a
# report for the run records
# The models keep no names below the level's top, so the cell of each mutant is the one that mutants.csv gives.
.PHONY: mutant-terms
mutant_terms_lane ?= build/signoff/vrf_lane/mutants
mutant_terms_top ?= build/signoff/dittany_vrf_r64/mutants
mutant-terms:
	@python3 scripts/mutant_terms.py $(mutant_terms_lane) 29
	@python3 scripts/mutant_terms.py $(mutant_terms_top) 15 26

# hold buffers of both levels by the endpoint class that they serve, a report for the run records
.PHONY: hold-buffer-classes
class_layouts ?= build/$(lane)/final.odb $(top_build)/final.odb
hold-buffer-classes:
	@mkdir -p $(checks_dir)
	@for layout in $(class_layouts); do \
	  log=$(checks_dir)/hold_buffer_classes_$$(basename $$(dirname $$layout)).log; \
	  $(call check_layout,$$log,scripts/hold_buffer_classes.tcl,LAYOUT=$$layout) || { cat $$log; exit 1; }; \
	  grep -v "^\[\|^read \|^generated-by" $$log; \
	done

# hold buffers and thresholds, per level and flat
.PHONY: check-hold_buffers check-hold_buffers-test check-slvt_share check-slvt_share-test

lane_def ?= build/$(lane)/final.def
top_def ?= $(top_build)/final.def
cell_lefs := $(foreach vt,R L SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_check = python3 scripts/check_cells.py $(1) $(foreach lef,$(cell_lefs) $(bank_lef) build/$(lane)/$(lane).lef,--lef $(lef)) \
  --lane-def $(2) --top-def $(3)
hold_logs := --lane-logs build/$(lane)/cts.log build/$(lane)/route.log --top-logs build/$(top)/cts.log build/$(top)/route.log

check-hold_buffers:
	@$(call cell_check,hold_buffers,$(lane_def),$(top_def)) $(hold_logs)

check-slvt_share:
	@$(call cell_check,slvt_share,$(lane_def),$(top_def))

# A level with a third of its area in hold buffers and half its cells in SLVT must fail both.
check-hold_buffers-test check-slvt_share-test: check-%-test:
	@if $(call cell_check,$*,tests/cases/cells_over_limits.def,tests/cases/cells_over_limits.def); then \
	  echo "$* passed tests/cases/cells_over_limits.def"; false; \
	fi
	@echo "$* refused tests/cases/cells_over_limits.def, as it must"

# flat timing of both levels with extracted parasitics, one corner a session
.PHONY: check-flat_timing check-clock_skew check-tap_spread check-flat_timing-test check-clock_skew-test check-tap_spread-test

lane_signoff ?= build/signoff/$(lane)
top_signoff ?= build/signoff/$(top_config)
flat_sdc ?= constraints/dittany_vrf.func.sdc
bench_period ?= 1.1765
flat_shift_sdc ?= constraints/dittany_vrf.shift.sdc

# $(call flat_session,log,corner,constraints,mode)
flat_session = mkdir -p $(checks_dir); status=0; \
  $(call check_layout,$(1),scripts/check_flat.tcl,LEVEL=$(top) BUILD=build/$(top) CORNER=$(2) FLAT_SDC=$(3) MODE=$(4) \
    TOP_DEF=$(top_def) LANE_DEF=$(lane_def) \
    TOP_NETLIST=$(top_signoff)/layout/final.v LANE_NETLIST=$(lane_signoff)/layout/final.v \
    TOP_SPEF=$(top_signoff)/parasitics/$(2).spef LANE_SPEF=$(lane_signoff)/parasitics/$(2).spef) || status=$$?; \
  echo $$status > $(1).status

$(checks_dir)/flat_SS.log $(checks_dir)/flat_FF.log: $(checks_dir)/flat_%.log: FORCE
	@$(call flat_session,$@,$*,$(flat_sdc),func)

$(checks_dir)/flat_shift_SS.log $(checks_dir)/flat_shift_FF.log: $(checks_dir)/flat_shift_%.log: FORCE
	@$(call flat_session,$@,$*,$(flat_shift_sdc),shift)

status_of = "$$(cat $(1).status 2>/dev/null)"
flat_logs := $(addprefix $(checks_dir)/flat_,SS.log FF.log shift_SS.log shift_FF.log)

check-flat_timing: $(flat_logs)
	@python3 scripts/verdict.py flat_timing \
	  $(foreach log,$^,$(patsubst flat_%.log,flat_timing_%,$(notdir $(log))) $(log) $(call status_of,$(log)))

check-clock_skew check-tap_spread: check-%: $(checks_dir)/flat_SS.log
	@python3 scripts/verdict.py $* $< $(call status_of,$<)

# 700 ps of setup uncertainty must fail setup, and a tap buffer 150 ps slow must fail skew and spread.
# In the shift mode, 400 ps of hold uncertainty must fail hold on the chains into the lanes and from scan_en, chains cut at the
# lane scan pins must fail the crossing, and a port without its delay must fail.
$(checks_dir)/flat_short_period.log: FORCE
	@$(call flat_session,$@,SS,tests/cases/flat_short_period.sdc,func)

$(checks_dir)/flat_late_tap.log: FORCE
	@$(call flat_session,$@,SS,tests/cases/flat_late_tap.sdc,func)

$(checks_dir)/flat_shift_hold_margin.log: FORCE
	@$(call flat_session,$@,SS,tests/cases/flat_shift_hold_margin.sdc,shift)

$(checks_dir)/flat_shift_cut_chains.log: FORCE
	@$(call flat_session,$@,SS,tests/cases/flat_shift_cut_chains.sdc,shift)

$(checks_dir)/flat_shift_no_port_delay.log: FORCE
	@$(call flat_session,$@,SS,tests/cases/flat_shift_no_port_delay.sdc,shift)

# $(call flat_refused,part,log,case,pattern)
flat_refused = if python3 scripts/verdict.py flat_timing $(1) $(2) $(call status_of,$(2)); then \
    echo "flat_timing passed $(3)"; exit 1; fi; \
  grep -q "$(4)" $(2) && echo "flat_timing refused $(3), as it must"

flat_cases := $(addprefix $(checks_dir)/flat_,short_period.log shift_hold_margin.log shift_cut_chains.log shift_no_port_delay.log)

check-flat_timing-test: $(flat_cases)
	@$(call flat_refused,flat_timing_SS,$<,tests/cases/flat_short_period.sdc,^flat_timing_SS FAIL setup WNS -)
	@$(call flat_refused,flat_timing_shift_SS,$(word 2,$^),tests/cases/flat_shift_hold_margin.sdc,^scan chains into the lanes at SS in the shift mode: .*worst hold -)
	@grep -q "^scan_en at SS in the shift mode: .* hold -" $(word 2,$^) && echo "flat_timing refused scan_en's hold under tests/cases/flat_shift_hold_margin.sdc, as it must"
	@$(call flat_refused,flat_timing_shift_SS,$(word 3,$^),tests/cases/flat_shift_cut_chains.sdc,^flat_timing_shift_SS FAIL .* no timed path into the lanes through u_lane0/scan_in)
	@$(call flat_refused,flat_timing_shift_SS,$(word 4,$^),tests/cases/flat_shift_no_port_delay.sdc,^flat_timing_shift_SS FAIL .* ports without a delay: lsu_ld_valid)

# $(call refused,check,log,case,pattern)
refused = if python3 scripts/verdict.py $(1) $(2) $(call status_of,$(2)); then echo "$(1) passed $(3)"; exit 1; fi; \
  grep -q "$(4)" $(2) && echo "$(1) refused $(3), as it must"

check-clock_skew-test: $(checks_dir)/flat_late_tap.log
	@$(call refused,clock_skew,$<,tests/cases/flat_late_tap.sdc,^clock_skew FAIL clk skew [0-9.]* ps)

check-tap_spread-test: $(checks_dir)/flat_late_tap.log
	@$(call refused,tap_spread,$<,tests/cases/flat_late_tap.sdc,^tap_spread FAIL spread [0-9.]* ps)

# flat setup at SS and hold at FF by class of path, in the grade's functional mode and in the shift mode, one
# session a mode and corner
.PHONY: check-timing_classes check-timing_classes-test timing-classes

func_mode ?= func

# $(call class_session,log,corner,mode,constraints)
class_session = mkdir -p $(checks_dir); status=0; \
  $(call check_layout,$(1),scripts/timing_classes.tcl,LEVEL=$(top) BUILD=build/$(top) CORNER=$(2) MODE=$(3) FLAT_SDC=$(4) \
    TOP_DEF=$(top_def) LANE_DEF=$(lane_def) \
    TOP_NETLIST=$(top_signoff)/layout/final.v LANE_NETLIST=$(lane_signoff)/layout/final.v \
    TOP_SPEF=$(top_signoff)/parasitics/$(2).spef LANE_SPEF=$(lane_signoff)/parasitics/$(2).spef) || status=$$?; \
  echo $$status > $(1).status

func_class_logs := $(addprefix $(checks_dir)/classes_$(func_mode)_,SS.log FF.log)
shift_class_logs := $(addprefix $(checks_dir)/classes_shift_,SS.log FF.log)

$(func_class_logs): $(checks_dir)/classes_$(func_mode)_%.log: FORCE
	@$(call class_session,$@,$*,$(func_mode),$(flat_sdc))

$(shift_class_logs): $(checks_dir)/classes_shift_%.log: FORCE
	@$(call class_session,$@,$*,shift,$(flat_shift_sdc))

check-timing_classes: $(func_class_logs) $(shift_class_logs)
	@grep -h "^table " $^ | cut -c7-
	@python3 scripts/verdict.py timing_classes \
	  $(foreach log,$^,$(patsubst classes_%.log,timing_classes_%,$(notdir $(log))) $(log) $(call status_of,$(log)))

# The functional constraints without the false paths of the scan ports must fail on setup from scan_in.
$(checks_dir)/classes_scan_timed.log: FORCE
	@$(call class_session,$@,SS,func,tests/cases/timing_classes_scan_timed.sdc)

check-timing_classes-test: $(checks_dir)/classes_scan_timed.log
	@$(call refused,timing_classes_func_SS,$<,tests/cases/timing_classes_scan_timed.sdc,^timing_classes_func_SS FAIL .*setup from scan_in timed)

timing-classes:
	@status=0; $(MAKE) --no-print-directory check-timing_classes || status=1; \
	$(MAKE) --no-print-directory check-timing_classes $(grade_1ghz) || status=1; exit $$status

# scan shift through every chain, on the final netlists of both levels
.PHONY: check-scan_shift check-scan_shift-test

lane_netlist ?= build/$(lane)/final.v
top_netlist ?= $(top_build)/final.v
lane_chains ?= build/$(lane)/scan_chains.tsv
top_chains ?= build/$(top)/scan_chains.tsv
platform_models := $(wildcard $(platform)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# $(call scan_shift_run,log,lane chain report)
scan_shift_run = if python3 scripts/cell_models.py --out $(1).cells.v --models $(platform_models) \
      --netlists $(lane_netlist) $(top_netlist) > $(1) 2>&1 && \
    python3 scripts/scan_chains.py --lane $(2) --top $(top_chains) > $(1).args 2>> $(1); then \
    $(call simulate,$(1),scan_shift_tb,$(bench_defines) $(1).cells.v $(lane_netlist) $(top_netlist) $(bank_model) \
      tests/scan_shift/scan_shift_tb.sv $$(cat $(1).args)); \
  else cat $(1).args >> $(1); false; fi

check-scan_shift:
	@mkdir -p $(checks_dir)
	@$(call verdict,scan_shift,$(checks_dir)/scan_shift.log,$(call scan_shift_run,$(checks_dir)/scan_shift.log,$(lane_chains)))

# A chain report that has lane chain 2 one flop longer than the netlist must fail on chains 2, 7, 12 and 17.
check-scan_shift-test:
	@mkdir -p $(checks_dir)
	@awk -f tests/cases/scan_longer_chain.awk $(lane_chains) > $(checks_dir)/scan_long_chain.tsv
	@if $(call verdict,scan_shift,$(checks_dir)/scan_case.log,$(call scan_shift_run,$(checks_dir)/scan_case.log,$(checks_dir)/scan_long_chain.tsv)); then \
	  echo "scan_shift passed a lane chain 2 one flop longer than the netlist"; false; \
	fi
	@for chain in 2 7 12 17; do grep -q "chain $$chain came out .*after [0-9]* edges, expected" $(checks_dir)/scan_case.log || exit 1; done
	@echo "scan_shift refused a lane chain 2 one flop longer than the netlist, as it must"

# idle power against full load at TT, from the workload run on the final netlists
.PHONY: check-idle_power check-idle_power-test

power_netlists = $(lane_signoff)/layout/final.v $(top_signoff)/layout/final.v

$(checks_dir)/workload.log: FORCE
	@mkdir -p $(checks_dir); status=0; \
	if python3 scripts/cell_models.py --out $(checks_dir)/power_cells.v --models $(platform_models) --netlists $(power_netlists) > $@ 2>&1; then \
	  $(call simulate,$@,dittany_vrf_tb power_dump,$(bench_defines) $(checks_dir)/power_cells.v $(power_netlists) $(bank_model) \
	    +incdir+tests/cases $(bench_dir)/vrf_model.sv $(bench_dir)/dittany_vrf_tb.sv tests/idle_power/power_dump.sv \
	    +test=workload +period_ns=$(bench_period) +dump=$(checks_dir)/workload.vcd) || status=$$?; \
	else status=1; fi; echo $$status > $@.status

# $(call power_session,log,window,simulation log)
power_session = status=0; $(call check_layout,$(1),scripts/check_idle_power.tcl,LEVEL=$(top) BUILD=build/$(top) WINDOW=$(2) \
    POWER_SDC=$(flat_sdc) \
    TOP_DEF=$(top_def) LANE_DEF=$(lane_def) \
    TOP_NETLIST=$(top_signoff)/layout/final.v LANE_NETLIST=$(lane_signoff)/layout/final.v \
    TOP_SPEF=$(top_signoff)/parasitics/TT.spef LANE_SPEF=$(lane_signoff)/parasitics/TT.spef \
    VCD=$(checks_dir)/workload.vcd SIMULATION_LOG=$(3)) || status=$$?; echo $$status > $(1).status

$(checks_dir)/power_busy.log $(checks_dir)/power_idle.log: $(checks_dir)/power_%.log: $(checks_dir)/workload.log
	@$(call power_session,$@,$*,$<)

check-idle_power: $(checks_dir)/power_busy.log $(checks_dir)/power_idle.log
	@python3 scripts/idle_power.py $< $(call status_of,$<) $(word 2,$^) $(call status_of,$(word 2,$^))

# The same run with its two windows swapped must fail.
$(checks_dir)/workload_swapped.log: $(checks_dir)/workload.log
	@sed -f tests/cases/idle_power_swapped.sed $< > $@

$(checks_dir)/swapped_busy.log $(checks_dir)/swapped_idle.log: $(checks_dir)/swapped_%.log: $(checks_dir)/workload_swapped.log
	@$(call power_session,$@,$*,$<)

check-idle_power-test: $(checks_dir)/swapped_busy.log $(checks_dir)/swapped_idle.log
	@status=0; python3 scripts/idle_power.py $< $(call status_of,$<) $(word 2,$^) $(call status_of,$(word 2,$^)) \
	  > $(checks_dir)/swapped.out || status=$$?; cat $(checks_dir)/swapped.out; \
	if [ $$status = 0 ]; then echo "idle_power passed the workload run with its windows swapped"; false; fi
	@grep -q "^idle_power FAIL [0-9.]*% of full load" $(checks_dir)/swapped.out
	@echo "idle_power refused the workload run with its windows swapped, as it must"

# spare cells on the final layouts of both levels
.PHONY: check-spares check-spares-test

spare_lefs := $(cell_lefs) $(bank_lef) build/$(lane)/$(lane).lef
# $(call spare_check,level,layout[,patch list])
spare_check = python3 scripts/check_spares.py --level $(1) --def $(2) --config flow/$(1)/config.tcl \
  --plan build/$(1)/spares.tsv --chains build/$(1)/scan_chains.tsv $(foreach lef,$(spare_lefs),--lef $(lef)) \
  $(if $(3),--used $(3))

# the patch list of a change in metal, whose spares the top's run counts as taken
spare_patch_list ?=

check-spares:
	@status=0; $(call spare_check,$(lane),$(lane_def)) || status=1; \
	$(call spare_check,$(top),$(top_def),$(spare_patch_list)) || status=1; \
	exit $$status

spare_list := tests/cases/spares_patch_list.tsv
spare_case := $(checks_dir)/spares_patch_list
# $(call spare_refused,case,description,layout,patch list,pattern)
spare_refused = if $(call spare_check,dittany_vrf,$(3),$(4)) > $(spare_case)/$(1).out; then \
    cat $(spare_case)/$(1).out; echo "spares passed $(2)"; exit 1; fi; \
  head -n 8 $(spare_case)/$(1).out; \
  grep -q "$(strip $(5))" $(spare_case)/$(1).out || { echo "spares failed $(2) without: $(strip $(5))"; exit 1; }; \
  echo "spares refused $(2), as it must"

# Each level's layout without its spares must fail. So must a lane whose first set has lost its flop, whose
# second set drives scan_en and whose third set lies 20 um from its place.
# The top with the connections of the test patch list made must pass with that list and fail without it. The
# unchanged top must fail the list on the spares that it takes, and so must the top without its spares.
check-spares-test:
	@mkdir -p $(checks_dir)
	@for level in vrf_lane dittany_vrf; do \
	  awk -f tests/cases/spares_stripped.awk build/$$level/final.def > $(checks_dir)/$${level}_stripped.def || exit 1; \
	  if $(call spare_check,$$level,$(checks_dir)/$${level}_stripped.def) > $(checks_dir)/$${level}_stripped.out; then \
	    cat $(checks_dir)/$${level}_stripped.out; echo "spares passed $$level without its spares"; exit 1; fi; \
	  cat $(checks_dir)/$${level}_stripped.out; \
	  grep -q "^spares FAIL $$level: no spare cells" $(checks_dir)/$${level}_stripped.out || exit 1; \
	  echo "spares refused $$level without its spares (tests/cases/spares_stripped.awk), as it must"; \
	done
	@awk -f tests/cases/spares_broken.awk $(lane_def) > $(checks_dir)/vrf_lane_broken.def
	@if $(call spare_check,vrf_lane,$(checks_dir)/vrf_lane_broken.def) > $(checks_dir)/vrf_lane_broken.out; then \
	  cat $(checks_dir)/vrf_lane_broken.out; echo "spares passed tests/cases/spares_broken.awk"; false; fi
	@cat $(checks_dir)/vrf_lane_broken.out
	@for pattern in "spare_0_0 has no flop" "spare_1_0_inv_a/Y is on the scan_en net scan_en" "spare_1_0_inv_a/Y drives scan_en" \
	  "spare_2_0 lies [0-9.]* um from its planned centre"; do \
	  grep -q "$$pattern" $(checks_dir)/vrf_lane_broken.out || { echo "missing: $$pattern"; exit 1; }; done
	@echo "spares refused tests/cases/spares_broken.awk, as it must"
	@mkdir -p $(spare_case)
	@awk -f tests/cases/spares_connect.awk $(spare_list) $(top_def) $(top_def) > $(spare_case)/connected.def
	@$(call spare_check,dittany_vrf,$(spare_case)/connected.def,$(spare_list)) > $(spare_case)/connected.out || \
	  { cat $(spare_case)/connected.out; echo "spares failed the top connected by $(spare_list)"; exit 1; }
	@cat $(spare_case)/connected.out
	@echo "spares passed the top connected by $(spare_list) with that list, as it must"
	@$(call spare_refused,connected,the top connected by $(spare_list) without that list,$(spare_case)/connected.def,,\
	  spare_0_2_flop/D is not on the tie net of spare_0_2)
	@$(call spare_refused,unchanged,the unchanged top with $(spare_list),$(top_def),$(spare_list),\
	  spare_0_2_flop/D is taken and still on the tie net of spare_0_2)
	@awk -f tests/cases/spares_stripped.awk $(top_def) > $(spare_case)/stripped.def
	@$(call spare_refused,stripped,the top without its spares with $(spare_list),$(spare_case)/stripped.def,$(spare_list),\
	  no spare cells)

# the store pointer's copies on the final top netlists, as the layout wrote it and as the sign-off reads it
.PHONY: check-store_pointer check-store_pointer-test

store_pointer_netlists ?= $(top_netlist) $(top_signoff)/layout/final.v
# $(call store_pointer,log,netlists)
store_pointer = ( status=0; python3 scripts/store_pointer.py $(foreach lef,$(spare_lefs),--lef $(lef)) $(2) > $(1) 2>&1 || status=$$?; \
  grep -v "^store_pointer " $(1); exit $$status )

check-store_pointer:
	@mkdir -p $(checks_dir)
	@$(call verdict,store_pointer,$(checks_dir)/store_pointer.log,$(call store_pointer,$(checks_dir)/store_pointer.log,$(store_pointer_netlists)))

# The sign-off's netlist with copy 5 merged into copy 4 must fail, naming the pair, and so must the netlist with
# one next-state input of copy 7 taken from copy 8.
store_pointer_case := $(checks_dir)/store_pointer_merged
check-store_pointer-test:
	@mkdir -p $(checks_dir)
	@python3 tests/cases/store_pointer_merged.py $(top_signoff)/layout/final.v > $(store_pointer_case).v
	@if $(call store_pointer,$(store_pointer_case).log,$(store_pointer_case).v) > /dev/null; then \
	  echo "store_pointer passed tests/cases/store_pointer_merged.py"; false; fi
	@grep -v "^ *[0-9]" $(store_pointer_case).log | head -n 5
	@grep "^store_pointer FAIL .*merged copies 4+5" $(store_pointer_case).log
	@echo "store_pointer refused tests/cases/store_pointer_merged.py, as it must"
	@python3 tests/cases/store_pointer_next_state.py $(top_signoff)/layout/final.v $(spare_lefs) > $(store_pointer_case)_next.v
	@if $(call store_pointer,$(store_pointer_case)_next.log,$(store_pointer_case)_next.v) > /dev/null; then \
	  echo "store_pointer passed tests/cases/store_pointer_next_state.py"; false; fi
	@grep "^  copy 8 bit 0 .* in the next-state logic of copy 7$$" $(store_pointer_case)_next.log
	@grep "^store_pointer FAIL .*merged copies 7+8" $(store_pointer_case)_next.log
	@echo "store_pointer refused tests/cases/store_pointer_next_state.py, as it must"

# setup and hold arcs on the scan_in pins of the lane views that the top is built against, and the views'
# constraints held to the functional constraints of the 1.0 GHz grade
.PHONY: check-lane_views check-lane_views-test

lane_views_libs ?= $(foreach corner,SS TT FF,build/$(lane)/$(lane)_$(corner).lib)
# $(call lane_views,log,views,view constraints)
lane_views = ( status=0; python3 scripts/lane_views.py --constraints $(lane_flow_sdc) $(3) $(2) > $(1) 2>&1 || status=$$?; \
  grep -v "^lane_views " $(1); exit $$status )

check-lane_views:
	@mkdir -p $(checks_dir)
	@$(call verdict,lane_views,$(checks_dir)/lane_views.log,$(call lane_views,$(checks_dir)/lane_views.log,$(lane_views_libs),$(lane_views_sdc)))

# The SS view without the setup arc of scan_in[2] must fail on that pin and arc, and view constraints with one
# input delay changed must fail on that command.
lane_views_case := $(checks_dir)/lane_views
check-lane_views-test:
	@mkdir -p $(lane_views_case)
	@python3 tests/cases/lane_views_arc_removed.py build/$(lane)/$(lane)_SS.lib > $(lane_views_case)/$(lane)_SS.lib
	@if $(call lane_views,$(lane_views_case)/arc.log,$(lane_views_case)/$(lane)_SS.lib,$(lane_views_sdc)) > /dev/null; then \
	  echo "lane_views passed tests/cases/lane_views_arc_removed.py"; false; fi
	@grep "^lane_views FAIL .*scan_in\[2\] has no setup_rising arc against clk" $(lane_views_case)/arc.log
	@echo "lane_views refused tests/cases/lane_views_arc_removed.py, as it must"
	@sed -f tests/cases/lane_views_sdc_changed.sed $(lane_views_sdc) > $(lane_views_case)/$(lane).views.sdc
	@! cmp -s $(lane_views_sdc) $(lane_views_case)/$(lane).views.sdc
	@if $(call lane_views,$(lane_views_case)/sdc.log,$(lane_views_libs),$(lane_views_case)/$(lane).views.sdc) > /dev/null; then \
	  echo "lane_views passed tests/cases/lane_views_sdc_changed.sed"; false; fi
	@grep "^lane_views FAIL .*command [0-9]* is set_input_delay .*-max 560 " $(lane_views_case)/sdc.log
	@echo "lane_views refused tests/cases/lane_views_sdc_changed.sed, as it must"

own_checks := flat_timing timing_classes clock_skew tap_spread hold_buffers slvt_share idle_power scan_shift reset_x bound_checks mac spares bank_gate \
  store_pointer lane_views

.PHONY: checks checks-test checks-1ghz
checks: $(addprefix check-,$(own_checks))
checks-test: $(addsuffix -test,$(addprefix check-,$(own_checks)))

# The checks that depend on the clock period again at the 1.0 GHz grade, on the same layouts. The others read
# cells, chains or the RTL, which the grade does not change.
grade_checks := flat_timing timing_classes clock_skew tap_spread idle_power
grade_1ghz = checks_dir=build/checks$(suffix)_1ghz bench_period=1.0 flat_sdc=constraints/dittany_vrf.func_1ghz.sdc func_mode=func_1ghz \
  top_signoff=build/signoff/$(top)_1ghz lane_signoff=build/signoff/$(lane)_1ghz
checks-1ghz:
	$(MAKE) -k $(addprefix check-,$(grade_checks)) $(grade_1ghz)

# gated bank against the ungated one, proved on the register file model for the 64-word bank and the
# derivative's 128-word bank
.PHONY: check-bank_gate check-bank_gate-test

bank_gate_proofs := proof proof_r64

# A failing run goes on to list every property that it breaks, which took 161 s for the derivative's proof of
# the read gate on the write enable, so the refusal runs get a longer bound than the check.
bank_gate_seconds := 240
bank_gate_test_seconds := 480

# $(call bank_gate_run,folder,tasks,seconds): the named tasks, with one result line at the end of folder/bank_gate.log
# Only a status file that reads PASS for every task passes, so a time-out, an error or a missing tool fails.
bank_gate_run = ( sby_status=0; start=$$SECONDS; rm -rf $(foreach task,$(2),$(1)/bank_gate_$(task)); \
  timeout $(3) sby -f -j 4 --prefix $(1)/bank_gate tests/bank_gate/bank_gate.sby $(2) \
    > $(1)/bank_gate.log 2>&1 || sby_status=$$?; \
  result=PASS; parts="exit status $$sby_status after $$((SECONDS - start)) s"; \
  [ $$sby_status = 0 ] || result=FAIL; \
  for task in $(2); do \
    set -- $$(cat $(1)/bank_gate_$$task/status 2>/dev/null) none; \
    [ "$$1" = PASS ] || result=FAIL; \
    parts="$$parts, $$task $$1"; \
  done; \
  echo "bank_gate $$result $$parts" >> $(1)/bank_gate.log; [ $$result = PASS ] )

check-bank_gate:
	@mkdir -p $(checks_dir)
	@$(call verdict,bank_gate,$(checks_dir)/bank_gate.log,$(call bank_gate_run,$(checks_dir),$(bank_gate_proofs) reach reach_r64,$(bank_gate_seconds)))

# The read gate enabled by write_enable and a gate without its latch must each fail an equality, and the write
# gate's test enable tied high must fail the write clock, which is the only property that it breaks. Every
# case must fail the proofs of both bank sizes.
bank_gate_cases := read_gate_on_write_enable:read_data_equal gate_without_latch:read_data_equal+memory_equal \
  write_test_enable_high:write_clock_exact
check-bank_gate-test:
	@for item in $(bank_gate_cases); do \
	  name=$${item%%:*}; expected=$${item#*:}; expected=$${expected//+/|}; \
	  folder=$(checks_dir)/bank_gate_$$name; rm -rf $$folder && mkdir -p $$folder && cp -r rtl models tests $$folder; \
	  patch -s -p1 -d $$folder < tests/cases/bank_gate_$$name.patch || exit 1; \
	  if (cd $$folder && $(call bank_gate_run,.,$(bank_gate_proofs),$(bank_gate_test_seconds))); then echo "bank_gate passed tests/cases/bank_gate_$$name.patch"; exit 1; fi; \
	  for task in $(bank_gate_proofs); do \
	    failed=$$(grep "\[./bank_gate_$$task\] summary: *failed assertion" $$folder/bank_gate.log | \
	      grep -o "failed assertion bank_gate_proof\.[a-z_]*" | sed "s/.*\.//" | sort -u | paste -sd " "); \
	    if ! grep -Eq "\[./bank_gate_$$task\] summary: *failed assertion bank_gate_proof\.($$expected) " $$folder/bank_gate.log; then \
	      echo "bank_gate $$task failed tests/cases/bank_gate_$$name.patch without failing $$expected: $$(tail -n 1 $$folder/bank_gate.log)"; exit 1; \
	    fi; \
	    echo "bank_gate $$task refused tests/cases/bank_gate_$$name.patch, as it must, failing $$failed"; \
	  done; \
	  tail -n 1 $$folder/bank_gate.log; \
	done

# the derivative top's surviving mutants, each proved equal at every port to the model without a mutant
# A sign-off run writes its mutant folder under build/. The survivors and controls are read from its report,
# and the table gives each one's start by the draw's own description: start 1 applies a first reset with no
# mutant on before both copies run free (the Dittany-VRF interface, section Clocks). A control is a mutant that
# the bench catches, which the same set-up must refuse with a counterexample. Runs go in the table's order, so
# the longest are listed first.
.PHONY: check-mutant-proofs
mutants ?= build/signoff/dittany_vrf_r64/mutants
mutant_table ?= tests/mutant_proofs/starts.csv
mutant_proof_seconds ?= 2400
check-mutant-proofs:
	@mkdir -p $(checks_dir)
	@$(call verdict,mutant_proofs,$(checks_dir)/mutant_proofs.log,\
	  ( bash scripts/mutant_proofs.sh $(mutants) build/mutant_proofs $(mutant_table) $(mutant_proof_seconds) \
	    > $(checks_dir)/mutant_proofs.log 2>&1; run=$$?; grep -E "^(mutant|mutant_draw:|proof|control|reach) " $(checks_dir)/mutant_proofs.log; exit $$run ))
