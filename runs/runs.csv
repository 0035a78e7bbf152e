run,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
c01,msrx_channel,synth,92645,-1217,,,,,16059.2,c01-channel-first-placement.rst
c01,msrx_channel,place,101605,-1003.6,-882353.7,,0,,18043,c01-channel-first-placement.rst
c02,msrx_channel,synth,91427,-369,,,,,15931.1,c02-channel-loops-removed.rst
c02,msrx_channel,place,103737,-330.5,-884082.0,,0,,17910,c02-channel-loops-removed.rst
t01,msrx_top,synth,56177,-168.2,,,,,115711.2,top_t01-first-placement.rst
t01,msrx_top,place,,-1093.1,-305861.9,,130,,215357,top_t01-first-placement.rst
t02,msrx_top,place,,-5951.7,-14626536.7,,9726037,,,top_t01-first-placement.rst
t03,msrx_top,place,,-623.5,-15381.2,,0,,,top_t03-placed-pipelines.rst
t04,msrx_top,place,,-333.9,-11237.7,,0,,,top_t03-placed-pipelines.rst
t05,msrx_top,synth,56173,-169,,,,,114910.3,top_t03-placed-pipelines.rst
t05,msrx_top,place,70272,-333.7,-11262.4,,1,,212009,top_t03-placed-pipelines.rst
c03a,msrx_channel,synth,91423,-164,,,,,16007.0,c03-channel-slvt.rst
c03a,msrx_channel,place,,-141.3,-165511.7,,0,,17879,c03-channel-slvt.rst
c03b,msrx_channel,synth,91300,-191,,,,,15896.9,c03-channel-slvt.rst
c03b,msrx_channel,place,102309,-138.2,-39185.5,,0,,17751,c03-channel-slvt.rst
c04a,msrx_channel,synth,90766,-198,,,,,15841.8,c04-channel-pn-table-east.rst
c04a,msrx_channel,place,,-165.0,-45978.0,,0,,17740,c04-channel-pn-table-east.rst
c04b,msrx_channel,place,102403,-89.9,-44528.6,,0,,17757,c04-channel-pn-table-east.rst
c05a,msrx_channel,synth,90011,-182,,,,,15788.1,c05-channel-reset-budget-density.rst
c05a,msrx_channel,place,,-175.4,-30755.6,,0,,17650,c05-channel-reset-budget-density.rst
c05b,msrx_channel,place,,-144.4,-10205.3,,0,,17619,c05-channel-reset-budget-density.rst
c06a,msrx_channel,synth,91551,-41,,,,,16023.4,c06-channel-setup-repair.rst
c06a,msrx_channel,place,,-72.3,-3886.4,,0,,17823,c06-channel-setup-repair.rst
c06b,msrx_channel,place,101390,23.9,0.0,,0,,17921,c06-channel-setup-repair.rst
c07,msrx_channel,synth,92449,0,,,,,16148.3,c06-channel-setup-repair.rst
c07,msrx_channel,place,102037,17.4,0.0,,0,,17936,c06-channel-setup-repair.rst
c08,msrx_channel,synth,92047,5,,,,,16111.7,c06-channel-setup-repair.rst
c08,msrx_channel,place,101370,13.9,0.0,,0,,17962,c06-channel-setup-repair.rst
c09,msrx_channel,synth,91447,4,,,,,16070.2,c06-channel-setup-repair.rst
c09,msrx_channel,place,100341,24.6,0.0,,0,,17910,c06-channel-setup-repair.rst
c10a,msrx_channel,synth,96353,4,,,,,16790.1,c10-channel-clock-gating.rst
c10a,msrx_channel,place,105175,23.7,0.0,,0,,18637,c10-channel-clock-gating.rst
c10b,msrx_channel,synth,77554,2,,,,,15289.4,c10-channel-clock-gating.rst
c10b,msrx_channel,place,85704,18.1,0.0,,0,,17062,c10-channel-clock-gating.rst
t06,msrx_top,synth,24415,4,,,,,106064.7,c10-channel-clock-gating.rst
t06,msrx_top,place,36908,-310.9,-12690.3,,0,,201509,c10-channel-clock-gating.rst
c11u2,msrx_channel,synth,56904,1,,,,,12385.1,c11-round-units.rst
c11u3,msrx_channel,synth,67726,4,,,,,13918.2,c11-round-units.rst
c11u4,msrx_channel,synth,77554,2,,,,,15289.4,c11-round-units.rst
c11u5,msrx_channel,synth,88118,2,,,,,16794.4,c11-round-units.rst
c12,msrx_channel,synth,91423,,,,,,16007,c12-channel-area-review.rst
t07,msrx_top,place,37020,51.6,0.0,,1,,201544,top_t07-scan-setup-shift-only.rst
c13,msrx_channel,place,89538,14.9,0.0,,,,,c13-ci-clean-build.rst
t08,msrx_top,place,37238,51.8,0.0,,,,,c13-ci-clean-build.rst
c14,msrx_channel,synth,82687,2,,,,,15851.9,c14-channel-fifo-64.rst
c14,msrx_channel,place,91098,13.8,0.0,,1,,17664,c14-channel-fifo-64.rst
c15,msrx_channel,synth,85502,5,,,,,16615.7,c14-channel-fifo-64.rst
c15,msrx_channel,place,94192,18.2,0.0,,0,,18602,c14-channel-fifo-64.rst
c16,msrx_channel,route,99259,20.3,0.0,7.6,0,0,19383,c16-first-route-and-signoff.rst
c16s,msrx_channel,signoff,,28.0,,6.9,0,0,15939,c16-first-route-and-signoff.rst
t09,msrx_top,route,,-30.7,-2612.1,-34.5,0,0,,c16-first-route-and-signoff.rst
c17,msrx_channel,route,100071,19.2,0.0,3.4,0,0,19422,c16-first-route-and-signoff.rst
t10,msrx_top,route,,18.2,0.0,5.6,0,0,,t10-top-closure.rst
t11,msrx_top,route,51480,5.0,0.0,0.1,0,0,,t10-top-closure.rst
c17s,msrx_channel,signoff-whole,84370,25.3,,2.1,0,0,15978,s01-whole-signoff.rst
t11s,msrx_top,signoff-whole,24954,17.1,,-13.6,0,0,7497,s01-whole-signoff.rst
t12s,msrx_top,signoff-slack,,-5.1,,-4.8,,,,s01-whole-signoff.rst
c17f,msrx_channel,signoff-whole-pass,84370,25.3,,2.1,0,0,15978,s01-whole-signoff.rst
a1,msrx_top,signoff-slack,,1.8,,-9.3,,,,t13-port-window-closure.rst
a2,msrx_top,signoff-slack,,-2.0,,2.6,,,,t13-port-window-closure.rst
a6,msrx_top,signoff-slack,,1.6,,-2.0,,,,t13-port-window-closure.rst
a10,msrx_top,signoff-slack,,7.0,,4.7,0,0,,t13-port-window-closure.rst
w1c,msrx_channel,signoff-whole-pass,84370,25.3,,2.1,0,0,15978,s02-whole-signoff.rst
w1t,msrx_top,signoff-whole-open,25218,7.0,,4.7,0,0,7736,s02-whole-signoff.rst
w2c,msrx_channel_eco,signoff-whole-pass,84370,25.3,,2.1,0,0,,s02-whole-signoff.rst
b1t,msrx_top_b,signoff-routed,,2.2,,7.8,0,0,,s02-whole-signoff.rst
b2t,msrx_top_b,signoff-partial,,,,,,,,s02-whole-signoff.rst
r1c,msrx_channel,signoff-whole-pass,84370,25.3,,2.1,0,0,15978,s03-both-revisions-signoff.rst
r1e,msrx_channel_eco,signoff-whole-pass,85513,25.3,,2.1,0,0,15984,s03-both-revisions-signoff.rst
r1t,msrx_top,signoff-whole-fail,24927,6.3,,12.1,0,0,7518,s03-both-revisions-signoff.rst
r1b,msrx_top_b,signoff-whole-fail,24927,6.4,,12.1,0,0,7519,s03-both-revisions-signoff.rst
p1t,msrx_top,signoff-partial,,9.8,,5.9,,,,s03-both-revisions-signoff.rst
p1b,msrx_top_b,signoff-partial,,10.9,,6.0,,,,s03-both-revisions-signoff.rst
w3b,msrx_top_b,signoff-whole-open,24927,10.9,,6.0,0,0,7481,s03-both-revisions-signoff.rst
r2c,msrx_channel,signoff-release-pass,84370,25.3,,2.1,0,0,15978,s05-release-run.rst
r2e,msrx_channel_eco,signoff-release-pass,85513,25.3,,2.1,0,0,15984,s05-release-run.rst
r2t,msrx_top,signoff-release-fail,24927,9.8,,5.9,0,0,7479,s05-release-run.rst
r2b,msrx_top_b,signoff-release-fail,24927,10.9,,6.0,0,0,7481,s05-release-run.rst
r3c,msrx_channel,signoff-release-pass,84370,25.3,,2.1,0,0,15978,s06-release-run.rst
r3e,msrx_channel_eco,signoff-release-pass,85513,25.3,,2.1,0,0,15984,s06-release-run.rst
r3t,msrx_top,signoff-release-fail,24927,9.8,,5.9,0,0,7479,s06-release-run.rst
r3b,msrx_top_b,signoff-release-fail,24927,10.9,,6.0,0,0,7481,s06-release-run.rst
s7a,msrx_channel,synth,86483,,,,,,16862.5,s07-channel-verdict-classes.rst
s7c,msrx_channel,place,84730,-58.5,-3451.7,,,,18559,s07-channel-verdict-classes.rst
s7d,msrx_channel,place,86160,-14.1,-38.5,,,,18629,s07-channel-verdict-classes.rst
s7e,msrx_channel,route,101313,15.8,0.0,4.0,0,0,19310,s07-channel-verdict-classes.rst
s7f,msrx_channel,route,101158,23.8,0.0,2.6,0,0,19342,s07-channel-verdict-classes.rst
s7g,msrx_channel,route,100565,24.2,0.0,5.9,0,0,19204,s07-channel-verdict-classes.rst
s7b10,msrx_channel_eco,eco-route,58,4.9,0.0,2.7,0,0,,s07-channel-verdict-classes.rst
s7b11,msrx_channel_eco,eco-route,58,24.2,0.0,5.5,0,0,,s07-channel-verdict-classes.rst
s8,msrx_channel,route,100087,15.1,0.0,24.2,0,0,19120,s08-channel-faults-and-full-load-drop.rst
s8b,msrx_channel_eco,eco-route,58,23.0,0.0,3.0,0,0,,s08-channel-faults-and-full-load-drop.rst
s8t,msrx_top,eco-route,814,3.8,0.0,8.6,0,0,,s08-channel-faults-and-full-load-drop.rst
