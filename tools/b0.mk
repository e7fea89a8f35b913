# revision B0: synthesis of the patched sources, the metal-only layout change and equivalence,
# all on the copies under build/b0
B0_THREADS ?= 4
b0_rtl = $(addprefix $(B0_DIR)/,$(RTL_$(1)))

# synthesis of one patched level: $(call b0_synthesize,LEVEL)
b0_synthesize = DESIGN=$(1) \
  NETLIST=$(B0_DIR)/$(1)/synth.v \
  STAGES=$(B0_DIR)/$(1)/stages \
  REPORTS=$(B0_DIR)/$(1)/reports \
  RTL_FILES="$(call b0_rtl,$(1))" \
  BLACKBOXES="$(BLACKBOXES_$(1))" \
  SDC=$(SDC_$(1)) \
  LIB_FILES="$(LIBS_ss) $(MACRO_LIBS_ss)" \
  DONT_USE="$(DONT_USE)" \
  THREADS=$(B0_THREADS) \
  $(GATESYN) tools/synth.tcl \
  > $(B0_DIR)/$(1)/logs/synth.log 2>&1 \
  || { tail -n 20 $(B0_DIR)/$(1)/logs/synth.log; false; }

# the change on the routed A0 database of one level: $(call b0_layout,LEVEL)
b0_layout = DESIGN=$(1) \
  BUILD_DIR=build/$(1) \
  B0_BUILD_DIR=$(B0_DIR)/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LIB_FILES="$(LIBS_ss) $(MACRO_LIBS_ss) $(BLOCK_LIBS_B0_$(1))" \
  FAST_LIB_FILES="$(LIBS_ff) $(MACRO_LIBS_ff) $(BLOCK_FAST_LIBS_B0_$(1))" \
  MACRO_LEFS="$(MACRO_LEFS) $(BLOCK_LEFS_$(1))" \
  SDC=$(SDC_$(1)) \
  $(LAYPNR) -exit -no_splash -threads $(B0_THREADS) \
  -log $(B0_DIR)/$(1)/logs/layout.log flow/b0/$(1).tcl > /dev/null \
  || { tail -n 20 $(B0_DIR)/$(1)/logs/layout.log; false; }

# equivalence of one level's B0 netlist with its patched sources: $(call b0_equivalence,LEVEL)
# Run as the A0 check in tools/equiv.mk, from the patched sources, with the B0 synthesis stages
# as hints, in a real folder under the B0 build. The spare flops that hold new registers take
# those registers' synthesized names in the checker's copy of the netlist, from the map that the
# layout step writes, because the search pairs no register that has a spare's name.
b0_equivalence = \
  start=$$(date +%s); \
  run=$$(mkdir -p $(B0_DIR) && cd -P $(B0_DIR) && pwd)/equiv/$(1); \
  netlist=$(B0_DIR)/$(1)/final.v; \
  [ -f $$netlist ] || { echo "FAIL  B0 $(1) equivalence, no netlist $$netlist"; exit 1; }; \
  echo "equivalence of B0 $(1) ($$netlist)"; \
  rm -rf $$run && mkdir -p $$run/in || exit 1; \
  \
  $(GATESYN) ref --top $(1) $(addprefix --lib ,$(LIBS_ss) $(MACRO_LIBS_ss)) \
    $(addprefix --blackbox ,$(BLACKBOXES_$(1))) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
    --findings $$run/in/reference.findings -o $$run/in/reference.v $(call b0_rtl,$(1)) \
    > $$run/reference.log 2>&1 || { tail -n 20 $$run/reference.log; exit 1; }; \
  \
  PORTS="$(SCAN_OUTPUTS)" perl -0pe 'for my $$p (split " ", $$ENV{PORTS}) { \
    s{^module\s+\w+\s*\(.*?\);}{my $$h = $$&; $$h =~ s/\b\Q$$p\E\s*,\s*// or $$h =~ s/\s*,\s*\Q$$p\E\b//; $$h}mse; \
    s/^(\s*)output(\s*\[[^\]]*\])?\s+\Q$$p\E;/$${1}wire$${2} $$p;/m }' \
    $$netlist > $$run/in/netlist.v || exit 1; \
  \
  MAP=$(B0_DIR)/$(1)/spare_registers.txt SYNTH=$(B0_DIR)/$(1)/synth.v perl -pi -e 'BEGIN { \
    open my $$map, "<", $$ENV{MAP} or die "no $$ENV{MAP}\n"; \
    open my $$synth, "<", $$ENV{SYNTH} or die "no $$ENV{SYNTH}\n"; my $$text = do { local $$/; <$$synth> }; \
    while (<$$map>) { my ($$spare, $$register) = split; next unless $$spare; \
      $$name{$$spare} = $$text =~ /\\(\Q$$register\E(?:\$$\S*)?)\s/ ? $$1 : $$register } } \
    s/^(\s*\w+\s+)(spare_\w+)(?=\s*\()/exists $$name{$$2} ? "$$1\\$$name{$$2} " : "$$1$$2"/e' \
    $$run/in/netlist.v || exit 1; \
  \
  hints=; \
  if [ -d $(B0_DIR)/$(1)/stages ]; then cp -r $(B0_DIR)/$(1)/stages $$run/in/stages && hints="hints: ['in/stages']"; fi; \
  sed -e "s|@TOP@|$(1)|" \
    -e "s|@LIBERTY@|$(call quoted,$(LIBS_ss) $(MACRO_LIBS_ss))|" \
    -e "s|@CLOCKS@|$(call quoted,$(CLOCKS_$(1)))|" \
    -e "s|@CONSTANTS@|$(call held,$(TEST_INPUTS_$(1)))|" \
    -e "s|@CONTROL_RULE@|$(if $(word 2,$(CLOCKS_$(1))),off,on)|" \
    -e "s|@HINTS@|$$hints|" -e '/^$$/d' \
    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    $(EQUIV_JOB) > $$run/job.yaml || exit 1; \
  \
  (cd $$run && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  sed -n 's/.*Verdict: //p' $$run/eqcheck.out; \
  echo "$(1) $$netlist exit $$status $$seconds s" > $$run/result.txt; \
  if [ $$status -eq 0 ]; then echo "PASS  B0 $(1) equivalent  $$seconds s"; \
  else tail -n 20 $$run/eqcheck.out; echo "FAIL  B0 $(1) equivalence, exit $$status  $$seconds s"; exit 1; fi

# timing views of a B0 partition, one corner a session: $(call b0_abstract,LEVEL,CORNER)
b0_abstract = DESIGN=$(1) \
  BUILD_DIR=$(B0_DIR)/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LIB_FILES="$(LIBS_$(2)) $(MACRO_LIBS_$(2))" \
  CORNER=$(2) \
  SDC=$(SDC_$(1)) \
  RWP_TIMING_VIEW=1 \
  $(LAYPNR) -exit -no_splash -threads $(B0_THREADS) \
  -log $(B0_DIR)/$(1)/logs/abstract_$(2).log flow/abstract.tcl > /dev/null \
  || { tail -n 20 $(B0_DIR)/$(1)/logs/abstract_$(2).log; false; }
