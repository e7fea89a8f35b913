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

# the project's own checks of B0 at both changed levels and across the B0 hierarchy (the B0 top
# with the B0 predictor and the A0 slices), then each on a broken input, which it must fail. The
# runs go two at a time with two threads each, the longest first, so that the checks keep to four
# threads beside the rest of CI
B0_CHECK_JOBS ?= 2
B0_CHECK_THREADS ?= 2
B0_CHECKS := power xor flat_timing floorplan_rwp_top scan_rwp_top scan_rwp_pred floorplan_rwp_pred \
  b0_spares slvt spares channels reset fill_wait
b0_check_power := power.py --revision b0 --threads $(B0_CHECK_THREADS)
b0_check_xor := xor.py --threads $(B0_CHECK_THREADS)
b0_check_flat_timing := flat_timing.py --revision b0 --threads $(B0_CHECK_THREADS)
b0_check_floorplan_rwp_top := floorplan.py $(B0_DIR)/rwp_top/final.def --level rwp_top --revision b0
b0_check_scan_rwp_top := scan.py --revision b0 --level rwp_top --threads $(B0_CHECK_THREADS)
b0_check_scan_rwp_pred := scan.py --revision b0 --level rwp_pred --threads $(B0_CHECK_THREADS)
b0_check_floorplan_rwp_pred := floorplan.py $(B0_DIR)/rwp_pred/final.def --level rwp_pred --revision b0
b0_check_b0_spares := b0_spares.py --reach
b0_check_slvt := slvt.py --revision b0
b0_check_spares := spares.py --revision b0
b0_check_channels := channels.py --revision b0
b0_check_reset := reset.py --revision b0 --threads $(B0_CHECK_THREADS)
b0_check_fill_wait := fill_wait.py --revision b0 --threads $(B0_CHECK_THREADS)

# broken inputs: the script with its options, and the items that must fail on it
B0_BAD_CASES := power scan flat_timing xor floorplan b0_spares slvt spares channels reset fill_wait
b0_bad_power := power.py --revision b0 --reuse --idle-from-load --threads $(B0_CHECK_THREADS)
b0_fails_power := targets/rwp_top_b0/idle_power
b0_bad_scan := scan.py --revision b0 --level rwp_top --break-spares --threads $(B0_CHECK_THREADS)
b0_fails_scan := $(foreach name,u_fill.queue_full $(foreach bit,0 1 2 3,u_config.stall_count_$(bit)) flops,scan/rwp_top_b0/$(name))
b0_bad_flat_timing := flat_timing.py --revision b0 --skew-test-ps 300 --margin-test-ps 5000 --threads $(B0_CHECK_THREADS)
b0_fails_flat_timing := $(foreach name,ss_skew ff_skew $(foreach mode,func shift,$(mode)/ss_setup $(mode)/ss_hold $(mode)/ff_hold), \
  flat/rwp_top_b0/$(name))
b0_bad_xor := xor.py --level rwp_pred --shift-one-m1 --threads $(B0_CHECK_THREADS)
b0_fails_xor := xor/rwp_pred/M1
b0_bad_floorplan := floorplan.py tests/cases/floorplan/bad.def --level rwp_pred --revision b0 \
  --settings tests/cases/floorplan/bad_routing.mk
b0_fails_floorplan := $(foreach name,utilization halos pin_sides macro_orientation scan/chain0 routing_layers,floorplan/rwp_pred_b0/$(name))
b0_bad_b0_spares := b0_spares.py --level rwp_top --most 10
b0_fails_b0_spares := b0_spares/rwp_top/used
b0_bad_slvt := slvt.py --revision b0 --level rwp_top --def tests/cases/slvt/bad.def
b0_fails_slvt := targets/rwp_top_b0/slvt
b0_bad_spares := spares.py --revision b0 --level rwp_top --def tests/cases/spares/bad.def
b0_fails_spares := targets/rwp_top_b0/spare_area targets/rwp_top_b0/spare_reach
b0_bad_channels := channels.py --revision b0 --def tests/cases/channels/bad.def
b0_fails_channels := targets/rwp_top_b0/channels
b0_bad_reset := reset.py --revision b0 --skip-reset --threads $(B0_CHECK_THREADS)
b0_fails_reset := $(foreach name,u_fill.queue_full u_config.stall_count u_config.sticky stat_valid,reset/rwp_top_b0/$(name))
b0_bad_fill_wait := fill_wait.py --revision b0 --bound 30 --threads $(B0_CHECK_THREADS)
b0_fails_fill_wait := fill_wait/rwp_top_b0/independent

B0_CHECK_RUNS := $(B0_CHECKS:%=b0-check-%) $(B0_BAD_CASES:%=b0-bad-%)
.PHONY: $(B0_CHECK_RUNS)

$(B0_CHECKS:%=b0-check-%): b0-check-%:
	@python3 signoff/checks/$(b0_check_$*) > $(B0_DIR)/checks/$*.log 2>&1; echo $$? > $(B0_DIR)/checks/$*.status

$(B0_BAD_CASES:%=b0-bad-%): b0-bad-%:
	@python3 signoff/checks/$(b0_bad_$*) --pending /dev/null > $(B0_DIR)/checks/bad/$*.log 2>&1; status=$$?; \
	passed=""; for item in $(b0_fails_$*); do \
	  grep -q "^FAIL  $$item " $(B0_DIR)/checks/bad/$*.log || passed="$$passed $$item"; \
	done; \
	if [ $$status -eq 1 ] && [ -z "$$passed" ]; then echo "fails as it should: $(firstword $(b0_fails_$*))$(if \
	  $(word 2,$(b0_fails_$*)), and $(words $(wordlist 2,99,$(b0_fails_$*))) more) on $(b0_bad_$*)"; \
	else echo "FAIL  passes a broken input: $(b0_bad_$*) (exit $$status, not failed:$$passed)"; fi > $(B0_DIR)/checks/bad/$*.result

# the broken power input takes its idle window from the good run's dump
b0-bad-power: b0-check-power

# the XOR reads the A0 layouts too, which a flow that stops at the routed database has not streamed.
# The simulations read the patched sources that b0-layout has copied, and do not copy them again,
# since a sign-off run of B0 may be reading them
b0-checks: $(B0_LEVELS:%=$(B0_DIR)/%/final.gds) $(B0_LEVELS:%=build/%/final.gds) $(BLOCK_LEFS_rwp_top)
	@mkdir -p $(B0_DIR)/checks/bad
	@rm -f $(B0_DIR)/checks/*.status $(B0_DIR)/checks/bad/*.result
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(B0_CHECK_JOBS) $(B0_CHECK_RUNS); \
	failed=""; \
	for check in $(B0_CHECKS); do \
	  case $$check in \
	    xor) grep -E '^(FAIL|OPEN) |layers through M1' $(B0_DIR)/checks/xor.log ;; \
	    b0_spares) grep -E '^(PASS|FAIL|OPEN) |kits within' $(B0_DIR)/checks/b0_spares.log ;; \
	    *) grep -E '^(PASS|FAIL|OPEN) ' $(B0_DIR)/checks/$$check.log ;; \
	  esac; \
	  tail -n 1 $(B0_DIR)/checks/$$check.log; \
	  [ "$$(cat $(B0_DIR)/checks/$$check.status 2>/dev/null)" = 0 ] || failed="$$failed $$check"; \
	done; \
	for case in $(B0_BAD_CASES); do \
	  cat $(B0_DIR)/checks/bad/$$case.result 2>/dev/null || echo "FAIL  no result of the broken input of $$case"; \
	  grep -q '^fails as it should' $(B0_DIR)/checks/bad/$$case.result 2>/dev/null || failed="$$failed bad-$$case"; \
	done; \
	mkdir -p $(B0_DIR)/checks/bad/route/reports; \
	cp tests/cases/route/slew_summary.txt $(B0_DIR)/checks/bad/route/reports/route_summary.txt; \
	$(call route_check,b0/checks/bad/route) > $(B0_DIR)/checks/bad/route.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  b0/checks/bad/route slew_violations 4" $(B0_DIR)/checks/bad/route.log; \
	then echo "fails as it should: routed check on a summary with 4 slew violators"; \
	else echo "FAIL  passes a broken input: routed check on a summary with 4 slew violators"; failed="$$failed bad-route"; fi; \
	echo "b0-checks: $$(( $$(date +%s) - start )) s"; \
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
