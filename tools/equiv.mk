EQUIV_JOB := tools/equiv.yaml
EQUIV_BUDGET ?= 1800
EQUIV_THREADS ?= 4

comma := ,
space := $(subst ,, )
quoted = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))
held = $(subst @, ,$(subst $(space),$(comma)$(space),$(patsubst %,%:@0,$(strip $(1)))))

# equivalence of one level: $(call equivalence,LEVEL)
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real folder under build/ with copies of its inputs one folder below.
# The routed netlist is checked, or the synthesized one where it is missing or older,
# unless EQUIV_NETLIST_<level> names another.
equivalence = \
  start=$$(date +%s); \
  run=$$(cd -P build && pwd)/equiv/$(1); \
  netlist=$(EQUIV_NETLIST_$(1)); \
  if [ -z "$$netlist" ]; then netlist=build/$(1)/final.v; \
    [ -f $$netlist ] && ! [ build/$(1)/synth.v -nt $$netlist ] || netlist=build/$(1)/synth.v; fi; \
  [ -f $$netlist ] || { echo "FAIL  $(1) equivalence, no netlist $$netlist"; exit 1; }; \
  echo "equivalence of $(1) ($$netlist)"; \
  rm -rf $$run && mkdir -p $$run/in || exit 1; \
  \
  $(GATESYN) ref --top $(1) $(addprefix --lib ,$(LIBS_ss) $(MACRO_LIBS_ss)) \
    $(addprefix --blackbox ,$(BLACKBOXES_$(1))) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
    --findings $$run/in/reference.findings -o $$run/in/reference.v $(RTL_$(1)) \
    > $$run/reference.log 2>&1 || { tail -n 20 $$run/reference.log; exit 1; }; \
  \
  PORTS="$(SCAN_OUTPUTS)" perl -0pe 'for my $$p (split " ", $$ENV{PORTS}) { \
    s{^module\s+\w+\s*\(.*?\);}{my $$h = $$&; $$h =~ s/\b\Q$$p\E\s*,\s*// or $$h =~ s/\s*,\s*\Q$$p\E\b//; $$h}mse; \
    s/^(\s*)output(\s*\[[^\]]*\])?\s+\Q$$p\E;/$${1}wire$${2} $$p;/m }' \
    $$netlist > $$run/in/netlist.v || exit 1; \
  \
  hints=; \
  if [ -d build/$(1)/stages ]; then cp -r build/$(1)/stages $$run/in/stages && hints="hints: ['in/stages']"; fi; \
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
  if [ $$status -eq 0 ]; then echo "PASS  $(1) equivalent  $$seconds s"; \
  else tail -n 20 $$run/eqcheck.out; echo "FAIL  $(1) equivalence, exit $$status  $$seconds s"; exit 1; fi
