# a utilization target that the floorplan misses
set utilization 0.60
