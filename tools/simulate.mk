# SIMULATION
SIMULATOR := poppy

# $(call simulate,FILES,TOP,LOG): a four-state run of a netlist bench from the file list FILES, with the
# cells' specify blocks left out.
simulate = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads 3 > $(3) 2>&1
