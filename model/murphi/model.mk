# protocol models, checked with rumur outside CI

murphi_build := build/murphi
murphi_threads := 4
murphi_seconds := 300

# each configuration must finish without an error, and each fault must be found
murphi_clean := tile_slot tile_slot_strays issue_pipeline issue_pipeline_lanes8
murphi_faults := tile_slot_r1 tile_slot_r7 issue_pipeline_r3 issue_pipeline_r4 issue_pipeline_r14 issue_pipeline_r15

.PHONY: model
model: $(patsubst %,$(murphi_build)/%.pass,$(murphi_clean)) $(patsubst %,$(murphi_build)/%.found,$(murphi_faults))

# configurations
$(murphi_build)/tile_slot.m: model/murphi/tile_slot.m
	mkdir -p $(@D)
	cp $< $@

$(murphi_build)/tile_slot_strays.m: model/murphi/tile_slot.m
	mkdir -p $(@D)
	sed -e 's/^  STRAYS: 0;/  STRAYS: 1;/' -e 's/^  COMMANDS: true;/  COMMANDS: false;/' \
	    -e 's/^  FILL_GAPS: false;/  FILL_GAPS: true;/' -e 's/^  PROVE_LIVENESS: false;/  PROVE_LIVENESS: true;/' \
	    -e 's/^  CORE_RESETS: true;/  CORE_RESETS: false;/' $< > $@
	grep -q '^  STRAYS: 1;' $@
	grep -q '^  COMMANDS: false;' $@
	grep -q '^  FILL_GAPS: true;' $@
	grep -q '^  PROVE_LIVENESS: true;' $@
	grep -q '^  CORE_RESETS: false;' $@

$(murphi_build)/issue_pipeline.m: model/murphi/issue_pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(murphi_build)/issue_pipeline_lanes8.m: model/murphi/issue_pipeline.m
	mkdir -p $(@D)
	sed 's/^  LANES: 4;/  LANES: 8;/' $< > $@
	grep -q '^  LANES: 8;' $@

$(murphi_build)/tile_slot_r%.m: model/murphi/tile_slot.m
	mkdir -p $(@D)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@

$(murphi_build)/issue_pipeline_r%.m: model/murphi/issue_pipeline.m
	mkdir -p $(@D)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@

# fault runs use one thread, so that the search is breadth first and the trace is the shortest
$(patsubst %,$(murphi_build)/%.c,$(murphi_faults)): murphi_threads := 1

$(murphi_build)/%.c: $(murphi_build)/%.m
	rumur --quiet --threads $(murphi_threads) --output $@ $<

$(murphi_build)/%.run: $(murphi_build)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(foreach name,$(murphi_clean) $(murphi_faults),$(addprefix $(murphi_build)/$(name),.m .c .run))

# runs
$(murphi_build)/%.pass: $(murphi_build)/%.run
	/usr/bin/time -o $(murphi_build)/$*.time -f '%e s' timeout $(murphi_seconds) $< > $(murphi_build)/$*.log 2>&1 || { tail -60 $(murphi_build)/$*.log; exit 1; }
	grep -q 'No error found' $(murphi_build)/$*.log
	echo "$*: $$(grep -A2 'State Space Explored' $(murphi_build)/$*.log | tail -1 | sed 's/^[[:space:]]*//'), $$(cat $(murphi_build)/$*.time)"
	touch $@

$(murphi_build)/%.found: $(murphi_build)/%.run
	timeout $(murphi_seconds) $< > $(murphi_build)/$*.log 2>&1; test $$? -eq 1 || { tail -20 $(murphi_build)/$*.log; exit 1; }
	grep -q 'error trace for the error' $(murphi_build)/$*.log
	echo "$*: $$(grep -A2 'error trace for the error' $(murphi_build)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	touch $@
