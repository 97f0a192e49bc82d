# hand-off views of both levels, from their final layouts
# Each view is read back by the tool that will use it. A read-back recipe keeps going when its session fails,
# so that the manifest can list every view, and the manifest then fails the target.
handoff_dir := build/handoff$(suffix)
handoff_logs := $(handoff_dir)/logs
handoff_corners := SS TT FF

handoff_lane_libs := $(foreach corner,$(handoff_corners),$(handoff_dir)/$(lane)_$(corner).lib)
handoff_lane_spef := $(foreach corner,$(handoff_corners),$(handoff_dir)/$(lane)_$(corner).spef)
handoff_top_spef := $(foreach corner,$(handoff_corners),$(handoff_dir)/$(top)_$(corner).spef)
# the func_1ghz mode is the functional mode at the 1.0 GHz grade
handoff_modes := func func_1ghz shift
handoff_sdc := $(foreach level,$(lane) $(top),$(foreach mode,$(handoff_modes),$(handoff_dir)/$(level).$(mode).sdc))
handoff_gds := $(addprefix $(handoff_dir)/,$(lane).gds $(top).gds $(top)_flat.gds)

handoff_files := $(handoff_dir)/$(lane).lef $(handoff_lane_libs) \
  $(addprefix $(handoff_dir)/,$(lane).v $(top).v $(top)_flat.v) $(handoff_gds) \
  $(handoff_lane_spef) $(handoff_top_spef) $(handoff_sdc) \
  $(addprefix $(handoff_dir)/,budgets.rpt budgets_1ghz.rpt budgets_shift.rpt htree.tcl tap_arrival_SS.rpt tap_arrival_FF.rpt idle_power.rpt)
handoff_reads := $(addprefix $(handoff_logs)/,$(foreach mode,$(handoff_modes),read_top_$(mode).log read_lane_$(mode).log) \
  read_flat.log read_gds_$(lane).log read_gds_$(top).log read_gds_$(top)_flat.log \
  taps_SS.log taps_FF.log htree.log idle_power.log lane_views.log)

handoff: $(handoff_files) $(handoff_reads)
	@python3 flow/handoff/manifest.py --logs $(handoff_logs) --out $(handoff_dir)/manifest.txt $(handoff_files)

# lane abstract and timing views
# The abstract gains SYMMETRY Y, without which a placer may not mirror the right pair of lanes.
$(handoff_dir)/$(lane).lef: build/$(lane)/$(lane).lef build/$(lane)/$(lane)_SS.lib
	@mkdir -p $(@D)
	sed -e '1a # SYMMETRY Y added by make handoff, for the lanes placed mirrored' -e '/^  SYMMETRY /d' \
	  -e '/^  SIZE /a\  SYMMETRY Y ;' $< > $@

$(handoff_lane_libs): $(handoff_dir)/$(lane)_%.lib: build/$(lane)/$(lane)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# netlists and parasitics
# The kit's extraction rules hold a single RC model, so the three corners' files carry the same extraction.
$(handoff_dir)/$(lane).v $(handoff_lane_spef) &: build/$(lane)/final.odb flow/handoff/extract.tcl $(lane_settings) $(common)
	@mkdir -p $(handoff_logs)
	@rm -f $(handoff_dir)/$(lane).v $(handoff_lane_spef)
	$(call layout_log,$(lane),flow/handoff/extract.tcl,$(handoff_logs)/extract_$(lane).log,HANDOFF=$(handoff_dir)) || \
	  { rm -f $(handoff_dir)/$(lane).v $(handoff_lane_spef); false; }

$(handoff_dir)/$(top).v $(handoff_top_spef) &: $(top_build)/final.odb flow/handoff/extract.tcl $(top_settings) \
    $(common)
	@mkdir -p $(handoff_logs)
	@rm -f $(handoff_dir)/$(top).v $(handoff_top_spef)
	$(call layout_log,$(top),flow/handoff/extract.tcl,$(handoff_logs)/extract_$(top).log,HANDOFF=$(handoff_dir) LAYOUT=$(top_build)/final.odb) || \
	  { rm -f $(handoff_dir)/$(top).v $(handoff_top_spef); false; }

$(handoff_dir)/$(top)_flat.v: $(handoff_dir)/$(lane).v $(handoff_dir)/$(top).v
	{ echo "// $(lane) and $(top) from their final layouts, joined by make handoff"; cat $^; } > $@

# constraints of each mode, with the port delays tied to a register pin of the built tree
$(handoff_dir)/$(lane).%.sdc: constraints/$(lane).%.sdc $(handoff_dir)/$(lane).v $(handoff_dir)/$(lane)_SS.spef \
    flow/handoff/constraints.tcl $(lane_settings) $(common)
	@rm -f $@
	$(call layout_log,$(lane),flow/handoff/constraints.tcl,$(handoff_logs)/constraints_$(lane).$*.log,HANDOFF=$(handoff_dir) MODE=$*) || \
	  { rm -f $@; false; }

$(handoff_dir)/$(top).%.sdc: constraints/dittany_vrf.%.sdc $(handoff_dir)/$(top).v $(handoff_dir)/$(top)_SS.spef \
    build/$(lane)/$(lane)_SS.lib flow/handoff/constraints.tcl $(top_settings) $(common)
	@rm -f $@
	$(call layout_log,$(top),flow/handoff/constraints.tcl,$(handoff_logs)/constraints_$(top).$*.log,HANDOFF=$(handoff_dir) MODE=$*) || \
	  { rm -f $@; false; }

# layout streams
$(handoff_dir)/$(lane).gds: build/$(lane)/final.gds
$(handoff_dir)/$(top).gds: $(top_build)/top.gds
$(handoff_dir)/$(top)_flat.gds: $(top_build)/final.gds
$(handoff_gds):
	@mkdir -p $(@D)
	cp $< $@

# the scan_in setup and hold arcs of the lane views, which the top's shift mode times
$(handoff_logs)/lane_views.log: $(handoff_lane_libs) scripts/lane_views.py
	@mkdir -p $(@D)
	-python3 scripts/lane_views.py $(handoff_lane_libs) > $@ 2>&1

# H-tree
# The copy must be the script whose hash the top's H-tree stage recorded.
$(handoff_dir)/htree.tcl: flow/dittany_vrf/htree.tcl $(top_build)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(handoff_logs)/htree.log: $(handoff_dir)/htree.tcl build/$(top)/htree.inputs
	@mkdir -p $(@D)
	@if grep -q "^$$(sha256sum < $< | cut -c1-64)  flow/dittany_vrf/htree.tcl$$" build/$(top)/htree.inputs; then \
	  echo "view htree.tcl OK the script that built the H-tree, by its hash in build/$(top)/htree.inputs"; \
	else \
	  echo "view htree.tcl FAIL not the script that built the H-tree of build/$(top)"; \
	fi > $@

# read-backs
$(handoff_logs)/read_top_%.log: $(handoff_dir)/$(lane).lef $(handoff_lane_libs) $(handoff_dir)/$(top).v $(handoff_top_spef) \
    $(handoff_dir)/$(top).%.sdc flow/handoff/read_top.tcl $(top_settings) $(common)
	@mkdir -p $(@D)
	-$(call layout_log,$(top),flow/handoff/read_top.tcl,$(handoff_logs)/read_top_$*.log,HANDOFF=$(handoff_dir) MODE=$*)

$(handoff_dir)/budgets.rpt: $(handoff_logs)/read_top_func.log ;
$(handoff_dir)/budgets_1ghz.rpt: $(handoff_logs)/read_top_func_1ghz.log ;
$(handoff_dir)/budgets_shift.rpt: $(handoff_logs)/read_top_shift.log ;

$(handoff_logs)/read_lane_%.log: $(handoff_dir)/$(lane).v $(handoff_lane_spef) $(handoff_dir)/$(lane).%.sdc \
    flow/handoff/read_lane.tcl $(lane_settings) $(common)
	@mkdir -p $(@D)
	-$(call layout_log,$(lane),flow/handoff/read_lane.tcl,$(handoff_logs)/read_lane_$*.log,HANDOFF=$(handoff_dir) MODE=$*)

$(handoff_logs)/read_flat.log: $(handoff_dir)/$(top)_flat.v flow/handoff/read_flat.tcl $(common)
	@mkdir -p $(@D)
	-$(call layout_log,$(top),flow/handoff/read_flat.tcl,$(handoff_logs)/read_flat.log,HANDOFF=$(handoff_dir))

$(handoff_logs)/read_gds_$(lane).log: gds_check = --top $(lane) --block $(bank) --instances 4 --empty $(bank)
$(handoff_logs)/read_gds_$(top).log: gds_check = --top $(top) --block $(lane) --instances 4 --mirrored 2 \
  --empty '$(lane)|$(bank)'
$(handoff_logs)/read_gds_$(top)_flat.log: gds_check = --top $(top) --block $(lane) --instances 4 --mirrored 2 \
  --empty $(bank)
$(handoff_logs)/read_gds_%.log: $(handoff_dir)/%.gds flow/handoff/read_gds.py
	@mkdir -p $(@D)
	-$(PYTHON_EXE) flow/handoff/read_gds.py --gds $< $(gds_check) > $@ 2>&1

# tap arrivals at SS and FF, flat, with extracted wires
$(handoff_dir)/tap_arrival_SS.rpt $(handoff_dir)/tap_arrival_FF.rpt: $(handoff_dir)/tap_arrival_%.rpt: $(handoff_logs)/taps_%.log ;

$(handoff_logs)/taps_%.log: $(handoff_dir)/$(top)_flat.v $(handoff_dir)/$(top).func.sdc \
    $(handoff_dir)/$(top)_%.spef $(handoff_dir)/$(lane)_%.spef flow/handoff/taps.tcl $(common)
	@mkdir -p $(@D)
	@rm -f $(handoff_dir)/tap_arrival_$*.rpt
	-$(call layout_log,$(top),flow/handoff/taps.tcl,$(handoff_logs)/taps_$*.log,HANDOFF=$(handoff_dir) CORNER=$*)

# idle power, from the own check on the final netlists
$(handoff_dir)/idle_power.rpt: $(handoff_logs)/idle_power.log ;

$(handoff_logs)/idle_power.log: build/$(lane)/final.odb $(top_build)/final.odb $(lane_def) $(top_def) \
    $(power_netlists) $(lane_signoff)/parasitics/TT.spef $(top_signoff)/parasitics/TT.spef \
    $(lane_signoff)/report.json $(top_signoff)/report.json scripts/check_idle_power.tcl scripts/idle_power.py \
    flow/handoff/idle_power.py
	@mkdir -p $(@D)
	@rm -f $(handoff_dir)/idle_power.rpt
	-$(MAKE) --no-print-directory check-idle_power > $(handoff_logs)/idle_power_check.log 2>&1
	-python3 flow/handoff/idle_power.py --check-log $(handoff_logs)/idle_power_check.log --checks $(checks_dir) \
	  --top-report $(top_signoff)/report.json --lane-report $(lane_signoff)/report.json \
	  --out $(handoff_dir)/idle_power.rpt > $@ 2>&1

# the read-backs on bad views
# Each must refuse: the abstract as the flow writes it, the lane's stream offered as the top's, a flat
# netlist without the lane module, a manifest that names a file not written, and a lane view without the setup
# arc of scan_in[2].
handoff_test := $(checks_dir)/handoff
.PHONY: handoff-test
handoff-test: $(handoff_files)
	@rm -rf $(handoff_test) && mkdir -p $(handoff_test)/logs
	@for file in $(notdir $(handoff_lane_libs) $(handoff_top_spef) $(top).v $(top).func.sdc); do \
	  ln -s $(abspath $(handoff_dir))/$$file $(handoff_test)/$$file; done
	@cp build/$(lane)/$(lane).lef $(handoff_test)/$(lane).lef
	@if $(call layout_log,$(top),flow/handoff/read_top.tcl,$(handoff_test)/logs/read_top.log,HANDOFF=$(handoff_test) MODE=func) \
	  > /dev/null; then echo "read_top passed an abstract without SYMMETRY Y"; false; fi
	@grep "^view $(lane).lef FAIL no SYMMETRY Y" $(handoff_test)/logs/read_top.log
	@if $(PYTHON_EXE) flow/handoff/read_gds.py --gds $(handoff_dir)/$(lane).gds --top $(top) --block $(lane) \
	  --instances 4 --mirrored 2; then echo "read_gds passed the lane's stream as the top's"; false; fi
	@cp $(handoff_dir)/$(top).v $(handoff_test)/$(top)_flat.v
	@if $(call layout_log,$(top),flow/handoff/read_flat.tcl,$(handoff_test)/logs/read_flat.log,HANDOFF=$(handoff_test)) \
	  > /dev/null; then echo "read_flat linked a flat netlist without $(lane)"; false; fi
	@grep "^view $(top)_flat.v FAIL" $(handoff_test)/logs/read_flat.log
	@if python3 flow/handoff/manifest.py --logs $(handoff_logs) --out $(handoff_test)/manifest.txt \
	  $(handoff_files) $(handoff_dir)/$(lane)_SSG.lib > /dev/null; then echo "manifest passed a missing file"; false; fi
	@grep "^$(lane)_SSG.lib .* FAIL *missing" $(handoff_test)/manifest.txt
	@mkdir -p $(handoff_test)/views/logs
	@python3 tests/cases/lane_views_arc_removed.py $(handoff_dir)/$(lane)_SS.lib > $(handoff_test)/views/$(lane)_SS.lib
	@python3 scripts/lane_views.py $(handoff_test)/views/$(lane)_SS.lib > $(handoff_test)/views/logs/lane_views.log 2>&1 || true
	@if python3 flow/handoff/manifest.py --logs $(handoff_test)/views/logs --out $(handoff_test)/views/manifest.txt \
	  $(handoff_test)/views/$(lane)_SS.lib > /dev/null; then echo "manifest passed a lane view without a scan_in setup arc"; false; fi
	@grep "^$(lane)_SS.lib .* FAIL *scan_in\[2\] has no setup_rising arc against clk" $(handoff_test)/views/manifest.txt
	@echo "the read-backs refused every bad view, as they must"
