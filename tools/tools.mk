# Tool commands and options
#
# The Makefile and the flow includes use only these variables, so a change of
# tool stays inside this folder.

TOOL_THREADS ?= 4

# synthesis
GATESYN ?= gatesyn
SYNTH_VERSION = $(shell $(GATESYN) --version 2>/dev/null | head -1)
SYNTH_EFFORT ?= medium

# Synthesize a level into folder $2: $(call synth_command,LEVEL,FOLDER)
synth_command = SYNTH_TOP=$1 \
  SYNTH_RTL='$(RTL_$1)' \
  SYNTH_BLACKBOX='$(BLACKBOX_$1)' \
  SYNTH_LIBS='$(LIBS_SLOW) $(MACRO_LIBS_$1)' \
  SYNTH_LEFS='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_$1)' \
  SYNTH_DONT_USE='$(DONT_USE)' \
  SYNTH_SDC=$(SDC_FUNC_$1) \
  SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
  SYNTH_OUT=$2 \
  SYNTH_THREADS=$(TOOL_THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(GATESYN) tools/synth.tcl

# Write the word-level reference of a level: $(call reference_command,LEVEL,FILE)
reference_command = $(GATESYN) ref --top $1 \
  $(addprefix --lib ,$(LIBS_SLOW) $(MACRO_LIBS_$1)) \
  $(addprefix --blackbox ,$(BLACKBOX_$1)) \
  --findings $2.findings --threads $(TOOL_THREADS) -o $2 $(RTL_$1)

# equivalence
EQCHECK ?= eqcheck
EQUIVALENCE_VERSION = $(shell $(EQCHECK) --version 2>/dev/null | head -1)
EQUIVALENCE_WALL_S ?= 3600
EQUIVALENCE_LAYOUT_WALL_S ?= 1200

# Run a job file from its own folder: $(call eqcheck_command,JOB)
eqcheck_command = cd $(dir $1) && $(EQCHECK) --config $(notdir $1)

# simulation
POPPY ?= poppy
SIM_VERSION = $(shell $(POPPY) --version 2>/dev/null | head -1)
SIM ?= $(POPPY) sim
VERILATE ?= $(POPPY) verilate

# Simulate a file list in four states: $(call fourstate_command,FILE LIST,TOP,SEED)
fourstate_command = $(SIM) -f $1 --top $2 --seed $3 \
  --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

# The same for a netlist, with the cell models' timing left out
fourstate_netlist_command = $(call fourstate_command,$1,$2,$3) -nospecify

# Run the bench with plus-arguments: $(call bench_command,FILE LIST,TOP,SEED,PLUSARGS)
bench_command = $(call fourstate_command,$1,$2,$3) $4

# Define a macro for the simulator's compile: $(call sim_define,NAME)
sim_define = +define+$1

# place and route
LAYPNR ?= laypnr
PNR_VERSION = $(shell $(LAYPNR) --version 2>/dev/null | head -1)

# Run one layout script and exit: $(PNR) SCRIPT
PNR ?= $(LAYPNR) -exit

# The router's own wiring check and repair, which the routing stages source
ROUTE_HOOKS := tools/route_hooks.tcl

# Summarize a synthesis run: $(synth_summary_command) LEVEL FOLDER
synth_summary_command = $(PYTHON) tools/synth_summary.py

# Prove a netlist equal to the RTL of a level:
# $(call equivalence_command,LEVEL,SYNTHESIS FOLDER,NETLIST,WORK FOLDER)
equivalence_command = $(PYTHON) tools/eqcheck/run_job.py --top $1 --work $4 \
  --netlist $3 --stages $2/stages \
  --reference-command '$(call reference_command,$1,REFERENCE)' \
  $(addprefix --lib ,$(LIBS_SLOW) $(MACRO_LIBS_$1)) \
  $(addprefix --clock ,$(CLOCKS_$1)) --constant scan_en=0 \
  --wall $(or $5,$(EQUIVALENCE_WALL_S)) --threads $(TOOL_THREADS) --eqcheck '$(EQCHECK)' $6

# Prove a laid-out netlist equal to the RTL of a level, with the stitched scan
# outputs left out of the reference and of a copy of the netlist. The control
# rule is off because every scan input reads another register, which the RTL
# lacks: $(call equivalence_layout_command,LEVEL,SYNTHESIS FOLDER,NETLIST,WORK FOLDER,SCAN OUTPUTS)
equivalence_layout_command = $(call equivalence_command,$1,$2,$3,$4,$(EQUIVALENCE_LAYOUT_WALL_S),$(addprefix --remove-port ,$5) --control-rule-off)

# Print the version of each tool
.PHONY: tool-versions
tool-versions:
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "place and route: $(PNR_VERSION)"
	@echo "simulation: $(SIM_VERSION)"
	@echo "equivalence: $(EQUIVALENCE_VERSION)"
