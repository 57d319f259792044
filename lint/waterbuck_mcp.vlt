`verilator_config
// Bits 255:240 of a reference word carry no sample.
lint_off -rule UNUSEDSIGNAL -file "*rtl/waterbuck_mcp.sv" -match "*ref_data*"
// The scan ports are joined to the chains after placement.
lint_off -rule UNUSEDSIGNAL -file "*rtl/waterbuck_mcp.sv" -match "*scan_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/waterbuck_mcp.sv" -match "*scan_in*"
// The position and error fields of the queue head serve the command queue, not the sequencer.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pipe_ctrl.sv" -match "*'head'*"
// The flags that arm the assertions start at 0 by their declaration, in simulation only.
lint_off -rule PROCASSINIT -file "*rtl/*.sv" -match "*reset_seen_q*"
// A lane's slot plan is read for its work and fields, not for the sub-block's last slot.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pipe_ctrl.sv" -match "*'plan'*"
// The second segment and the whole mask word serve only the three-lane datapath.
lint_off -rule UNUSEDSIGNAL -file "*rtl/waterbuck_mcp.sv" -match "*'previous'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/waterbuck_mcp.sv" -match "*'mask_word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pred_out.sv" -match "*'stream_*"
