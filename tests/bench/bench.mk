# Project bench runs outside sign-off

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 3
BENCH_CPUS ?= 12-14
BENCH_PIN ?= taskset -c $(BENCH_CPUS)

# Set BENCH_RTL_ROOT to run on a copy of the RTL, as for the four-state run.
BENCH_RTL_ROOT ?= .
BENCH_RTL_DIRS := lib models slice top
BENCH_RTL = $(sort $(wildcard $(BENCH_RTL_ROOT)/rtl/*_pkg.sv $(BENCH_RTL_ROOT)/rtl/*/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIRS:%=$(BENCH_RTL_ROOT)/rtl/%/*.sv))))

# Pass a run when the simulator exits with 0, the bench prints BENCH PASS and
# no BENCH FAIL: $(call bench_passed,LOG,STATUS)
bench_passed = test "$2" = 0 && grep -qx 'BENCH PASS' $1 && ! grep -q 'BENCH FAIL' $1

# macro and level probe of the virus run
BENCH_PROBE_DIR := $(BENCH_DIR)/probe
BENCH_PROBE_SEED ?= 1
BENCH_PROBE_ITEMS := 58

.PHONY: bench-probe
bench-probe: private TOOL_THREADS = $(BENCH_THREADS)
bench-probe:
	@echo "probe of the virus run on $(BENCH_RTL_ROOT)/rtl, seed $(BENCH_PROBE_SEED), cores $(BENCH_CPUS)"
	@test -s $(BENCH_RTL_ROOT)/rtl/top/maracas_alb.sv || { echo "no RTL of maracas_alb in $(BENCH_RTL_ROOT)/rtl"; exit 1; }
	@rm -rf $(BENCH_PROBE_DIR)
	@mkdir -p $(BENCH_PROBE_DIR)
	@printf '%s\n' $(BENCH_RTL) tb/alb_tb.sv tests/bench/alb_probe_tb.sv > $(BENCH_PROBE_DIR)/files.f
	@code=0; $(BENCH_PIN) $(call bench_command,$(BENCH_PROBE_DIR)/files.f,alb_probe_tb,$(BENCH_PROBE_SEED),+test=virus) \
	  2>&1 | tee $(BENCH_PROBE_DIR)/sim.log || code=$$?; \
	  log=$(BENCH_PROBE_DIR)/sim.log; \
	  items=$$(grep -c '^PROBE .* window cycles' $$log || true); \
	  verdict=$$(grep '^PROBE \(PASS\|FAIL\)' $$log | tail -1 || true); \
	  echo "simulator exit status $$code, $$items of $(BENCH_PROBE_ITEMS) probe items, verdict: $${verdict:-none}"; \
	  if $(call bench_passed,$$log,$$code) && [ "$$items" = $(BENCH_PROBE_ITEMS) ] \
	    && [[ "$$verdict" == "PROBE PASS"* ]] && ! grep -q '^PROBE FAIL' $$log; then \
	    echo "bench-probe PASS"; \
	  else \
	    echo "bench-probe FAIL, see $$log"; exit 1; \
	  fi

# resets with the slower synchronizer model
BENCH_SYNC_DIR := $(BENCH_DIR)/reset_sync
BENCH_SYNC_MODEL ?= tests/bench/alb_sync_random.sv
BENCH_SYNC_TESTS ?= resets reset_offsets
BENCH_SYNC_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_SETTLE_EDGES ?= 7

.PHONY: bench-reset-sync
bench-reset-sync: private TOOL_THREADS = $(BENCH_THREADS)
bench-reset-sync:
	@echo "reset runs with $(BENCH_SYNC_MODEL) on $(BENCH_RTL_ROOT)/rtl, settle edges $(BENCH_SETTLE_EDGES), cores $(BENCH_CPUS)"
	@test -s $(BENCH_SYNC_MODEL) || { echo "no synchronizer model at $(BENCH_SYNC_MODEL)"; exit 1; }
	@test -s $(BENCH_RTL_ROOT)/rtl/lib/alb_sync.sv || { echo "no synchronizer to replace in $(BENCH_RTL_ROOT)/rtl/lib"; exit 1; }
	@rm -rf $(BENCH_SYNC_DIR)
	@mkdir -p $(BENCH_SYNC_DIR)
	@printf '%s\n' $(filter-out %/rtl/lib/alb_sync.sv,$(BENCH_RTL)) $(BENCH_SYNC_MODEL) tb/alb_tb.sv \
	  > $(BENCH_SYNC_DIR)/files.f

	@# Run every test at every seed, so that one run lists every failure.
	@failed=; \
	for seed in $(BENCH_SYNC_SEEDS); do \
	  for test in $(BENCH_SYNC_TESTS); do \
	    log=$(BENCH_SYNC_DIR)/$$test.seed$$seed.log; \
	    echo "running $$test with seed $$seed"; \
	    code=0; $(BENCH_PIN) $(call bench_command,$(BENCH_SYNC_DIR)/files.f,alb_tb,$$seed,\
	      +test=$$test +seed=$$seed +settle_edges=$(BENCH_SETTLE_EDGES)) > $$log 2>&1 || code=$$?; \
	    grep -E '^\[.*\] [a-z_]+: [0-9]+ checks' $$log || true; \
	    if $(call bench_passed,$$log,$$code); then \
	      echo "$$test seed $$seed passed"; \
	    else \
	      grep -E 'FAIL|rror' $$log | head -10 || true; \
	      echo "$$test seed $$seed failed, simulator exit status $$code, see $$log"; \
	      failed="$$failed $$test/$$seed"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-reset-sync FAIL:$$failed"; exit 1; fi; \
	echo "bench-reset-sync PASS: $(words $(BENCH_SYNC_TESTS)) tests at seeds $(BENCH_SYNC_SEEDS)"

# shared-bucket counter at saturation, from a deposited count
BENCH_SATURATION_DIR := $(BENCH_DIR)/saturation
BENCH_SATURATION_SEED ?= 1
BENCH_SATURATION_DEPOSITS := 4

.PHONY: bench-saturation
bench-saturation: private TOOL_THREADS = $(BENCH_THREADS)
bench-saturation:
	@echo "shared-bucket counter at saturation on $(BENCH_RTL_ROOT)/rtl, seed $(BENCH_SATURATION_SEED), cores $(BENCH_CPUS)"
	@test -s $(BENCH_RTL_ROOT)/rtl/slice/alb_pipe_regs.sv || { echo "no pipe registers in $(BENCH_RTL_ROOT)/rtl"; exit 1; }
	@rm -rf $(BENCH_SATURATION_DIR)
	@mkdir -p $(BENCH_SATURATION_DIR)
	@printf '%s\n' $(BENCH_RTL) tb/alb_tb.sv tests/bench/alb_saturation_tb.sv > $(BENCH_SATURATION_DIR)/files.f
	@code=0; $(BENCH_PIN) $(call bench_command,$(BENCH_SATURATION_DIR)/files.f,alb_saturation_tb,$(BENCH_SATURATION_SEED),\
	  +test=saturation +seed=$(BENCH_SATURATION_SEED)) > $(BENCH_SATURATION_DIR)/sim.log 2>&1 || code=$$?; \
	  log=$(BENCH_SATURATION_DIR)/sim.log; \
	  grep -E '^\[.*\] saturation: |^DEPOSIT ' $$log || true; \
	  grep -E '^BENCH FAIL' $$log | head -10 || true; \
	  deposits=$$(grep -c '^DEPOSIT ' $$log || true); \
	  echo "simulator exit status $$code, $$deposits of $(BENCH_SATURATION_DEPOSITS) deposits"; \
	  if $(call bench_passed,$$log,$$code) && [ "$$deposits" = $(BENCH_SATURATION_DEPOSITS) ]; then \
	    echo "bench-saturation PASS"; \
	  else \
	    echo "bench-saturation FAIL, see $$log"; exit 1; \
	  fi

# The same run on a copy of the RTL whose count wraps must fail at a read of the saturated count.
BENCH_WRAP_DIR := $(BENCH_DIR)/saturation_wrap
BENCH_WRAP_PATCH ?= tests/cases/shared_count_wraps.patch

.PHONY: bench-saturation-wrap
bench-saturation-wrap:
	@echo "saturation run on a copy of $(BENCH_RTL_ROOT)/rtl with $(BENCH_WRAP_PATCH)"
	@rm -rf $(BENCH_WRAP_DIR)
	@mkdir -p $(BENCH_WRAP_DIR)
	@cp -r $(BENCH_RTL_ROOT)/rtl $(BENCH_WRAP_DIR)/
	@patch -p1 -d $(BENCH_WRAP_DIR) < $(BENCH_WRAP_PATCH)
	@if $(MAKE) --no-print-directory bench-saturation BENCH_RTL_ROOT=$(BENCH_WRAP_DIR) \
	  BENCH_SATURATION_DIR=$(BENCH_WRAP_DIR)/run; then \
	  echo "bench-saturation-wrap FAIL: the saturation run passed on a count that wraps"; exit 1; \
	fi
	@grep -q '^BENCH FAIL .* after the deposit: CNT_SHARED reads' $(BENCH_WRAP_DIR)/run/sim.log \
	  || { echo "bench-saturation-wrap FAIL: the run failed, but not at a read of the saturated count"; exit 1; }
	@echo "bench-saturation-wrap PASS: the saturation run fails on a count that wraps"

# Runs with the testbench's probes inside the design, which sign-off's bench
# may not use: the held register response from each acknowledge to the next
# request, and the acknowledge's edge in reset_response
BENCH_PROBES_DIR := $(BENCH_DIR)/probes
BENCH_PROBES_SEED ?= 1
BENCH_PROBES_TESTS ?= reset_response resets,secded reset_offsets registers

.PHONY: bench-probes
bench-probes: private TOOL_THREADS = $(BENCH_THREADS)
bench-probes:
	@echo "bench runs with the design probes on $(BENCH_RTL_ROOT)/rtl: $(BENCH_PROBES_TESTS)"
	@test -s $(BENCH_RTL_ROOT)/rtl/top/maracas_alb.sv || { echo "no RTL of maracas_alb in $(BENCH_RTL_ROOT)/rtl"; exit 1; }
	@rm -rf $(BENCH_PROBES_DIR)
	@mkdir -p $(BENCH_PROBES_DIR)
	@printf '%s\n' $(BENCH_RTL) tb/alb_tb.sv > $(BENCH_PROBES_DIR)/files.f
	@failed=; for test in $(BENCH_PROBES_TESTS); do \
	  log=$(BENCH_PROBES_DIR)/$$test.log; code=0; \
	  $(BENCH_PIN) $(call bench_command,$(BENCH_PROBES_DIR)/files.f,alb_tb,$(BENCH_PROBES_SEED),\
	    $(call sim_define,ALB_TB_PROBES) +test=$$test) > $$log 2>&1 || code=$$?; \
	  grep -E '^BENCH FAIL' $$log | head -5 || true; \
	  if $(call bench_passed,$$log,$$code); then echo "$$test: PASS"; else echo "$$test: FAIL, see $$log"; failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-probes FAIL:$$failed"; exit 1; fi; \
	echo "bench-probes PASS"

# Each fault of tests/cases/FAULT.patch, put into a copy of the RTL, must fail
# its run with its message:
# $(call bench_fault_rules,NAME,PATCH,TEST,PROBES,MESSAGE)
define bench_fault_rules
.PHONY: bench-fault-$1
bench-fault-$1:
	@echo "$3 run on a copy of $(BENCH_RTL_ROOT)/rtl with $2"
	@rm -rf $(BENCH_DIR)/fault_$1
	@mkdir -p $(BENCH_DIR)/fault_$1
	@cp -r $(BENCH_RTL_ROOT)/rtl $(BENCH_DIR)/fault_$1/
	@patch -p1 -d $(BENCH_DIR)/fault_$1 < $2
	@printf '%s\n' $$(BENCH_RTL:$(BENCH_RTL_ROOT)/%=$(BENCH_DIR)/fault_$1/%) tb/alb_tb.sv > $(BENCH_DIR)/fault_$1/files.f
	@code=0; $(BENCH_PIN) $$(call bench_command,$(BENCH_DIR)/fault_$1/files.f,alb_tb,1,$4 +test=$3) \
	  > $(BENCH_DIR)/fault_$1/sim.log 2>&1 || code=$$$$?; \
	  if $$(call bench_passed,$(BENCH_DIR)/fault_$1/sim.log,$$$$code); then \
	    echo "bench-fault-$1 FAIL: the $3 run passed with $2"; exit 1; \
	  fi
	@grep -m1 '^BENCH FAIL.*$5' $(BENCH_DIR)/fault_$1/sim.log \
	  || { echo "bench-fault-$1 FAIL: the $3 run failed, but not with '$5'"; exit 1; }
	@echo "bench-fault-$1 PASS: the $3 run fails with $2"
endef
$(eval $(call bench_fault_rules,idle-wraps,tests/cases/idle_test_wraps.patch,long_idle,,model port))
$(eval $(call bench_fault_rules,wrap-count-three,tests/cases/wrap_count_three.patch,long_idle,,model port))
$(eval $(call bench_fault_rules,response-in-reset,tests/cases/response_raised_in_reset.patch,reset_response,\
  $(call sim_define,ALB_TB_PROBES),held response changed))

FLOW_HELP += \
  "  bench-probes         reset and register runs with the testbench's probes inside the design" \
  "  bench-fault-NAME     a run on a copy of the RTL with a fault of tests/cases, which must fail" \
  "  bench-probe          probe of the virus run: every macro enabled and every level bit toggled" \
  "  bench-reset-sync     reset runs with a synchronizer that takes a random extra cycle, over several seeds" \
  "  bench-saturation     CNT_SHARED at saturation, from a deposited count" \
  "  bench-saturation-wrap  the same on a copy of the RTL whose count wraps, which must fail"
