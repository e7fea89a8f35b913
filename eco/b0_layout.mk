# revision B0 layouts: the metal-only change on each routed A0 level, its equivalence, the
# project's own checks and sign-off; the rules read the patched sources that b0-rtl copies

include tools/b0.mk

b0_layout_goal := $(.DEFAULT_GOAL)

# the top's B0 layout takes the B0 predictor and the A0 slice, which B0 leaves as it is; the
# predictor's abstract does not change, so its A0 LEF serves
BLOCK_GDS_B0_rwp_top := build/rwp_slice/final.gds $(B0_DIR)/rwp_pred/final.gds
BLOCK_LIBS_B0_rwp_top := build/rwp_slice/rwp_slice_ss.lib $(B0_DIR)/rwp_pred/rwp_pred_ss.lib
BLOCK_FAST_LIBS_B0_rwp_top := build/rwp_slice/rwp_slice_ff.lib $(B0_DIR)/rwp_pred/rwp_pred_ff.lib
B0_VIEWS_rwp_top := $(CORNERS:%=$(B0_DIR)/rwp_pred/rwp_pred_%.lib)
B0_INPUTS_rwp_top := build/rwp_slice/final.gds $(B0_DIR)/rwp_pred/final.gds

.PHONY: b0-synth b0-layout b0-equiv b0-checks b0-signoff

# content sums, as at A0: a B0 stage reruns only when the content of an input changed, so that a
# fresh checkout, or a build folder copied with other file dates, does not remake a B0 layout
b0_sums = $(patsubst %,$(B0_DIR)/$(1)/sums/%.md5,$(2))

# the patched sources are copied again by b0-rtl at each call; their sums decide whether synthesis reruns
B0_RTL_FILES := $(sort $(foreach level,$(B0_LEVELS),$(call b0_rtl,$(level))))
$(B0_RTL_FILES): b0-rtl ;

define b0_level_rules
$(B0_DIR)/$(1)/sums/%.md5: % FORCE
	@mkdir -p $$(@D)
	@md5sum $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(B0_DIR)/$(1)/synth.v: $(call b0_sums,$(1),$(call b0_rtl,$(1)) $(SDC_$(1)) tools/synth.tcl)
	@mkdir -p $(B0_DIR)/$(1)/logs $(B0_DIR)/$(1)/reports
	@echo "synthesis of B0 $(1)"
	@$$(call b0_synthesize,$(1))

# the routed A0 database is an input here, never remade: B0 must start from the layout of A0
$(B0_DIR)/$(1)/final.odb: $(call b0_sums,$(1),flow/b0/common.tcl flow/b0/finish.tcl flow/b0/$(1).tcl \
  $(SDC_$(1)) $(B0_VIEWS_$(1)))
	@[ -f build/$(1)/final.odb ] || { echo "FAIL  $(1): no routed A0 database build/$(1)/final.odb"; false; }
	@mkdir -p $(B0_DIR)/$(1)/logs
	@echo "metal-only change of $(1)"
	@$$(call b0_layout,$(1))

$(B0_DIR)/$(1)/final.def $(B0_DIR)/$(1)/final.v: $(B0_DIR)/$(1)/final.odb ;

$(B0_DIR)/$(1)/final.gds: $(call b0_sums,$(1),$(B0_DIR)/$(1)/final.def flow/stream.py $(B0_INPUTS_$(1)))
	@echo "layout stream of B0 $(1)"
	@for file in $(BLOCK_GDS_B0_$(1)); do [ -f $$$$file ] || { echo "FAIL  $(1): no layout $$$$file"; exit 1; }; done
	@klayout -zz -rd design=$(1) -rd tech_file=$(KLAYOUT_TECH) -rd def_file=$(B0_DIR)/$(1)/final.def \
	  -rd lef_files="$$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$(1)))" \
	  -rd gds_files="$(CELL_GDS) $(BLOCK_GDS_B0_$(1))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=$(B0_DIR)/$(1)/final.gds -r flow/stream.py > $(B0_DIR)/$(1)/logs/stream.log 2>&1 \
	  || { tail -n 20 $(B0_DIR)/$(1)/logs/stream.log; false; }
endef
$(foreach level,$(B0_LEVELS),$(eval $(call b0_level_rules,$(level))))

$(B0_DIR)/rwp_pred/rwp_pred_%.lib: $(call b0_sums,rwp_pred,$(B0_DIR)/rwp_pred/final.odb $(SDC_rwp_pred) flow/abstract.tcl)
	@echo "$* view of B0 rwp_pred"
	@$(call b0_abstract,rwp_pred,$*)

b0-synth: $(B0_LEVELS:%=$(B0_DIR)/%/synth.v)

b0-layout: b0-synth $(B0_LEVELS:%=$(B0_DIR)/%/final.gds)
	@failed=""; \
	$(foreach level,$(B0_LEVELS),$(call route_check,b0/$(level)) || failed="$$failed $(level)";) \
	[ -z "$$failed" ] || { echo "b0-layout: failed:$$failed"; false; }

b0-equiv: b0-synth $(B0_LEVELS:%=$(B0_DIR)/%/final.v)
	@failed=""; \
	$(foreach level,$(B0_LEVELS),( $(call b0_equivalence,$(level)) ) || failed="$$failed $(level)";) \
	[ -z "$$failed" ] || { echo "b0-equiv: failed:$$failed"; false; }

# the project's own checks of B0, then each on a broken input, which it must fail
B0_BAD_CASES := \
  "b0_spares/rwp_top/used b0_spares.py --level rwp_top --most 10" \
  "xor/rwp_pred/M1 xor.py --level rwp_pred --shift-one-m1"

# the XOR reads the A0 layouts too, which a flow that stops at the routed database has not streamed
b0-checks: $(B0_LEVELS:%=$(B0_DIR)/%/final.gds) $(B0_LEVELS:%=build/%/final.gds)
	@mkdir -p $(B0_DIR)/checks/bad
	@failed=""; \
	python3 signoff/checks/b0_spares.py --reach > $(B0_DIR)/checks/b0_spares.log 2>&1 || failed="$$failed b0_spares"; \
	grep -E '^(PASS|FAIL|OPEN) |kits within' $(B0_DIR)/checks/b0_spares.log; \
	python3 signoff/checks/xor.py > $(B0_DIR)/checks/xor.log 2>&1 || failed="$$failed xor"; \
	grep -E '^(FAIL|OPEN) |layers through M1' $(B0_DIR)/checks/xor.log; tail -n 1 $(B0_DIR)/checks/xor.log; \
	for case in $(B0_BAD_CASES); do \
	  set -- $$case; item=$$1; shift; name=$${1%.py}; \
	  python3 signoff/checks/"$$@" --pending /dev/null > $(B0_DIR)/checks/bad/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  $$item " $(B0_DIR)/checks/bad/$$name.log; then echo "fails as it should: $$item on $$*"; \
	  else echo "FAIL  passes a broken input: $$*"; failed="$$failed bad-$$name"; fi; \
	done; \
	mkdir -p $(B0_DIR)/checks/bad/route/reports; \
	cp tests/cases/route/slew_summary.txt $(B0_DIR)/checks/bad/route/reports/route_summary.txt; \
	$(call route_check,b0/checks/bad/route) > $(B0_DIR)/checks/bad/route.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  b0/checks/bad/route slew_violations 4" $(B0_DIR)/checks/bad/route.log; \
	then echo "fails as it should: routed check on a summary with 4 slew violators"; \
	else echo "FAIL  passes a broken input: routed check on a summary with 4 slew violators"; failed="$$failed bad-route"; fi; \
	[ -z "$$failed" ] || { echo "b0-checks: failed:$$failed"; false; }

# sign-off of both changed levels, the predictor first since the top's B0 layout holds it
b0-signoff: b0-layout
	@mkdir -p $(B0_DIR)/signoff
	@failed=""; for level in $(B0_LEVELS); do \
	  signoff run signoff/$${level}_b0.toml -j $(B0_JOBS) --record --out $(B0_DIR)/signoff/$$level-all \
	    > $(B0_DIR)/signoff-$$level-all.log 2>&1 || failed="$$failed $$level"; \
	  tail -n 1 $(B0_DIR)/signoff-$$level-all.log; \
	done; \
	[ -z "$$failed" ] || { echo "b0-signoff: failed:$$failed"; false; }

.DEFAULT_GOAL := $(b0_layout_goal)
