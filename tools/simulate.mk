# $(SIMULATE_ZERO) TOP FILES... +ARGS is $(SIMULATE) with every register starting at 0 and the
# build held to four threads. The functional bench needs it: the reset handshake between the two
# clocks has flops without a reset, which stay unknown from X, so no APB transfer completes.
SIMULATE_ZERO = $(SIM_TOOL) sim --threads 4 --build-threads 4 --seed 1 -nospecify --x-initial 0 --top
