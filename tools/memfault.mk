# The memory test's fault cases run one simulation a thread, side by side.
# The runner fills in {files}, {top} and {seed}.
MEMFAULT_SIM_RUN := poppy sim --threads 1 --build-threads 1 -f {files} --top {top} --seed {seed}
