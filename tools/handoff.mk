# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of the routed block
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Inputs and folders
# -----------------------------------------------------------------------------

# The views follow the flow's final database, or a recorded run's when
# HANDOFF_RESULTS names its results folder on the command line
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_DB      := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS     := $(HANDOFF_RESULTS)/6_final.gds

HANDOFF_DIR     := $(BUILD)/handoff/$(SPEED_GRADE)
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_SCRIPT  := flow/handoff.tcl
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_VIEW    := $(HANDOFF_DIR)/$(DESIGN)

# The project's constraints, and run-time copies without the input drivers
HANDOFF_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
HANDOFF_TIMING_ROOT := $(HANDOFF_WORK)/timing
HANDOFF_TIMING_SDC  := $(addprefix $(HANDOFF_TIMING_ROOT)/,$(HANDOFF_CONSTRAINTS))

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef)
HANDOFF_LIBS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(mode)_$(corner).lib))
HANDOFF_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEW)_$(mode)_$(SPEED_GRADE).sdc)
HANDOFF_CHECK := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check_$(mode).txt)
HANDOFF_COMPARE := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(mode)_$(corner).txt))
HANDOFF_EXCEPTIONS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/exceptions_$(mode).txt)
HANDOFF_VIEWS := $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

HANDOFF_SPEF_FILES := HANDOFF_SPEF_SLOW=$(abspath $(HANDOFF_VIEW)_slow.spef) \
                      HANDOFF_SPEF_FAST=$(abspath $(HANDOFF_VIEW)_fast.spef)

# One router session: $(1) log, $(2) the step's variables. Every session
# takes 4 threads, so make -j2 keeps within 8.
handoff_command = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RCX_RULES=$(RCX_RULES) \
	HANDOFF_DB=$(abspath $(HANDOFF_DB)) $(2) $(PNR_EXE) -no_init -threads 4 -exit $(HANDOFF_SCRIPT) > $(1) 2>&1

define handoff_session
	@mkdir -p $(HANDOFF_WORK) $(dir $@)
	@start=$$(date +%s); \
	$(call handoff_command,$(1),$(2)) || { tail -20 $(1); exit 1; }; \
	echo "handoff $(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
endef

.PHONY: handoff handoff-fails

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------

# TopVia2 and TopMetal2 belong to the top, so the GDS must draw nothing there
HANDOFF_LAYER_MAP   := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_FREE_LAYERS := TopVia2,TopMetal2

$(HANDOFF_VIEW).gds: $(HANDOFF_GDS) scripts/gds_layers.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/gds_layers.py --gds $< --map $(HANDOFF_LAYER_MAP) --free $(HANDOFF_FREE_LAYERS)
	cp $< $@

$(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v &: $(HANDOFF_DB) $(HANDOFF_SCRIPT)
	$(call handoff_session,$(HANDOFF_WORK)/abstract.log,HANDOFF_STEP=abstract \
		HANDOFF_LEF=$(abspath $(HANDOFF_VIEW).lef) HANDOFF_NETLIST=$(abspath $(HANDOFF_VIEW).v))
	@! grep -n 'TopMetal2' $(HANDOFF_VIEW).lef || { echo "the abstract uses TopMetal2, which belongs to the top"; exit 1; }

$(HANDOFF_VIEW)_%.spef: $(HANDOFF_DB) $(HANDOFF_SCRIPT)
	$(call handoff_session,$(HANDOFF_WORK)/spef_$*.log,HANDOFF_STEP=parasitics HANDOFF_CORNER=$* \
		HANDOFF_SPEF=$(abspath $@))

# -----------------------------------------------------------------------------
# Constraints by mode
# -----------------------------------------------------------------------------

$(HANDOFF_TIMING_SDC) &: $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPT)
	$(call handoff_session,$(HANDOFF_WORK)/strip.log,HANDOFF_STEP=strip \
		HANDOFF_SDC_FILES="$(HANDOFF_CONSTRAINTS)" HANDOFF_SDC_COPY=$(abspath $(HANDOFF_TIMING_ROOT))/constraints)
	@! grep -l '^[[:space:]]*set_driving_cell' $(HANDOFF_TIMING_SDC)

$(HANDOFF_VIEW)_%_$(SPEED_GRADE).sdc: $(HANDOFF_DB) $(HANDOFF_SPEFS) $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPT)
	$(call handoff_session,$(HANDOFF_WORK)/sdc_$*.log,HANDOFF_STEP=constraints HANDOFF_MODE=$* \
		$(HANDOFF_SPEF_FILES) HANDOFF_SDC_ROOT=$(CURDIR) HANDOFF_SDC=$(abspath $@))

# -----------------------------------------------------------------------------
# Liberty views by mode and corner
# -----------------------------------------------------------------------------

# Each view is read back and timed as the routed design is in the same mode
# and corner, and a larger difference than this fails the build. The model
# writer's setup arcs at the host inputs came out up to 0.0097 ns above the
# routed design's in the R07 rebuild, on the safe side.
HANDOFF_TOLERANCE ?= 0.015

# $(1) mode, $(2) corner
define handoff_model
$(HANDOFF_VIEW)_$(1)_$(2).lib: $(HANDOFF_DB) $(HANDOFF_VIEW)_$(2).spef $(HANDOFF_TIMING_SDC) $(HANDOFF_SCRIPT)
	$$(call handoff_session,$(HANDOFF_WORK)/lib_$(1)_$(2).log,HANDOFF_STEP=model HANDOFF_MODE=$(1) \
		HANDOFF_CORNER=$(2) $(HANDOFF_SPEF_FILES) HANDOFF_SDC_ROOT=$(abspath $(HANDOFF_TIMING_ROOT)) \
		HANDOFF_LIB=$$(abspath $$@))

$(HANDOFF_WORK)/ports_$(1)_$(2).txt: $(HANDOFF_DB) $(HANDOFF_VIEW)_$(2).spef $(HANDOFF_TIMING_SDC) $(HANDOFF_SCRIPT)
	$$(call handoff_session,$(HANDOFF_WORK)/ports_$(1)_$(2).log,HANDOFF_STEP=ports HANDOFF_MODE=$(1) \
		HANDOFF_CORNER=$(2) $(HANDOFF_SPEF_FILES) HANDOFF_SDC_ROOT=$(abspath $(HANDOFF_TIMING_ROOT)) \
		HANDOFF_PORTS=$$(abspath $$@))

$(HANDOFF_WORK)/compare_$(1)_$(2).txt: $(HANDOFF_VIEW)_$(1)_$(2).lib $(HANDOFF_WORK)/ports_$(1)_$(2).txt \
		$(HANDOFF_VIEW).v $(HANDOFF_TIMING_SDC) $(HANDOFF_SCRIPT)
	$$(call handoff_session,$(HANDOFF_WORK)/compare_$(1)_$(2).log,HANDOFF_STEP=compare HANDOFF_MODE=$(1) \
		HANDOFF_CORNER=$(2) HANDOFF_VIEW_LIB=$$(abspath $$<) HANDOFF_PORTS=$$(abspath $$(word 2,$$^)) \
		HANDOFF_NETLIST=$(abspath $(HANDOFF_VIEW).v) HANDOFF_WRAPPER=$(abspath $(HANDOFF_WORK)/compare_$(1)_$(2).v) \
		HANDOFF_VIEW_PORTS=$(abspath $(HANDOFF_WORK)/view_ports_$(1)_$(2).txt) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		HANDOFF_SDC_ROOT=$(abspath $(HANDOFF_TIMING_ROOT)) HANDOFF_REPORT=$$(abspath $$@).new)
	@mv $$@.new $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_model,$(mode),$(corner)))))

# Both views of a mode are read back, and must have the netlist's ports and
# a faster fast corner
$(HANDOFF_WORK)/check_%.txt: $(HANDOFF_VIEW)_%_slow.lib $(HANDOFF_VIEW)_%_fast.lib $(HANDOFF_VIEW).v $(HANDOFF_SCRIPT)
	$(call handoff_session,$(HANDOFF_WORK)/check_$*.log,HANDOFF_STEP=check HANDOFF_MODE=$* \
		HANDOFF_SLOW_VIEW=$(abspath $(word 1,$^)) HANDOFF_FAST_VIEW=$(abspath $(word 2,$^)) \
		HANDOFF_NETLIST=$(abspath $(HANDOFF_VIEW).v) HANDOFF_WRAPPER=$(abspath $(HANDOFF_WORK)/check_$*.v) \
		HANDOFF_REPORT=$(abspath $@.new))
	@mv $@.new $@

# Every exception of an SDC view has its reason above it, and the view holds
# exactly the exceptions of the mode's constraints
$(HANDOFF_WORK)/exceptions_%.txt: $(HANDOFF_VIEW)_%_$(SPEED_GRADE).sdc $(HANDOFF_DB) $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPT)
	$(call handoff_session,$(HANDOFF_WORK)/exceptions_$*.log,HANDOFF_STEP=exceptions HANDOFF_MODE=$* \
		HANDOFF_SDC=$(abspath $<) HANDOFF_SDC_ROOT=$(CURDIR) HANDOFF_REPORT=$(abspath $@.new))
	@mv $@.new $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECK) $(HANDOFF_COMPARE) $(HANDOFF_EXCEPTIONS)
	@for mode in $(HANDOFF_MODES); do echo "== $$mode views"; cat $(HANDOFF_WORK)/check_$$mode.txt; done
	@for report in $(HANDOFF_COMPARE); do sed -n '1p;4,8p;10p' $$report; done
	@cat $(HANDOFF_EXCEPTIONS)
	@ls -l $(HANDOFF_VIEWS)

# The LEF abstract and the Liberty views are committed under views/, where
# the sign-off holds them to the views just built
HANDOFF_COMMITTED  := views

.PHONY: handoff-views

# The Liberty views of the two grades differ in the minimum pulse width of the
# clock pins, which counts the grade's setup uncertainty (by up to 1.8% at the
# fast corner), so each grade's Liberty and SDC views go to a folder of their
# own. The LEF abstract is the same for both.
handoff-views:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory handoff SPEED_GRADE=$(grade) &&) true
	cp $(BUILD)/handoff/$(LAYOUT_GRADE)/$(DESIGN).lef $(HANDOFF_COMMITTED)/
	$(foreach grade,$(GRADES),mkdir -p $(HANDOFF_COMMITTED)/$(grade) && \
		cp $(BUILD)/handoff/$(grade)/$(DESIGN)_*_*.lib $(BUILD)/handoff/$(grade)/$(DESIGN)_*_$(grade).sdc \
		$(HANDOFF_COMMITTED)/$(grade)/ &&) true

# The view check must refuse a fast view written with both corners loaded,
# the constraints step a mode whose exceptions have lost their reasons, the
# comparison a view whose clock-to-output arcs lack the derates, the
# exception check an SDC view that lost an exception or its reasons, and the
# layer check a GDS with a TopMetal2 shape. Each must stop on that fault and
# not on another.
HANDOFF_FAILS := $(HANDOFF_WORK)/fails

$(HANDOFF_FAILS)/$(DESIGN)_func_fast.lib: $(HANDOFF_DB) $(HANDOFF_SPEFS) $(HANDOFF_TIMING_SDC) $(HANDOFF_SCRIPT)
	$(call handoff_session,$(HANDOFF_FAILS)/lib_func_fast.log,HANDOFF_STEP=model HANDOFF_MODE=func \
		HANDOFF_CORNER=fast HANDOFF_LOADED="slow fast" $(HANDOFF_SPEF_FILES) \
		HANDOFF_SDC_ROOT=$(abspath $(HANDOFF_TIMING_ROOT)) HANDOFF_LIB=$(abspath $@))

$(HANDOFF_FAILS)/nominal_func_slow.lib: $(HANDOFF_DB) $(HANDOFF_SPEFS) $(HANDOFF_TIMING_SDC) $(HANDOFF_SCRIPT)
	$(call handoff_session,$(HANDOFF_FAILS)/lib_nominal_func_slow.log,HANDOFF_STEP=model HANDOFF_MODE=func \
		HANDOFF_CORNER=slow HANDOFF_NOMINAL=1 $(HANDOFF_SPEF_FILES) \
		HANDOFF_SDC_ROOT=$(abspath $(HANDOFF_TIMING_ROOT)) HANDOFF_LIB=$(abspath $@))

$(HANDOFF_FAILS)/topmetal2.gds: tests/cases/topmetal2_gds.py
	@mkdir -p $(dir $@)
	$(PYTHON) $< --out $@

$(HANDOFF_FAILS)/constraints/func.sdc: $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(dir $@)
	cp $(HANDOFF_CONSTRAINTS) $(dir $@)
	sed -i '/^[[:space:]]*#/d' $@

# Bad SDC views: one exception taken out, and every reason taken out
$(HANDOFF_FAILS)/missing_func.sdc: $(HANDOFF_VIEW)_func_$(SPEED_GRADE).sdc
	@mkdir -p $(dir $@)
	awk -v RS= -v ORS='\n\n' '!/-ignore_clock_latency[^\n]*\n *-from \[get_ports {rst_dac_n}\] [0-9.]+$$/' $< > $@
	@! cmp -s $< $@

$(HANDOFF_FAILS)/unexplained_func.sdc: $(HANDOFF_VIEW)_func_$(SPEED_GRADE).sdc
	@mkdir -p $(dir $@)
	sed '/^#/d' $< > $@

handoff-fails: $(HANDOFF_VIEW)_func_slow.lib $(HANDOFF_FAILS)/$(DESIGN)_func_fast.lib $(HANDOFF_VIEW).v \
		$(HANDOFF_FAILS)/constraints/func.sdc $(HANDOFF_SPEFS) $(HANDOFF_SCRIPT) \
		$(HANDOFF_FAILS)/nominal_func_slow.lib $(HANDOFF_WORK)/ports_func_slow.txt $(HANDOFF_TIMING_SDC) \
		$(HANDOFF_FAILS)/missing_func.sdc $(HANDOFF_FAILS)/unexplained_func.sdc $(HANDOFF_FAILS)/topmetal2.gds
	@if $(call handoff_command,$(HANDOFF_FAILS)/check_func.log,HANDOFF_STEP=check HANDOFF_MODE=func \
		HANDOFF_SLOW_VIEW=$(abspath $(word 1,$^)) HANDOFF_FAST_VIEW=$(abspath $(word 2,$^)) \
		HANDOFF_NETLIST=$(abspath $(HANDOFF_VIEW).v) HANDOFF_WRAPPER=$(abspath $(HANDOFF_FAILS)/check_func.v) \
		HANDOFF_REPORT=$(abspath $(HANDOFF_FAILS)/check_func.txt)); then \
		echo "the view check passed a fast view written with both corners loaded"; exit 1; fi
	@grep -q 'is not below slow' $(HANDOFF_FAILS)/check_func.log \
		|| { tail -20 $(HANDOFF_FAILS)/check_func.log; echo "the view check stopped for another reason"; exit 1; }
	@grep -A4 '^handoff:' $(HANDOFF_FAILS)/check_func.log
	@echo "the view check refused the fast view written with both corners loaded, as it must"
	@if $(call handoff_command,$(HANDOFF_FAILS)/sdc_func.log,HANDOFF_STEP=constraints HANDOFF_MODE=func \
		$(HANDOFF_SPEF_FILES) HANDOFF_SDC_ROOT=$(abspath $(HANDOFF_FAILS)) \
		HANDOFF_SDC=$(abspath $(HANDOFF_FAILS)/func.sdc)); then \
		echo "the constraints step passed exceptions without reasons"; exit 1; fi
	@grep -q 'without a written reason' $(HANDOFF_FAILS)/sdc_func.log \
		|| { tail -20 $(HANDOFF_FAILS)/sdc_func.log; echo "the constraints step stopped for another reason"; exit 1; }
	@grep -A3 '^handoff:' $(HANDOFF_FAILS)/sdc_func.log
	@echo "the constraints step refused exceptions without reasons, as it must"
	@if $(call handoff_command,$(HANDOFF_FAILS)/compare_func_slow.log,HANDOFF_STEP=compare HANDOFF_MODE=func \
		HANDOFF_CORNER=slow HANDOFF_VIEW_LIB=$(abspath $(HANDOFF_FAILS)/nominal_func_slow.lib) \
		HANDOFF_PORTS=$(abspath $(HANDOFF_WORK)/ports_func_slow.txt) HANDOFF_NETLIST=$(abspath $(HANDOFF_VIEW).v) \
		HANDOFF_WRAPPER=$(abspath $(HANDOFF_FAILS)/compare_func_slow.v) \
		HANDOFF_VIEW_PORTS=$(abspath $(HANDOFF_FAILS)/view_ports_func_slow.txt) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		HANDOFF_SDC_ROOT=$(abspath $(HANDOFF_TIMING_ROOT)) HANDOFF_REPORT=$(abspath $(HANDOFF_FAILS)/compare_func_slow.txt)); then \
		echo "the comparison passed a view without derates on its clock-to-output arcs"; exit 1; fi
	@grep -q 'over the tolerance' $(HANDOFF_FAILS)/compare_func_slow.log \
		|| { tail -20 $(HANDOFF_FAILS)/compare_func_slow.log; echo "the comparison stopped for another reason"; exit 1; }
	@sed -n '4,10p' $(HANDOFF_FAILS)/compare_func_slow.txt
	@echo "the comparison refused the view without derates on its clock-to-output arcs, as it must"
	@for fault in missing unexplained; do \
		if $(call handoff_command,$(HANDOFF_FAILS)/exceptions_$$fault.log,HANDOFF_STEP=exceptions HANDOFF_MODE=func \
			HANDOFF_SDC=$(abspath $(HANDOFF_FAILS))/$${fault}_func.sdc HANDOFF_SDC_ROOT=$(CURDIR) \
			HANDOFF_REPORT=$(abspath $(HANDOFF_FAILS))/exceptions_$$fault.txt); then \
			echo "the exception check passed the $$fault view"; exit 1; fi; \
		grep -A2 '^handoff:' $(HANDOFF_FAILS)/exceptions_$$fault.log; \
	done
	@grep -q 'missing from the view' $(HANDOFF_FAILS)/exceptions_missing.log \
		|| { echo "the exception check stopped on the missing view for another reason"; exit 1; }
	@grep -q 'without a written reason' $(HANDOFF_FAILS)/exceptions_unexplained.log \
		|| { echo "the exception check stopped on the unexplained view for another reason"; exit 1; }
	@echo "the exception check refused both bad SDC views, as it must"
	@if $(PYTHON) scripts/gds_layers.py --gds $(HANDOFF_FAILS)/topmetal2.gds --map $(HANDOFF_LAYER_MAP) \
		--free $(HANDOFF_FREE_LAYERS) > $(HANDOFF_FAILS)/gds_layers.log 2>&1; then \
		echo "the layer check passed a GDS with a TopMetal2 shape"; exit 1; fi
	@grep -q 'must stay free' $(HANDOFF_FAILS)/gds_layers.log \
		|| { cat $(HANDOFF_FAILS)/gds_layers.log; echo "the layer check stopped for another reason"; exit 1; }
	@cat $(HANDOFF_FAILS)/gds_layers.log
	@echo "the layer check refused a GDS with a TopMetal2 shape, as it must"
