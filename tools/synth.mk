GATESYN := gatesyn

# SYNTHESIS
# $(call synthesize,LEVEL): the level's netlist from the file list beside it.
synthesize = TMPDIR=/tmp $(GATESYN) tools/synth.tcl $(1) build/$(1)/synth.v constraints/$(1)/on.sdc \
  build/$(1)/synth_stages build/$(1)/rtl.f "$($(1)_resets)" $($(1)_blackbox) > build/$(1)/synth.log 2>&1 \
  || { tail -20 build/$(1)/synth.log; exit 1; }
