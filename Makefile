# NLM speckle filter: physical flow targets
#
# Each level runs through flow/run.sh, which reruns a stage only when the
# content of its inputs has changed. Results go to build/<level>/.

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# The flow's ORFS synthesis runs its grouped rule for 1_2_yosys.v and .sdc
# once per target under a parallel make, two Yosys runs in one folder, so
# it must not join this make's job server.
RUN = env -u MAKEFLAGS -u MFLAGS flow/run.sh
OPENROAD = openroad -no_init -no_splash -exit -threads 4

.PHONY: all tile tile-synth tile-final tile-views top top-synth top-final flow pictures \
        check-floorplan check-floorplan-tile check-floorplan-top test-check-floorplan \
        ci-flow clean-tile clean-top

all: flow

# Tile
tile-synth:
	$(RUN) nlm_tile 1_synth

tile:
	$(RUN) nlm_tile 8_detail_place

tile-final:
	$(RUN) nlm_tile 13_final

tile-views:
	$(RUN) nlm_tile 14_views

# Top, on the routed tile's views
top-synth: tile-views
	$(RUN) nlm_top 1_synth

top: tile-views
	$(RUN) nlm_top 8_detail_place

top-final: tile-views
	$(RUN) nlm_top 13_final

flow: top-final

# Spare cells on the routed top. spares/run.sh opens build/nlm_top/13_final.odb,
# which stays as the flow left it.
.PHONY: spares clean-spares
spares: top-final
	spares/run.sh final

clean-spares:
	rm -rf build/nlm_top_spares

# Layout pictures of the routed levels for the run records, the top with its
# spares
pictures:
	klayout -zz -r flow/picture.py -rd layout=build/nlm_tile/13_final.gds -rd width=600 -rd routed=1 -rd out=runs/nlm_tile_routed.png
	klayout -zz -r flow/picture.py -rd layout=build/nlm_top_spares/final.gds -rd width=1400 -rd routed=1 -rd out=runs/nlm_top_routed.png
	klayout -zz -r flow/picture.py -rd layout=build/nlm_top_spares/final.gds -rd width=1400 -rd spares=1 -rd out=runs/nlm_top_spares.png

# Floorplan and scan checks on the placed levels
check-floorplan-tile: tile
	LEVEL=nlm_tile $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: top
	LEVEL=nlm_top $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: check-floorplan-tile check-floorplan-top

# The check must reject bad copies of the placed tile.
test-check-floorplan: tile
	scripts/test_check_floorplan.sh

# CI: the tile from a clean build through placement, then the checks
ci-flow: clean-tile
	$(MAKE) check-floorplan-tile
	$(MAKE) test-check-floorplan

clean-tile:
	rm -rf build/nlm_tile

clean-top:
	rm -rf build/nlm_top

# Continuous integration: the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# Full sign-off: every level from a clean build to GDS, the spares included,
# the sign-off command on the tile and the top with spares, then the
# project's own checks across the hierarchy. Every step runs, and the target
# fails if any of them did. The tile's sign-off (7 jobs) runs beside the
# top's flow (4 threads), and the timing of the top without spares (4 jobs),
# which the path table compares with, beside the spares' route and sign-off
# (8), so that at most 15 threads run. The runs write their figures to
# runs/signoff.csv, which the release run then compares with.
.PHONY: signoff signoff-run signoff-tile signoff-top signoff-spares signoff-top-timing \
        signoff-checks-spares release
SIGNOFF_ARGS ?= --record

signoff: clean-tile clean-top clean-spares
	$(MAKE) signoff-run

signoff-run:
	status=0; \
	$(MAKE) -k -j3 signoff-tile signoff-spares signoff-top-timing || status=1; \
	$(MAKE) -k signoff-checks-spares || status=1; \
	exit $$status

signoff-tile: tile-views
	signoff run signoff/nlm_tile.toml -j 7 $(SIGNOFF_ARGS) --out build/signoff/nlm_tile

signoff-spares: spares
	signoff run signoff/nlm_top_spares.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/nlm_top_spares

signoff-top-timing: top-final
	signoff run signoff/nlm_top.toml --only slack -j 4 --out build/signoff/nlm_top

# The whole sign-off of the top without spares
signoff-top: top-final
	signoff run signoff/nlm_top.toml -j 8 --out build/signoff/nlm_top

# Our own checks on the top with spares: scan shift and the floorplan and
# scan targets with the spares left out by name, each with its bad copies,
# the checks across the hierarchy, the utilization with and without the
# spares, and the table of the worst paths without and with spares. Scan
# shift runs first, so that the two scan checks never write the shared cell
# models at once.
SPARES = build/nlm_top_spares
SPARES_FLAT = --signoff build/signoff --top nlm_top_spares --constraints constraints
signoff-checks-spares:
	status=0; \
	scripts/scan_shift/run.sh nlm_top_spares || status=1; \
	scripts/scan_shift/run.sh --self-test nlm_top_spares || status=1; \
	LEVEL=nlm_top_spares $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	scripts/test_check_floorplan.sh nlm_top_spares || status=1; \
	HIER_FOLDER=build/hier/spares_flat_timing scripts/hier/flat_timing.tcl $(SPARES_FLAT) || status=1; \
	HIER_FOLDER=build/hier/spares_clock_tree scripts/hier/clock_tree.tcl $(SPARES_FLAT) || status=1; \
	HIER_FOLDER=build/hier/spares_clock_slew scripts/hier/clock_slew.tcl $(SPARES_FLAT) || status=1; \
	HIER_FOLDER=build/hier/spares_hold_buffers scripts/hier/hold_buffers.tcl --nlm_tile build/nlm_tile/13_final.odb --nlm_top $(SPARES)/final.odb || status=1; \
	HIER_FOLDER=build/hier/spares_utilization scripts/hier/utilization.tcl --nlm_tile build/nlm_tile/13_final.odb --nlm_top $(SPARES)/final.odb --spares $(SPARES)/spares.txt || status=1; \
	HIER_FOLDER=build/hier/spares_channels scripts/hier/channels.tcl --nlm_top $(SPARES)/final.odb || status=1; \
	$(PYTHON_EXE) scripts/hier/tm2_spacing.py --gds $(SPARES)/final.gds || status=1; \
	$(PYTHON_EXE) scripts/hier/antenna_strict.py --gds $(SPARES)/final.gds --odb $(SPARES)/final.odb --report build/hier/spares_antenna_strict/report.txt || status=1; \
	scripts/four_state/run.sh --tile build/nlm_tile/13_final.v nlm_top rtl $(SPARES)/final.v || status=1; \
	eco/path_table.sh build/signoff/nlm_top build/signoff/nlm_top_spares $(SPARES)/reports/paths.txt "without spares" "with spares" || status=1; \
	exit $$status

# The release bars on the tile and the top with spares, on the databases of
# make signoff, in folders of their own (7 and 8 jobs). The command compares
# each figure with the record that make signoff wrote, and will not record in
# the same run.
.PHONY: release-tile release-spares
release:
	$(MAKE) -k -j2 release-tile release-spares

release-tile:
	signoff run signoff/nlm_tile.toml -j 7 --release --out build/release/nlm_tile

release-spares:
	signoff run signoff/nlm_top_spares.toml -j 8 --release --out build/release/nlm_top_spares

# Hand-off views for chip integration and their checks
# The views are written from each level's final database and never rebuild
# the flow, so the finals of HANDOFF_STAGE must exist.
HANDOFF_STAGE ?= 13_final
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_FINALS = $(foreach level,nlm_tile nlm_top,$(foreach ext,odb v gds def,build/$(level)/$(HANDOFF_STAGE).$(ext)))
HANDOFF_MISSING = $(filter-out $(wildcard $(HANDOFF_FINALS)),$(HANDOFF_FINALS))

.PHONY: handoff handoff-views handoff-checks handoff-self-test

handoff: handoff-views
	$(MAKE) handoff-checks HANDOFF_STAGE=$(HANDOFF_STAGE)

handoff-views:
	$(if $(HANDOFF_MISSING),$(error missing $(HANDOFF_MISSING): run the flow through $(HANDOFF_STAGE) first))
	HANDOFF_STAGE=$(HANDOFF_STAGE) flow/handoff/run.sh
	HANDOFF_TOP=build/nlm_top_spares HANDOFF_SOURCE=. eco/handoff.sh

# Both checks run even when the first one fails.
handoff-checks:
	status=0; \
	$(HANDOFF_PYTHON) scripts/handoff/lef_pins.py --def build/nlm_tile/$(HANDOFF_STAGE).def \
	  --report build/handoff/lef_pins.txt || status=1; \
	scripts/handoff/liberty_timing.tcl || status=1; \
	exit $$status

handoff-self-test:
	PYTHON_EXE=$(HANDOFF_PYTHON) HANDOFF_STAGE=$(HANDOFF_STAGE) scripts/handoff/self_test.sh
