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

# Release 1.2: the format error flag as an ECO on release 1.1's routed top.
# eco/run.sh patches a copy of the sources, synthesizes it and applies the
# ECO to build/nlm_top/13_final.odb, which stays release 1.1's.
.PHONY: eco-source eco clean-eco
eco-source:
	eco/run.sh source

eco: top-final
	eco/run.sh final

clean-eco:
	rm -rf build/nlm_top_eco

# Release 1.3: spare cells on release 1.2's routed top. spares/run.sh opens
# build/nlm_top_eco/final.odb, which stays release 1.2's.
.PHONY: spares clean-spares
spares: eco
	spares/run.sh final

clean-spares:
	rm -rf build/nlm_top_spares

# Layout pictures of the routed levels for the run records, the top as
# release 1.3's top with spares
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

# Full sign-off: every level from a clean build to GDS, the ECOs included,
# the sign-off command on the tile and the top with spares, then the
# project's own checks across the hierarchy. Every step runs, and the target
# fails if any of them did. The tile's sign-off (7 jobs) runs beside the
# top's flow and ECOs (up to 8 threads), and release 1.2's timing (4 jobs),
# which the path table compares with, beside the spares' route and sign-off
# (8), so that at most 15 threads run. The runs write their figures to
# runs/signoff.csv, which the release run then compares with.
.PHONY: signoff signoff-run signoff-tile signoff-top signoff-eco signoff-spares signoff-eco-timing \
        signoff-checks signoff-checks-eco signoff-checks-spares signoff-release-1.1 signoff-release-1.2 release
SIGNOFF_ARGS ?= --record

signoff: clean-tile clean-top clean-eco clean-spares
	$(MAKE) signoff-run

signoff-run:
	status=0; \
	$(MAKE) -k -j3 signoff-tile signoff-spares signoff-eco-timing || status=1; \
	$(MAKE) -k signoff-checks-spares || status=1; \
	exit $$status

signoff-tile: tile-views
	signoff run signoff/nlm_tile.toml -j 7 $(SIGNOFF_ARGS) --out build/signoff/nlm_tile

signoff-spares: spares
	signoff run signoff/nlm_top_spares.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/nlm_top_spares

signoff-eco-timing: eco
	signoff run signoff/nlm_top_eco.toml --only slack -j 4 --out build/signoff/nlm_top_eco

# Earlier releases' tops, each with its own checks, as recorded in their
# releases
signoff-release-1.1:
	$(MAKE) -k signoff-tile signoff-top
	$(MAKE) -k signoff-checks

signoff-release-1.2:
	$(MAKE) -k signoff-tile signoff-eco
	$(MAKE) -k signoff-checks-eco

signoff-top: top-final
	signoff run signoff/nlm_top.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/nlm_top

signoff-eco: eco
	signoff run signoff/nlm_top_eco.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/nlm_top_eco

signoff-checks:
	status=0; \
	scripts/hier/flat_timing.tcl || status=1; \
	scripts/hier/clock_tree.tcl || status=1; \
	scripts/hier/clock_slew.tcl || status=1; \
	scripts/hier/hold_buffers.tcl --nlm_tile build/nlm_tile/13_final.odb --nlm_top build/nlm_top/13_final.odb || status=1; \
	scripts/hier/utilization.tcl --nlm_tile build/nlm_tile/13_final.odb --nlm_top build/nlm_top/13_final.odb || status=1; \
	scripts/hier/channels.tcl --nlm_top build/nlm_top/13_final.odb || status=1; \
	$(PYTHON_EXE) scripts/hier/tm2_spacing.py --gds build/nlm_top/13_final.gds || status=1; \
	$(PYTHON_EXE) scripts/hier/antenna_strict.py --gds build/nlm_top/13_final.gds --odb build/nlm_top/13_final.odb || status=1; \
	scripts/scan_shift/run.sh nlm_top || status=1; \
	scripts/four_state/run.sh nlm_tile rtl build/nlm_tile/13_final.v || status=1; \
	scripts/four_state/run.sh nlm_top rtl build/nlm_top/13_final.v || status=1; \
	exit $$status

# The same checks on release 1.2's ECO top, with the patched constraints and
# RTL, each in a folder of its own, beside those of release 1.1's top. Scan
# shift runs first, so that the two scan checks never write the shared cell
# models at once. Then the table of the worst paths before and after.
ECO = build/nlm_top_eco
ECO_FLAT = --signoff build/signoff --top nlm_top_eco --constraints $(ECO)/source/constraints
signoff-checks-eco:
	status=0; \
	scripts/scan_shift/run.sh nlm_top_eco || status=1; \
	HIER_FOLDER=build/hier/eco_flat_timing scripts/hier/flat_timing.tcl $(ECO_FLAT) || status=1; \
	HIER_FOLDER=build/hier/eco_clock_tree scripts/hier/clock_tree.tcl $(ECO_FLAT) || status=1; \
	HIER_FOLDER=build/hier/eco_clock_slew scripts/hier/clock_slew.tcl $(ECO_FLAT) || status=1; \
	HIER_FOLDER=build/hier/eco_hold_buffers scripts/hier/hold_buffers.tcl --nlm_tile build/nlm_tile/13_final.odb --nlm_top $(ECO)/final.odb || status=1; \
	HIER_FOLDER=build/hier/eco_utilization scripts/hier/utilization.tcl --nlm_tile build/nlm_tile/13_final.odb --nlm_top $(ECO)/final.odb || status=1; \
	HIER_FOLDER=build/hier/eco_channels scripts/hier/channels.tcl --nlm_top $(ECO)/final.odb || status=1; \
	$(PYTHON_EXE) scripts/hier/tm2_spacing.py --gds $(ECO)/final.gds || status=1; \
	$(PYTHON_EXE) scripts/hier/antenna_strict.py --gds $(ECO)/final.gds --odb $(ECO)/final.odb --report build/hier/eco_antenna_strict/report.txt || status=1; \
	scripts/four_state/run.sh --rtl $(ECO)/source/rtl --tile build/nlm_tile/13_final.v nlm_top rtl $(ECO)/final.v || status=1; \
	eco/path_table.sh build/signoff/nlm_top build/signoff/nlm_top_eco || status=1; \
	exit $$status

# The same checks on release 1.3's top with spares, with the patched
# constraints and RTL of release 1.2: scan shift and the floorplan and scan
# targets with the spares left out by name, each with its bad copies, the
# utilization with and without the spares, then the path table against
# release 1.2 and the checksums of releases 1.1 and 1.2.
SPARES = build/nlm_top_spares
SPARES_FLAT = --signoff build/signoff --top nlm_top_spares --constraints $(ECO)/source/constraints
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
	scripts/four_state/run.sh --rtl $(ECO)/source/rtl --tile build/nlm_tile/13_final.v nlm_top rtl $(SPARES)/final.v || status=1; \
	eco/path_table.sh build/signoff/nlm_top_eco build/signoff/nlm_top_spares $(SPARES)/reports/paths.txt "release 1.2" "with spares" || status=1; \
	scripts/release_sums.sh || status=1; \
	exit $$status

# The release bars on the tile and the top with spares, on the databases of
# make signoff, in folders of their own (7 and 8 jobs). The command compares
# each figure with the record that make signoff wrote, and will not record in
# the same run. Earlier releases' bars have targets of their own.
.PHONY: release-tile release-top release-eco release-spares
release:
	$(MAKE) -k -j2 release-tile release-spares

release-tile:
	signoff run signoff/nlm_tile.toml -j 7 --release --out build/release/nlm_tile

release-top:
	signoff run signoff/nlm_top.toml -j 8 --release --out build/release/nlm_top

release-eco:
	signoff run signoff/nlm_top_eco.toml -j 8 --release --out build/release/nlm_top_eco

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
	HANDOFF_TOP=build/nlm_top_spares eco/handoff.sh

# Both checks run even when the first one fails.
handoff-checks:
	status=0; \
	$(HANDOFF_PYTHON) scripts/handoff/lef_pins.py --def build/nlm_tile/$(HANDOFF_STAGE).def \
	  --report build/handoff/lef_pins.txt || status=1; \
	scripts/handoff/liberty_timing.tcl || status=1; \
	exit $$status

handoff-self-test:
	PYTHON_EXE=$(HANDOFF_PYTHON) HANDOFF_STAGE=$(HANDOFF_STAGE) scripts/handoff/self_test.sh
