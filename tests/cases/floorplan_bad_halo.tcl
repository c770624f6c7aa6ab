# a keep-out target that the placed floorplan does not meet, the 10 um of the first floorplan
set macro_halo 10.0
