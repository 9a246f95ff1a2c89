include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place pictures check-floorplan check-floorplan-case early lec ci FORCE \
  synth-inspect synth-enforcer floorplan-inspect floorplan-enforcer place-inspect place-enforcer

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
SETTINGS := $(sort $(wildcard flow/settings/*.tcl))
BASE := flow/load.tcl $(SETTINGS)
inspect_sdc := $(sort $(wildcard constraints/inspect/*.sdc))
enforcer_sdc := $(sort $(wildcard constraints/enforcer/*.sdc))
inspect_views :=
enforcer_views := build/inspect/inspect.lef build/inspect/inspect_slow.lib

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
	$(call stamp,$($*_rtl) $($*_sdc) tools/synth.tcl tools/tools.mk,$($*_resets) $($*_blackbox))

build/%/synth.v: build/%/synth.sum
	printf '%s\n' $($*_rtl) > build/$*/rtl.f
	$(call synthesize,$*)
	grep -E '^(cells|registers|area) ' build/$*/synth.log

# FLOORPLAN
# The outline of either level follows from both netlists.
build/%/floorplan.sum: FORCE build/inspect/synth.v build/enforcer/synth.v $$($$*_views)
	$(call stamp,build/inspect/synth.v build/enforcer/synth.v $($*_views) $(BASE) flow/outline.tcl flow/$*/floorplan.tcl $($*_sdc))

build/%/floorplan.odb: build/%/floorplan.sum
	$(call layout,$*,flow/$*/floorplan.tcl,build/$*/floorplan.log)
	grep '^outline' build/$*/floorplan.log

# SCAN FLOPS
build/%/scan.sum: FORCE build/%/floorplan.odb
	$(call stamp,build/$*/floorplan.odb $(BASE) $($*_sdc) flow/scan.tcl flow/scan_swap.tcl)

build/%/scan.odb: build/%/scan.sum
	$(call layout,$*,flow/scan_swap.tcl,build/$*/scan.log)
	grep '^scan' build/$*/scan.log

# POWER GRID
build/%/grid.sum: FORCE build/%/scan.odb
	$(call stamp,build/$*/scan.odb $(BASE) $($*_sdc) flow/supply.tcl flow/$*/grid.tcl)

build/%/grid.odb: build/%/grid.sum
	$(call layout,$*,flow/$*/grid.tcl,build/$*/grid.log)
	grep '^grid' build/$*/grid.log

# PLACEMENT AND SCAN CHAINS
build/%/placed.sum: FORCE build/%/grid.odb
	$(call stamp,build/$*/grid.odb $(BASE) $($*_sdc) flow/scan.tcl flow/scan_stitch.tcl flow/place.tcl)

build/%/placed.def build/%/placed.odb build/%/placed.v: build/%/placed.sum
	$(call layout,$*,flow/place.tcl,build/$*/place.log)
	grep -E '^(scan|tns|wns|worst|Design area)' build/$*/place.log

# PARTITION VIEWS
build/inspect/abstract.sum: FORCE build/inspect/placed.def
	$(call stamp,build/inspect/placed.def $(BASE) $(inspect_sdc) flow/inspect/abstract.tcl)

build/inspect/inspect.lef build/inspect/inspect_slow.lib build/inspect/inspect_typical.lib build/inspect/inspect_fast.lib &: build/inspect/abstract.sum
	CORNER=slow $(call layout,inspect,flow/inspect/abstract.tcl,build/inspect/abstract_slow.log)
	CORNER=typical $(call layout,inspect,flow/inspect/abstract.tcl,build/inspect/abstract_typical.log)
	CORNER=fast $(call layout,inspect,flow/inspect/abstract.tcl,build/inspect/abstract_fast.log)

# PICTURES
build/flow/%.png: build/%/placed.def flow/picture.tcl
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
pictures: build/flow/inspect.png build/flow/enforcer.png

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
early: place build/inspect/inspect_typical.lib build/inspect/inspect_fast.lib
	signoff run signoff/inspect.toml --early build/inspect/placed.def
	signoff run signoff/enforcer.toml --early build/enforcer/placed.def

lec: place
	$(call equivalence,inspect)
	$(call equivalence,enforcer)

all: place pictures check-floorplan check-floorplan-case early lec

ci: check-floorplan check-floorplan-case early lec
	signoff run signoff/enforcer.toml --only lock,design,bench
