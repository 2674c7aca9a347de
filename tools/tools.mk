# ===========================================================================
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# ===========================================================================

THREADS ?= 4

SYN   := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck
