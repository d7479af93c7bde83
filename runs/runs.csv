run,stage,cells,utilization_pct,WNS_ps,TNS_ps,hold_ps,overflow,DRC count,area_um2
first-placement,synthesis,88551,,-414.5,-552216.6,,,,13086.8
first-placement,floorplan,88983,48.73,-11.0,-69.9,-11.7,,,15508.0
first-placement,place,101669,50.26,-59.5,-307.2,-2.6,0.0991,,16488.4
reassembly-timing,synthesis,90622,,-213.2,-156948.5,,,,13294.6
reassembly-timing,floorplan,91101,48.72,-3.6,-3.6,-12.5,,,15738.7
reassembly-timing,place,103130,50.19,12.5,0.0,-4.6,0.0992,,16690.4
gearbox-reduction,synthesis,86340,,,,,,,
gearbox-reduction,place,97603,50.21,-38.4,-61.2,0.6,,,16027.7
context-lookup,place,99362,50.29,-18.6,-88.6,1.3,,,16119.2
clock-tree,cts-first-tree,104723,50.54,1.9,0.0,5.0,,,16278.3
clock-tree,cts,105312,50.67,11.9,0.0,6.0,,,16362.0
first-route,global_route-m6-0.15,107717,51.02,18.9,0.0,7.0,4,,16579.0
first-route,global_route,107755,51.02,21.5,0.0,6.4,12,,16581.8
first-route,route,107755,51.02,39.5,0.0,1.0,,0,16581.8
first-signoff-checks,route,107755,51.02,45.7,0.0,6.1,,0,16581.8
first-whole-signoff,signoff,107755,51.58,45.7,0.0,-63.1,,0,16581.8
clock-roots-and-shift-hold,roots-slvt-shift-hold,107887,50.89,58.4,0.0,10.5,,0,16499.2
clock-roots-and-shift-hold,allowance-12-wire-80,108006,53.84,30.8,0.0,10.5,,0,16447.1
clock-roots-and-shift-hold,wire-50,110925,54.07,68.2,0.0,10.0,,0,16588.2
clock-roots-and-shift-hold,idle-gates-scan-en,111196,54.19,32.3,0.0,11.8,,0,16673.7
second-whole-signoff,signoff,111196,54.75,32.3,0.0,11.8,,0,16673.7
third-whole-signoff,signoff,111196,54.75,32.3,0.0,11.8,,0,16673.7
clean-checkout-signoff,signoff,112049,54.97,44.2,0.0,10.4,,0,16797.5
review-closure,signoff,113359,55.12,30.2,0.0,12.0,,0,16888.1
release-1.0,signoff,113359,55.12,30.2,0.0,12.0,,0,16888.1
eco1-stage,eco-route-rule-p,113368,54.56,21.1,0.0,12.3,,0,16888.8
eco1-stage,eco-route-rule-e,113376,54.56,21.1,0.0,12.3,,0,16889.4
release-1.1,signoff,113376,55.12,30.2,0.0,12.0,,0,16889.4
fast-trial,placement,101914,53.62,-101.5,-128179.0,3.3,,,16328.2
fast-trial,global-route-lvt-rvt,114603,54.84,-52.2,-52737.5,10.7,36,,17054.6
fast-trial,global-route-slvt-setup,113142,54.66,4.2,0.0,10.8,20,,
fast-closure,placement,102253,53.71,-138.3,-75031.0,0.5,,,16382.4
fast-closure,cts,109020,53.83,22.1,0.0,14.5,,,16451.1
fast-closure,global-route,114531,54.39,18.7,0.0,11.2,14,,16789.2
fast-closure,route,114794,54.41,32.8,0.0,11.8,,0,16799.1
fast-closure,signoff,114794,54.41,36.4,0.0,11.7,,0,16799.1
fast-grid,place-release-grid,102180,53.53,-176.1,-113470.6,3.5,,,16275.0
fast-grid,place,102180,53.53,-178.3,-111396.0,3.7,,,16275.0
fast-grid-route,cts,108698,54.00,21.0,0.0,13.4,,,16553.4
fast-grid-route,global-route,114585,54.60,17.2,0.0,11.1,21,,16910.7
fast-grid-route,route,115578,54.63,31.2,0.0,11.7,,0,16933.8
fast-grid-route,route-pointer-memories-trial,116340,54.61,20.9,0.0,9.0,97,0,16921.0
release-1.2,signoff,115578,54.63,38.2,0.0,11.4,,0,16933.8
release-1.4-std,route,114303,54.55,31.7,0.0,12.2,6,0,16880.3
release-1.4-std,signoff,114303,54.55,39.4,0.0,11.6,,0,16880.3
release-1.4-fast,route,115606,54.56,9.7,0.0,11.0,59,0,16887.4
release-1.4-fast,signoff,115606,54.56,14.0,0.0,10.3,,0,16887.4
release-1.5-std,route,114050,54.83,27.7,0.0,11.7,6,0,17048.7
release-1.5-fast,route,116034,54.58,22.7,0.0,12.1,59,0,16899.7
release-1.5-std,signoff,114050,54.83,34.4,0.0,11.0,,0,17048.7
release-1.5-fast,signoff,116034,54.58,31.6,0.0,8.4,,0,16899.7
release-1.6-std,route,115782,55.00,20.3,0.0,10.9,6,0,17153.7
release-1.6-fast,route,116591,54.79,23.2,0.0,12.7,59,0,17026.4
release-1.6-std,signoff,115782,55.00,35.6,0.0,10.3,,0,17153.7
release-1.6-fast,signoff,116591,54.79,27.4,0.0,10.6,,0,17026.4
