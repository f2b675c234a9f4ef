run,commit,stage,lanes,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
r01,f34e545,synthesis,8,42904,-47.8,-674.6,,,,15484,,r01_first_synthesis.rst
r02,44c45e4,placement (3_4 repaired),8,45526,71.7,0.0,-17.2,,,16808,46.65,r02_first_placement.rst
