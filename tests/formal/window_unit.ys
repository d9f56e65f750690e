read_slang --top hub original/hub.sv original/axil_regfile.sv original/reset_sync.sv original/sync_2ff.sv original/command_receiver.sv original/settings_sender.sv original/status_register.sv original/window_request.sv
proc
rename hub hub_original
design -stash original

read_slang --top hub mutant/hub.sv mutant/axil_regfile.sv mutant/reset_sync.sv mutant/sync_2ff.sv mutant/command_receiver.sv mutant/settings_sender.sv mutant/status_register.sv mutant/window_request.sv
proc
rename hub hub_mutant
design -copy-from original -as hub_original hub_original

miter:
read_verilog -formal window_miter.sv
prep -top window_miter
flatten
opt_clean
