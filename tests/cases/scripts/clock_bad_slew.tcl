# The mode's constraints gain a clock-path slew limit that the tree cannot meet.
set ::limited_sdc [set sdc_$mode]
set sdc_$mode tests/cases/scripts/clock_slew_limit.sdc
