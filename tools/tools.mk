GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis of one level: $(call synthesize,LEVEL)
synthesize = DESIGN=$(1) \
  NETLIST=build/$(1)/synth.v \
  STAGES=build/$(1)/stages \
  REPORTS=build/$(1)/reports \
  RTL_FILES="$(RTL_$(1))" \
  BLACKBOXES="$(BLACKBOXES_$(1))" \
  SDC=$(SDC_$(1)) \
  LIB_FILES="$(LIBS_ss) $(MACRO_LIBS_ss)" \
  DONT_USE="$(DONT_USE)" \
  THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl \
  > build/$(1)/logs/synth.log 2>&1 \
  || { tail -n 20 build/$(1)/logs/synth.log; false; }

# the clock tree builder's own options: a bound on skew, which it otherwise spends on timing
CTS_ARGS ?= -max_skew 30

# one layout stage of one level: $(call layout,STAGE,LEVEL); the clock tree, routing and
# repair stages also read the fast corner for hold
layout = DESIGN=$(2) \
  BUILD_DIR=build/$(2) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LIB_FILES="$(LIBS_ss) $(MACRO_LIBS_ss) $(BLOCK_LIBS_$(2))" \
  $(if $(filter cts shift_place shift route eco,$(1)),FAST_LIB_FILES="$(LIBS_ff) $(MACRO_LIBS_ff) $(BLOCK_FAST_LIBS_$(2))") \
  CTS_ARGS="$(CTS_ARGS)" \
  LAYOUT_HOOKS=tools/hooks \
  MACRO_LEFS="$(MACRO_LEFS) $(BLOCK_LEFS_$(2))" \
  SDC=$(SDC_$(2)) \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) \
  -log build/$(2)/logs/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -n 20 build/$(2)/logs/$(1).log; false; }

# partition views, one corner a session: $(call abstract,LEVEL,CORNER)
abstract = DESIGN=$(1) \
  BUILD_DIR=build/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LIB_FILES="$(LIBS_$(2)) $(MACRO_LIBS_$(2))" \
  CORNER=$(2) \
  SDC=$(SDC_$(1)) \
  RWP_TIMING_VIEW=1 \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) \
  -log build/$(1)/logs/abstract_$(2).log flow/abstract.tcl > /dev/null \
  || { tail -n 20 build/$(1)/logs/abstract_$(2).log; false; }

# both tools only warn where a constraint names nothing: stop the flow on it
check_constraints = ! grep -H -E 'SDC-002|\[WARNING STA-[0-9]+\] .*(not found|does nothing)' \
  build/$(1)/logs/synth.log build/$(1)/logs/place.log

# the project's own checks reach the simulator and the timer through tools/simulate and tools/timer
export POPPY LAYPNR
