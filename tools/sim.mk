# GATE-LEVEL SIMULATION
SIMULATOR = poppy

# Runs in four states from unknown registers and memories, with the cells' specify blocks left out. In
# this simulator a flop behind more clock buffers than its neighbour still takes the neighbour's old value,
# which zero-delay runs of the kit's flop models need.
# $(call GATE_SIM_RUN,file list,top,plusargs,log)
GATE_SIM_RUN = $(SIMULATOR) sim -nospecify --threads $(GATESIM_THREADS) --seed 1 \
    -f $(1) --top $(2) $(3) > $(4) 2>&1

# Exit status of a run in which the bench called $error.
GATE_SIM_FAILED = 1
