# GLOBAL PLACEMENT
set place_density 0.57             ;# target density of the placer; the starting utilization is 52%, and the
                                   ;# channel's wires need the room that the last few points leave
set place_seed 1
set report_paths 5
set mouth_density 50.0            ;# percent, the upper half of the table passage and the stores' inner corners
set store_corner 30.0             ;# um each way from a session store's inner north corner
set passage_corner 30.0           ;# um each way from a top corner of the table passage, in the channel
set read_register_gap 2.0          ;# um between a macro's keep-out and the registers of its outputs
# The macros whose read registers stand at their outputs: every SRAM of the partition. The ways' data pins face
# the table channel, so their registers stand along it, next to the key compare and the hit select.
set read_register_macros {u_sess.* u_conn_store.* u_pend.*}
