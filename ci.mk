# Continuous integration

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_RESULTS := $(CI_OUT)/steps.tsv
CI_THREADS ?= 4
CI_CPUS ?= 0-$(shell echo $$(( $(CI_THREADS) - 1 )))

# Steps in the order that CI runs them. A step joins the list once it works
# from a clean checkout; a listed step whose inputs are missing fails.
CI_STEPS ?= model signoff-alb_slice signoff-maracas_alb bench-saturation bench-probes synth equivalence slvt fourstate \
  fourstate-netlist \
  layout slvt-placed early-alb_slice early-maracas_alb floorplan route-check \
  routed-alb_slice routed-maracas_alb equivalence-layout

# Every step's make gets the same threads and cores. The layout stamps hold
# the thread count, so a step with other settings would redo the layout.
CI_MAKE_VARS = TOOL_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS) PNR_CPUS=$(CI_CPUS) \
  ROUTE_THREADS=$(CI_THREADS) ROUTE_CPUS=$(CI_CPUS) CHECKS_THREADS=$(CI_THREADS) CHECKS_CPUS=$(CI_CPUS)
CI_MAKE = $(MAKE) --no-print-directory $(CI_MAKE_VARS)

# Last layout stage that CI runs at every level, which the layout and
# equivalence steps follow
LAST_LAYOUT_STAGE ?= final
CI_LAYOUT_TARGETS ?= $(addprefix $(LAST_LAYOUT_STAGE)-,$(LEVELS))

# The placed top reads the slice's views of placement.
EARLY_ARGS_maracas_alb = -D slice_views=$(BUILD)/alb_slice/layout/abstract

# database that each level's early checks read
$(foreach level,$(LEVELS),$(eval CI_PLACED_DEF_$(level) ?= $(BUILD)/$(level)/layout/place.def))

# Steps side by side. Where the machine has 15 cores or more, the sources'
# checks run in lane a while synthesis and layout run in lane b. Once the
# layout is done, lane b's checks of the placed and routed levels run as lanes
# c and d on its cores. Each layout step keeps lane b's thread count, so that
# no step redoes another's layout. With fewer cores every step runs in turn.
CI_CORES := $(shell nproc 2>/dev/null || echo 1)
CI_LANES ?= $(if $(shell test $(CI_CORES) -ge 15 && echo yes),2,1)
CI_A_CPUS ?= 0-3
CI_A_THREADS ?= 4
CI_B_CPUS ?= 4-11
CI_B_THREADS ?= 8
CI_LANE_A := model signoff-alb_slice signoff-maracas_alb bench-saturation bench-probes fourstate
CI_LANE_B := synth equivalence slvt fourstate-netlist layout
CI_LANE_C := early-alb_slice
CI_LANE_D := early-maracas_alb slvt-placed floorplan route-check routed-alb_slice routed-maracas_alb \
  equivalence-layout
CI_LANE_STEPS := $(CI_LANE_A) $(CI_LANE_B) $(CI_LANE_C) $(CI_LANE_D)
ifeq ($(CI_LANES),2)
  ifneq ($(sort $(CI_LANE_STEPS)),$(sort $(CI_STEPS)))
    $(error the CI lanes hold $(sort $(CI_LANE_STEPS)), not the steps $(sort $(CI_STEPS)))
  endif
endif

# Run every step, keep going past a failure, and record each result and time
# in the order of CI_STEPS.
.PHONY: ci ci-steps
ci:
	@mkdir -p $(CI_OUT)
	@: > $(CI_RESULTS)
	@rm -f $(CI_OUT)/lane-*.tsv
	@echo "==== CI on $(CI_CORES) cores in $(CI_LANES) lanes"
	@date +%s > $(CI_OUT)/start
	@$(MAKE) --no-print-directory sram-libs
	@if [ "$(CI_LANES)" = 2 ]; then \
	  { .ci/steps $(CI_OUT)/lane-a.tsv $(CI_A_CPUS) $(CI_A_THREADS) $(CI_LANE_A) 2>&1 | sed -u 's/^/[a] /'; } & \
	  { .ci/steps $(CI_OUT)/lane-b.tsv $(CI_B_CPUS) $(CI_B_THREADS) $(CI_LANE_B) 2>&1 | sed -u 's/^/[b] /'; \
	    { .ci/steps $(CI_OUT)/lane-c.tsv $(CI_B_CPUS) $(CI_B_THREADS) $(CI_LANE_C) 2>&1 | sed -u 's/^/[c] /'; } & \
	    { .ci/steps $(CI_OUT)/lane-d.tsv $(CI_B_CPUS) $(CI_B_THREADS) $(CI_LANE_D) 2>&1 | sed -u 's/^/[d] /'; } & \
	    wait; } & \
	  wait; \
	else \
	  .ci/steps $(CI_OUT)/lane-a.tsv $(CI_CPUS) $(CI_THREADS) $(CI_STEPS); \
	fi
	@for step in $(CI_STEPS); do \
	  line=$$(awk -F'\t' -v step=$$step '$$1 == step' $(CI_OUT)/lane-*.tsv | tail -1); \
	  if [ -n "$$line" ]; then echo "$$line"; else printf '%s\tmissing\t0\n' $$step; fi; \
	done > $(CI_RESULTS)
	@echo "==== CI summary"
	@awk -F'\t' '{ printf "%-22s %-7s %6d s\n", $$1, $$2, $$3; total += $$3 } END { printf "%-22s %-7s %6d s\n", "sum of steps", "", total }' $(CI_RESULTS)
	@echo "wall time $$(( $$(date +%s) - $$(cat $(CI_OUT)/start) )) s"
	@test -z "$$(awk -F'\t' '$$2 != "passed"' $(CI_RESULTS))"

ci-steps:
	@echo $(CI_STEPS)

# model unit tests
.PHONY: ci-model
ci-model:
	@echo "model unit tests"
	$(PYTHON) -m pytest -q model/tests

# Run sign-off and accept only the verdict given: $(call signoff_check,CONFIG,OUT,OPTIONS,VERDICT)
define signoff_check
@echo "sign-off of $1 with $3, reports in $2"
@mkdir -p $(dir $2)
@code=0; $(SIGNOFF) run $1 $3 -j $(CI_THREADS) --out $2 > $2.log 2>&1 || code=$$?; \
  cat $2.log; \
  verdict=$$(grep -v '^[[:space:]]*$$' $2.log | tail -1 || true); \
  echo "sign-off exit status $$code, verdict: $$verdict"; \
  case "$$verdict" in "$4"|"$4 "*) test "$$code" = 0 ;; *) false ;; esac
endef

# Sign-off's macro and supply checks of each routed level. The early checks of
# the placed levels judge the constraints (sdc, constrained, exceptions), which
# took 18 to 25 minutes a level on the routed ones, and check-route counts the
# router's markers and open wires in place of sign-off's routing check.
CI_ROUTED_CHECKS := macros,grid

# sign-off of the sources, the early checks of the placed levels and the
# layout checks of the routed ones
define ci_level_rules
.PHONY: ci-signoff-$1 ci-early-$1
ci-signoff-$1: sram-libs
	$$(call signoff_check,signoff/$1.toml,$(CI_OUT)/$1,--only lock$$(comma)design$$(comma)bench$$(comma)coverage$$(comma)mutants,SIGNOFF PARTIAL)

ci-early-$1: sram-libs
	@test -s $(CI_PLACED_DEF_$1) || { echo "no placed DEF of $1 at $(CI_PLACED_DEF_$1)"; exit 1; }
	$$(call signoff_check,signoff/$1.toml,$(CI_OUT)/$1.early,--early $(CI_PLACED_DEF_$1) $(EARLY_ARGS_$1),SIGNOFF PARTIAL)

.PHONY: ci-routed-$1
ci-routed-$1: sram-libs
	@test -s $(BUILD)/$1/final.def || { echo "no routed DEF of $1 at $(BUILD)/$1/final.def"; exit 1; }
	$$(call signoff_check,signoff/$1.toml,$(CI_OUT)/$1.routed,--only $$(CI_ROUTED_CHECKS),SIGNOFF PARTIAL)
endef
comma := ,
$(foreach level,$(LEVELS),$(eval $(call ci_level_rules,$(level))))

# synthesis and equivalence of both levels
.PHONY: ci-synth ci-equivalence
ci-synth:
	@echo "synthesis of $(LEVELS)"
	@$(CI_MAKE) synth

ci-equivalence:
	@echo "equivalence of the synthesized netlists with the RTL"
	@$(CI_MAKE) equivalence

# SLVT share of the synthesized and the placed levels
.PHONY: check-slvt ci-slvt ci-slvt-placed
check-slvt ci-slvt:
	@echo "SLVT share of the synthesized netlists"
	$(PYTHON) scripts/check_slvt.py $(SYNTH_NETLIST_alb_slice) $(SYNTH_NETLIST_maracas_alb)

ci-slvt-placed:
	@echo "SLVT share of the placed levels"
	$(PYTHON) scripts/check_slvt.py $(CI_PLACED_DEF_alb_slice) $(CI_PLACED_DEF_maracas_alb)

# layout through the last stage, at the thread count of CI
.PHONY: ci-layout ci-floorplan
ci-layout:
	@echo "layout stages: $(CI_LAYOUT_TARGETS)"
	@$(CI_MAKE) $(CI_LAYOUT_TARGETS)

ci-floorplan:
	@echo "placed levels against the floorplan plan"
	@$(CI_MAKE) check-floorplan

# Router markers, wiring faults, antennas and slack of the routed levels, each
# zero or better unless signoff/pending lists it
.PHONY: check-route ci-route-check
check-route ci-route-check:
	$(PYTHON) scripts/check_route.py $(LEVELS) --build $(BUILD) --stage final --pending signoff/pending

# Netlist of a layout stage, written from its database, and its proof against
# the RTL: $(call layout_netlist_rules,LEVEL,STAGE,LAYOUT FOLDER,SYNTHESIS FOLDER,WORK FOLDER,TARGET)
LAYOUT_NETLIST_STAGES := place cts groute route eco final
SCAN_OUTPUTS := scan_out

define layout_netlist_rules
$3/$2.v: $3/$2.odb scripts/write_netlist.tcl
	@echo "writing the netlist of $1 from $$<"
	@LAYOUT_DATABASE=$$< LAYOUT_NETLIST=$$@ $$(PIN_CPUS) $$(PNR) scripts/write_netlist.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; echo "no netlist of $1 from $$<"; exit 1; }
	@test -s $$@ || { echo "the netlist $$@ is empty"; exit 1; }

.PHONY: $6
$6: $3/$2.v $4/$1.v
	@echo "equivalence of the $2 netlist of $1 with the RTL"
	@$$(call equivalence_layout_command,$1,$4,$$<,$5,$(SCAN_OUTPUTS))
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_NETLIST_STAGES),$(eval $(call layout_netlist_rules,$(level),$(stage),\
$(LAYOUT_DIR_$(level)),$(SYNTH_DIR_$(level)),$(BUILD)/$(level)/equivalence_$(stage),equivalence-$(stage)-$(level)))))

# Equivalence of the last stage's netlist of every level. Each level runs even
# when one before it fails, and a level whose database is missing fails.
.PHONY: equivalence-layout ci-equivalence-layout
equivalence-layout ci-equivalence-layout:
	@echo "equivalence of the $(LAST_LAYOUT_STAGE) netlists with the RTL"
	@failed=; \
	for level in $(LEVELS); do \
	  database=$(BUILD)/$$level/layout/$(LAST_LAYOUT_STAGE).odb; \
	  if [ ! -s $$database ]; then echo "no $(LAST_LAYOUT_STAGE) database of $$level at $$database"; failed="$$failed $$level"; continue; fi; \
	  $(CI_MAKE) equivalence-$(LAST_LAYOUT_STAGE)-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "equivalence of the $(LAST_LAYOUT_STAGE) netlist failed:$$failed"; exit 1; fi

# four-state reset simulation of the block
FOURSTATE_RTL_ROOT ?= .
FOURSTATE_SEED ?= 1
FOURSTATE_DIR := $(CI_OUT)/fourstate
FOURSTATE_RTL_DIRS := lib models slice top
FOURSTATE_TB ?= tests/fourstate/alb_fourstate_tb.sv
FOURSTATE_FILES = $(sort $(wildcard $(FOURSTATE_RTL_ROOT)/rtl/*_pkg.sv $(FOURSTATE_RTL_ROOT)/rtl/*/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(FOURSTATE_RTL_DIRS:%=$(FOURSTATE_RTL_ROOT)/rtl/%/*.sv)))) \
  $(FOURSTATE_TB)

# the runs with the testbench's probes, and the runs that must fail on the RTL faults of tests/cases
.PHONY: ci-bench-probes
ci-bench-probes:
	$(MAKE) --no-print-directory bench-probes bench-fault-idle-wraps bench-fault-wrap-count-three \
	  bench-fault-response-in-reset \
	  BENCH_CPUS=$(CI_CPUS) BENCH_THREADS=$(CI_THREADS)

# shared-bucket counter at saturation, and the same run failing on a count that wraps
.PHONY: ci-bench-saturation
ci-bench-saturation:
	$(MAKE) --no-print-directory bench-saturation bench-saturation-wrap BENCH_CPUS=$(CI_CPUS) BENCH_THREADS=$(CI_THREADS)

.PHONY: fourstate ci-fourstate
fourstate ci-fourstate:
	@echo "four-state reset simulation of maracas_alb, sources in $(FOURSTATE_RTL_ROOT)/rtl"
	@test -s $(FOURSTATE_RTL_ROOT)/rtl/top/maracas_alb.sv || { echo "no RTL of maracas_alb in $(FOURSTATE_RTL_ROOT)/rtl"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(FOURSTATE_FILES) > $(FOURSTATE_DIR)/files.f
	@code=0; $(call fourstate_command,$(FOURSTATE_DIR)/files.f,alb_fourstate_tb,$(FOURSTATE_SEED)) \
	  > $(FOURSTATE_DIR)/sim.log 2>&1 || code=$$?; \
	  cat $(FOURSTATE_DIR)/sim.log; \
	  echo "simulator exit status $$code"; \
	  test "$$code" = 0 && grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log \
	    && ! grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/sim.log

# four-state reset simulation of the synthesized block
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
FOURSTATE_NETLIST_DIR := $(CI_OUT)/fourstate_netlist
FOURSTATE_NETLISTS ?= $(SYNTH_NETLIST_alb_slice) $(SYNTH_NETLIST_maracas_alb)
FOURSTATE_MACRO_MODELS = $(sort $(wildcard $(FOURSTATE_RTL_ROOT)/rtl/models/fake*.sv))

.PHONY: fourstate-netlist ci-fourstate-netlist
fourstate-netlist ci-fourstate-netlist:
	@echo "four-state reset simulation of the netlists $(FOURSTATE_NETLISTS)"
	@for netlist in $(FOURSTATE_NETLISTS); do \
	  test -s $$netlist || { echo "no netlist at $$netlist"; exit 1; }; \
	done
	@rm -rf $(FOURSTATE_NETLIST_DIR)/cells
	@mkdir -p $(FOURSTATE_NETLIST_DIR)/cells

	@# Copy the kit's RVT models once for each threshold. The copies for LVT and
	@# SLVT drop the shared primitives, and every primitive instance gets a name,
	@# which the simulator requires.
	@models=$$(ls $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v); \
	test -n "$$models" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }; \
	for model in $$models; do \
	  name=$$(basename $$model .v); \
	  for vt in R L SL; do \
	    if [ $$vt = R ]; then cat $$model; \
	    else sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model; fi \
	    | awk '{ if (match($$0, /^[ \t]*altos_[a-z_0-9]+ \(/)) sub(/ \(/, " udp_" NR " ("); print }' \
	    > $(FOURSTATE_NETLIST_DIR)/cells/$${name}_$$vt.v; \
	  done; \
	done

	@# List the RVT copies first, since they alone define the primitives.
	@{ echo $(FOURSTATE_RTL_ROOT)/rtl/alb_pkg.sv; ls $(FOURSTATE_NETLIST_DIR)/cells/*_R.v; \
	  ls $(FOURSTATE_NETLIST_DIR)/cells/*_L.v $(FOURSTATE_NETLIST_DIR)/cells/*_SL.v; \
	  printf '%s\n' $(FOURSTATE_MACRO_MODELS) $(FOURSTATE_NETLISTS) $(FOURSTATE_TB); \
	} > $(FOURSTATE_NETLIST_DIR)/files.f
	@code=0; $(call fourstate_netlist_command,$(FOURSTATE_NETLIST_DIR)/files.f,alb_fourstate_tb,$(FOURSTATE_SEED)) \
	  > $(FOURSTATE_NETLIST_DIR)/sim.log 2>&1 || code=$$?; \
	  cat $(FOURSTATE_NETLIST_DIR)/sim.log; \
	  echo "simulator exit status $$code"; \
	  test "$$code" = 0 && grep -qx 'FOURSTATE PASS' $(FOURSTATE_NETLIST_DIR)/sim.log \
	    && ! grep -q 'FOURSTATE FAIL' $(FOURSTATE_NETLIST_DIR)/sim.log

FLOW_HELP += \
  "  ci                   every CI step in turn: $(CI_STEPS)" \
  "  ci-STEP              one CI step" \
  "  equivalence-STAGE-LEVEL prove the netlist of a layout stage (place, ..., final) equal to the RTL" \
  "  equivalence-layout   the same at $(LAST_LAYOUT_STAGE), the last stage that CI runs, for both levels" \
  "  fourstate            four-state reset simulation of the block" \
  "  fourstate-netlist    the same on the synthesized netlists" \
  "  check-slvt           SLVT share of the synthesized levels"
