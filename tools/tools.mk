# Team tools: the commands that the Makefile runs for each step

THREADS ?= 4

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis reads its settings from the environment: tools/synth.tcl
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# Placement, clock tree and routing: OpenROAD's command line, followed by the stage's script
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# Simulation, followed by the file list and the simulator's own options
SIM = $(SIM_EXE) sim --threads $(THREADS) --build-threads $(THREADS)

# Equivalence, followed by the job file. The checker takes no thread option beside a job file, so
# the job must carry the line from EQUIV_JOB_THREADS.
EQUIV = $(EQUIV_EXE) --config
EQUIV_JOB_THREADS = threads: $(THREADS)
