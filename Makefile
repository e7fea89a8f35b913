THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

LEVELS := rwp_slice rwp_pred rwp_top
PARTITIONS := rwp_slice rwp_pred
CORNERS := ss tt ff

# cell libraries by corner
VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_ss := $(call corner_libs,SS)
LIBS_tt := $(call corner_libs,TT)
LIBS_ff := $(call corner_libs,FF)

# the memories have typical views only, read at every corner
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS_ss := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LIBS_tt := $(MACRO_LIBS_ss)
MACRO_LIBS_ff := $(MACRO_LIBS_ss)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# no scan flops, clock gates or latches from synthesis and repair, and no cells
# too small to reach; DFFHQx4 has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DLL* DHL*
export DONT_USE

# sources by level
RTL_COMMON := rtl/common/rwp_pkg.sv $(filter-out rtl/common/rwp_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_rwp_slice := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_rwp_pred := $(RTL_COMMON) $(sort $(wildcard rtl/pred/*.sv))
RTL_rwp_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/rwp_slice.sv rtl/pred/rwp_pred.sv
BLACKBOXES_rwp_top := rwp_slice rwp_pred

# clocks by level, and the test inputs held off in functional mode
CLOCKS_rwp_slice := core_clk
CLOCKS_rwp_pred := core_clk
CLOCKS_rwp_top := core_clk noc_clk
TEST_INPUTS_rwp_slice := scan_en
TEST_INPUTS_rwp_pred := scan_en
TEST_INPUTS_rwp_top := scan_en test_mode
SCAN_OUTPUTS := scan_out

SDC_rwp_slice ?= flow/constraints/rwp_slice_func.sdc
SDC_rwp_pred ?= flow/constraints/rwp_pred_func.sdc
SDC_rwp_top ?= flow/constraints/rwp_top_func.sdc

# partition abstracts for the top
BLOCK_LEFS_rwp_top := $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef)
BLOCK_LIBS_rwp_top := $(foreach level,$(PARTITIONS),build/$(level)/$(level)_ss.lib)
BLOCK_FAST_LIBS_rwp_top := $(foreach level,$(PARTITIONS),build/$(level)/$(level)_ff.lib)
BLOCK_GDS_rwp_top := $(foreach level,$(PARTITIONS),build/$(level)/final.gds)

# layout streaming: the memories have no layout
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fake.*

# misses that may stand while they are listed as pending
PENDING := $(wildcard signoff/pending tb/pending)

include tools/tools.mk
include tools/equiv.mk
include model/murphi/model.mk

# content sums: a stage reruns only when the content of an input changed
sums = $(patsubst %,build/$(1)/sums/%.md5,$(2))

define level_rules
build/$(1)/sums/%.md5: % FORCE
	@mkdir -p $$(@D)
	@md5sum $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth.v: $(call sums,$(1),$(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "synthesis of $(1)"
	@$$(call synthesize,$(1))

build/$(1)/floorplan.odb: $(call sums,$(1),build/$(1)/synth.v $(SDC_$(1)) \
    flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/grid.tcl \
    $(wildcard flow/$(1)/outline.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl flow/$(1)/grid.tcl) $(BLOCK_LEFS_$(1)))
	@echo "floorplan of $(1)"
	@$$(call layout,floorplan,$(1))

build/$(1)/scan.odb: $(call sums,$(1),build/$(1)/floorplan.odb flow/scan.tcl)
	@echo "scan of $(1)"
	@$$(call layout,scan,$(1))

build/$(1)/global.odb: $(call sums,$(1),build/$(1)/scan.odb $(SDC_$(1)) \
    flow/global.tcl flow/$(1)/place.tcl $(BLOCK_LIBS_$(1)))
	@echo "global of $(1)"
	@$$(call layout,global,$(1))

build/$(1)/placed.odb: $(call sums,$(1),build/$(1)/global.odb $(SDC_$(1)) flow/place.tcl)
	@echo "placement of $(1)"
	@$$(call layout,place,$(1))
	@$$(call check_constraints,$(1))

build/$(1)/placed.def: build/$(1)/placed.odb ;

build/$(1)/placed.png: $(call sums,$(1),build/$(1)/placed.def flow/pictures.tcl)
	@echo "picture of $(1)"
	@$$(call picture,$(1),placed)

build/$(1)/cts.odb: $(call sums,$(1),build/$(1)/placed.odb $(SDC_$(1)) \
    flow/cts.tcl flow/$(1)/cts.tcl $(BLOCK_LIBS_$(1)) $(BLOCK_FAST_LIBS_$(1)))
	@echo "clock tree of $(1)"
	@$$(call layout,cts,$(1))

build/$(1)/shift.odb: $(call sums,$(1),build/$(1)/cts.odb $(SDC_$(1):_func.sdc=_shift.sdc) flow/shift_place.tcl)
	@echo "shift-mode hold repair of $(1) before routing"
	@$$(call layout,shift_place,$(1))

build/$(1)/routed.odb: $(call sums,$(1),build/$(1)/shift.odb $(SDC_$(1)) flow/rounds.tcl flow/route.tcl)
	@echo "routing of $(1)"
	@$$(call layout,route,$(1))

build/$(1)/shifted.odb: $(call sums,$(1),build/$(1)/routed.odb $(SDC_$(1):_func.sdc=_shift.sdc) \
    flow/rounds.tcl flow/shift.tcl)
	@echo "shift-mode hold repair of $(1)"
	@$$(call layout,shift,$(1))

build/$(1)/final.odb: $(call sums,$(1),build/$(1)/shifted.odb $(SDC_$(1)) flow/rounds.tcl flow/eco.tcl)
	@echo "routed repair of $(1)"
	@$$(call layout,eco,$(1))

build/$(1)/final.def build/$(1)/final.v build/$(1)/final_ss.spef build/$(1)/final_tt.spef build/$(1)/final_ff.spef: build/$(1)/final.odb ;

build/$(1)/final.gds: $(call sums,$(1),build/$(1)/final.def flow/stream.py $(BLOCK_GDS_$(1)))
	@echo "layout stream of $(1)"
	@klayout -zz -rd design=$(1) -rd tech_file=$(KLAYOUT_TECH) -rd def_file=build/$(1)/final.def \
	  -rd lef_files="$$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$(1)))" \
	  -rd gds_files="$(CELL_GDS) $(BLOCK_GDS_$(1))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=build/$(1)/final.gds -r flow/stream.py > build/$(1)/logs/stream.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/stream.log; false; }

build/$(1)/final.png: $(call sums,$(1),build/$(1)/final.def flow/pictures.tcl)
	@echo "routed picture of $(1)"
	@$$(call picture,$(1),final)

route-check-$(1): build/$(1)/final.odb
	@$$(call route_check,$(1))
endef

# picture of a stage: $(call picture,LEVEL,STAGE)
picture = DESIGN=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(2) \
  MACRO_LEFS="$(MACRO_LEFS) $(BLOCK_LEFS_$(1))" QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/pictures.tcl > build/$(1)/logs/pictures_$(2).log 2>&1

# the routed level fails on an unrouted net, a router violation or negative slack, unless it is pending
route_check = awk -v level=$(1) -v summary=build/$(1)/reports/route_summary.txt ' \
  FILENAME != summary { if ($$0 !~ /^\#/ && NF) { key = $$1; gsub(/\*/, ".*", key); pending[key] = 1 }; next } \
  function judge(item, value) { \
    for (key in pending) if ((level ":flow:" item) ~ ("^" key "$$")) { print "pending  " level " " item " " value; return } \
    print "FAIL  " level " " item " " value; failed = 1 } \
  $$1 == "unrouted_nets" && $$2 > 0 { judge("unrouted_nets", $$2) } \
  $$1 == "router_drc" && $$2 > 0 { judge("router_drc", $$2) } \
  $$1 ~ /^(slew|capacitance)_violations$$/ && $$2 > 0 { judge($$1, $$2) } \
  $$1 ~ /^(ss_setup|ss_hold|ff_hold)_wns_ps$$/ && $$2 < 0 { judge($$1, $$2) } \
  END { if (!failed) print "PASS  " level " routed"; exit failed }' \
  $(PENDING) build/$(1)/reports/route_summary.txt
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition views for the top, written from the placed database
define view_rules
build/$(1)/$(1)_ss.lib: $(call sums,$(1),build/$(1)/final.odb $(SDC_$(1)) flow/abstract.tcl)
	@echo "slow view of $(1)"
	@$$(call abstract,$(1),ss)

build/$(1)/$(1)_tt.lib: $(call sums,$(1),build/$(1)/final.odb $(SDC_$(1)) flow/abstract.tcl)
	@echo "typical view of $(1)"
	@$$(call abstract,$(1),tt)

build/$(1)/$(1)_ff.lib: $(call sums,$(1),build/$(1)/final.odb $(SDC_$(1)) flow/abstract.tcl)
	@echo "fast view of $(1)"
	@$$(call abstract,$(1),ff)

build/$(1)/$(1).lef: build/$(1)/$(1)_ss.lib ;
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# a failed stage leaves no database behind
.DELETE_ON_ERROR:

.PHONY: FORCE synth synth-slice synth-pred synth-top place place-slice place-pred place-top \
  cts route route-slice route-pred route-top route-check ci-flow views clean-flow \
  $(LEVELS:%=route-check-%) equiv equiv-slice equiv-pred equiv-top
FORCE:

synth-slice: build/rwp_slice/synth.v
synth-pred: build/rwp_pred/synth.v
synth-top: build/rwp_top/synth.v
synth: synth-slice synth-pred synth-top

place-slice: build/rwp_slice/placed.png
place-pred: build/rwp_pred/placed.png
place-top: build/rwp_top/placed.png
place: $(LEVELS:%=build/%/placed.png)

views: $(foreach level,$(PARTITIONS),$(CORNERS:%=build/$(level)/$(level)_%.lib))

cts: $(LEVELS:%=build/%/cts.odb)

routed = build/$(1)/final.gds build/$(1)/final.png
route-slice: $(call routed,rwp_slice)
route-pred: $(call routed,rwp_pred)
route-top: $(call routed,rwp_top)
route: $(foreach level,$(LEVELS),$(call routed,$(level))) views

route-check: $(LEVELS:%=route-check-%)

ci-flow: place route-check

# the last netlist of each level against its rtl, after the flow
equiv-slice:
	@$(call equivalence,rwp_slice)

equiv-pred:
	@$(call equivalence,rwp_pred)

equiv-top:
	@$(call equivalence,rwp_top)

equiv: equiv-slice equiv-pred equiv-top

clean-flow:
	rm -rf $(LEVELS:%=build/%)

# the project's own checks of the targets that sign-off does not measure, on the last routed build,
# then each check on a broken input, which it must fail
CHECKS := slvt spares channels scan reset flat_timing power fill_wait
BAD_CASES := \
  "targets/rwp_pred/slvt slvt.py --level rwp_pred --def tests/cases/slvt/bad.def" \
  "targets/rwp_pred/spare_reach spares.py --level rwp_pred --def tests/cases/spares/bad.def" \
  "targets/rwp_top/channels channels.py --def tests/cases/channels/bad.def" \
  "scan/rwp_pred/flops scan.py --level rwp_pred --break-chain" \
  "reset/rwp_top/stat_valid reset.py --skip-reset" \
  "flat/rwp_top/ss_skew flat_timing.py --modes func --skew-test-ps 300" \
  "targets/rwp_top/idle_power power.py --reuse --idle-from-load" \
  "fill_wait/rwp_top/independent fill_wait.py --bound 30"

.PHONY: checks checks-bad
checks:
	@mkdir -p build/checks
	@failed=""; for check in $(CHECKS); do \
	  python3 signoff/checks/$$check.py > build/checks/$$check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN) ' build/checks/$$check.log; tail -n 1 build/checks/$$check.log; \
	  [ $$status -eq 0 ] || failed="$$failed $$check"; \
	done; \
	for level in $(LEVELS); do \
	  python3 signoff/checks/floorplan.py build/$$level/final.def --level $$level > build/checks/floorplan_$$level.log 2>&1 \
	    || failed="$$failed floorplan_$$level"; \
	  grep -E '^(PASS|FAIL|OPEN) ' build/checks/floorplan_$$level.log; \
	done; \
	$(MAKE) --no-print-directory checks-bad || failed="$$failed checks-bad"; \
	[ -z "$$failed" ] || { echo "checks failed:$$failed"; false; }

checks-bad:
	@mkdir -p build/checks/bad
	@failed=""; for case in $(BAD_CASES); do \
	  set -- $$case; item=$$1; shift; name=$${1%.py}; \
	  python3 signoff/checks/"$$@" --pending /dev/null > build/checks/bad/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  $$item " build/checks/bad/$$name.log; then echo "fails as it should: $$item on $$*"; \
	  else echo "FAIL  passes a broken input: $$*"; failed="$$failed $$name"; fi; \
	done; \
	[ -z "$$failed" ]

# every level from a clean checkout to GDS, equivalence, revision B0 by metal only on the
# routed A0 databases and its equivalence, then the sign-off command on every configuration
# (each partition before the top that reads its verdict, and one top at a time) beside the
# project's own checks of both revisions; run it with make -j3, so that the checks run while the
# partitions' runs do. Each run keeps its report under build/signoff/CONFIG, where the top's run
# finds its partitions' verdicts by their GDS, and writes its figures to runs/signoff.csv
SIGNOFF_JOBS ?= 6
SIGNOFF_CONFIGS := rwp_pred rwp_slice rwp_top rwp_pred_b0 rwp_top_b0
.PHONY: signoff signoff-runs signoff-checks $(SIGNOFF_CONFIGS:%=signoff-run-%)
signoff: route
	@rm -f $(SIGNOFF_CONFIGS:%=build/signoff-%.status) build/signoff-checks.status
	@failed=""; $(MAKE) --no-print-directory equiv || failed="equiv"; \
	$(MAKE) --no-print-directory b0-layout || failed="$$failed b0-layout"; \
	$(MAKE) --no-print-directory b0-equiv || failed="$$failed b0-equiv"; \
	$(MAKE) --no-print-directory signoff-runs signoff-checks; \
	for config in $(SIGNOFF_CONFIGS); do \
	  [ "$$(cat build/signoff-$$config.status 2>/dev/null)" = 0 ] || failed="$$failed $$config"; \
	done; \
	grep -h -E '^(PASS|FAIL|OPEN) |^fails as it should|failed:' build/signoff-checks.log build/signoff-b0-checks.log; \
	case "$$(cat build/signoff-checks.status 2>/dev/null)" in \
	  0) ;; 1) failed="$$failed checks";; 2) failed="$$failed b0-checks";; *) failed="$$failed checks b0-checks";; \
	esac; \
	[ -z "$$failed" ] || { echo "make signoff: failed:$$failed"; false; }

# the project's checks of both revisions, on the layouts that the sign-off runs judge; the status
# is 1 when A0's fail, 2 when B0's fail and 3 when both do
signoff-checks:
	@mkdir -p build
	@status=0; $(MAKE) --no-print-directory -k checks > build/signoff-checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory b0-checks > build/signoff-b0-checks.log 2>&1 || status=$$((status + 2)); \
	echo $$status > build/signoff-checks.status; echo "project checks: $$(tail -n 1 build/signoff-b0-checks.log) (status $$status)"

signoff-runs: $(SIGNOFF_CONFIGS:%=signoff-run-%)

# one sign-off run; its exit status is kept, so that a failed partition still lets its top run
define signoff_run
signoff-run-$(1):
	@mkdir -p build/signoff
	@status=0; signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(1) \
	  > build/signoff-$(1).log 2>&1 || status=$$$$?; \
	echo $$$$status > build/signoff-$(1).status; echo "$(1): $$$$(tail -n 1 build/signoff-$(1).log)"
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_run,$(config))))
signoff-run-rwp_top: signoff-run-rwp_pred signoff-run-rwp_slice
# the two tops run one after the other: each run holds 14 to 16 GB and its timers more, and the B0
# top's run was killed for want of memory each time it stood beside the A0 top's
signoff-run-rwp_top_b0: signoff-run-rwp_pred_b0 signoff-run-rwp_slice signoff-run-rwp_top

# the release bars on every configuration, after make signoff has passed and its figures are
# committed in runs/signoff.csv, which a release compares and cannot write. The tops read their
# partitions' verdicts from build/signoff, and run one after the other as above
.PHONY: release release-runs $(SIGNOFF_CONFIGS:%=release-run-%)
release:
	@rm -f $(SIGNOFF_CONFIGS:%=build/release-%.status)
	@$(MAKE) --no-print-directory release-runs; failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  [ "$$(cat build/release-$$config.status 2>/dev/null)" = 0 ] || failed="$$failed $$config"; \
	done; \
	[ -z "$$failed" ] || { echo "make release: failed:$$failed"; false; }

release-runs: $(SIGNOFF_CONFIGS:%=release-run-%)

define release_run
release-run-$(1):
	@mkdir -p build/release
	@status=0; signoff run signoff/$(1).toml --release -j $(SIGNOFF_JOBS) --out build/release/$(1) \
	  > build/release-$(1).log 2>&1 || status=$$$$?; \
	echo $$$$status > build/release-$(1).status; echo "$(1): $$$$(tail -n 1 build/release-$(1).log)"
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call release_run,$(config))))
release-run-rwp_top_b0: release-run-rwp_top

# the README's small picture of the routed top (committed, drawn by flow/pictures.tcl)
.PHONY: readme-picture
readme-picture: build/rwp_top/final.def
	@mkdir -p doc/images
	@RESOLUTION=0.9 IMAGE=doc/images/rwp_top.png $(call picture,rwp_top,final)
include eco/b0.mk eco/b0_layout.mk

# hand-off views of both revisions under build/handoff/REV/LEVEL: database, DEF, GDS, LEF
# abstract, Liberty and SPEF at SS, TT and FF, the final netlist, the SDC of each mode, the
# worst setup and hold paths of each mode at each corner (at the top also those of the flat
# hierarchy), and a manifest of digests. Revision B0 changes the predictor and the top; its
# slice is that of A0, and its predictor keeps A0's abstract. The top's views are written from
# its routed database, one corner a session.
HANDOFF_DIR := build/handoff
handoff_blocks_A0 = $(foreach level,$(PARTITIONS),build/$(level)/$(level)_$(1).lib)
handoff_blocks_B0 = build/rwp_slice/rwp_slice_$(1).lib $(B0_DIR)/rwp_pred/rwp_pred_$(1).lib
handoff_source_A0 = build/$(1)
handoff_source_B0 = $(if $(filter rwp_slice,$(1)),build/$(1),$(B0_DIR)/$(1))
HANDOFF_RUNS := $(LEVELS:%=A0-%) $(LEVELS:%=B0-%)
.PHONY: handoff $(HANDOFF_RUNS:%=handoff-%)
handoff: $(HANDOFF_RUNS:%=handoff-%)
	@echo "hand-off views in $(HANDOFF_DIR)"

# the top's hand-off also holds the worst paths of its revision's flat hierarchy, which the flat
# timing check writes; its verdict goes with them, and a check that cannot run stops the hand-off
handoff_flat_dir_A0 = build/checks/flat_timing
handoff_flat_dir_B0 = $(B0_DIR)/checks/flat_timing
handoff_flat_option_A0 =
handoff_flat_option_B0 = --revision b0
handoff_flat = mkdir -p $(HANDOFF_DIR) && python3 signoff/checks/flat_timing.py $(handoff_flat_option_$(1)) \
  > $(HANDOFF_DIR)/flat_timing_$(1).log 2>&1; tail -n 1 $(HANDOFF_DIR)/flat_timing_$(1).log; \
  ! grep -q 'cannot run' $(HANDOFF_DIR)/flat_timing_$(1).log

define handoff_rule
handoff-$(1)-$(2): route $(if $(filter B0,$(1)),$(B0_LEVELS:%=$(B0_DIR)/%/final.gds) $(CORNERS:%=$(B0_DIR)/rwp_pred/rwp_pred_%.lib))
	$(if $(filter rwp_top,$(2)),@$(call handoff_flat,$(1)))
	@PLATFORM_DIR=$(PLATFORM_DIR) LAYPNR=$(LAYPNR) THREADS=$(THREADS) \
	  LIBS_ss="$(LIBS_ss) $(MACRO_LIBS_ss)" LIBS_tt="$(LIBS_tt) $(MACRO_LIBS_tt)" LIBS_ff="$(LIBS_ff) $(MACRO_LIBS_ff)" \
	  $(if $(filter rwp_top,$(2)),BLOCK_LIBS_ss="$(call handoff_blocks_$(1),ss)" \
	    BLOCK_LIBS_tt="$(call handoff_blocks_$(1),tt)" BLOCK_LIBS_ff="$(call handoff_blocks_$(1),ff)") \
	  $(if $(filter rwp_pred,$(2)),LEF_SOURCE=build/rwp_pred/rwp_pred.lef) \
	  $(if $(filter rwp_top,$(2)),FLAT_DIR=$(handoff_flat_dir_$(1)) FLAT_LOG=$(HANDOFF_DIR)/flat_timing_$(1).log) \
	  tools/handoff $(1) $(2) $(call handoff_source_$(1),$(2)) $(HANDOFF_DIR)/$(1)/$(2)
endef
$(foreach rev,A0 B0,$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(rev),$(level)))))
