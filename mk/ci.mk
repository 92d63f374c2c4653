# Continuous integration

CI_STEPS := model reset-sim test-reset-sim window-check test-window-check test-tile-time released-views function \
  r14-place r14-check-floorplan test-check-floorplan scan-sim test-scan-sim port-macro test-port-macro spare-check \
  test-spare-check equivalence early eco-synth r14-compact-place r14-compact-check-floorplan r14-compact-early \
  compact-released-views r14-released-views r14-function r14-reset-sim r14-window-check
CI_OUT := build/ci
CI_LOGS := $(CI_OUT)/logs
CI_RESULTS := $(CI_OUT)/results

# lanes that run side by side, each a sequence of steps
# A step that reads a placed layout stays in the lane that places it. The lanes' threads add up to the machine's
# 15 cores, and each step of a lane runs with its lane's THREADS, which also sets the sign-off command's cores.
CI_LANES := function r14-function block derivative
CI_LANE_function := function
CI_THREADS_function := 4
CI_LANE_r14-function := r14-function r14-window-check
CI_THREADS_r14-function := 4
CI_LANE_block := r14-place r14-check-floorplan test-check-floorplan scan-sim test-scan-sim port-macro test-port-macro \
  spare-check test-spare-check equivalence early
CI_THREADS_block := 4
CI_LANE_derivative := model reset-sim r14-reset-sim test-reset-sim window-check test-window-check test-tile-time \
  released-views compact-released-views r14-released-views eco-synth r14-compact-place r14-compact-check-floorplan \
  r14-compact-early
CI_THREADS_derivative := 3
CI_LANED_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Every call of eco-src or r14-src rewrites its input stamp, which two lanes would do at once. The shared sources
# are therefore built once before the lanes start, and each step is told (-o) to take them as they are.
CI_BUILT := -o $(ECO_SRC)/applied -o $(R14_SRC)/applied

# The steps are not declared phony, so that a step without a rule fails instead of passing with nothing to do.
.PHONY: ci $(addprefix ci-lane-,$(CI_LANES))

# run every step, count the results and fail on any failed step
# A step that left no result, because its lane ended early, counts as failed.
ci:
	@rm -rf $(CI_LOGS) $(CI_RESULTS)
	@mkdir -p $(CI_LOGS) $(CI_RESULTS)
	@if [ "$(sort $(CI_STEPS))" != "$(sort $(CI_LANED_STEPS))" ] || [ $(words $(CI_LANED_STEPS)) -ne $(words $(CI_STEPS)) ]; then \
	  echo "ci: the lanes must hold every step exactly once"; exit 1; fi
	@echo "ci: shared sources"
	@if $(MAKE) --no-print-directory eco-src r14-src > $(CI_LOGS)/sources.log 2>&1; then echo "ci: shared sources built"; \
	  else echo "ci: shared sources FAILED"; tail -n 20 $(CI_LOGS)/sources.log; fi
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES)) || true
	@for lane in $(CI_LANES); do \
	  if [ -f $(CI_RESULTS)/lane-$$lane ]; then read -r seconds < $(CI_RESULTS)/lane-$$lane; \
	  printf 'ci: lane %-38s %3d:%02d\n' $$lane $$((seconds / 60)) $$((seconds % 60)); \
	  else echo "ci: lane $$lane ended early"; fi; \
	done
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_RESULTS)/$$step ]; then read -r result seconds < $(CI_RESULTS)/$$step; \
	  else result="FAILED (not run)"; seconds=0; fi; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf 'ci: %-24s %-17s %3d:%02d\n' $$step "$$result" $$((seconds / 60)) $$((seconds % 60)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# run a lane's steps one after another, each into its own log
# -j1 keeps the step's own make serial under the lanes' job server.
$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@mkdir -p $(CI_LOGS) $(CI_RESULTS)
	@lane_start=$$(date +%s); \
	for step in $(CI_LANE_$*); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j1 $(CI_BUILT) THREADS=$(CI_THREADS_$*) ci-$$step > $(CI_LOGS)/$$step.log 2>&1; \
	  then result=passed; else result=FAILED; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $(CI_RESULTS)/$$step; \
	  echo "ci: $$step $$result"; \
	  if [ $$result = FAILED ]; then tail -n 20 $(CI_LOGS)/$$step.log | sed "s|^|$$step: |"; fi; \
	done; \
	echo $$(( $$(date +%s) - lane_start )) > $(CI_RESULTS)/lane-$*

# steps
ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

ci-function: eco-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

ci-r14-function: r14-src
	signoff run signoff/schorl_ofe_r14.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/r14_function

ci-eco-synth: eco-synth

# The block's flow through placement runs on release 1.4's RTL, the current release; the layouts of earlier releases
# are rebuilt by their own sign-off targets.
R14_MAKE := $(MAKE) --no-print-directory $(R14_BLOCK_VARS)
R14_PLACED := $(R14_BLOCK)/place

ci-r14-place: r14-place

ci-r14-check-floorplan:
	$(R14_MAKE) check-floorplan

ci-test-check-floorplan:
	$(R14_MAKE) test-check-floorplan

ci-reset-sim: eco-src
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(ECO_DESIGN)

ci-r14-reset-sim: r14-src
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(R14_DESIGN)

ci-test-reset-sim: test-reset-sim

ci-window-check: eco-src
	$(MAKE) --no-print-directory window-check WINDOW_RTL=$(ECO_SRC)/rtl WINDOW_TB=$(ECO_SRC)/tb

ci-r14-window-check: r14-src
	$(MAKE) --no-print-directory window-check WINDOW_RTL=$(R14_SRC)/rtl WINDOW_TB=$(R14_SRC)/tb \
	  WINDOW_CHECK_WORK=build/window_fill_check_r14

ci-test-window-check: test-window-check

ci-test-tile-time: test-tile-time

ci-released-views:
	$(MAKE) --no-print-directory check-views CHECKED_VIEWS=views
	$(MAKE) --no-print-directory test-check-views CHECKED_VIEWS=views

ci-r14-released-views:
	$(MAKE) --no-print-directory check-views CHECKED_VIEWS=views/release_1_4/block
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) check-views CHECKED_VIEWS=views/release_1_4/compact

ci-scan-sim:
	$(R14_MAKE) scan-sim

ci-test-scan-sim:
	$(R14_MAKE) test-scan-sim

ci-port-macro:
	$(R14_MAKE) port-macro PORT_MACRO_NETLIST=$(R14_PLACED).v

ci-test-port-macro:
	$(R14_MAKE) test-port-macro PORT_MACRO_NETLIST=$(R14_PLACED).v

ci-spare-check:
	$(R14_MAKE) spare-check SPARE_DEF=$(R14_PLACED).def SPARE_NETLIST=$(R14_PLACED).v

ci-test-spare-check:
	$(R14_MAKE) test-spare-check SPARE_DEF=$(R14_PLACED).def SPARE_NETLIST=$(R14_PLACED).v

ci-equivalence:
	$(R14_MAKE) equivalence

ci-early:
	signoff run signoff/schorl_ofe_r14.toml --early $(R14_PLACED).def -j $(THREADS) --out $(CI_OUT)/early

ci-r14-compact-place: r14-compact-place

ci-r14-compact-check-floorplan:
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) check-floorplan

ci-r14-compact-early:
	signoff run signoff/schorl_ofe_compact_r14.toml --early $(R14_COMPACT)/place.def -j $(THREADS) \
	  --out $(CI_OUT)/compact_early

ci-compact-released-views:
	$(COMPACT_MAKE) check-views CHECKED_VIEWS=views/compact
