# PIM_FORCED and its forced-window pulse, on the patched RTL of release 1.1
[tasks]
saturate
clear
count
reset
read
window
ports
cover
saturate_wrong: saturate wrong
clear_wrong: clear wrong
count_wrong: count wrong
reset_wrong: reset wrong
read_wrong: read wrong
window_wrong: window wrong
ports_wrong: ports wrong
cover_wrong: cover wrong

[options]
cover: mode cover
cover: depth 16
~cover: mode prove
~cover: depth 8
timeout 300

# The counter is a sum, so the proofs run on z3 rather than Yices.
[engines]
smtbmc z3

[script]
read_slang --top pim_forced_props sch_pkg.sv sch_sync.sv sch_csr.sv sch_pim_window.sv pim_forced_props.sv
prep -top pim_forced_props

[file pim_forced_task.svh]
saturate: `define SATURATE
clear: `define CLEAR
count: `define COUNT
reset: `define RESET
read: `define READ
window: `define WINDOW
ports: `define PORTS
cover: `define COVER
cover: `define PORTS
wrong: `define WRONG

[files]
${FORMAL_RTL}/sch_pkg.sv
${FORMAL_RTL}/sch_sync.sv
${FORMAL_RTL}/sch_csr.sv
${FORMAL_RTL}/sch_pim_window.sv
eco/formal/pim_forced_props.sv
