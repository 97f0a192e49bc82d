SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

tool_files := tools/tools.mk tools/synth.tcl tools/equiv.sh tools/strip_ports.py

# $(call synthesize,top,folder,constraints,sources,macro libraries,macro views)
# A constraint that synthesis can't apply is only a warning there (SDC-nnn), so the log is searched for one.
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" \
  SYNTH_MACRO_LIBS="$(5)" SYNTH_MACRO_LEFS="$(6)" THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; false; }; \
  if grep "\[SDC-" $(2)/synth.log; then rm -f $(2)/synth.v; false; fi

# $(call layout,level,script,log,variables)
layout = $(4) LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) \
  $(PNR) -exit $(2) > build/$(1)/$(3).log 2>&1 || { tail -30 build/$(1)/$(3).log; false; }

# $(call layout_log,level,script,log file,variables), for a log outside the level's folder
layout_log = $(4) LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) \
  $(PNR) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); false; }

# $(call equivalence,level,netlist,sources)
equivalence = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3)
