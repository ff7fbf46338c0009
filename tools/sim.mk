# Simulation with poppy

# Four-state run from X, with timing checks and specify paths off, on at most four threads
# $(1) file list, $(2) top, $(3) log, $(4) more words such as plusargs
sim_run = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 --build-threads 4 $(4) > $(3) 2>&1

# Sequential cells start from a random state instead of X
SIM_RANDOM_START := -initreg random:1
