VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_DEP ?= eco-database

# the leakage-recovery ECO's database and the project's constraints, which are the ones handed off
VIEWS_ODB ?= $(ECO_DIR)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_ODB:.odb=.spef)
VIEWS_NETLIST ?= $(VIEWS_ODB:.odb=.v)
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_FUNC_SDC ?= constraints/func.sdc
VIEWS_SHIFT_SDC ?= constraints/shift.sdc
VIEWS_SOURCE_SDC_func = $(VIEWS_FUNC_SDC)
VIEWS_SOURCE_SDC_shift = $(VIEWS_SHIFT_SDC)

VIEWS_MODES = func shift
VIEWS_CASES = $(foreach mode,$(VIEWS_MODES),$(mode)_SS $(mode)_FF)
VIEWS_LIBS = $(VIEWS_CASES:%=$(VIEWS_DIR)/banksia_rop_%.lib)
VIEWS_HANDOFF_SDC = $(VIEWS_MODES:%=$(VIEWS_DIR)/banksia_rop_%.sdc)
VIEWS = $(addprefix $(VIEWS_DIR)/banksia_rop,.odb .gds .lef .v .spef) $(VIEWS_LIBS) $(VIEWS_HANDOFF_SDC)

.PHONY: views views-only view-check views-commit

# The undriven constraints and the slews are kept, so that a later make neither writes them again nor, after
# that, every model built from them.
.SECONDARY: $(VIEWS_MODES:%=$(VIEWS_DIR)/undriven_%.sdc) $(VIEWS_CASES:%=$(VIEWS_DIR)/slews_%.sdc)

# The flow's stages are phony, so this make would compare the views with the results as they were before the
# stages ran. A second make compares them afterwards.
views: $(VIEWS_DEP)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-only

views-only: $(VIEWS)

# database, layout, netlist and parasitics
$(VIEWS_DIR)/banksia_rop.odb: $(VIEWS_ODB)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/banksia_rop.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/banksia_rop.v: $(VIEWS_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/banksia_rop.spef: $(VIEWS_SPEF)
	mkdir -p $(@D)
	cp $< $@

# hand-off constraints of both modes
# The project's constraints place the port delays through a helper of the sign-off installation. The hand-off
# copies name the register that the helper chooses on this database, with SS and FF loaded together, so that
# they read in any timer.
VIEWS_THREADS ?= 1
VIEWS_CORNER_SS = WC
VIEWS_CORNER_FF = BC
VIEWS_SIDE_SS = max
VIEWS_SIDE_FF = min
VIEWS_RUN = $(ORFS) run LOG_DIR=$(VIEWS_DIR) NUM_CORES=$(VIEWS_THREADS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF)

$(VIEWS_DIR)/banksia_rop_func.sdc: $(VIEWS_FUNC_SDC)
$(VIEWS_DIR)/banksia_rop_shift.sdc: $(VIEWS_SHIFT_SDC)
$(VIEWS_HANDOFF_SDC): $(VIEWS_DIR)/banksia_rop_%.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) flow/handoff_sdc.tcl
	mkdir -p $(@D)
	rm -f $@
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  HANDOFF_SDC_SOURCE=$(VIEWS_SOURCE_SDC_$*) HANDOFF_SDC=$@
	if grep -n -e /opt/signoff -e at_mean_arrival $@; then rm $@; exit 1; fi

# constraints for the timing models and their check
# write_timing_model counts the driving cell of the clock port into every arc (65 ps of clock-to-output at SS), so
# the models are written from a copy of the constraints without set_driving_cell. The slews that the drivers
# give are set as input transitions instead.
$(VIEWS_DIR)/undriven_%.sdc: $(VIEWS_DIR)/banksia_rop_%.sdc
	sed '/^set_driving_cell/d' $< > $@.tmp
	! grep -n set_driving_cell $@.tmp
	mv $@.tmp $@

# timing models of each mode, and the abstract with the slow functional one
# Each corner gets sessions of its own. With both corners loaded, the fast model took its clock-to-output from
# the slow corner. The fast model holds the earliest clock-to-output and the slow one the latest.
VIEWS_MODEL_RUN = $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl

$(VIEWS_DIR)/slews_%_SS.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_DIR)/banksia_rop_%.sdc flow/views.tcl
	$(VIEWS_MODEL_RUN) RUN_LOG_NAME_STEM=slews_$*_SS VIEWS_CORNER=$(VIEWS_CORNER_SS) \
	  VIEWS_SDC=$(VIEWS_DIR)/banksia_rop_$*.sdc VIEWS_SLEWS_OUT=$@

$(VIEWS_DIR)/slews_%_FF.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_DIR)/banksia_rop_%.sdc flow/views.tcl
	$(VIEWS_MODEL_RUN) RUN_LOG_NAME_STEM=slews_$*_FF VIEWS_CORNER=$(VIEWS_CORNER_FF) \
	  VIEWS_SDC=$(VIEWS_DIR)/banksia_rop_$*.sdc VIEWS_SLEWS_OUT=$@

$(VIEWS_DIR)/banksia_rop_%_SS.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_DIR)/undriven_%.sdc $(VIEWS_DIR)/slews_%_SS.sdc \
		flow/views.tcl
	rm -f $@
	$(VIEWS_MODEL_RUN) RUN_LOG_NAME_STEM=views_$*_SS VIEWS_CORNER=$(VIEWS_CORNER_SS) VIEWS_SIDE=$(VIEWS_SIDE_SS) \
	  VIEWS_SDC=$(VIEWS_DIR)/undriven_$*.sdc VIEWS_SLEWS=$(VIEWS_DIR)/slews_$*_SS.sdc VIEWS_LIB=$@ \
	  $(if $(filter func,$*),VIEWS_LEF=$(VIEWS_DIR)/banksia_rop.lef)
	test -s $@

$(VIEWS_DIR)/banksia_rop_%_FF.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_DIR)/undriven_%.sdc $(VIEWS_DIR)/slews_%_FF.sdc \
		flow/views.tcl
	rm -f $@
	$(VIEWS_MODEL_RUN) RUN_LOG_NAME_STEM=views_$*_FF VIEWS_CORNER=$(VIEWS_CORNER_FF) VIEWS_SIDE=$(VIEWS_SIDE_FF) \
	  VIEWS_SDC=$(VIEWS_DIR)/undriven_$*.sdc VIEWS_SLEWS=$(VIEWS_DIR)/slews_$*_FF.sdc VIEWS_LIB=$@
	test -s $@

$(VIEWS_DIR)/banksia_rop.lef: $(VIEWS_DIR)/banksia_rop_func_SS.lib
	test -s $@

# each model against the routed block, each corner and mode in OpenSTA sessions of its own
# The second reader parses the hand-off SDC first, and its table gives the clocks, constants and port clocks.
# The block's figures, context points included, come from the netlist and parasitics, the model's from the
# Liberty cell alone. VIEW_CHECK_VIEWS names the folder of the models and LEF under check (an absolute path for
# the committed views/, whose own rule would otherwise copy them), VIEW_CHECK_SDC_DIR that of the hand-off SDC.
# The tolerance of the pin figures covers the Liberty's five decimals. That of the context points covers the
# scalar setup and hold arcs away from their characterization slew and the clock-to-output tables away from
# the hand-off load, measured on release 1.1 below.
VIEW_CHECK_VIEWS ?= $(VIEWS_DIR)
VIEW_CHECK_SDC_DIR ?= $(VIEW_CHECK_VIEWS)
VIEW_CHECK_NETLIST ?= $(VIEWS_NETLIST)
VIEW_CHECK_SPEF ?= $(VIEWS_SPEF)
VIEW_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEW_CHECK_CASES ?= $(VIEWS_CASES)
VIEW_CHECK_TOLERANCE ?= 0.5
# context points: driver of the inputs, wire load in fF added on every input and on every output, tolerance in ps
VIEW_CHECK_POINTS ?= buffer/0/sdc/3 buffer/8/sdc/20 buffer/24/sdc/45 flop/0/sdc/20 buffer/0/1/30 buffer/0/30/25
VIEW_CHECK_STA = sta -no_splash -threads 1 -exit $(CURDIR)/scripts/view_check.tcl
views_mode = $(firstword $(subst _, ,$(1)))
views_corner = $(lastword $(subst _, ,$(1)))
VIEW_CHECK_LIBS = $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p'
VIEW_CHECK_MODELS = $(VIEW_CHECK_CASES:%=view-check-model-%)

.PHONY: $(VIEW_CHECK_MODELS)

$(VIEW_CHECK_DIR)/constraints_%.tsv: $(VIEW_CHECK_SDC_DIR)/banksia_rop_%.sdc $(VIEW_CHECK_VIEWS)/banksia_rop.lef \
		$(VIEW_CHECK_NETLIST) scripts/sdc_reader.tcl
	mkdir -p $(@D)
	tclsh scripts/sdc_reader.tcl $< $(VIEW_CHECK_VIEWS)/banksia_rop.lef $(VIEW_CHECK_NETLIST) $@

# block side, rebuilt only when the netlist, parasitics or constraints change
$(VIEW_CHECK_DIR)/%/block.done: $(VIEW_CHECK_NETLIST) $(VIEW_CHECK_SPEF) scripts/view_check.tcl \
		$(VIEWS_MODES:%=$(VIEW_CHECK_DIR)/constraints_%.tsv)
	mkdir -p $(@D)
	rm -f $@
	libs="$$($(call VIEW_CHECK_LIBS,$(VIEWS_CORNER_$(call views_corner,$*))))"; \
	test -n "$$libs" || exit 1; \
	export VIEW_CHECK_LIBS="$$libs" VIEW_CHECK_WORK=$(@D) VIEW_CHECK_REFERENCE=$(@D) \
	  VIEW_CHECK_TABLE=$(VIEW_CHECK_DIR)/constraints_$(call views_mode,$*).tsv \
	  VIEW_CHECK_NETLIST=$(VIEW_CHECK_NETLIST) VIEW_CHECK_SPEF=$(VIEW_CHECK_SPEF) VIEW_CHECK_POINTS="$(VIEW_CHECK_POINTS)"; \
	for step in slews reference; do \
	  VIEW_CHECK_STEP=$$step $(VIEW_CHECK_STA) > $(@D)/$$step.log 2>&1 || { tail -20 $(@D)/$$step.log; exit 1; }; \
	done
	touch $@

# model side and the comparison, every time, on the model as it stands in VIEW_CHECK_VIEWS
$(VIEW_CHECK_MODELS): view-check-model-%: $(VIEW_CHECK_DIR)/%/block.done | $(VIEW_CHECK_VIEWS)/banksia_rop_%.lib
	libs="$$($(call VIEW_CHECK_LIBS,$(VIEWS_CORNER_$(call views_corner,$*))))"; \
	export VIEW_CHECK_LIBS="$$libs" VIEW_CHECK_WORK=$(VIEW_CHECK_DIR)/$* VIEW_CHECK_REFERENCE=$(VIEW_CHECK_DIR)/$* \
	  VIEW_CHECK_TABLE=$(VIEW_CHECK_DIR)/constraints_$(call views_mode,$*).tsv \
	  VIEW_CHECK_MODEL=$(VIEW_CHECK_VIEWS)/banksia_rop_$*.lib VIEW_CHECK_POINTS="$(VIEW_CHECK_POINTS)"; \
	rm -f $(VIEW_CHECK_DIR)/$*/model.tsv $(VIEW_CHECK_DIR)/$*/context_model.tsv; \
	VIEW_CHECK_STEP=model $(VIEW_CHECK_STA) > $(VIEW_CHECK_DIR)/$*/model.log 2>&1 \
	  || { tail -20 $(VIEW_CHECK_DIR)/$*/model.log; exit 1; }; \
	tclsh scripts/view_compare.tcl $(VIEW_CHECK_DIR)/$* $(VIEW_CHECK_VIEWS)/banksia_rop_$*.lib \
	  $(VIEW_CHECK_DIR)/constraints_$(call views_mode,$*).tsv \
	  $(if $(filter SS,$(call views_corner,$*)),latest,earliest) $(VIEW_CHECK_TOLERANCE) \
	  "$(VIEW_CHECK_POINTS)" $(VIEW_CHECK_DIR)/view_check_$*.txt

# the routed block under the hand-off constraints against the project's, at each corner and mode
# The hand-off constraints name one register for SS and FF together, and sign-off chooses its own at each
# corner. On the release 1.0 database (lanes4_release_check) the hand-off registers lie within 0.9 ps of the
# mean arrival at either corner, and the two sets of figures differ by 0.63 ps at most. The core reset
# synchronizer, 4.5 ps from the mean, fails the check as a reference.
VIEW_CHECK_SDC_TOLERANCE ?= 2
VIEW_CHECK_CONSTRAINTS = $(VIEWS_CASES:%=view-check-sdc-%)

.PHONY: $(VIEW_CHECK_CONSTRAINTS)

$(VIEW_CHECK_CONSTRAINTS): view-check-sdc-%: $(VIEWS) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) scripts/handoff_check.tcl
	mkdir -p $(VIEWS_DIR)/sdc_$*
	rm -f $(VIEWS_DIR)/sdc_$*/project.tsv
	libs="$$($(call VIEW_CHECK_LIBS,$(VIEWS_CORNER_$(call views_corner,$*))))"; \
	test -n "$$libs" || exit 1; \
	export VIEW_CHECK_WORK=$(VIEWS_DIR)/sdc_$* VIEW_CHECK_NETLIST=$(VIEWS_DIR)/banksia_rop.v \
	  VIEW_CHECK_SPEF=$(VIEWS_DIR)/banksia_rop.spef VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_SDC_TOLERANCE) \
	  VIEW_CHECK_REPORT=$(VIEWS_DIR)/sdc_check_$*.txt; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_check.tcl LOG_DIR=$(VIEWS_DIR)/sdc_$* RUN_LOG_NAME_STEM=project \
	  NUM_CORES=$(VIEWS_THREADS) VIEW_CHECK_STEP=project VIEW_CHECK_CORNER=$(VIEWS_CORNER_$(call views_corner,$*)) \
	  VIEW_CHECK_SDC=$(VIEWS_SOURCE_SDC_$(call views_mode,$*)) > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/sdc_$*/project.log; exit 1; }; \
	VIEW_CHECK_STEP=handoff VIEW_CHECK_SDC=$(VIEWS_DIR)/banksia_rop_$(call views_mode,$*).sdc VIEW_CHECK_LIBS="$$libs" \
	  sta -no_splash -threads 1 -exit $(CURDIR)/scripts/handoff_check.tcl > $(VIEWS_DIR)/sdc_$*/handoff.log 2>&1 || { tail -40 $(VIEWS_DIR)/sdc_$*/handoff.log; exit 1; }; \
	sed -n '/^worst difference/,$$p' $(VIEWS_DIR)/sdc_check_$*.txt

view-check: $(VIEW_CHECK_MODELS) $(VIEW_CHECK_CONSTRAINTS)

# committed copies for chip integration, taken only from views that pass their check
VIEWS_COMMITTED = views/banksia_rop.lef $(VIEWS_CASES:%=views/banksia_rop_%.lib) $(VIEWS_MODES:%=views/banksia_rop_%.sdc)

views-commit: $(VIEWS_COMMITTED)

$(VIEWS_COMMITTED): views/%: $(VIEWS_DIR)/% | view-check
	mkdir -p $(@D)
	cp $< $@
