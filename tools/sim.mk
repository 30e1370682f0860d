# four-state simulator
# SIM compiles and runs at once, from the usual -f, -v, -G, +define+ and
# --top-module options followed by plusargs, and exits non-zero on $fatal,
# $error or a failed assertion.
POPPY ?= poppy
SIM_THREADS ?= 1
SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# random start of every instance of {module}, drawn from {seed}
SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {module}

export SIM SIM_RANDOM_START
