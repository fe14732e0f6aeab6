level,run,stage,wns_ss_ps,tns_ss_ps,hold_ss_ps,hold_ff_ps,overflow,drc,area_um2
wdec_slice,place-1,detailed placement,19.8,0,16.8,0.0,0.099,,8406
wdec_slice,place-2,detailed placement,-40.9,-25635,19.0,-0.2,,,8588
wdec_slice,place-3,detailed placement,46.7,0,17.1,-0.1,,,8413
wdec,place-1,detailed placement,-321.2,-698609,10.9,0.1,0.100,,93467
wdec,place-2,detailed placement,-158.4,-1692,9.8,0.0,,,93507
wdec,place-3,detailed placement,-329.1,-2107,9.1,0.0,,,93504
