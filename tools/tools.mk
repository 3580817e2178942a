# synthesis: gatesyn, with its own script
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: laypnr runs the OpenROAD scripts of flow/, on 8 threads
LAYOUT = laypnr -exit -no_splash -threads 8

# a Tcl shell with the timer's commands, which reads laypnr's databases
export TIMER = laypnr -exit -no_init
# the same on 2 threads, for the model correlation's sessions, four side by side
CORRELATE_TIMER = $(TIMER) -threads 2

# the placed drop estimate's analysis, in OpenROAD: laypnr's reads a macro's current in over all its supply metal,
# and read 0.33% on a routed layout where sign-off's analysis read 1.93%
GRID_ANALYSIS = openroad -exit -no_init -no_splash -threads 4

# equivalence: eqcheck, through its job writer
EQUIVALENCE = bash tools/equiv.sh

# simulation: poppy, in four states, with {files} and {top} filled in by the checks
SIMULATE = poppy sim
export SIM_FOURSTATE = $(SIMULATE) -nospecify --threads 4 -f {files} --top {top}

# a unit bench: {files} simulated from {top} with the random seed {seed}, on one thread
export SIM_UNIT = $(SIMULATE) --threads 1 -f {files} --top {top} --seed {seed}
