# Simulator commands of the test scripts

# The scripts fill in {files}, {top} and {seed}. Both run in four states. The
# netlist command turns off the cells' specify blocks, so that the kit's
# models act as zero-delay cells.
SIM_THREADS ?= 2
SIM_RTL := poppy sim --threads $(SIM_THREADS) --build-threads 4 -f {files} --top {top} --seed {seed}
SIM_NETLIST := poppy sim --threads $(SIM_THREADS) --build-threads 4 -nospecify -f {files} --top {top} --seed {seed}
