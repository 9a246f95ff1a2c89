# Timing and repairs read the design as the sign-off will, with its extraction and derates. The port
# budgets are the specification's figures, not shares of the period, so they stay as they are. The factor on
# late data is held at that of a quiet stage: with the clock gate of the switched domain the aim otherwise
# takes 1.15, and the top level's SRAM reads then missed by 0.6 ns where the sign-off found 0.6 ns to spare.
set_signoff_aim -ports 0 -share 1.01
