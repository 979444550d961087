# Seed 3, mutant 11: miter of sch_reset_sync and its copy without the
# test-mode reset term (formal/reset_sync_miter.sv). Run from the top of the
# repository (make formal), after formal/mutate.py s3_11 has written
# build/formal/mutants/sch_reset_sync_s3_11.sv.
#
# prove  scan_mode held low, k-induction of depth 1; must PASS
# bad    scan_mode free (-DANY_SCAN_MODE), bmc; must FAIL
[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 1
bad: mode bmc
bad: depth 4
timeout 60

[engines]
smtbmc yices

[script]
prove: read_slang --top reset_sync_miter sch_reset_sync.sv sch_reset_sync_s3_11.sv reset_sync_miter.sv
bad: read_slang --top reset_sync_miter -D ANY_SCAN_MODE sch_reset_sync.sv sch_reset_sync_s3_11.sv reset_sync_miter.sv
prep -top reset_sync_miter

[files]
rtl/sch_reset_sync.sv
build/formal/mutants/sch_reset_sync_s3_11.sv
formal/reset_sync_miter.sv
