# four-state simulation
SIM := poppy
# The check scripts fill in {files}, {top} and {seed}. FUNCTIONAL selects the
# plain form of the SRAM models, whose timing checks fire on zero-delay edges,
# and netlists run with the cells' timing blocks off.
SIM_RTL_RUN := $(SIM) sim --threads 4 --build-threads 4 +define+FUNCTIONAL -f {files} --top {top} --seed {seed}
SIM_GATE_RUN := $(SIM) sim --threads 4 --build-threads 4 -nospecify +define+FUNCTIONAL -f {files} --top {top} --seed {seed}

# reset control's sequence registers from random binary values, the rest unknown
SIM_SEQUENCE_START := --two-state=random:{seed}
SIM_SEQUENCE_SCOPE := --two-state-scope {scope}

# random starts: the design under test, with every cell and macro below it,
# starts from {start} (random:SEED, 1 or 0). A netlist runs in the fast
# two-state form without delays, which draws the same start state and takes
# about 20 s against 190 s at plain pace. Nothing in the netlists or models is
# delayed once their timing blocks are off. The fast form keeps a second
# thread busy besides the one simulating, so two runs go side by side.
SIM_START_JOBS := 2
SIM_START_RTL_RUN := $(SIM) sim --threads 1 --build-threads 1 +define+FUNCTIONAL -f {files} --top {top} --seed {seed} \
	--two-state={start} --two-state-module {design}
SIM_START_GATE_RUN := $(SIM) sim --threads 1 --build-threads 1 -nospecify +define+FUNCTIONAL -f {files} --top {top} \
	--seed {seed} --two-state={start} --two-state-module {design} --two-state-fast --two-state-untimed
