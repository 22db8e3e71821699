`verilator_config

// Scan chains are stitched after synthesis, so scan_in has no reader in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pce_bank.sv" -match "*'scan_in'*"

// Visit argument bits 17:14 carry nothing for any op.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pce_bank.sv" -match "*'visit_arg'[17:14]*"

// Node word bits 255:254 are spare.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pce_bank_split.sv" -match "*'node_word'[255:254]*"

// Cell library model
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
