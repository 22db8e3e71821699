`verilator_config

// Scan chains are stitched after synthesis, so the top's own chain inputs have no reader in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pce_top.sv" -match "*'scan_in'[18:16]*"
