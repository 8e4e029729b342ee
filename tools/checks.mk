# four-state simulation
SIM := poppy
# The check scripts fill in {files}, {top} and {seed}. FUNCTIONAL selects the
# plain form of the SRAM models, whose timing checks fire on zero-delay edges,
# and netlists run with the cells' timing blocks off.
SIM_RTL_RUN := $(SIM) sim --threads 4 --build-threads 4 +define+FUNCTIONAL -f {files} --top {top} --seed {seed}
SIM_GATE_RUN := $(SIM) sim --threads 4 --build-threads 4 -nospecify +define+FUNCTIONAL -f {files} --top {top} --seed {seed}
