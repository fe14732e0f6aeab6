level,run,stage,wns_ss_ps,tns_ss_ps,hold_ss_ps,hold_ff_ps,overflow,drc,area_um2
wdec_slice,place-1,detailed placement,19.8,0,16.8,0.0,0.099,,8406
wdec_slice,place-2,detailed placement,-40.9,-25635,19.0,-0.2,,,8588
wdec_slice,place-3,detailed placement,46.7,0,17.1,-0.1,,,8413
wdec,place-1,detailed placement,-321.2,-698609,10.9,0.1,0.100,,93467
wdec,place-2,detailed placement,-158.4,-1692,9.8,0.0,,,93507
wdec,place-3,detailed placement,-329.1,-2107,9.1,0.0,,,93504
wdec_slice,route-1,clock tree,0.6,0,15.4,6.6,,,8699
wdec_slice,route-1,global route,9.7,0,15.1,5.0,0,,8713
wdec_slice,route-1,detailed route,12.6,0,20.9,5.6,,0,8765
wdec_slice,signoff-3,sign-off,14.4,0,20.6,5.9,,0,
wdec,route-1,clock tree,-63.6,-944.9,12.3,0.9,,,
wdec,route-1,global route,-167.4,-73471.4,5.1,0.7,0,,
wdec,route-1,detailed route,-63.1,-62036.6,7.7,3.4,,0,93663
wdec,signoff-1,sign-off,-67.8,-20030,8.6,3.5,,11668,
wdec,place-4,detailed placement,-125.8,-574.2,10.3,0.0,,,93635
wdec,route-1,detailed placement,20.0,0,11.8,0.0,,,
wdec,ci-0d69eb6,detailed placement,10.0,0,10.3,-0.4,,,
wdec,ci-0d69eb6,detailed route,-51.1,-29329.6,7.8,4.8,,0,
wdec_slice,ci-0d69eb6,detailed placement,24.2,0,16.3,0.3,,,
wdec_slice,ci-0d69eb6,detailed route,12.6,0,20.9,5.6,,0,
wdec_slice,signoff-4,sign-off,14.4,0,20.6,5.9,,0,
wdec,route-2,clock tree,-3.4,-5.0,16.5,1.4,,,
wdec,route-2,global route,-123.9,-52683.4,12.8,0.7,0,,
wdec,route-2,detailed route,-79.6,-94748.8,15.9,5.0,,0,
wdec,route-3,global route,-292.0,-235090.4,6.8,1.6,0,,
wdec,route-4,global route,-66.8,-1812.3,14.2,4.2,0,,
wdec,route-5,global route,-69.9,-7657.7,10.7,2.0,0,,
wdec,route-6,global route,-250.3,-111817.9,18.0,1.5,0,,
wdec,route-7,detailed route,-18.9,-18168.9,17.1,5.1,,48,
wdec,route-8,detailed placement,43.7,0,11.9,-1.0,,,94638
wdec,route-8,clock tree,-8.1,-15.6,7.9,3.5,,,95484
wdec,route-8,global route,-81.7,-43927.9,5.7,0.7,0,,97770
wdec,route-8,detailed route,-74.1,-56509.2,8.2,5.1,,0,
wdec,route-8,routed repairs,-16.0,-197.9,13.1,5.0,,0,97327
wdec,route-9,routed repairs,-20.7,-136.3,13.1,5.0,,0,97327
wdec,signoff-2,sign-off slack and ir only,-29.1,-351.2,13.0,3.6,,0,
wdec,route-10,detailed placement,38.9,0,11.8,-0.5,,,
wdec,route-10,clock tree,-25.3,-53.1,10.3,4.8,,,
wdec,route-10,global route,-9.4,-130.1,8.2,5.1,0,,
wdec,route-10,routed repairs,0.1,0,12.2,5.1,0,0,
wdec,signoff-3,sign-off,-12.2,-202.3,,4.4,,0,
wdec,margin-1,routed repairs,13.5,0,12.3,5.1,0,,
wdec,margin-1,sign-off timing,8.8,0,,4.4,,,
wdec_slice,clean-1,sign-off,14.4,0,20.6,5.9,0,0,
wdec,clean-1,routed repairs,13.6,0,12.3,5.1,0,0,
wdec,clean-1,sign-off,8.8,0,12.9,4.4,0,0,
wdec,rc-trial-1,sign-off parasitics round,1.0,0,,7.2,,0,
wdec_slice,budget-10ps,final,13.8,0,17.3,6.9,0,0,
wdec,budget-10ps,routed repairs,-95.3,-91362,10.9,3.1,,0,
wdec,views-rc,global route,-176.5,-52658,10.4,4.7,,,
wdec,clean-2,routed repairs,0.1,0,12.2,5.1,0,0,
wdec,clean-2,sign-off parasitics rounds,1.4,0,12.8,3.4,0,0,
wdec,clean-2,final,5.3,0,12.8,1.6,0,0,
wdec_slice,clean-2,sign-off,14.4,0,20.6,5.9,0,0,
wdec,clean-2,sign-off,5.3,0,12.9,4.2,0,0,
wdec_slice_eco1,clean-2,ECO stage,13.2,0,20.6,5.3,,0,
wdec_slice_eco1,clean-2,sign-off,13.2,0,,5.9,0,0,
wdec_eco2,clean-2,ECO stage,5.8,0,12.8,1.6,,0,
wdec_slice_eco1,release-1,ECO stage,13.2,0,20.6,5.3,,0,
wdec_slice_eco1,release-1,sign-off,13.2,0,20.5,5.9,0,0,
wdec_eco2,release-1,ECO stage,5.0,0,12.8,1.5,,0,
wdec_eco2,release-1,sign-off,4.9,0,12.9,4.2,0,0,
wdec_slice,outline-A1,global route,11.9,0,5.5,5.3,0,,12891
wdec_slice,outline-B1,global route,14.2,0,17.4,5.2,0,,12804
wdec_slice,outline-C1,global route,10.7,0,7.3,5.3,0,,12891
wdec_slice,outline-A,global route,17.0,0,21.6,5.6,0,,13017
wdec_slice,outline-B,global route,19.8,0,14.7,5.2,0,,13017
wdec_slice,outline-C,global route,3.1,0,12.8,5.2,0,,12757
wdec_slice,release-1.1-build,final,21.5,0,17.6,6.0,0,0,13017
wdec,release-1.1-build,final,2.4,0,17.0,4.9,0,0,130754
wdec_slice,release-1.1-build,sign-off,22.6,0,15.6,6.0,0,0,13017
wdec,release-1.1-build,sign-off,2.9,0,16.9,5.1,0,10,130754
wdec_slice_eco1,release-1.1-build,sign-off,22.4,0,,6.0,0,0,13017
wdec_eco2,release-1.1-build,sign-off,2.3,0,,5.1,0,10,130754
wdec_slice,signoff-all-ba8b04a,final,21.5,0,17.6,6.0,0,0,13017
wdec,signoff-all-ba8b04a,final,2.4,0,16.9,5.4,0,0,130754
wdec_slice,signoff-all-ba8b04a,sign-off,22.6,0,15.6,6.0,0,0,13017
wdec,signoff-all-ba8b04a,sign-off,2.5,0,16.9,5.4,0,0,130754
wdec_slice_eco1,signoff-all-ba8b04a,sign-off,22.4,0,15.4,6.0,0,0,13017
wdec_eco2,signoff-all-ba8b04a,sign-off,2.5,0,16.9,5.4,0,0,130754
wdec_slice,signoff-all-3b71179,final,21.5,0,17.6,6.0,0,0,13017
wdec,signoff-all-3b71179,final,2.4,0,16.9,5.4,0,0,130754
wdec_slice,signoff-all-3b71179,sign-off,22.6,0,15.6,6.0,0,0,13017
wdec,signoff-all-3b71179,sign-off,2.5,0,16.9,5.4,0,0,130754
wdec_slice_eco1,signoff-all-3b71179,sign-off,22.4,0,15.4,6.0,0,0,13017
wdec_eco2,signoff-all-3b71179,sign-off,2.5,0,16.9,5.4,0,0,130754
wdec_slice,attempt-1,global route,19.4,0,15.3,5.2,0,,12330
wdec_slice,attempt-2,global route,9.7,0,11.7,5.3,0,,12245
wdec_slice,attempt-3,global route,9.6,0,17.3,5.6,0,,11789
wdec_slice,attempt-3,final,19.3,0,19.1,7.4,,0,11789
wdec,top-A,final,-80.9,-43382.9,17.3,1.2,,0,121948
wdec,top-B,final,2.0,0,18.7,4.9,,0,121948
wdec,top-E,final,12.6,0,18.3,4.0,,0,122556
wdec,top-F,final,-47.2,-4495.6,19.2,5.2,,0,122055
wdec,top-H,final,16.3,0,16.8,3.9,,0,122055
wdec,top-J-bf03b83,final,10.2,0,19.3,2.2,,0,122055
wdec_slice,mends-90377d4,sign-off,16.3,0,14.7,6.3,,0,11789
wdec,mends-61b66a2,sign-off timing only,2.0,0,18.3,4.9,,,122055
wdec,mends-90377d4,sign-off,12.7,0,18.3,4.9,,0,122055
wdec_slice_eco1,mends-90377d4,sign-off,18.4,0,14.5,6.3,,0,11789
wdec_eco2,mends-61b66a2,sign-off timing only,-11.4,,18.3,4.9,,,122055
wdec_eco2,mends-90377d4,sign-off,3.0,0,18.3,4.9,,0,122055
