# simulators of the project's own checks
CHECK_THREADS ?= 4

# $(call simulate,TOPS,FOLDER,NAME=VALUE ...) runs FOLDER/files.f in four
# states with the given parameters of the tops
simulate = poppy sim -f $(2)/files.f $(addprefix --top ,$(1)) $(addprefix -G ,$(3)) --seed 1 \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(2)/cache

# netlists from X, with the specify blocks off since no SDF is read
simulate_netlist = $(call simulate,$(1),$(2)) -nospecify $(3)
