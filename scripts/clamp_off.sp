Clamp paths of the partition's outputs with the partition side floating
* The runner fills in the fields in capitals between at signs, one deck a corner.

* MODELS AND CELLS
.lib cornerMOSlv.lib @SECTION@
.include sg13g2_stdcell.spice
.temp @TEMPERATURE@
.param supply=@SUPPLY@

* SOURCES
* Every path has its own supply source, so that its current is read alone. The clamp control sits at the
* clamping level, 0 for an AND or NAND gate.
Vss vss 0 0
Vclamp clamp 0 0
Vpartition partition 0 0

* PATHS
@PATHS@

.control
dc Vpartition 0 1.2 0.01
wrdata @RESULT@ @VECTORS@
.endc
.end
