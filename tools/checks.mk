SIM := poppy

# $(call simulate,log,tops,sources and options)
simulate = $(SIM) sim $(foreach top,$(2),--top $(top)) --seed 1 --threads 4 $(3) > $(1) 2>&1

# the same on one thread, for runs that go four side by side
simulate_serial = $(SIM) sim $(foreach top,$(2),--top $(top)) --seed 1 --threads 1 $(3) > $(1) 2>&1

# $(call cell_models,files): cell models read as a library, without their timing
cell_models = $(foreach file,$(1),-v $(file)) -nospecify

# $(call check_layout,log,script,variables)
check_layout = $(3) THREADS=4 $(PNR) -exit $(2) > $(1) 2>&1
