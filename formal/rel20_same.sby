# Release 2.0 with its ID set back against release 1.2, on the miter of formal/same_miter.py. Run from the top
# of the repository (make rel20-same), with SAME_RUN naming the run's folder, which holds designs.il and
# same_miter.v.
#
# prove  the release 2.0 RTL, scan_en held low, k-induction of depth 2; must PASS
# bad    a wrong copy of the release 2.0 patch, or scan_en free, bmc; must FAIL
#
# The proof runs on z3, since yices had not decided the first step of the register files' 128-word miter
# after two minutes, where z3 took two seconds. It does not first look for a trace of the assumptions
# (--nopresat), which z3 took far longer to find than the proof. The bad runs find their traces with yices,
# where z3 ran past 30 minutes, and so show that the assumptions leave traces.
[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 2
prove: timeout 14400
bad: mode bmc
bad: depth 3
bad: timeout 3600
multiclock on

[engines]
prove: smtbmc --nopresat z3
bad: smtbmc yices

[script]
read_rtlil designs.il
read_verilog -formal same_miter.v
prep -top same_miter -flatten
# No flip-flop rewrites, so that a register and its twin keep the same cells and merge
opt -noff

[files]
$SAME_RUN/designs.il
$SAME_RUN/same_miter.v
