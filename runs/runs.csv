run,variant,outline_um,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,commit,date
first_placement,reva,2700x900,place,0.062,0.000,-0.673,0,NA,1101158,74.8,e18cd4e+units,2026-12-21
first_placement,revb,2700x845.82,place,0.100,0.000,-0.658,0,NA,1102212,82.9,e18cd4e+units,2026-12-21
first_placement,reva-trial,3060x1035,place,-0.549,-6.250,-0.653,0,NA,1105971,50.2,e18cd4e+units,2026-12-21
first_route,reva-two-notch,2700x900,final,0.648,0.000,0.053,22,0,1120621,76.1,e18cd4e+units,2026-12-21
first_route,reva,2700x900,final,0.911,0.000,0.092,6,0,684386,46.5,3e2d993,2026-12-21
outline_50,reva,2640x880,final,0.921,0.000,0.089,2,0,690749,50.4,5a3da1d,2026-12-21
outline_50,revb,2640x827.08,final,0.891,0.000,0.094,8,0,686322,55.8,5a3da1d,2026-12-21
capture_flops,reva,2640x880,final,1.044,0.000,0.097,6,0,690971,50.4,8f826d3,2026-12-21
capture_flops,revb,2640x827.08,final,0.822,0.000,0.087,14,0,687512,55.9,8f826d3,2026-12-21
limit_margins,reva,2640x880,final,0.830,0.000,0.088,2,0,689619,50.4,cf00e72,2026-12-21
limit_margins,revb,2640x827.08,final,0.944,0.000,0.071,8,0,686206,55.7,cf00e72,2026-12-21
zero_overflow,reva,2640x880,final,0.838,0.000,0.095,1,0,689537,50.3,3b566ec+flow,2026-12-21
zero_overflow,revb,2640x827.08,final,0.706,0.000,0.083,2,0,686366,55.8,3b566ec+flow,2026-12-21
zero_overflow_frozen,reva,2640x880,final,0.702,0.000,0.089,0,0,691827,50.5,3e754b4,2026-12-21
zero_overflow_frozen,revb,2640x827.08,final,0.863,0.000,0.093,0,0,693197,56.3,3e754b4,2026-12-21
clean_signoff,reva,2640x880,final,0.611,0.000,0.096,0,0,692185,50.5,080611c,2026-12-21
clean_signoff,revb,2640x827.08,final,0.904,0.000,0.094,0,0,693099,56.3,080611c,2026-12-21
clean_signoff,reva,2640x880,signoff,0.549,0.000,0.085,0,0,692206,50.5,080611c,2026-12-21
clean_signoff,revb,2640x827.08,signoff,0.679,0.000,0.069,0,0,693115,56.3,080611c,2026-12-21
release_1_0,reva,2640x880,signoff,0.549,0.000,0.085,0,0,692206,50.5,bdb9a95,2026-12-21
release_1_0,revb,2640x827.08,signoff,0.679,0.000,0.069,0,0,693115,56.3,bdb9a95,2026-12-21
eco_first,reva,2640x880,eco,0.611,0.000,0.085,NA,NA,NA,NA,unlanded,2026-12-21
eco_first,revb,2640x827.08,eco,0.904,0.000,0.095,NA,NA,NA,NA,unlanded,2026-12-21
eco_slack,reva,2640x880,eco,0.147,0.000,0.096,NA,NA,NA,NA,unlanded,2026-12-21
eco_slack,revb,2640x827.08,eco,0.904,0.000,0.097,NA,NA,NA,NA,unlanded,2026-12-21
eco_record,reva,2640x880,signoff,0.549,0.000,0.086,NA,0,693255,50.6,unlanded,2026-12-21
eco_record,revb,2640x827.08,signoff,0.679,0.000,0.069,NA,0,694180,56.4,unlanded,2026-12-21
release_1_1,reva,2640x880,signoff,0.549,0.000,0.086,NA,0,693255,50.6,2ca0046,2026-12-21
release_1_1,revb,2640x827.08,signoff,0.679,0.000,0.069,NA,0,694180,56.4,2ca0046,2026-12-21
eco_bench,reva,2640x880,signoff,0.549,0.000,0.086,NA,0,693255,50.6,021bb0e,2026-12-22
eco_bench,revb,2640x827.08,signoff,0.679,0.000,0.069,NA,0,694180,56.4,021bb0e,2026-12-22
r12_first,revb,2640x827.08,signoff,-0.018,-0.018,NA,NA,NA,673768,54.7,1f65391,2026-12-22
r12_second,reva,2640x880,signoff,0.332,0.000,0.085,NA,25,677357,49.5,4b8774a,2026-12-22
r12_second,revb,2640x827.08,signoff,0.268,0.000,0.097,NA,35,675132,54.8,4b8774a,2026-12-22
r12_record,reva,2640x880,signoff,0.389,0.000,0.069,NA,0,680202,49.7,d29f6be,2026-12-22
r12_record,revb,2640x827.08,signoff,0.304,0.000,0.097,NA,0,675869,54.9,d29f6be,2026-12-22
r12_release,reva,2640x880,signoff,0.389,0.000,0.069,NA,0,680202,49.7,7119796,2026-12-22
r12_release,revb,2640x827.08,signoff,0.304,0.000,0.097,NA,0,675869,54.9,7119796,2026-12-22
r16_record,reva-1.6,2640x880,signoff,0.251,0.000,0.095,0,0,658647,48.1,3027363,2026-12-24
r16_record,revb-1.6,2640x827.08,signoff,0.242,0.000,0.098,0,0,660004,53.6,3027363,2026-12-24
r16_record,reva-2.1,2640x880,signoff,0.402,0.000,0.104,0,0,703044,51.3,3027363,2026-12-24
r16_record,revb-2.1,2640x827.08,signoff,0.352,0.000,0.097,0,0,702891,57.1,3027363,2026-12-24
r17_record,reva-1.7,2640x880,signoff,0.317,0.000,0.092,0,0,659500,48.1,97697b6,2026-12-24
r17_record,revb-1.7,2640x827.08,signoff,0.297,0.000,0.096,0,0,657845,53.4,97697b6,2026-12-24
r17_record,reva-2.2,2640x880,signoff,0.388,0.000,0.091,0,0,706223,51.6,97697b6,2026-12-24
r17_record,revb-2.2,2640x827.08,signoff,0.404,0.000,0.106,0,0,706368,57.4,97697b6,2026-12-24
r18_record,reva-1.8,2640x880,signoff,0.225,0.000,0.086,0,0,670502,48.9,90f2872,2026-12-24
r18_record,revb-1.8,2640x827.08,signoff,0.290,0.000,0.089,0,0,669690,54.4,90f2872,2026-12-24
r18_record,reva-2.3,2640x880,signoff,0.299,0.000,0.093,0,0,712932,52.1,90f2872,2026-12-24
r18_record,revb-2.3,2640x827.08,signoff,0.363,0.000,0.103,0,0,710902,57.8,90f2872,2026-12-24
