include tools/tools.mk
include scripts/checks.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place cts groute route gds views pictures images check-floorplan check-floorplan-case early lec ci \
  signoff FORCE synth-inspect synth-enforcer floorplan-inspect floorplan-enforcer place-inspect place-enforcer \
  cts-inspect cts-enforcer groute-inspect groute-enforcer route-inspect route-enforcer gds-inspect gds-enforcer

# SOURCES
PACKAGE := rtl/inspect/inspect_pkg.sv
inspect_rtl := $(PACKAGE) $(sort $(wildcard rtl/common/*.sv)) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/inspect/*.sv)))
enforcer_rtl := $(inspect_rtl) $(sort $(wildcard rtl/enforcer/*.sv))
inspect_resets := rst_n
enforcer_resets := rst_n axil_rst_n
inspect_clocks := clk
enforcer_clocks := clk axil_clk
enforcer_blackbox := inspect

# FLOW INPUTS
# Each stage depends on the settings of its own step alone.
BASE := flow/load.tcl flow/settings/common.tcl $(TOOL_HOOKS)
inspect_sdc := $(sort $(wildcard constraints/inspect/*.sdc))
enforcer_sdc := $(sort $(wildcard constraints/enforcer/*.sdc))
CORNERS := slow typical fast
# The top is built on the routed partition's views. PARTITION_STAGE=placed builds it on views of the placed
# partition instead, which CI uses to reach the top's placement without routing the partition.
PARTITION_STAGE ?= final
partition_views := build/inspect$(if $(filter-out final,$(PARTITION_STAGE)),/$(PARTITION_STAGE))
export PARTITION_VIEWS := $(partition_views)
inspect_views :=
enforcer_views := $(partition_views)/inspect.lef $(foreach corner,$(CORNERS),$(partition_views)/inspect_$(corner).lib)
inspect_cells :=
enforcer_cells := build/inspect/final.gds

.SECONDEXPANSION:

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates: its stamp holds their
# checksums and is rewritten only when they differ.
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
build/%/synth.sum: FORCE
	$(call stamp,$($*_rtl) $($*_sdc) tools/synth.tcl tools/synth.mk,$($*_resets) $($*_blackbox))

build/%/synth.v: build/%/synth.sum
	printf '%s\n' $($*_rtl) > build/$*/rtl.f
	$(call synthesize,$*)
	grep -E '^(cells|registers|area) ' build/$*/synth.log

# FLOORPLAN
# Both levels take release 1.3's floorplan.
inspect_floorplan := build/inspect/synth.v build/inspect/start_floorplan.def
enforcer_floorplan := build/enforcer/synth.v build/enforcer/start_floorplan.def
build/%/floorplan.sum: FORCE $$($$*_floorplan) $$($$*_views)
	$(call stamp,$($*_floorplan) $($*_views) $(BASE) flow/$*/floorplan.tcl flow/settings/floorplan.tcl \
	  flow/settings/scan.tcl flow/settings/grid.tcl $($*_sdc))

build/%/floorplan.odb: build/%/floorplan.sum
	START_FLOORPLAN=build/$*/start_floorplan.def $(call layout,$*,flow/$*/floorplan.tcl,build/$*/floorplan.log)
	grep '^outline' build/$*/floorplan.log

# SCAN FLOPS
build/%/scan.sum: FORCE build/%/floorplan.odb
	$(call stamp,build/$*/floorplan.odb $(BASE) $($*_sdc) flow/settings/scan.tcl flow/scan.tcl flow/scan_swap.tcl)

build/%/scan.odb: build/%/scan.sum
	$(call layout,$*,flow/scan_swap.tcl,build/$*/scan.log)
	grep '^scan' build/$*/scan.log

# POWER GRID
build/%/grid.sum: FORCE build/%/scan.odb
	$(call stamp,build/$*/scan.odb $(BASE) $($*_sdc) flow/settings/floorplan.tcl flow/settings/grid.tcl flow/supply.tcl \
	  flow/$*/grid.tcl)

build/%/grid.odb: build/%/grid.sum
	$(call layout,$*,flow/$*/grid.tcl,build/$*/grid.log)
	grep '^grid' build/$*/grid.log

# PLACEMENT AND SCAN CHAINS
build/%/placed.sum: FORCE build/%/grid.odb
	$(call stamp,build/$*/grid.odb $(BASE) $($*_sdc) flow/settings/place.tcl flow/settings/scan.tcl flow/scan.tcl \
	  flow/scan_stitch.tcl flow/place.tcl)

build/%/placed.odb: build/%/placed.sum
	$(call layout,$*,flow/place.tcl,build/$*/place.log)
	grep -E '^(scan|tns|wns|worst|Design area)' build/$*/place.log

build/%/placed.def build/%/placed.v: build/%/placed.odb
	@test -f $@

# CLOCK TREE AND TIMING REPAIR
build/%/cts.sum: FORCE build/%/placed.odb
	$(call stamp,build/$*/placed.odb $(BASE) $($*_sdc) flow/settings/cts.tcl flow/cts.tcl)

build/%/cts.odb: build/%/cts.sum
	$(call layout,$*,flow/cts.tcl,build/$*/cts.log)
	grep -E '^(tns|wns|worst|Design area)' build/$*/cts.log

# GLOBAL ROUTING AND ANTENNAS
build/%/groute.sum: FORCE build/%/cts.odb
	$(call stamp,build/$*/cts.odb $(BASE) $($*_sdc) flow/settings/route.tcl flow/groute.tcl)

build/%/groute.odb: build/%/groute.sum
	$(call layout,$*,flow/groute.tcl,build/$*/groute.log)
	grep -E '^(antennas|tns|wns|worst|Design area)|GRT-0096|overflow' build/$*/groute.log
	$(call route_clear,build/$*/groute.log)

# DETAILED ROUTING
build/%/route.sum: FORCE build/%/groute.odb
	$(call stamp,build/$*/groute.odb $(BASE) $($*_sdc) flow/settings/route.tcl flow/droute.tcl)

build/%/routed.odb: build/%/route.sum
	$(call layout,$*,flow/droute.tcl,build/$*/route.log)
	grep -E '^(tns|wns|worst|Design area)|DRT-0199|violations' build/$*/route.log

# RELEASE 1.3, THE START
# Both levels are laid out by the flow on release 1.3's floorplan.
START_COMMIT := 590d124
START_TREE := build/start/src

# Release 1.3's files from the history, built by its own Makefile in a folder of its own, which in turn builds
# release 1.2 and that release 1.1, each from its own commit. Every stage runs on a pinned thread count, so the
# layouts equal the release's, and flow/release_1.3.sha256 holds their checksums. The files take the time of
# their extraction (tar -m), not the commit's, or every later make would find them older than the commit's
# stamp and extract them again. The nested builds find the history through GIT_DIR, since the build folder
# may lie outside the repository.
build/start/commit.sum: FORCE
	@mkdir -p $(@D)
	@git rev-parse $(START_COMMIT)^{tree} > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(START_TREE)/Makefile: build/start/commit.sum
	rm -rf $(START_TREE)
	mkdir -p $(START_TREE)
	git archive $(START_COMMIT) | tar -x -m -C $(START_TREE)

build/start/built: $(START_TREE)/Makefile flow/release_1.3.sha256
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) -C $(START_TREE) PARTITION_STAGE=final \
	  build/inspect/final.spef build/enforcer/final.spef > build/start/make.log 2>&1 \
	  || { tail -20 build/start/make.log; exit 1; }
	cd $(START_TREE) && sha256sum --check $(CURDIR)/flow/release_1.3.sha256 > $(CURDIR)/$@.new 2>&1; \
	  status=$$?; cat $(CURDIR)/$@.new; test $$status -eq 0
	mv $@.new $@

# Each level's floorplan as release 1.3 has it: its die, rows, tracks, pins, macros and keep-outs, and at the
# top the layers closed over the partition, without cells, wires or supply, which the floorplan stage reads.
build/%/start_floorplan.sum: FORCE build/start/built
	$(call stamp,$(START_TREE)/build/$*/final.odb $(BASE) flow/start_floorplan.tcl)

build/%/start_floorplan.def: build/%/start_floorplan.sum
	START_LAYOUT=$(START_TREE)/build/$*/final.odb START_FLOORPLAN=$@ \
	  $(call layout,$*,flow/start_floorplan.tcl,build/$*/start_floorplan.log)
	grep '^start floorplan' build/$*/start_floorplan.log

# LAST REPAIRS AND OUTPUTS
# Each of the sign-off's modes in turn, on extracted wires at both corners. A mode that finds nothing to repair
# leaves the database as it is. The database is written first, and the DEF, netlist and parasitics follow it
# in the same session.
inspect_modes := on shift mbist
enforcer_modes := on off shift mbist
# The repair rounds: every mode, and last the on mode with scan_en free, which is the timing that the views
# are written in: their minimum period at the clock pin comes from it, and the top holds its clock against that.
inspect_rounds := $(inspect_modes) free
enforcer_rounds := $(enforcer_modes)

build/%/eco.sum: FORCE build/%/routed.odb $$($$*_views)
	$(call stamp,build/$*/routed.odb $($*_views) $(BASE) $($*_sdc) flow/settings/route.tcl flow/eco.tcl flow/final.tcl,$($*_rounds))

build/%/final.odb: build/%/eco.sum
	cp build/$*/routed.odb build/$*/eco.odb
	$(foreach mode,$($*_rounds),rm -f build/$*/eco_next.odb; \
	  ECO_MODE=$(mode) ECO_INPUT=build/$*/eco.odb ECO_OUTPUT=build/$*/eco_next.odb \
	  $(call layout,$*,flow/eco.tcl,build/$*/eco_$(mode).log); \
	  grep '^eco' build/$*/eco_$(mode).log; if test -f build/$*/eco_next.odb; then mv build/$*/eco_next.odb build/$*/eco.odb; fi;)
	$(call layout,$*,flow/final.tcl,build/$*/final.log)
	grep -E '^(tns|wns|worst|Design area)' build/$*/final.log

build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb
	@test -f $@

# GDS
# The DEF with its wires, and the drawn cells of the kit, the SRAMs and, at the top, the partition.
build/%/gds.sum: FORCE build/%/final.def $$($$*_cells)
	$(call stamp,build/$*/final.def $($*_cells) flow/stream.py)

build/%/final.gds: build/%/gds.sum
	$(call stream,$*,$($*_cells))

# VIEWS
# The abstract and each corner's Liberty of a level, the latter from a session of its own: the partition's
# for the top, and the top's for the chip. The top's views time through the partition's, so they are written
# again when the partition's views change, even where the top's own layout does not.
define views
build/$(1)/abstract.sum: FORCE build/$(1)/final.odb build/$(1)/final.spef $$($(1)_views)
	$$(call stamp,build/$(1)/final.odb build/$(1)/final.spef $$($(1)_views) $$(BASE) $$($(1)_sdc) flow/abstract.tcl $$(ABSTRACT_HOOK))

build/$(1)/$(1).lef: build/$(1)/abstract.sum
	$(foreach corner,$(CORNERS),CORNER=$(corner) $$(call layout,$(1),flow/abstract.tcl,build/$(1)/abstract_$(corner).log);)

$(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).lib): build/$(1)/$(1).lef
	@test -f $$@
endef
$(foreach level,inspect enforcer,$(eval $(call views,$(level))))

# The placed partition's views, for CI.
build/inspect/placed/abstract.sum: FORCE build/inspect/placed.odb
	$(call stamp,build/inspect/placed.odb $(BASE) $(inspect_sdc) flow/abstract.tcl $(ABSTRACT_HOOK))

build/inspect/placed/inspect.lef: build/inspect/placed/abstract.sum
	$(foreach corner,$(CORNERS),VIEW_STAGE=placed CORNER=$(corner) $(call layout,inspect,flow/abstract.tcl,build/inspect/placed/abstract_$(corner).log);)

$(foreach corner,$(CORNERS),build/inspect/placed/inspect_$(corner).lib): build/inspect/placed/inspect.lef
	@test -f $@

# HAND-OFF VIEWS
# One folder for the chip: each level's GDS, abstract, Liberty and netlist, its parasitics at every corner,
# its constraints in every mode, the UPF and a manifest of checksums.
HANDOFF := build/handoff
handoff_copy = @mkdir -p $(@D); cp $< $@

# The flow extracts the typical corner alone. The slow and the fast corner take its capacitance 12% up and
# down, and its resistance as it stands, which is how the sign-off derives its extraction corners on this kit.
# The kit's minimum and maximum rule files are no such bounds: on the top level they gave 2.2 and 2.8 times
# the typical wire capacitance.
slow_capacitance := 1.12
fast_capacitance := 0.88

# The constraints are written back by the timer, in a session a mode with every corner loaded, so that they
# are plain numbers and source nothing. Their port budgets then name the reference register that the
# sign-off's helper chose.
define handoff
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/$(1).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/$(1)_%.lib
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_typical.spef: build/$(1)/final.spef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_slow.spef: build/$(1)/final.spef scripts/views_spef.tcl
	@mkdir -p $$(@D)
	tclsh scripts/views_spef.tcl $$< $(slow_capacitance) $$@

$(HANDOFF)/$(1)/$(1)_fast.spef: build/$(1)/final.spef scripts/views_spef.tcl
	@mkdir -p $$(@D)
	tclsh scripts/views_spef.tcl $$< $(fast_capacitance) $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc $$($(1)_sdc) build/$(1)/final.v $$($(1)_views) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) flow/settings/common.tcl scripts/views_sdc.tcl
	LEVEL=$(1) VIEWS_MODE=$$* VIEWS_SPEF=$(HANDOFF)/$(1)/$(1)_CORNER.spef VIEWS_SDC=$$@ $$(OPENROAD) -exit \
	  scripts/views_sdc.tcl > build/$(1)/views_$$*.log 2>&1 || { tail -20 build/$(1)/views_$$*.log; exit 1; }
endef
$(foreach level,inspect enforcer,$(eval $(call handoff,$(level))))

$(HANDOFF)/enforcer/enforcer.upf: upf/enforcer.upf
	$(handoff_copy)

handoff_files := $(foreach level,inspect enforcer,$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$($(level)_modes),_$(mode).sdc))) \
  $(HANDOFF)/enforcer/enforcer.upf

# Files that are no view, such as those of an older layout of the folder, are removed first.
$(HANDOFF)/manifest: $(handoff_files)
	cd $(HANDOFF) && find . -type f ! -name manifest $(foreach file,$(handoff_files),! -path ./$(patsubst $(HANDOFF)/%,%,$(file))) \
	  -print -delete && find . -type d -empty -delete
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(handoff_files)) > manifest
	ls -l $(HANDOFF)/*/

# READ-BACK
# A fresh timing session a mode, on the folder alone and the kit's cell and SRAM Liberty, must find each
# level's worst setup and hold slack within 2% of the period of those of the sign-off run whose report it is
# given.
VIEWS_REPORT ?= build/signoff/enforcer/report.json
VIEWS_PARTITION_REPORT ?= build/signoff/inspect/report.json

# $(call readback,FOLDER,LEVEL,REPORT,LOGS): the manifest, then every mode of LEVEL against the run of REPORT.
readback = status=0; (cd $(1) && sha256sum --check --quiet manifest) || status=1; \
  for mode in $($(2)_modes); do log=$(4)_$(2)_$$mode.log; \
  VIEWS=$(1) VIEWS_LEVEL=$(2) VIEWS_MODE=$$mode VIEWS_REPORT=$(3) sta -no_splash -exit scripts/views_readback.tcl \
  > $$log 2>&1 || status=1; grep -E '^(views_readback|FAIL)' $$log || tail -5 $$log; done; test $$status -eq 0

.PHONY: views-readback views-readback-case

views-readback: $(HANDOFF)/manifest
	@mkdir -p build/checks
	$(call readback,$(HANDOFF),enforcer,$(VIEWS_REPORT),build/checks/views_readback)
	$(call readback,$(HANDOFF),inspect,$(VIEWS_PARTITION_REPORT),build/checks/views_readback)

# The read-back must fail on a copy of the folder that lacks the files listed in the case.
views-readback-case: $(HANDOFF)/manifest
	rm -rf build/checks/views_case
	@mkdir -p build/checks
	cp -al $(HANDOFF) build/checks/views_case
	cd build/checks/views_case && rm $$(cat $(CURDIR)/tests/cases/views_missing_file.txt)
	! { $(call readback,build/checks/views_case,enforcer,$(VIEWS_REPORT),build/checks/views_case); }
	grep -q '^FAIL missing: build/checks/views_case/enforcer/enforcer_fast.spef' build/checks/views_case_enforcer_on.log

# PICTURES
build/flow/%_floorplan.png build/flow/%_routed.png build/flow/%_marks.mvg: build/%/final.def \
  $$(filter %.lef,$$($$*_views)) flow/picture.tcl
	@mkdir -p build/flow
	$(call picture,$*)

# TARGETS
synth-inspect: build/inspect/synth.v
synth-enforcer: build/enforcer/synth.v
floorplan-inspect: build/inspect/floorplan.odb
floorplan-enforcer: build/enforcer/floorplan.odb
place-inspect: build/inspect/placed.def
place-enforcer: build/enforcer/placed.def

synth: synth-inspect synth-enforcer
floorplan: floorplan-inspect floorplan-enforcer
place: place-inspect place-enforcer
cts-inspect: build/inspect/cts.odb
cts-enforcer: build/enforcer/cts.odb
groute-inspect: build/inspect/groute.odb
groute-enforcer: build/enforcer/groute.odb
route-inspect: build/inspect/final.def build/inspect/final.spef
route-enforcer: build/enforcer/final.def build/enforcer/final.spef
gds-inspect: build/inspect/final.gds
gds-enforcer: build/enforcer/final.gds
cts: cts-inspect cts-enforcer
groute: groute-inspect groute-enforcer
route: route-inspect route-enforcer
gds: gds-inspect gds-enforcer
views: build/handoff/manifest
pictures: $(foreach level,inspect enforcer,build/flow/$(level)_floorplan.png build/flow/$(level)_routed.png)

# The README's pictures, from the routed layouts, 640 pixels wide in 64 colours, with the pins and the partition
# drawn over them.
images: pictures
	$(foreach level,inspect enforcer,$(foreach view,floorplan routed,convert build/flow/$(level)_$(view).png \
	  -resize 640x -draw "$$(cat build/flow/$(level)_marks.mvg)" -colors 64 \
	  PNG8:doc/images/$(level)$(if $(filter routed,$(view)),_routed).png;))

check-floorplan: place
	$(call check_floorplan,inspect,build/inspect/check_floorplan.log)
	$(call check_floorplan,enforcer,build/enforcer/check_floorplan.log)

# The check must fail on a floorplan that breaks it: a rotated way and a partition moved off the north edge.
check-floorplan-case: place
	! { $(call check_floorplan,inspect,build/inspect/check_floorplan_case.log,tests/cases/floorplan_broken.tcl); }
	grep -q '^FAIL macro: .*way.* is R0, not MX' build/inspect/check_floorplan_case.log
	! { $(call check_floorplan,enforcer,build/enforcer/check_floorplan_case.log,tests/cases/floorplan_broken.tcl); }
	grep -q '^FAIL macro: u_inspect does not touch the core.s north edge' build/enforcer/check_floorplan_case.log

# Sign-off runs one at a time.
early: place
	signoff run signoff/inspect.toml --early build/inspect/placed.def
	signoff run signoff/enforcer.toml -D views=$(partition_views) --early build/enforcer/placed.def

lec: place
	$(call equivalence,inspect)
	$(call equivalence,enforcer)

all: gds views pictures check-floorplan check-floorplan-case early lec
	$(MAKE) $(OWN_CHECKS)

# Both levels from the netlist to GDS, then one whole sign-off run a level, the partition first, and the own
# checks on the floorplans and the routed netlists. Every part runs however the others end, and the target
# fails unless both levels pass and every own check passes.
OWN_CHECKS := check-outline check-outline-case own-checks own-checks-cases unit-benches unit-benches-case \
  upf-check upf-check-case clamp-off views-readback views-readback-case grid-check grid-check-case
signoff: gds views
	-$(call sign_off,inspect)
	-$(call sign_off,enforcer)
	@status=0; $(MAKE) -k $(OWN_CHECKS) || { echo "signoff: an own check failed"; status=1; }; \
	  grep -q '^SIGNOFF PASS' build/inspect/signoff.log || status=1; \
	  grep -q '^SIGNOFF PASS' build/enforcer/signoff.log || status=1; \
	  exit $$status

# EXTRA DESIGN RULES
# The kit's extra rules on one core take over an hour a level, so the whole runs leave them out. This runs the
# drc check alone with them, on a copy of the level's configuration that differs in that setting and in its
# name, LEVEL-extra, which signoff/pending may name alone.
drc-extra-%: build/%/final.gds
	mkdir -p build/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a name = "$*-extra"' signoff/$*.toml > build/drc_extra/$*.toml
	grep -q '^extra_rules = true$$' build/drc_extra/$*.toml
	grep -q '^name = "$*-extra"$$' build/drc_extra/$*.toml
	signoff run build/drc_extra/$*.toml --only drc --out build/drc_extra/$* > build/drc_extra/$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SIGNOFF)' build/drc_extra/$*.log; test $$status -eq 0

ci: check-floorplan check-floorplan-case early lec
	signoff run signoff/enforcer.toml --only lock,design,bench
