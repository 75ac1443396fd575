# CONTINUOUS INTEGRATION
CI_DIR      := build/ci
CI_VERDICTS  = $(CI_DIR)/verdicts.txt
CI_BENCH     = lock,design,bench,mutants,coverage
PORT_PLACED  = build/flow/qos_port/results/asap7/qos_port/base/3_place.def
PORT_TIMING  = build/flow/qos_port/reports/asap7/qos_port/base/place_timing.log
TOP_SYNTH    = build/synth/qos_regulator/qos_regulator.v

# One step: its output goes to its own log, and a line with the verdict and the
# time goes to the console and the verdict file. A failing step also shows the
# end of its log. $(1) step, $(2) command
ci_step = start=$$(date +%s); \
  if ( $(2) ) < /dev/null > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  printf '%-4s  %-12s %5d s\n' $$verdict $(1) $$(( $$(date +%s) - start )) | tee -a $(CI_VERDICTS); \
  if [ $$verdict = FAIL ]; then tail -25 $(CI_DIR)/$(1).log | sed 's/^/      | /'; fi

# The timing report gives a constraint that matches nothing only as a warning,
# so the flow step also fails on such a line in its log.
ci_unmatched = ! grep -H '^\[WARNING STA-[0-9]*\] .* not found' $(PORT_TIMING)

# $(1) configuration, $(2) threads, $(3) options
ci_signoff = if [ -f signoff/$(1).toml ]; then signoff run signoff/$(1).toml -j $(2) $(3); \
  else echo "signoff/$(1).toml is missing"; false; fi

# Four independent lanes run side by side on the machine's 15 cores: the
# top's bench, the partition's bench and the memory test,
# the partition's flow with its checks, and the top's early sign-off. The
# benches' mutant runs take most of the time, so they get most of the cores.
.PHONY: ci
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory macro-lib > $(CI_DIR)/macro-lib.log

	@( $(call ci_step,bench-top,$(call ci_signoff,qos_regulator,6,--only $(CI_BENCH) --out $(CI_DIR)/qos_regulator.bench)) ) & \
	( $(call ci_step,bench-port,$(call ci_signoff,qos_port,4,--only $(CI_BENCH) --out $(CI_DIR)/qos_port.bench)); \
	  $(call ci_step,mbist,$(MAKE) --no-print-directory check-mbist) ) & \
	( $(call ci_step,flow-port,$(MAKE) --no-print-directory ci-flow && $(ci_unmatched)); \
	  $(call ci_step,test-checks,$(MAKE) --no-print-directory test-checks); \
	  $(call ci_step,equiv-port,$(MAKE) --no-print-directory equiv-port); \
	  $(call ci_step,early-port,$(call ci_signoff,qos_port,4,--early $(PORT_PLACED) --out $(CI_DIR)/qos_port.early)) ) & \
	( $(call ci_step,early-top,$(MAKE) --no-print-directory synth-top && \
	    $(call ci_signoff,qos_regulator,4,--early $(TOP_SYNTH) --out $(CI_DIR)/qos_regulator.early)) ) & \
	wait

	@echo "total $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"
	@passed=$$(grep -c '^PASS' $(CI_VERDICTS)); failed=$$(grep -c '^FAIL' $(CI_VERDICTS)); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq 8 ]
