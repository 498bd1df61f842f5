run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lfb2_synth,0948e0e,synth,,,,,,534274
lfb3_synth,0948e0e,synth,,,,,,562858
place_plain,b00cce6*,repair before legalization,-1.235,-1559.93,,,,
place_timing_driven,b00cce6*,detailed placement,0.006,0.00,,,,
place_first,b00cce6*,detailed placement,-0.006,-0.01,,,,767786
ci_first,b00cce6*,detailed placement,-0.006,-0.01,,,,767786
place_second,ecf3e77*,detailed placement,0.00,0.00,,,,767548
