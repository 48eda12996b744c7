# tool commands for every stage; the rest of the flow names only these variables
SYNTH ?= gatesyn
PNR ?= laypnr -exit -no_init
SIM ?= poppy sim
EQUIV ?= eqcheck
PNR_THREADS ?= 8
SYNTH_THREADS ?= 8
