SIM := poppy

# $(call simulate,log,tops,sources and options)
simulate = $(SIM) sim $(foreach top,$(2),--top $(top)) --seed 1 --threads 4 $(3) > $(1) 2>&1

# the same with one thread to simulate and one to build, for runs that go side by side
# A run still takes up to 1.7 cores, so two at a time keep within four.
simulate_serial = $(SIM) sim $(foreach top,$(2),--top $(top)) --seed 1 --threads 1 --build-threads 1 -j 1 $(3) > $(1) 2>&1

# $(call simulate_random_start,log,top,seed,part,sources and options): every register of each instance of the part
# starts from a two-state value drawn from the seed. The part's own assertions are left out, because they judge
# states that only a reset makes reachable.
simulate_random_start = $(SIM) sim --top $(2) --seed $(3) --threads 4 --two-state=random:$(3) --two-state-module $(4) \
  --two-state-no-assert $(5) > $(1) 2>&1

# $(call cell_models,files): cell models read as a library, without their timing
cell_models = $(foreach file,$(1),-v $(file)) -nospecify

# $(call check_layout,log,script,variables)
check_threads ?= 4
check_layout = $(3) THREADS=$(check_threads) $(PNR) -exit $(2) > $(1) 2>&1

# $(call equivalence_rtl,top,folder,golden sources,revised sources): two versions of the RTL proved equal through a
# netlist of the revised one
equivalence_rtl = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=2 tools/equiv_rtl.sh $(1) $(2) "$(3)" "$(4)"
