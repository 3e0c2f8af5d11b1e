# register link ECO (linkfix): rtl/ and tb/ with the patches of eco/linkfix,
# copied to build/linkfix/src; a file there changes only when its content does
LINKFIX_DIR := build/linkfix
LINKFIX_SRC := $(LINKFIX_DIR)/src
LINKFIX_PATCHES := $(sort $(wildcard eco/linkfix/*.patch))

.PHONY: linkfix-src

# Each call patches in a folder of its own, so that parts of CI that call it
# side by side don't share one; rsync -c then writes only changed files. The
# rsync holds a lock on the folder: two of them into one folder at once delete
# each other's temporary files and fail (rsync exit 24).
linkfix-src:
	@mkdir -p $(LINKFIX_DIR) $(LINKFIX_SRC)
	@set -e; new=$$(mktemp -d $(LINKFIX_DIR)/src.new.XXXXXX); trap 'rm -rf "$$new"' EXIT; \
	cp -r rtl tb $$new/; \
	for patch in $(LINKFIX_PATCHES); do \
		patch -s -p1 -F 0 -r - -d $$new < $$patch || { echo "linkfix-src: $$patch does not apply"; exit 1; }; \
	done; \
	sed 's#^rtl/#$(LINKFIX_SRC)/rtl/#' rtl/files_lane.f > $$new/files_lane.f; \
	sed 's#^rtl/#$(LINKFIX_SRC)/rtl/#' rtl/files_top.f > $$new/files_top.f; \
	flock $(LINKFIX_DIR)/src.lock rsync -rc --delete $$new/ $(LINKFIX_SRC)/

# synthesis of the patched tile with the release's settings
LINKFIX_LANE_WORK := $(LINKFIX_DIR)/rxeq_lane
LINKFIX_LANE_SYNTH := $(LINKFIX_LANE_WORK)/results/asap7/rxeq_lane/base/1_2_yosys.v

.PHONY: linkfix-synth
linkfix-synth: linkfix-src
	$(MAKE) --no-print-directory lane-synth LANE_WORK=$(LINKFIX_LANE_WORK) LANE_FILE_LIST=$(LINKFIX_SRC)/files_lane.f

# functional patch of the released routed tile (the repair variant's final
# database), then the release's repair round on it
LINKFIX_THREADS ?= $(LANE_THREADS)
LINKFIX_KEYS := $(LINKFIX_DIR)/keys
LINKFIX_LANE_START := $(LANE_ECO_RESULTS)/6_final
LINKFIX_EDIT_RESULTS := $(LINKFIX_LANE_WORK)/results/asap7/rxeq_lane/linkfix_edit
LINKFIX_RESULTS := $(LINKFIX_LANE_WORK)/results/asap7/rxeq_lane/linkfix
LINKFIX_REPORTS := $(LINKFIX_LANE_WORK)/reports/asap7/rxeq_lane/linkfix
LINKFIX_EDITS := $(LINKFIX_DIR)/edits
LINKFIX_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*

LINKFIX_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
	WORK_HOME=$(abspath $(LINKFIX_LANE_WORK)) \
	LANE_FILE_LIST=$(abspath $(LINKFIX_SRC)/files_lane.f) \
	NUM_CORES=$(LINKFIX_THREADS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)'

define linkfix_key
	@mkdir -p $(LINKFIX_KEYS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: linkfix-edits linkfix-lane linkfix-lane-gds

linkfix-edits: $(LINKFIX_EDITS)/edits.tcl
linkfix-lane: $(LINKFIX_REPORTS)/lane_6_final.rpt
linkfix-lane-gds: $(LINKFIX_RESULTS)/6_final.gds

$(LINKFIX_KEYS)/edits: linkfix-synth lane-eco lane-key-force
	$(call linkfix_key,cat $(LINKFIX_LANE_SYNTH) $(LANE_KEYS)/eco flow/rxeq_lane/linkfix_cones.py)

$(LINKFIX_EDITS)/edits.tcl: $(LINKFIX_KEYS)/edits
	mkdir -p $(LINKFIX_EDITS)
	openroad -python -exit flow/rxeq_lane/linkfix_cones.py \
		--old-synth $(LANE_RESULTS)/1_synth.odb \
		--new-synth $(LINKFIX_LANE_WORK)/results/asap7/rxeq_lane/base/1_synth.odb \
		--routed $(LINKFIX_LANE_START).odb --scope u_link/ --prefix linkfix \
		--liberty "$(LINKFIX_LIBERTY)" \
		--tcl $@.new --summary $(LINKFIX_EDITS)/summary.json > $(LINKFIX_EDITS)/cones.log 2>&1 || { cat $(LINKFIX_EDITS)/cones.log; exit 1; }
	grep '^linkfix:' $(LINKFIX_EDITS)/cones.log
	mv $@.new $@

# the patch, placed and routed
$(LINKFIX_KEYS)/patch: $(LINKFIX_EDITS)/edits.tcl lane-key-force
	$(call linkfix_key,cat $(LINKFIX_KEYS)/edits $(LINKFIX_EDITS)/edits.tcl flow/rxeq_lane/linkfix.tcl)

$(LINKFIX_EDIT_RESULTS)/6_final.odb: $(LINKFIX_KEYS)/patch
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix_edit run RUN_SCRIPT=$(abspath flow/rxeq_lane/linkfix.tcl) RUN_LOG_NAME_STEM=8_1_linkfix \
		LINKFIX_SOURCE=$(abspath $(LINKFIX_LANE_START)) LINKFIX_EDITS=$(abspath $(LINKFIX_EDITS)/edits.tcl) || { rm -f $@; exit 1; }
	cp $(LINKFIX_EDIT_RESULTS)/6_1_fill.sdc $(LINKFIX_EDIT_RESULTS)/6_final.sdc
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix_edit do-6_report || { rm -f $@; exit 1; }

# the release's repair round, as the release runs it, twice: the second
# round repairs what the first round's routing moved, and keeps the database
# when there is nothing left to repair
LINKFIX_REPAIR_RESULTS := $(LINKFIX_LANE_WORK)/results/asap7/rxeq_lane/linkfix_repair

$(LINKFIX_KEYS)/repair: $(LINKFIX_EDIT_RESULTS)/6_final.odb lane-key-force
	$(call linkfix_key,cat $(LINKFIX_KEYS)/patch flow/rxeq_lane/eco.tcl $(LANE_CONFIG))

$(LINKFIX_REPAIR_RESULTS)/6_final.odb: $(LINKFIX_KEYS)/repair
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix_repair run RUN_SCRIPT=$(abspath flow/rxeq_lane/eco.tcl) RUN_LOG_NAME_STEM=8_2_repair \
		LANE_ECO_SOURCE=$(abspath $(LINKFIX_EDIT_RESULTS)/6_final) || { rm -f $@; exit 1; }
	cp $(LINKFIX_REPAIR_RESULTS)/6_1_fill.sdc $(LINKFIX_REPAIR_RESULTS)/6_final.sdc
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix_repair do-6_report || { rm -f $@; exit 1; }

LINKFIX_REPAIR2_RESULTS := $(LINKFIX_LANE_WORK)/results/asap7/rxeq_lane/linkfix_repair2

$(LINKFIX_KEYS)/repair2: $(LINKFIX_REPAIR_RESULTS)/6_final.odb lane-key-force
	$(call linkfix_key,cat $(LINKFIX_KEYS)/repair)

$(LINKFIX_REPAIR2_RESULTS)/6_final.odb: $(LINKFIX_KEYS)/repair2
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix_repair2 run RUN_SCRIPT=$(abspath flow/rxeq_lane/eco.tcl) RUN_LOG_NAME_STEM=8_3_repair \
		LANE_ECO_SOURCE=$(abspath $(LINKFIX_REPAIR_RESULTS)/6_final) || { rm -f $@; exit 1; }
	cp $(LINKFIX_REPAIR2_RESULTS)/6_1_fill.sdc $(LINKFIX_REPAIR2_RESULTS)/6_final.sdc
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix_repair2 do-6_report || { rm -f $@; exit 1; }

# the changed registers keep their start names
$(LINKFIX_KEYS)/final: $(LINKFIX_REPAIR2_RESULTS)/6_final.odb lane-key-force
	$(call linkfix_key,cat $(LINKFIX_KEYS)/repair2 $(LINKFIX_EDITS)/summary.json flow/rxeq_lane/linkfix_names.tcl flow/rxeq_lane/linkfix_names.py)

$(LINKFIX_RESULTS)/6_final.odb: $(LINKFIX_KEYS)/final
	$(PYTHON) flow/rxeq_lane/linkfix_names.py --summary $(LINKFIX_EDITS)/summary.json --tcl $(LINKFIX_EDITS)/renames.tcl
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix run RUN_SCRIPT=$(abspath flow/rxeq_lane/linkfix_names.tcl) RUN_LOG_NAME_STEM=8_4_names \
		LINKFIX_SOURCE=$(abspath $(LINKFIX_REPAIR2_RESULTS)/6_final) LINKFIX_RENAMES=$(abspath $(LINKFIX_EDITS)/renames.tcl) || { rm -f $@; exit 1; }
	cp $(LINKFIX_RESULTS)/6_1_fill.sdc $(LINKFIX_RESULTS)/6_final.sdc
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix do-6_report || { rm -f $@; exit 1; }

# the patched synthesis with the changed registers under their start names,
# which is the netlist that the ECO's equivalence check compares
LINKFIX_SYNTH_NAMED := $(LINKFIX_DIR)/rxeq_lane_synth.v

$(LINKFIX_SYNTH_NAMED): $(LINKFIX_EDITS)/edits.tcl flow/rxeq_lane/linkfix_names.py
	$(PYTHON) flow/rxeq_lane/linkfix_names.py --summary $(LINKFIX_EDITS)/summary.json \
		--netlist $(LINKFIX_LANE_SYNTH) --out $@

.PHONY: linkfix-synth-named
linkfix-synth-named: $(LINKFIX_SYNTH_NAMED)

$(LINKFIX_REPORTS)/lane_6_final.rpt: $(LINKFIX_RESULTS)/6_final.odb flow/rxeq_lane/report_stage.tcl
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix run RUN_SCRIPT=$(abspath flow/rxeq_lane/report_stage.tcl) \
		LANE_STAGE=6_final RUN_LOG_NAME_STEM=8_5_lane_report || { rm -f $@; exit 1; }

$(LINKFIX_RESULTS)/6_final.gds: $(LINKFIX_RESULTS)/6_final.odb
	$(LINKFIX_ORFS) FLOW_VARIANT=linkfix do-gds || { rm -f $@; exit 1; }

# views of the patched tile, one session a corner
LINKFIX_LANE_VIEWS := $(LINKFIX_DIR)/views
$(eval $(call lane_views,$(LINKFIX_LANE_VIEWS),$(LINKFIX_RESULTS)/6_final.odb))

.PHONY: linkfix-lane-views linkfix-abstract linkfix-top linkfix-top-report

linkfix-lane-views: linkfix-lane
	$(MAKE) --no-print-directory $(call lane_view_files,$(LINKFIX_LANE_VIEWS))

# the abstract stands: pins, pin order and outline as released
linkfix-abstract: linkfix-lane-views lane-views-final
	@diff <(grep -v -e '^#' -e 'DATE' $(LANE_VIEWS_FINAL)/rxeq_lane.lef) <(grep -v -e '^#' -e 'DATE' $(LINKFIX_LANE_VIEWS)/rxeq_lane.lef) > $(LINKFIX_DIR)/abstract.diff \
		&& echo "linkfix-abstract: the patched tile's abstract equals the released one" \
		|| { echo "linkfix-abstract: the abstracts differ ($(LINKFIX_DIR)/abstract.diff)"; exit 1; }

# the released top's final database, unchanged, with the patched tile's views
# and layout; the merged layout is written again
LINKFIX_TOP_WORK := $(LINKFIX_DIR)/rxeq_top
LINKFIX_TOP_RESULTS := $(LINKFIX_TOP_WORK)/results/asap7/rxeq_top/linkfix
LINKFIX_TOP_REPORTS := $(LINKFIX_TOP_WORK)/reports/asap7/rxeq_top/linkfix

LINKFIX_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(LINKFIX_TOP_WORK)) \
	TOP_FILE_LIST=$(abspath $(LINKFIX_SRC)/files_top.f) \
	TOP_LANE_VIEWS=$(abspath $(LINKFIX_LANE_VIEWS)) \
	TOP_LANE_GDS=$(abspath $(LINKFIX_RESULTS)/6_final.gds) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

$(LINKFIX_KEYS)/top: linkfix-abstract top-eco lane-key-force
	$(call linkfix_key,cat $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(LINKFIX_LANE_VIEWS)/key)

$(LINKFIX_TOP_RESULTS)/6_final.odb: $(LINKFIX_KEYS)/top
	mkdir -p $(LINKFIX_TOP_RESULTS)
	cp $(addprefix $(TOP_ECO_RESULTS)/6_final.,odb sdc v spef def) $(LINKFIX_TOP_RESULTS)/

$(LINKFIX_TOP_RESULTS)/6_final.gds: $(LINKFIX_TOP_RESULTS)/6_final.odb $(LINKFIX_RESULTS)/6_final.gds
	mkdir -p $(LINKFIX_TOP_WORK)/logs/asap7/rxeq_top/linkfix $(LINKFIX_TOP_REPORTS)
	$(LINKFIX_TOP_ORFS) FLOW_VARIANT=linkfix do-gds || { rm -f $@; exit 1; }

linkfix-top: $(LINKFIX_TOP_RESULTS)/6_final.gds

# the top's timing with the patched tile's views
$(LINKFIX_TOP_REPORTS)/top_6_final.rpt: $(LINKFIX_TOP_RESULTS)/6_final.odb flow/rxeq_top/report_stage.tcl
	$(LINKFIX_TOP_ORFS) FLOW_VARIANT=linkfix run RUN_SCRIPT=$(abspath flow/rxeq_top/report_stage.tcl) \
		TOP_STAGE=6_final RUN_LOG_NAME_STEM=8_1_top_report || { rm -f $@; exit 1; }

linkfix-top-report: $(LINKFIX_TOP_REPORTS)/top_6_final.rpt

# benches and coverage of both levels on the patched RTL
.PHONY: linkfix-bench
.PHONY: linkfix-bench-lane linkfix-bench-top
linkfix-bench: linkfix-bench-lane linkfix-bench-top

linkfix-bench-lane: linkfix-src
	$(SIGNOFF) run signoff/rxeq_lane_linkfix.toml --only lock,design,bench,coverage --out build/checks/rxeq_lane_linkfix.bench -j $(THREADS)

# The top bench runs each test from an initial block of its own, so that it
# compiles in minutes (run Bench runs for the register link ECO, section
# Build time of the top bench); CI runs it.
linkfix-bench-top: linkfix-src
	$(SIGNOFF) run signoff/rxeq_top_linkfix.toml --only lock,design,bench,coverage --out build/checks/rxeq_top_linkfix.bench -j $(THREADS)

# abstract and timing views of the 1.1 top, one session a corner
LINKFIX_TOP_VIEWS := $(LINKFIX_TOP_WORK)/views
LINKFIX_TOP_VIEW_ORFS = $(LINKFIX_TOP_ORFS) FLOW_VARIANT=linkfix RUN_SCRIPT=$(abspath flow/rxeq_top/views.tcl) \
	VIEW_SOURCE=$(abspath $(LINKFIX_TOP_RESULTS)/6_final.odb) VIEW_DIR=$(abspath $(LINKFIX_TOP_VIEWS)) \
	TOP_VIEW_SDC=$(abspath constraints/rxeq_top.sdc) run

.PHONY: linkfix-top-views
linkfix-top-views: $(LINKFIX_TOP_VIEWS)/rxeq_top.lef $(LINKFIX_TOP_VIEWS)/rxeq_top_slow.lib \
	$(LINKFIX_TOP_VIEWS)/rxeq_top_typical.lib $(LINKFIX_TOP_VIEWS)/rxeq_top_fast.lib

$(LINKFIX_TOP_VIEWS)/rxeq_top.lef $(LINKFIX_TOP_VIEWS)/rxeq_top_slow.lib &: $(LINKFIX_TOP_RESULTS)/6_final.odb $(LINKFIX_LANE_VIEWS)/key
	mkdir -p $(LINKFIX_TOP_VIEWS)
	$(LINKFIX_TOP_VIEW_ORFS) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow || \
		{ rm -f $(LINKFIX_TOP_VIEWS)/rxeq_top.lef $(LINKFIX_TOP_VIEWS)/rxeq_top_slow.lib; exit 1; }

$(LINKFIX_TOP_VIEWS)/rxeq_top_typical.lib $(LINKFIX_TOP_VIEWS)/rxeq_top_fast.lib: $(LINKFIX_TOP_VIEWS)/rxeq_top_%.lib: $(LINKFIX_TOP_RESULTS)/6_final.odb $(LINKFIX_LANE_VIEWS)/key
	mkdir -p $(LINKFIX_TOP_VIEWS)
	$(LINKFIX_TOP_VIEW_ORFS) VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$* || { rm -f $@; exit 1; }

# placement of the patched tile by unit, with pins and straps and the ECO's
# cells marked
LINKFIX_PICTURE := $(LINKFIX_DIR)/unit_picture.png

.PHONY: linkfix-picture
linkfix-picture: $(LINKFIX_PICTURE)

$(LINKFIX_DIR)/eco_cells.txt: $(LINKFIX_RESULTS)/6_final.odb flow/rxeq_lane/eco_cells.py
	$(PYTHON) flow/rxeq_lane/eco_cells.py --start $(LANE_ECO_RESULTS)/6_final.v --final $(LINKFIX_RESULTS)/6_final.v --out $@

$(LINKFIX_PICTURE): $(LINKFIX_DIR)/eco_cells.txt flow/rxeq_lane/unit_picture.tcl
	PICTURE_ODB=$(LINKFIX_RESULTS)/6_final.odb PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_ECO_CELLS=$< \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 2 -exit flow/rxeq_lane/unit_picture.tcl
