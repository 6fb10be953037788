# simulators of the project's own checks
CHECK_THREADS ?= 4

# gate level in Icarus, with cell models written by Yosys from Liberty
GATE_COMPILE = iverilog -g2012
GATE_RUN = vvp -n
cell_models = yosys -q -p "$(foreach lib,$(1),read_liberty -ignore_miss_func $(lib);) opt -purge; write_verilog -noattr $(2)"

# rtl in four states: $(call simulate,TOP,FOLDER,NAME=VALUE ...) runs
# FOLDER/files.f with the given parameters of TOP
simulate = poppy sim -f $(2)/files.f --top $(1) $(addprefix -G ,$(3)) --seed 1 \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(2)/cache
