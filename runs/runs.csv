run,queue_depth,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
trial-synthesis,16,synthesis,99370,-0.089,-22.211,not run,not run,not run,14668.6,trial_synthesis.rst
place-depth16,16,placement,106715,-0.066,-10.325,not measured,not run,not run,16631,first_placement.rst
synthesis-depth12,12,synthesis,83067,-0.161,-27.891,not run,not run,not run,12538.6,trial_synthesis.rst
place-depth12,12,placement,89493,-0.029,-4.554,-0.0065,not run,not run,14291,first_placement.rst
route-first,12,detailed route,91251,not measured,not measured,not measured,0,639,14379,first_route.rst
route-signoff,12,sign-off,91251,0.0199,0.0,0.0077,0,121,14379,whole_signoff.rst
grid-stripes-1080,12,sign-off (grid ir drc timing),not measured,0.0191,0.0,0.0072,0,0,not measured,power_grid_drop.rst
grid-stripes-720,12,detailed route,not measured,not measured,not measured,not measured,0,65,not measured,power_grid_drop.rst
route-signoff-2,12,sign-off,91460,0.0076,0.0,0.0081,0,0,14376,whole_signoff.rst
route-signoff-3,12,sign-off,91426,0.0248,0.0,0.0071,0,0,14376,whole_signoff_3.rst
route-signoff-4,12,sign-off,91426,0.0248,0.0,0.0071,0,0,14376,whole_signoff_4.rst
release-signoff,12,sign-off,91426,0.0248,0.0,0.0071,0,0,14376,release_signoff.rst
descriptor-offset-try,12,detailed route,not measured,0.0034,0.0,0.0019,0,0,not measured,descriptor_offset_try.rst
descriptor-offset-rebuild,12,routed ECO,not measured,0.0034,0.0,0.0019,0,0,not measured,closure.rst
route-signoff-5,12,sign-off,91311,0.0288,0.0,0.0075,0,0,14505,whole_signoff_5.rst
route-signoff-6,12,sign-off,92319,0.0290,0.0,0.0080,0,0,14595,whole_signoff_6.rst
release-1.0,12,sign-off,92319,0.0290,0.0,0.0080,0,0,14595,release_1_0.rst
eco-trial-1,12,ECO sign-off without the bench checks,92635,0.0290,0.0,0.0079,0,0,14623,eco_1_1.rst
eco-record,12,ECO sign-off,92585,0.0290,0.0,0.0080,0,0,14621,eco_1_1.rst
release-1.1,12,sign-off,92585,0.0290,0.0,0.0080,0,0,14621,release_1_1.rst
eco12-build-1,12,ECO sign-off without the bench checks,92990,not recorded,not recorded,not recorded,0,0,not recorded,eco_1_2.rst
eco12-build-2,12,"ECO whole sign-off, stopped after electrical failed",not recorded,not recorded,not recorded,not recorded,not recorded,not run,not recorded,eco_1_2.rst
eco12-record,12,ECO whole sign-off,93065,0.0290,0.0,0.0077,0,0,14672,eco_1_2.rst
release-1.2,12,sign-off,93065,0.0290,0.0,0.0077,0,0,14672,release_1_2.rst
rel20-record,12,whole sign-off of release 2.0,84628,0.0249,0.0,0.0081,0,0,13968,power_2_0.rst
release-2.0,12,sign-off,84628,0.0249,0.0,0.0081,0,0,13968,release_2_0.rst
rel21-try1,12,"timing, logic and layout checks on the first 2.1 layout, exceptions failed on a constraints file edited during the run",94498,0.0262,0.0,0.0055,0,not run,15042,release_2_1.rst
rel21-record,12,"sign-off of release 2.1 with --record, figures only (size, placement, routing, timing, power, bench)",94498,0.0262,0.0,0.0055,0,not run,15042,release_2_1.rst
release-2.1,12,sign-off,94498,0.0262,0.0,0.0055,0,0,15042,release_2_1.rst
