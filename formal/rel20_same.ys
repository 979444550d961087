# Release 1.2 (gold) and release 2.0 (gate) as the two sides of formal/same_miter.py. Run in the run's folder,
# which holds old.f and new.f (the top, its parameters and the RTL files of each release, the simulation
# models of the macros and the clock gate among them) and old.ys and new.ys (the test enables held low, or
# nothing).

# Release 1.2
# Arrays stay registers, not memories, so that each keeps its name and width in both releases whatever
# clock its words are written on.
read_slang --no-implicit-memories -f old.f
hierarchy -auto-top
proc
flatten
chformal -remove
setundef -zero
script old.ys
opt_clean
rename -top gold
design -stash gold

# Release 2.0
read_slang --no-implicit-memories -f new.f
hierarchy -auto-top
proc
flatten
chformal -remove
setundef -zero
script new.ys
opt_clean
rename -top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Registers by name
# Every register of release 1.2 and every flip-flop of release 2.0 must have its twin. Only the latches of the
# new clock gates may stay alone, and unpaired.txt lists them.
select -set outputs gate/o:*
expose -dff -shared gold gate
select -assert-none gold/t:$*dff* gold/t:$*latch* %u gold/o:* %ci1:+[Q] %d
select -assert-none gate/t:$*dff* gate/o:* %ci1:+[Q] %d
tee -q -o unpaired.txt select -list gate/t:$*latch* gate/o:* %ci1:+[Q] %d %co1:+[Q] gate/w:* %i

# Release 2.0 reads the registers of release 1.2
expose -cut gate/o:* @outputs %d
write_rtlil designs.il
blackbox gold gate
write_rtlil ports.il
