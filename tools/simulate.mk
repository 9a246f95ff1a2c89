# SIMULATION
SIMULATOR := poppy

# $(call simulate,FILES,TOP,LOG): a four-state run of a netlist bench from the file list FILES, with the
# cells' specify blocks left out.
simulate = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads 3 > $(3) 2>&1

# $(call simulate_bench,FILES,TOP,LOG): an RTL bench from the file list FILES with a fixed seed, so that a
# run repeats exactly.
simulate_bench = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --seed 1 --threads 3 > $(3) 2>&1
