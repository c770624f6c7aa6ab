run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place1,uncommitted,repair,0.043,0.000,,,,458000
place2,uncommitted,legal,0.106,0.000,0.047,217339,,368500
