`verilator_config
// Kit models are not ours to lint
lint_off -file "*/ihp-sg13g2/*"
lint_off -rule SPECIFYIGN

// Allow the core reset to clear SRAM enables synchronously
// The wrappers use it as data so that the macro pins move only at clock edges.
lint_off -rule SYNCASYNCNET -file "*/lacewing_mctx.sv" -match "*core_rst_n*"
