include tools/simulate.mk

.PHONY: check-outline check-outline-case own-checks own-checks-cases scan-shift xsim flat-timing clock-tree flat-utilization \
  scan-shift-case xsim-case flat-timing-case clock-tree-case flat-utilization-case

# FILES
# The checks read the files of both levels, the top's first, and build nothing themselves. Another stage can
# stand in where it has the files, for example make flat-utilization CHECK_STAGE=placed.
CHECK_STAGE ?= final
CHECK_NETLISTS ?= build/enforcer/$(CHECK_STAGE).v build/inspect/$(CHECK_STAGE).v
CHECK_SPEF ?= build/enforcer/$(CHECK_STAGE).spef build/inspect/$(CHECK_STAGE).spef
CHECK_DEF ?= build/enforcer/$(CHECK_STAGE).def
# The scan chains' records: those of each level's own placement.
CHECK_RECORDS ?= build/enforcer/place.log build/inspect/place.log
CHECK_MODES := on off shift mbist
CHECK_TIMING_CORNERS := slow fast
CHECK_TREE_CORNERS := slow typical fast

# $(call check_layout,SETTINGS,SCRIPT,LOG): one timing or layout check in a session of its own.
check_layout = mkdir -p build/checks; $(1) CHECK_NETLISTS="$(CHECK_NETLISTS)" CHECK_SPEF="$(CHECK_SPEF)" \
  CHECK_DEF="$(CHECK_DEF)" $(layout_session) scripts/$(2) > $(3) 2>&1

# $(call scan_shift,NAME,RECORDS,NETLISTS,CASES): the chains of NETLISTS against their stitching records.
scan_shift = tclsh scripts/scan_shift.tcl build/checks/scan_$(1) "$(2)" "$(3)" "$(4)" && \
  $(call simulate,build/checks/scan_$(1)/files.f,scan_shift_tb,build/checks/scan_$(1).log); status=$$?; \
  grep '^scan_shift' build/checks/scan_$(1).log; test $$status -eq 0

# $(call xsim,NAME,CASES): the top with the partition and the SRAM models, the whole switched domain
# unknown while it is off.
xsim = tclsh scripts/xsim.tcl build/checks/$(1) "$(CHECK_NETLISTS)" "$(2)" && \
  $(call simulate,build/checks/$(1)/files.f,xsim_tb,build/checks/$(1).log); status=$$?; \
  grep '^xsim' build/checks/$(1).log | head -40; test $$status -eq 0

# SCAN SHIFT
# The partition alone, then the top with the partition's netlist inside it.
scan-shift:
	$(call scan_shift,inspect,$(word 2,$(CHECK_RECORDS)),$(word 2,$(CHECK_NETLISTS)))
	$(call scan_shift,enforcer,$(CHECK_RECORDS),$(CHECK_NETLISTS))

# The run must fail when the record claims one flop fewer than a chain holds.
scan-shift-case:
	! { $(call scan_shift,inspect_case,$(word 2,$(CHECK_RECORDS)),$(word 2,$(CHECK_NETLISTS)),tests/cases/scan_length_short.tcl); }
	grep -q '^scan_shift: FAIL chain 1:' build/checks/scan_inspect_case.log

# UNKNOWN OUTPUTS AND THE DOMAIN OFF
xsim:
	$(call xsim,xsim)

# The run must fail when the board cuts the rail before the clamps close, when the SRAMs are left
# unknown after the clear, and when the flops come up unknown after the partition's reset.
xsim-case:
	! { $(call xsim,xsim_case,tests/cases/xsim_early_cut.f); }
	grep -q '^xsim: FAIL in cycle [0-9]*: .* is ' build/checks/xsim_case.log
	! { $(call xsim,xsim_no_clear,tests/cases/xsim_no_clear.f); }
	grep -q '^xsim: FAIL in cycle [0-9]*: .* is ' build/checks/xsim_no_clear.log
	! { $(call xsim,xsim_reset_lost,tests/cases/xsim_reset_lost.f); }
	grep -q '^xsim: FAIL in cycle [0-9]*: .* is ' build/checks/xsim_reset_lost.log

# FLAT TIMING
# Every mode at the slow and the fast corner, each in a session of its own.
flat-timing:
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_TIMING_CORNERS); do \
	  log=build/checks/flat_timing_$${mode}_$$corner.log; \
	  $(call check_layout,CHECK_MODE=$$mode CHECK_CORNER=$$corner,flat_timing.tcl,$$log) || status=1; \
	  grep -E '^(flat_timing|FAIL)' $$log || tail -5 $$log; done; done; test $$status -eq 0

# The run must fail on a 2 ns setup uncertainty and on a register whose clock is held constant.
flat-timing-case:
	! { $(call check_layout,CHECK_CASES=tests/cases/flat_timing_broken.tcl,flat_timing.tcl,build/checks/flat_timing_case.log); }
	grep -E '^(flat_timing|FAIL)' build/checks/flat_timing_case.log
	grep -q '^FAIL setup' build/checks/flat_timing_case.log
	grep -q '^FAIL unconstrained' build/checks/flat_timing_case.log

# CLOCK TREE
clock-tree:
	@status=0; for corner in $(CHECK_TREE_CORNERS); do log=build/checks/clock_tree_$$corner.log; \
	  $(call check_layout,CHECK_CORNER=$$corner,clock_tree.tcl,$$log) || status=1; \
	  grep -E '^(clock_tree|FAIL)' $$log || tail -5 $$log; done; test $$status -eq 0

# The run must fail when the switched clock's gate is 1.5 ns slow.
clock-tree-case:
	! { $(call check_layout,CHECK_CASES=tests/cases/clock_tree_slow_buffer.tcl,clock_tree.tcl,build/checks/clock_tree_case.log); }
	grep -E '^(clock_tree|FAIL)' build/checks/clock_tree_case.log
	grep -q '^FAIL clk switched: insertion' build/checks/clock_tree_case.log

# FLAT UTILIZATION
flat-utilization:
	$(call check_layout,,flat_utilization.tcl,build/checks/flat_utilization.log); status=$$?; \
	  grep -E '^(flat_utilization|FAIL)' build/checks/flat_utilization.log || tail -5 build/checks/flat_utilization.log; \
	  test $$status -eq 0

# The run must fail on a core two thirds as tall.
flat-utilization-case:
	! { $(call check_layout,CHECK_CASES=tests/cases/utilization_small_core.tcl,flat_utilization.tcl,build/checks/flat_utilization_case.log); }
	grep -q '^FAIL utilization' build/checks/flat_utilization_case.log

# OUTLINE
# The starting utilization of both floorplans and the top's aspect ratio, the partition first.
outline_check = mkdir -p build/checks; LEVEL=inspect $(3) $(layout_session) scripts/outline_check.tcl > build/checks/$(1)_inspect.log 2>&1 \
  && LEVEL=enforcer PARTITION_LOG=build/checks/$(1)_inspect.log $(2) $(layout_session) scripts/outline_check.tcl \
  > build/checks/$(1)_enforcer.log 2>&1; status=$$?; grep -hE '^(outline_check|FAIL)' build/checks/$(1)_*.log; test $$status -eq 0

check-outline: build/inspect/floorplan.odb build/enforcer/floorplan.odb
	$(call outline_check,outline)

# The run must fail on the die of a core solved for 1.5:1.
check-outline-case: build/inspect/floorplan.odb build/enforcer/floorplan.odb
	! { $(call outline_check,outline_case,CHECK_CASES=tests/cases/outline_core_solved.tcl); }
	grep -q '^FAIL aspect' build/checks/outline_case_enforcer.log

own-checks: scan-shift xsim flat-timing clock-tree flat-utilization floorplan-start

own-checks-cases: scan-shift-case xsim-case flat-timing-case clock-tree-case flat-utilization-case \
  floorplan-start-case

.PHONY: upf-check upf-check-case clamp-off grid-check grid-check-case

# DRAWING GRID
# Every shape and placement of both levels' GDS on the kit's 5 nm grid. At the top it stands in for the kit's
# off-grid rules, whose sign-off run checks inside the kit's SRAM macros that the partition's layout holds;
# the own shapes of those macros' cells are counted, not judged.
grid_check = $(PYTHON_EXE) scripts/grid_check.py --gds $(1) \
  --kit-gds $(foreach macro,$(kit_srams),$(kit_ref)/sg13g2_sram/gds/$(macro).gds) > $(2) 2>&1; status=$$?; \
  grep -E '^(grid_check|FAIL|kit drawing)' $(2); test $$status -eq 0

grid-check: build/inspect/final.gds build/enforcer/final.gds
	mkdir -p build/checks
	$(call grid_check,build/inspect/final.gds,build/checks/grid_inspect.log)
	$(call grid_check,build/enforcer/final.gds,build/checks/grid_enforcer.log)

# The check must fail on a Metal2 box 1 nm off the grid and on an instance moved by 1 nm.
grid-check-case: build/inspect/final.gds
	mkdir -p build/checks
	$(PYTHON_EXE) tests/cases/grid_off.py build/inspect/final.gds build/checks/grid_case.gds
	! { $(call grid_check,build/checks/grid_case.gds,build/checks/grid_case.log); }
	grep -q '^FAIL off grid: inspect on 10/0 at (1.001, 1.000)' build/checks/grid_case.log
	grep -q '^FAIL placement: ' build/checks/grid_case.log

# POWER INTENT
# $(call upf_check,UPF,LOG): every name of UPF looked up in the top's netlist and layout, then the file read
# by the router's own UPF reader.
upf_check = mkdir -p build/checks; CHECK_UPF=$(1) CHECK_NETLISTS="$(CHECK_NETLISTS)" CHECK_DEF="$(CHECK_DEF)" \
  $(layout_session) scripts/upf_check.tcl > $(2) 2>&1; status=$$?; grep -E '^(upf_check|FAIL|\[ERROR)' $(2); \
  test $$status -eq 0

upf-check:
	$(call upf_check,upf/enforcer.upf,build/checks/upf_check.log)

# The run must fail on a domain element that names no instance.
upf-check-case:
	! { $(call upf_check,tests/cases/upf_wrong_element.upf,build/checks/upf_check_case.log); }
	grep -q '^FAIL element u_inspector of PD_SW: no such instance' build/checks/upf_check_case.log

# CLAMPS WHILE THE DOMAIN IS OFF
# Every path from a partition output to its clamp, swept at the three corners with the clamp closed.
clamp-off:
	python3 scripts/clamp_off.py --top $(word 1,$(CHECK_NETLISTS)) --partition $(word 2,$(CHECK_NETLISTS)) \
	  --out build/checks/clamp_off

# UNIT BENCHES
# Every bench tb/unit/NAME.sv runs from tb/unit/NAME.f with NAME as its top. A bench passes only when its
# last verdict line ends in PASS, since a watchdog ends some benches with a clean exit.
UNIT_BENCHES ?= $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv))))

.PHONY: unit-benches unit-benches-case

# $(call unit_bench,NAME,LOG,PLUSARGS): one unit bench.
unit_bench = $(call simulate_bench,tb/unit/$(1).f $(3),$(1),$(2)); status=$$?; \
  verdict=$$(grep -E '\b(PASS|FAIL)\b' $(2) | tail -n 1); echo "$$verdict"; \
  test $$status -eq 0 && echo "$$verdict" | grep -Eq '\bPASS$$'

unit-benches:
	@mkdir -p build/unit; failed=0; for bench in $(UNIT_BENCHES); do printf '%s: ' $$bench; \
	  { $(call unit_bench,$$bench,build/unit/$$bench.log); } || { failed=1; echo "FAIL $$bench (build/unit/$$bench.log)"; }; \
	  done; test $$failed -eq 0

# The run must fail when the partition bench is told that a session memory has a stuck bit it does not have.
unit-benches-case:
	@mkdir -p build/unit
	! { $(call unit_bench,inspect_tb,build/unit/inspect_tb_case.log,+sess_stuck); }
	grep -q 'stuck bit in u_sess_tx not reported alone' build/unit/inspect_tb_case.log

# The kit's models that a bench of the design's RTL reads.
kit_models := $(addprefix $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v) $(addprefix $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v \
  sg13g2_stdcell.v)

# EARLIER RELEASES' RTL WITH TODAY'S BENCH
# Each case extracts a release's RTL from the history into a folder of its own and runs today's bench on it.
# $(call release_files,NAME,COMMIT): the folder build/checks/release_NAME and its file list, files.f.
release_files = rm -rf build/checks/release_$(1) && mkdir -p build/checks/release_$(1)/src && \
  git archive $(2) rtl design.json | tar -x -C build/checks/release_$(1)/src && \
  { echo +define+FUNCTIONAL; printf '%s\n' $(kit_models); python3 -c 'import json; \
  print("\n".join("build/checks/release_$(1)/src/" + f for f in json.load(open("build/checks/release_$(1)/src/design.json"))["files"])); \
  print("\n".join(json.load(open("design.json"))["bench"]["files"]))'; } > build/checks/release_$(1)/files.f

# $(call release_fails,NAME,TEST,PATTERN): the run must fail, and its first line matching PATTERN is shown.
release_fails = ! { $(call simulate_bench,build/checks/release_$(1)/files.f +test=$(2),enforcer_tb,build/checks/release_$(1)/$(2).log); \
  grep -q '^BENCH PASS' build/checks/release_$(1)/$(2).log; } && grep -m1 '$(3)' build/checks/release_$(1)/$(2).log

.PHONY: bench-release-1.2-case bench-release-1.3-case bench-release-1.4-case bench-release-1.4-one

# +test=block_pair_read, which passes within test=cip, must fail on release 1.2's RTL with this bench: the read
# behind a blocked write waiting for a long target frame leaves long after its decision latency there.
bench-release-1.2-case:
	$(call release_files,1.2,63e5de0)
	$(call release_fails,1.2,block_pair_read,^BENCH FAIL decision latency)

# Release 1.3 forwards a segment right behind a deferred blocked request with a gap before it, so the stream
# check must fail on +test=deferred_read, and test=tcp must find the read behind session 21's deferred write
# reaching the server. test=tcp stops at 20 errors there, before its stream check, since the run's later
# tests fail on release 1.3 as well.
bench-release-1.3-case:
	$(call release_files,1.3,590d124)
	$(call release_fails,1.3,deferred_read,^BENCH FAIL stream:)
	$(call release_fails,1.3,tcp,^BENCH FAIL segments behind the deferred write that reached the server)

# Each line of tests/cases/release_NAME_fails.txt names a run of today's bench and the first line that it must
# print on that release's RTL, where the run must fail. make bench-release-NAME-one TEST=TEST runs one of them.
# $(call release_cases,NAME): every run of the list.
release_cases = @status=0; while read -r test pattern; do case "$$test" in ''|'\#'*) continue;; esac; echo "$$test:"; \
  log=build/checks/release_$(1)/$$test.log; \
  { ! { $(call simulate_bench,build/checks/release_$(1)/files.f +test=$$test,enforcer_tb,$$log); grep -q '^BENCH PASS' $$log; } \
  && grep -m1 -- "$$pattern" $$log; } || { echo "FAIL $$test did not fail as listed"; status=1; }; \
  done < tests/cases/release_$(1)_fails.txt; test $$status -eq 0

# $(call release_one,NAME,COMMIT): one run of today's bench, TEST, on the release's RTL.
release_one = test -f build/checks/release_$(1)/files.f || { $(call release_files,$(1),$(2)); }; \
  $(call simulate_bench,build/checks/release_$(1)/files.f +test=$(TEST),enforcer_tb,build/checks/release_$(1)/$(TEST).log); \
  grep -E '^BENCH' build/checks/release_$(1)/$(TEST).log | head -3

.PHONY: bench-release-1.5-case bench-release-1.5-one

bench-release-1.4-case:
	$(call release_files,1.4,ad9b074)
	$(call release_cases,1.4)

bench-release-1.4-one:
	$(call release_one,1.4,ad9b074)

# Release 1.5's RTL, commit 32779de, with today's bench.
bench-release-1.5-case:
	$(call release_files,1.5,32779de)
	$(call release_cases,1.5)

bench-release-1.5-one:
	$(call release_one,1.5,32779de)

# Release 1.5 as signed off, commit 09c47ed, with today's bench.
.PHONY: bench-release-1.5-signed-case bench-release-1.5-signed-one
bench-release-1.5-signed-case:
	$(call release_files,1.5_signed,09c47ed)
	$(call release_cases,1.5_signed)

bench-release-1.5-signed-one:
	$(call release_one,1.5_signed,09c47ed)

# BENCH RUNS OUTSIDE THE SIGN-OFF'S LIST
# Blocked requests of both directions of a session whose ports are both 502: the stream check finds the second
# never answered (design review R13-3 and R14-2, open). The run stays out of the sign-off's bench list, which
# holds twelve runs, and CI lists it as a known miss until the design answers both.
.PHONY: bench-both-ports
bench-both-ports:
	@mkdir -p build/checks
	{ echo +define+FUNCTIONAL; printf '%s\n' $(kit_models); python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + d["bench"]["files"]))'; } > build/checks/bench_files.f
	$(call simulate_bench,build/checks/bench_files.f +test=both_ports,enforcer_tb,build/checks/both_ports.log); \
	  status=$$?; grep -E '^BENCH' build/checks/both_ports.log | head -5; test $$status -eq 0 && grep -q '^BENCH PASS' build/checks/both_ports.log

# WORST PATHS
# The partition's ten worst setup paths of the on mode at the slow corner, in release 1.3's layout and in this
# one, for the release record.
.PHONY: worst-paths
worst-paths: build/inspect/final.odb build/start/built
	@mkdir -p build/checks
	WORST_DB=build/start/src/build/inspect/final.odb WORST_SPEF=build/start/src/build/inspect/final.spef LEVEL=inspect \
	  $(layout_session) scripts/worst_paths.tcl > build/checks/worst_paths_1.3.log 2>&1
	WORST_DB=build/inspect/final.odb WORST_SPEF=build/inspect/final.spef LEVEL=inspect \
	  $(layout_session) scripts/worst_paths.tcl > build/checks/worst_paths.log 2>&1
	grep '^worst' build/checks/worst_paths_1.3.log build/checks/worst_paths.log

# RELEASE 1.3'S FLOORPLAN
# Both levels are laid out again on release 1.3's floorplan: every macro (at the top, the partition and the hold
# buffers) must stand at its place and orientation there, and the supply grid must equal release 1.3's shape
# for shape. The case moves one session store of the partition by a row.
.PHONY: floorplan-start floorplan-start-case
floorplan_start = python3 scripts/floorplan_start.py --reference build/start/src/build/$(3)/final.def --layout $(1) \
  --masters '$(4)' > $(2) 2>&1; status=$$?; grep -E '^(floorplan_start|FAIL)' $(2); test $$status -eq 0

floorplan-start: build/inspect/final.def build/enforcer/final.def build/start/built
	@mkdir -p build/checks
	$(call floorplan_start,build/inspect/final.def,build/checks/floorplan_start_inspect.log,inspect,^RM_IHPSG13_)
	$(call floorplan_start,build/enforcer/final.def,build/checks/floorplan_start_enforcer.log,enforcer,^(RM_IHPSG13_|inspect$$))

floorplan-start-case: build/inspect/final.def build/start/built
	@mkdir -p build/checks
	python3 tests/cases/move_one_macro.py build/inspect/final.def build/checks/macro_moved.def u_sess.u_sess_rx.u_macro
	! { $(call floorplan_start,build/checks/macro_moved.def,build/checks/floorplan_start_case.log,inspect,^RM_IHPSG13_); }
	grep -q '^FAIL macro u_sess.u_sess_rx.u_macro: at ( 420 3780 ), not ( 420 0 )' build/checks/floorplan_start_case.log
