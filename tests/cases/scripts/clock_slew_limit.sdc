source $::limited_sdc

# clock-path slew limit far below what any clock buffer gives
set_max_transition -clock_path 0.05 [all_clocks]
