# revision B0: copies of the frozen A0 sources under build/b0 with the ECO patches applied

# the including makefile keeps its default goal
b0_default_goal := $(.DEFAULT_GOAL)

B0_DIR := build/b0
B0_RTL_PATCHES := eco/b0_pred.patch eco/b0_top.patch
B0_TB_PATCHES := eco/b0_tb.patch
B0_LEVELS := rwp_pred rwp_top
B0_JOBS ?= 4
B0_TESTS := workload independent conflict axi_order invalidate quota core_reset noc_reset \
  pending_scores protect config edges

.PHONY: b0-rtl b0-bench b0-mutants b0-sim

# the copy is taken from the work tree, or from a commit named by B0_REV (make b0-bench B0_REV=HEAD);
# a patch that needs fuzz or leaves a reject fails it
B0_REV ?=

b0-rtl:
	@rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb $(B0_DIR)/tests $(B0_DIR)/designs $(B0_DIR)/design.json
	@mkdir -p $(B0_DIR)/tests
	@if [ -n "$(B0_REV)" ]; then \
	  git archive $(B0_REV) rtl tb tests/cases design.json designs | tar -x -C $(B0_DIR); \
	else \
	  cp -R rtl tb design.json designs $(B0_DIR)/ && cp -R tests/cases $(B0_DIR)/tests/; \
	fi
	@for file in $(B0_RTL_PATCHES) $(B0_TB_PATCHES); do \
	  patch -p1 -d $(B0_DIR) --batch --fuzz=0 --no-backup-if-mismatch -r - < $$file > $(B0_DIR)/patch.log 2>&1 \
	    || { cat $(B0_DIR)/patch.log; echo "b0-rtl: $$file does not apply"; exit 1; }; \
	done
	@echo "B0 sources in $(B0_DIR)"

b0-bench: b0-rtl
	@failed=""; for level in $(B0_LEVELS); do \
	  signoff run signoff/$${level}_b0.toml --only lock,design,bench,coverage -j $(B0_JOBS) \
	    --out $(B0_DIR)/signoff/$$level > $(B0_DIR)/signoff-$$level.log 2>&1 || failed="$$failed $$level"; \
	  tail -n 1 $(B0_DIR)/signoff-$$level.log; \
	done; \
	[ -z "$$failed" ] || { echo "b0-bench: failed:$$failed"; false; }

b0-mutants: b0-rtl
	@failed=""; for level in $(B0_LEVELS); do \
	  signoff run signoff/$${level}_b0.toml --only mutants -j $(B0_JOBS) \
	    --out $(B0_DIR)/signoff/$$level-mutants > $(B0_DIR)/mutants-$$level.log 2>&1 || failed="$$failed $$level"; \
	  tail -n 1 $(B0_DIR)/mutants-$$level.log; \
	done; \
	[ -z "$$failed" ] || { echo "b0-mutants: failed:$$failed"; false; }

# every run of the top-level testbench and of the hub testbench in the four-state simulator
B0_HUB_TESTS := stall clear

b0-sim: b0-rtl
	@mkdir -p $(B0_DIR)/sim
	@failed=""; for run in $(B0_TESTS:%=rwp_tb:%) $(B0_HUB_TESTS:%=rwp_hub_tb:%); do \
	  top=$${run%%:*}; test=$${run#*:}; \
	  { echo "+test=$$test"; sed 's#^#$(B0_DIR)/#' $(B0_DIR)/tb/$$top.f; } > $(B0_DIR)/sim/$$top-$$test.f; \
	  tools/simulate $(B0_DIR)/sim/$$top-$$test.f $$top > $(B0_DIR)/sim/$$top-$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(B0_DIR)/sim/$$top-$$test.log && ! grep -q '^BENCH FAIL' $(B0_DIR)/sim/$$top-$$test.log; \
	  then echo "PASS  $$top $$test"; else echo "FAIL  $$top $$test"; failed="$$failed $$top:$$test"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "b0-sim: failed:$$failed"; false; }

.DEFAULT_GOAL := $(b0_default_goal)
