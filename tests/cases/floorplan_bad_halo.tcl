# a keep-out target that the placed floorplan does not meet
set macro_halo 20.0
