run,queue_depth,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
trial-synthesis,16,synthesis,99370,-0.089,-22.211,not run,not run,not run,14668.6,trial_synthesis.rst
place-depth16,16,placement,106715,-0.066,-10.325,not measured,not run,not run,16631,first_placement.rst
synthesis-depth12,12,synthesis,83067,-0.161,-27.891,not run,not run,not run,12538.6,trial_synthesis.rst
place-depth12,12,placement,89493,-0.029,-4.554,-0.0065,not run,not run,14291,first_placement.rst
