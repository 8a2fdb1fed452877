# Murphi models of the APS exchange and the lane pipeline

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 4
MURPHI_TIME_LIMIT ?= 300

.PHONY: model model-mutants model-tools

# Install the model checker when it is missing
model-tools:
	@command -v rumur > /dev/null || apt-get install -y rumur

# Check both models at every size that run.sh lists
model: model-tools
	MURPHI_THREADS=$(MURPHI_THREADS) MURPHI_TIME_LIMIT=$(MURPHI_TIME_LIMIT) \
	  $(MURPHI_DIR)/run.sh $(MURPHI_BUILD)

# Plant one bug at a time and make sure the named check catches it.
# Mutants run on one thread, because with two the first error found can change
# from run to run when a bug breaks more than one check.
model-mutants: model-tools
	MURPHI_MUTANT_THREADS=1 MURPHI_TIME_LIMIT=$(MURPHI_TIME_LIMIT) \
	  $(MURPHI_DIR)/mutants.sh $(MURPHI_BUILD)
