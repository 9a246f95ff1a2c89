# GLOBAL PLACEMENT
set place_density 0.60             ;# target density of the placer; the starting utilization is 52%
set place_seed 1
set report_paths 5
