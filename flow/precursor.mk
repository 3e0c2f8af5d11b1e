# precursor ECO of release 1.2: rtl/ and tb/ with the patches of eco/linkfix
# and then those of eco/precursor, copied to build/precursor/src; a file
# there changes only when its content does
PRECURSOR_DIR := build/precursor
PRECURSOR_SRC := $(PRECURSOR_DIR)/src
PRECURSOR_PATCHES := $(sort $(wildcard eco/linkfix/*.patch)) $(sort $(wildcard eco/precursor/*.patch))
PRECURSOR_THREADS ?= 4

.PHONY: precursor-src precursor-synth

# patched as linkfix-src is, with the same lock on the rsync
precursor-src:
	@mkdir -p $(PRECURSOR_DIR) $(PRECURSOR_SRC)
	@set -e; new=$$(mktemp -d $(PRECURSOR_DIR)/src.new.XXXXXX); trap 'rm -rf "$$new"' EXIT; \
	cp -r rtl tb $$new/; \
	for patch in $(PRECURSOR_PATCHES); do \
		patch -s -p1 -F 0 -r - -d $$new < $$patch || { echo "precursor-src: $$patch does not apply"; exit 1; }; \
	done; \
	sed 's#^rtl/#$(PRECURSOR_SRC)/rtl/#' rtl/files_lane.f > $$new/files_lane.f; \
	sed 's#^rtl/#$(PRECURSOR_SRC)/rtl/#' rtl/files_top.f > $$new/files_top.f; \
	flock $(PRECURSOR_DIR)/src.lock rsync -rc --delete $$new/ $(PRECURSOR_SRC)/

# synthesis of the patched tile with the release's settings
PRECURSOR_LANE_WORK := $(PRECURSOR_DIR)/rxeq_lane
PRECURSOR_LANE_SYNTH := $(PRECURSOR_LANE_WORK)/results/asap7/rxeq_lane/base/1_2_yosys.v

precursor-synth: precursor-src
	$(MAKE) --no-print-directory lane-synth LANE_WORK=$(PRECURSOR_LANE_WORK) LANE_FILE_LIST=$(PRECURSOR_SRC)/files_lane.f \
		LANE_THREADS=$(PRECURSOR_THREADS)

# functional patch of release 1.1's routed tile, then the release's repair
# round on it
# Release 1.1's databases are read here and never made: as prerequisites,
# make would rebuild release 1.1 whenever one of its keys moved. Their
# content goes into the keys instead.
PRECURSOR_KEYS := $(PRECURSOR_DIR)/keys
PRECURSOR_LANE_START := $(LINKFIX_RESULTS)/6_final
PRECURSOR_OLD_SYNTH := $(LINKFIX_LANE_WORK)/results/asap7/rxeq_lane/base/1_synth.odb
PRECURSOR_SCOPES := u_thresholds/ u_error_slicer/ u_lms/
PRECURSOR_EDIT_RESULTS := $(PRECURSOR_LANE_WORK)/results/asap7/rxeq_lane/precursor_edit
PRECURSOR_RESULTS := $(PRECURSOR_LANE_WORK)/results/asap7/rxeq_lane/precursor
PRECURSOR_REPORTS := $(PRECURSOR_LANE_WORK)/reports/asap7/rxeq_lane/precursor
PRECURSOR_EDITS := $(PRECURSOR_DIR)/edits

PRECURSOR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
	WORK_HOME=$(abspath $(PRECURSOR_LANE_WORK)) \
	LANE_FILE_LIST=$(abspath $(PRECURSOR_SRC)/files_lane.f) \
	NUM_CORES=$(PRECURSOR_THREADS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)'

define precursor_key
	@mkdir -p $(PRECURSOR_KEYS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

precursor_release_files = $(PRECURSOR_OLD_SYNTH) $(addprefix $(PRECURSOR_LANE_START).,odb sdc spef)

.PHONY: precursor-edits precursor-lane precursor-lane-gds precursor-cones-check precursor-key-force

precursor-key-force:

precursor-edits: $(PRECURSOR_EDITS)/edits.tcl
precursor-lane: $(PRECURSOR_REPORTS)/lane_6_final.rpt
precursor-lane-gds: $(PRECURSOR_RESULTS)/6_final.gds

$(PRECURSOR_KEYS)/edits: precursor-synth precursor-key-force
	@for file in $(precursor_release_files); do test -f $$file || { echo "precursor: no $$file of release 1.1"; exit 1; }; done
	$(call precursor_key,cat $(PRECURSOR_LANE_SYNTH) $(precursor_release_files) flow/rxeq_lane/precursor_cones.py flow/rxeq_lane/precursor_pair.py)

# The error bits are left out of the cone copy: each takes a select of the
# routed tile's own error and phase compares (precursor_pair.py), which
# checks every new D against the patched synthesis before it writes.
PRECURSOR_SKIP := ^u_error_slicer/error\\\[

$(PRECURSOR_EDITS)/edits.tcl: $(PRECURSOR_KEYS)/edits
	mkdir -p $(PRECURSOR_EDITS)
	openroad -python -exit flow/rxeq_lane/precursor_cones.py \
		--old-synth $(PRECURSOR_OLD_SYNTH) \
		--new-synth $(PRECURSOR_LANE_WORK)/results/asap7/rxeq_lane/base/1_synth.odb \
		--routed $(PRECURSOR_LANE_START).odb --scope $(PRECURSOR_SCOPES) --prefix precursor \
		--liberty "$(LINKFIX_LIBERTY)" --skip '$(PRECURSOR_SKIP)' \
		--tcl $@.cones --summary $(PRECURSOR_EDITS)/summary.json > $(PRECURSOR_EDITS)/cones.log 2>&1 || { cat $(PRECURSOR_EDITS)/cones.log; exit 1; }
	openroad -python -exit flow/rxeq_lane/precursor_pair.py \
		--new-synth $(PRECURSOR_LANE_WORK)/results/asap7/rxeq_lane/base/1_synth.odb \
		--routed $(PRECURSOR_LANE_START).odb --prefix precursor \
		--liberty "$(LINKFIX_LIBERTY)" \
		--tcl $@.pair --summary $(PRECURSOR_EDITS)/pairs.json > $(PRECURSOR_EDITS)/pair.log 2>&1 || { cat $(PRECURSOR_EDITS)/pair.log; exit 1; }
	grep '^precursor:' $(PRECURSOR_EDITS)/cones.log $(PRECURSOR_EDITS)/pair.log
	cat $@.cones $@.pair > $@.new
	rm -f $@.cones $@.pair
	mv $@.new $@

# The cone copy took several scopes for this ECO. With the register link
# ECO's arguments it still writes release 1.1's edits and summary, byte for
# byte, into a folder of its own.
PRECURSOR_CONES_CHECK := $(PRECURSOR_DIR)/cones_check

precursor-cones-check:
	rm -rf $(PRECURSOR_CONES_CHECK)
	mkdir -p $(PRECURSOR_CONES_CHECK)
	openroad -python -exit flow/rxeq_lane/precursor_cones.py \
		--old-synth $(LANE_RESULTS)/1_synth.odb \
		--new-synth $(LINKFIX_LANE_WORK)/results/asap7/rxeq_lane/base/1_synth.odb \
		--routed $(LINKFIX_LANE_START).odb --scope u_link/ --prefix linkfix \
		--liberty "$(LINKFIX_LIBERTY)" \
		--tcl $(PRECURSOR_CONES_CHECK)/edits.tcl --summary $(PRECURSOR_CONES_CHECK)/summary.json \
		> $(PRECURSOR_CONES_CHECK)/cones.log 2>&1 || { cat $(PRECURSOR_CONES_CHECK)/cones.log; exit 1; }
	cmp $(PRECURSOR_CONES_CHECK)/edits.tcl $(LINKFIX_EDITS)/edits.tcl
	cmp $(PRECURSOR_CONES_CHECK)/summary.json $(LINKFIX_EDITS)/summary.json
	@echo "precursor-cones-check: the register link ECO's edits and summary are unchanged"

# the patch, placed and routed
$(PRECURSOR_KEYS)/patch: $(PRECURSOR_EDITS)/edits.tcl precursor-key-force
	$(call precursor_key,cat $(PRECURSOR_KEYS)/edits $(PRECURSOR_EDITS)/edits.tcl flow/rxeq_lane/precursor.tcl flow/rxeq_lane/core_wires.tcl)

$(PRECURSOR_EDIT_RESULTS)/6_final.odb: $(PRECURSOR_KEYS)/patch
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor_edit run RUN_SCRIPT=$(abspath flow/rxeq_lane/precursor.tcl) RUN_LOG_NAME_STEM=9_1_precursor \
		PRECURSOR_SOURCE=$(abspath $(PRECURSOR_LANE_START)) PRECURSOR_EDITS=$(abspath $(PRECURSOR_EDITS)/edits.tcl) || { rm -f $@; exit 1; }
	cp $(PRECURSOR_EDIT_RESULTS)/6_1_fill.sdc $(PRECURSOR_EDIT_RESULTS)/6_final.sdc
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor_edit do-6_report || { rm -f $@; exit 1; }

# the release's repair round twice, as the register link ECO runs it
PRECURSOR_REPAIR_RESULTS := $(PRECURSOR_LANE_WORK)/results/asap7/rxeq_lane/precursor_repair

$(PRECURSOR_KEYS)/repair: $(PRECURSOR_EDIT_RESULTS)/6_final.odb precursor-key-force
	$(call precursor_key,cat $(PRECURSOR_KEYS)/patch flow/rxeq_lane/eco.tcl $(LANE_CONFIG))

$(PRECURSOR_REPAIR_RESULTS)/6_final.odb: $(PRECURSOR_KEYS)/repair
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor_repair run RUN_SCRIPT=$(abspath flow/rxeq_lane/eco.tcl) RUN_LOG_NAME_STEM=9_3_repair \
		LANE_ECO_SOURCE=$(abspath $(PRECURSOR_EDIT_RESULTS)/6_final) || { rm -f $@; exit 1; }
	cp $(PRECURSOR_REPAIR_RESULTS)/6_1_fill.sdc $(PRECURSOR_REPAIR_RESULTS)/6_final.sdc
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor_repair do-6_report || { rm -f $@; exit 1; }

PRECURSOR_REPAIR2_RESULTS := $(PRECURSOR_LANE_WORK)/results/asap7/rxeq_lane/precursor_repair2

$(PRECURSOR_KEYS)/repair2: $(PRECURSOR_REPAIR_RESULTS)/6_final.odb precursor-key-force
	$(call precursor_key,cat $(PRECURSOR_KEYS)/repair)

$(PRECURSOR_REPAIR2_RESULTS)/6_final.odb: $(PRECURSOR_KEYS)/repair2
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor_repair2 run RUN_SCRIPT=$(abspath flow/rxeq_lane/eco.tcl) RUN_LOG_NAME_STEM=9_4_repair \
		LANE_ECO_SOURCE=$(abspath $(PRECURSOR_REPAIR_RESULTS)/6_final) || { rm -f $@; exit 1; }
	cp $(PRECURSOR_REPAIR2_RESULTS)/6_1_fill.sdc $(PRECURSOR_REPAIR2_RESULTS)/6_final.sdc
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor_repair2 do-6_report || { rm -f $@; exit 1; }

# the changed registers keep their start names
$(PRECURSOR_KEYS)/final: $(PRECURSOR_REPAIR2_RESULTS)/6_final.odb precursor-key-force
	$(call precursor_key,cat $(PRECURSOR_KEYS)/repair2 $(PRECURSOR_EDITS)/summary.json flow/rxeq_lane/precursor_names.tcl flow/rxeq_lane/linkfix_names.py)

$(PRECURSOR_RESULTS)/6_final.odb: $(PRECURSOR_KEYS)/final
	$(PYTHON) flow/rxeq_lane/linkfix_names.py --summary $(PRECURSOR_EDITS)/summary.json --tcl $(PRECURSOR_EDITS)/renames.tcl
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor run RUN_SCRIPT=$(abspath flow/rxeq_lane/precursor_names.tcl) RUN_LOG_NAME_STEM=9_5_names \
		PRECURSOR_SOURCE=$(abspath $(PRECURSOR_REPAIR2_RESULTS)/6_final) PRECURSOR_RENAMES=$(abspath $(PRECURSOR_EDITS)/renames.tcl) || { rm -f $@; exit 1; }
	cp $(PRECURSOR_RESULTS)/6_1_fill.sdc $(PRECURSOR_RESULTS)/6_final.sdc
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor do-6_report || { rm -f $@; exit 1; }

# the patched synthesis with the changed registers under their start names,
# which the ECO's equivalence check compares
PRECURSOR_SYNTH_NAMED := $(PRECURSOR_DIR)/rxeq_lane_synth.v

$(PRECURSOR_SYNTH_NAMED): $(PRECURSOR_EDITS)/edits.tcl flow/rxeq_lane/linkfix_names.py
	$(PYTHON) flow/rxeq_lane/linkfix_names.py --summary $(PRECURSOR_EDITS)/summary.json \
		--netlist $(PRECURSOR_LANE_SYNTH) --out $@

.PHONY: precursor-synth-named
precursor-synth-named: $(PRECURSOR_SYNTH_NAMED)

$(PRECURSOR_REPORTS)/lane_6_final.rpt: $(PRECURSOR_RESULTS)/6_final.odb flow/rxeq_lane/report_stage.tcl
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor run RUN_SCRIPT=$(abspath flow/rxeq_lane/report_stage.tcl) \
		LANE_STAGE=6_final RUN_LOG_NAME_STEM=9_6_lane_report || { rm -f $@; exit 1; }

$(PRECURSOR_RESULTS)/6_final.gds: $(PRECURSOR_RESULTS)/6_final.odb
	$(PRECURSOR_ORFS) FLOW_VARIANT=precursor do-gds || { rm -f $@; exit 1; }

# views of the patched tile, one session a corner
PRECURSOR_LANE_VIEWS := $(PRECURSOR_DIR)/views
$(eval $(call lane_views,$(PRECURSOR_LANE_VIEWS),$(PRECURSOR_RESULTS)/6_final.odb))

.PHONY: precursor-lane-views precursor-abstract precursor-top precursor-top-views precursor-top-report

precursor-lane-views: precursor-lane
	$(MAKE) --no-print-directory $(call lane_view_files,$(PRECURSOR_LANE_VIEWS)) LANE_VIEW_THREADS=$(PRECURSOR_THREADS)

# the abstract stands: pins, pin order and outline as in release 1.1
PRECURSOR_START_VIEWS := $(LINKFIX_LANE_VIEWS)

precursor-abstract: precursor-lane-views
	@diff <(grep -v -e '^#' -e 'DATE' $(PRECURSOR_START_VIEWS)/rxeq_lane.lef) <(grep -v -e '^#' -e 'DATE' $(PRECURSOR_LANE_VIEWS)/rxeq_lane.lef) > $(PRECURSOR_DIR)/abstract.diff \
		&& echo "precursor-abstract: the patched tile's abstract equals release 1.1's" \
		|| { echo "precursor-abstract: the abstracts differ ($(PRECURSOR_DIR)/abstract.diff)"; exit 1; }

# release 1.1's top database, unchanged, with the patched tile's views and
# layout; the merged layout is written again
PRECURSOR_TOP_WORK := $(PRECURSOR_DIR)/rxeq_top
PRECURSOR_TOP_START := $(LINKFIX_TOP_RESULTS)
PRECURSOR_TOP_RESULTS := $(PRECURSOR_TOP_WORK)/results/asap7/rxeq_top/precursor
PRECURSOR_TOP_REPORTS := $(PRECURSOR_TOP_WORK)/reports/asap7/rxeq_top/precursor

PRECURSOR_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(PRECURSOR_TOP_WORK)) \
	TOP_FILE_LIST=$(abspath $(PRECURSOR_SRC)/files_top.f) \
	TOP_LANE_VIEWS=$(abspath $(PRECURSOR_LANE_VIEWS)) \
	TOP_LANE_GDS=$(abspath $(PRECURSOR_RESULTS)/6_final.gds) \
	NUM_CORES=$(PRECURSOR_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

$(PRECURSOR_KEYS)/top: precursor-abstract precursor-key-force
	@for file in $(addprefix $(PRECURSOR_TOP_START)/6_final.,odb sdc v spef def); do \
		test -f $$file || { echo "precursor: no $$file of release 1.1"; exit 1; }; done
	$(call precursor_key,cat $(addprefix $(PRECURSOR_TOP_START)/6_final.,odb sdc v spef def) $(PRECURSOR_LANE_VIEWS)/key)

$(PRECURSOR_TOP_RESULTS)/6_final.odb: $(PRECURSOR_KEYS)/top
	mkdir -p $(PRECURSOR_TOP_RESULTS)
	cp $(addprefix $(PRECURSOR_TOP_START)/6_final.,odb sdc v spef def) $(PRECURSOR_TOP_RESULTS)/

$(PRECURSOR_TOP_RESULTS)/6_final.gds: $(PRECURSOR_TOP_RESULTS)/6_final.odb $(PRECURSOR_RESULTS)/6_final.gds
	mkdir -p $(PRECURSOR_TOP_WORK)/logs/asap7/rxeq_top/precursor $(PRECURSOR_TOP_REPORTS)
	$(PRECURSOR_TOP_ORFS) FLOW_VARIANT=precursor do-gds || { rm -f $@; exit 1; }

precursor-top: $(PRECURSOR_TOP_RESULTS)/6_final.gds

# the top's timing with the patched tile's views
$(PRECURSOR_TOP_REPORTS)/top_6_final.rpt: $(PRECURSOR_TOP_RESULTS)/6_final.odb flow/rxeq_top/report_stage.tcl
	$(PRECURSOR_TOP_ORFS) FLOW_VARIANT=precursor run RUN_SCRIPT=$(abspath flow/rxeq_top/report_stage.tcl) \
		TOP_STAGE=6_final RUN_LOG_NAME_STEM=9_1_top_report || { rm -f $@; exit 1; }

precursor-top-report: $(PRECURSOR_TOP_REPORTS)/top_6_final.rpt

# abstract and timing views of the top, one session a corner
PRECURSOR_TOP_VIEWS := $(PRECURSOR_TOP_WORK)/views
PRECURSOR_TOP_VIEW_ORFS = $(PRECURSOR_TOP_ORFS) FLOW_VARIANT=precursor RUN_SCRIPT=$(abspath flow/rxeq_top/views.tcl) \
	VIEW_SOURCE=$(abspath $(PRECURSOR_TOP_RESULTS)/6_final.odb) VIEW_DIR=$(abspath $(PRECURSOR_TOP_VIEWS)) \
	TOP_VIEW_SDC=$(abspath constraints/rxeq_top.sdc) run

precursor-top-views: $(PRECURSOR_TOP_VIEWS)/rxeq_top.lef $(PRECURSOR_TOP_VIEWS)/rxeq_top_slow.lib \
	$(PRECURSOR_TOP_VIEWS)/rxeq_top_typical.lib $(PRECURSOR_TOP_VIEWS)/rxeq_top_fast.lib

$(PRECURSOR_TOP_VIEWS)/rxeq_top.lef $(PRECURSOR_TOP_VIEWS)/rxeq_top_slow.lib &: $(PRECURSOR_TOP_RESULTS)/6_final.odb $(PRECURSOR_LANE_VIEWS)/key
	mkdir -p $(PRECURSOR_TOP_VIEWS)
	$(PRECURSOR_TOP_VIEW_ORFS) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow || \
		{ rm -f $(PRECURSOR_TOP_VIEWS)/rxeq_top.lef $(PRECURSOR_TOP_VIEWS)/rxeq_top_slow.lib; exit 1; }

$(PRECURSOR_TOP_VIEWS)/rxeq_top_typical.lib $(PRECURSOR_TOP_VIEWS)/rxeq_top_fast.lib: $(PRECURSOR_TOP_VIEWS)/rxeq_top_%.lib: $(PRECURSOR_TOP_RESULTS)/6_final.odb $(PRECURSOR_LANE_VIEWS)/key
	mkdir -p $(PRECURSOR_TOP_VIEWS)
	$(PRECURSOR_TOP_VIEW_ORFS) VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$* || { rm -f $@; exit 1; }

# the error-bit edit's own check, seen to fail: against release 1.1's
# synthesis no select of the routed compares gives the D of an error bit
.PHONY: precursor-pair-check
precursor-pair-check:
	mkdir -p $(PRECURSOR_DIR)/pair_check
	@if openroad -python -exit flow/rxeq_lane/precursor_pair.py \
		--new-synth $(PRECURSOR_OLD_SYNTH) --routed $(PRECURSOR_LANE_START).odb --prefix precursor \
		--liberty "$(LINKFIX_LIBERTY)" --tcl $(PRECURSOR_DIR)/pair_check/pair.tcl \
		--summary $(PRECURSOR_DIR)/pair_check/pairs.json > $(PRECURSOR_DIR)/pair_check/pair.log 2>&1; then \
		echo "precursor-pair-check: the edit was written against release 1.1's synthesis"; exit 1; fi
	@grep '^precursor: no select of ' $(PRECURSOR_DIR)/pair_check/pair.log || { cat $(PRECURSOR_DIR)/pair_check/pair.log; exit 1; }
	@echo "precursor-pair-check: release 1.1's synthesis is refused, as it must be"

# the edit stage's check that no signal wire leaves the core's width
# (flow/rxeq_lane/core_wires.tcl), on release 1.1's routed tile: it passes
# at the core's edges and must fail with the bounds 0.2 um inside them,
# where the tile's westmost wires lie
.PHONY: precursor-core-wires-check
precursor-core-wires-check:
	mkdir -p $(PRECURSOR_DIR)/core_wires_check
	CORE_WIRES_ODB=$(PRECURSOR_LANE_START).odb CORE_WIRES_MARGIN=0 \
		openroad -exit -no_splash flow/rxeq_lane/core_wires.tcl > $(PRECURSOR_DIR)/core_wires_check/edges.log 2>&1 \
		|| { cat $(PRECURSOR_DIR)/core_wires_check/edges.log; exit 1; }
	grep '^core wires: .* 0 nets outside' $(PRECURSOR_DIR)/core_wires_check/edges.log
	@if CORE_WIRES_ODB=$(PRECURSOR_LANE_START).odb CORE_WIRES_MARGIN=0.2 \
		openroad -exit -no_splash flow/rxeq_lane/core_wires.tcl > $(PRECURSOR_DIR)/core_wires_check/inside.log 2>&1; then \
		echo "precursor-core-wires-check: bounds inside the wires passed"; exit 1; fi
	@grep '^core wires: .* [1-9][0-9]* nets outside' $(PRECURSOR_DIR)/core_wires_check/inside.log \
		|| { cat $(PRECURSOR_DIR)/core_wires_check/inside.log; exit 1; }
	@echo "precursor-core-wires-check: passes at the core's edges and fails 0.2 um inside them, as it must"

# the patched tile's placement by unit with the precursor ECO's cells
# marked (cells of the final netlist that release 1.1's has not), written
# into runs/
PRECURSOR_PICTURE := runs/rxeq_lane_precursor_units.png
.PHONY: precursor-picture
precursor-picture: $(PRECURSOR_PICTURE)

$(PRECURSOR_DIR)/eco_cells.txt: $(PRECURSOR_RESULTS)/6_final.odb flow/rxeq_lane/eco_cells.py
	$(PYTHON) flow/rxeq_lane/eco_cells.py --start $(LINKFIX_RESULTS)/6_final.v --final $(PRECURSOR_RESULTS)/6_final.v --out $@

$(PRECURSOR_PICTURE): $(PRECURSOR_DIR)/eco_cells.txt flow/rxeq_lane/unit_picture.tcl
	PICTURE_ODB=$(PRECURSOR_RESULTS)/6_final.odb PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_ECO_CELLS=$< \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 2 -exit flow/rxeq_lane/unit_picture.tcl
