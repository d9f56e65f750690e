read_slang --top settings_sender --top ingress original/settings_sender.sv original/ingress.sv original/skid_buffer.sv original/clock_gate.sv clock_gate_cell.sv
proc
rename settings_sender settings_sender_original
rename ingress ingress_original
design -stash original

read_slang --top settings_sender --top ingress mutant/settings_sender.sv mutant/ingress.sv mutant/skid_buffer.sv mutant/clock_gate.sv clock_gate_cell.sv
proc
rename settings_sender settings_sender_mutant
rename ingress ingress_mutant
design -copy-from original -as settings_sender_original settings_sender_original
design -copy-from original -as ingress_original ingress_original

miter:
read_verilog -formal settings_miter.sv
prep -top settings_miter
flatten
opt_clean
